# checks beside sign-off, on the flow's views in BUILD_DIR; they build nothing of the flow, so run the flow first
CHECKS_DIR ?= build/checks
MACRO_MODELS = $(wildcard rtl/models/*.sv)
ICG_MODEL = tb/cells/ICGx1_ASAP7_75t_L.sv
CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell

SCAN_NETLIST ?= $(BUILD_DIR)/final.v
SCAN_REPORTS ?= $(BUILD_DIR)/reports/scan_chains.txt $(BUILD_DIR)/reports/scan_order.txt
TARGETS_DEF ?= $(BUILD_DIR)/final.def
TARGETS_REPORTS ?= $(BUILD_DIR)/reports
EQUIV_NETLIST ?= $(BUILD_DIR)/final.v
EQUIV_SYNTH_NETLIST ?= $(BUILD_DIR)/synth.v
EQUIV_DESIGN ?= design.json
EQUIV_DIR ?= $(CHECKS_DIR)/equiv
EQUIV_REMOVED_PORTS = scan_out
EQUIV_HOLD = scan_en=0
FOUR_STATE_DESIGN ?= design.json

.PHONY: own-checks scan-shift four-state targets equiv equiv-netlist

# every check runs, and the last line names those that failed
OWN_CHECKS = scan-shift four-state targets equiv
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

# shift mode on the final netlist, every chain
scan-shift: SIM_TOP = scan_shift_tb
scan-shift:
	python3 checks/scan_shift.py --netlist $(SCAN_NETLIST) --reports $(SCAN_REPORTS) --cell-models $(CELL_MODELS) \
	  --macro-models $(MACRO_MODELS) --harness checks/scan_shift.sv --out $(CHECKS_DIR)/scan_shift --sim "$(SIM_RUN)"

# RTL from x through both resets; FOUR_STATE_REPLACE takes --replace FILE=COPY
four-state: SIM_TOP = four_state_tb
four-state:
	python3 checks/four_state.py --design $(FOUR_STATE_DESIGN) --models $(MACRO_MODELS) $(ICG_MODEL) \
	  --harness checks/four_state.sv --out $(CHECKS_DIR)/four_state --sim "$(SIM_RUN)" $(FOUR_STATE_REPLACE)

targets:
	python3 checks/targets.py --def $(TARGETS_DEF) --reports $(TARGETS_REPORTS)

# final netlist against the RTL
# the hints come from a synthesis of the same RTL and settings, which gives the flow's netlist byte for byte
equiv:
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	BUILD_DIR=$(EQUIV_DIR)/synth $(EQUIV_SYNTH) $(abspath $(EQUIV_DIR))/in/stages > $(EQUIV_DIR)/synth.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/synth.log; echo "equiv: FAIL: synthesis with stages"; false; }
	@cmp -s $(EQUIV_DIR)/synth/synth.v $(EQUIV_SYNTH_NETLIST) \
	  || echo "equiv: note: $(EQUIV_SYNTH_NETLIST) differs from this synthesis, so the hints fit the netlist less"
	$(EQUIV_REF) $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; echo "equiv: FAIL: reference"; false; }
	$(EQUIV_JOB) --design $(EQUIV_DESIGN) --netlist $(EQUIV_NETLIST) --remove-ports $(EQUIV_REMOVED_PORTS) \
	  --hold $(EQUIV_HOLD) --threads $(THREADS) --out $(EQUIV_DIR)

# one netlist against another, such as a final netlist against the reference netlist that is itself proved equal to
# the RTL
EQUIV_GOLDEN ?= $(BUILD_DIR)/reference.v
equiv-netlist:
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_JOB) --design $(EQUIV_DESIGN) --golden $(EQUIV_GOLDEN) --netlist $(EQUIV_NETLIST) \
	  --remove-ports $(EQUIV_REMOVED_PORTS) --hold $(EQUIV_HOLD) --threads $(THREADS) --out $(EQUIV_DIR)

# the second revision: its build folder and its patched sources
.PHONY: eco-own-checks eco-four-state eco-targets

eco-own-checks:
	@$(MAKE) --no-print-directory own-checks OWN_CHECKS="eco-scan-shift eco-four-state eco-targets eco-equiv eco-equiv-synth"

# the second revision's make files come later in the Makefile, so their folders are named in the recipes only
eco-four-state: eco-source
	$(MAKE) --no-print-directory four-state FOUR_STATE_DESIGN=$(ECO_DESIGN) CHECKS_DIR=$(ECO_DIR)/checks

# the clock tree and the synchronizers are the base's, frozen, so their reports are read from the base's folder
eco-targets:
	@test -f $(ECO_DIR)/final.def || { echo "targets: FAIL: $(ECO_DIR)/final.def does not exist"; false; }
	rm -rf $(ECO_DIR)/checks/target_reports
	mkdir -p $(ECO_DIR)/checks/target_reports
	cp $(ECO_DIR)/reports/final_summary.txt $(ECO_DIR)/reports/scan_chains.txt $(ECO_DIR)/checks/target_reports/
	cp $(ECO_BASE_DIR)/reports/scan_swap.txt $(ECO_BASE_DIR)/reports/cts_latency.txt $(ECO_BASE_DIR)/reports/cts_skew.txt \
	  $(ECO_DIR)/checks/target_reports/
	$(MAKE) --no-print-directory targets TARGETS_DEF=$(ECO_DIR)/final.def TARGETS_REPORTS=$(ECO_DIR)/checks/target_reports

# speed grades
# link_clk insertion delay at the port registers of the final layout in BUILD_DIR, one session per corner
LATENCY_CORNERS = slow fast
LATENCY_REPORTS = $(foreach corner,$(LATENCY_CORNERS),$(BUILD_DIR)/reports/latency_$(corner).txt)
DROP_IN_BASE ?= build/smlc
DROP_IN_BASE_LEVEL ?= smlc
# the grade's final layout
DROP_IN_DIR ?= $(BUILD_DIR)
DROP_IN_TOLERANCE_PS ?= 5

.PHONY: latency drop-in drop-in-latency drop-in-floorplan

latency: $(BUILD_DIR)/reports/latency.txt
	@cat $<

$(BUILD_DIR)/reports/latency.txt: $(LATENCY_REPORTS)
	cat $^ > $@

$(LATENCY_REPORTS): $(BUILD_DIR)/reports/latency_%.txt: FORCE
	@test -f $(BUILD_DIR)/final.odb -a -f $(BUILD_DIR)/final.spef \
	  || { echo "latency: FAIL: $(BUILD_DIR) has no final.odb and final.spef"; false; }
	@mkdir -p $(@D) $(BUILD_DIR)/logs
	rm -f $@ $(BUILD_DIR)/reports/latency.txt
	LATENCY_CORNER=$* LATENCY_DIR=$(BUILD_DIR) LATENCY_REPORT=$@ \
	  $(PNR) -log $(BUILD_DIR)/logs/latency_$*.log checks/insertion_delay.tcl > /dev/null 2>&1 \
	  || (tail -20 $(BUILD_DIR)/logs/latency_$*.log; false)

# a speed grade keeps the base's outline, pins, keep-out and M9 straps, and its link_clk insertion delay at the port
# registers within DROP_IN_TOLERANCE_PS
# both parts run, and the last line names those that failed
drop-in:
	@failed=""; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) drop-in-latency || failed="$$failed latency"; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) drop-in-floorplan || failed="$$failed floorplan"; \
	if [ -n "$$failed" ]; then echo "drop-in: FAIL:$$failed"; exit 1; fi; \
	echo "drop-in: PASS"

# the base is measured as it was built, at its own level and without the period and settings that the grade exports
drop-in-latency:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) latency BUILD_DIR=$(DROP_IN_DIR)
	env -u LINK_PERIOD_PS -u LEVEL_SETTINGS $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) latency \
	  LEVEL=$(DROP_IN_BASE_LEVEL) BUILD_DIR=$(DROP_IN_BASE)
	@python3 checks/insertion_delay.py compare --base $(DROP_IN_BASE)/reports/latency.txt \
	  --grade $(DROP_IN_DIR)/reports/latency.txt --tolerance-ps $(DROP_IN_TOLERANCE_PS) > $(DROP_IN_DIR)/reports/drop_in.txt; \
	  status=$$?; cat $(DROP_IN_DIR)/reports/drop_in.txt; exit $$status

drop-in-floorplan:
	python3 checks/floorplan_check.py --def $(BUILD_DIR)/6_repair.def --settings $(BUILD_DIR)/reports/floorplan_settings.json \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --reference $(DROP_IN_BASE)/final.def
