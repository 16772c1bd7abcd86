DESIGN = smlc
BUILD_DIR ?= build/$(DESIGN)
THREADS ?= 4
OT_ENTRIES ?= 160

all: route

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
MACRO_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)

# fractional drives crowd the pins, and flops without a scan twin can't be swapped
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*
# scan flops come only from the scan swap
SYNTH_DONT_USE = $(DONT_USE) SDF*

SDC_FILE = constraints/func.sdc
SHIFT_SDC_FILE = constraints/shift.sdc

export DESIGN BUILD_DIR THREADS OT_ENTRIES RTL_FILES PLATFORM_DIR SLOW_LIBS FAST_LIBS MACRO_LIBS TECH_LEF CELL_LEFS \
       MACRO_LEFS DONT_USE SYNTH_DONT_USE SDC_FILE SHIFT_SDC_FILE

timed = /usr/bin/time -f "%e s %M KB" -o $(BUILD_DIR)/logs/$(1).time
STAGES = synth floorplan pdn scan place repair cts route

.PHONY: all $(STAGES) times image check clean

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
scan: $(BUILD_DIR)/4_scan.odb
place: $(BUILD_DIR)/5_place.odb
repair: $(BUILD_DIR)/6_repair.odb
cts: $(BUILD_DIR)/7_cts.odb
route: $(BUILD_DIR)/8_route.odb

$(BUILD_DIR)/logs:
	mkdir -p $@ $(BUILD_DIR)/reports

$(BUILD_DIR)/synth.v: $(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) | $(BUILD_DIR)/logs
	$(call timed,synth) $(SYNTH) $(SYNTH_SCRIPT) > $(BUILD_DIR)/logs/synth.log 2>&1 || (tail -20 $(BUILD_DIR)/logs/synth.log; false)
	@tail -1 $(BUILD_DIR)/reports/synth_summary.txt

# layout stages, each from the database before it
define stage
$(BUILD_DIR)/$(1): $(2) flow/$(3).tcl flow/libraries.tcl flow/settings.tcl $(SDC_FILE) $(4) | $(BUILD_DIR)/logs
	$$(call timed,$(3)) $$(PNR) -log $(BUILD_DIR)/logs/$(3).log flow/$(3).tcl > /dev/null 2>&1 \
	  || (tail -20 $(BUILD_DIR)/logs/$(3).log; false)
endef
$(eval $(call stage,2_floorplan.odb,$(BUILD_DIR)/synth.v,floorplan,flow/pins.tcl))
$(eval $(call stage,3_pdn.odb,$(BUILD_DIR)/2_floorplan.odb,pdn,))
$(eval $(call stage,4_scan.odb,$(BUILD_DIR)/3_pdn.odb,scan,))
$(eval $(call stage,5_place.odb,$(BUILD_DIR)/4_scan.odb,place,flow/stitch.tcl))
$(eval $(call stage,6_repair.odb,$(BUILD_DIR)/5_place.odb,repair,))
$(eval $(call stage,7_cts.odb,$(BUILD_DIR)/6_repair.odb,cts,))
$(eval $(call stage,8_route.odb,$(BUILD_DIR)/7_cts.odb,route,))

# placement picture, drawn by OpenROAD from the DEF
image: $(BUILD_DIR)/6_repair.png
$(BUILD_DIR)/6_repair.png: $(BUILD_DIR)/6_repair.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD_DIR)/6_repair.def IMAGE_FILE=$@ \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(BUILD_DIR)/logs/image.log 2>&1

check: $(BUILD_DIR)/6_repair.odb
	python3 checks/floorplan_check.py --def $(BUILD_DIR)/6_repair.def --settings $(BUILD_DIR)/reports/floorplan_settings.json \
	  --lef $(CELL_LEFS) $(MACRO_LEFS)

times:
	@for stage in $(STAGES); do test -f $(BUILD_DIR)/logs/$$stage.time && echo "$$stage $$(cat $(BUILD_DIR)/logs/$$stage.time)"; done; true

clean:
	rm -rf $(BUILD_DIR)
