BENCH_TOP := smlc_tb
BENCH_DIR ?= build/bench
BENCH_TB := tb/smlc_tb_pkg.sv tb/apb_master.sv tb/axi_master.sv tb/die_model.sv tb/smlc_tb.sv
BENCH_MODELS := $(wildcard rtl/models/*.sv) tb/cells/ICGx1_ASAP7_75t_L.sv
BENCH_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") $(BENCH_MODELS)
BENCH_PERIOD := 0.7407
BENCH_RUNS := workload few_ids bursts backpressure order writes link_errors power link_reset apb_reset copy registers
BENCH_BIN := $(BENCH_DIR)/obj/V$(BENCH_TOP)
BENCH_FAILED := -e '^BENCH FAIL' -e '^ERROR' -e '%Error' -e 'Assertion failed'
VERILATOR ?= verilator

ifndef SIM_RUN
-include tools/tools.mk
endif

.PHONY: bench bench-build bench-crc-check bench-sim

$(BENCH_BIN): $(BENCH_TB) $(BENCH_RTL)
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_DIR)/obj --build-jobs 4 $(BENCH_TB) $(BENCH_RTL) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; false)

bench-build: $(BENCH_BIN)

# a run passes when its last line, after the simulator's own notes, is BENCH PASS and nothing failed on the way
bench-%: $(BENCH_BIN)
	$(BENCH_BIN) +verilator+quiet +test=$* +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$*.log 2>&1; \
	  grep -v '^- ' $(BENCH_DIR)/$*.log | tail -1 | grep -qx 'BENCH PASS' && ! grep -q $(BENCH_FAILED) $(BENCH_DIR)/$*.log \
	  || (grep -m 20 $(BENCH_FAILED) $(BENCH_DIR)/$*.log; false)

bench: $(addprefix bench-,$(BENCH_RUNS))

# the die's checkers must reject a corrupted crc-16 and crc-5
bench-crc-check: $(BENCH_BIN)
	for width in 16 5; do \
	  $(BENCH_BIN) +verilator+quiet +test=registers +break_crc=$$width +watchdog=20000 +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_DIR)/crc_check_$$width.log 2>&1; \
	  grep -q 'BENCH FAIL' $(BENCH_DIR)/crc_check_$$width.log || { echo "crc-$$width checker accepted a bad crc"; exit 1; }; \
	done

# four-state runs in the simulator; SIM_RUN names it with the top and a seed
bench-sim-%:
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not defined"; exit 1; }
	mkdir -p $(BENCH_DIR)
	$(SIM_RUN) $(BENCH_TB) $(BENCH_RTL) +test=$* +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/sim_$*.log 2>&1; \
	  grep -v ': warning' $(BENCH_DIR)/sim_$*.log | tail -1 | grep -qx 'BENCH PASS' && ! grep -q $(BENCH_FAILED) $(BENCH_DIR)/sim_$*.log \
	  || (grep -m 20 $(BENCH_FAILED) $(BENCH_DIR)/sim_$*.log; false)

bench-sim: $(addprefix bench-sim-,$(BENCH_RUNS))
