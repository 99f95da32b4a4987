# Four-state simulation of the top with the simulator: after each reset, no
# output may be unknown (tb/sfb_xprop_tb.sv). Memories and kit cells use the
# kit's own models.
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := \
    $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# FOUR_STATE_RTL and FOUR_STATE_OUT take another top's RTL and results'
# folder.
FOUR_STATE_RTL = $(TOP_RTL)
FOUR_STATE_OUT = $(BUILD)/four_state

.PHONY: four-state
four-state:
	@mkdir -p $(FOUR_STATE_OUT)
	printf '%s\n' $(FOUR_STATE_RTL) $(KIT_MODELS) tb/sfb_xprop_tb.sv > $(FOUR_STATE_OUT)/files.f
	$(SIMULATOR) sim -f $(FOUR_STATE_OUT)/files.f --top sfb_xprop_tb --threads $(THREADS) -nospecify \
	    > $(FOUR_STATE_OUT)/run.log 2>&1 || { tail -20 $(FOUR_STATE_OUT)/run.log; exit 1; }
	grep -E "samples checked|XPROP" $(FOUR_STATE_OUT)/run.log
	grep -q "^XPROP PASS" $(FOUR_STATE_OUT)/run.log

# The same on the final netlists of both levels, the top's with the group's
# in place of the RTL. four-state-final reads the base build folders, and
# four-state-eco the ECO's, which it only reads, so make never reaches the
# ECO's rules from there and the simulation runs every time.
# $(1) the levels' build folders, $(2) output folder
define four_state_netlists
	@mkdir -p $(2)
	test -f $(1)/carrier_group/final.v && test -f $(1)/sfb_top/final.v
	printf '%s\n' $(KIT_MODELS) $(1)/carrier_group/final.v $(1)/sfb_top/final.v tb/sfb_xprop_tb.sv > $(2)/files.f
	$(SIMULATOR) sim -f $(2)/files.f --top sfb_xprop_tb --threads $(THREADS) -nospecify \
	    > $(2)/run.log 2>&1 || { tail -20 $(2)/run.log; exit 1; }
	grep -E "samples checked|XPROP" $(2)/run.log
	grep -q "^XPROP PASS" $(2)/run.log
endef

.PHONY: four-state-final four-state-eco
four-state-final: $(BUILD)/carrier_group/final.v $(BUILD)/sfb_top/final.v
	$(call four_state_netlists,$(BUILD),$(BUILD)/four_state_final)

four-state-eco:
	$(call four_state_netlists,$(ECO),$(ECO)/four_state)

# The bench with crossing skew (tests/skew/sfb_skew.sv): every case at two
# seeds with a random extra cycle on each crossing synchronizer's first
# stage, which must stay bit-exact, and one case with the extra cycle on
# every first stage, which must fail. The test_mode case is left out: it
# runs every domain on one clock and requires each round to take its beats
# at the same edges as the first, which a random skew changes by design.
# reset_mod_decision is left out too: each of its resets falls so that the
# scheduler sees it in the cycle of a kept entry's decision, and one more
# cycle in the configuration FIFO's clear crossing, which the skew gives at
# random, moves that decision before the reset and so gives the entry up
# (the specification, Resets and errors). It fails there at seeds 1 and 2.
# The bench is the copy with the IQ_SWAP case (IQ_BENCH). SKEW_RTL,
# SKEW_BENCH, SKEW_CASES and SKEW_PLUSARGS (a case folder) take another
# top's sources, with SKEW_OUT for its results.
# BENCH_TESTS are the cases of the top's design description and then those
# that only the group's lists (reset_mod_release, reset_mod_decision), since
# the top's sign-off takes at most 12 bench runs.
BENCH_TESTS = $(shell python3 -c 'import json; names = [p[6:] for f in ("design.json", "designs/carrier_group.json") for p in json.load(open(f))["bench"]["plusargs"] if p.startswith("+test=")]; print(" ".join(dict.fromkeys(names)))')
SKEW_CASES = $(filter-out test_mode reset_mod_decision,$(BENCH_TESTS))
SKEW_SEEDS := 1 2
SKEW_RTL = $(TOP_RTL)
SKEW_BENCH = $(IQ_BENCH)
SKEW_PLUSARGS =
SKEW_OUT = $(BUILD)/skew
skew_run = $(SIMULATOR) sim -f $(SKEW_OUT)/files.f --top sfb_tb --seed $(2) --threads $(THREADS) -nospecify \
    +test=$(1) +period_ns=7.142 $(SKEW_PLUSARGS) $(3) > $(SKEW_OUT)/$(1)_$(2)$(4).log 2>&1

.PHONY: skew-sim skew-sim-bad
$(SKEW_OUT)/files.f: $(SKEW_RTL) tests/skew/sfb_skew.sv $(SKEW_BENCH)
	@mkdir -p $(@D)
	printf '%s\n' $(SKEW_RTL) $(KIT_MODELS) tests/skew/sfb_skew.sv $(SKEW_BENCH) > $@

skew-sim: $(SKEW_OUT)/files.f
	@failed=0; \
	for test in $(SKEW_CASES); do for seed in $(SKEW_SEEDS); do \
	    $(call skew_run,$${test},$${seed},+skew,); \
	    if grep -q "^BENCH PASS" $(SKEW_OUT)/$${test}_$$seed.log \
	        && grep -q "^SKEW [1-9][0-9]* late" $(SKEW_OUT)/$${test}_$$seed.log; then result=pass; \
	    else result=FAIL; failed=$$((failed + 1)); fi; \
	    echo "skew $$test seed $$seed: $$result, $$(grep -h '^SKEW' $(SKEW_OUT)/$${test}_$$seed.log)"; \
	done; done; \
	test $$failed -eq 0

skew-sim-bad: $(SKEW_OUT)/files.f
	@if $(call skew_run,reset_mod,1,+skew_all,_bad) && grep -q "^BENCH PASS" $(SKEW_OUT)/reset_mod_1_bad.log; then \
	    echo "the bench passed with skew on every first stage"; exit 1; fi; \
	grep -q "^SKEW [1-9]" $(SKEW_OUT)/reset_mod_1_bad.log || { echo "no skew was applied"; exit 1; }; \
	echo "the bench fails with skew on every first stage, as it must"

# A run of the functional bench from a file list: $(1) file list, $(2) test,
# $(3) log, $(4) more plusargs
bench_run = $(SIMULATOR) sim -f $(1) --top sfb_tb --seed 1 --threads $(THREADS) -nospecify \
    +test=$(2) +period_ns=7.142 $(4) > $(3) 2>&1

# Register banks of a level (LEVEL=carrier_group or sfb_top) with their load
# conditions and the fraction of the workload's cycles in which each loads,
# counted by monitors bound into the bench (scripts/register_banks.py);
# with BANKS_POWER, a sign-off per-instance power report, the saving of clock
# gates on the banks that qualify. BANKS_ROOT is the repository whose RTL and
# bench are read, this one by default, BANKS_OUT the results' folder and
# BANKS_TABLE a table other than scripts/register_banks.tsv.
LEVEL ?= carrier_group
BANKS_ROOT ?= .
BANKS_POWER ?=
BANKS_OUT ?= $(BUILD)/banks
BANKS_TABLE ?=
.PHONY: register-banks
register-banks:
	python3 scripts/register_banks.py --level $(LEVEL) --root $(BANKS_ROOT) --out $(BANKS_OUT) \
	    --kit $(KIT_VERILOG) --models "$(KIT_MODELS)" $(if $(BANKS_POWER),--power $(BANKS_POWER)) \
	    $(if $(BANKS_TABLE),--table $(BANKS_TABLE)) \
	    --simulate "$(SIMULATOR) sim -f {files} --top sfb_tb --threads $(THREADS) -nospecify +test=workload +period_ns=7.142"
