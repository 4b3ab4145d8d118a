FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
NUM_CORES := 8

BUILD := build/flow
RESULTS := $(BUILD)/results/sky130hd/ppmrx/base
LOGS := $(BUILD)/logs/sky130hd/ppmrx/base
STAMPS := $(BUILD)/stamps
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(NUM_CORES)
RTL_FILES = $(shell $(ORFS) print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: //p')
PLACED := $(RESULTS)/3_3_place_gp.odb
REPORT_LOOP ?= u_(inner|outer)/(alpha|beta)_metric

.PHONY: test model-test scheduler-test cases function windows synth floorplan place cts route eco final handoff layout-image signoff own-checks ci-flow ci-checks place-checks early place-report FORCE
.DELETE_ON_ERROR:

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes, whatever their dates.
# Each hash also covers the stage before it.
define content_hash
	@mkdir -p $(STAMPS)
	@sha256sum $(2) | sed 's| $(CURDIR)/| |' | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

$(STAMPS)/views.hash: FORCE
	$(call content_hash,$@,flow/views.py)

# Synthesis reads the SRAMs' Liberty copies, the layout steps their LEF copies.
$(STAMPS)/synth.hash: $(STAMPS)/views.done FORCE
	$(call content_hash,$@,$(BUILD)/views/*.lib $(RTL_FILES) flow/config.mk constraints/ppmrx.sdc)

$(STAMPS)/floorplan.hash: $(STAMPS)/synth.hash FORCE
	$(call content_hash,$@,$(STAMPS)/synth.hash $(BUILD)/views/*.lef flow/floorplan.mk flow/floorplan.py flow/post_floorplan.tcl flow/pdn.tcl)

# PLACE_TIMING_DRIVEN = 0 places without the placer's timing-driven mode
# (see CI FLOW below).
PLACE_TIMING_DRIVEN ?= 1
$(STAMPS)/place.hash: $(STAMPS)/floorplan.hash FORCE
	@mkdir -p $(STAMPS)
	@echo "PLACE_TIMING_DRIVEN = $(PLACE_TIMING_DRIVEN)" > $(STAMPS)/place.mode.new
	@if cmp -s $(STAMPS)/place.mode.new $(STAMPS)/place.mode; then rm $(STAMPS)/place.mode.new; else mv $(STAMPS)/place.mode.new $(STAMPS)/place.mode; fi
	$(call content_hash,$@,$(STAMPS)/floorplan.hash $(STAMPS)/place.mode flow/place.mk flow/padding.tcl flow/pre_global_place.tcl flow/root_gates.tcl flow/post_global_place.tcl flow/scan_stitch.tcl)

$(STAMPS)/cts.hash: $(STAMPS)/place.hash FORCE
	$(call content_hash,$@,$(STAMPS)/place.hash flow/cts.mk flow/pre_detail_place.tcl flow/pre_cts.tcl flow/post_cts.tcl)

$(STAMPS)/route.hash: $(STAMPS)/cts.hash FORCE
	$(call content_hash,$@,$(STAMPS)/cts.hash flow/route.mk flow/pre_global_route.tcl flow/post_global_route.tcl flow/trunk_preroute.py scripts/clock_report.py)

# ECO = 1 (the default) runs the repair after detailed routing (run eco8);
# ECO = 0 passes the router's database on unrepaired. Each ECO round
# extracts, repairs and routes again; the rounds end early once one finds
# nothing to change. A round's new buffers are sized without the wires that
# routing gives them (eco8), which the next round sees.
ECO ?= 1
ECO_ROUNDS ?= 3
ECO_ANTENNA_ROUNDS ?= 2
$(STAMPS)/eco.hash: $(STAMPS)/route.hash FORCE
	@mkdir -p $(STAMPS)
	@echo "ECO = $(ECO) ROUNDS = $(ECO_ROUNDS) ANTENNA_ROUNDS = $(ECO_ANTENNA_ROUNDS)" > $(STAMPS)/eco.mode.new
	@if cmp -s $(STAMPS)/eco.mode.new $(STAMPS)/eco.mode; then rm $(STAMPS)/eco.mode.new; else mv $(STAMPS)/eco.mode.new $(STAMPS)/eco.mode; fi
	$(call content_hash,$@,$(STAMPS)/route.hash $(STAMPS)/eco.mode flow/eco.tcl flow/clock_balance.tcl flow/def_segments.py flow/eco_route.tcl flow/padding.tcl)

# VIEWS
$(STAMPS)/views.done: $(STAMPS)/views.hash
	$(PYTHON_EXE) flow/views.py $(BUILD)/views
	touch $@

# SYNTHESIS
$(STAMPS)/synth.done: $(STAMPS)/synth.hash $(STAMPS)/views.done
	$(ORFS) do-yosys-canonicalize do-yosys
	touch $@

synth: $(STAMPS)/synth.done

# FLOORPLAN
# The macro step of the stock flow is replaced by the generated floorplan,
# which places the SRAMs in POST_FLOORPLAN_TCL.
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash $(STAMPS)/synth.done
	$(ORFS) do-1_synth
	$(PYTHON_EXE) flow/floorplan.py --netlist $(RESULTS)/1_2_yosys.v --output $(BUILD)/floorplan
	$(ORFS) do-2_1_floorplan
	cp $(RESULTS)/2_1_floorplan.odb $(RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	touch $@

floorplan: $(STAMPS)/floorplan.done

# PLACEMENT
$(STAMPS)/place.done: $(STAMPS)/place.hash $(STAMPS)/floorplan.done
	$(ORFS) GPL_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

place: $(STAMPS)/place.done

# CLOCK TREE
# Resizing and detailed placement are left out of the CI flow, which stops
# at global placement.
$(STAMPS)/cts.done: $(STAMPS)/cts.hash $(STAMPS)/place.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS) do-4_1_cts do-4_cts
	touch $@

cts: $(STAMPS)/cts.done

# ROUTING
# The clock trunks (slot_clk to each subtree's first driver, reg_clk to
# the first split of its tree) are drawn as fixed met3 and met4 wire after
# global routing, since the router took slot_clk's onto met1 and met2 at
# the root gates' pins whatever the layer range (runs route11 to route13).
# The clock's branch nets of 100 um and more between the trunk and the
# register clock pins follow, since the global router's repairs laid
# branch nets on met1 and met2 too (run route22: clock_net_90, 4.269 ns of
# insertion delay at ss). The router keeps fixed wire exactly as drawn
# (runs/trunk.rst). The step fails on a trunk net that it cannot draw, and
# on a clock whose trunk it cannot find; a branch net that it cannot draw
# is listed and left to the router.
$(STAMPS)/grt.done: $(STAMPS)/route.hash $(STAMPS)/cts.done
	$(ORFS) do-5_1_grt
	mv $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt_plain.odb
	openroad -threads $(NUM_CORES) -no_init -no_splash -exit -python flow/trunk_preroute.py \
		--odb $(RESULTS)/5_1_grt_plain.odb --output $(RESULTS)/5_1_grt.odb --wire-type FIXED \
		--reserved-offset 0.46 --reserved-pitch 3.68 > $(LOGS)/5_1_trunk_preroute.log \
		|| { tail -40 $(LOGS)/5_1_trunk_preroute.log; exit 1; }
	grep -E "^trunk_preroute|^pre-route" $(LOGS)/5_1_trunk_preroute.log
	test -s $(RESULTS)/5_1_grt.odb
	touch $@

# The router's result is kept as the ECO's input, so that a change to the
# ECO alone starts from it again.
$(STAMPS)/route.done: $(STAMPS)/grt.done
	$(ORFS) do-5_2_route
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_drt.odb
	touch $@

route: $(STAMPS)/route.done

# ECO AFTER ROUTING
# flow/eco.tcl repairs timing, slew and antennas on extracted parasitics
# and writes the result as DEF and guides; flow/def_segments.py writes that
# DEF again with one segment a path; flow/eco_route.tcl routes it and
# writes 5_2_eco_<round>.odb, which the next round reads. The last
# database, with its supply pins tied again, goes to the stock fill step as
# 5_2_route.odb. With ECO = 0 the
# router's database goes to fill as it is.
# A round's database is kept with a key: the ECO stage's hash and the
# checksum of the round's input database. A later make with the same key
# takes the round's database and starts at the next round, so a stopped
# run loses at most the round it was in; any change to the ECO's files, its
# mode or the router's result runs every round again.
$(STAMPS)/eco_rounds.done: $(STAMPS)/eco.hash $(STAMPS)/route.done
	rm -f $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_eco.odb $(RESULTS)/5_2_eco_clean
	set -e; input=5_2_route_drt.odb; \
	if [ "$(ECO)" = 1 ]; then \
		for round in $$(seq 1 $(ECO_ROUNDS)); do \
			key="$$(cat $(STAMPS)/eco.hash) $$(md5sum < $(RESULTS)/$$input)"; \
			if [ -s $(RESULTS)/5_2_eco_$$round.odb ] && [ "$$key" = "$$(cat $(RESULTS)/5_2_eco_$$round.key 2>/dev/null)" ]; then \
				echo "eco round $$round: database kept, same key"; \
			else \
				rm -f $(RESULTS)/5_2_eco_$$round.odb $(RESULTS)/5_2_eco_$$round.key \
					$(RESULTS)/5_2_eco.def $(RESULTS)/5_2_eco_segments.def $(RESULTS)/5_2_eco_dropped.txt; \
				ECO_INPUT=$$input ECO_ROUND=$$round \
					$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_$$round; \
				if [ -e $(RESULTS)/5_2_eco_clean ]; then break; fi; \
				$(PYTHON_EXE) flow/def_segments.py $(RESULTS)/5_2_eco.def $(RESULTS)/5_2_eco_segments.def; \
				ECO_OUTPUT=5_2_eco_$$round.odb ECO_ROUND=$$round ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) \
					$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route_$$round; \
				test -s $(RESULTS)/5_2_eco_$$round.odb; \
				echo "$$key" > $(RESULTS)/5_2_eco_$$round.key; \
			fi; \
			input=5_2_eco_$$round.odb; \
		done; \
	fi; \
	cp $(RESULTS)/$$input $(RESULTS)/5_2_route_eco.odb
	test -s $(RESULTS)/5_2_route_eco.odb
	touch $@

# ANTENNA REPAIR AFTER THE ROUNDS
# flow/eco_antenna.tcl gives a net that the rounds leave on the antenna
# rule a repeater beside its loads, and flow/eco_route.tcl routes the
# result as in a round. With no such net the rounds' database passes on.
$(STAMPS)/eco_antenna.hash: $(STAMPS)/eco.hash FORCE
	$(call content_hash,$@,$(STAMPS)/eco.hash flow/eco_antenna.tcl)

$(STAMPS)/eco_antenna.done: $(STAMPS)/eco_antenna.hash $(STAMPS)/eco_rounds.done
	rm -f $(RESULTS)/5_2_route_antenna.odb $(RESULTS)/5_2_eco_antenna.odb $(RESULTS)/5_2_eco_antenna_clean
	set -e; input=5_2_route_eco.odb; \
	if [ "$(ECO)" = 1 ]; then \
		rm -f $(RESULTS)/5_2_eco.def $(RESULTS)/5_2_eco_segments.def $(RESULTS)/5_2_eco_dropped.txt; \
		ECO_INPUT=$$input $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_antenna.tcl RUN_LOG_NAME_STEM=5_2_eco_antenna; \
		if [ ! -e $(RESULTS)/5_2_eco_antenna_clean ]; then \
			$(PYTHON_EXE) flow/def_segments.py $(RESULTS)/5_2_eco.def $(RESULTS)/5_2_eco_segments.def; \
			ECO_OUTPUT=5_2_eco_antenna.odb ECO_ROUND=antenna ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) \
				$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route_antenna; \
			test -s $(RESULTS)/5_2_eco_antenna.odb; \
			input=5_2_eco_antenna.odb; \
		fi; \
	fi; \
	cp $(RESULTS)/$$input $(RESULTS)/5_2_route_antenna.odb
	touch $@

# SUPPLY PINS
# flow/supply.tcl ties every cell's supply pins again after the ECO's DEF
# sessions, and fails on any left open.
$(STAMPS)/supply.hash: $(STAMPS)/eco_antenna.hash FORCE
	$(call content_hash,$@,$(STAMPS)/eco_antenna.hash flow/supply.tcl flow/trunk_preroute.py scripts/clock_report.py)

# TRUNK AFTER THE ECO
# A trunk or branch net whose pins the ECO changed (a copy of a clock
# driver or a clock pad joins it) loses its fixed wire, and the ECO's
# router draws it again below met3 (run route20: 38.2 um on clock_net_92).
# Each such net is drawn again as fixed met3 and met4 wire on the routed
# database, with the other nets' wiring as obstacles; a net that cannot be
# drawn fails the step.
$(STAMPS)/eco.done: $(STAMPS)/supply.hash $(STAMPS)/eco_antenna.done
	SUPPLY_INPUT=5_2_route_antenna.odb $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/supply.tcl RUN_LOG_NAME_STEM=5_2_supply
	test -s $(RESULTS)/5_2_route.odb
	mv $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_supply.odb
	openroad -threads $(NUM_CORES) -no_init -no_splash -exit -python flow/trunk_preroute.py \
		--odb $(RESULTS)/5_2_route_supply.odb --output $(RESULTS)/5_2_route.odb --wire-type FIXED \
		--unfixed-only --routed --reserved-offset 0.46 --reserved-pitch 3.68 > $(LOGS)/5_2_trunk_redraw.log \
		|| { tail -40 $(LOGS)/5_2_trunk_redraw.log; exit 1; }
	grep -E "^trunk_preroute|^pre-route" $(LOGS)/5_2_trunk_redraw.log
	test -s $(RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

eco: $(STAMPS)/eco.done

# GDS
$(STAMPS)/final.done: $(STAMPS)/eco.done
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	touch $@

final: $(STAMPS)/final.done

include flow/handoff.mk
include flow/report.mk

# ROUTED PICTURE
# The README's picture, from the final database.
layout-image:
	IMAGE_ODB=$(RESULTS)/6_final.odb IMAGE_PNG=doc/images/ppmrx_routed.png IMAGE_RESOLUTION=4 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/save_routed_image.tcl

# CHECKS
# place-checks fails on an unconstrained endpoint, an SDC name that matches
# nothing, an illegal macro or an unconnected supply, and on any floorplan
# rule of the specification that the placed design breaks.
place-checks: place
	$(PYTHON_EXE) flow/flow_checks.py --logs $(LOGS) --odb $(PLACED) --views $(BUILD)/views
	openroad -python -no_init -no_splash -exit scripts/check_floorplan.py --odb $(PLACED) --config flow/config.mk \
		--sources $(BUILD)/floorplan/ppmrx_power_sources.toml

early: place
	signoff run signoff/ppmrx.toml --early $(PLACED)

# CI FLOW
# CI synthesises, floorplans and places in a folder of its own, build/ci,
# with the placer's timing-driven mode as the full flow has it, and runs
# the placed checks and sign-off's early run there. Sign-off's early run
# reads the SRAM LEF copies under build/flow/views, so those are built
# there too. Placing without the timing-driven mode (PLACE_TIMING_DRIVEN=0)
# took global placement from 51 minutes to 5 on commit 3402c7c's input, but
# a CI run of commit b6a312f then read 41.3% utilisation at first placement
# against the floorplan rule of 45 +- 2%: the mode's repair buffers are
# part of the start figure (route7: 44.4%), so CI keeps the mode.
CI_BUILD = $(CURDIR)/build/ci
ci-flow: $(STAMPS)/views.done
	$(MAKE) --no-print-directory ci-checks BUILD=$(CI_BUILD)

ci-checks: place-checks
	signoff run signoff/ppmrx.toml --early $(PLACED)

# PLACED REPORT
SLOW_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(wildcard $(BUILD)/views/*.lib)

place-report: place
	REPORT_LIBS="$(SLOW_LIBS)" REPORT_ODB=$(PLACED) REPORT_SDC=constraints/ppmrx.sdc \
	REPORT_LOOP="$(REPORT_LOOP)" FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -no_splash -exit flow/report_place.tcl | tee $(BUILD)/place_timing.rpt
	IMAGE_ODB=$(PLACED) IMAGE_PNG=$(BUILD)/ppmrx_placed.png IMAGE_RESOLUTION=2.5 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/save_image.tcl

# FUNCTION
# The README's test command: model tests, the scheduler's own bench, the
# bench with coverage and mutants under sign-off, then the flow through
# global placement with its checks and the early sign-off run on the placed
# database. The function checks and the flow share no file and run side by
# side: on the CI run of commit fbb0352 (2,280 s) they took 8 and 29 minutes
# one after the other.
test: model-test scheduler-test
	$(MAKE) --no-print-directory -j 2 --output-sync=target function ci-flow

model-test:
	python3 -m pytest -q model/test_model.py
	python3 model/bank_proof.py

# The top-level bench runs at WINDOWS = 2, where the scheduler is not built.
# Its own bench runs it at 3 (Icarus, about 10 s). SCHEDULER_RTL takes the
# scheduler from another folder.
SCHEDULER_BUILD ?= build/scheduler
SCHEDULER_RTL ?= rtl

scheduler-test:
	mkdir -p $(SCHEDULER_BUILD)
	iverilog -g2012 -o $(SCHEDULER_BUILD)/bench -s ppmrx_scheduler_tb \
		$(SCHEDULER_RTL)/ppmrx_scheduler.sv rtl/ppmrx_read_align.sv tb/ppmrx_scheduler_tb.sv
	vvp -n $(SCHEDULER_BUILD)/bench

cases:
	python3 model/gen_cases.py

function:
	signoff run signoff/ppmrx.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/function

windows:
	scripts/bench_windows.sh

# SIGN-OFF
# Everything from a clean checkout to GDS, then sign-off's extraction alone
# (its own folder), the hand-off views from that extraction, the whole
# sign-off run, which holds the committed views to the ones just built
# ([[rebuilt]]), and the project's own checks. The own checks run even when
# sign-off reports a miss, and fail on any miss not listed in signoff/pending.
SIGNOFF_EXTRACT = build/signoff/extract
SIGNOFF_FLAGS ?=

signoff: final
	signoff run signoff/ppmrx.toml --only parasitics -j $(NUM_CORES) --out $(SIGNOFF_EXTRACT)
	$(MAKE) --no-print-directory handoff SIGNOFF_OUT=$(SIGNOFF_EXTRACT)
	signoff run signoff/ppmrx.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; exit $$status

own-checks:
	scripts/own_checks.sh
