BUILD ?= build
THREADS ?= 8
RANGE_CORRELATORS ?=

# Release 1.2 is an ECO on the routed layout of release 1.1. Release 2.0, the 90 MHz grade, is
# release 1.2's function built again from synthesis, with its own functional constraints and
# settings, in a build folder of its own. Release 2.1 is the grade with its clock power cut, from
# a second patch on the same sources, in another folder. Releases 1.3 and 2.3 are releases 1.2 and
# 2.1 with the RTL fixes patched in, each laid out from synthesis in a folder of its own, at 75 MHz
# and 90 MHz. The layout stages, the hand-off, the targets, the lane report and the checks of the
# layout work on the release that RELEASE names, by default release 2.3.
RELEASE ?= 2.3
ifeq ($(filter $(RELEASE),1.1 1.2 1.3 2.0 2.1 2.3),)
$(error RELEASE is 1.1, 1.2, 1.3, 2.0, 2.1 or 2.3, not $(RELEASE))
endif
GRADE := $(filter $(RELEASE),2.0 2.1 2.3)
PATCHED := $(filter $(RELEASE),1.3 2.0 2.1 2.3)
FOLDER_1.3 := fixes_75mhz
FOLDER_2.0 := grade_90mhz
FOLDER_2.1 := grade_low_power
FOLDER_2.3 := fixes_90mhz
ifndef BUILD_ROOT
BUILD_ROOT := $(BUILD)
endif
ifneq ($(PATCHED),)
override BUILD := $(BUILD_ROOT)/$(FOLDER_$(RELEASE))
else
override BUILD := $(BUILD_ROOT)
endif
BUILD_NAME := $(BUILD)

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
override BUILD := $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)
export BUILD BUILD_ROOT

ECO := $(BUILD)/lane_format
CONFIG_1.1 := signoff/cittern_nav.toml
CONFIG_1.2 := signoff/cittern_nav_lane_format.toml
CONFIG_2.0 := signoff/cittern_nav_90mhz.toml
CONFIG_2.1 := signoff/cittern_nav_90mhz_low_power.toml
CONFIG_1.3 := signoff/cittern_nav_fixes.toml
CONFIG_2.3 := signoff/cittern_nav_90mhz_fixes.toml

# The patched copy of the sources: release 1.2's patches, and for release 2.1 the clock gating patch
# in three parts, one for each measure (the port 1 clock, the port 0 gate, the register groups), so
# that the power of each step can be measured on a layout of its own. Releases 1.3 and 2.3 add the
# RTL fixes and their model and bench to the patches of releases 1.2 and 2.1.
ECO_PATCHES := eco/lane_format_rtl.patch eco/lane_format_model.patch eco/lane_format_bench.patch
LOW_POWER_PATCHES ?= eco/low_power_macro_port1.patch eco/low_power_macro_gate.patch eco/low_power_registers.patch
FIX_PATCHES := eco/fixes_rtl.patch eco/fixes_model.patch eco/fixes_bench.patch
ifeq ($(RELEASE),2.1)
SOURCE := $(BUILD)/source
SOURCE_PATCHES := $(ECO_PATCHES) $(LOW_POWER_PATCHES)
else ifeq ($(RELEASE),2.3)
SOURCE := $(BUILD)/source
SOURCE_PATCHES := $(ECO_PATCHES) $(LOW_POWER_PATCHES) $(FIX_PATCHES)
else ifeq ($(RELEASE),1.3)
SOURCE := $(BUILD)/source
SOURCE_PATCHES := $(ECO_PATCHES) $(FIX_PATCHES)
else
SOURCE := $(ECO)/source
SOURCE_PATCHES := $(ECO_PATCHES)
endif
CONFIG := $(CONFIG_$(RELEASE))
ifneq ($(RELEASE),1.2)
LAYOUT := $(BUILD)/final
LAYOUT_GOAL := final
LAYOUT_DATABASE := $(LAYOUT)/8_final.odb
LAYOUT_DEF := $(BUILD)/place/cittern_nav.def
LAYOUT_NETLIST := $(BUILD)/place/cittern_nav.v
LAYOUT_CHAINS := $(BUILD)/place/scan_chains.rpt
LAYOUT_CHECKED := $(BUILD)/place/3_detail.odb
ifneq ($(PATCHED),)
XCHECK_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(SOURCE)/design.json'))['files']))")
else
XCHECK_RTL = $(RTL_FILES)
endif
XCHECK_NETLIST = $(NETLIST)
HANDOFF := $(BUILD)/handoff
TARGET_REPORTS := $(BUILD)/targets
else
LAYOUT := $(ECO)/final
LAYOUT_GOAL := lane-format
LAYOUT_DATABASE := $(LAYOUT)/5_final.odb
LAYOUT_DEF := $(LAYOUT)/cittern_nav.def
LAYOUT_NETLIST := $(LAYOUT)/cittern_nav.v
LAYOUT_CHAINS := $(ECO)/layout/scan_chains.rpt
LAYOUT_CHECKED := $(LAYOUT)/cittern_nav.gds
XCHECK_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO)/source/design.json'))['files']))")
XCHECK_NETLIST := $(ECO)/synth/cittern_nav.v
HANDOFF := $(ECO)/handoff
TARGET_REPORTS := $(ECO)/targets
endif
export LAYOUT_DATABASE HANDOFF TARGET_REPORTS

KIT := $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
MACRO_LIBS := $(foreach macro,$(SRAMS),$(BUILD)/kit/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(SRAMS),$(BUILD)/kit/$(macro).lef)
CELL_LEF := $(BUILD)/kit/sky130_fd_sc_hd.lef
RTL := $(sort $(wildcard rtl/*.sv))
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

# The releases laid out from synthesis after release 1.2 synthesize the patched copy of the RTL,
# which for release 2.0 is the one that the ECO of release 1.2 also reads.
SETTINGS_1.3 := flow/fixes_75mhz.tcl
SETTINGS_2.0 := flow/grade_90mhz.tcl
SETTINGS_2.1 := flow/low_power_90mhz.tcl
SETTINGS_2.3 := flow/low_power_90mhz.tcl
GRADE_SETTINGS := $(SETTINGS_$(RELEASE))
ifneq ($(GRADE),)
FUNC_SDC := constraints/cittern_nav_90mhz_func.sdc
else
FUNC_SDC := constraints/cittern_nav_func.sdc
endif
ifneq ($(PATCHED),)
SYNTH_RTL = $(SOURCE)/rtl/*.sv
SYNTH_SOURCE := $(SOURCE)/design.json
else
SYNTH_RTL = $(RTL)
SYNTH_SOURCE :=
endif
export GRADE_SETTINGS
SDC := constraints/cittern_nav_common.sdc $(FUNC_SDC) constraints/cittern_nav_shift.sdc
FLOW_COMMON := flow/settings.tcl flow/common.tcl tools/layout_hooks.tcl $(SDC) $(GRADE_SETTINGS)
NETLIST := $(BUILD)/synth/cittern_nav.v
export NETLIST

include tools/tools.mk
include scripts/targets.mk

# Each stage runs when the hash of its inputs differs from the one kept beside its output, so an
# input that is rewritten unchanged starts nothing. stage(inputs, command)
define stage
	@mkdir -p $(@D)
	@sum=$$({ cat $(1); echo "$(RANGE_CORRELATORS)"; } | sha256sum | cut -d' ' -f1); \
	if [ -f $@ ] && [ "$$sum" = "$$(cat $@.inputs 2>/dev/null)" ]; then \
	    echo "$(notdir $@): inputs unchanged"; \
	else \
	    echo "$(notdir $@): running"; rm -f $@.inputs; \
	    $(2) && echo $$sum > $@.inputs; \
	fi
endef

.PHONY: all synth synth-units floorplan place cts route eco final lane-format frozen-except design-file path-classes path-classes-routed eco-source handoff handoff-views lane-report lane-report-fails \
	repair-check repair-check-fails \
	handoff-check pin-map signoff picture picture-routed picture-congestion function ci test probes proofs \
	check-floorplan check-floorplan-fails equivalence early xcheck xcheck-fails scan-shift scan-shift-fails macro-shift \
	macro-shift-fails equivalence-releases equivalence-releases-fails macro-gate-proof macro-gate-proof-fails power-breakdown \
	power-breakdown-fails survivors survivor-tag survivor-proofs held-half-fails clean FORCE

all: place

synth: $(NETLIST)
floorplan: $(BUILD)/floorplan/5_scan_swap.odb
place: $(BUILD)/place/3_detail.odb $(BUILD)/place/shift_slack.rpt $(BUILD)/place/routability.rpt
cts: $(BUILD)/cts/4_shift.odb $(BUILD)/cts/clock_stages.rpt
route: $(BUILD)/route/6_detail.odb
eco: $(LAST_REPAIR)
final: $(BUILD)/final/cittern_nav.gds

# run-time views of the macros: no 0.04 ns slew limit, and the gate area of each input pin from the
# kit's netlist of the macro
$(BUILD)/kit/%.lib: FORCE
	$(call stage,$(KIT)/sky130_sram_macros/lib/$*_TT_1p8V_25C.lib,\
	    sed '/max_transition *: *0\.04 *;/d' $(KIT)/sky130_sram_macros/lib/$*_TT_1p8V_25C.lib > $@)

$(BUILD)/kit/sky130_sram_%.lef: FORCE
	$(call stage,$(KIT)/sky130_sram_macros/lef/sky130_sram_$*.lef $(KIT)/sky130_sram_macros/spice/sky130_sram_$*.spice scripts/antenna_views.py,\
	    python3 scripts/antenna_views.py macro $(KIT)/sky130_sram_macros/lef/sky130_sram_$*.lef \
	    $(KIT)/sky130_sram_macros/spice/sky130_sram_$*.spice $@ --report $(BUILD)/kit/sky130_sram_$*.gate_area.rpt)

# run-time view of the cells: no gate area on the diode's pin
$(BUILD)/kit/sky130_fd_sc_hd.lef: FORCE
	$(call stage,$(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef scripts/antenna_views.py,\
	    python3 scripts/antenna_views.py cells $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $@)

# Synthesis and the reference of the equivalence check read one copy of the RTL, taken when
# synthesis starts, so that an edit in between cannot part them.
rtl_copy = rm -rf $(1)/rtl && mkdir -p $(1)/rtl && cp $(SYNTH_RTL) $(1)/rtl/

$(BUILD)/synth/cittern_nav.v: $(SYNTH_SOURCE) $(MACRO_LIBS) FORCE
	$(call stage,$(SYNTH_RTL) tools/synth.tcl $(SDC) $(MACRO_LIBS),\
	    $(call rtl_copy,$(BUILD)/synth) && $(call run_synthesis,$(BUILD)/synth,flat) && $(call refuse_synthesis,$(BUILD)/synth))

# Cell count by unit, from a run that keeps the units apart. Its cell names carry the module
# borders, which the constraints of the flat design do not name, so its crossings go unbounded.
synth-units: $(MACRO_LIBS)
	@mkdir -p $(BUILD)/synth_units
	$(call rtl_copy,$(BUILD)/synth_units) && $(call run_synthesis,$(BUILD)/synth_units,units)

# worst setup by path class in both channels, on the synthesized netlist and at placement
path-classes: $(NETLIST) $(BUILD)/place/3_detail.odb
	export PATH_SOURCE=synth PATH_REPORT=$(BUILD)/synth/path_classes.rpt; \
	    $(call run_layout,scripts/path_classes.tcl,$(BUILD)/synth/path_classes.log)
	export PATH_SOURCE=$(BUILD)/place/3_detail.odb PATH_REPORT=$(BUILD)/place/path_classes.rpt; \
	    $(call run_layout,scripts/path_classes.tcl,$(BUILD)/place/path_classes.log)
	@cat $(BUILD)/synth/path_classes.rpt $(BUILD)/place/path_classes.rpt

# the same on the routed layout with its clock tree and the hand-off parasitics of the slow corner
path-classes-routed:
	@test -f $(HANDOFF)/cittern_nav_slow.spef || { echo "no hand-off parasitics in $(HANDOFF)"; false; }
	export PATH_SOURCE=$(LAYOUT_DATABASE) PATH_SPEF=$(HANDOFF)/cittern_nav_slow.spef PATH_REPORT=$(HANDOFF)/path_classes_slow.rpt; \
	    $(call run_layout,scripts/path_classes.tcl,$(HANDOFF)/path_classes_slow.log)
	@cat $(HANDOFF)/path_classes_slow.rpt

$(BUILD)/floorplan/1_floorplan.odb: $(NETLIST) $(MACRO_LIBS) $(MACRO_LEFS) $(CELL_LEF) FORCE
	$(call stage,$(NETLIST) flow/floorplan.tcl $(FLOW_COMMON) $(MACRO_LIBS) $(MACRO_LEFS) $(CELL_LEF),\
	    $(call run_layout,flow/floorplan.tcl,$(BUILD)/floorplan/1_floorplan.log))

$(BUILD)/floorplan/2_macros.odb: $(BUILD)/floorplan/1_floorplan.odb FORCE
	$(call stage,$< flow/macros.tcl $(FLOW_COMMON),$(call run_layout,flow/macros.tcl,$(BUILD)/floorplan/2_macros.log))

$(BUILD)/floorplan/3_pins.odb: $(BUILD)/floorplan/2_macros.odb FORCE
	$(call stage,$< flow/pins.tcl $(FLOW_COMMON),$(call run_layout,flow/pins.tcl,$(BUILD)/floorplan/3_pins.log))

$(BUILD)/floorplan/4_power.odb: $(BUILD)/floorplan/3_pins.odb FORCE
	$(call stage,$< flow/power.tcl $(FLOW_COMMON),$(call run_layout,flow/power.tcl,$(BUILD)/floorplan/4_power.log))

$(BUILD)/floorplan/5_scan_swap.odb: $(BUILD)/floorplan/4_power.odb FORCE
	$(call stage,$< flow/scan_swap.tcl $(FLOW_COMMON),$(call run_layout,flow/scan_swap.tcl,$(BUILD)/floorplan/5_scan_swap.log))

$(BUILD)/place/1_global.odb: $(BUILD)/floorplan/5_scan_swap.odb FORCE
	$(call stage,$< flow/global_place.tcl $(FLOW_COMMON),$(call run_layout,flow/global_place.tcl,$(BUILD)/place/1_global.log))

$(BUILD)/place/2_scan_stitch.odb: $(BUILD)/place/1_global.odb FORCE
	$(call stage,$< flow/scan_stitch.tcl $(FLOW_COMMON),$(call run_layout,flow/scan_stitch.tcl,$(BUILD)/place/2_scan_stitch.log))

$(BUILD)/place/3_detail.odb: $(BUILD)/place/2_scan_stitch.odb FORCE
	$(call stage,$< flow/detail_place.tcl $(FLOW_COMMON),$(call run_layout,flow/detail_place.tcl,$(BUILD)/place/3_detail.log))

$(BUILD)/place/shift_slack.rpt: $(BUILD)/place/3_detail.odb FORCE
	$(call stage,$< flow/shift_check.tcl $(FLOW_COMMON),$(call run_layout,flow/shift_check.tcl,$(BUILD)/place/shift_check.log))

$(BUILD)/place/routability.rpt: $(BUILD)/place/3_detail.odb FORCE
	$(call stage,$< tools/routability.tcl $(FLOW_COMMON),$(call run_layout,tools/routability.tcl,$(BUILD)/place/routability.log))

$(BUILD)/cts/4_cts.odb: $(BUILD)/place/3_detail.odb FORCE
	$(call stage,$< flow/clock_tree.tcl flow/core_clock_tree.tcl $(FLOW_COMMON),$(call run_layout,flow/clock_tree.tcl,$(BUILD)/cts/4_cts.log))

# the lane scan clock delay cells and the hold of the scan paths, which the functional constraints
# leave untimed
$(BUILD)/cts/4_shift.odb: $(BUILD)/cts/4_cts.odb FORCE
	$(call stage,$< flow/shift_hold.tcl $(FLOW_COMMON),$(call run_layout,flow/shift_hold.tcl,$(BUILD)/cts/4_shift.log))

# stage tables of the core clock tree from placement estimates, to judge a tree before routing
$(BUILD)/cts/clock_stages.rpt: $(BUILD)/cts/4_shift.odb FORCE
	$(call stage,$< scripts/tree_stages.tcl scripts/clock_stages.tcl scripts/clock_arrivals.tcl $(FLOW_COMMON),\
	    $(call run_layout,scripts/tree_stages.tcl,$(BUILD)/cts/tree_stages.log))

$(BUILD)/route/5_global.odb: $(BUILD)/cts/4_shift.odb $(BUILD)/cts/clock_stages.rpt FORCE
	$(call stage,$< flow/global_route.tcl $(FLOW_COMMON),$(call run_layout,flow/global_route.tcl,$(BUILD)/route/5_global.log))

$(BUILD)/route/6_detail.odb: $(BUILD)/route/5_global.odb FORCE
	$(call stage,$< flow/detail_route.tcl $(FLOW_COMMON),$(call run_layout,flow/detail_route.tcl,$(BUILD)/route/6_detail.log))

$(BUILD)/eco/7_shift.odb: $(BUILD)/route/6_detail.odb FORCE
	$(call stage,$< flow/eco_shift.tcl $(FLOW_COMMON),$(call run_layout,flow/eco_shift.tcl,$(BUILD)/eco/7_shift.log))

$(BUILD)/eco/7_eco.odb: $(BUILD)/eco/7_shift.odb FORCE
	$(call stage,$< flow/eco.tcl $(FLOW_COMMON),$(call run_layout,flow/eco.tcl,$(BUILD)/eco/7_eco.log))

$(BUILD)/eco/7_slew.odb: $(BUILD)/eco/7_eco.odb FORCE
	$(call stage,$< flow/eco_slew.tcl $(FLOW_COMMON),$(call run_layout,flow/eco_slew.tcl,$(BUILD)/eco/7_slew.log) \
	    $(if $(ROUTED_REPAIR_$(RELEASE)),,&& $(call check_repair,$@)))

# Release 2.1 repairs what the last slew repair leaves on the extraction of its routes, in a stage
# of its own, and the final stage reads that. The last repair stage of every release stops the
# build when make repair-check finds a miss on its database, which is then not marked as built.
ROUTED_REPAIR_2.1 := yes
ROUTED_REPAIR_2.3 := yes
check_repair = $(MAKE) --no-print-directory repair-check REPAIR_DATABASE=$(1)
LAST_REPAIR := $(if $(ROUTED_REPAIR_$(RELEASE)),$(BUILD)/eco/7_limits.odb,$(BUILD)/eco/7_slew.odb)
export LAST_REPAIR

$(BUILD)/eco/7_limits.odb: $(BUILD)/eco/7_slew.odb FORCE
	$(call stage,$< flow/eco_limits.tcl tools/routed_repair.tcl $(FLOW_COMMON),$(call run_layout,flow/eco_limits.tcl,$(BUILD)/eco/7_limits.log) \
	    && $(call check_repair,$@))

$(BUILD)/final/8_final.odb: $(LAST_REPAIR) FORCE
	$(call stage,$< flow/final.tcl $(FLOW_COMMON),$(call run_layout,flow/final.tcl,$(BUILD)/final/8_final.log))

# the layout with the kit's cell and macro layouts merged in
STREAM_LEFS := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	$(KIT)/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef $(MACRO_LEFS)
STREAM_GDS := $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(foreach macro,$(SRAMS),$(KIT)/sky130_sram_macros/gds/$(macro).gds)

$(BUILD)/final/cittern_nav.gds: $(BUILD)/final/8_final.odb FORCE
	$(call stage,$< flow/stream.py,\
	    klayout -zz -rd platform_tech=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt -rd tech_copy=$(BUILD)/final/cittern_nav.lyt \
	    -rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)" -rd def_file=$(BUILD)/final/cittern_nav.def -rd out=$@ \
	    -r flow/stream.py > $(BUILD)/final/stream.log 2>&1 || { tail -5 $(BUILD)/final/stream.log; false; })

# Release 1.2: the patches of eco/ apply to a copy of the sources, the patched RTL is synthesized,
# and its new cones are patched into release 1.1's routed layout, which stays as it is.
ECO_SOURCES := $(RTL) $(wildcard model/*.py tb/*.sv tb/*/*.sv) design.json $(SOURCE_PATCHES) scripts/eco_source.py
ECO_FLOW := flow/lane_format/settings.tcl tools/eco_hooks.tcl $(FLOW_COMMON)

# The sign-off configuration of the ECO lists the cells that the patch sweeps, and must list
# exactly these. make frozen-except writes the list anew.
ECO_CONFIG := $(CONFIG_1.2)

ifeq ($(RELEASE),1.2)
lane-format: $(ECO)/final/cittern_nav.gds
	python3 scripts/frozen_except.py --report $(ECO)/layout/cells.rpt --config $(ECO_CONFIG)

frozen-except: $(ECO)/layout/1_patch.odb
	python3 scripts/frozen_except.py --report $(ECO)/layout/cells.rpt --config $(ECO_CONFIG) --write
else
lane-format frozen-except:
	$(MAKE) RELEASE=1.2 $@
endif

eco-source: $(SOURCE)/design.json

$(SOURCE)/design.json: FORCE
	$(call stage,$(ECO_SOURCES) $$(find tests -type f | sort),\
	    python3 scripts/eco_source.py --out $(SOURCE) --name $(BUILD_NAME)/$(patsubst $(BUILD)/%,%,$(SOURCE)) --patches $(SOURCE_PATCHES))

$(ECO)/synth/cittern_nav.v: $(ECO)/source/design.json $(MACRO_LIBS) FORCE
	$(call stage,$(ECO)/source/rtl/*.sv tools/synth.tcl $(SDC) $(MACRO_LIBS),\
	    rm -rf $(ECO)/synth/rtl && mkdir -p $(ECO)/synth/rtl && cp $(ECO)/source/rtl/*.sv $(ECO)/synth/rtl/ && \
	    $(call run_synthesis,$(ECO)/synth,flat) && $(call refuse_synthesis,$(ECO)/synth))

$(ECO)/patch/cones.tcl: $(ECO)/synth/cittern_nav.v $(BUILD)/final/8_final.odb FORCE
	$(call stage,$(ECO)/synth/cittern_nav.v $(BUILD)/final/cittern_nav.v scripts/eco_patch.py flow/lane_format/settings.tcl,\
	    python3 scripts/eco_patch.py --patched $(ECO)/synth/cittern_nav.v --release $(BUILD)/final/cittern_nav.v --liberty $(SLOW_LIB) \
	    --settings flow/lane_format/settings.tcl --out $@ --report $(ECO)/patch/cones.rpt)

$(ECO)/layout/1_patch.odb: $(ECO)/patch/cones.tcl $(BUILD)/final/8_final.odb FORCE
	$(call stage,$(ECO)/patch/cones.tcl $(BUILD)/final/8_final.odb.inputs $(BUILD)/place/scan_chains.rpt \
	    flow/lane_format/patch.tcl $(ECO_FLOW),$(call run_layout,flow/lane_format/patch.tcl,$(ECO)/layout/1_patch.log))

$(ECO)/layout/2_shift.odb: $(ECO)/layout/1_patch.odb FORCE
	$(call stage,$<.inputs flow/lane_format/shift.tcl $(ECO_FLOW),$(call run_layout,flow/lane_format/shift.tcl,$(ECO)/layout/2_shift.log))

$(ECO)/layout/3_repair.odb: $(ECO)/layout/2_shift.odb FORCE
	$(call stage,$<.inputs flow/lane_format/repair.tcl $(ECO_FLOW),$(call run_layout,flow/lane_format/repair.tcl,$(ECO)/layout/3_repair.log))

$(ECO)/layout/4_slew.odb: $(ECO)/layout/3_repair.odb FORCE
	$(call stage,$<.inputs flow/lane_format/slew.tcl $(ECO_FLOW),$(call run_layout,flow/lane_format/slew.tcl,$(ECO)/layout/4_slew.log) \
	    && $(call check_repair,$@))

$(ECO)/final/5_final.odb: $(ECO)/layout/4_slew.odb FORCE
	$(call stage,$<.inputs flow/lane_format/final.tcl $(ECO_FLOW),$(call run_layout,flow/lane_format/final.tcl,$(ECO)/final/5_final.log))

$(ECO)/final/cittern_nav.gds: $(ECO)/final/5_final.odb FORCE
	$(call stage,$<.inputs flow/stream.py,\
	    klayout -zz -rd platform_tech=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt -rd tech_copy=$(ECO)/final/cittern_nav.lyt \
	    -rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)" -rd def_file=$(ECO)/final/cittern_nav.def -rd out=$@ \
	    -r flow/stream.py > $(ECO)/final/stream.log 2>&1 || { tail -5 $(ECO)/final/stream.log; false; })

# The database of the last repair stage judged as sign-off judges it, from a DEF of its own and
# parasitics extracted as the hand-off extracts them: slew, load and fanout against the limits that
# sign-off applies, and setup and hold in both modes at both corners, one mode and corner in each
# session. The database is only read, so that a stage can call this from its recipe once its
# checkpoint is written. REPAIR_DATABASE names another database to judge.
ifneq ($(RELEASE),1.2)
REPAIR_DATABASE ?= $(LAST_REPAIR)
REPAIR_CHECK ?= $(BUILD)/repair_check
else
REPAIR_DATABASE ?= $(ECO)/layout/4_slew.odb
REPAIR_CHECK ?= $(ECO)/repair_check
endif
repair_check = python3 scripts/repair_check.py --reports $(1) --config $(CONFIG) --out $(2)

repair-check: $(MACRO_LEFS) $(CELL_LEF)
	@test -f $(REPAIR_DATABASE) || { echo "no database at $(REPAIR_DATABASE)"; false; }
	rm -rf $(REPAIR_CHECK) && mkdir -p $(REPAIR_CHECK)
	export DATABASE=$(REPAIR_DATABASE) DEF=$(REPAIR_CHECK)/cittern_nav.def; \
	    $(call run_layout,flow/write_def.tcl,$(REPAIR_CHECK)/write_def.log)
	for corner in slow fast; do \
	    export CORNER=$$corner DEF=$(REPAIR_CHECK)/cittern_nav.def HANDOFF=$(REPAIR_CHECK); \
	    $(call run_extraction,flow/handoff_parasitics.tcl,$(REPAIR_CHECK)/parasitics_$$corner.log) || exit 1; \
	done
	for mode in func shift; do \
	    for corner in slow fast; do \
	        export MODE=$$mode CORNER=$$corner DATABASE=$(REPAIR_DATABASE) REPAIR_CHECK=$(REPAIR_CHECK); \
	        $(call run_open_timing,flow/repair_check.tcl,$(REPAIR_CHECK)/timing_$${mode}_$$corner.log) || exit 1; \
	    done; \
	done
	$(call repair_check,$(REPAIR_CHECK),$(REPAIR_CHECK)/repair_check.rpt)

# The judge must pass the common reports and a fanout over the limit only by an antenna diode,
# miss the slew alone on slew_over, the hold alone on hold_negative and the parasitics alone on
# unannotated, and refuse a missing session and a cut row as unreadable (exit status 2).
REPAIR_CASES := tests/cases/repair_check_bad

repair-check-fails:
	@mkdir -p $(BUILD)/repair_check_fails
	@for case in common:0: diode_fanout:0: slew_over:1:slew hold_negative:1:hold unannotated:1:parasitics missing_session:2: unparsed_line:2:; do \
	    name=$${case%%:*}; rest=$${case#*:}; expected=$${rest%%:*}; item=$${rest#*:}; \
	    log=$(BUILD)/repair_check_fails/$$name.log; \
	    $(call repair_check,$(REPAIR_CASES)/$$name,$(BUILD)/repair_check_fails/$$name.rpt) > $$log 2>&1; status=$$?; \
	    if [ $$status -ne $$expected ]; then \
	        cat $$log; echo "the repair check gave $$status on $$name, not $$expected"; exit 1; \
	    fi; \
	    if [ -n "$$item" ] && [ "$$(grep -c '  MISS  ' $$log)" != 1 -o -z "$$(grep "^$$item .*  MISS  " $$log)" ]; then \
	        cat $$log; echo "the repair check did not miss the $$item alone on $$name"; exit 1; \
	    fi; \
	    echo "$$name: exit $$status, as it must: $$(grep -E '^error|  MISS  |^result' $$log | head -1)"; \
	done

# A grade's design file is that of its patched sources, with every run of its bench at the grade's
# clocks.
design-file: $(BUILD)/design.json

$(BUILD)/design.json: $(SOURCE)/design.json FORCE
	$(call stage,$(SOURCE)/design.json scripts/grade_design.py,\
	    python3 scripts/grade_design.py --release $(SOURCE)/design.json --out $@ --table $(BUILD)/run_lists.rst)

$(LAYOUT)/layout_routed.png: $(LAYOUT_DATABASE) FORCE
	$(call stage,$(LAYOUT)/cittern_nav.def flow/picture.tcl,\
	    DEF=$(LAYOUT)/cittern_nav.def IMAGE=$@ $(call run_picture,flow/picture.tcl,$(LAYOUT)/picture.log))

picture-routed: $(LAYOUT)/layout_routed.png
	convert $< -resize 640x -colors 64 -set comment "generated by make picture-routed from the final DEF of release $(RELEASE)" \
	    doc/layout_routed.png

$(BUILD)/place/layout_placed.png: $(BUILD)/place/3_detail.odb FORCE
	$(call stage,$(BUILD)/place/cittern_nav.def flow/picture.tcl,\
	    DEF=$(BUILD)/place/cittern_nav.def IMAGE=$@ $(call run_picture,flow/picture.tcl,$(BUILD)/place/picture.log))

# The committed picture is scaled down from one drawn at 2 um a pixel, fine enough to show the
# standard cells, and keeps a note of where it comes from.
picture: $(BUILD)/place/layout_placed.png
	convert $< -resize 640x -colors 64 -set comment "generated by make picture from the placed DEF" doc/layout_placed.png

# Global route overflow over the placed cell density. CONGESTION_FROM names the folder that holds
# the database and congestion report of a global route, by default this build's own.
CONGESTION_FROM ?= $(BUILD)/route
CONGESTION_IMAGE ?= doc/congestion.png
CONGESTION_NOTE ?= generated by make picture-congestion from $(CONGESTION_FROM)

picture-congestion:
	@mkdir -p $(BUILD)/congestion
	export DATABASE=$(CONGESTION_FROM)/5_global.odb DEF=$(BUILD)/congestion/global.def; \
	    $(call run_layout,flow/write_def.tcl,$(BUILD)/congestion/write_def.log)
	python3 scripts/congestion_picture.py --def $(BUILD)/congestion/global.def --report $(CONGESTION_FROM)/congestion.rpt \
	    --lef $(filter-out %.tlef,$(STREAM_LEFS)) --out $(CONGESTION_IMAGE) --comment "$(CONGESTION_NOTE)"

# Views for the top level: the layout, its abstract, parasitics and a timing view of each mode for
# each corner, each view in a session of its own, the netlist with and without physical cells, the
# constraints of both modes and the lane report.
handoff: handoff-views lane-report

handoff-views: $(LAYOUT_GOAL)
	@mkdir -p $(HANDOFF)
	$(call run_layout,flow/abstract.tcl,$(HANDOFF)/abstract.log)
	rm -f $(HANDOFF)/cittern_nav_slow.spef $(HANDOFF)/cittern_nav_fast.spef
	export CORNER=slow DEF=$(LAYOUT)/cittern_nav.def; $(call run_extraction,flow/handoff_parasitics.tcl,$(HANDOFF)/parasitics_slow.log)
	export CORNER=fast DEF=$(LAYOUT)/cittern_nav.def; $(call run_extraction,flow/handoff_parasitics.tcl,$(HANDOFF)/parasitics_fast.log)
	export CORNER=slow MODE=func; $(call run_layout,flow/timing_view.tcl,$(HANDOFF)/timing_slow.log)
	export CORNER=fast MODE=func; $(call run_layout,flow/timing_view.tcl,$(HANDOFF)/timing_fast.log)
	export CORNER=slow MODE=shift; $(call run_layout,flow/timing_view.tcl,$(HANDOFF)/timing_shift_slow.log)
	export CORNER=fast MODE=shift; $(call run_layout,flow/timing_view.tcl,$(HANDOFF)/timing_shift_fast.log)
	export MODE=func; $(call run_layout,scripts/handoff_sdc.tcl,$(HANDOFF)/sdc_func.log)
	export MODE=shift; $(call run_layout,scripts/handoff_sdc.tcl,$(HANDOFF)/sdc_shift.log)
	cp $(LAYOUT)/cittern_nav.gds $(LAYOUT)/cittern_nav.v constraints/cittern_nav_common.sdc $(HANDOFF)/

# capture flops and Gray buses from the hand-off parasitics, one corner in each session
lane_report = python3 scripts/lane_report.py --limits scripts/targets.toml --reports $(1) --out $(2)

lane-report: handoff-views
	rm -f $(HANDOFF)/lane_slow.rpt $(HANDOFF)/lane_fast.rpt
	export CORNER=slow; $(call run_layout,scripts/lane_report.tcl,$(HANDOFF)/lane_slow.log)
	export CORNER=fast; $(call run_layout,scripts/lane_report.tcl,$(HANDOFF)/lane_fast.log)
	$(call lane_report,$(HANDOFF),$(HANDOFF)/lane_report.rpt)

# The report must pass the common reports, refuse a missing flop, an unparsed line and a missing
# corner as unreadable (exit status 2), and miss a spread of 0.922 ns (exit status 1).
LANE_CASES := tests/cases/lane_report_bad

lane-report-fails:
	@mkdir -p $(BUILD)/lane_report_fails
	@for case in common:0 missing_flop:2 unparsed_line:2 missing_corner:2 lane_spread:1; do \
	    name=$${case%:*}; expected=$${case#*:}; \
	    $(call lane_report,$(LANE_CASES)/$$name,$(BUILD)/lane_report_fails/$$name.rpt) > $(BUILD)/lane_report_fails/$$name.log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne $$expected ]; then \
	        cat $(BUILD)/lane_report_fails/$$name.log; echo "the lane report gave $$status on $$name, not $$expected"; exit 1; \
	    fi; \
	    echo "$$name: exit $$status, as it must: $$(grep -E 'error|MISS' $(BUILD)/lane_report_fails/$$name.log $(BUILD)/lane_report_fails/$$name.rpt 2>/dev/null | head -1)"; \
	done

# Each view is read back once: the GDS for its merged cells and pins, the abstract against the
# netlist's ports and routed to from a small top level, the netlists, SPEF and constraints by the
# router, and a few port arcs of each mode's timing view, timed as the top level reads it, against
# the block's own timing from the database with that mode's constraints and the same SPEF.
HANDOFF_RUN ?= the layout in $(LAYOUT)

handoff-check:
	@for view in cittern_nav.gds cittern_nav.lef cittern_nav.v cittern_nav_physical.v cittern_nav_slow.lib \
	    cittern_nav_fast.lib cittern_nav_shift_slow.lib cittern_nav_shift_fast.lib cittern_nav_slow.spef \
	    cittern_nav_fast.spef cittern_nav_func.sdc cittern_nav_shift.sdc cittern_nav_common.sdc lane_report.rpt; do \
	    test -f $(HANDOFF)/$$view || { echo "no $$view in $(HANDOFF)"; exit 1; }; \
	done
	@rm -rf $(HANDOFF)/check && mkdir -p $(HANDOFF)/check
	$(call run_layout,scripts/handoff_physical.tcl,$(HANDOFF)/check/physical.log)
	$(call run_layout,scripts/handoff_abstract.tcl,$(HANDOFF)/check/abstract.log)
	for mode in func shift; do \
	    for corner in slow fast; do \
	        for source in database netlist view; do \
	            export MODE=$$mode CORNER=$$corner SOURCE=$$source; \
	            $(call run_layout,scripts/handoff_check.tcl,$(HANDOFF)/check/$${source}_$${mode}_$$corner.log) || exit 1; \
	        done; \
	    done; \
	done
	python3 scripts/check_gds.py $(HANDOFF)/cittern_nav.gds --top cittern_nav $(foreach macro,$(SRAMS),--macro $(macro))
	python3 scripts/handoff_check.py --handoff $(HANDOFF) --lef $(HANDOFF)/cittern_nav.lef \
	    --netlist $(HANDOFF)/cittern_nav.v --run "$(HANDOFF_RUN)" > $(HANDOFF)/check/handoff_check.rpt; \
	    status=$$?; cat $(HANDOFF)/check/handoff_check.rpt; exit $$status

# the pin map of the integration notes, from the abstract
pin-map:
	@test -f $(HANDOFF)/cittern_nav.lef || { echo "no abstract at $(HANDOFF)/cittern_nav.lef"; false; }
	python3 scripts/pin_map.py $(HANDOFF)/cittern_nav.lef \
	    --note "generated by make pin-map from the LEF abstract of $(HANDOFF_RUN)" > doc/pin_map.rst

# floorplan and scan rules on the placed design, or on release 1.2's layout
check-floorplan: $(LAYOUT_CHECKED)
	python3 scripts/check_floorplan.py --def $(LAYOUT_DEF) --settings flow/settings.tcl \
	    --chains $(LAYOUT_CHAINS) --floorplan $(BUILD)/floorplan/floorplan.rpt

# The check must refuse a floorplan that breaks its rules.
check-floorplan-fails:
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/cittern_nav.def --settings flow/settings.tcl \
	    --chains tests/cases/floorplan_bad/scan_chains.rpt --floorplan tests/cases/floorplan_bad/floorplan.rpt; then \
	    echo "the floorplan check passed a bad floorplan"; false; \
	else \
	    echo "the floorplan check refused the bad floorplan, as it must"; \
	fi

# the scan netlist of the layout against the RTL
equivalence: $(BUILD)/place/3_detail.odb $(MACRO_LIBS)
	rm -rf $(BUILD)/equivalence
	mkdir -p $(BUILD)/equivalence/in
	cp $(BUILD)/place/cittern_nav_equivalence.v $(SLOW_LIB) $(MACRO_LIBS) $(BUILD)/equivalence/in/
	cp -r $(BUILD)/synth/stages $(BUILD)/equivalence/in/stages
	$(call run_reference,$(BUILD)/equivalence/in/reference.v,$(BUILD)/equivalence/reference.log,$(BUILD)/synth/rtl/*.sv)
	sed -e 's|@THREADS@|$(THREADS)|' tools/equivalence.yaml > $(BUILD)/equivalence/job.yaml
	$(call run_equivalence,$(BUILD)/equivalence)

# The RTL of release 1.3, which has no clock gates, against release 2.3, the same function with
# them, in the functional mode with the reset held inactive. The netlist of release 2.3 is first
# proved equal to its own RTL under the same settings. Up to commit f387921 the same targets
# compared release 2.0 with release 2.1.
UNGATED_RTL := $(BUILD_ROOT)/$(FOLDER_1.3)/source/rtl
GATED_RTL := $(BUILD_ROOT)/$(FOLDER_2.3)/source/rtl

# Both clock pins of every macro are set aside. Release 2.3 ties clk1 low, and its macro gates take
# the clk0 edges of deselected cycles away, so both differ at the black boxes by design. The gate's
# enable is then held to every selected edge by make macro-gate-proof.
RELEASES_ASIDE ?= clk1 clk0
RELEASES := $(BUILD)/equivalence_releases

# compare_releases(golden sources, synthesis folder, check folder, pins set aside)
compare_releases = rm -rf $(3) && mkdir -p $(3)/in && \
	cp $(SLOW_LIB) $(MACRO_LIBS) $(3)/in/ && cp -r $(2)/stages $(3)/in/stages && \
	$(call run_release_reference,$(3)/reference.v,$(3)/reference.log,$(1)) && \
	$(call set_pins_aside,$(4),$(3)/reference.v,$(3)/in/reference.v) && cp $(3)/reference.v.boxes $(3)/in/ && \
	$(call set_pins_aside,$(4),$(2)/cittern_nav.v,$(3)/in/cittern_nav.v) && \
	sed -e 's|@THREADS@|$(THREADS)|' tools/equivalence_releases.yaml > $(3)/job.yaml && \
	$(call run_equivalence,$(3))

equivalence-releases: $(MACRO_LIBS)
	$(MAKE) RELEASE=1.3 eco-source
	$(MAKE) RELEASE=2.3 eco-source
	rm -rf $(RELEASES)/synth && mkdir -p $(RELEASES)/synth/rtl
	cp $(GATED_RTL)/*.sv $(RELEASES)/synth/rtl/
	$(call run_synthesis,$(RELEASES)/synth,flat)
	$(call compare_releases,$(RELEASES)/synth/rtl/*.sv,$(RELEASES)/synth,$(RELEASES)/synthesis,) \
	    || { grep Verdict $(RELEASES)/synthesis/equivalence.log; false; }
	$(call compare_releases,$(UNGATED_RTL)/*.sv,$(RELEASES)/synth,$(RELEASES)/releases,$(RELEASES_ASIDE)) \
	    || { grep -E 'Verdict|points that differ' $(RELEASES)/releases/equivalence.log; false; }
	grep Verdict $(RELEASES)/releases/equivalence.log

# The same comparison must find a difference in a release 2.3 whose wrappers select port 1, which
# no start state of release 1.3 shows.
RELEASES_FAULT_ASIDE := $(RELEASES_ASIDE)

equivalence-releases-fails: $(MACRO_LIBS)
	$(MAKE) RELEASE=1.3 eco-source
	$(MAKE) RELEASE=2.3 eco-source
	rm -rf $(RELEASES)/faulty_synth && mkdir -p $(RELEASES)/faulty_synth/rtl
	cp $(GATED_RTL)/*.sv $(RELEASES)/faulty_synth/rtl/
	sed -i "s/\.csb1   (1'b1),/.csb1   (1'b0),/" $(RELEASES)/faulty_synth/rtl/sram_512x32.sv
	! cmp -s $(GATED_RTL)/sram_512x32.sv $(RELEASES)/faulty_synth/rtl/sram_512x32.sv
	$(call run_synthesis,$(RELEASES)/faulty_synth,flat)
	@$(call compare_releases,$(UNGATED_RTL)/*.sv,$(RELEASES)/faulty_synth,$(RELEASES)/faulty,$(RELEASES_FAULT_ASIDE)); status=$$?; \
	grep -E 'Verdict|points that differ' $(RELEASES)/faulty/equivalence.log; \
	if [ $$status -ne 1 ]; then echo "the release comparison ended with exit $$status, not a difference, on a copy that selects port 1"; false; fi
	@echo "the release comparison found the copy that selects port 1 different, as it must"

# At every rising edge of the core clock at which csb0 is low, the gate must pass the edge to the
# macro's clk0. The proof takes each wrapper of release 2.3's sources with a latch model of the gate
# cell, and the listing holds all eight macros of the design to those two wrappers and their gates.
MACRO_GATES := $(BUILD)/macro_gates
MACRO_WRAPPERS := sram_512x32 sram_256x32

# macro_gate_listing(sources, output name)
macro_gate_listing = yosys -q -l $(2).log -p "read_liberty -lib $(SLOW_LIB) $(MACRO_LIBS); \
	read_slang --ignore-assertions --keep-hierarchy --top cittern_nav $(1)/*.sv; hierarchy -top cittern_nav; \
	write_json $(2).json" > /dev/null && python3 scripts/macro_gates.py $(2).json > $(2).rpt

# macro_gate_proof(sources, proof folder, wrapper)
macro_gate_proof = (cd tb/formal && MACRO_GATE_RTL=$(abspath $(1)) sby -f -d $(abspath $(2)) macro_gate.sby $(3) > $(abspath $(2)).log 2>&1)

macro-gate-proof: $(MACRO_LIBS)
	$(MAKE) RELEASE=2.3 eco-source
	@rm -rf $(MACRO_GATES)/proof && mkdir -p $(MACRO_GATES)/proof
	@$(call macro_gate_listing,$(GATED_RTL),$(MACRO_GATES)/proof/instances) \
	    || { cat $(MACRO_GATES)/proof/instances.rpt; tail -5 $(MACRO_GATES)/proof/instances.log; false; }
	@cat $(MACRO_GATES)/proof/instances.rpt
	@for wrapper in $(MACRO_WRAPPERS); do \
	    $(call macro_gate_proof,$(GATED_RTL),$(MACRO_GATES)/proof/$$wrapper,$$wrapper) \
	        || { tail -5 $(MACRO_GATES)/proof/$$wrapper.log; echo "the macro gate proof of $$wrapper failed"; exit 1; }; \
	    echo "the macro gate proof of $$wrapper passed"; \
	done

# The proof must fail on a copy whose gates open for writes alone, so that their enable drops the
# read cycles, and the listing on a copy whose sram_256x32 clocks its macro from clk. Each must fail
# on the fault and not for any other reason.
MACRO_GATE_FAULTS := $(MACRO_GATES)/faulty

macro-gate-proof-fails: $(MACRO_LIBS)
	$(MAKE) RELEASE=2.3 eco-source
	@rm -rf $(MACRO_GATE_FAULTS) && mkdir -p $(MACRO_GATE_FAULTS)/writes_only $(MACRO_GATE_FAULTS)/free_clock
	@cp $(GATED_RTL)/*.sv $(MACRO_GATE_FAULTS)/writes_only/
	@cp $(GATED_RTL)/*.sv $(MACRO_GATE_FAULTS)/free_clock/
	@for wrapper in $(MACRO_WRAPPERS); do \
	    sed -i 's/\.enable      (enable),/.enable      (enable \&\& write),/' $(MACRO_GATE_FAULTS)/writes_only/$$wrapper.sv; \
	    ! cmp -s $(GATED_RTL)/$$wrapper.sv $(MACRO_GATE_FAULTS)/writes_only/$$wrapper.sv || { echo "$$wrapper was not changed"; exit 1; }; \
	done
	@sed -i 's/\.clk0   (macro_clock),/.clk0   (clk),/' $(MACRO_GATE_FAULTS)/free_clock/sram_256x32.sv
	@! cmp -s $(GATED_RTL)/sram_256x32.sv $(MACRO_GATE_FAULTS)/free_clock/sram_256x32.sv || { echo "sram_256x32 was not changed"; false; }
	@for wrapper in $(MACRO_WRAPPERS); do \
	    log=$(MACRO_GATE_FAULTS)/$$wrapper.log; \
	    if $(call macro_gate_proof,$(MACRO_GATE_FAULTS)/writes_only,$(MACRO_GATE_FAULTS)/$$wrapper,$$wrapper); then \
	        echo "the macro gate proof passed $$wrapper with its gate open for writes alone"; exit 1; \
	    elif grep -q 'DONE (FAIL, rc=2)' $$log && grep -q 'failed assertion macro_gate_proof' $$log; then \
	        echo "the macro gate proof refused $$wrapper with its gate open for writes alone, as it must: $$(grep -o 'failed assertion.*' $$log)"; \
	    else \
	        tail -5 $$log; echo "the macro gate proof of $$wrapper did not run"; exit 1; \
	    fi; \
	done
	@if $(call macro_gate_listing,$(MACRO_GATE_FAULTS)/free_clock,$(MACRO_GATE_FAULTS)/instances); then \
	    echo "the macro listing passed a sram_256x32 that clocks its macro from clk"; false; \
	elif grep -q '^error: u_filter.state_memory: clk0 of the macro is not the output of macro_gate$$' $(MACRO_GATE_FAULTS)/instances.rpt; then \
	    echo "the macro listing refused the copy, as it must: $$(grep '^error' $(MACRO_GATE_FAULTS)/instances.rpt)"; \
	else \
	    cat $(MACRO_GATE_FAULTS)/instances.rpt; tail -5 $(MACRO_GATE_FAULTS)/instances.log; echo "the macro listing did not run"; false; \
	fi

early: $(BUILD)/place/3_detail.odb $(if $(GRADE),$(BUILD)/design.json,$(if $(PATCHED),$(SOURCE)/design.json))
	signoff run $(CONFIG) -D build=$(BUILD_ROOT) --early $(BUILD)/place/cittern_nav.def --out $(BUILD)/signoff/early

# lock, design.json and every bench run, as the sign-off command judges them, for release 1.1, whose
# RTL the patches start from, and for the patched sources of releases 1.3 and 2.3, whose patches
# must still apply. Up to commit f387921 the same target ran releases 1.1, 1.2, 2.0 and 2.1.
function:
	$(MAKE) RELEASE=1.3 eco-source
	$(MAKE) RELEASE=2.3 design-file
	signoff run signoff/cittern_nav.toml -D build=$(BUILD_ROOT) --only $(BASE_FUNCTION_CHECKS) -j $(THREADS) \
	    --out $(BUILD_ROOT)/signoff/function
	signoff run $(CONFIG_1.3) -D build=$(BUILD_ROOT) --only $(FUNCTION_CHECKS) -j $(THREADS) \
	    --out $(BUILD_ROOT)/signoff/function_fixes
	signoff run $(CONFIG_2.3) -D build=$(BUILD_ROOT) --only $(GRADE_FUNCTION_CHECKS) -j $(THREADS) \
	    --out $(BUILD_ROOT)/signoff/function_90mhz_fixes

BASE_FUNCTION_CHECKS ?= lock,design,bench
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
GRADE_FUNCTION_CHECKS ?= lock,design,bench

# no control output unknown after reset, in four states, on the RTL and the synthesized netlist
xcheck: $(XCHECK_NETLIST)
	@mkdir -p $(BUILD)/xcheck
	$(call run_xcheck,$(XCHECK_RTL),$(BUILD)/xcheck/rtl_$(RELEASE).log,) || { tail -5 $(BUILD)/xcheck/rtl_$(RELEASE).log; false; }
	$(call run_xcheck,$(XCHECK_NETLIST),$(BUILD)/xcheck/netlist_$(RELEASE).log,) || { tail -5 $(BUILD)/xcheck/netlist_$(RELEASE).log; false; }

# The same check must fail on the RTL when no reset is given.
xcheck-fails:
	@mkdir -p $(BUILD)/xcheck
	@if $(call run_xcheck,$(RTL_FILES),$(BUILD)/xcheck/no_reset.log,+no_reset); then \
	    echo "the reset check passed a run without reset"; false; \
	else \
	    echo "the reset check refused a run without reset, as it must"; \
	fi

# Runs that reach inside the design, which the sign-off bench may not: the carry run with the time tag
# preloaded, and two runs that switch the prediction bank under the check of the Ka acceleration step.
PROBE_RUNS := carry banks model

probes:
	@mkdir -p $(BUILD)/probes
	@for run in $(PROBE_RUNS); do \
	    log=$(BUILD)/probes/$$run.log; \
	    $(call run_probe,$$log,+test=$$run); status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "probe run $$run passed: $$(grep '^ACCEL STEP' $$log)"; \
	    else \
	        grep -E 'error|FAIL' $$log | head -10; echo "probe run $$run failed"; exit 1; \
	    fi; \
	done
	@grep -q '^ACCEL STEP reads [1-9]' $(BUILD)/probes/banks.log || { echo "the banks run read no acceleration step"; false; }

# The proof that the filter reads the Ka acceleration step only where the register's load condition
# leaves it unchanged. The same check in every cycle must fail, since the two values do differ.
proofs:
	@rm -rf $(BUILD)/formal && mkdir -p $(BUILD)/formal
	@cd tb/formal && sby -f -d $(BUILD)/formal/prove accel_step.sby prove > $(BUILD)/formal/prove.log 2>&1 \
	    || { tail -5 $(BUILD)/formal/prove.log; echo "the acceleration step proof failed"; false; }
	@echo "the acceleration step proof passed"
	@if (cd tb/formal && sby -f -d $(BUILD)/formal/every_cycle accel_step.sby every_cycle > $(BUILD)/formal/every_cycle.log 2>&1); then \
	    echo "the check in every cycle passed, so the proof shows nothing"; false; \
	else \
	    echo "the check in every cycle failed, as it must: $$(grep -o 'failed assertion.*' $(BUILD)/formal/every_cycle.log)"; \
	fi

# The mutants that survive the sign-off check of release 2.3, each answered on release 2.3's
# patched sources whatever RELEASE names.
RELEASE_23_SOURCE := $(BUILD_ROOT)/$(FOLDER_2.3)/source
SURVIVORS := $(BUILD_ROOT)/survivors
survivor_files = $(foreach file,$(RTL_FILES),$(1)/$(notdir $(file)))
SURVIVOR_BENCH = $(foreach file,$(BENCH_FILES),$(RELEASE_23_SOURCE)/tb/$(notdir $(file)))
SURVIVOR_CLOCKS := +period_ns=11.111 +ka_ns=13.888 +x_ns=13.888

survivors: survivor-tag survivor-proofs

# Bit 27 of the Ka tag_at_dump cleared at a tick of the prediction gate without a dump. The carry run
# with loads after Ka dumps must pass on release 2.3 with at least one load in the cycle after a dump,
# and fail on a copy with the mutant.
TAG_MUTANT := s/^      tag_at_dump <= time_tag;/&\n    end else if (BAND == 0) begin\n      tag_at_dump[27] <= 1'b0;/

survivor-tag:
	$(MAKE) RELEASE=2.3 eco-source
	rm -rf $(SURVIVORS)/tag && mkdir -p $(SURVIVORS)/tag/rtl
	cp $(RELEASE_23_SOURCE)/rtl/*.sv $(SURVIVORS)/tag/rtl/
	sed -i "$(TAG_MUTANT)" $(SURVIVORS)/tag/rtl/observables.sv
	! cmp -s $(RELEASE_23_SOURCE)/rtl/observables.sv $(SURVIVORS)/tag/rtl/observables.sv
	@log=$(SURVIVORS)/tag/release.log; \
	$(call run_tag_probe,$(call survivor_files,$(RELEASE_23_SOURCE)/rtl),$(SURVIVOR_BENCH),$$log,$(SURVIVOR_CLOCKS)); \
	if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log && grep -q '^TAG HOLD .* dump [1-9]' $$log; then \
	    echo "the tag probe passed release 2.3: $$(grep '^TAG HOLD' $$log)"; \
	else \
	    grep -E 'error|FAIL|TAG HOLD' $$log | head -10; echo "the tag probe failed release 2.3 or placed no load after a dump"; exit 1; \
	fi
	@log=$(SURVIVORS)/tag/mutant.log; \
	$(call run_tag_probe,$(call survivor_files,$(SURVIVORS)/tag/rtl),$(SURVIVOR_BENCH),$$log,$(SURVIVOR_CLOCKS)); \
	if grep -q '^BENCH FAIL' $$log && grep -q 'error: Ka record [0-9]*: time_tag' $$log; then \
	    echo "the tag probe refused the mutant, as it must: $$(grep -m1 'error: Ka record' $$log)"; \
	else \
	    tail -5 $$log; echo "the tag probe did not refuse the mutant by its Ka time tags"; exit 1; \
	fi

# The history copy's reads and the read flag of sram_256x32, each proved to leave every word that the
# filter takes from its read register unchanged (tb/formal/read_register.sby). Each proof also runs on
# a fault that drops a read, and must fail there.
PROOF_FILES := fp32_fma fp32_to_int nav_filter_sequencer sram_256x32 sram_512x32 nav_filter

survivor-proofs:
	$(MAKE) RELEASE=2.3 eco-source
	rm -rf $(SURVIVORS)/proofs && mkdir -p $(SURVIVORS)/proofs/rtl
	cp tb/formal/read_register.sby tb/formal/read_register_proof.sv tb/formal/formal_models.sv $(SURVIVORS)/proofs/
	cp $(foreach name,$(PROOF_FILES),$(RELEASE_23_SOURCE)/rtl/$(name).sv) $(SURVIVORS)/proofs/rtl/
	@cd $(SURVIVORS)/proofs && for task in history read_flag; do \
	    start=$$(date +%s); sby -f read_register.sby $$task > $$task.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ]; then tail -5 $$task.log; echo "the $$task proof did not pass (exit $$status)"; exit 1; fi; \
	    echo "the $$task mutant leaves every read word unchanged, proved in $$(( $$(date +%s) - start )) s"; \
	done
	@cd $(SURVIVORS)/proofs && for task in history_fails read_flag_fails; do \
	    sby -f read_register.sby $$task > $$task.log 2>&1; status=$$?; \
	    if [ $$status -ne 2 ]; then tail -5 $$task.log; echo "the $$task proof ended with exit $$status, not a failure"; exit 1; fi; \
	    echo "the $$task proof failed, as it must: $$(grep -o 'failed assertion.*' $$task.log | head -1)"; \
	done

# The held half of release 1.3 cleared in the lane_break cycle itself, one cycle early. The held half
# run must pass on release 1.3's patched sources and fail on a copy with that fault by its NCO word.
RELEASE_13_SOURCE := $(BUILD_ROOT)/$(FOLDER_1.3)/source
HELD_HALF := $(BUILD_ROOT)/held_half
HELD_HALF_FAULT := s/|| break_delayed) begin/|| lane_break) begin/
held_half_bench = $(foreach file,$(BENCH_FILES),$(1)/tb/$(notdir $(file)))
HELD_HALF_RUN := +test=held_half +period_ns=13.333

held-half-fails:
	$(MAKE) RELEASE=1.3 eco-source
	rm -rf $(HELD_HALF) && mkdir -p $(HELD_HALF)/fault
	cp -r $(RELEASE_13_SOURCE)/rtl $(RELEASE_13_SOURCE)/tb $(HELD_HALF)/fault/
	sed -i "$(HELD_HALF_FAULT)" $(HELD_HALF)/fault/rtl/channel.sv
	! cmp -s $(RELEASE_13_SOURCE)/rtl/channel.sv $(HELD_HALF)/fault/rtl/channel.sv
	@log=$(HELD_HALF)/release.log; \
	$(call run_bench,$(call survivor_files,$(RELEASE_13_SOURCE)/rtl),$(call held_half_bench,$(RELEASE_13_SOURCE)),$$log,$(HELD_HALF_RUN)); \
	if grep -q '^BENCH PASS' $$log && ! grep -qE 'BENCH FAIL| error:' $$log; then \
	    echo "the held half run passed release 1.3"; \
	else \
	    grep -E ' error:|BENCH' $$log | head -5; echo "the held half run failed release 1.3"; exit 1; \
	fi
	@log=$(HELD_HALF)/fault.log; \
	$(call run_bench,$(call survivor_files,$(HELD_HALF)/fault/rtl),$(call held_half_bench,$(HELD_HALF)/fault),$$log,$(HELD_HALF_RUN)); \
	if grep -q '^BENCH FAIL' $$log && grep -q 'error: [A-Za-z]* NCO word after a short lane cycle' $$log; then \
	    echo "the held half run refused the early clear, as it must: $$(grep -c 'NCO word after a short' $$log) steps, first $$(grep -m1 -o 'NCO word after.*' $$log)"; \
	else \
	    tail -5 $$log; echo "the held half run did not refuse the early clear by its NCO word"; exit 1; \
	fi

# a pattern shifted through each chain of the placed netlist, or of release 1.2's layout, with the
# lengths of the chain report
chain_lengths = $(shell awk -v extra=$(1) '{n[$$1]++} END {n[0] += extra; for (i = 0; i < 10; i++) printf "+length%d=%d ", i, n[i]}' $(LAYOUT_CHAINS))

scan-shift: $(LAYOUT_CHECKED)
	@mkdir -p $(BUILD)/scan
	$(call run_scan,$(BUILD)/scan/shift_$(RELEASE).log,$(call chain_lengths,0)) || { tail -12 $(BUILD)/scan/shift_$(RELEASE).log; false; }

# The same simulation must refuse a chain one flop longer than it is.
scan-shift-fails: $(LAYOUT_CHECKED)
	@mkdir -p $(BUILD)/scan
	@if $(call run_scan,$(BUILD)/scan/wrong_length_$(RELEASE).log,$(call chain_lengths,1)); then \
	    echo "the scan simulation passed a wrong chain length"; false; \
	else \
	    echo "the scan simulation refused a wrong chain length, as it must"; \
	fi

# Power by class, by unit and by clock gate, from a sign-off run's power figures, its per-instance
# file and the final netlist. POWER_RUN names the sign-off folder, by default that of the release.
POWER_RUN ?= $(BUILD_ROOT)/signoff/$(notdir $(CONFIG:.toml=))
power_breakdown = python3 scripts/power_breakdown.py $(1) $(2) --limits $(CONFIG:.toml=.limits.toml)

power-breakdown:
	$(call power_breakdown,$(POWER_RUN),$(POWER_RUN)/layout/final.v) > $(BUILD)/power_breakdown.rst
	@echo "power by class, unit and clock gate of $(POWER_RUN) in $(BUILD)/power_breakdown.rst"

# The breakdown must refuse a per-instance file with a broken line (exit status 2).
power-breakdown-fails:
	@mkdir -p $(BUILD)/power_breakdown_fails
	@$(call power_breakdown,tests/cases/power_breakdown_bad,$(BUILD)/power_breakdown_fails/unread.v) \
	    > $(BUILD)/power_breakdown_fails/bad.log 2>&1; status=$$?; \
	if [ $$status -ne 2 ] || ! grep -q "instances.tsv:13: unparsed line" $(BUILD)/power_breakdown_fails/bad.log; then \
	    cat $(BUILD)/power_breakdown_fails/bad.log; echo "the power breakdown gave $$status on power_breakdown_bad, not 2"; exit 1; \
	fi; \
	echo "power_breakdown_bad: exit $$status, as it must: $$(cat $(BUILD)/power_breakdown_fails/bad.log)"

# No shift cycle may select a macro: every macro preloaded, every chain shifted with scan_en high,
# and every word read back.
macro-shift: $(LAYOUT_CHECKED)
	@mkdir -p $(BUILD)/scan
	$(call run_macro_shift,$(LAYOUT_NETLIST),$(BUILD)/scan/macro_shift_$(RELEASE).log,) \
	    || { grep -E '^(macro|csb0|MACRO)' $(BUILD)/scan/macro_shift_$(RELEASE).log | tail -12; false; }

# Release 1.3 selects the macros in shift, as releases 1.1 and 2.0 do, so the same run must fail on
# its placed netlist with words changed, and not for any other reason.
MACRO_SHIFT_BAD := $(BUILD_ROOT)/$(FOLDER_1.3)/place/cittern_nav.v

macro-shift-fails:
	@mkdir -p $(BUILD)/scan
	@test -f $(MACRO_SHIFT_BAD) || { echo "no placed netlist of release 1.3 at $(MACRO_SHIFT_BAD)"; false; }
	@log=$(BUILD)/scan/macro_shift_release_1.3.log; \
	if $(call run_macro_shift,$(MACRO_SHIFT_BAD),$$log,); then \
	    echo "the macro shift probe passed release 1.3, which selects the macros in shift"; false; \
	elif grep -q '^MACRO SHIFT FAIL: [1-9][0-9]* shift cycles, [1-9]' $$log; then \
	    echo "the macro shift probe refused release 1.3, as it must: $$(grep '^MACRO SHIFT' $$log)"; \
	else \
	    tail -5 $$log; echo "the macro shift probe did not run on release 1.3"; false; \
	fi

# The whole sign-off from a clean build: releases 1.3 and 2.3 from synthesis to GDS, the sign-off
# command on both layouts, the project's own checks on both, and the views for the top level from
# release 2.3. The sign-off runs go one after the other, since two side by side took more memory
# than this machine's 47 GB. They apply the release bars, which count each configuration's own
# bench alone and leave nothing open. The misses are the next work. The earlier releases keep their
# configurations and builds (RELEASE=1.1, 1.2, 2.0 and 2.1), and the same target signed off
# releases 1.1, 1.2 and 2.1 up to commit f387921.
LAYOUT_CHECKS := check-floorplan xcheck scan-shift scan-shift-fails targets lane-report

signoff:
	$(MAKE) RELEASE=1.3 clean
	$(MAKE) RELEASE=2.3 clean
	$(MAKE) RELEASE=1.3 final
	$(MAKE) RELEASE=2.3 final design-file
	signoff run $(CONFIG_1.3) -D build=$(BUILD_ROOT) -j $(THREADS) --release --out $(BUILD_ROOT)/signoff/cittern_nav_fixes; status=$$?; \
	signoff run $(CONFIG_2.3) -D build=$(BUILD_ROOT) -j $(THREADS) --release --out $(BUILD_ROOT)/signoff/cittern_nav_90mhz_fixes || status=1; \
	$(MAKE) RELEASE=1.3 $(LAYOUT_CHECKS) || status=1; \
	$(MAKE) RELEASE=2.3 $(LAYOUT_CHECKS) macro-shift macro-shift-fails path-classes path-classes-routed handoff-check || status=1; \
	$(MAKE) RELEASE=2.3 xcheck-fails probes proofs targets-fails lane-report-fails repair-check-fails check-floorplan-fails \
	    equivalence-releases equivalence-releases-fails macro-gate-proof macro-gate-proof-fails survivors held-half-fails || status=1; \
	exit $$status

# Release 2.3 is placed in CI, with its checks, the early sign-off, the equivalence proof, the
# comparison with release 1.3 and the proof of the macro gates. Release 1.3 is laid out only by
# make signoff.
ci:
	$(MAKE) RELEASE=2.3 place check-floorplan check-floorplan-fails targets-fails lane-report-fails repair-check-fails \
	    equivalence early xcheck xcheck-fails scan-shift scan-shift-fails macro-shift probes proofs macro-gate-proof \
	    macro-gate-proof-fails equivalence-releases equivalence-releases-fails held-half-fails

test: function ci

clean:
	rm -rf $(BUILD)/design.json* $(BUILD)/source $(BUILD)/kit $(BUILD)/synth $(BUILD)/synth_units $(BUILD)/floorplan $(BUILD)/place $(BUILD)/equivalence \
	    $(BUILD)/cts $(BUILD)/route $(BUILD)/eco $(BUILD)/final $(ECO)

FORCE:
