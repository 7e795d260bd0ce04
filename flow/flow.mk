# SETTINGS
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
DNR_BUILD ?= build/dnr
DNR_TOP ?= dnr
DNR_THREADS ?= 8
# Detailed routing is the longest stage and gets more threads.
DNR_ROUTE_THREADS ?= 12
# OpenROAD runs no more threads than the machine has processors, whatever
# -threads asks for. Both counts are held to that number here, so that the
# stages, their stamps and the run records name the count that runs.
DNR_CPUS := $(shell getconf _NPROCESSORS_ONLN)
override DNR_THREADS := $(shell echo $$(( $(DNR_THREADS) < $(DNR_CPUS) ? $(DNR_THREADS) : $(DNR_CPUS) )))
override DNR_ROUTE_THREADS := $(shell echo $$(( $(DNR_ROUTE_THREADS) < $(DNR_CPUS) ? $(DNR_ROUTE_THREADS) : $(DNR_CPUS) )))
# Rounds of the ECO's fix pass at most.
ECO_FIX_ROUNDS ?= 3
# ECO passes at most: a second repairs what the first one's wires still
# miss. In run 16 (commit 5628d7c) a third pass changed no cell and took as
# long as the second: its repair judged a net that it had rebuilt with
# unchanged pins from that net's global route, which flow/eco.tcl now
# replaces by the net's extraction and a delay cell.
ECO_PASSES ?= 2
# Hold in ps below which an ECO pass is followed by another, read from
# sign-off's goal on hold_slack_ns in the project's configuration.
ECO_HOLD_GOAL_PS := $(shell python3 -c 'import tomllib; goals = tomllib.load(open("signoff/dnr.toml", "rb")).get("goal", []); print(*[1000 * g["min"] for g in goals if g["figure"] == "hold_slack_ns"])')
ifneq ($(words $(ECO_HOLD_GOAL_PS)),1)
$(error signoff/dnr.toml must hold one goal on hold_slack_ns with a minimum)
endif
DNR_PERIOD_PS ?= 841.7
# Share of the free sites away from the SRAMs and clock leaf buffers that
# takes decap, outside the ECO reserve.
DNR_DECAP_SHARE ?= 1.0
DNR_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export PLATFORM_DIR DNR_BUILD DNR_TOP DNR_THREADS DNR_PERIOD_PS DNR_RTL DNR_DECAP_SHARE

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
SENSOR_LIB_FF := $(subst _ss.lib,_ff.lib,$(SENSOR_LIB_SS))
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

.PHONY: synth synth-modules floorplan scan pdn global-place place stitch cts global-route decap detail-route eco final gds views decap-cells flow-clean FORCE

synth: $(DNR_BUILD)/synth.v
synth-modules: $(DNR_BUILD)/reports/synth_modules.txt
floorplan: $(DNR_BUILD)/floorplan.odb
scan: $(DNR_BUILD)/scan.odb
pdn: $(DNR_BUILD)/pdn.odb
global-place: $(DNR_BUILD)/global_place.odb
place: $(DNR_BUILD)/place.odb
stitch: $(DNR_BUILD)/stitch.odb
cts: $(DNR_BUILD)/cts.odb
global-route: $(DNR_BUILD)/global_route.odb
decap: $(DNR_BUILD)/decap.odb
detail-route: $(DNR_BUILD)/detail_route.odb
eco: $(DNR_BUILD)/eco.odb
final: $(DNR_BUILD)/final.odb
gds: $(DNR_BUILD)/final.gds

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
GLOBAL_PLACE_INPUTS := $(DNR_BUILD)/pdn.odb flow/platform.tcl flow/global_place.tcl flow/spares.tcl constraints/dnr_func.sdc
PLACE_INPUTS := $(DNR_BUILD)/global_place.odb flow/platform.tcl flow/place.tcl flow/picture.py constraints/dnr_func.sdc
STITCH_INPUTS := $(DNR_BUILD)/place.odb flow/platform.tcl flow/stitch.tcl constraints/dnr_func.sdc
CTS_INPUTS := $(DNR_BUILD)/stitch.odb flow/platform.tcl flow/timing.tcl flow/cts.tcl constraints/dnr_func.sdc constraints/dnr_shift.sdc $(SENSOR_LIB_FF)
GLOBAL_ROUTE_INPUTS := $(DNR_BUILD)/cts.odb flow/platform.tcl flow/timing.tcl flow/global_route.tcl constraints/dnr_func.sdc constraints/dnr_shift.sdc $(SENSOR_LIB_FF)
DECAP_INPUTS := $(DNR_BUILD)/global_route.odb flow/platform.tcl flow/decap.tcl flow/decap_cells.tsv
DETAIL_ROUTE_INPUTS := $(DNR_BUILD)/decap.odb flow/platform.tcl flow/detail_route.tcl
ECO_INPUTS := $(DNR_BUILD)/detail_route.odb flow/platform.tcl flow/slvt_flops.tcl flow/timing.tcl flow/extract.tcl flow/eco.tcl flow/eco_wires.tcl flow/eco_checks.tcl flow/eco_cells.tcl flow/power_contacts.py flow/eco_fix.tcl flow/eco_slack.tcl constraints/dnr_func.sdc constraints/dnr_shift.sdc $(SENSOR_LIB_FF)
FINAL_INPUTS := $(DNR_BUILD)/eco.odb flow/platform.tcl flow/slvt_flops.tcl flow/final.tcl flow/picture.py constraints/dnr_func.sdc
GDS_INPUTS := $(DNR_BUILD)/final.def flow/stream.py $(SENSOR_LEF)

$(eval $(call content_stamp,synth,$(SYNTH_INPUTS),$(DNR_SYNTH_PARAMS) $(DNR_PERIOD_PS)))
$(eval $(call content_stamp,synth_modules,$(SYNTH_INPUTS),$(DNR_SYNTH_PARAMS) $(DNR_PERIOD_PS)))
$(eval $(call content_stamp,floorplan,$(FLOORPLAN_INPUTS),))
$(eval $(call content_stamp,scan,$(SCAN_INPUTS),))
$(eval $(call content_stamp,pdn,$(PDN_INPUTS),))
$(eval $(call content_stamp,global_place,$(GLOBAL_PLACE_INPUTS),$(DNR_THREADS)))
$(eval $(call content_stamp,place,$(PLACE_INPUTS),$(DNR_THREADS)))
$(eval $(call content_stamp,stitch,$(STITCH_INPUTS),))
$(eval $(call content_stamp,cts,$(CTS_INPUTS),$(DNR_THREADS)))
$(eval $(call content_stamp,global_route,$(GLOBAL_ROUTE_INPUTS),$(DNR_THREADS)))
$(eval $(call content_stamp,decap,$(DECAP_INPUTS),$(DNR_DECAP_SHARE)))
$(eval $(call content_stamp,detail_route,$(DETAIL_ROUTE_INPUTS),$(DNR_ROUTE_THREADS)))
$(eval $(call content_stamp,eco,$(ECO_INPUTS),$(DNR_THREADS) $(DNR_ROUTE_THREADS) $(ECO_FIX_ROUNDS) $(ECO_PASSES) $(ECO_HOLD_GOAL_PS)))
$(eval $(call content_stamp,final,$(FINAL_INPUTS),))
$(eval $(call content_stamp,gds,$(GDS_INPUTS),))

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

$(DNR_BUILD)/stitch.odb: $(STAMPS)/stitch.sha
	$(call TIMED,stitch) $(OPENROAD_RUN) -log $(DNR_BUILD)/logs/stitch.log flow/stitch.tcl

$(DNR_BUILD)/cts.odb: $(STAMPS)/cts.sha
	$(call TIMED,cts) $(OPENROAD_RUN) -log $(DNR_BUILD)/logs/cts.log flow/cts.tcl

$(DNR_BUILD)/global_route.odb: $(STAMPS)/global_route.sha
	$(call TIMED,global_route) $(OPENROAD_RUN) -log $(DNR_BUILD)/logs/global_route.log flow/global_route.tcl

# Decap goes in after global routing, in a stage of its own. It times
# nothing and keeps the saved global routes, so it can be tried again in
# under a minute.
$(DNR_BUILD)/decap.odb: $(STAMPS)/decap.sha
	$(call TIMED,decap) $(OPENROAD_RUN) -log $(DNR_BUILD)/logs/decap.log flow/decap.tcl

# The decap cells' capacitance and leakage, simulated with ngspice on the
# kit's cell netlists. The table is committed, so the flow needs no ngspice.
decap-cells:
	python3 flow/decap_cells.py

$(DNR_BUILD)/detail_route.odb: $(STAMPS)/detail_route.sha
	$(call TIMED,detail_route) openroad -no_init -no_splash -threads $(DNR_ROUTE_THREADS) -exit \
		-log $(DNR_BUILD)/logs/detail_route.log flow/detail_route.tcl

# The ECO reads parasitics extracted from the routed database in a session
# of their own. Its fix pass then checks the nets that it routed, in
# sessions of their own, and routes the nets of each marker again, for at
# most three rounds. The slack after the ECO comes from a new extraction.
#
# The repair times a net that it changes from that net's global route, and
# the wire that the router then draws may be faster: in run 13 one hold
# endpoint read +2.17 ps in the repair and -0.43 ps after extraction. So
# where the extraction of the ECO's wires still misses setup, or leaves hold
# below sign-off's goal, a second pass repairs again from that extraction,
# with its own fix pass and extraction. Pass 1 keeps the stage's log names;
# pass 2 adds _2.
# The ECO's sessions route and check, and nothing runs beside them, so they
# take the router's thread count.
ECO_RUN = openroad -no_init -no_splash -threads $(DNR_ROUTE_THREADS) -exit
ECO_FIX_RUN = DNR_ECO_FIX_STEP=$(1) $(ECO_RUN) -log $(DNR_BUILD)/logs/eco_fix$${sfx}_$(1)_$$round.log flow/eco_fix.tcl
$(DNR_BUILD)/eco.odb: $(STAMPS)/eco.sha
	DNR_EXTRACT_DB=$(DNR_BUILD)/detail_route.odb DNR_EXTRACT_SPEF=$(DNR_BUILD)/detail_route.spef \
		$(call TIMED,extract) $(OPENROAD_RUN) -log $(DNR_BUILD)/logs/extract.log flow/extract.tcl
	@rm -f $(DNR_BUILD)/reports/eco_fix_* $(DNR_BUILD)/logs/eco_2.* $(DNR_BUILD)/logs/eco_fix_2_* $(DNR_BUILD)/logs/eco_slack_2.*
	@pass=1; sfx=""; source_env=""; \
	while true; do \
		env $$source_env $(call TIMED,eco$${sfx}) $(ECO_RUN) -log $(DNR_BUILD)/logs/eco$${sfx}.log flow/eco.tcl || { rm -f $@; exit 1; }; \
		start=$$(date +%s); round=1; \
		while true; do \
			$(call ECO_FIX_RUN,check) || { rm -f $@; exit 1; }; \
			test -s $(DNR_BUILD)/reports/eco_fix_plan.txt || break; \
			if [ $$round -gt $(ECO_FIX_ROUNDS) ]; then \
				echo "eco_fix: markers left after $(ECO_FIX_ROUNDS) rounds (reports/eco_fix_plan.txt)"; rm -f $@; exit 1; \
			fi; \
			$(call ECO_FIX_RUN,route) || { rm -f $@; exit 1; }; \
			round=$$((round + 1)); \
		done; \
		echo $$(( $$(date +%s) - start )) > $(DNR_BUILD)/logs/eco_fix$${sfx}.seconds; \
		$(call TIMED,eco_slack$${sfx}) $(OPENROAD_RUN) -log $(DNR_BUILD)/logs/eco_slack$${sfx}.log flow/eco_slack.tcl || { rm -f $@; exit 1; }; \
		cp $(DNR_BUILD)/reports/eco_after_slack.txt $(DNR_BUILD)/reports/eco_after_slack$${sfx}.txt; \
		missed=$$(awk -v goal=$(ECO_HOLD_GOAL_PS) '$$3 != "setup" || $$6 != "hold" { bad = 1 } $$4 < 0 || $$7 < goal { n++ } END { print bad ? "unparsed" : n + 0 }' \
			$(DNR_BUILD)/reports/eco_after_slack.txt); \
		if [ "$$missed" = unparsed ] || [ ! -s $(DNR_BUILD)/reports/eco_after_slack.txt ]; then \
			echo "eco: reports/eco_after_slack.txt could not be read"; rm -f $@; exit 1; \
		fi; \
		[ "$$missed" = 0 ] && break; \
		if [ $$pass -ge $(ECO_PASSES) ]; then \
			echo "eco: setup or hold still missed in $$missed rows after $(ECO_PASSES) passes (reports/eco_after_slack.txt)"; break; \
		fi; \
		pass=$$((pass + 1)); sfx="_$$pass"; \
		source_env="DNR_ECO_DB=$(DNR_BUILD)/eco.odb DNR_ECO_SPEF=$(DNR_BUILD)/eco.spef"; \
	done

# The final database, its DEF and netlist, and the layout picture.
$(DNR_BUILD)/final.odb $(DNR_BUILD)/final.def $(DNR_BUILD)/final.v &: $(STAMPS)/final.sha
	$(call TIMED,final) $(OPENROAD_RUN) -log $(DNR_BUILD)/logs/final.log flow/final.tcl
	klayout -b -r flow/picture.py -rd source=$(DNR_BUILD)/final.def -rd lefs=$(PICTURE_LEFS) \
		-rd out=$(DNR_BUILD)/reports/final.png > $(DNR_BUILD)/logs/final_picture.log 2>&1 || { rm -f $(DNR_BUILD)/final.odb; exit 1; }

# The GDS is streamed by KLayout from the final DEF with the kit's cell GDS.
$(DNR_BUILD)/final.gds: $(STAMPS)/gds.sha
	$(call TIMED,gds) klayout -b -r flow/stream.py -rd def_file=$(DNR_BUILD)/final.def -rd out=$@ \
		-rd platform=$(PLATFORM_DIR) -rd sensor_lef=$(SENSOR_LEF) > $(DNR_BUILD)/logs/gds.log 2>&1 || { rm -f $@; exit 1; }

FORCE:

flow-clean:
	rm -rf $(DNR_BUILD)

# VIEWS
# The hand-off views are written from the final database into views/. Both
# can be pointed elsewhere, for example at an earlier database.
DNR_VIEWS_DB ?= $(DNR_BUILD)/final.odb
DNR_VIEWS_DIR ?= $(DNR_BUILD)/views
SENSOR_LIB_TT := $(subst _ss.lib,_tt.lib,$(SENSOR_LIB_SS))
# The repeat test writes them from the placed database, which has no wires
# to extract, with DNR_VIEWS_WIRES=0.
DNR_VIEWS_WIRES ?= 1
ifeq ($(DNR_VIEWS_WIRES),1)
VIEWS_SPEF := $(DNR_VIEWS_DIR)/dnr.spef
else
VIEWS_SPEF :=
endif
DNR_VIEWS_SPEF := $(VIEWS_SPEF)
export DNR_VIEWS_DB DNR_VIEWS_DIR DNR_VIEWS_SPEF
VIEWS_SDC := $(DNR_VIEWS_DIR)/dnr_func.sdc $(DNR_VIEWS_DIR)/dnr_shift.sdc
# Each corner has an early and a late timing model.
VIEWS_LIBERTY := $(foreach corner,slow typical fast,$(foreach timing,early late,$(DNR_VIEWS_DIR)/dnr_$(corner)_$(timing).lib))

views: $(DNR_VIEWS_DIR)/dnr.lef $(DNR_VIEWS_DIR)/dnr.v $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_LIBERTY)

# The timing models are written without the SDC's input drivers and output
# loads, because write_timing_model counts the clock port's driver into every
# arc and the output load into every output arc, which the model's load
# tables count again. Chip integration puts its own drivers and loads on the
# ports.
VIEWS_MODEL_SDC := $(DNR_BUILD)/dnr_func_unloaded.sdc

# It is derived on every call and replaced only when its content changes,
# so the Liberty views' stamps follow its content.
$(VIEWS_MODEL_SDC): FORCE constraints/dnr_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell \|^set_load ' constraints/dnr_func.sdc > $@.new
	@if grep -q 'set_driving_cell\|set_load' $@.new; then echo "$@: set_driving_cell or set_load left in"; rm $@.new; exit 1; fi
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The models' figures are timed at the specification's port loads, which the
# writer reads from this part of the constraints once the writer's own model
# is written.
VIEWS_LOADS_SDC := $(DNR_BUILD)/dnr_func_loads.sdc

$(VIEWS_LOADS_SDC): FORCE constraints/dnr_func.sdc
	@mkdir -p $(@D)
	grep '^set_load ' constraints/dnr_func.sdc > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

VIEWS_ABSTRACT_INPUTS := $(DNR_VIEWS_DB) flow/views_abstract.tcl
VIEWS_SPEF_INPUTS := $(DNR_VIEWS_DB) flow/platform.tcl flow/extract.tcl
VIEWS_SDC_INPUTS := $(DNR_VIEWS_DB) $(VIEWS_SPEF) flow/platform.tcl flow/slvt_flops.tcl flow/views_sdc.tcl $(SENSOR_LIB_SS) $(SENSOR_LIB_FF)
VIEWS_LIBERTY_INPUTS := $(DNR_VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_MODEL_SDC) $(VIEWS_LOADS_SDC) flow/platform.tcl flow/views_liberty.tcl

$(eval $(call content_stamp,views_abstract,$(VIEWS_ABSTRACT_INPUTS),))
$(eval $(call content_stamp,views_spef,$(VIEWS_SPEF_INPUTS),))
$(eval $(call content_stamp,views_func,$(VIEWS_SDC_INPUTS) constraints/dnr_func.sdc,))
$(eval $(call content_stamp,views_shift,$(VIEWS_SDC_INPUTS) constraints/dnr_shift.sdc,))
$(eval $(call content_stamp,views_slow,$(VIEWS_LIBERTY_INPUTS) $(SENSOR_LIB_SS),))
$(eval $(call content_stamp,views_typical,$(VIEWS_LIBERTY_INPUTS) $(SENSOR_LIB_TT),))
$(eval $(call content_stamp,views_fast,$(VIEWS_LIBERTY_INPUTS) $(SENSOR_LIB_FF),))

$(DNR_VIEWS_DIR)/dnr.lef $(DNR_VIEWS_DIR)/dnr.v &: $(STAMPS)/views_abstract.sha
	@mkdir -p $(DNR_VIEWS_DIR) $(DNR_BUILD)/logs
	$(call TIMED,views_abstract) $(OPENROAD_RUN) -log $(DNR_BUILD)/logs/views_abstract.log flow/views_abstract.tcl

# Extracted in a session of its own, as for the ECO. OpenROAD writes no SPEF
# where it finds no wires, as on an unrouted database, and ends without error.
ifeq ($(DNR_VIEWS_WIRES),1)
$(VIEWS_SPEF): $(STAMPS)/views_spef.sha
	@mkdir -p $(DNR_VIEWS_DIR) $(DNR_BUILD)/logs
	@rm -f $@
	DNR_EXTRACT_DB=$(DNR_VIEWS_DB) DNR_EXTRACT_SPEF=$@ \
		$(call TIMED,views_spef) $(OPENROAD_RUN) -log $(DNR_BUILD)/logs/views_spef.log flow/extract.tcl
	@test -s $@ || { echo "$@: extraction wrote no parasitics"; exit 1; }
endif

$(VIEWS_SDC): $(DNR_VIEWS_DIR)/dnr_%.sdc: $(STAMPS)/views_%.sha
	DNR_VIEWS_MODE=$* $(call TIMED,views_$*) $(OPENROAD_RUN) -log $(DNR_BUILD)/logs/views_$*.log flow/views_sdc.tcl

# Each corner is written in a session of its own with only its own Liberty
# loaded, and one session writes both models of its corner. The SRAMs have
# one view for every corner.
VIEWS_SENSOR_LIB_slow := $(SENSOR_LIB_SS)
VIEWS_SENSOR_LIB_typical := $(SENSOR_LIB_TT)
VIEWS_SENSOR_LIB_fast := $(SENSOR_LIB_FF)

$(DNR_VIEWS_DIR)/dnr_%_early.lib $(DNR_VIEWS_DIR)/dnr_%_late.lib: $(STAMPS)/views_%.sha
	DNR_VIEWS_CORNER=$* DNR_VIEWS_SENSOR_LIB=$(VIEWS_SENSOR_LIB_$*) DNR_VIEWS_SDC=$(VIEWS_MODEL_SDC) \
		DNR_VIEWS_LOADS=$(VIEWS_LOADS_SDC) \
		$(call TIMED,views_$*) $(OPENROAD_RUN) -log $(DNR_BUILD)/logs/views_$*.log flow/views_liberty.tcl
