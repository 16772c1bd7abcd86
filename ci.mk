# checks run on every landing: function, flow at full size, layout and early sign-off, own checks
SIGNOFF = signoff run signoff/$(DESIGN).toml
SIGNOFF_OUT = build/signoff

.PHONY: ci ci-model ci-function ci-flow ci-layout ci-early signoff

ci: ci-model ci-function ci-flow ci-layout ci-early check own-checks
	@echo "ci: every step passed"

ci-model:
	python3 -m pytest -q tests

ci-function:
	$(SIGNOFF) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci_function

ci-flow: final

# the final database, judged against signoff/pending
ci-layout: ci-flow
	$(SIGNOFF) --only placement,macros,grid,routing,constrained,slack --out $(SIGNOFF_OUT)/ci_layout

ci-early: repair
	$(SIGNOFF) --early $(BUILD_DIR)/6_repair.def --out $(SIGNOFF_OUT)/ci_early

# a clean rebuild to GDS, the whole sign-off run, then the own checks
signoff:
	$(MAKE) clean
	$(MAKE) final image
	$(SIGNOFF) --out $(SIGNOFF_OUT)/$(DESIGN)
	$(MAKE) own-checks
