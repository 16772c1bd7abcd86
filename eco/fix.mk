# the fix carried into the frozen layouts of the base and of the grade: the second revision's rules run again, with
# rtl/ as the new revision's sources (no patch) and the level's frozen layout as the base
# The fix changes link_ctrl's await_response only in the last cycle of a 16-bit wait count, which random patterns
# reach too rarely for the patch finder to see, so it adds patterns of small counts.
FIX_DIR = build/$(LEVEL)_fix
FIX_MAKE = $(MAKE) --no-print-directory ECO_DIR=$(FIX_DIR) ECO_BASE_DIR=$(BUILD_DIR) ECO_BASE_SYNTH=$(BUILD_DIR)/synth.v \
  ECO_TREE_DIR=$(BUILD_DIR) ECO_PATCHES= ECO_PREFIX=fix ECO_PATCH_FLAGS=--small-counts \
  ECO_FIND_FROZEN=

.PHONY: fix-final fix-image fix-counts fix-own-checks fix-equiv fix-equiv-synth

fix-final: final
	+$(FIX_MAKE) eco-final $(FIX_DIR)/reports/floorplan_settings.json

fix-image: fix-final
	+$(FIX_MAKE) eco-image

fix-counts fix-equiv fix-equiv-synth: fix-%:
	+$(FIX_MAKE) eco-$*

# the chains, the RTL from x, the targets and both proofs, on the fixed level
fix-own-checks:
	+$(FIX_MAKE) eco-own-checks

# the guard's revision is laid out on the fixed base, whose files come from a make of the fix
ifneq ($(ECO_DIR),build/smlc_fix)
build/smlc_fix/final.odb build/smlc_fix/final.def build/smlc_fix/final.v build/smlc_fix/reference.v \
  build/smlc_fix/reports/scan_chains.txt &: FORCE
	+$(MAKE) --no-print-directory LEVEL=smlc fix-final
endif
