# checks run on every landing: function with coverage, flow at full size, layout and early sign-off, own checks, the
# speed grade's flow and layout checks, the second revision's flow, and the released levels' checksums
SIGNOFF = signoff run signoff/$(LEVEL).toml
SIGNOFF_OUT = build/signoff

# three steps run side by side, each on THREADS cores
CI_JOBS ?= 3
CI_SIGNOFF = $(SIGNOFF) -j $(THREADS)
CI_TIMES = $(SIGNOFF_OUT)/ci_times.txt
ci_timed = /usr/bin/time -a -o $(CI_TIMES) -f "$(1) %e s %M KB"

# what fails CI, each against signoff/pending
#   unconstrained endpoint, constraint that matches nothing   early sign-off on the placed and on the routed DEF
#   illegal macro, unconnected supply                          macros, grid
#   unrouted net, router DRC violation                         routing, which checks the routed shapes itself
#   negative slack                                             slack, every mode at every corner
#   final netlist unlike the RTL                               equiv in the own checks
#   floorplan and scan targets                                 check, and targets in the own checks
# the constrained check on the extracted layout is left to the whole sign-off: alone it takes 25 to 28 minutes, and the
# early runs hold the same constraints to the same two netlists with ideal clocks

.PHONY: ci ci-steps ci-model ci-function ci-flow ci-layout ci-early ci-early-routed ci-floorplan ci-own signoff ci-eco-flow \
        ci-grade-flow ci-grade-layout ci-grade-early ci-grade-early-routed ci-grade-floorplan ci-grade-equiv ci-released \
        release-sums

ci:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(CI_TIMES)
	@$(MAKE) --no-print-directory -k -j $(CI_JOBS) ci-steps || { cat $(CI_TIMES); echo "ci: FAIL"; exit 1; }
	@cat $(CI_TIMES)
	@$(MAKE) --no-print-directory times
	@echo "ci: every step passed"

ci-steps: ci-model ci-function ci-layout ci-own ci-early ci-early-routed ci-floorplan ci-released \
          ci-grade-layout ci-grade-early ci-grade-early-routed ci-grade-floorplan ci-grade-equiv ci-eco-flow

ci-model:
	$(call ci_timed,model) python3 -m pytest -q tests

ci-function:
	$(call ci_timed,function) $(CI_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_function

ci-flow: final

ci-layout: ci-flow
	$(call ci_timed,layout) $(CI_SIGNOFF) --only placement,macros,grid,routing,slack --out $(SIGNOFF_OUT)/ci_layout

# the checks on the placed DEF wait for the whole flow, or they take the flow's place and hold up the layout step
ci-early: repair | ci-flow
	$(call ci_timed,early) $(CI_SIGNOFF) --early $(BUILD_DIR)/6_repair.def --out $(SIGNOFF_OUT)/ci_early

# the tree, hold repair and scan reordering change the netlist after placement
ci-early-routed: ci-flow
	$(call ci_timed,early-routed) $(CI_SIGNOFF) --early $(BUILD_DIR)/final.def --out $(SIGNOFF_OUT)/ci_early_routed

ci-floorplan: repair | ci-flow
	$(call ci_timed,floorplan) $(MAKE) --no-print-directory check

ci-own: ci-flow
	$(call ci_timed,own-checks) $(MAKE) --no-print-directory own-checks

# the released levels rebuild byte for byte: the final layouts and netlists of the base, the second revision and the
# speed grade against the sums of the newest release
RELEASED_SUMS = runs/release-1.7.sha256
ci-released: ci-flow ci-grade-flow ci-eco-flow
	$(call ci_timed,released) sha256sum --check --strict $(RELEASED_SUMS)

# writes the sums that ci-released holds the levels to; run only on the build of a release
release-sums:
	sha256sum $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(ECO_DIR)/final.def $(ECO_DIR)/final.v \
	  $(GRADE_DIR)/final.def $(GRADE_DIR)/final.v > $(RELEASED_SUMS)

# the speed grade, in its own build folder with its own period and settings
GRADE = smlc_1500
GRADE_MAKE = $(MAKE) --no-print-directory LEVEL=$(GRADE)
GRADE_DIR = build/$(GRADE)
GRADE_SIGNOFF = signoff run signoff/$(GRADE).toml -j $(THREADS)

ci-grade-flow:
	$(call ci_timed,grade-flow) $(GRADE_MAKE) final

ci-grade-layout: ci-grade-flow
	$(call ci_timed,grade-layout) $(GRADE_SIGNOFF) --only placement,macros,grid,routing,slack --out $(SIGNOFF_OUT)/ci_grade_layout

ci-grade-early: ci-grade-flow
	$(call ci_timed,grade-early) $(GRADE_SIGNOFF) --early $(GRADE_DIR)/6_repair.def --out $(SIGNOFF_OUT)/ci_grade_early

ci-grade-early-routed: ci-grade-flow
	$(call ci_timed,grade-early-routed) $(GRADE_SIGNOFF) --early $(GRADE_DIR)/final.def --out $(SIGNOFF_OUT)/ci_grade_early_routed

# the grade's floorplan targets, its pins, keep-out and M9 straps against the base's final layout, and its insertion
# delay at the port registers against the base's
ci-grade-floorplan: ci-grade-flow ci-flow
	$(call ci_timed,grade-floorplan) $(GRADE_MAKE) drop-in

ci-grade-equiv: ci-grade-flow
	$(call ci_timed,grade-equiv) $(GRADE_MAKE) equiv CHECKS_DIR=$(GRADE_DIR)/checks

# the second revision on the base, to its final database
ci-eco-flow: ci-flow
	$(call ci_timed,eco-flow) $(MAKE) --no-print-directory eco-final

# every level rebuilt from clean to GDS, the second revision on the base, then the whole sign-off run and the own
# checks of each; every step runs, and the last line names those that failed
SIGNOFF_ECO = signoff run signoff/smlc_eco.toml
# --release here judges every level by the release bars in the same run, which let no item stay open
SIGNOFF_FLAGS ?=
# --record here writes the grade's figures from the clean build, after a change of the grade's layout
GRADE_SIGNOFF_FLAGS ?=
GRADE_OWN_CHECKS = $(GRADE_MAKE) own-checks CHECKS_DIR=$(GRADE_DIR)/checks

signoff:
	$(MAKE) clean
	rm -rf $(ECO_DIR) $(GRADE_DIR)
	$(MAKE) final image
	$(MAKE) eco-final eco-image
	$(GRADE_MAKE) final image
	@failed=""; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(LEVEL) || failed="$$failed $(LEVEL)"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	$(SIGNOFF_ECO) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/smlc_eco || failed="$$failed smlc_eco"; \
	$(MAKE) --no-print-directory eco-own-checks || failed="$$failed eco-own-checks"; \
	signoff run signoff/$(GRADE).toml $(SIGNOFF_FLAGS) $(GRADE_SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(GRADE) || failed="$$failed $(GRADE)"; \
	$(GRADE_OWN_CHECKS) || failed="$$failed $(GRADE)-own-checks"; \
	$(GRADE_MAKE) drop-in || failed="$$failed $(GRADE)-drop-in"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: no run failed; each verdict above says whether it is PASS or OPEN"
