# HAND-OFF REPORT
# Reserved-track occupancy, clock wire by layer and padded instances from the
# final database, then idle and full-load power from a workload run of the
# routed netlist on sign-off's extraction. Run after make signoff, whose
# netlist and SPEF it reads. Both parts always run, and the target fails when
# either reports a miss or cannot run.
REPORT_DIR ?= build/report
REPORT_RUN ?= checkout $(shell git rev-parse --short HEAD 2>/dev/null)
REPORT_ODB ?= $(RESULTS)/6_final.odb
REPORT_NETLIST ?= $(SIGNOFF_OUT)/layout/final.v
REPORT_SPEF ?= $(SIGNOFF_OUT)/parasitics/tt_025C_1v80.spef
REPORT_VIEWS ?= $(BUILD)/views
REPORT_JOBS ?= 3
REPORT_WINDOW_CYCLES ?= 0

.PHONY: report

report:
	mkdir -p $(REPORT_DIR)
	@status=0; started=$$(date +%s); \
	openroad -python -no_init -no_splash -exit scripts/routed_report.py \
		--odb $(REPORT_ODB) --run "$(REPORT_RUN)" > $(REPORT_DIR)/routed.txt 2>&1 || status=1; \
	tail -n 1 $(REPORT_DIR)/routed.txt; \
	$(PYTHON_EXE) scripts/power_report.py --run "$(REPORT_RUN)" \
		--netlist $(REPORT_NETLIST) --spef $(REPORT_SPEF) \
		--macro-libs $(REPORT_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib $(REPORT_VIEWS)/sky130_sram_1kbyte_1rw1r_8x1024_8.lib \
		--work $(REPORT_DIR)/power --jobs $(REPORT_JOBS) --window-cycles $(REPORT_WINDOW_CYCLES) \
		> $(REPORT_DIR)/power.txt 2>&1 || status=1; \
	tail -n 1 $(REPORT_DIR)/power.txt; \
	cat $(REPORT_DIR)/routed.txt $(REPORT_DIR)/power.txt > $(REPORT_DIR)/report.txt; \
	echo "report: $(REPORT_DIR)/report.txt in $$(( $$(date +%s) - started )) s"; \
	exit $$status
