# Synthesis, layout and equivalence tools, and their command lines

SYNTHESIS := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck
SIMULATOR := poppy

# Options of the layout tool beyond OpenROAD's, which every stage reads
LAYOUT_HOOKS := tools/layout_hooks.tcl

# $(1) level, $(2) top module, $(3) RTL files, $(4) black boxes, $(5) macro Liberty
define run_synthesis
	$(SYNTHESIS) tools/synth.tcl top $(2) files "$(3)" blackbox "$(4)" \
	    sdc $(BUILD)/$(1)/synth.sdc out $(BUILD)/$(1) \
	    tech_lef $(TECH_LEF) cell_lib $(SLOW_CELL_LIB) macro_libs "$(5)" threads $(THREADS) \
	    > $(BUILD)/$(1)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	grep -h "FLOW-040" $(BUILD)/$(1)/logs/synth.log
endef

# $(1) level, $(2) stage script, $(3) log name, $(4) more settings of the
# environment, $(5) threads if not THREADS, $(6) the level's build folder if
# not $(BUILD)/$(1), $(7) settings if not flow/$(1).tcl
define run_layout
	$(4) FLOW_LEVEL=$(1) FLOW_BUILD=$(or $(6),$(BUILD)/$(1)) FLOW_SETTINGS=$(or $(7),flow/$(1).tcl) FLOW_THREADS=$(or $(5),$(THREADS)) FLOW_HOOKS=$(LAYOUT_HOOKS) \
	    $(LAYOUT) -exit -no_splash -threads $(or $(5),$(THREADS)) flow/$(2).tcl \
	    > $(or $(6),$(BUILD)/$(1))/logs/$(3).log 2>&1 || { tail -20 $(or $(6),$(BUILD)/$(1))/logs/$(3).log; exit 1; }
endef

# Equivalence of a level's netlist with its RTL: $(1) level, $(2) RTL files,
# $(3) Liberty files, $(4) clocks, $(5) netlist, $(6) output folder, $(7)
# modules kept as black boxes on both sides, $(8) wall budget in seconds, $(9)
# the synthesis stages to take as hints if not the level's own. The
# checker refuses a path through a link and inputs in its own folder, so it
# runs in the real folder with its inputs one below. The scan outputs are not
# compared: the chains are stitched after placement, and shift is tested by
# simulation. The stages of the level's own synthesis are the hints, also for
# a netlist that the layout or an ECO changed since.
define run_equivalence
	rm -rf $(6) && mkdir -p $(6)/in
	$(SYNTHESIS) ref --top $(1) $(foreach lib,$(3),--lib $(lib)) $(foreach box,$(7),--blackbox $(box)) \
	    --remove-port scan_out --ignore-assertions \
	    --findings $(6)/in/ref.found -o $(6)/in/ref.v $(2) \
	    > $(6)/ref.log 2>&1 || { tail -20 $(6)/ref.log; exit 1; }
	perl -0777 -pe 's/\A(module \S+ \([^;]*?)(?:,\s*(?<![\w\\])scan_out(?=\))|\s+scan_out,)/$$1/;' \
	    -e 's/^ *output \[7:0\] scan_out;/ wire [7:0] scan_out;/m' $(5) > $(6)/in/netlist.v
	! grep -q "output .*scan_out" $(6)/in/netlist.v
	cp -r $(or $(9),$(BUILD)/$(1)/synth_stages) $(6)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(1)'" \
	    "verilog_design2_top: '$(1)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(3),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: dont_care" \
	    "coarse_cells: true" \
	    "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(4),'$(clock)'))]" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: $(8)" \
	    "report_json: report.json" \
	    > $(6)/job.yaml
	cd $$(realpath $(6)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1 \
	    || { tail -20 run.log; python3 $(CURDIR)/tools/equivalence_points.py report.json in/ref.v points.txt; \
	    cat points.txt; exit 1; }
	grep -h "Verdict" $(6)/run.log
endef

# Succeeds only where the run in folder $(1) found a difference, not where it
# gave no answer or refused its inputs
equivalence_unequal = grep -h "Verdict: NOT-EQUIVALENT (exit 1)" $(1)/run.log

# Simulation of a netlist with the kit's cell models and timing checks off:
# $(1) level, $(2) log name, $(3) file list, $(4) top, $(5) plusargs, $(6)
# macros to define
define run_simulation
	$(SIMULATOR) sim -f $(3) --top $(4) --seed 1 -nospecify --threads $(THREADS) $(addprefix -D ,$(6)) $(5) \
	    > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
endef

# The same for a level whose build folder and settings are given: $(1)
# level, $(2) script, $(3) log name, $(4) more settings of the environment,
# $(5) threads if not THREADS, $(6) build folder, $(7) settings file
define run_layout_at
	$(4) FLOW_LEVEL=$(1) FLOW_BUILD=$(6) FLOW_SETTINGS=$(7) FLOW_THREADS=$(or $(5),$(THREADS)) FLOW_HOOKS=$(LAYOUT_HOOKS) \
	    $(LAYOUT) -exit -no_splash -threads $(or $(5),$(THREADS)) $(2) \
	    > $(6)/logs/$(3).log 2>&1 || { tail -20 $(6)/logs/$(3).log; exit 1; }
endef
