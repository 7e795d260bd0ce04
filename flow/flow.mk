# SETTINGS
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
DNR_BUILD ?= build/dnr
DNR_TOP ?= dnr
DNR_THREADS ?= 4
DNR_PERIOD_PS ?= 841.7
DNR_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export PLATFORM_DIR DNR_BUILD DNR_TOP DNR_THREADS DNR_PERIOD_PS DNR_RTL

# LIBRARIES
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SS_CELL_LIBS := \
	$(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
SENSOR_LEF ?= views/thermal_sensor.lef
SENSOR_LIB_SS ?= views/thermal_sensor_ss.lib
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_256x128.lib $(SENSOR_LIB_SS)

# ABC reads no compressed Liberty, so synthesis gets plain copies.
DNR_SYNTH_LIBS := $(patsubst %.gz,%,$(addprefix $(DNR_BUILD)/lib/,$(notdir $(SS_CELL_LIBS))))
DNR_MACRO_LIBS := $(MACRO_LIBS)
export DNR_SYNTH_LIBS DNR_MACRO_LIBS SENSOR_LEF SENSOR_LIB_SS

$(DNR_BUILD)/lib/%.lib: $(LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(DNR_BUILD)/lib/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# STAGES
# Each stage reads the checkpoint of the one before and writes its own, with
# its log and run time under logs/.
OPENROAD_RUN = openroad -no_init -no_splash -threads $(DNR_THREADS) -exit
TIMED = /usr/bin/time -f %e -o $(DNR_BUILD)/logs/$(1).seconds

.PHONY: synth synth-modules floorplan scan pdn global-place place flow-clean FORCE

synth: $(DNR_BUILD)/synth.v
synth-modules: $(DNR_BUILD)/reports/synth_modules.txt
floorplan: $(DNR_BUILD)/floorplan.odb
scan: $(DNR_BUILD)/scan.odb
pdn: $(DNR_BUILD)/pdn.odb
global-place: $(DNR_BUILD)/global_place.odb
place: $(DNR_BUILD)/place.odb

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates.
# Each stamp holds a hash of the stage's input files and settings, and is
# rewritten only when that hash changes.
STAMPS := $(DNR_BUILD)/stamps

define content_stamp
$(STAMPS)/$(1).sha: FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$(3)"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

SYNTH_INPUTS := $(DNR_RTL) $(DNR_SYNTH_LIBS) $(MACRO_LIBS) flow/synth.tcl flow/abc_delay.script
FLOORPLAN_INPUTS := $(DNR_BUILD)/synth.v flow/platform.tcl flow/floorplan.tcl $(SENSOR_LEF) $(SENSOR_LIB_SS) constraints/dnr_func.sdc
SCAN_INPUTS := $(DNR_BUILD)/floorplan.odb flow/platform.tcl flow/scan.tcl
PDN_INPUTS := $(DNR_BUILD)/scan.odb flow/platform.tcl flow/pdn.tcl
GLOBAL_PLACE_INPUTS := $(DNR_BUILD)/pdn.odb flow/platform.tcl flow/global_place.tcl constraints/dnr_func.sdc
PLACE_INPUTS := $(DNR_BUILD)/global_place.odb flow/platform.tcl flow/place.tcl flow/picture.py constraints/dnr_func.sdc

$(eval $(call content_stamp,synth,$(SYNTH_INPUTS),$(DNR_SYNTH_PARAMS) $(DNR_PERIOD_PS)))
$(eval $(call content_stamp,synth_modules,$(SYNTH_INPUTS),$(DNR_SYNTH_PARAMS) $(DNR_PERIOD_PS)))
$(eval $(call content_stamp,floorplan,$(FLOORPLAN_INPUTS),))
$(eval $(call content_stamp,scan,$(SCAN_INPUTS),))
$(eval $(call content_stamp,pdn,$(PDN_INPUTS),))
$(eval $(call content_stamp,global_place,$(GLOBAL_PLACE_INPUTS),$(DNR_THREADS)))
$(eval $(call content_stamp,place,$(PLACE_INPUTS),$(DNR_THREADS)))

$(DNR_BUILD)/synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(DNR_BUILD)/logs $(DNR_BUILD)/reports $(DNR_BUILD)/synth
	$(call TIMED,synth) yosys -q -l $(DNR_BUILD)/logs/synth.log -c flow/synth.tcl

$(DNR_BUILD)/reports/synth_modules.txt: $(STAMPS)/synth_modules.sha
	@mkdir -p $(DNR_BUILD)/logs $(DNR_BUILD)/reports $(DNR_BUILD)/synth
	DNR_SYNTH_HIER=1 $(call TIMED,synth_modules) yosys -q -l $(DNR_BUILD)/logs/synth_modules.log -c flow/synth.tcl

$(DNR_BUILD)/floorplan.odb: $(STAMPS)/floorplan.sha
	$(call TIMED,floorplan) $(OPENROAD_RUN) -log $(DNR_BUILD)/logs/floorplan.log flow/floorplan.tcl

$(DNR_BUILD)/scan.odb: $(STAMPS)/scan.sha
	$(call TIMED,scan) $(OPENROAD_RUN) -log $(DNR_BUILD)/logs/scan.log flow/scan.tcl

$(DNR_BUILD)/pdn.odb: $(STAMPS)/pdn.sha
	$(call TIMED,pdn) $(OPENROAD_RUN) -log $(DNR_BUILD)/logs/pdn.log flow/pdn.tcl

$(DNR_BUILD)/global_place.odb: $(STAMPS)/global_place.sha
	$(call TIMED,global_place) $(OPENROAD_RUN) -log $(DNR_BUILD)/logs/global_place.log flow/global_place.tcl

PICTURE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef,$(PLATFORM_DIR)/lef/fakeram_256x64.lef,$(PLATFORM_DIR)/lef/fakeram_256x128.lef,$(SENSOR_LEF)

$(DNR_BUILD)/place.odb: $(STAMPS)/place.sha
	$(call TIMED,place) $(OPENROAD_RUN) -log $(DNR_BUILD)/logs/place.log flow/place.tcl
	klayout -b -r flow/picture.py -rd source=$(DNR_BUILD)/place.def -rd lefs=$(PICTURE_LEFS) \
		-rd out=$(DNR_BUILD)/reports/place.png > $(DNR_BUILD)/logs/picture.log 2>&1 || { rm -f $@; exit 1; }

FORCE:

flow-clean:
	rm -rf $(DNR_BUILD)
