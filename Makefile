# Stilt-SFB: synthesis and layout of the carrier group and the top

BUILD := build
THREADS := 4
ROUTE_THREADS := 8
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
SLOW_CELL_LIB := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SLOW := _slow_1p08V_125C.lib
comma := ,
space := $(subst x,,x x)

include tools/tools.mk

# RTL as the design descriptions list it
design_files = $(if $(wildcard $(1)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))
GROUP_RTL ?= $(call design_files,designs/carrier_group.json)
TOP_RTL ?= $(call design_files,design.json)

GROUP_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
TOP_MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
GROUP_VIEWS := $(foreach corner,$(CORNERS),$(foreach mode,_ _shift_,$(BUILD)/carrier_group/carrier_group$(mode)$(corner).lib))

.PHONY: all synth-group place-group route-group abstract-group synth-top place-top route-top images scan-sim-group scan-sim-top \
    ci-flow equivalence check-floorplan check-floorplan-wrong hold-kinds check-abstract-wrong FORCE
all: place-top images

# A stamp holds the checksums of a step's inputs and is rewritten only when
# one of them changes, so steps follow content, not dates
define update_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
$(BUILD)/%/stamps/synth: constraints/%_func.sdc constraints/%.sdc tools/synth.tcl FORCE
	$(update_stamp)

$(BUILD)/carrier_group/stamps/synth: $(GROUP_RTL)
$(BUILD)/sfb_top/stamps/synth: $(TOP_RTL)

$(BUILD)/carrier_group/synth.v: $(BUILD)/carrier_group/stamps/synth
	@test -n "$(GROUP_RTL)" || { echo "no RTL files for carrier_group"; exit 1; }
	@mkdir -p $(@D)/logs
	cat constraints/carrier_group_func.sdc constraints/carrier_group.sdc > $(@D)/synth.sdc
	$(call run_synthesis,carrier_group,carrier_group,$(GROUP_RTL),,$(foreach m,$(GROUP_MACROS),$(SRAM)/lib/$(m)$(SLOW)))

$(BUILD)/sfb_top/synth.v: $(BUILD)/sfb_top/stamps/synth
	@test -n "$(TOP_RTL)" || { echo "no RTL files for sfb_top"; exit 1; }
	@mkdir -p $(@D)/logs
	cat constraints/sfb_top_func.sdc constraints/sfb_top.sdc > $(@D)/synth.sdc
	$(call run_synthesis,sfb_top,sfb_top,$(TOP_RTL),carrier_group,$(foreach m,$(TOP_MACROS),$(SRAM)/lib/$(m)$(SLOW)))

# Layout, one checkpoint per stage: both levels through global placement,
# the group on to its routed and finished database
STAGES := floorplan:1_floorplan scan_swap:2_scan macros:3_macros pins:4_pins power_grid:5_power_grid global_place:6_place
ROUTE_STAGES := clock_tree:7_cts global_route:8_grt detailed_route:9_route finish:10_final
level_stages_carrier_group := $(STAGES) $(ROUTE_STAGES)
level_stages_sfb_top := $(STAGES) clock_trunk:7_cts $(filter-out clock_tree:%,$(ROUTE_STAGES))
FLOW_COMMON := flow/load.tcl flow/kit.tcl flow/report_stage.tcl $(LAYOUT_HOOKS)

mode_constraints = $(foreach mode,func shift,constraints/$(1)_$(mode).sdc) constraints/$(1).sdc
stage_extra_floorplan = $(if $(filter carrier_group,$(1)),flow/sfb_top.tcl)
stage_extra_power_grid = $(wildcard flow/power_grid_*.tcl)
stage_extra_global_place = constraints/$(1)_func.sdc constraints/$(1).sdc flow/scan_common.tcl flow/scan_stitch.tcl flow/scan_stitch_top.tcl flow/fanout_trees.tcl
stage_extra_clock_tree = $(call mode_constraints,$(1))
stage_extra_clock_trunk = $(call mode_constraints,$(1))
stage_extra_global_route = $(call mode_constraints,$(1))
stage_extra_detailed_route = $(call mode_constraints,$(1))
stage_extra_finish = $(call mode_constraints,$(1)) flow/decap_fill.tcl
stage_threads_detailed_route = $(ROUTE_THREADS)
level_extra_sfb_top = $(BUILD)/carrier_group/carrier_group.lef $(GROUP_VIEWS)

# $(1) level, $(2) script, $(3) checkpoint, $(4) previous step's output
define stage_rules
$(BUILD)/$(1)/stamps/$(3): $(4) flow/$(2).tcl flow/$(1).tcl $(FLOW_COMMON) $(call stage_extra_$(2),$(1)) $(level_extra_$(1)) FORCE
	$$(update_stamp)

$(BUILD)/$(1)/$(3).odb: $(BUILD)/$(1)/stamps/$(3)
	@mkdir -p $(BUILD)/$(1)/logs
	$$(call run_layout,$(1),$(2),$(3),,$(stage_threads_$(2)))
	@echo "$(1): $(3) done"
endef

define level_rules
$(eval previous := $(BUILD)/$(1)/synth.v)
$(foreach stage,$(level_stages_$(1)),\
  $(eval $(call stage_rules,$(1),$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(previous)))\
  $(eval previous := $(BUILD)/$(1)/$(word 2,$(subst :, ,$(stage))).odb))
endef
$(foreach level,carrier_group sfb_top,$(eval $(call level_rules,$(level))))

# The finished database, DEF and netlist of a level come with its last stage
$(BUILD)/%/final.odb $(BUILD)/%/final.def $(BUILD)/%/final.v: $(BUILD)/%/10_final.odb ;

# GDS of a finished level, its cells', memories' and groups' layouts merged
# in by KLayout. The merge stamps every structure with the time of writing,
# so the merged file is rewritten with zero times (scripts/gds_without_times.py)
# and a rebuild of the same layout gives the same bytes.
KIT_LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
gds_lef_carrier_group := $(foreach m,$(GROUP_MACROS),$(SRAM)/lef/$(m).lef)
gds_lef_sfb_top := $(foreach m,$(TOP_MACROS),$(SRAM)/lef/$(m).lef) $(BUILD)/carrier_group/carrier_group.lef
gds_layouts_carrier_group := $(foreach m,$(GROUP_MACROS),$(SRAM)/gds/$(m).gds)
gds_layouts_sfb_top := $(foreach m,$(TOP_MACROS),$(SRAM)/gds/$(m).gds) $(BUILD)/carrier_group/final.gds

# $(1) DEF, $(2) merged GDS, $(3) abstracts, $(4) layouts, $(5) log
define merge_gds
	$(PYTHON_EXE) scripts/gds_merge.py $(1) $(2) $(KIT_LAYER_MAP) \
	    --lef $(TECH_LEF) $(PLATFORM)/lef/sg13g2_stdcell.lef $(3) \
	    --gds $(CELL_GDS) $(4) \
	    > $(5) 2>&1 || { tail -5 $(5); exit 1; }
	grep "^gds_merge" $(5)
endef

# $(1) the level's build folder, $(2) abstracts, $(3) layouts
define merge_gds_without_times
	$(call merge_gds,$(1)/final.def,$(1)/merged.gds,$(2),$(3),$(1)/logs/gds.log)
	$(PYTHON_EXE) scripts/gds_without_times.py $(1)/merged.gds $(1)/final.gds \
	    > $(1)/logs/gds_times.log 2>&1 || { tail -5 $(1)/logs/gds_times.log; rm -f $(1)/final.gds; exit 1; }
	rm $(1)/merged.gds
	grep "^gds_without_times" $(1)/logs/gds_times.log
endef

define gds_rule
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/10_final.odb scripts/gds_merge.py scripts/gds_without_times.py $(filter $(BUILD)/%,$(gds_layouts_$(1)))
	$$(call merge_gds_without_times,$(BUILD)/$(1),$(gds_lef_$(1)),$(gds_layouts_$(1)))
endef
$(foreach level,carrier_group sfb_top,$(eval $(call gds_rule,$(level))))

# Merged GDS files that the antenna decks and the times check read: the
# base build folders, or $(BUILD)/eco1 for the eco1 ECO's
GDS_FROM ?= $(BUILD)

# Abstract, parasitics and timing views of a finished level. One session
# writes the LEF and the SPEF of every corner; each timing view has a
# session of its own, one corner and one mode. The functional views keep
# their old names, which the top's layout and sign-off read, and the others
# carry their mode. The top's views read the groups' views of their mode.
VIEW_MODES := func shift
view_mode_suffix = $(if $(filter func,$(1)),,_$(1))
mode_views = $(foreach corner,$(CORNERS),$(BUILD)/$(1)/$(1)$(call view_mode_suffix,$(2))_$(corner).lib)
level_views = $(foreach mode,$(VIEW_MODES),$(call mode_views,$(1),$(mode)))
level_parasitics = $(foreach corner,$(CORNERS),$(BUILD)/$(1)/$(1)_$(corner).spef)
view_blocks_sfb_top = $(call mode_views,carrier_group,$(1))

# $(1) level
define abstract_rules
$(BUILD)/$(1)/stamps/abstract: $(BUILD)/$(1)/10_final.odb flow/abstract.tcl flow/abstract_antennas.tcl scripts/check_abstract_antennas.tcl \
    flow/$(1).tcl $(FLOW_COMMON) FORCE \
    | $(level_extra_$(1))
	$$(update_stamp)

$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/stamps/abstract
	$$(call run_layout,$(1),abstract,abstract)
	grep "^check_abstract_antennas" $(BUILD)/$(1)/logs/abstract.log

$(call level_parasitics,$(1)): $(BUILD)/$(1)/$(1).lef ;
endef

# $(1) level, $(2) mode, $(3) corner
define view_rule
$(BUILD)/$(1)/$(1)$(call view_mode_suffix,$(2))_$(3).lib: $(BUILD)/$(1)/stamps/views_$(2)
	$$(call run_layout,$(1),timing_view,view_$(2)_$(3),FLOW_CORNER=$(3) FLOW_MODE=$(2))
endef

# $(1) level, $(2) mode
define mode_view_rules
$(BUILD)/$(1)/stamps/views_$(2): $(call level_parasitics,$(1)) flow/timing_view.tcl flow/kit.tcl flow/$(1).tcl \
    constraints/$(1)_$(2).sdc constraints/$(1).sdc $(call view_blocks_$(1),$(2)) FORCE
	$$(update_stamp)

$(foreach corner,$(CORNERS),$(eval $(call view_rule,$(1),$(2),$(corner))))
endef

$(foreach level,carrier_group sfb_top,$(eval $(call abstract_rules,$(level)))\
    $(foreach mode,$(VIEW_MODES),$(eval $(call mode_view_rules,$(level),$(mode)))))

# Capture views of a level. CAPTURE_BUILD holds the levels' build folders:
# $(BUILD) for the base layouts, or $(BUILD)/eco1 for the ECO's. The top's
# views read the group's capture views beside them. No layout stage reads
# these views.
CAPTURE_BUILD ?= $(BUILD)
capture_views = $(foreach corner,$(CORNERS),$(CAPTURE_BUILD)/$(1)/$(1)_capture_$(corner).lib)
capture_view_blocks_sfb_top = $(call capture_views,carrier_group)

# $(1) level, $(2) corner
define capture_view_rule
$(CAPTURE_BUILD)/$(1)/$(1)_capture_$(2).lib: $(CAPTURE_BUILD)/$(1)/stamps/views_capture
	@mkdir -p $(CAPTURE_BUILD)/$(1)/logs
	$$(call run_layout,$(1),timing_view,view_capture_$(2),FLOW_CORNER=$(2) FLOW_MODE=capture,,$(CAPTURE_BUILD)/$(1))
endef

# $(1) level
define capture_view_rules
$(CAPTURE_BUILD)/$(1)/stamps/views_capture: $(CAPTURE_BUILD)/$(1)/10_final.odb \
    $(foreach corner,$(CORNERS),$(CAPTURE_BUILD)/$(1)/$(1)_$(corner).spef) flow/timing_view.tcl flow/kit.tcl \
    flow/$(1).tcl constraints/$(1)_capture.sdc constraints/$(1).sdc constraints/$(1)_capture_scan.sdc \
    $(capture_view_blocks_$(1)) FORCE
	$$(update_stamp)

$(foreach corner,$(CORNERS),$(eval $(call capture_view_rule,$(1),$(corner))))
endef

$(foreach level,carrier_group sfb_top,$(eval $(call capture_view_rules,$(level))))

.PHONY: views-capture-group views-capture-top
views-capture-group: $(call capture_views,carrier_group)
views-capture-top: $(call capture_views,sfb_top)

# Checks on the placed group in each mode: constraints that name nothing,
# unconstrained endpoints, illegal macros and unconnected supplies
$(BUILD)/carrier_group/checks_%.ok: $(BUILD)/carrier_group/6_place.odb flow/checks.tcl \
    constraints/carrier_group_%.sdc constraints/carrier_group.sdc
	$(call run_layout,carrier_group,checks,checks_$*,FLOW_MODE=$*)
	touch $@

# The same checks in capture, at both levels. The top is timed with the
# groups' capture views.
capture_check_views_sfb_top = $(level_extra_sfb_top) $(BUILD)/carrier_group/carrier_group_capture_slow_1p08V_125C.lib

define capture_checks_rule
$(BUILD)/$(1)/checks_capture.ok: $(BUILD)/$(1)/6_place.odb flow/checks.tcl flow/$(1).tcl \
    constraints/$(1)_capture.sdc constraints/$(1).sdc constraints/$(1)_capture_scan.sdc $(capture_check_views_$(1))
	@mkdir -p $(BUILD)/$(1)/logs
	$$(call run_layout,$(1),checks,checks_capture,FLOW_MODE=capture)
	touch $$@
endef
$(foreach level,carrier_group sfb_top,$(eval $(call capture_checks_rule,$(level))))

.PHONY: check-capture check-capture-wrong
check-capture: $(BUILD)/carrier_group/checks_capture.ok $(BUILD)/sfb_top/checks_capture.ok

# The group's capture checks on a copy of its capture constraints that names
# a port the group lacks, which must fail on that name
CAPTURE_WRONG := $(BUILD)/capture_wrong
capture_wrong_environment = FLOW_MODE=capture CAPTURE_WRONG_SDC=$(CAPTURE_WRONG)/carrier_group_capture_scan.sdc \
    FLOW_REPORT=$(CAPTURE_WRONG)/checks.rpt
check-capture-wrong: $(BUILD)/carrier_group/6_place.odb flow/checks.tcl flow/carrier_group.tcl \
    tests/cases/capture_wrong_settings.tcl $(wildcard constraints/carrier_group*.sdc)
	mkdir -p $(CAPTURE_WRONG)
	sed 's/get_ports scan_en]/get_ports scan_enable]/' constraints/carrier_group_capture_scan.sdc \
	    > $(CAPTURE_WRONG)/carrier_group_capture_scan.sdc
	! cmp -s constraints/carrier_group_capture_scan.sdc $(CAPTURE_WRONG)/carrier_group_capture_scan.sdc
	if ( $(call run_layout,carrier_group,checks,checks_capture_wrong,$(capture_wrong_environment),,,tests/cases/capture_wrong_settings.tcl) ); then \
	    echo "the capture checks passed a port that matches nothing"; exit 1; fi
	grep "^FAIL .*get_ports scan_enable matches nothing" $(BUILD)/carrier_group/logs/checks_capture_wrong.log

# Equivalence of the group's last netlist with its RTL
GROUP_LIBS := $(SLOW_CELL_LIB) $(foreach m,$(GROUP_MACROS),$(SRAM)/lib/$(m)$(SLOW))
GROUP_CLOCKS := clk_core clk_mod
$(BUILD)/carrier_group/equivalence.ok: $(BUILD)/carrier_group/6_place.odb $(GROUP_RTL)
	$(call run_equivalence,carrier_group,$(GROUP_RTL),$(GROUP_LIBS),$(GROUP_CLOCKS),$(BUILD)/carrier_group/6_place.v,$(BUILD)/carrier_group/equivalence,,1800)
	touch $@

# Equivalence of each level's final netlist with its RTL. The top's groups
# are black boxes on both sides, since each group is proved at its own level,
# and the memories are compared at their pins. Each level's run may take
# FINAL_EQUIVALENCE_BUDGET seconds, so the pair adds at most 20 minutes to
# make signoff (about 3 on release 1.1's netlists). A point left undecided
# fails the target like a difference, and the points named by the run are
# listed in points.txt of the output folder. The targets always run, since
# the netlist can be pointed elsewhere (an ECO's) between calls.
FINAL_EQUIVALENCE_BUDGET := 600
GROUP_FINAL_NETLIST ?= $(BUILD)/carrier_group/final.v
TOP_FINAL_NETLIST ?= $(BUILD)/sfb_top/final.v
GROUP_FINAL_EQUIVALENCE ?= $(BUILD)/carrier_group/equivalence_final
TOP_FINAL_EQUIVALENCE ?= $(BUILD)/sfb_top/equivalence_final
TOP_LIBS := $(SLOW_CELL_LIB) $(foreach m,$(TOP_MACROS),$(SRAM)/lib/$(m)$(SLOW))
TOP_CLOCKS := clk_core clk_mod clk_ncr scan_clk

.PHONY: equivalence-final equivalence-final-group equivalence-final-top equivalence-final-wrong
equivalence-final: equivalence-final-group equivalence-final-top

equivalence-final-group: $(GROUP_FINAL_NETLIST) $(GROUP_RTL)
	$(call run_equivalence,carrier_group,$(GROUP_RTL),$(GROUP_LIBS),$(GROUP_CLOCKS),$(GROUP_FINAL_NETLIST),$(GROUP_FINAL_EQUIVALENCE),,$(FINAL_EQUIVALENCE_BUDGET))

equivalence-final-top: $(TOP_FINAL_NETLIST) $(TOP_RTL)
	$(call run_equivalence,sfb_top,$(TOP_RTL),$(TOP_LIBS),$(TOP_CLOCKS),$(TOP_FINAL_NETLIST),$(TOP_FINAL_EQUIVALENCE),carrier_group,$(FINAL_EQUIVALENCE_BUDGET))

# The top's final netlist with the second stage's first AND gate made an OR,
# which the check must find unequal, not leave undecided
EQUIVALENCE_WRONG := $(BUILD)/equivalence_wrong
equivalence-final-wrong: $(TOP_FINAL_NETLIST) $(TOP_RTL)
	mkdir -p $(EQUIVALENCE_WRONG)
	awk '!done && /^ sg13g2_and2_[0-9]+ \\u_second_stage\./ { sub(/sg13g2_and2_/, "sg13g2_or2_"); print > "/dev/stderr"; done = 1 } { print }' \
	    $(TOP_FINAL_NETLIST) > $(EQUIVALENCE_WRONG)/final.v
	! cmp -s $(TOP_FINAL_NETLIST) $(EQUIVALENCE_WRONG)/final.v
	if $(MAKE) --no-print-directory equivalence-final-top TOP_FINAL_NETLIST=$(EQUIVALENCE_WRONG)/final.v \
	    TOP_FINAL_EQUIVALENCE=$(EQUIVALENCE_WRONG)/check; then \
	    echo "the equivalence check passed a wrong netlist"; exit 1; fi
	$(call equivalence_unequal,$(EQUIVALENCE_WRONG)/check)

# Scan shift through every chain of a level's final netlist, with the kit's
# cell and memory models. Each chain must be as long as the stitch reported:
# a group segment, or at the top its west and east bands and segment k of
# every group.
CELL_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
SRAM_MODELS := $(addprefix $(SRAM)/verilog/,RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_core_behavioral_bm_bist.v) \
    $(foreach m,$(GROUP_MACROS) $(TOP_MACROS),$(SRAM)/verilog/$(m).v)
SCAN_FLOP := sg13g2_sdfrbp_1
GROUP_CHAINS := $(BUILD)/carrier_group/scan_chains.txt
TOP_CHAINS := $(BUILD)/sfb_top/scan_chains.txt
count_scan_flops = $$(grep -c "^ $(SCAN_FLOP) " $(1))
count_groups = $$(grep -c "^ carrier_group " $(1))

define check_scan_shift
	grep -E "^(scan|SCAN)" $(BUILD)/$(1)/logs/scan_shift.log
	grep -q "^SCAN PASS" $(BUILD)/$(1)/logs/scan_shift.log
	touch $@
endef

# $(1) folder of the levels' netlists below $(BUILD), empty or ending in /
define scan_shift_group
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(BUILD)/$(1)carrier_group/final.v scripts/scan_shift_tb.sv \
	    > $(BUILD)/$(1)carrier_group/scan_shift.f
	$(call run_simulation,$(1)carrier_group,scan_shift,$(BUILD)/$(1)carrier_group/scan_shift.f,scan_shift_tb,\
	    +flops=$(call count_scan_flops,$(BUILD)/$(1)carrier_group/final.v) \
	    $$(awk 'FNR > 1 {printf "+length%d=%d ", $$1, $$2}' $(GROUP_CHAINS)))
	$(call check_scan_shift,$(1)carrier_group)
endef

define scan_shift_top
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(BUILD)/$(1)carrier_group/final.v $(BUILD)/$(1)sfb_top/final.v \
	    scripts/scan_shift_tb.sv > $(BUILD)/$(1)sfb_top/scan_shift.f
	groups=$(call count_groups,$(BUILD)/$(1)sfb_top/final.v); \
	$(call run_simulation,$(1)sfb_top,scan_shift,$(BUILD)/$(1)sfb_top/scan_shift.f,scan_shift_tb,\
	    +flops=$$(( $(call count_scan_flops,$(BUILD)/$(1)sfb_top/final.v) + $$groups * $(call count_scan_flops,$(BUILD)/$(1)carrier_group/final.v) )) \
	    $$(awk -v groups=$$groups 'NR == FNR {if (FNR > 1) segment[$$1] = $$2; next} \
	        FNR > 1 {printf "+length%d=%d ", $$1, $$2 + $$3 + groups * segment[$$1]}' $(GROUP_CHAINS) $(TOP_CHAINS)),SCAN_TOP)
	$(call check_scan_shift,$(1)sfb_top)
endef

$(BUILD)/carrier_group/scan_shift.ok: $(BUILD)/carrier_group/10_final.odb scripts/scan_shift_tb.sv
	$(call scan_shift_group,)

$(BUILD)/sfb_top/scan_shift.ok: $(BUILD)/sfb_top/10_final.odb $(BUILD)/carrier_group/10_final.odb scripts/scan_shift_tb.sv
	$(call scan_shift_top,)

# Hold slack of the routed top at the fast corner as the routed repair sees
# it, against a sign-off run's on the same layout, by kind of path
HOLD_SIGNOFF ?= $(BUILD)/signoff/sfb_top
HOLD_KINDS := $(BUILD)/sfb_top/hold_kinds
hold-kinds: scripts/routed_hold_slacks.tcl scripts/hold_margin_kinds.py
	@mkdir -p $(HOLD_KINDS)
	FLOW_LEVEL=sfb_top FLOW_BUILD=$(BUILD)/sfb_top FLOW_SETTINGS=flow/sfb_top.tcl FLOW_THREADS=$(THREADS) \
	    FLOW_HOOKS=$(LAYOUT_HOOKS) HOLD_SLACKS=$(HOLD_KINDS)/layout.tsv \
	    $(LAYOUT) -exit -no_splash -threads $(THREADS) scripts/routed_hold_slacks.tcl \
	    > $(HOLD_KINDS)/layout.log 2>&1 || { tail -20 $(HOLD_KINDS)/layout.log; exit 1; }
	python3 scripts/hold_margin_kinds.py $(HOLD_KINDS)/layout.tsv \
	    $(HOLD_SIGNOFF)/timing/func/fast_1p32V_m40C/sta.tsv $(HOLD_SIGNOFF)/timing/shift/shift_fast_1p32V_m40C/sta.tsv \
	    --joined $(HOLD_KINDS)/endpoints.tsv --table $(HOLD_KINDS)/kinds.tsv

# Floorplan and scan targets of a placed level, against its settings
$(BUILD)/%/check_floorplan.ok: $(BUILD)/%/6_place.odb scripts/check_floorplan.tcl scripts/check_scan.tcl flow/%.tcl
	$(call check_floorplan,$*,flow/$*.tcl)
	touch $@

define check_floorplan
	CHECK_LEVEL=$(1) CHECK_DEF=$(BUILD)/$(1)/6_place.def CHECK_SETTINGS=$(2) \
	    openroad -exit -no_init -no_splash -threads $(THREADS) scripts/check_floorplan.tcl > $(BUILD)/$(1)/logs/check_floorplan.log 2>&1; \
	    status=$$?; grep -E "^(FAIL|check_floorplan|utilization|die|aspect|scan|pins|keep-outs|channel)" $(BUILD)/$(1)/logs/check_floorplan.log; exit $$status
endef

# Pictures of the placed levels
doc/images/%.png: $(BUILD)/%/6_place.odb scripts/picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/picture.py $(BUILD)/$*/6_place.def $@ 480 $(TECH_LEF) $(PLATFORM)/lef/sg13g2_stdcell.lef \
	    $(foreach m,$(GROUP_MACROS) $(TOP_MACROS),$(SRAM)/lef/$(m).lef) $(if $(filter sfb_top,$*),$(BUILD)/carrier_group/carrier_group.lef) \
	    > $(BUILD)/$*/logs/picture.log 2>&1 || { tail -5 $(BUILD)/$*/logs/picture.log; exit 1; }

synth-group: $(BUILD)/carrier_group/synth.v
place-group: $(BUILD)/carrier_group/6_place.odb
route-group: $(BUILD)/carrier_group/10_final.odb $(BUILD)/carrier_group/final.gds
scan-sim-group: $(BUILD)/carrier_group/scan_shift.ok
abstract-group: $(BUILD)/carrier_group/carrier_group.lef $(GROUP_VIEWS) $(call capture_views,carrier_group)
synth-top: $(BUILD)/sfb_top/synth.v
place-top: $(BUILD)/sfb_top/6_place.odb
route-top: $(BUILD)/sfb_top/10_final.odb $(BUILD)/sfb_top/final.gds
scan-sim-top: $(BUILD)/sfb_top/scan_shift.ok
images: doc/images/carrier_group.png doc/images/sfb_top.png

ci-flow: $(BUILD)/carrier_group/checks_func.ok $(BUILD)/carrier_group/checks_shift.ok \
    $(BUILD)/carrier_group/checks_capture.ok check-capture-wrong $(BUILD)/carrier_group/check_floorplan.ok
equivalence: $(BUILD)/carrier_group/equivalence.ok
check-floorplan: $(BUILD)/carrier_group/check_floorplan.ok $(BUILD)/sfb_top/check_floorplan.ok

# The floorplan check on wrong settings, which must fail
check-floorplan-wrong: $(BUILD)/carrier_group/6_place.odb
	if ( $(call check_floorplan,carrier_group,tests/cases/floorplan_wrong_settings.tcl) ); then \
	    echo "check_floorplan passed wrong settings"; exit 1; fi

# Kit DRC of the top's memory placed at R0 and at R90, compared rule by rule
MEMORY_DRC_OUT := $(BUILD)/memory_orientation
MEMORY_DRC_JOBS := 3
.PHONY: memory-orientation-drc memory-orientation-drc-extra memory-orientation-drc-wrong
memory-orientation-drc: scripts/memory_orientation_drc.py
	$(PYTHON_EXE) scripts/memory_orientation_drc.py --out $(MEMORY_DRC_OUT)/normal --mp $(MEMORY_DRC_JOBS)

# The extra rule set in the deck's deep mode, where it runs as one process
memory-orientation-drc-extra: scripts/memory_orientation_drc.py
	$(PYTHON_EXE) scripts/memory_orientation_drc.py --out $(MEMORY_DRC_OUT)/extra --mp $(MEMORY_DRC_JOBS) --extra-only --run-mode deep

# An undersized TopMetal2 square in the R90 copy, which must fail with a
# finding (exit 1), not with a broken run (exit 2)
memory-orientation-drc-wrong: scripts/memory_orientation_drc.py
	$(PYTHON_EXE) scripts/memory_orientation_drc.py --out $(MEMORY_DRC_OUT)/wrong --mp 1 --table topmetal2 --broken; \
	status=$$?; if [ $$status -ne 1 ]; then echo "memory orientation check gave $$status on a broken R90 copy"; exit 1; fi

# The abstract's antenna check on the group's abstract with one gate area
# doubled, which must fail
ABSTRACT_WRONG := $(BUILD)/abstract_wrong
check-abstract-wrong: $(BUILD)/carrier_group/carrier_group.lef scripts/check_abstract_antennas.tcl flow/abstract_antennas.tcl
	mkdir -p $(ABSTRACT_WRONG)
	awk '/ANTENNAGATEAREA/ && !done { $$2 = 2 * $$2; done = 1 } { print }' $< > $(ABSTRACT_WRONG)/carrier_group.lef
	! cmp -s $< $(ABSTRACT_WRONG)/carrier_group.lef
	if ( $(call run_layout,carrier_group,../scripts/check_abstract_antennas,abstract_wrong,\
	    CHECK_ABSTRACT_LEF=$(ABSTRACT_WRONG)/carrier_group.lef CHECK_ABSTRACT_TABLE=$(ABSTRACT_WRONG)/antennas.txt) ); then \
	    echo "check_abstract_antennas passed a wrong gate area"; exit 1; fi
	grep "^FAIL" $(BUILD)/carrier_group/logs/abstract_wrong.log

FORCE:

# Continuous integration: the functional sign-off checks of both levels
# (coverage among them), the group's flow through global placement with its
# checks, its equivalence, the early sign-off of both levels, the top's
# placement with the group's abstract and views (capture views too, which the
# top's early sign-off reads), the floorplan checks, the antenna decks on
# three small layouts, and the bench with the IQ_SWAP case on the RTL, the
# fixed bench as it is, and the case's wrong RTL.
# Every step runs, the summary counts them, and any failure fails the target.
CI_OUT := $(BUILD)/ci
CI_STEPS := top-function group-function group-flow group-equivalence group-early \
    top-place top-early floorplan floorplan-wrong antenna-cases iq-swap-function

# Builds that several steps read, each made once before them
CI_BUILDS := bench-copy group-placed top-synth

# Lanes run side by side, each step after the one before it in its lane. The
# functional checks take longest and have a lane to themselves. With every
# tool on THREADS threads the three lanes take about 12, and four more for the
# half minute of the group's detailed route on ROUTE_THREADS.
CI_LANES := \
    bench-copy,top-function \
    group-placed,top-place,top-early,antenna-cases \
    top-synth,group-function,group-flow,floorplan-wrong,group-equivalence,group-early,floorplan,iq-swap-function

# What a step needs to have passed, in another lane or its own
CI_NEEDS_top-place := group-placed top-synth
CI_NEEDS_top-early := top-place
CI_NEEDS_group-flow := group-placed
CI_NEEDS_floorplan-wrong := group-placed
CI_NEEDS_group-equivalence := group-placed
CI_NEEDS_group-early := group-placed
CI_NEEDS_floorplan := group-placed top-place
CI_NEEDS_iq-swap-function := bench-copy

# Each step's make is kept serial with -j1, so that it takes no job slots
# from the lanes. Its warning about resetting the jobserver is expected.
ci_make = $(MAKE) --no-print-directory -j1

# A make that only reads a layout built earlier in the run takes the stamps
# through placement as old. Every make call rewrites the stamps on its way,
# and two makes must never do that at once. The layouts themselves are still
# compared by date.
CI_STAMPS = $(foreach level,carrier_group sfb_top,$(BUILD)/$(level)/stamps/synth \
    $(foreach stage,$(STAGES),$(BUILD)/$(level)/stamps/$(word 2,$(subst :, ,$(stage)))))
ci_check = $(ci_make) $(addprefix -o ,$(CI_STAMPS))

CI_RUN_top-function = signoff run signoff/sfb_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/sfb_top
CI_RUN_group-function = signoff run signoff/carrier_group.toml --only lock,design -j $(THREADS) --out $(CI_OUT)/carrier_group
CI_RUN_group-placed = $(ci_make) place-group
CI_RUN_top-synth = $(ci_make) synth-top
CI_RUN_group-flow = $(ci_check) ci-flow
CI_RUN_group-equivalence = $(ci_check) equivalence
CI_RUN_group-early = signoff run signoff/carrier_group.toml --early $(BUILD)/carrier_group/6_place.def -j $(THREADS) --out $(CI_OUT)/carrier_group_early
CI_RUN_top-place = $(ci_make) place-top abstract-group
CI_RUN_top-early = signoff run signoff/sfb_top.toml --early $(BUILD)/sfb_top/6_place.def -j $(THREADS) --out $(CI_OUT)/sfb_top_early
CI_RUN_floorplan = $(ci_check) check-floorplan
CI_RUN_floorplan-wrong = $(ci_check) check-floorplan-wrong
CI_RUN_antenna-cases = $(ci_make) antenna-strict-cases
CI_RUN_bench-copy = $(ci_make) iq-swap-bench-copy
CI_RUN_iq-swap-function = $(ci_make) iq-swap-bench-locked iq-swap-bench-wrong iq-swap-bit-check

# Sign-off: both levels built from the committed sources to their merged
# GDS and views, the whole sign-off run on the group and then on the top
# (the top's levels check reads the group's run), with the power breakdown
# of each and the gate enables' slacks, and the project's own checks on the
# same databases: the GDS files' creation times, the eco1 ECO's one-buffer
# removal, flat timing, clocks and hold cells in every mode, the scan flush
# of both levels, the four-state reset simulation on the RTL and on the
# final netlists, the fixed bench and the one with the IQ_SWAP case on the
# RTL and on the final netlists, the case's wrong RTL, the skew simulation,
# the floorplan checks, the equivalence of both final netlists with the RTL,
# the hand-off SDC, and the kit's antenna deck and its stricter copy on both
# merged GDS files, each also on a wrong input where it has one. Without the
# layouts nothing else can run, so their failure ends the target; every
# later step runs and is counted. SIGNOFF_FLAGS=--release holds both runs to
# the release bars, under which nothing may be pending. A last make of the
# layouts must find nothing to do.
SIGNOFF_JOBS := 8
SIGNOFF_FLAGS ?=
FLOW_TARGETS := route-group abstract-group route-top views-top
BENCH_TARGETS := iq-swap-bench-copy

# Two lanes side by side: the sign-off runs with what reads them, and the
# project's checks, which read only the layouts
SIGNOFF_RUNS = \
    "signoff run signoff/carrier_group.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)" \
    "signoff run signoff/sfb_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)" \
    "$(MAKE) power-breakdown POWER_LEVEL=carrier_group POWER_RUN=$(BUILD)/signoff/carrier_group" \
    "$(MAKE) power-breakdown POWER_LEVEL=sfb_top POWER_RUN=$(BUILD)/signoff/sfb_top POWER_GROUP_RUN=$(BUILD)/signoff/carrier_group" \
    "$(MAKE) gate-enable-slacks" \
    "$(MAKE) gate-enable-slacks-wrong"
SIGNOFF_CHECKS = \
    "$(MAKE) check-gds-times" \
    "$(MAKE) check-gds-times-wrong" \
    "$(MAKE) checks-base" \
    "$(MAKE) scan-sim-group" \
    "$(MAKE) scan-sim-top" \
    "$(MAKE) four-state" \
    "$(MAKE) four-state-final" \
    "$(MAKE) iq-swap-bench" \
    "$(MAKE) iq-swap-bench-locked" \
    "$(MAKE) iq-swap-bench-wrong" \
    "$(MAKE) iq-swap-bench-final" \
    "$(MAKE) iq-swap-bench-locked-final" \
    "$(MAKE) iq-swap-bit-check" \
    "$(MAKE) skew-sim skew-sim-bad" \
    "$(MAKE) check-floorplan" \
    "$(MAKE) check-floorplan-wrong" \
    "$(MAKE) equivalence-final" \
    "$(MAKE) equivalence-final-wrong" \
    "$(MAKE) check-handoff" \
    "$(MAKE) check-handoff-wrong" \
    "$(MAKE) rebuilds-nothing" \
    "$(MAKE) antenna-strict-cases" \
    "$(MAKE) antenna-gds ANTENNA_GDS_THREADS=2"
SIGNOFF_LANES := $(BUILD)/signoff-lanes

.PHONY: signoff rebuilds-nothing check-gds-times check-gds-times-wrong
signoff:
	$(MAKE) $(FLOW_TARGETS) $(BENCH_TARGETS)
	@rm -rf $(SIGNOFF_LANES) && mkdir -p $(SIGNOFF_LANES)
	@run_lane() { \
	    lane=$$1; shift; \
	    for step in "$$@"; do \
	        echo "== $$step"; \
	        if sh -c "$$step"; then echo "pass $$step" >> $(SIGNOFF_LANES)/$$lane.results; \
	        else echo "FAILED: $$step"; echo "FAILED $$step" >> $(SIGNOFF_LANES)/$$lane.results; fi; \
	    done; \
	}; \
	start=$$(date +%s); \
	( run_lane runs $(SIGNOFF_RUNS) ) > $(SIGNOFF_LANES)/runs.log 2>&1 & \
	( run_lane checks $(SIGNOFF_CHECKS) ) > $(SIGNOFF_LANES)/checks.log 2>&1; \
	wait; \
	cat $(SIGNOFF_LANES)/runs.log $(SIGNOFF_LANES)/checks.log; \
	echo "===="; \
	cat $(SIGNOFF_LANES)/runs.results $(SIGNOFF_LANES)/checks.results; \
	expected=$$(set -- $(SIGNOFF_RUNS) $(SIGNOFF_CHECKS); echo $$#); \
	passed=$$(cat $(SIGNOFF_LANES)/*.results | grep -c "^pass "); \
	echo "signoff: $$passed passed, $$(( expected - passed )) failed, $$(( $$(date +%s) - start )) s"; \
	test $$passed -eq $$expected

# A second make of the layouts and their views, which must run no tool
rebuilds-nothing:
	$(MAKE) --no-print-directory $(FLOW_TARGETS) $(BENCH_TARGETS) > $(BUILD)/rebuild.log 2>&1 || { tail -20 $(BUILD)/rebuild.log; exit 1; }
	if grep -E "$(SYNTHESIS)|$(LAYOUT)|openroad|gds_merge.py|gds_without_times.py|patch " $(BUILD)/rebuild.log; then \
	    echo "the layouts were built again"; exit 1; fi
	echo "flow: a second make of $(FLOW_TARGETS) $(BENCH_TARGETS) ran no tool"

# The merged GDS of both levels in GDS_FROM carry no creation times. The
# group's layout merged again without the rewrite, in a folder of its own,
# must fail the same check.
GDS_TIMES_WRONG := $(BUILD)/gds_times_wrong
check-gds-times: $(foreach level,carrier_group sfb_top,$(GDS_FROM)/$(level)/final.gds) scripts/gds_without_times.py
	$(PYTHON_EXE) scripts/gds_without_times.py --check $(GDS_FROM)/carrier_group/final.gds
	$(PYTHON_EXE) scripts/gds_without_times.py --check $(GDS_FROM)/sfb_top/final.gds

check-gds-times-wrong: $(BUILD)/carrier_group/10_final.odb scripts/gds_merge.py scripts/gds_without_times.py
	rm -rf $(GDS_TIMES_WRONG) && mkdir -p $(GDS_TIMES_WRONG)
	$(call merge_gds,$(BUILD)/carrier_group/final.def,$(GDS_TIMES_WRONG)/carrier_group.gds,$(gds_lef_carrier_group),$(gds_layouts_carrier_group),$(GDS_TIMES_WRONG)/gds.log)
	if $(PYTHON_EXE) scripts/gds_without_times.py --check $(GDS_TIMES_WRONG)/carrier_group.gds > $(GDS_TIMES_WRONG)/check.log 2>&1; then \
	    cat $(GDS_TIMES_WRONG)/check.log; echo "the GDS check passed a GDS with creation times"; exit 1; fi
	grep "^gds_without_times: FAIL .* carries times" $(GDS_TIMES_WRONG)/check.log

CI_TARGETS := $(addprefix ci-step-,$(CI_BUILDS) $(CI_STEPS))
.PHONY: ci ci-steps $(CI_TARGETS)

# Order within each lane, then the needs across lanes
define ci_chain
$(if $(word 2,$(1)),$(eval ci-step-$(word 2,$(1)): ci-step-$(word 1,$(1)))$(call ci_chain,$(wordlist 2,$(words $(1)),$(1))))
endef
$(foreach lane,$(CI_LANES),$(call ci_chain,$(subst $(comma), ,$(lane))))
$(foreach step,$(CI_STEPS),$(eval ci-step-$(step): $(addprefix ci-step-,$(CI_NEEDS_$(step)))))

# A step whose needs failed is not run and counts as failed. Its output goes
# to its own log, its result and seconds to a file beside it.
$(CI_TARGETS): ci-step-%:
	@log=$(CI_OUT)/steps/$*.log; start=$$(date +%s); \
	echo "== $* started"; \
	unmet=$$(for need in $(CI_NEEDS_$*); do grep -qs "^pass" $(CI_OUT)/steps/$$need.result || echo $$need; done); \
	if [ -n "$$unmet" ]; then \
	    echo "not run: it needs" $$unmet > $$log; result=FAIL; \
	else \
	    echo '$(CI_RUN_$*)' > $$log; \
	    if ( $(CI_RUN_$*) ) >> $$log 2>&1; then result=pass; else result=FAIL; fi; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$result $$seconds" > $(CI_OUT)/steps/$*.result; \
	echo "== $* $$result, $$seconds s"

ci-steps: $(CI_TARGETS)

# Logs first, then the summary; a step without a result counts as failed
ci:
	@rm -rf $(CI_OUT)/steps && mkdir -p $(CI_OUT)/steps
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(words $(CI_LANES)) ci-steps; \
	total=$$(( $$(date +%s) - start )); \
	for name in $(CI_BUILDS) $(CI_STEPS); do \
	    echo "==== $$name"; cat $(CI_OUT)/steps/$$name.log 2>/dev/null || echo "no log"; \
	done; \
	echo "===="; \
	printf '%-6s %-18s %-4s %8s\n' kind name result seconds; \
	passed=0; failed=0; \
	for name in $(CI_BUILDS) $(CI_STEPS); do \
	    read result seconds < $(CI_OUT)/steps/$$name.result 2>/dev/null || { result=FAIL; seconds=-; }; \
	    case " $(CI_BUILDS) " in *" $$name "*) kind=build ;; *) kind=step ;; esac; \
	    printf '%-6s %-18s %-4s %8s\n' $$kind $$name $$result $$seconds; \
	    [ $$kind = build ] && continue; \
	    if [ $$result = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$total s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ECO eco1: power recovery on the routed databases of both levels in
# ECO_FROM, by default the base build folders. Its build folders stand
# apart and nothing of the base flow reads them, so make never rebuilds the
# base layouts against the ECO. Each level is chosen on sign-off's
# parasitics of its start, then routed and checked in rounds until no
# change lies on a failing path. The top is chosen and checked with the
# group's ECO views.
ECO := $(BUILD)/eco1
ECO_FROM ?= $(BUILD)
ECO_MODES := func shift capture
ECO_ROUNDS := 4
eco_settings = flow/$(1)_eco1.tcl flow/$(1).tcl flow/kit.tcl
eco_constraints = $(foreach mode,$(ECO_MODES),constraints/$(1)_$(mode).sdc) constraints/$(1).sdc constraints/$(1)_capture_scan.sdc
eco_mode_views = $(foreach corner,$(CORNERS),$(ECO)/$(1)/$(1)$(call view_mode_suffix,$(2))_$(corner).lib)
eco_views = $(foreach mode,$(ECO_MODES),$(call eco_mode_views,$(1),$(mode)))
eco_parasitics = $(foreach corner,$(CORNERS),$(ECO)/$(1)/$(1)_$(corner).spef)
eco_block_lefs_sfb_top := $(ECO)/carrier_group/carrier_group.lef
eco_blocks_sfb_top := $(ECO)/carrier_group/carrier_group.lef $(call eco_views,carrier_group)
eco_mode_blocks_sfb_top = $(call eco_mode_views,carrier_group,$(1))
eco_group_files = $(subst $(BUILD)/carrier_group,$(ECO)/carrier_group,$(1))

# Sign-off's extraction in OpenROAD, which the ECO times by: $(1) level,
# $(2) DEF, $(3) stem of the SPEF files
define extract_signoff
	FLOW_SETTINGS=flow/$(1)_eco1.tcl EXTRACT_DEF=$(2) EXTRACT_STEM=$(3) EXTRACT_BLOCK_LEFS="$(eco_block_lefs_$(1))" \
	    openroad -exit -no_init -no_splash -threads 1 flow/eco1_extract.tcl > $(ECO)/$(1)/logs/extract_$(notdir $(3)).log 2>&1 \
	    || { tail -20 $(ECO)/$(1)/logs/extract_$(notdir $(3)).log; exit 1; }
endef

# $(1) level
define eco_rules
$(ECO)/$(1)/stamps/start: $(ECO_FROM)/$(1)/10_final.odb flow/eco1_extract.tcl $(call eco_settings,$(1)) $(eco_block_lefs_$(1)) FORCE
	$$(update_stamp)

$(ECO)/$(1)/start_slow_1p08V_125C.spef: $(ECO)/$(1)/stamps/start
	@mkdir -p $(ECO)/$(1)/logs
	$$(call extract_signoff,$(1),$(ECO_FROM)/$(1)/final.def,$(ECO)/$(1)/start)

$(ECO)/$(1)/stamps/choose: $(ECO)/$(1)/start_slow_1p08V_125C.spef $(ECO_FROM)/$(1)/10_final.odb flow/eco1_load.tcl flow/eco1_buffers.tcl flow/eco1_choose.tcl \
    $(call eco_settings,$(1)) $(call eco_constraints,$(1)) $(eco_blocks_$(1)) FORCE
	$$(update_stamp)

$(ECO)/$(1)/changes.tcl: $(ECO)/$(1)/stamps/choose
	$$(call run_layout_at,$(1),flow/eco1_choose.tcl,choose,ECO_BASE=$(ECO_FROM)/$(1),,$(ECO)/$(1),flow/$(1)_eco1.tcl)
	grep "^eco: [a-z]* [a-z_]*: [0-9]*$$$$" $(ECO)/$(1)/logs/choose.log

$(ECO)/$(1)/stamps/route: $(ECO)/$(1)/changes.tcl flow/eco1_load.tcl flow/eco1_buffers.tcl flow/eco1_route.tcl flow/decap_fill.tcl \
    flow/eco1_check.tcl flow/eco1_extract.tcl FORCE
	$$(update_stamp)

$(ECO)/$(1)/10_final.odb: $(ECO)/$(1)/stamps/route
	rm -f $(ECO)/$(1)/restored.txt
	for round in $$(shell seq $(ECO_ROUNDS)); do \
	    $$(call run_layout_at,$(1),flow/eco1_route.tcl,route_$$$$round,ECO_BASE=$(ECO_FROM)/$(1),$(ROUTE_THREADS),$(ECO)/$(1),flow/$(1)_eco1.tcl); \
	    $$(call extract_signoff,$(1),$(ECO)/$(1)/10_final.def,$(ECO)/$(1)/routed); \
	    $$(call run_layout_at,$(1),flow/eco1_check.tcl,check_$$$$round,,,$(ECO)/$(1),flow/$(1)_eco1.tcl); \
	    grep -h "^eco: \(applied\|antennas: [0-9]* violations at the end\|check\|routed\)" \
	        $(ECO)/$(1)/logs/route_$$$$round.log $(ECO)/$(1)/logs/check_$$$$round.log; \
	    if [ "$$$$(cat $(ECO)/$(1)/check_result.txt)" = 0 ]; then exit 0; fi; \
	done; \
	echo "eco: $(1) still has changes on failing paths after $(ECO_ROUNDS) rounds"; exit 1

$(ECO)/$(1)/final.def $(ECO)/$(1)/final.v: $(ECO)/$(1)/10_final.odb ;

$(ECO)/$(1)/final.gds: $(ECO)/$(1)/10_final.odb scripts/gds_merge.py scripts/gds_without_times.py $(filter $(ECO)/%,$(call eco_group_files,$(gds_layouts_$(1))))
	$$(call merge_gds_without_times,$(ECO)/$(1),$(call eco_group_files,$(gds_lef_$(1))),$(call eco_group_files,$(gds_layouts_$(1))))

$(ECO)/$(1)/stamps/abstract: $(ECO)/$(1)/10_final.odb flow/abstract.tcl flow/abstract_antennas.tcl scripts/check_abstract_antennas.tcl \
    $(call eco_settings,$(1)) $(FLOW_COMMON) FORCE | $(eco_blocks_$(1))
	$$(update_stamp)

$(ECO)/$(1)/$(1).lef: $(ECO)/$(1)/stamps/abstract
	$$(call run_layout_at,$(1),flow/abstract.tcl,abstract,,,$(ECO)/$(1),flow/$(1)_eco1.tcl)
	grep "^check_abstract_antennas" $(ECO)/$(1)/logs/abstract.log

$(call eco_parasitics,$(1)): $(ECO)/$(1)/$(1).lef ;
endef

# $(1) level, $(2) mode, $(3) corner
define eco_view_rule
$(ECO)/$(1)/$(1)$(call view_mode_suffix,$(2))_$(3).lib: $(ECO)/$(1)/stamps/views_$(2)
	$$(call run_layout_at,$(1),flow/timing_view.tcl,view_$(2)_$(3),FLOW_CORNER=$(3) FLOW_MODE=$(2),,$(ECO)/$(1),flow/$(1)_eco1.tcl)
endef

# $(1) level, $(2) mode
define eco_mode_view_rules
$(ECO)/$(1)/stamps/views_$(2): $(call eco_parasitics,$(1)) flow/timing_view.tcl $(call eco_settings,$(1)) \
    $(call eco_constraints,$(1)) $(call eco_mode_blocks_$(1),$(2)) FORCE
	$$(update_stamp)

$(foreach corner,$(CORNERS),$(eval $(call eco_view_rule,$(1),$(2),$(corner))))
endef

$(foreach level,carrier_group sfb_top,$(eval $(call eco_rules,$(level)))\
    $(foreach mode,$(ECO_MODES),$(eval $(call eco_mode_view_rules,$(level),$(mode)))))

ECO_TARGETS := eco-group views-eco-group eco-top views-eco-top
.PHONY: $(ECO_TARGETS) eco-rebuilds-nothing
eco-group: $(ECO)/carrier_group/10_final.odb $(ECO)/carrier_group/final.gds
views-eco-group: $(ECO)/carrier_group/carrier_group.lef $(call eco_views,carrier_group)
eco-top: $(ECO)/sfb_top/10_final.odb $(ECO)/sfb_top/final.gds
views-eco-top: $(ECO)/sfb_top/sfb_top.lef $(call eco_views,sfb_top)

# A second make of the ECO and its views, which must run no tool
eco-rebuilds-nothing:
	$(MAKE) --no-print-directory $(ECO_TARGETS) > $(ECO)/rebuild.log 2>&1 || { tail -20 $(ECO)/rebuild.log; exit 1; }
	if grep -E "$(LAYOUT)|openroad|gds_merge.py|gds_without_times.py" $(ECO)/rebuild.log; then echo "the ECO was built again"; exit 1; fi
	echo "eco: a second make of $(ECO_TARGETS) ran no tool"

# Scan shift through the ECO's final netlists, with the chain lengths of
# the stitch in ECO_FROM, since the ECO changes no flop. The netlists are
# only read, so make never reaches the ECO's rules from here, and the
# simulation runs every time.
.PHONY: scan-sim-eco-group scan-sim-eco-top
eco_below_build := $(patsubst $(BUILD)/%,%,$(ECO))/
$(ECO)/carrier_group/scan_shift.ok $(ECO)/sfb_top/scan_shift.ok: GROUP_CHAINS = $(ECO_FROM)/carrier_group/scan_chains.txt
$(ECO)/sfb_top/scan_shift.ok: TOP_CHAINS = $(ECO_FROM)/sfb_top/scan_chains.txt

$(ECO)/carrier_group/scan_shift.ok: scripts/scan_shift_tb.sv FORCE
	test -f $(ECO)/carrier_group/final.v && test -f $(GROUP_CHAINS)
	$(call scan_shift_group,$(eco_below_build))

$(ECO)/sfb_top/scan_shift.ok: scripts/scan_shift_tb.sv FORCE
	test -f $(ECO)/carrier_group/final.v && test -f $(ECO)/sfb_top/final.v && test -f $(GROUP_CHAINS) && test -f $(TOP_CHAINS)
	$(call scan_shift_top,$(eco_below_build))

scan-sim-eco-group: $(ECO)/carrier_group/scan_shift.ok
scan-sim-eco-top: $(ECO)/sfb_top/scan_shift.ok

include tools/simulation.mk
include tools/checks.mk

# Cells and area that each layout stage adds to a level, read from the stage
# DEFs already built; a missing stage fails the target
.PHONY: area-account
area-account: scripts/area_account.py
	@$(foreach level,carrier_group sfb_top,mkdir -p $(CHECK_OUT)/$(level) && \
	    python3 scripts/area_account.py $(level) --build $(BUILD) --liberty $(SLOW_CELL_LIB) \
	    --rst $(CHECK_OUT)/$(level)/area_account.rst &&) true

# Power of a level by class of cell, from a sign-off run's own power inputs
# (its database, typical SPEF, workload activity, port loads and memory
# views). The top's table adds its groups from the group run's table.
POWER_LEVEL ?= carrier_group
POWER_RUN ?= $(BUILD)/signoff/$(POWER_LEVEL)
POWER_GROUP_RUN ?= $(BUILD)/signoff/carrier_group
POWER_OUT := $(BUILD)/power

define power_instances
mkdir -p $(POWER_OUT)/$(notdir $(2)); \
POWER_LEVEL=$(1) POWER_RUN=$(2) POWER_OUT=$(POWER_OUT)/$(notdir $(2)) \
    openroad -exit -no_init -no_splash -threads 1 scripts/power_breakdown.tcl \
    > $(POWER_OUT)/$(notdir $(2))/instances.log 2>&1; \
status=$$?; grep "^power_breakdown" $(POWER_OUT)/$(notdir $(2))/instances.log; exit $$status
endef

.PHONY: power-breakdown power-breakdown-missing
power-breakdown: scripts/power_breakdown.tcl scripts/power_table.py
	$(if $(filter sfb_top,$(POWER_LEVEL)),@( $(call power_instances,carrier_group,$(POWER_GROUP_RUN)) ))
	@( $(call power_instances,$(POWER_LEVEL),$(POWER_RUN)) )
	python3 scripts/power_table.py --instances $(POWER_OUT)/$(notdir $(POWER_RUN))/instances.tsv \
	    --report $(POWER_RUN)/report.json --out $(POWER_OUT)/$(notdir $(POWER_RUN)) \
	    $(if $(filter sfb_top,$(POWER_LEVEL)),--group-instances $(POWER_OUT)/$(notdir $(POWER_GROUP_RUN))/instances.tsv \
	    --group-report $(POWER_GROUP_RUN)/report.json)

# The same on a copy of the run without its SPEF, which must stop the script
POWER_MISSING := $(POWER_OUT)/missing_spef
power-breakdown-missing: scripts/power_breakdown.tcl
	@rm -rf $(POWER_MISSING) && mkdir -p $(POWER_MISSING)/parasitics
	@$(foreach folder,layout activity power,ln -s $(abspath $(POWER_RUN))/$(folder) $(POWER_MISSING)/$(folder) &&) true
	@if ( $(call power_instances,$(POWER_LEVEL),$(POWER_MISSING)) ); then \
	    echo "power_breakdown ran without a SPEF"; exit 1; \
	fi
	@grep -q "^power_breakdown: missing input .*typ_1p20V_25C.spef" $(POWER_OUT)/missing_spef/instances.log
	@echo "power_breakdown stops on a missing SPEF, as it must"

# Sign-off's slack at every clock gate's enable, in every mode, from the
# sign-off runs of both levels (GATE_RUNS), and the same on a copy of the
# group's run with one gate's lines taken out, which must stop the report
GATE_RUNS := $(BUILD)/signoff/carrier_group $(BUILD)/signoff/sfb_top
GATE_WRONG := $(BUILD)/gate_enable_wrong
.PHONY: gate-enable-slacks gate-enable-slacks-wrong
gate-enable-slacks: scripts/gate_enable_slacks.py
	@mkdir -p $(BUILD)/gate_enable
	@for run in $(GATE_RUNS); do \
	    python3 scripts/gate_enable_slacks.py $$run --out $(BUILD)/gate_enable/$$(basename $$run).txt \
	        > $(BUILD)/gate_enable/$$(basename $$run).log 2>&1 || { tail -5 $(BUILD)/gate_enable/$$(basename $$run).log; exit 1; }; \
	    tail -7 $(BUILD)/gate_enable/$$(basename $$run).log; \
	done

gate-enable-slacks-wrong: scripts/gate_enable_slacks.py
	@rm -rf $(GATE_WRONG) && mkdir -p $(GATE_WRONG)/layout
	@run=$(firstword $(GATE_RUNS)); cp $$run/layout/final.v $(GATE_WRONG)/layout/ && \
	gate=$$(grep -m1 -o 'u_[A-Za-z0-9_.]*_gate\.u_cell' $$run/layout/final.v); test -n "$$gate" && \
	for table in $$run/timing/*/*/sta.tsv; do \
	    copy=$(GATE_WRONG)/$${table#$$run/}; mkdir -p $$(dirname $$copy); grep -vF "$$gate/GATE" $$table > $$copy; \
	done; \
	if python3 scripts/gate_enable_slacks.py $(GATE_WRONG) > $(GATE_WRONG)/report.log 2>&1; then \
	    echo "the gate report passed a run without $$gate's slack"; exit 1; fi; \
	tail -1 $(GATE_WRONG)/report.log; echo "the gate report stops without $$gate's slack, as it must"

# The most that sizing the changeable cells down and taking out the setup
# repair's buffers could save at the top with its groups, against the power
# goal of signoff/sfb_top.toml: 5% under release 1.1's 188.0 mW. Reads the
# tables that power-breakdown wrote for the top's run (POWER_LEVEL=sfb_top)
# and the group's.
POWER_AIM := 178.6
.PHONY: power-headroom
power-headroom: scripts/power_headroom.py
	python3 scripts/power_headroom.py --liberty $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	    --group $(POWER_OUT)/$(notdir $(POWER_GROUP_RUN))/instances.tsv --top $(POWER_OUT)/$(notdir $(POWER_RUN))/instances.tsv \
	    --aim $(POWER_AIM) > $(POWER_OUT)/$(notdir $(POWER_RUN))/headroom.txt
	@cat $(POWER_OUT)/$(notdir $(POWER_RUN))/headroom.txt

# The group's tree stage again in a folder of its own, from a placement
# (TREE_PLACEMENT, a folder holding 6_place.odb and .def), with endpoint
# reports before and after the setup repair, and the cells and paths of that
# repair against a sign-off run of the finished layout (TREE_SIGNOFF).
# TREE_BUDGET sets another clock pin budget on top of the level's settings.
TREE_PLACEMENT ?= $(BUILD)/carrier_group
TREE_OUT ?= $(BUILD)/tree_repair
TREE_SIGNOFF ?= $(BUILD)/signoff/carrier_group
TREE_BUDGET ?=
.PHONY: tree-repair-report
tree-repair-report: scripts/tree_repair_compare.py tools/repair_report_hooks.tcl
	rm -rf $(TREE_OUT) && mkdir -p $(TREE_OUT)/logs
	cp $(TREE_PLACEMENT)/6_place.odb $(TREE_OUT)/
	printf 'source flow/carrier_group.tcl\n%s\n' "$(if $(TREE_BUDGET),set clock_pin_budget $(TREE_BUDGET))" > $(TREE_OUT)/settings.tcl
	FLOW_LEVEL=carrier_group FLOW_BUILD=$(TREE_OUT) FLOW_SETTINGS=$(TREE_OUT)/settings.tcl FLOW_THREADS=$(THREADS) \
	    FLOW_HOOKS=tools/repair_report_hooks.tcl $(LAYOUT) -exit -no_splash -threads $(THREADS) flow/clock_tree.tcl \
	    > $(TREE_OUT)/logs/7_cts.log 2>&1 || { tail -20 $(TREE_OUT)/logs/7_cts.log; exit 1; }
	grep -h "^repair report\|^clock balance" $(TREE_OUT)/logs/7_cts.log
	python3 scripts/tree_repair_compare.py --placement $(TREE_PLACEMENT)/6_place.def --tree $(TREE_OUT)/7_cts.def \
	    --before $(TREE_OUT)/before_setup_repair_func_ends.rpt --after $(TREE_OUT)/after_setup_repair_func_ends.rpt \
	    --signoff $(TREE_SIGNOFF)/timing/func/slow_1p08V_125C/sta.tsv --liberty $(SLOW_CELL_LIB) \
	    > $(TREE_OUT)/repair.txt
	cat $(TREE_OUT)/repair.txt

# Hand-off views of both levels for chip integration: merged GDS, routed
# netlist, SPEF at every corner, the flat SDC of each mode, the abstract and
# the timing views of each mode at every corner.
HANDOFF_FROM ?= $(BUILD)
HANDOFF_SETTINGS ?=
HANDOFF_MODES ?= func shift capture
HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)-work
HANDOFF_THREADS := 2
HANDOFF_LEVELS := carrier_group sfb_top

handoff_settings = flow/$(1)$(HANDOFF_SETTINGS).tcl
handoff_parasitics = $(foreach corner,$(CORNERS),$(HANDOFF_FROM)/$(1)/$(1)_$(corner).spef)
handoff_views = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(HANDOFF_FROM)/$(1)/$(1)$(call view_mode_suffix,$(mode))_$(corner).lib))
handoff_sdc_lists = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(1)/$(mode).sdc_list)
handoff_sources = $(HANDOFF_FROM)/$(1)/final.gds $(HANDOFF_FROM)/$(1)/final.v $(HANDOFF_FROM)/$(1)/$(1).lef \
    $(call handoff_parasitics,$(1)) $(call handoff_views,$(1))

# Port budgets: the reference register that the sign-off's helper picks
# for each clock, with the arrival of both edges at it, and the port slacks
# of the project's constraints, in one session a mode and corner. The
# layout tool takes another branch of the helper, which picks other
# registers than sign-off's OpenROAD sessions, so OpenROAD measures them
# on the routed DEF. $(1) level, $(2) mode, $(3) corner
handoff_blocks_sfb_top = $(HANDOFF_FROM)/carrier_group/carrier_group.lef \
    $(HANDOFF_FROM)/carrier_group/carrier_group$(call view_mode_suffix,$(2))_$(3).lib

define handoff_arrivals_rule
$(HANDOFF_WORK)/$(1)/$(2)_$(3).arrivals $(HANDOFF_WORK)/$(1)/$(2)_$(3).slacks &: $(HANDOFF_FROM)/$(1)/final.def \
    $(HANDOFF_FROM)/$(1)/$(1)_$(3).spef $(call handoff_blocks_$(1),$(1),$(2),$(3)) $(call handoff_settings,$(1)) \
    flow/$(1).tcl flow/kit.tcl $(wildcard constraints/$(1)*.sdc) scripts/handoff_arrivals.tcl scripts/port_slacks.tcl
	@mkdir -p $(HANDOFF_WORK)/$(1)
	HANDOFF_LEVEL=$(1) HANDOFF_BUILD=$(HANDOFF_FROM)/$(1) HANDOFF_SETTINGS=$(call handoff_settings,$(1)) \
	    HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_OUTPUT=$(HANDOFF_WORK)/$(1)/$(2)_$(3) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	    openroad -exit -no_splash -threads $(HANDOFF_THREADS) scripts/handoff_arrivals.tcl \
	    > $(HANDOFF_WORK)/$(1)/$(2)_$(3).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/$(2)_$(3).log; exit 1; }
	grep "^reference" $(HANDOFF_WORK)/$(1)/$(2)_$(3).log
endef

# The flat SDC of a mode, one file if every corner gives the same text and
# one a corner otherwise, listed in the mode's list. $(1) level, $(2) mode
define handoff_sdc_rule
$(HANDOFF_WORK)/$(1)/$(2).sdc_list: $(foreach corner,$(CORNERS),$(HANDOFF_WORK)/$(1)/$(2)_$(corner).arrivals) \
    scripts/handoff_sdc.tcl $(call handoff_settings,$(1)) flow/$(1).tcl $(wildcard constraints/$(1)*.sdc)
	rm -f $(HANDOFF_WORK)/$(1)/sdc/$(1)_$(2).sdc $(foreach corner,$(CORNERS),$(HANDOFF_WORK)/$(1)/sdc/$(1)_$(2)_$(corner).sdc)
	tclsh scripts/handoff_sdc.tcl $(call handoff_settings,$(1)) $(2) $(HANDOFF_WORK)/$(1)/sdc \
	    $(foreach corner,$(CORNERS),$(corner) $(HANDOFF_WORK)/$(1)/$(2)_$(corner).arrivals) > $$@.new
	mv $$@.new $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(level),$(mode)))\
    $(foreach corner,$(CORNERS),$(eval $(call handoff_arrivals_rule,$(level),$(mode),$(corner))))))

.PHONY: handoff views-group views-top
views-group: $(BUILD)/carrier_group/carrier_group.lef $(call level_views,carrier_group) $(call capture_views,carrier_group)
views-top: $(BUILD)/sfb_top/sfb_top.lef $(call level_views,sfb_top) $(call capture_views,sfb_top)

handoff: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_sources,$(level)) $(call handoff_sdc_lists,$(level)))
	rm -rf $(HANDOFF)
	$(foreach level,$(HANDOFF_LEVELS),\
	    mkdir -p $(HANDOFF)/$(level) && \
	    cp $(HANDOFF_FROM)/$(level)/final.gds $(HANDOFF)/$(level)/$(level).gds && \
	    cp $(HANDOFF_FROM)/$(level)/final.v $(HANDOFF)/$(level)/$(level).v && \
	    cp $(HANDOFF_FROM)/$(level)/$(level).lef $(call handoff_parasitics,$(level)) $(call handoff_views,$(level)) \
	        $$(cat $(call handoff_sdc_lists,$(level))) $(HANDOFF)/$(level)/ &&) true
	ls $(HANDOFF)/*

# Each hand-off SDC read by OpenSTA alone, with the hand-off netlist, Liberty
# and parasitics of its level, in an environment and a folder that name no
# sign-off file and with the sign-off's folder hidden. Every port's worst
# setup and hold slack must agree within 1 ps with those of the project's
# constraints read with the sign-off's helper on the same layout.
SIGNOFF_HELPER := /opt/signoff
HANDOFF_ISOLATE ?= scripts/without_folder.sh $(SIGNOFF_HELPER)
HANDOFF_TOLERANCE := 0.001
HANDOFF_CHECK = $(HANDOFF_WORK)/check
sram_corner = $(subst fast_1p32V_m40C,fast_1p32V_m55C,$(1))
handoff_macros_carrier_group := $(GROUP_MACROS)
handoff_macros_sfb_top := $(TOP_MACROS)
handoff_block_views_sfb_top = $(HANDOFF)/carrier_group/carrier_group$(call view_mode_suffix,$(1))_$(2).lib
handoff_liberty = $(PLATFORM)/lib/sg13g2_stdcell_$(3).lib $(foreach macro,$(handoff_macros_$(1)),$(SRAM)/lib/$(macro)_$(call sram_corner,$(3)).lib) \
    $(call handoff_block_views_$(1),$(2),$(3))
without_helper_path = $$(echo "$$PATH" | tr : '\n' | grep -v '^$(SIGNOFF_HELPER)' | paste -sd: -)

# $(1) level, $(2) mode, $(3) corner, $(4) hand-off SDC, $(5) folder of the session
define check_handoff_sdc
	sdc=$(4); test -f "$$sdc" || { echo "FAIL $(1)/$(2)/$(3): no hand-off SDC $$sdc"; exit 1; }; \
	sdc=$$(realpath $$sdc); \
	if grep -nE '$(SIGNOFF_HELPER)|^[[:space:]]*source([[:space:]]|$$)' $$sdc; then \
	    echo "FAIL $(1)/$(2)/$(3): $$sdc names the sign-off's folder or sources a file"; exit 1; \
	fi; \
	rm -rf $(5) && mkdir -p $(5) && cd $(5) && \
	env -i PATH="$(without_helper_path)" HOME=$(abspath $(5)) \
	    HANDOFF_LIBERTY="$(abspath $(call handoff_liberty,$(1),$(2),$(3)))" HANDOFF_TOP=$(1) \
	    HANDOFF_NETLIST=$(abspath $(HANDOFF)/$(1)/$(1).v) HANDOFF_SPEF=$(abspath $(HANDOFF)/$(1)/$(1)_$(3).spef) \
	    HANDOFF_SDC=$$sdc HANDOFF_SLACKS=$(abspath $(5))/slacks.tsv \
	    $(if $(HANDOFF_ISOLATE),$(abspath $(firstword $(HANDOFF_ISOLATE))) $(wordlist 2,$(words $(HANDOFF_ISOLATE)),$(HANDOFF_ISOLATE))) \
	    sta -no_splash -exit $(abspath scripts/handoff_sdc_slacks.tcl) > sta.log 2>&1 \
	    || { tail -20 sta.log; echo "FAIL $(1)/$(2)/$(3): the timer stopped"; exit 1; }; \
	cd $(CURDIR) && python3 scripts/compare_port_slacks.py $(5)/slacks.tsv $(HANDOFF_WORK)/$(1)/$(2)_$(3).slacks \
	    --name $(1)/$(2)/$(3) --tolerance $(HANDOFF_TOLERANCE)
endef

handoff_sdc_of = $$(if [ -f $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc ]; then echo $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc; else echo $(HANDOFF)/$(1)/$(1)_$(2).sdc; fi)
HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),check-handoff.$(level).$(mode).$(corner))))
handoff_item = $(word $(1),$(subst ., ,$*))

.PHONY: check-handoff check-handoff-wrong $(HANDOFF_CHECKS)
handoff_item_sdc = $(call handoff_sdc_of,$(call handoff_item,1),$(call handoff_item,2),$(call handoff_item,3))

$(HANDOFF_CHECKS): check-handoff.%:
	@$(call check_handoff_sdc,$(call handoff_item,1),$(call handoff_item,2),$(call handoff_item,3),$(handoff_item_sdc),$(HANDOFF_CHECK)/$*)

check-handoff: handoff
	@passed=0; failed=0; \
	for step in $(HANDOFF_CHECKS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "check-handoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Two broken copies of the group's functional SDC at the slow corner, each of
# which the check must fail: the first input budget 10 ps later, and the
# helper sourced again
HANDOFF_WRONG = $(HANDOFF_WORK)/wrong
HANDOFF_WRONG_CORNER := slow_1p08V_125C
check-handoff-wrong: handoff
	@rm -rf $(HANDOFF_WRONG) && mkdir -p $(HANDOFF_WRONG)
	@sdc=$(call handoff_sdc_of,carrier_group,func,$(HANDOFF_WRONG_CORNER)); \
	awk '/^set_input_delay / && !done { for (i = 1; i < NF; i++) if ($$i == "-max") { $$(i + 1) = sprintf("%.4f", $$(i + 1) + 0.010); done = 1; break } } { print }' \
	    $$sdc > $(HANDOFF_WRONG)/later.sdc; \
	{ echo "source $(SIGNOFF_HELPER)/sdc.tcl"; cat $$sdc; } > $(HANDOFF_WRONG)/helper.sdc; \
	! cmp -s $$sdc $(HANDOFF_WRONG)/later.sdc || { echo "no input budget changed in $$sdc"; exit 1; }; \
	diff $$sdc $(HANDOFF_WRONG)/later.sdc; \
	if ( $(call check_handoff_sdc,carrier_group,func,$(HANDOFF_WRONG_CORNER),$(HANDOFF_WRONG)/later.sdc,$(HANDOFF_WRONG)/later) ) \
	    > $(HANDOFF_WRONG)/later.log 2>&1; then cat $(HANDOFF_WRONG)/later.log; echo "check-handoff passed a budget 10 ps late"; exit 1; fi; \
	grep "^FAIL .* setup slack" $(HANDOFF_WRONG)/later.log | head -3; \
	grep -q "^FAIL .* setup slack" $(HANDOFF_WRONG)/later.log || { cat $(HANDOFF_WRONG)/later.log; echo "check-handoff failed on the late budget for another reason"; exit 1; }; \
	if ( $(call check_handoff_sdc,carrier_group,func,$(HANDOFF_WRONG_CORNER),$(HANDOFF_WRONG)/helper.sdc,$(HANDOFF_WRONG)/helper) ) \
	    > $(HANDOFF_WRONG)/helper.log 2>&1; then cat $(HANDOFF_WRONG)/helper.log; echo "check-handoff passed an SDC that sources the helper"; exit 1; fi; \
	grep "^FAIL" $(HANDOFF_WRONG)/helper.log; \
	grep -q "^FAIL .* sources a file" $(HANDOFF_WRONG)/helper.log || { cat $(HANDOFF_WRONG)/helper.log; echo "check-handoff failed on the helper for another reason"; exit 1; }; \
	echo "check-handoff fails on both broken copies, as it must"

# The scan enable's own paths in capture, at the slow and the fast corner,
# on the ECO's routed databases of both levels (flow/scan_en_capture.tcl)
.PHONY: scan-en-capture
scan-en-capture: eco-group views-eco-group eco-top views-eco-top
	for level in carrier_group sfb_top; do for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	    $(call run_layout_at,$$level,flow/scan_en_capture.tcl,scan_en_capture_$$corner,FLOW_CORNER=$$corner,4,$(ECO)/$$level,flow/$${level}_eco1.tcl); \
	    grep -h "^scan_en_capture:" $(ECO)/$$level/logs/scan_en_capture_$$corner.log; \
	done; done

# The kit's antenna deck as it stands, and a stricter copy of it that gives
# no protection to a diffusion that joins a gate only through a higher
# metal (scripts/antenna_strict.sh), on the final GDS of both levels in
# GDS_FROM. Sign-off's antenna check reads the layout database; these read
# the merged GDS, the top's with its four groups. About 15 minutes for the
# top.
ANTENNA_OUT := $(BUILD)/antenna
ANTENNA_RUNS = $(ANTENNA_OUT)/$(if $(filter $(ECO),$(GDS_FROM)),eco1,final)
antenna_layouts = $(foreach level,carrier_group sfb_top,$(GDS_FROM)/$(level)/final.gds)
ANTENNA_THREADS := 4
ANTENNA_DECK ?= strict
.PHONY: antenna-strict antenna-strict-cases antenna-gds
# $(1) decks, $(2) threads a run: every deck on both levels side by side,
# from one make, which then reads each run's last line
define antenna_runs
mkdir -p $(ANTENNA_RUNS); \
for deck in $(1); do for level in carrier_group sfb_top; do \
    sh scripts/antenna_strict.sh $(GDS_FROM)/$$level/final.gds $$level $(ANTENNA_RUNS)/$$level $$deck $(2) \
        > $(ANTENNA_RUNS)/$$level.$$deck.out 2>&1 & \
done; done; wait; \
status=0; for deck in $(1); do for level in carrier_group sfb_top; do \
    cat $(ANTENNA_RUNS)/$$level.$$deck.out; \
    tail -1 $(ANTENNA_RUNS)/$$level.$$deck.out | grep -q "^antenna_strict: PASS" || status=1; \
done; done; exit $$status
endef

antenna-strict: $(antenna_layouts) scripts/antenna_strict.sh scripts/antenna_report.py
	@$(call antenna_runs,$(ANTENNA_DECK),$(ANTENNA_THREADS))

# Both decks on both levels, four runs side by side on three threads each
# (two in make signoff, beside the sign-off runs).
ANTENNA_GDS_THREADS := 3
# The strict copy does not replace the kit's deck: it drops the kit's
# limit for gates with a diode (Ant.e, Ant.f), which the kit's deck applies
# to every net, supply nets included.
antenna-gds: $(antenna_layouts) scripts/antenna_strict.sh scripts/antenna_report.py
	@$(call antenna_runs,kit strict,$(ANTENNA_GDS_THREADS))

# Three small layouts (scripts/antenna_cases.py) under both decks: a gate
# on a long Metal1 strip alone must fail both; with a diffusion joined only
# through Metal2 the kit's deck passes it and the strict copy must fail it;
# with the diffusion on Metal1 both must pass
ANTENNA_CASES := $(ANTENNA_OUT)/cases
antenna_case_expect = floating:kit:FAIL floating:strict:FAIL high_driver:kit:PASS high_driver:strict:FAIL \
    low_driver:kit:PASS low_driver:strict:PASS
antenna-strict-cases: scripts/antenna_cases.py scripts/antenna_strict.sh scripts/antenna_report.py
	@rm -rf $(ANTENNA_CASES) && mkdir -p $(ANTENNA_CASES)
	@$(PYTHON_EXE) scripts/antenna_cases.py $(ANTENNA_CASES)
	@status=0; for expect in $(antenna_case_expect); do \
	    case=$${expect%%:*}; rest=$${expect#*:}; deck=$${rest%%:*}; want=$${rest#*:}; \
	    sh scripts/antenna_strict.sh $(ANTENNA_CASES)/$$case.gds $$case $(ANTENNA_CASES)/$$case $$deck 1 \
	        > $(ANTENNA_CASES)/$$case.$$deck.out 2>&1; \
	    got=$$(tail -1 $(ANTENNA_CASES)/$$case.$$deck.out | sed -n 's/^antenna_strict: \(PASS\|FAIL\) .*/\1/p'); \
	    tail -1 $(ANTENNA_CASES)/$$case.$$deck.out; \
	    if [ "$$got" != "$$want" ]; then echo "antenna case $$case, $$deck deck: $$want expected, got '$$got'"; status=1; fi; \
	done; \
	[ $$status -eq 0 ] && echo "antenna cases: both decks judged all three cases as expected"; exit $$status

# The IQ_SWAP case. The testbench is fixed, so its case is a patch
# (tb/iq_swap.patch) applied to a copy, which the design description names;
# the case files are in tests/cases with the others.
IQ := $(BUILD)/bench
IQ_BENCH := $(IQ)/tb/sfb_tb.sv
IQ_TESTS = $(BENCH_TESTS)

$(IQ)/stamps/tb: tb/iq_swap.patch tb/sfb_tb.sv FORCE
	$(update_stamp)

# The copy is touched, since tar keeps whole seconds of its time and it
# could then look older than its stamp.
$(IQ_BENCH): $(IQ)/stamps/tb
	rm -rf $(IQ)/work && mkdir -p $(IQ)/work
	tar cf - tb/sfb_tb.sv | tar xf - -C $(IQ)/work
	patch -s -p1 -d $(IQ)/work --no-backup-if-mismatch < tb/iq_swap.patch
	mkdir -p $(@D) && mv $(IQ)/work/tb/sfb_tb.sv $@
	rm -rf $(IQ)/work
	touch $@

# Runs of a bench, each of which must end in BENCH PASS: $(1) file list,
# $(2) tests, $(3) log folder, $(4) more plusargs
define bench_runs
	@mkdir -p $(3)
	@failed=0; for test in $(2); do \
	    if $(call bench_run,$(1),$$test,$(3)/$$test.log,$(4)) && grep -q "^BENCH PASS" $(3)/$$test.log; then result=pass; \
	    else result=FAIL; failed=$$((failed + 1)); grep -h "^ERROR" $(3)/$$test.log | head -5; fi; \
	    echo "$$test: $$result, $$(grep -c '^check .* PASS ' $(3)/$$test.log) checks passed"; \
	done; \
	echo "$(words $(2)) runs, $$failed failed"; test $$failed -eq 0
endef

# The bench with the case on the RTL, every case
IQ_BENCH_OUT := $(IQ)/rtl
$(IQ_BENCH_OUT)/files.f: $(TOP_RTL) $(IQ_BENCH)
	@mkdir -p $(@D)
	printf '%s\n' $(TOP_RTL) $(KIT_MODELS) $(IQ_BENCH) > $@

# The fixed bench and its cases as they are, on the RTL
IQ_LOCKED_OUT := $(IQ)/rtl_locked
IQ_LOCKED_TESTS = $(filter-out iq_swap,$(BENCH_TESTS))
$(IQ_LOCKED_OUT)/files.f: $(TOP_RTL) tb/sfb_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $(TOP_RTL) $(KIT_MODELS) tb/sfb_tb.sv > $@

.PHONY: iq-swap-bench-copy iq-swap-bit-check iq-swap-bench iq-swap-bench-locked iq-swap-bench-wrong
iq-swap-bench-copy: $(IQ_BENCH)

# No other case writes IQ_SWAP as 1, and the iq_swap case must
iq-swap-bit-check: scripts/out_shift_writes.py
	python3 scripts/out_shift_writes.py $(filter-out tests/cases/iq_swap.stim,$(wildcard tests/cases/*.stim))
	if python3 scripts/out_shift_writes.py tests/cases/iq_swap.stim; then \
	    echo "the check passed a case that sets IQ_SWAP"; exit 1; fi

iq-swap-bench: $(IQ_BENCH_OUT)/files.f
	$(call bench_runs,$(IQ_BENCH_OUT)/files.f,$(IQ_TESTS),$(IQ_BENCH_OUT),)

iq-swap-bench-locked: $(IQ_LOCKED_OUT)/files.f
	$(call bench_runs,$(IQ_LOCKED_OUT)/files.f,$(IQ_LOCKED_TESTS),$(IQ_LOCKED_OUT),)

# The iq_swap case on two wrong copies of the RTL, which must fail it:
# output selects that read the decoder's bit in the quadrature cycle instead
# of the copy held in the in-phase cycle, and a bit that keeps its value
# through rst_core_n
IQ_WRONG := $(IQ)/wrong
iq-swap-bench-wrong: $(IQ_BENCH_OUT)/files.f
	mkdir -p $(IQ_WRONG)/cycle $(IQ_WRONG)/reset
	sed 's/swap_hold ? /iq_swap ? /' rtl/top/sfb_output_stage.sv > $(IQ_WRONG)/cycle/sfb_output_stage.sv
	sed "s/iq_swap <= 1'b0;/iq_swap <= iq_swap;/" rtl/top/sfb_config_decoder.sv > $(IQ_WRONG)/reset/sfb_config_decoder.sv
	! cmp -s rtl/top/sfb_output_stage.sv $(IQ_WRONG)/cycle/sfb_output_stage.sv
	! cmp -s rtl/top/sfb_config_decoder.sv $(IQ_WRONG)/reset/sfb_config_decoder.sv
	sed 's#^rtl/top/sfb_output_stage.sv$$#$(IQ_WRONG)/cycle/sfb_output_stage.sv#' $(IQ_BENCH_OUT)/files.f > $(IQ_WRONG)/cycle/files.f
	sed 's#^rtl/top/sfb_config_decoder.sv$$#$(IQ_WRONG)/reset/sfb_config_decoder.sv#' $(IQ_BENCH_OUT)/files.f > $(IQ_WRONG)/reset/files.f
	for wrong in cycle reset; do \
	    if $(call bench_run,$(IQ_WRONG)/$$wrong/files.f,iq_swap,$(IQ_WRONG)/$$wrong/run.log,); then \
	        echo "the iq_swap case passed with the wrong RTL ($$wrong)"; exit 1; fi; \
	done
	grep "^check iq_swap .*FAIL" $(IQ_WRONG)/cycle/run.log
	grep "^check composite .*FAIL" $(IQ_WRONG)/reset/run.log

# The fixed bench and its cases, and the bench with the case and every
# case, on the final netlists of both levels with the kit's cell and memory
# models and no delays
IQ_LOCKED_FINAL := $(IQ)/final_locked
$(IQ_LOCKED_FINAL)/files.f: $(BUILD)/sfb_top/final.v $(BUILD)/carrier_group/final.v tb/sfb_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(BUILD)/carrier_group/final.v $(BUILD)/sfb_top/final.v tb/sfb_tb.sv > $@

IQ_BENCH_FINAL := $(IQ)/final
$(IQ_BENCH_FINAL)/files.f: $(BUILD)/sfb_top/final.v $(BUILD)/carrier_group/final.v $(IQ_BENCH)
	@mkdir -p $(@D)
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(BUILD)/carrier_group/final.v $(BUILD)/sfb_top/final.v $(IQ_BENCH) > $@

.PHONY: iq-swap-bench-locked-final iq-swap-bench-final
iq-swap-bench-locked-final: $(IQ_LOCKED_FINAL)/files.f
	$(call bench_runs,$(IQ_LOCKED_FINAL)/files.f,$(IQ_LOCKED_TESTS),$(IQ_LOCKED_FINAL),)

iq-swap-bench-final: $(IQ_BENCH_FINAL)/files.f
	$(call bench_runs,$(IQ_BENCH_FINAL)/files.f,$(IQ_TESTS),$(IQ_BENCH_FINAL),)
