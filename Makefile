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
stage_extra_finish = $(call mode_constraints,$(1))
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
# in by KLayout
KIT_LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
gds_lef_carrier_group := $(foreach m,$(GROUP_MACROS),$(SRAM)/lef/$(m).lef)
gds_lef_sfb_top := $(foreach m,$(TOP_MACROS),$(SRAM)/lef/$(m).lef) $(BUILD)/carrier_group/carrier_group.lef
gds_layouts_carrier_group := $(foreach m,$(GROUP_MACROS),$(SRAM)/gds/$(m).gds)
gds_layouts_sfb_top := $(foreach m,$(TOP_MACROS),$(SRAM)/gds/$(m).gds) $(BUILD)/carrier_group/final.gds

define gds_rule
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/10_final.odb scripts/gds_merge.py $(filter $(BUILD)/%,$(gds_layouts_$(1)))
	$(PYTHON_EXE) scripts/gds_merge.py $(BUILD)/$(1)/final.def $$@ $(KIT_LAYER_MAP) \
	    --lef $(TECH_LEF) $(PLATFORM)/lef/sg13g2_stdcell.lef $(gds_lef_$(1)) \
	    --gds $(CELL_GDS) $(gds_layouts_$(1)) \
	    > $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -5 $(BUILD)/$(1)/logs/gds.log; exit 1; }
	grep "^gds_merge" $(BUILD)/$(1)/logs/gds.log
endef
$(foreach level,carrier_group sfb_top,$(eval $(call gds_rule,$(level))))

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

# Checks on the placed group in each mode: constraints that name nothing,
# unconstrained endpoints, illegal macros and unconnected supplies
$(BUILD)/carrier_group/checks_%.ok: $(BUILD)/carrier_group/6_place.odb flow/checks.tcl \
    constraints/carrier_group_%.sdc constraints/carrier_group.sdc
	$(call run_layout,carrier_group,checks,checks_$*,FLOW_MODE=$*)
	touch $@

# Equivalence of the group's last netlist with its RTL
$(BUILD)/carrier_group/equivalence.ok: $(BUILD)/carrier_group/6_place.odb $(GROUP_RTL)
	$(call run_equivalence,carrier_group,$(GROUP_RTL),$(SLOW_CELL_LIB) $(foreach m,$(GROUP_MACROS),$(SRAM)/lib/$(m)$(SLOW)),clk_core clk_mod)
	touch $@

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
abstract-group: $(BUILD)/carrier_group/carrier_group.lef $(GROUP_VIEWS)
synth-top: $(BUILD)/sfb_top/synth.v
place-top: $(BUILD)/sfb_top/6_place.odb
route-top: $(BUILD)/sfb_top/10_final.odb $(BUILD)/sfb_top/final.gds
scan-sim-top: $(BUILD)/sfb_top/scan_shift.ok
images: doc/images/carrier_group.png doc/images/sfb_top.png

ci-flow: $(BUILD)/carrier_group/checks_func.ok $(BUILD)/carrier_group/checks_shift.ok \
    $(BUILD)/carrier_group/check_floorplan.ok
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
# placement with the group's abstract and views, and the floorplan checks.
# Every step runs, the summary counts them, and any failure fails the target.
CI_OUT := $(BUILD)/ci
CI_STEPS := top-function group-function group-flow group-equivalence group-early \
    top-place top-early floorplan floorplan-wrong

# Builds that several steps read, each made once before them
CI_BUILDS := group-placed top-synth

# Lanes run side by side, each step after the one before it in its lane. The
# functional checks take longest and have a lane to themselves. With every
# tool on THREADS threads the three lanes take about 12, and four more for the
# half minute of the group's detailed route on ROUTE_THREADS.
CI_LANES := \
    top-function \
    group-placed,top-place,top-early \
    top-synth,group-function,group-flow,floorplan-wrong,group-equivalence,group-early,floorplan

# What a step needs to have passed, in another lane or its own
CI_NEEDS_top-place := group-placed top-synth
CI_NEEDS_top-early := top-place
CI_NEEDS_group-flow := group-placed
CI_NEEDS_floorplan-wrong := group-placed
CI_NEEDS_group-equivalence := group-placed
CI_NEEDS_group-early := group-placed
CI_NEEDS_floorplan := group-placed top-place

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

# Sign-off: both levels rebuilt to GDS from the committed sources, the
# whole sign-off run on the group and then on the top (the top's levels check
# reads the group's run), and the project's own checks: flat timing, clocks
# and hold cells, the scan flush of both levels, the four-state reset
# simulation and the floorplan checks. Without the layouts nothing else can
# run, so their failure ends the target; every later step runs and is counted.
# SIGNOFF_FLAGS=--release holds both runs to the release bars, under which
# nothing may be pending.
SIGNOFF_JOBS := 8
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := \
    "signoff run signoff/carrier_group.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)" \
    "signoff run signoff/sfb_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)" \
    "$(MAKE) checks" \
    "$(MAKE) scan-sim-group" \
    "$(MAKE) scan-sim-top" \
    "$(MAKE) four-state" \
    "$(MAKE) check-floorplan" \
    "$(MAKE) check-floorplan-wrong"

.PHONY: signoff
signoff:
	$(MAKE) route-group abstract-group route-top
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "== $$step"; \
	    if sh -c "$$step"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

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

# ECO eco1: power recovery on release 1.1's routed databases. Its build
# folders stand apart and nothing of release 1.1 reads them, so make never
# rebuilds release 1.1 against the ECO. Each level is chosen on sign-off's
# parasitics of its start, then routed and checked in rounds until no
# change lies on a failing path. The top is chosen and checked with the
# group's ECO views.
ECO := $(BUILD)/eco1
ECO_MODES := func shift capture
ECO_ROUNDS := 3
eco_settings = flow/$(1)_eco1.tcl flow/$(1).tcl flow/kit.tcl
eco_constraints = $(foreach mode,$(ECO_MODES),constraints/$(1)_$(mode).sdc) constraints/$(1).sdc constraints/$(1)_capture_scan.sdc
eco_mode_views = $(foreach corner,$(CORNERS),$(ECO)/$(1)/$(1)$(call view_mode_suffix,$(2))_$(corner).lib)
eco_views = $(foreach mode,$(ECO_MODES),$(call eco_mode_views,$(1),$(mode)))
eco_parasitics = $(foreach corner,$(CORNERS),$(ECO)/$(1)/$(1)_$(corner).spef)
eco_block_lefs_sfb_top := $(ECO)/carrier_group/carrier_group.lef
eco_blocks_sfb_top := $(ECO)/carrier_group/carrier_group.lef $(call eco_views,carrier_group)
eco_mode_blocks_sfb_top = $(call eco_mode_views,carrier_group,$(1))

# Sign-off's extraction in OpenROAD, which the ECO times by: $(1) level,
# $(2) DEF, $(3) stem of the SPEF files
define extract_signoff
	FLOW_SETTINGS=flow/$(1)_eco1.tcl EXTRACT_DEF=$(2) EXTRACT_STEM=$(3) EXTRACT_BLOCK_LEFS="$(eco_block_lefs_$(1))" \
	    openroad -exit -no_init -no_splash -threads 1 flow/eco1_extract.tcl > $(ECO)/$(1)/logs/extract_$(notdir $(3)).log 2>&1 \
	    || { tail -20 $(ECO)/$(1)/logs/extract_$(notdir $(3)).log; exit 1; }
endef

# $(1) level
define eco_rules
$(ECO)/$(1)/stamps/start: $(BUILD)/$(1)/10_final.odb flow/eco1_extract.tcl $(call eco_settings,$(1)) $(eco_block_lefs_$(1)) FORCE
	$$(update_stamp)

$(ECO)/$(1)/start_slow_1p08V_125C.spef: $(ECO)/$(1)/stamps/start
	@mkdir -p $(ECO)/$(1)/logs
	$$(call extract_signoff,$(1),$(BUILD)/$(1)/final.def,$(ECO)/$(1)/start)

$(ECO)/$(1)/stamps/choose: $(ECO)/$(1)/start_slow_1p08V_125C.spef $(BUILD)/$(1)/10_final.odb flow/eco1_load.tcl flow/eco1_choose.tcl \
    $(call eco_settings,$(1)) $(call eco_constraints,$(1)) $(eco_blocks_$(1)) FORCE
	$$(update_stamp)

$(ECO)/$(1)/changes.tcl: $(ECO)/$(1)/stamps/choose
	$$(call run_layout_at,$(1),flow/eco1_choose.tcl,choose,ECO_BASE=$(BUILD)/$(1),,$(ECO)/$(1),flow/$(1)_eco1.tcl)
	grep "^eco: [a-z]* [a-z_]*: [0-9]*$$$$" $(ECO)/$(1)/logs/choose.log

$(ECO)/$(1)/stamps/route: $(ECO)/$(1)/changes.tcl flow/eco1_load.tcl flow/eco1_route.tcl flow/eco1_check.tcl flow/eco1_extract.tcl FORCE
	$$(update_stamp)

$(ECO)/$(1)/10_final.odb: $(ECO)/$(1)/stamps/route
	rm -f $(ECO)/$(1)/restored.txt
	for round in $$(shell seq $(ECO_ROUNDS)); do \
	    $$(call run_layout_at,$(1),flow/eco1_route.tcl,route_$$$$round,ECO_BASE=$(BUILD)/$(1),$(ROUTE_THREADS),$(ECO)/$(1),flow/$(1)_eco1.tcl); \
	    $$(call extract_signoff,$(1),$(ECO)/$(1)/10_final.def,$(ECO)/$(1)/routed); \
	    $$(call run_layout_at,$(1),flow/eco1_check.tcl,check_$$$$round,,,$(ECO)/$(1),flow/$(1)_eco1.tcl); \
	    grep -h "^eco: \(applied\|antennas: [0-9]* violations at the end\|check\|routed\)" \
	        $(ECO)/$(1)/logs/route_$$$$round.log $(ECO)/$(1)/logs/check_$$$$round.log; \
	    if [ "$$$$(cat $(ECO)/$(1)/check_result.txt)" = 0 ]; then exit 0; fi; \
	done; \
	echo "eco: $(1) still has changes on failing paths after $(ECO_ROUNDS) rounds"; exit 1

$(ECO)/$(1)/final.def $(ECO)/$(1)/final.v: $(ECO)/$(1)/10_final.odb ;

$(ECO)/$(1)/final.gds: $(ECO)/$(1)/10_final.odb scripts/gds_merge.py $(filter $(ECO)/%,$(subst $(BUILD)/carrier_group,$(ECO)/carrier_group,$(gds_layouts_$(1))))
	$(PYTHON_EXE) scripts/gds_merge.py $(ECO)/$(1)/final.def $$@ $(KIT_LAYER_MAP) \
	    --lef $(TECH_LEF) $(PLATFORM)/lef/sg13g2_stdcell.lef $(subst $(BUILD)/carrier_group,$(ECO)/carrier_group,$(gds_lef_$(1))) \
	    --gds $(CELL_GDS) $(subst $(BUILD)/carrier_group,$(ECO)/carrier_group,$(gds_layouts_$(1))) \
	    > $(ECO)/$(1)/logs/gds.log 2>&1 || { tail -5 $(ECO)/$(1)/logs/gds.log; exit 1; }
	grep "^gds_merge" $(ECO)/$(1)/logs/gds.log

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

.PHONY: eco-group eco-top views-eco-group views-eco-top
eco-group: $(ECO)/carrier_group/10_final.odb $(ECO)/carrier_group/final.gds
views-eco-group: $(ECO)/carrier_group/carrier_group.lef $(call eco_views,carrier_group)
eco-top: $(ECO)/sfb_top/10_final.odb $(ECO)/sfb_top/final.gds
views-eco-top: $(ECO)/sfb_top/sfb_top.lef $(call eco_views,sfb_top)

# Scan shift through the ECO's final netlists, with the chain lengths of
# release 1.1's stitch, since the ECO changes no flop. The netlists are only
# read, so make never reaches the ECO's rules from here, and the simulation
# runs every time.
.PHONY: scan-sim-eco-group scan-sim-eco-top
eco_below_build := $(patsubst $(BUILD)/%,%,$(ECO))/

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

# Hand-off views of both levels for chip integration: merged GDS, routed
# netlist, SPEF at every corner, the SDC of each mode, the abstract and the
# timing views of each mode at every corner
HANDOFF := $(BUILD)/handoff
handoff_sources = $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.v $(BUILD)/$(1)/$(1).lef \
    $(call level_parasitics,$(1)) $(call level_views,$(1))

.PHONY: handoff views-group views-top
views-group: $(BUILD)/carrier_group/carrier_group.lef $(call level_views,carrier_group)
views-top: $(BUILD)/sfb_top/sfb_top.lef $(call level_views,sfb_top)

handoff: $(foreach level,carrier_group sfb_top,$(call handoff_sources,$(level)))
	rm -rf $(HANDOFF)
	$(foreach level,carrier_group sfb_top,\
	    mkdir -p $(HANDOFF)/$(level) && \
	    cp $(BUILD)/$(level)/final.gds $(HANDOFF)/$(level)/$(level).gds && \
	    cp $(BUILD)/$(level)/final.v $(HANDOFF)/$(level)/$(level).v && \
	    cp $(BUILD)/$(level)/$(level).lef $(call level_parasitics,$(level)) $(call level_views,$(level)) $(HANDOFF)/$(level)/ && \
	    $(foreach mode,$(VIEW_MODES),cat constraints/$(level)_$(mode).sdc constraints/$(level).sdc > $(HANDOFF)/$(level)/$(level)_$(mode).sdc &&) true;)
	ls $(HANDOFF)/*
