# The project's own checks on the finished levels, run by the layout tool:
# flat timing across both levels, clock skew, insertion and pin gaps, the
# trees of the test enables and resets, and the area of hold repair, each
# also on limits that it must fail

# The levels checked lie in CHECK_LAYOUT, with the settings files and
# sign-off runs named by CHECK_SUFFIX (flow/LEVEL$(CHECK_SUFFIX).tcl).
# Make builds the layouts of $(BUILD) before it checks them. A layout in any
# other folder, such as the ECO's, is only read: the rules there would
# rebuild a whole flow, so its files are never named as prerequisites.
CHECK_LAYOUT := $(BUILD)
CHECK_SUFFIX :=
CHECK_MODES := $(VIEW_MODES)
CHECK_OUT := $(CHECK_LAYOUT)/checks
check_built = $(if $(filter $(BUILD),$(CHECK_LAYOUT)),$(1))
check_read_only = $(if $(filter $(BUILD),$(CHECK_LAYOUT)),,$(1))
CHECK_CORNERS := slow_1p08V_125C fast_1p32V_m40C
CHECK_COMMON := scripts/check_common.tcl scripts/check_limits.tcl
CHECK_BAD_LIMITS := tests/cases/check_limits_tight.tcl

.PHONY: checks check-flat-timing check-clocks check-fanout-trees check-hold-buffers check-views \
    check-flat-timing-bad check-clocks-bad check-clocks-bad-top check-fanout-trees-bad check-hold-buffers-bad \
    check-views-bad check-views-capture check-views-capture-bad

# Parasitics of a finished level, the first of these that is newer than its
# DEF: the layout's own extraction as sign-off makes it (routed_CORNER.spef,
# which the ECO writes), the sign-off run's under CHECK_SIGNOFF_RUNS, or
# else extracted here. A level that is not routed yet has none, and its
# checks then say so. A layout that is only read is compared by date here,
# since make must not reach it.
CHECK_SIGNOFF_RUNS := $(BUILD)/signoff
check_spefs = $(foreach corner,$(CHECK_CORNERS),$(1)$(corner).spef)
newer_spefs = $(foreach spef,$(call check_spefs,$(1)),[ $(spef) -nt $(2) ] &&) true

$(CHECK_OUT)/%/parasitics.ok: $(call check_built,$(BUILD)/%/final.def) scripts/check_extract.tcl flow/eco1_extract.tcl $(call check_read_only,FORCE)
	@mkdir -p $(@D)
	@def=$(CHECK_LAYOUT)/$*/final.def; \
	routed=$(CHECK_LAYOUT)/$*/routed_; \
	signoff=$(CHECK_SIGNOFF_RUNS)/$*$(CHECK_SUFFIX)/parasitics/; \
	if [ -f $@ ] && [ -z "$$(find $$def scripts/check_extract.tcl flow/eco1_extract.tcl $(call check_spefs,$${routed}) $(call check_spefs,$${signoff}) \
	    -newer $@ 2>/dev/null)" ]; then \
	    echo "$*: parasitics up to date"; \
	elif $(call newer_spefs,$${routed},$$def); then \
	    $(foreach corner,$(CHECK_CORNERS),cp $${routed}$(corner).spef $(@D)/$(corner).spef &&) \
	    echo "$*: parasitics of the layout's sign-off extraction"; \
	elif [ -n "$(CHECK_SIGNOFF_RUNS)" ] && $(call newer_spefs,$${signoff},$$def); then \
	    $(foreach corner,$(CHECK_CORNERS),cp $${signoff}$(corner).spef $(@D)/$(corner).spef &&) \
	    echo "$*: parasitics of the sign-off run"; \
	else \
	    CHECK_LEVEL=$* CHECK_DEF=$$def CHECK_OUT=$(CHECK_OUT) \
	        openroad -exit -no_init -no_splash -threads 1 scripts/check_extract.tcl \
	        > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }; \
	    echo "$*: parasitics extracted from $$def"; \
	fi
	@touch $@

check_parasitics = $(foreach level,$(1),$(if $(wildcard $(CHECK_LAYOUT)/$(level)/final.def),$(CHECK_OUT)/$(level)/parasitics.ok))

# $(1) script, $(2) level, $(3) more settings of the environment, $(4) suffix
# of the report and log. The script writes its items to the report; the log
# holds the tool's own output.
define run_check
mkdir -p $(CHECK_OUT)/$(2); \
$(3) CHECK_LEVEL=$(2) CHECK_BUILD=$(CHECK_LAYOUT) CHECK_SUFFIX=$(CHECK_SUFFIX) CHECK_OUT=$(CHECK_OUT) \
    CHECK_REPORT=$(CHECK_OUT)/$(2)/$(1)$(4).txt \
    $(LAYOUT) -exit -no_splash -threads $(THREADS) scripts/$(1).tcl > $(CHECK_OUT)/$(2)/$(1)$(4).log 2>&1; \
status=$$?; \
cat $(CHECK_OUT)/$(2)/$(1)$(4).txt 2>/dev/null; \
grep -q "^$(1): [0-9]* passed, [0-9]* failed$$" $(CHECK_OUT)/$(2)/$(1)$(4).txt 2>/dev/null \
    || { echo "$(1) on $(2) stopped early:"; tail -5 $(CHECK_OUT)/$(2)/$(1)$(4).log; status=1; }; \
exit $$status
endef

# On the tight limits a check must fail, and on each kind of item named in
# $(3), having run to its summary
define expect_failure
if ( $(call run_check,$(1),$(2),CHECK_LIMITS=$(CHECK_BAD_LIMITS),_bad) ); then \
    echo "$(1) passed on $(CHECK_BAD_LIMITS)"; exit 1; \
fi; \
for kind in $(3); do \
    grep -q "^FAIL $$kind/" $(CHECK_OUT)/$(2)/$(1)_bad.txt \
        || { echo "$(1) did not fail on $$kind with $(CHECK_BAD_LIMITS)"; exit 1; }; \
done; \
grep -q "^$(1): [0-9]* passed, [0-9]* failed$$" $(CHECK_OUT)/$(2)/$(1)_bad.txt \
    || { echo "$(1) stopped before its summary on $(CHECK_BAD_LIMITS)"; exit 1; }; \
echo "$(1) fails on $(CHECK_BAD_LIMITS), as it must"
endef

CHECK_DEPENDS := $(CHECK_COMMON) $(call check_parasitics,carrier_group sfb_top)

check-flat-timing: scripts/check_flat_timing.tcl $(CHECK_DEPENDS)
	@$(call run_check,check_flat_timing,sfb_top)

check-clocks: scripts/check_clocks.tcl $(CHECK_DEPENDS)
	@( $(call run_check,check_clocks,carrier_group) ); group=$$?; \
	( $(call run_check,check_clocks,sfb_top) ); top=$$?; \
	[ $$group -eq 0 ] && [ $$top -eq 0 ]

check-fanout-trees: scripts/check_fanout_trees.tcl $(CHECK_DEPENDS)
	@( $(call run_check,check_fanout_trees,carrier_group) ); group=$$?; \
	( $(call run_check,check_fanout_trees,sfb_top) ); top=$$?; \
	[ $$group -eq 0 ] && [ $$top -eq 0 ]

check-hold-buffers: scripts/check_hold_buffers.tcl $(CHECK_DEPENDS)
	@( $(call run_check,check_hold_buffers,carrier_group) ); group=$$?; \
	( $(call run_check,check_hold_buffers,sfb_top) ); top=$$?; \
	[ $$group -eq 0 ] && [ $$top -eq 0 ]

# The bad cases run on the group where they can, so that they show the
# checks failing before the top is routed
check-flat-timing-bad: scripts/check_flat_timing.tcl $(CHECK_BAD_LIMITS) $(CHECK_DEPENDS)
	@$(call expect_failure,check_flat_timing,sfb_top,setup hold)

check-clocks-bad: scripts/check_clocks.tcl $(CHECK_BAD_LIMITS) $(CHECK_DEPENDS)
	@$(call expect_failure,check_clocks,carrier_group,skew insertion)

# The pin gap is judged only at the top
check-clocks-bad-top: scripts/check_clocks.tcl $(CHECK_BAD_LIMITS) $(CHECK_DEPENDS)
	@$(call expect_failure,check_clocks,sfb_top,pins)

check-fanout-trees-bad: scripts/check_fanout_trees.tcl $(CHECK_BAD_LIMITS) $(CHECK_DEPENDS)
	@$(call expect_failure,check_fanout_trees,carrier_group,depth)

check-hold-buffers-bad: scripts/check_hold_buffers.tcl $(CHECK_BAD_LIMITS) $(CHECK_DEPENDS)
	@$(call expect_failure,check_hold_buffers,carrier_group,hold_share)

# The timing views of both levels against their flat timing, and the group's
# against the slow views copied under every corner's name, which must fail
# at the typical and fast corners in every mode
VIEWS_WRONG := $(CHECK_OUT)/carrier_group/views_wrong_corner

check_mode_views = $(foreach corner,$(CORNERS),$(CHECK_LAYOUT)/$(1)/$(1)$(call view_mode_suffix,$(2))_$(corner).lib)
check_level_views = $(foreach mode,$(CHECK_MODES),$(call check_mode_views,$(1),$(mode)))

check-views: scripts/check_views.tcl $(CHECK_COMMON) $(call check_built,$(foreach level,carrier_group sfb_top,$(call check_level_views,$(level))))
	@( $(call run_check,check_views,carrier_group) ); group=$$?; \
	( $(call run_check,check_views,sfb_top) ); top=$$?; \
	[ $$group -eq 0 ] && [ $$top -eq 0 ]

# The capture views against flat capture timing
check-views-capture: scripts/check_views.tcl $(CHECK_COMMON) $(foreach level,carrier_group sfb_top,$(call capture_views,$(level)))
	@( $(call run_check,check_views,carrier_group,CHECK_MODES=capture,_capture) ); group=$$?; \
	( $(call run_check,check_views,sfb_top,CHECK_MODES=capture,_capture) ); top=$$?; \
	[ $$group -eq 0 ] && [ $$top -eq 0 ]

# The group's shift views copied under the capture names, which have no
# arcs at scan_en, so the capture check must fail at every corner
VIEWS_CAPTURE_WRONG := $(CHECK_OUT)/carrier_group/views_capture_wrong
capture_wrong_views = CHECK_VIEWS=$(VIEWS_CAPTURE_WRONG) CHECK_MODES=capture

check-views-capture-bad: scripts/check_views.tcl $(CHECK_COMMON) $(call mode_views,carrier_group,shift)
	@rm -rf $(VIEWS_CAPTURE_WRONG) && mkdir -p $(VIEWS_CAPTURE_WRONG)
	@$(foreach corner,$(CORNERS),cp $(BUILD)/carrier_group/carrier_group_shift_$(corner).lib \
	    $(VIEWS_CAPTURE_WRONG)/carrier_group_capture_$(corner).lib &&) true
	@if ( $(call run_check,check_views,carrier_group,$(capture_wrong_views),_capture_bad) ); then \
	    echo "check_views passed shift views in place of the capture views"; exit 1; \
	fi; \
	for corner in $(CORNERS); do \
	    grep -q "^FAIL arcs/capture/$$corner:.*scan_en" $(CHECK_OUT)/carrier_group/check_views_capture_bad.txt \
	        || { echo "check_views did not miss the arcs of scan_en at $$corner"; exit 1; }; \
	done; \
	echo "check_views fails on shift views in place of the capture views, as it must"

check-views-bad: scripts/check_views.tcl $(CHECK_COMMON) $(call check_built,$(call check_level_views,carrier_group))
	@rm -rf $(VIEWS_WRONG) && mkdir -p $(VIEWS_WRONG)
	@$(foreach mode,$(CHECK_MODES),$(foreach view,$(call check_mode_views,carrier_group,$(mode)),\
	    cp $(firstword $(call check_mode_views,carrier_group,$(mode))) $(VIEWS_WRONG)/$(notdir $(view)) &&)) true
	@if ( $(call run_check,check_views,carrier_group,CHECK_VIEWS=$(VIEWS_WRONG),_bad) ); then \
	    echo "check_views passed views of the wrong corner"; exit 1; \
	fi; \
	for item in $(foreach mode,$(CHECK_MODES),$(foreach corner,$(filter-out slow%,$(CORNERS)),paths/$(mode)/$(corner))); do \
	    grep -q "^FAIL $$item:" $(CHECK_OUT)/carrier_group/check_views_bad.txt \
	        || { echo "check_views did not fail $$item on views of the wrong corner"; exit 1; }; \
	done; \
	echo "check_views fails on views of the wrong corner, as it must"

# Every check and bad case runs; the summary counts them
CHECK_STEPS := check-flat-timing check-clocks check-fanout-trees check-hold-buffers check-views check-views-capture \
    check-flat-timing-bad check-clocks-bad check-clocks-bad-top check-fanout-trees-bad check-hold-buffers-bad \
    check-views-bad check-views-capture-bad

checks:
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The same checks and bad cases on the ECO's layouts, which are only read,
# in every mode of its settings. The top's views check times its groups by
# the group's ECO views.
# Since make does not follow these files, a netlist, abstract, parasitics
# file or view older than its level's final DEF stops the target before any
# check runs.
.PHONY: checks-eco
checks-eco:
	@stale=$$(for level in carrier_group sfb_top; do \
	    find $(ECO)/$$level -maxdepth 1 \( -name final.v -o -name $$level.lef -o -name "$$level*.lib" \
	        -o -name "$$level*.spef" -o -name "routed_*.spef" \) ! -newer $(ECO)/$$level/final.def; \
	done); \
	[ -z "$$stale" ] || { echo "older than the final DEF of their level:" $$stale; exit 1; }
	@$(MAKE) --no-print-directory checks CHECK_LAYOUT=$(ECO) CHECK_SUFFIX=_eco1 CHECK_MODES="$(ECO_MODES)" \
	    CHECK_STEPS="$(filter-out check-views-capture check-views-capture-bad,$(CHECK_STEPS))"

# The same checks and bad cases on the base layouts in every mode. The
# sign-off runs that make signoff starts beside them empty their folders
# first, so the parasitics are extracted here and never copied from a run.
.PHONY: checks-base
checks-base:
	@$(MAKE) --no-print-directory checks CHECK_SIGNOFF_RUNS= CHECK_MODES="func shift capture" \
	    CHECK_STEPS="$(filter-out check-views-capture check-views-capture-bad,$(CHECK_STEPS))"
