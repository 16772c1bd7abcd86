# hand-off views, built from each revision's final database and never committed
HANDOFF_ROOT ?= build
REVISIONS = smlc smlc_eco smlc_1500
HANDOFF_CORNERS = slow fast
HANDOFF_MODES = func shift
# the timing model's arcs agree with the flat block's to within this many ps
HANDOFF_TOLERANCE = 1.0

# speed grades of the base, each with a make include of its own level (flow/smlc_1500.mk)
HANDOFF_GRADES = smlc_1500
HANDOFF_BASE = smlc
# a grade's link_clk insertion delay stays within this many ps of the base's, so that it drops in for the base
HANDOFF_LATENCY_TOLERANCE = 5.0

.PHONY: handoff $(addprefix handoff-,$(REVISIONS)) $(addprefix handoff-views-,$(HANDOFF_GRADES)) floorplan-image

handoff: $(addprefix handoff-,$(REVISIONS))

# a model's name, without the mode for func (smlc_slow, smlc_shift_fast)
handoff_model_name = $(DESIGN)$(addprefix _,$(filter-out func,$(1)))_$(2)
HANDOFF_MODELS = $(strip $(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_model_name,$(mode),$(corner)))))

# the stamp macro keeps its sums in the base build folder; the views keep theirs in the revision's work folder $(1)
handoff_stamp = $(eval $(subst $(STAMPS)/,$(1)/stamps/,$(call stamp,$(2),$(3))))

# the views' stamps sum only these settings, and the period only for a grade, so that a make at any level finds the
# views of every revision current
HANDOFF_SETTINGS = DESIGN PLATFORM_DIR SLOW_LIBS FAST_LIBS MACRO_LIBS SDC_FILE SHIFT_SDC_FILE
$(foreach revision,$(REVISIONS),$(eval $(HANDOFF_ROOT)/$(revision)/handoff_work/stamps/%.sum: private SETTINGS := \
  $(foreach name,$(HANDOFF_SETTINGS) $(if $(filter $(revision),$(HANDOFF_GRADES)),LINK_PERIOD_PS),$(name)=$($(name)))))

# a grade's sessions run at the period that its level sets, and the others never at one from the caller's environment
handoff_env = $(if $(filter $(1),$(HANDOFF_GRADES)),env LINK_PERIOD_PS=$(LINK_PERIOD_PS),env -u LINK_PERIOD_PS)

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
	$(call handoff_env,$(1)) HANDOFF_MODE=$(5) HANDOFF_CORNER=$(6) HANDOFF_SOURCE=$(2) HANDOFF_WORK=$(4) \
	  HANDOFF_LIBRARY=$(call handoff_model_name,$(5),$(6)) \
	  $$(PNR) -log $(4)/$(5)_$(6).log flow/handoff_views.tcl > /dev/null 2>&1 || (tail -20 $(4)/$(5)_$(6).log; false)

$(3)/$(call handoff_model_name,$(5),$(6)).lib: $(4)/$(5)_$(6)_raw.lib $(4)/$(5)_$(6)_output_cells.txt \
  $(4)/$(5)_model.sdc flow/handoff.py | $(3)
	python3 flow/handoff.py derate --liberty $(4)/$(5)_$(6)_raw.lib --sdc $(4)/$(5)_model.sdc \
	  --path-cells $(4)/$(5)_$(6)_output_cells.txt --out $$@ || (rm -f $$@; false)

$(call handoff_stamp,$(4),handoff_$(1)_$(5)_$(6)_model,$(3)/$(call handoff_model_name,$(5),$(6)).lib \
  $(4)/flat_$(5)_$(6).txt $(4)/wrapper.v flow/handoff_model.tcl flow/handoff_arcs.tcl)
$(4)/model_$(5)_$(6).txt: $(4)/stamps/handoff_$(1)_$(5)_$(6)_model.sum
	$(call handoff_env,$(1)) HANDOFF_MODE=$(5) HANDOFF_CORNER=$(6) HANDOFF_WORK=$(4) \
	  HANDOFF_LIBERTY=$(3)/$(call handoff_model_name,$(5),$(6)).lib \
	  $$(PNR) -log $(4)/$(5)_$(6)_model.log flow/handoff_model.tcl > /dev/null 2>&1 \
	  || (tail -20 $(4)/$(5)_$(6)_model.log; false)
endef

# constraints of the timing models of mode $(2), its SDC without the input drivers
define handoff_model_sdc
$(call handoff_stamp,$(4),handoff_$(1)_$(2)_model_sdc,$(3) flow/handoff.py)
$(4)/$(2)_model.sdc: $(4)/stamps/handoff_$(1)_$(2)_model_sdc.sum | $(4)
	python3 flow/handoff.py sdc --sdc $(3) --out $$@
endef

# the hand-off SDC of revision $(1) for mode $(2): the constraints as they are, or for a grade with its period as the
# default, so that they time at it when read without LINK_PERIOD_PS
define handoff_sdc
$(call handoff_stamp,$(5),handoff_$(1)_$(2)_sdc,$(3) flow/handoff.py)
$(4)/$(DESIGN)_$(2).sdc: $(5)/stamps/handoff_$(1)_$(2)_sdc.sum | $(4)
	$(if $(filter $(1),$(HANDOFF_GRADES)),python3 flow/handoff.py period --sdc $(3) --period-ps "$(LINK_PERIOD_PS)" \
	  --out $$@ || (rm -f $$@; false),cp $(3) $$@)
endef

# revision $(1) from its build folder $(2) into $(3), with the work files in $(4), made by target $(5)
define handoff_revision
HANDOFF_VIEWS_$(1) = $(addprefix $(3)/$(DESIGN),.gds .lef .v .spef _func.sdc _shift.sdc _pins.csv _scan_chains.txt \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(patsubst $(DESIGN)%,%,$(call handoff_model_name,$(mode),$(corner))).lib)))

# a revision without its final database fails here, before anything of its flow runs
$(5): $(if $(wildcard $(2)/final.odb),$$(HANDOFF_VIEWS_$(1)) $(4)/timing_check.txt $(4)/lef_check.txt,handoff-missing-$(1))
	@echo "$(5): views in $(3)"
handoff-missing-$(1):
	@echo "handoff-$(1): $(2)/final.odb does not exist; build the layout of $(1) first" >&2
	@false

$(3) $(4):
	mkdir -p $$@

$(call handoff_copy,$(1),gds,$(2)/final.gds,$(3)/$(DESIGN).gds,$(3),$(4))
$(call handoff_copy,$(1),netlist,$(2)/final.v,$(3)/$(DESIGN).v,$(3),$(4))
$(call handoff_copy,$(1),spef,$(2)/final.spef,$(3)/$(DESIGN).spef,$(3),$(4))
$(eval $(call handoff_sdc,$(1),func,$(SDC_FILE),$(3),$(4)))
$(eval $(call handoff_sdc,$(1),shift,$(SHIFT_SDC_FILE),$(3),$(4)))
$(call handoff_copy,$(1),scan_chains,$(2)/reports/scan_chains.txt,$(3)/$(DESIGN)_scan_chains.txt,$(3),$(4))

$(call handoff_stamp,$(4),handoff_$(1)_lef,$(2)/final.odb flow/handoff_lef.tcl)
$(3)/$(DESIGN).lef $(4)/lef_keepout.txt &: $(4)/stamps/handoff_$(1)_lef.sum | $(3) $(4)
	HANDOFF_SOURCE=$(2) HANDOFF_LEF=$(3)/$(DESIGN).lef HANDOFF_WORK=$(4) $$(PNR) -log $(4)/lef.log flow/handoff_lef.tcl \
	  > /dev/null 2>&1 || (tail -20 $(4)/lef.log; false)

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

$(4)/lef_check.txt: $(3)/$(DESIGN).lef $(4)/lef_keepout.txt $(3)/$(DESIGN)_pins.csv \
  $(2)/reports/floorplan_settings.json flow/handoff.py
	python3 flow/handoff.py lef --lef $(3)/$(DESIGN).lef --pins $(3)/$(DESIGN)_pins.csv \
	  --settings $(2)/reports/floorplan_settings.json --edge-layers N=M5 S=M5 W=M4 --supply-layer M9 \
	  --covered M1 M2 M3 M4 M5 M6 M7 M8 M9 --keepout-layers $(4)/lef_keepout.txt --keepout-open M1 M2 M3 M4 M5 \
	  > $$@ || (cat $$@; rm -f $$@; false)
	@tail -1 $$@
endef

# revision $(1) in its folders under $(2), made by target $(3)
handoff_revision_under = $(call handoff_revision,$(1),$(2)/$(1),$(2)/$(1)/handoff,$(2)/$(1)/handoff_work,$(3))

$(foreach revision,$(filter-out $(HANDOFF_GRADES),$(REVISIONS)),\
  $(eval $(call handoff_revision_under,$(revision),$(HANDOFF_ROOT),handoff-$(revision))))

# a grade's views come from a make of the grade's level, so that every session and SDC of the grade has its period
$(foreach grade,$(filter $(LEVEL),$(HANDOFF_GRADES)),\
  $(eval $(call handoff_revision_under,$(grade),$(HANDOFF_ROOT),handoff-views-$(grade))))

# grade $(1) after its views and the base's, compared with the base as a drop-in
define handoff_grade
ifneq ($(LEVEL),$(1))
handoff-views-$(1):
	+$(MAKE) --no-print-directory LEVEL=$(1) HANDOFF_ROOT=$(HANDOFF_ROOT) handoff-views-$(1)
endif

handoff-$(1): $(HANDOFF_ROOT)/$(1)/handoff_work/compare_check.txt
	@echo "handoff-$(1): views in $(HANDOFF_ROOT)/$(1)/handoff, a drop-in for those of $(HANDOFF_BASE)"

$(HANDOFF_ROOT)/$(1)/handoff_work/compare_check.txt: handoff-$(HANDOFF_BASE) handoff-views-$(1) flow/handoff.py
	python3 flow/handoff.py compare --base $(HANDOFF_ROOT)/$(HANDOFF_BASE)/handoff --grade $(HANDOFF_ROOT)/$(1)/handoff \
	  --design $(DESIGN) --models $(HANDOFF_MODELS) --clock link_clk --tolerance $(HANDOFF_LATENCY_TOLERANCE) \
	  > $$@ || (cat $$@; rm -f $$@; false)
	@tail -1 $$@
endef

$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_grade,$(grade))))

# floorplan picture from the final DEF: macros and their pin edges, channels, keep-out, cell density and pins, no wires
floorplan-image: $(BUILD_DIR)/floorplan.png
$(eval $(call stamp,floorplan_image,$(BUILD_DIR)/final.odb flow/floorplan_image.py $(MACRO_LEFS)))
$(BUILD_DIR)/floorplan.png: $(STAMPS)/floorplan_image.sum
	python3 flow/floorplan_image.py --def $(BUILD_DIR)/final.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --out $@ \
	  > $(BUILD_DIR)/logs/floorplan_image.log 2>&1 || (cat $(BUILD_DIR)/logs/floorplan_image.log; false)
	@tail -1 $(BUILD_DIR)/logs/floorplan_image.log
