# Stilt-SFB: synthesis and layout of the carrier group and the top

BUILD := build
THREADS := 4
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

.PHONY: all synth-group place-group abstract-group synth-top place-top images \
    ci-flow equivalence check-floorplan check-floorplan-wrong FORCE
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

# Layout through global placement, one checkpoint per stage
STAGES := floorplan:1_floorplan scan_swap:2_scan macros:3_macros pins:4_pins power_grid:5_power_grid global_place:6_place
FLOW_COMMON := flow/load.tcl flow/kit.tcl

stage_extra_power_grid = $(wildcard flow/power_grid_*.tcl)
stage_extra_global_place = constraints/$(1)_func.sdc constraints/$(1).sdc
level_extra_sfb_top = $(BUILD)/carrier_group/carrier_group.lef $(BUILD)/carrier_group/carrier_group_slow_1p08V_125C.lib

# $(1) level, $(2) script, $(3) checkpoint, $(4) previous step's output
define stage_rules
$(BUILD)/$(1)/stamps/$(3): $(4) flow/$(2).tcl flow/$(1).tcl $(FLOW_COMMON) $(call stage_extra_$(2),$(1)) $(level_extra_$(1)) FORCE
	$$(update_stamp)

$(BUILD)/$(1)/$(3).odb: $(BUILD)/$(1)/stamps/$(3)
	@mkdir -p $(BUILD)/$(1)/logs
	$$(call run_layout,$(1),$(2),$(3))
	@echo "$(1): $(3) done"
endef

define level_rules
$(eval previous := $(BUILD)/$(1)/synth.v)
$(foreach stage,$(STAGES),\
  $(eval $(call stage_rules,$(1),$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(previous)))\
  $(eval previous := $(BUILD)/$(1)/$(word 2,$(subst :, ,$(stage))).odb))
endef
$(foreach level,carrier_group sfb_top,$(eval $(call level_rules,$(level))))

# Abstract and timing views of the placed group, a session per corner
GROUP_VIEWS := $(foreach corner,$(CORNERS),$(BUILD)/carrier_group/carrier_group_$(corner).lib)

$(BUILD)/carrier_group/stamps/abstract: $(BUILD)/carrier_group/6_place.odb flow/abstract.tcl \
    flow/timing_view.tcl flow/carrier_group.tcl $(FLOW_COMMON) \
    constraints/carrier_group_func.sdc constraints/carrier_group.sdc FORCE
	$(update_stamp)

$(BUILD)/carrier_group/carrier_group.lef: $(BUILD)/carrier_group/stamps/abstract
	$(call run_layout,carrier_group,abstract,abstract)

$(BUILD)/carrier_group/carrier_group_%.lib: $(BUILD)/carrier_group/stamps/abstract
	$(call run_layout,carrier_group,timing_view,view_$*,FLOW_CORNER=$*)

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

# Floorplan and scan targets of a placed level, against its settings
$(BUILD)/%/check_floorplan.ok: $(BUILD)/%/6_place.odb scripts/check_floorplan.tcl flow/%.tcl
	$(call check_floorplan,$*,flow/$*.tcl)
	touch $@

define check_floorplan
	CHECK_LEVEL=$(1) CHECK_DEF=$(BUILD)/$(1)/6_place.def CHECK_SETTINGS=$(2) \
	    openroad -exit -no_init -no_splash -threads $(THREADS) scripts/check_floorplan.tcl > $(BUILD)/$(1)/logs/check_floorplan.log 2>&1; \
	    status=$$?; grep -E "^(FAIL|check_floorplan|utilization|scan|pins|keep-outs|channel)" $(BUILD)/$(1)/logs/check_floorplan.log; exit $$status
endef

# Pictures of the placed levels
doc/images/%.png: $(BUILD)/%/6_place.odb scripts/picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/picture.py $(BUILD)/$*/6_place.def $@ 700 $(TECH_LEF) $(PLATFORM)/lef/sg13g2_stdcell.lef \
	    $(foreach m,$(GROUP_MACROS) $(TOP_MACROS),$(SRAM)/lef/$(m).lef) $(if $(filter sfb_top,$*),$(BUILD)/carrier_group/carrier_group.lef) \
	    > $(BUILD)/$*/logs/picture.log 2>&1 || { tail -5 $(BUILD)/$*/logs/picture.log; exit 1; }

synth-group: $(BUILD)/carrier_group/synth.v
place-group: $(BUILD)/carrier_group/6_place.odb
abstract-group: $(BUILD)/carrier_group/carrier_group.lef $(GROUP_VIEWS)
synth-top: $(BUILD)/sfb_top/synth.v
place-top: $(BUILD)/sfb_top/6_place.odb
images: doc/images/carrier_group.png doc/images/sfb_top.png

ci-flow: $(BUILD)/carrier_group/checks_func.ok $(BUILD)/carrier_group/checks_shift.ok \
    $(BUILD)/carrier_group/check_floorplan.ok
equivalence: $(BUILD)/carrier_group/equivalence.ok
check-floorplan: $(BUILD)/carrier_group/check_floorplan.ok $(BUILD)/sfb_top/check_floorplan.ok

# The floorplan check on wrong settings, which must fail
check-floorplan-wrong: $(BUILD)/carrier_group/6_place.odb
	if ( $(call check_floorplan,carrier_group,tests/cases/floorplan_wrong_settings.tcl) ); then \
	    echo "check_floorplan passed wrong settings"; exit 1; fi

FORCE:

# Continuous integration: functional sign-off checks, the group's flow
# through global placement, its equivalence, the early sign-off of both
# levels and the floorplan checks. Every step runs; the summary line counts
# them, and any failure fails the target.
CI_OUT := $(BUILD)/ci
CI_STEPS := \
    "signoff run signoff/sfb_top.toml --only lock,design,bench,mutants -j $(THREADS) --out $(CI_OUT)/sfb_top" \
    "signoff run signoff/carrier_group.toml --only lock,design -j $(THREADS) --out $(CI_OUT)/carrier_group" \
    "$(MAKE) ci-flow" \
    "$(MAKE) equivalence" \
    "signoff run signoff/carrier_group.toml --early $(BUILD)/carrier_group/6_place.def -j $(THREADS) --out $(CI_OUT)/carrier_group_early" \
    "$(MAKE) place-top" \
    "signoff run signoff/sfb_top.toml --early $(BUILD)/sfb_top/6_place.def -j $(THREADS) --out $(CI_OUT)/sfb_top_early" \
    "$(MAKE) check-floorplan" \
    "$(MAKE) check-floorplan-wrong"

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if sh -c "$$step"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
