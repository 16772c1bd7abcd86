# second revision: the frozen sources with every eco/*.patch applied, in a copy of their own
ECO_DIR = build/smlc_eco
ECO_SRC = $(ECO_DIR)/src
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_INPUTS = $(sort $(shell find rtl tb -type f)) design.json $(ECO_PATCHES) eco/source.mk

.PHONY: eco-source eco-bench eco-bench-build eco-mutants eco-function

eco-source: $(ECO_DESIGN)

# the stamp macro keeps its sums in the base build folder, so its paths are moved beside the copy
$(eval $(subst $(BUILD_DIR)/,$(ECO_SRC)/,$(call stamp,eco_source,$(ECO_INPUTS))))

$(ECO_SRC)/logs:
	mkdir -p $@

# the design file names the copy's sources, so that sign-off reads the patched RTL and bench
ECO_PATHS = import json, sys; src = sys.argv[1]; design = json.load(open(src + "/design.json")); \
  move = lambda paths: [src + "/" + p if p.split("/")[0] in ("rtl", "tb") else p for p in paths]; \
  bench = design["bench"]; design["files"] = move(design["files"]); design["inc"] = move(design["inc"]); \
  bench["files"] = move(bench["files"]); bench["inc"] = move(bench["inc"]); bench["data"] = move(bench["data"]); \
  json.dump(design, sys.stdout, indent=2); print()

$(ECO_DESIGN): $(ECO_SRC)/stamps/eco_source.sum
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/design.json $@
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "$$patch"; patch -p1 -d $(ECO_SRC) --batch --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done > $(ECO_SRC)/logs/patch.log 2>&1 || (cat $(ECO_SRC)/logs/patch.log; false)
	python3 -c '$(ECO_PATHS)' $(ECO_SRC) > $@.new
	mv $@.new $@

# the bench's runs on the copy, by the rules of tb/bench.mk
ECO_BENCH_DIR = $(ECO_DIR)/bench
ECO_READ = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(" ".join($(1)))' $(ECO_DESIGN)
ECO_BENCH = $(MAKE) --no-print-directory -f tb/bench.mk BENCH_DIR=$(ECO_BENCH_DIR) \
  BENCH_TB="$(shell $(call ECO_READ,design["bench"]["files"]))" \
  BENCH_RTL="$(shell $(call ECO_READ,design["files"])) $(wildcard $(ECO_SRC)/rtl/models/*.sv) $(ECO_SRC)/tb/cells/ICGx1_ASAP7_75t_L.sv" \
  BENCH_RUNS="$(shell $(call ECO_READ,[entry.split("=")[1] for entry in design["bench"]["plusargs"]]))"

eco-bench-build: $(ECO_DESIGN)
	$(ECO_BENCH) bench-build

eco-bench: $(ECO_DESIGN)
	$(ECO_BENCH) -k bench

eco-bench-%: $(ECO_DESIGN)
	$(ECO_BENCH) bench-$*

# the function's sign-off on the second revision: design, bench, coverage and mutants
ECO_SIGNOFF = signoff/smlc_eco.toml
ECO_FUNCTION_OUT = build/signoff/smlc_eco_function

eco-function eco-mutants: $(ECO_DESIGN)
	signoff run $(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(ECO_FUNCTION_OUT)
