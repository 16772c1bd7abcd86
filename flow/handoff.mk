# hand-off views, built from each revision's final database and never committed
HANDOFF_ROOT ?= build
REVISIONS = smlc smlc_eco
HANDOFF_CORNERS = slow fast
HANDOFF_MODES = func shift
# the timing model's arcs agree with the flat block's to within this many ps
HANDOFF_TOLERANCE = 1.0

.PHONY: handoff $(addprefix handoff-,$(REVISIONS)) floorplan-image

handoff: $(addprefix handoff-,$(REVISIONS))

# a model's name, without the mode for func (smlc_slow, smlc_shift_fast)
handoff_model_name = $(DESIGN)$(addprefix _,$(filter-out func,$(1)))_$(2)

# the stamp macro keeps its sums in the base build folder; the views keep theirs in the revision's work folder $(1)
handoff_stamp = $(eval $(subst $(STAMPS)/,$(1)/stamps/,$(call stamp,$(2),$(3))))

# copy of a file of the revision into its views
define handoff_copy
$(call handoff_stamp,$(6),handoff_$(1)_$(2),$(3))
$(4): $(6)/stamps/handoff_$(1)_$(2).sum | $(5)
	cp $(3) $$@
endef

# timing model of mode $(5) at corner $(6), written in a session of its own and scaled by the block's derates, then the
# same arcs read from the model alone
define handoff_model
$(call handoff_stamp,$(4),handoff_$(1)_$(5)_$(6),$(2)/final.odb $(2)/final.spef $(4)/$(5)_model.sdc \
  flow/handoff_views.tcl flow/handoff_arcs.tcl)
$(4)/$(5)_$(6)_raw.lib $(4)/$(5)_$(6)_output_cells.txt $(4)/flat_$(5)_$(6).txt &: \
  $(4)/stamps/handoff_$(1)_$(5)_$(6).sum | $(4)
	HANDOFF_MODE=$(5) HANDOFF_CORNER=$(6) HANDOFF_SOURCE=$(2) HANDOFF_WORK=$(4) \
	  HANDOFF_LIBRARY=$(call handoff_model_name,$(5),$(6)) \
	  $$(PNR) -log $(4)/$(5)_$(6).log flow/handoff_views.tcl > /dev/null 2>&1 || (tail -20 $(4)/$(5)_$(6).log; false)

$(3)/$(call handoff_model_name,$(5),$(6)).lib: $(4)/$(5)_$(6)_raw.lib $(4)/$(5)_$(6)_output_cells.txt \
  $(4)/$(5)_model.sdc flow/handoff.py | $(3)
	python3 flow/handoff.py derate --liberty $(4)/$(5)_$(6)_raw.lib --sdc $(4)/$(5)_model.sdc \
	  --path-cells $(4)/$(5)_$(6)_output_cells.txt --out $$@ || (rm -f $$@; false)

$(call handoff_stamp,$(4),handoff_$(1)_$(5)_$(6)_model,$(3)/$(call handoff_model_name,$(5),$(6)).lib \
  $(4)/flat_$(5)_$(6).txt $(4)/wrapper.v flow/handoff_model.tcl flow/handoff_arcs.tcl)
$(4)/model_$(5)_$(6).txt: $(4)/stamps/handoff_$(1)_$(5)_$(6)_model.sum
	HANDOFF_MODE=$(5) HANDOFF_CORNER=$(6) HANDOFF_WORK=$(4) HANDOFF_LIBERTY=$(3)/$(call handoff_model_name,$(5),$(6)).lib \
	  $$(PNR) -log $(4)/$(5)_$(6)_model.log flow/handoff_model.tcl > /dev/null 2>&1 \
	  || (tail -20 $(4)/$(5)_$(6)_model.log; false)
endef

# constraints of the timing models of mode $(2), its SDC without the input drivers
define handoff_model_sdc
$(call handoff_stamp,$(4),handoff_$(1)_$(2)_model_sdc,$(3) flow/handoff.py)
$(4)/$(2)_model.sdc: $(4)/stamps/handoff_$(1)_$(2)_model_sdc.sum | $(4)
	python3 flow/handoff.py sdc --sdc $(3) --out $$@
endef

# revision $(1) from its build folder $(2) into $(3), with the work files in $(4)
define handoff_revision
HANDOFF_VIEWS_$(1) = $(addprefix $(3)/$(DESIGN),.gds .lef .v .spef _func.sdc _shift.sdc _pins.csv _scan_chains.txt \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(patsubst $(DESIGN)%,%,$(call handoff_model_name,$(mode),$(corner))).lib)))

# a revision without its final database fails here, before anything of its flow runs
handoff-$(1): $(if $(wildcard $(2)/final.odb),$$(HANDOFF_VIEWS_$(1)) $(4)/timing_check.txt $(4)/lef_check.txt,handoff-missing-$(1))
	@echo "handoff-$(1): views in $(3)"
handoff-missing-$(1):
	@echo "handoff-$(1): $(2)/final.odb does not exist; build the layout of $(1) first" >&2
	@false

$(3) $(4):
	mkdir -p $$@

$(call handoff_copy,$(1),gds,$(2)/final.gds,$(3)/$(DESIGN).gds,$(3),$(4))
$(call handoff_copy,$(1),netlist,$(2)/final.v,$(3)/$(DESIGN).v,$(3),$(4))
$(call handoff_copy,$(1),spef,$(2)/final.spef,$(3)/$(DESIGN).spef,$(3),$(4))
$(call handoff_copy,$(1),func_sdc,$(SDC_FILE),$(3)/$(DESIGN)_func.sdc,$(3),$(4))
$(call handoff_copy,$(1),shift_sdc,$(SHIFT_SDC_FILE),$(3)/$(DESIGN)_shift.sdc,$(3),$(4))
$(call handoff_copy,$(1),scan_chains,$(2)/reports/scan_chains.txt,$(3)/$(DESIGN)_scan_chains.txt,$(3),$(4))

$(call handoff_stamp,$(4),handoff_$(1)_lef,$(2)/final.odb flow/handoff_lef.tcl)
$(3)/$(DESIGN).lef: $(4)/stamps/handoff_$(1)_lef.sum | $(3) $(4)
	HANDOFF_SOURCE=$(2) HANDOFF_LEF=$$@ $$(PNR) -log $(4)/lef.log flow/handoff_lef.tcl > /dev/null 2>&1 \
	  || (tail -20 $(4)/lef.log; false)

$(call handoff_stamp,$(4),handoff_$(1)_pins,$(2)/final.odb flow/pin_order.tcl)
$(3)/$(DESIGN)_pins.csv: $(4)/stamps/handoff_$(1)_pins.sum | $(3) $(4)
	HANDOFF_SOURCE=$(2) HANDOFF_PINS=$$@ $$(PNR) -log $(4)/pins.log flow/pin_order.tcl > /dev/null 2>&1 \
	  || (tail -20 $(4)/pins.log; false)

$(eval $(call handoff_model_sdc,$(1),func,$(SDC_FILE),$(4)))
$(eval $(call handoff_model_sdc,$(1),shift,$(SHIFT_SDC_FILE),$(4)))

$(call handoff_stamp,$(4),handoff_$(1)_wrapper,$(2)/final.v flow/handoff.py)
$(4)/wrapper.v: $(4)/stamps/handoff_$(1)_wrapper.sum | $(4)
	python3 flow/handoff.py wrapper --netlist $(2)/final.v --out $$@

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_model,$(1),$(2),$(3),$(4),$(mode),$(corner)))))

$(4)/timing_check.txt: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(4)/flat_$(mode)_$(corner).txt $(4)/model_$(mode)_$(corner).txt)) flow/handoff.py
	python3 flow/handoff.py timing --work $(4) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
	  --tolerance $(HANDOFF_TOLERANCE) --out $$@ || (rm -f $$@; false)

$(4)/lef_check.txt: $(3)/$(DESIGN).lef $(3)/$(DESIGN)_pins.csv $(2)/reports/floorplan_settings.json flow/handoff.py
	python3 flow/handoff.py lef --lef $(3)/$(DESIGN).lef --pins $(3)/$(DESIGN)_pins.csv \
	  --settings $(2)/reports/floorplan_settings.json --edge-layers N=M5 S=M5 W=M4 --supply-layer M9 \
	  --covered M1 M2 M3 M4 M5 M6 M7 M8 M9 > $$@ || (cat $$@; rm -f $$@; false)
	@tail -1 $$@
endef

$(foreach revision,$(REVISIONS),$(eval $(call handoff_revision,$(revision),$(HANDOFF_ROOT)/$(revision),$(HANDOFF_ROOT)/$(revision)/handoff,$(HANDOFF_ROOT)/$(revision)/handoff_work)))

# floorplan picture from the final DEF: macros and their pin edges, channels, keep-out, cell density and pins, no wires
floorplan-image: $(BUILD_DIR)/floorplan.png
$(eval $(call stamp,floorplan_image,$(BUILD_DIR)/final.odb flow/floorplan_image.py $(MACRO_LEFS)))
$(BUILD_DIR)/floorplan.png: $(STAMPS)/floorplan_image.sum
	python3 flow/floorplan_image.py --def $(BUILD_DIR)/final.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --out $@ \
	  > $(BUILD_DIR)/logs/floorplan_image.log 2>&1 || (cat $(BUILD_DIR)/logs/floorplan_image.log; false)
	@tail -1 $(BUILD_DIR)/logs/floorplan_image.log
