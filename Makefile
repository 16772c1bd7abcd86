DESIGN = smlc
LEVEL ?= smlc
BUILD_DIR = build/$(LEVEL)
THREADS ?= 4
OT_ENTRIES ?= 160

# a speed grade of the base revision lays the same RTL out again with settings of its own (make LEVEL=smlc_1500)
-include flow/$(LEVEL).mk

all: final

include tools/tools.mk
-include model/model.mk tb/bench.mk

# sources
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# platform
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_TAGS = LVT SLVT
LIB_KINDS = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
            SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
SLOW_LIBS = $(foreach vt,$(VT_TAGS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(LIB_KINDS))))
FAST_LIBS = $(subst _SS_,_FF_,$(SLOW_LIBS))
MACROS = fakeregfile_128x64 fakeregfile_64x64
MACRO_LIBS = $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
KIT_MACRO_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
# the layout reads register file views whose M4 supply stripes clear the pin column
MACRO_LEFS = $(foreach m,$(MACROS),$(BUILD_DIR)/views/$(m).lef)

# fractional drives crowd the pins, and flops without a scan twin can't be swapped
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*
# scan flops come only from the scan swap
SYNTH_DONT_USE = $(DONT_USE) SDF*

# the database that the final stage writes out: the filled one, or that of a speed grade's threshold swap
FINAL_INPUT ?= 9_fill

SDC_FILE = constraints/func.sdc
SHIFT_SDC_FILE = constraints/shift.sdc

export DESIGN LEVEL BUILD_DIR THREADS OT_ENTRIES RTL_FILES PLATFORM_DIR SLOW_LIBS FAST_LIBS MACRO_LIBS TECH_LEF CELL_LEFS \
       KIT_MACRO_LEFS MACRO_LEFS DONT_USE SYNTH_DONT_USE SDC_FILE SHIFT_SDC_FILE FINAL_INPUT

GDS_FILES = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt

timed = /usr/bin/time -f "%e s %M KB" -o $(BUILD_DIR)/logs/$(1).time
STAGES = synth floorplan pdn scan place repair cts shift route antenna fill swap final gds

.PHONY: all $(STAGES) times image check path-causes grid-study port-latency clean FORCE

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
scan: $(BUILD_DIR)/4_scan.odb
place: $(BUILD_DIR)/5_place.odb
repair: $(BUILD_DIR)/6_repair.odb
cts: $(BUILD_DIR)/7_cts.odb
shift: $(BUILD_DIR)/7_shift.odb
route: $(BUILD_DIR)/8_route.odb
antenna: $(BUILD_DIR)/reports/antenna_summary.txt
fill: $(BUILD_DIR)/9_fill.odb
swap: $(BUILD_DIR)/9_swap.odb
final: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds
gds: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/logs:
	mkdir -p $@ $(BUILD_DIR)/reports

# stamps
# a stage's stamp holds a checksum of the files it reads, by content, and of the settings it is given; it is rewritten only
# when that sum changes, so a stage runs again when what it reads changes, never because a new checkout gave files new dates
SETTINGS = $(foreach name,DESIGN OT_ENTRIES RTL_FILES PLATFORM_DIR SLOW_LIBS FAST_LIBS MACRO_LIBS TECH_LEF CELL_LEFS \
             KIT_MACRO_LEFS MACRO_LEFS DONT_USE SYNTH_DONT_USE SDC_FILE SHIFT_SDC_FILE GDS_FILES KLAYOUT_TECH \
             LINK_PERIOD_PS LEVEL_SETTINGS,$(name)=$($(name)))
STAMPS = $(BUILD_DIR)/stamps
LAYOUT_INPUTS = flow/libraries.tcl flow/settings.tcl $(LEVEL_SETTINGS) $(SDC_FILE)

define stamp
$(STAMPS)/$(1).sum: $(2) FORCE | $(BUILD_DIR)/logs
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$$(SETTINGS)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stamp,synth,$(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT)))
$(BUILD_DIR)/synth.v: $(STAMPS)/synth.sum
	$(call timed,synth) $(SYNTH) $(SYNTH_SCRIPT) > $(BUILD_DIR)/logs/synth.log 2>&1 || (tail -20 $(BUILD_DIR)/logs/synth.log; false)
	@tail -1 $(BUILD_DIR)/reports/synth_summary.txt

$(eval $(call stamp,views,flow/macro_views.py $(KIT_MACRO_LEFS)))
$(BUILD_DIR)/views/%.lef: $(STAMPS)/views.sum
	mkdir -p $(@D)
	python3 flow/macro_views.py $(PLATFORM_DIR)/lef/$(*F).lef $@

# layout stages, each from the database before it
define stage
$(eval $(call stamp,$(3),$(2) flow/$(3).tcl $(LAYOUT_INPUTS) $(4)))
$(BUILD_DIR)/$(1): $(STAMPS)/$(3).sum
	$$(call timed,$(3)) $$(PNR) -log $(BUILD_DIR)/logs/$(3).log flow/$(3).tcl > /dev/null 2>&1 \
	  || (tail -20 $(BUILD_DIR)/logs/$(3).log; false)
endef
$(eval $(call stage,2_floorplan.odb,$(BUILD_DIR)/synth.v,floorplan,flow/pins.tcl $(MACRO_LEFS)))
$(eval $(call stage,3_pdn.odb,$(BUILD_DIR)/2_floorplan.odb,pdn,))
$(eval $(call stage,4_scan.odb,$(BUILD_DIR)/3_pdn.odb,scan,))
$(eval $(call stage,5_place.odb,$(BUILD_DIR)/4_scan.odb,place,flow/stitch.tcl))
$(eval $(call stage,6_repair.odb,$(BUILD_DIR)/5_place.odb,repair,flow/channel_feeds.tcl))
$(eval $(call stage,7_cts.odb,$(BUILD_DIR)/6_repair.odb,cts,flow/scan_order.tcl flow/port_latency.tcl))
$(eval $(call stage,7_shift.odb,$(BUILD_DIR)/7_cts.odb,shift,$(SHIFT_SDC_FILE)))
$(eval $(call stage,8_route.odb,$(BUILD_DIR)/7_shift.odb,route,))
$(eval $(call stage,reports/antenna_summary.txt,$(BUILD_DIR)/8_route.odb,antenna,))
$(eval $(call stage,9_fill.odb,$(BUILD_DIR)/8_route.odb,fill,$(BUILD_DIR)/reports/antenna_summary.txt))
$(eval $(call stage,9_swap.odb,$(BUILD_DIR)/9_fill.odb,swap,flow/port_latency.tcl))
$(eval $(call stage,final.odb,$(BUILD_DIR)/$(FINAL_INPUT).odb,final,))

# layout stream, merged by KLayout from the cells' own layouts; the register files have none and stay empty
$(eval $(call stamp,gds,$(BUILD_DIR)/final.odb flow/gds.py $(MACRO_LEFS)))
$(BUILD_DIR)/final.gds: $(STAMPS)/gds.sum
	$(call timed,gds) python3 flow/gds.py --def $(BUILD_DIR)/final.def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(GDS_FILES) --allow-empty '^fakeregfile_' --out $@ \
	  > $(BUILD_DIR)/logs/gds.log 2>&1 || (tail -20 $(BUILD_DIR)/logs/gds.log; false)
	@tail -1 $(BUILD_DIR)/logs/gds.log

# pictures drawn by OpenROAD from the DEF: the placement, and the routed block without its supply mesh
image: $(BUILD_DIR)/6_repair.png $(BUILD_DIR)/final.png
$(eval $(call stamp,placed_image,$(BUILD_DIR)/6_repair.odb flow/image.tcl))
$(eval $(call stamp,final_image,$(BUILD_DIR)/final.odb flow/image.tcl))
$(BUILD_DIR)/6_repair.png: $(STAMPS)/placed_image.sum
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD_DIR)/6_repair.def IMAGE_FILE=$@ \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(BUILD_DIR)/logs/image.log 2>&1
$(BUILD_DIR)/final.png: $(STAMPS)/final_image.sum
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD_DIR)/final.def IMAGE_FILE=$@ \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(BUILD_DIR)/logs/final_image.log 2>&1

check: $(BUILD_DIR)/6_repair.odb
	python3 checks/floorplan_check.py --def $(BUILD_DIR)/6_repair.def --settings $(BUILD_DIR)/reports/floorplan_settings.json \
	  --lef $(CELL_LEFS) $(MACRO_LEFS)

# the worst path of each endpoint within PATH_WINDOW_PS of failing on the final layout, with its depth, wire share and cause
PATH_WINDOW_PS ?= 0
PATH_REPORT ?= $(BUILD_DIR)/reports/path_causes.txt
path-causes:
	PATH_WINDOW_PS=$(PATH_WINDOW_PS) PATH_REPORT=$(PATH_REPORT) $(PNR) flow/path_causes.tcl > $(BUILD_DIR)/logs/path_causes.log 2>&1 \
	  || (tail -20 $(BUILD_DIR)/logs/path_causes.log; false)
	@grep '^# ' $(PATH_REPORT)

# static drop of the placed grid with a sign-off power report's instance power, the share of each layer, and candidate
# grids below M9 (make grid-study GRID_POWER=build/signoff/smlc/power/instances.tsv GRID_POWER_SCALE=1.111)
GRID_POWER ?= build/signoff/$(LEVEL)/power/instances.tsv
GRID_POWER_SCALE ?= 1
GRID_NET ?= VDD
grid-study:
	GRID_DB=$(BUILD_DIR)/6_repair.odb GRID_NET=$(GRID_NET) GRID_POWER=$(GRID_POWER) GRID_POWER_SCALE=$(GRID_POWER_SCALE) \
	  GRID_OUT=$(BUILD_DIR)/reports/grid_study_$(GRID_NET).txt $(PNR) flow/grid_study.tcl > $(BUILD_DIR)/logs/grid_study.log 2>&1 \
	  || (tail -20 $(BUILD_DIR)/logs/grid_study.log; false)
	@cat $(BUILD_DIR)/reports/grid_study_$(GRID_NET).txt

# mean link_clk arrival at the PHY and AXI port registers of the filled layout, late at the slow corner and early at the
# fast one, as a speed grade's swap stage measures it; on the base this gives the grade's port_latency_targets
port-latency: $(BUILD_DIR)/9_fill.odb
	$(PNR) -log $(BUILD_DIR)/logs/port_latency.log flow/port_latency_report.tcl > /dev/null 2>&1 \
	  || (tail -20 $(BUILD_DIR)/logs/port_latency.log; false)
	@cat $(BUILD_DIR)/reports/port_latency.txt

times:
	@for stage in $(STAGES); do test -f $(BUILD_DIR)/logs/$$stage.time && echo "$$stage $$(cat $(BUILD_DIR)/logs/$$stage.time)"; done; true

clean:
	rm -rf $(BUILD_DIR)

# a speed grade's description for sign-off and its bench: the base's, at the grade's link_clk period
ifdef LINK_PERIOD_PS
final: $(BUILD_DIR)/design.json
$(BUILD_DIR)/design.json: design.json flow/grade_design.py | $(BUILD_DIR)/logs
	python3 flow/grade_design.py --period-ps $(LINK_PERIOD_PS) design.json > $@
endif
-include ci.mk
-include checks/checks.mk

# second revision (the starvation guard) and the hand-off views
-include eco/source.mk eco/layout.mk flow/handoff.mk
