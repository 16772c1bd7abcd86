# second revision's layout: the patched RTL carried into the base revision's routed database
ECO_DIR ?= build/smlc_eco
ECO_DESIGN ?= $(ECO_DIR)/design.json
ECO_BASE_DIR ?= build/smlc
ECO_BASE_SYNTH ?= $(ECO_BASE_DIR)/synth.v
ECO_CELL_LIMIT ?= 300
# new cells and nets of the ECO carry a prefix of their own
ECO_PREFIX ?= eco
# options of the patch finder for this ECO
ECO_PATCH_FLAGS ?=
ECO_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN) 2>/dev/null)
ECO_MACRO_LEFS = $(foreach m,$(MACROS),$(ECO_BASE_DIR)/views/$(m).lef)
ECO_CHECKS_DIR = $(ECO_DIR)/checks

export ECO_BASE_DIR

.PHONY: eco-synth eco-patch eco-reference eco-route eco-counts eco-final eco-gds eco-image eco-equiv eco-equiv-synth \
  eco-scan-shift

eco-synth: $(ECO_DIR)/synth.v
eco-patch: $(ECO_DIR)/eco_patch.tcl
eco-reference: $(ECO_DIR)/reference.v
eco-route: $(ECO_DIR)/8_route.odb
eco-counts: $(ECO_DIR)/reports/eco_counts.txt
eco-final: $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds $(ECO_DIR)/reference.v
eco-gds: $(ECO_DIR)/final.gds
eco-image: $(ECO_DIR)/final.png $(ECO_DIR)/eco_area.png

# the stamp macro writes under BUILD_DIR, so its paths are moved into the revision's folder;
# the base's files are named through ECO_BASE_DIR, which the move leaves alone
eco_moved = $(eval $(subst $(BUILD_DIR)/,$(ECO_DIR)/,$(1)))
$(ECO_DIR)/stamps/%.sum: private SETTINGS += ECO_PREFIX=$(ECO_PREFIX) ECO_PATCH_FLAGS=$(ECO_PATCH_FLAGS)

$(ECO_DIR)/logs:
	mkdir -p $@ $(ECO_DIR)/reports

# synthesis of the patched RTL, by the base's script and settings
$(call eco_moved,$(call stamp,eco_synth,$$(ECO_RTL_FILES) $(ECO_DESIGN) $(SDC_FILE) $(SYNTH_SCRIPT)))
$(ECO_DIR)/synth.v: private BUILD_DIR = $(ECO_DIR)
$(ECO_DIR)/synth.v: private RTL_FILES = $(ECO_RTL_FILES)
$(ECO_DIR)/synth.v: $(ECO_DIR)/stamps/eco_synth.sum | $(ECO_DIR)/logs
	$(call timed,eco_synth) $(SYNTH) $(SYNTH_SCRIPT) > $(ECO_DIR)/logs/eco_synth.log 2>&1 \
	  || (tail -20 $(ECO_DIR)/logs/eco_synth.log; false)
	@tail -1 $(ECO_DIR)/reports/synth_summary.txt

# the patch: which base nets take the new logic, which gates and registers that takes, and which gates go
$(call eco_moved,$(call stamp,eco_patch,flow/eco_patch.py $(ECO_DIR)/synth.v $$(ECO_BASE_DIR)/final.v))
$(ECO_DIR)/eco_patch.tcl: private BUILD_DIR = $(ECO_DIR)
$(ECO_DIR)/eco_patch.tcl: $(ECO_DIR)/stamps/eco_patch.sum
	$(call timed,eco_patch) python3 flow/eco_patch.py --layout $(ECO_BASE_DIR)/final.v --synth $(ECO_DIR)/synth.v \
	  --lef $(CELL_LEFS) $(ECO_MACRO_LEFS) --liberty $(SLOW_LIBS) $(MACRO_LIBS) \
	  --prefix $(ECO_PREFIX) $(ECO_PATCH_FLAGS) --out $@ --report $(ECO_DIR)/reports/eco_patch.txt > $(ECO_DIR)/logs/eco_patch.log 2>&1 \
	  || (tail -20 $(ECO_DIR)/logs/eco_patch.log; false)
	@tail -1 $(ECO_DIR)/logs/eco_patch.log

# the synthesis netlist that sign-off compares the layout with: the base's own synthesis netlist with the same kind of
# patch, so that every gate outside the guard's cone is the base's.
# A flat resynthesis rebuilds gates far from the change, and sign-off's proof could not decide three CRC registers
# against it. The netlist stands only once the equivalence checker proves it equal to the patched RTL.
$(call eco_moved,$(call stamp,eco_reference,flow/eco_patch.py $(ECO_DIR)/synth.v $$(ECO_BASE_SYNTH) \
  $$(ECO_RTL_FILES) checks/checks.mk))
$(ECO_DIR)/reference.v: $(ECO_DIR)/stamps/eco_reference.sum | $(ECO_DIR)/logs
	rm -f $@
	python3 flow/eco_patch.py --layout $(ECO_BASE_SYNTH) --synth $(ECO_DIR)/synth.v \
	  --lef $(CELL_LEFS) $(ECO_MACRO_LEFS) --liberty $(SLOW_LIBS) $(MACRO_LIBS) \
	  --prefix $(ECO_PREFIX) $(ECO_PATCH_FLAGS) --netlist $@ --report $(ECO_DIR)/reports/reference_patch.txt > $(ECO_DIR)/logs/eco_reference.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/eco_reference.log; rm -f $@; false; }
	@tail -1 $(ECO_DIR)/logs/eco_reference.log
	$(ECO_EQUIV) EQUIV_NETLIST=$@ EQUIV_DIR=$(ECO_CHECKS_DIR)/equiv_synth || { rm -f $@; false; }

# layout stages in the revision's folder: its own patch and shift repair, then the base's antenna check,
# fill and final views
define eco_stage
$(call eco_moved,$(call stamp,$(3),$(2) flow/$(3).tcl $(LAYOUT_INPUTS) $(4)))
$(ECO_DIR)/$(1): private BUILD_DIR = $(ECO_DIR)
$(ECO_DIR)/$(1): $(ECO_DIR)/stamps/$(3).sum
	$$(call timed,$(3)) $$(PNR) -log $(ECO_DIR)/logs/$(3).log flow/$(3).tcl > /dev/null 2>&1 \
	  || (tail -20 $(ECO_DIR)/logs/$(3).log; false)
endef
$(eval $(call eco_stage,7_eco.odb,$(ECO_DIR)/eco_patch.tcl $$(ECO_BASE_DIR)/final.odb,eco,flow/eco_wires.tcl))
$(eval $(call eco_stage,8_route.odb,$(ECO_DIR)/7_eco.odb,eco_shift,flow/eco_wires.tcl $(SHIFT_SDC_FILE)))
$(eval $(call eco_stage,reports/antenna_summary.txt,$(ECO_DIR)/8_route.odb,antenna,))
$(eval $(call eco_stage,9_fill.odb,$(ECO_DIR)/8_route.odb,fill,$(ECO_DIR)/reports/antenna_summary.txt \
  $(ECO_DIR)/reports/eco_counts.txt))
$(eval $(call eco_stage,final.odb,$(ECO_DIR)/9_fill.odb,final,))

# added and moved cells against the limit, counted on every call; over it, the report is kept under another name
# and the flow stops before fill, which reads the report by content
$(ECO_DIR)/reports/eco_counts.txt: $(ECO_DIR)/8_route.odb FORCE
	rm -f $(ECO_DIR)/reports/eco_counts_over_limit.txt
	python3 flow/eco_counts.py --base $(ECO_BASE_DIR)/final.def --eco $(ECO_DIR)/8_route.def \
	  --limit $(ECO_CELL_LIMIT) --report $@ > $(ECO_DIR)/logs/eco_counts.log 2>&1 \
	  || { cat $(ECO_DIR)/logs/eco_counts.log; mv $@ $(ECO_DIR)/reports/eco_counts_over_limit.txt; false; }
	@cat $(ECO_DIR)/logs/eco_counts.log

# layout stream, as the base's
$(call eco_moved,$(call stamp,eco_gds,$(ECO_DIR)/final.odb flow/gds.py $$(ECO_MACRO_LEFS)))
$(ECO_DIR)/final.gds: private BUILD_DIR = $(ECO_DIR)
$(ECO_DIR)/final.gds: $(ECO_DIR)/stamps/eco_gds.sum
	$(call timed,gds) python3 flow/gds.py --def $(ECO_DIR)/final.def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(ECO_MACRO_LEFS) --gds $(GDS_FILES) --allow-empty '^fakeregfile_' --out $@ \
	  > $(ECO_DIR)/logs/gds.log 2>&1 || (tail -20 $(ECO_DIR)/logs/gds.log; false)
	@tail -1 $(ECO_DIR)/logs/gds.log

# the changed area: cells added, moved or resized against the base, over the final layout
ECO_TITLE ?= $(notdir $(ECO_DIR)): cells changed against $(ECO_BASE_DIR)
$(call eco_moved,$(call stamp,eco_area_image,$(ECO_DIR)/final.odb $(ECO_DIR)/reports/eco_counts.txt flow/eco_image.py \
  flow/floorplan_image.py))
$(ECO_DIR)/eco_area.png: $(ECO_DIR)/stamps/eco_area_image.sum
	python3 flow/eco_image.py --def $(ECO_DIR)/final.def --lef $(TECH_LEF) $(CELL_LEFS) $(ECO_MACRO_LEFS) \
	  --counts $(ECO_DIR)/reports/eco_counts.txt --title "$(ECO_TITLE)" --out $@ > $(ECO_DIR)/logs/eco_area_image.log 2>&1 \
	  || (cat $(ECO_DIR)/logs/eco_area_image.log; false)
	@tail -1 $(ECO_DIR)/logs/eco_area_image.log

$(call eco_moved,$(call stamp,eco_image,$(ECO_DIR)/final.odb flow/image.tcl))
$(ECO_DIR)/final.png: $(ECO_DIR)/stamps/eco_image.sum
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO_DIR)/final.def IMAGE_FILE=$@ \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(ECO_DIR)/logs/final_image.log 2>&1

# own checks on the revision: the chains shift end to end, and the final netlist equals the patched RTL
eco-scan-shift: $(ECO_DIR)/final.odb
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_DIR)/final.v CHECKS_DIR=$(ECO_CHECKS_DIR) \
	  SCAN_REPORTS="$(ECO_DIR)/reports/scan_chains.txt $(ECO_DIR)/reports/scan_order.txt"

# the base's equivalence job, on the patched sources: the final netlist, and the synthesis netlist of sign-off
ECO_EQUIV = $(MAKE) --no-print-directory equiv RTL_FILES="$(ECO_RTL_FILES)" EQUIV_DESIGN=$(ECO_DESIGN) \
  EQUIV_SYNTH_NETLIST=$(ECO_DIR)/synth.v

# the final netlist is proved equal to the reference netlist, and the reference (make eco-equiv-synth) equal to the RTL
eco-equiv: $(ECO_DIR)/final.odb $(ECO_DIR)/reference.v
	$(MAKE) --no-print-directory equiv-netlist EQUIV_DESIGN=$(ECO_DESIGN) EQUIV_GOLDEN=$(ECO_DIR)/reference.v \
	  EQUIV_NETLIST=$(ECO_DIR)/final.v EQUIV_DIR=$(ECO_CHECKS_DIR)/equiv

eco-equiv-synth: $(ECO_DIR)/reference.v
	$(ECO_EQUIV) EQUIV_NETLIST=$(ECO_DIR)/reference.v EQUIV_DIR=$(ECO_CHECKS_DIR)/equiv_synth

# the floorplan is frozen, so the revision's floorplan settings are the base's
$(ECO_DIR)/reports/floorplan_settings.json: $(ECO_BASE_DIR)/reports/floorplan_settings.json | $(ECO_DIR)/logs
	cp $< $@
