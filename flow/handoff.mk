# HAND-OFF VIEWS
# Built from a routed flow folder and sign-off's outputs of that database:
# its copy of the database, whose names the extraction uses, and the
# extraction of each corner. make signoff builds them from its
# parasitics-only run in build/signoff/extract before the whole run; point
# HANDOFF_FLOW and SIGNOFF_OUT at another run's folders to build them from
# that run.
HANDOFF ?= build/handoff
HANDOFF_FLOW ?= $(BUILD)
SIGNOFF_OUT ?= build/signoff/extract
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift

HANDOFF_RESULTS = $(HANDOFF_FLOW)/results/sky130hd/ppmrx/base
HANDOFF_SRAM_LIBS = $(wildcard $(HANDOFF_FLOW)/views/*.lib)
HANDOFF_SIGNOFF_ODB = $(SIGNOFF_OUT)/layout/final.odb
HANDOFF_SESSION = HANDOFF_WORK=$(HANDOFF)/work HANDOFF_OUTPUT=$@ \
	HANDOFF_SRAM_LIBS="$(HANDOFF_SRAM_LIBS)" HANDOFF_SDC=constraints/ppmrx.sdc \
	openroad -no_init -no_splash -exit flow/handoff.tcl > $(HANDOFF)/logs/$(notdir $@).log 2>&1 \
	|| { tail -20 $(HANDOFF)/logs/$(notdir $@).log; exit 1; }

HANDOFF_COMMITTED := ppmrx.lef $(HANDOFF_CORNERS:%=ppmrx_%.lib)
HANDOFF_FILES := ppmrx.gds ppmrx.v $(HANDOFF_COMMITTED) \
	$(HANDOFF_CORNERS:%=ppmrx_%.spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=ppmrx_$(mode)_%.sdc))

.PHONY: handoff-views handoff-check

handoff: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))

$(HANDOFF)/logs:
	mkdir -p $@

# LAYOUT
$(HANDOFF)/ppmrx.gds: $(HANDOFF_RESULTS)/6_final.gds | $(HANDOFF)/logs
	cp $< $@

$(HANDOFF)/ppmrx.lef: $(HANDOFF_RESULTS)/6_final.odb flow/handoff.tcl | $(HANDOFF)/logs
	HANDOFF_STEP=abstract HANDOFF_ODB=$< $(HANDOFF_SESSION)

# NETLIST AND PARASITICS
# Sign-off's netlist leaves out the physical cells and uses the names of
# its extraction.
$(HANDOFF)/ppmrx.v: $(SIGNOFF_OUT)/layout/final.v | $(HANDOFF)/logs
	cp $< $@

$(HANDOFF_CORNERS:%=$(HANDOFF)/ppmrx_%.spef): $(HANDOFF)/ppmrx_%.spef: $(SIGNOFF_OUT)/parasitics/%.spef | $(HANDOFF)/logs
	cp $< $@

# TIMING
$(HANDOFF_CORNERS:%=$(HANDOFF)/ppmrx_%.lib): $(HANDOFF)/ppmrx_%.lib: $(SIGNOFF_OUT)/parasitics/%.spef $(HANDOFF_SIGNOFF_ODB) flow/handoff.tcl constraints/ppmrx.sdc | $(HANDOFF)/logs
	HANDOFF_STEP=model HANDOFF_MODE=func HANDOFF_CORNER=$* HANDOFF_ODB=$(HANDOFF_SIGNOFF_ODB) HANDOFF_SPEF=$< $(HANDOFF_SESSION)

$(HANDOFF_CORNERS:%=$(HANDOFF)/ppmrx_func_%.sdc): $(HANDOFF)/ppmrx_func_%.sdc: $(SIGNOFF_OUT)/parasitics/%.spef $(HANDOFF_SIGNOFF_ODB) flow/handoff.tcl constraints/ppmrx.sdc | $(HANDOFF)/logs
	HANDOFF_STEP=constraints HANDOFF_MODE=func HANDOFF_CORNER=$* HANDOFF_ODB=$(HANDOFF_SIGNOFF_ODB) HANDOFF_SPEF=$< $(HANDOFF_SESSION)

$(HANDOFF_CORNERS:%=$(HANDOFF)/ppmrx_shift_%.sdc): $(HANDOFF)/ppmrx_shift_%.sdc: $(SIGNOFF_OUT)/parasitics/%.spef $(HANDOFF_SIGNOFF_ODB) flow/handoff.tcl constraints/ppmrx.sdc | $(HANDOFF)/logs
	HANDOFF_STEP=constraints HANDOFF_MODE=shift HANDOFF_CORNER=$* HANDOFF_ODB=$(HANDOFF_SIGNOFF_ODB) HANDOFF_SPEF=$< $(HANDOFF_SESSION)

# COMMITTED VIEWS
# The abstract and the timing models are kept in views/, where sign-off
# holds them to the ones just built.
handoff-views: $(addprefix $(HANDOFF)/,$(HANDOFF_COMMITTED))
	mkdir -p views
	cp $^ views/

# ABSTRACT CHECK
handoff-check: $(HANDOFF)/ppmrx.lef
	openroad -python -no_init -no_splash -exit scripts/check_abstract.py --lef $< --odb $(HANDOFF_RESULTS)/6_final.odb
