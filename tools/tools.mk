# Tool commands

ifndef TOOLS_MK
TOOLS_MK := 1

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_SLOW_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_MACROS := RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
              RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
KIT_MACRO_SLOW_LIBS := $(foreach macro,$(KIT_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
TOOL_THREADS := 4
comma := ,
space := $(subst ,, )

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION = $(shell $(SYNTH_TOOL) --version)
# synth_netlist(top, rtl files, include folders, sdc, netlist, reports folder, stages folder, parameters as NAME VALUE pairs)
synth_netlist = $(SYNTH_TOOL) $(SYNTH_SCRIPT) top $(1) files "$(2)" includes "$(3)" sdc $(4) netlist $(5) \
                reports $(6) stages $(7) parameters "$(8)" register_names $(SYNTH_REGISTER_NAMES)
# synth_units(top, rtl files, include folders, sdc, reports folder, parameters as NAME VALUE pairs): units kept as
# modules, for the size report only
SYNTH_UNITS_SCRIPT := tools/synth_units.tcl
synth_units = $(SYNTH_TOOL) $(SYNTH_UNITS_SCRIPT) top $(1) files "$(2)" includes "$(3)" sdc $(4) reports $(5) \
              parameters "$(6)"

# Place and route
PNR_TOOL := laypnr
PNR_EXE = $(shell command -v $(PNR_TOOL))
PNR_VERSION = $(shell $(PNR_TOOL) --version)
# Tree-builder options of the router's own, beyond OpenROAD's: bound the skew, keep the taps' equal depth, and ignore data slack
FLOW_CTS_OPTIONS := -max_skew 0.15 -no_insertion_delay -no_timing
# Repair options of the router's own for the timing ECO on the routed layout: copy no registers, since the
# equivalence proof pairs registers by name
FLOW_ECO_REPAIR_OPTIONS := -copy_registers off
FLOW_ECO_HOOKS := tools/pnr_eco_hooks.tcl
# The route stage's repair on extracted wires, a command of the router's own, behind a procedure
FLOW_ROUTED_REPAIR := tools/pnr_routed_repair.tcl
export FLOW_ECO_REPAIR_OPTIONS FLOW_ECO_HOOKS FLOW_ROUTED_REPAIR
# Settings of the router's own, sourced by every layout stage
FLOW_TOOL_HOOKS := tools/pnr_hooks.tcl
export FLOW_TOOL_HOOKS
# pnr_script(script, log)
pnr_script = $(PNR_TOOL) -exit -no_init -no_splash -threads $(TOOL_THREADS) -log $(2) $(1)

# Simulation
SIM_TOOL := poppy
SIM_VERSION = $(shell $(SIM_TOOL) --version)
# sim_run(file list, top, seed)
sim_run = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS)
# sim_random_start(seed, module): two-state simulation with a random start state in module
sim_random_start = --two-state=random:$(1) --two-state-module $(2)
# sim_redraw_start(seed, module): sim_random_start, with the state drawn again where a bench expands `SIM_REDRAW_STATE
sim_redraw_start = --two-state=random:$(1) --two-state-module $(2) --two-state-untimed +define+SIM_REDRAW_STATE=\$$poppy_redraw

# Equivalence
EQ_TOOL := eqcheck
EQ_VERSION = $(shell $(EQ_TOOL) --version)
EQ_CLOCKS := clk_xgs, clk_gpon, sw_clk, reg_clk, scan_clk
EQ_SCAN_OUTPUTS := scan_out
EQ_WALL_SECONDS := 3600
# Set for a netlist after the clock tree, whose copies of a clock gate drive the paired registers
EQ_CLONED_GATES ?=

# eq_prepare(top, rtl files, include folders, netlist, stages folder, folder): reference, netlist copy and job in folder/in.
# The scan outputs leave both designs, because the chains exist only in the netlist.
# Every RTL register has one flip-flop of its name and polarity in the netlist, so the registers are compared in pairs
# from the first cycle, and no reset sequence is needed.
define eq_prepare
rm -rf $(6)/in && mkdir -p $(6)/in
$(SYNTH_TOOL) ref --top $(1) --lib $(KIT_SLOW_LIB) $(foreach lib,$(KIT_MACRO_SLOW_LIBS),--lib $(lib)) \
    $(foreach folder,$(3),-I $(folder)) --threads $(TOOL_THREADS) --names slang --remove-port $(EQ_SCAN_OUTPUTS) --findings $(6)/in/ref.findings -o $(6)/in/ref.v $(2) \
    > $(6)/ref.log 2>&1
sed -e '/^module $(1)[[:space:]]*(/,/);/s/,[[:space:]]*$(EQ_SCAN_OUTPUTS)\b//' \
    -e '/^module $(1)[[:space:]]*(/,/);/{/^[[:space:]]*$(EQ_SCAN_OUTPUTS),[[:space:]]*$$/d}' \
    -e 's/^\([[:space:]]*\)output\(.*[[:space:]]\)$(EQ_SCAN_OUTPUTS);/\1wire\2$(EQ_SCAN_OUTPUTS);/' $(4) > $(6)/in/net.v
if [ -d $(5) ]; then cp -r $(5) $(6)/in/stages; fi
printf '%s\n' \
    "input_paths:" \
    "  - ['in/ref.v', 'in/ref.v.boxes']" \
    "  - ['in/net.v', 'in/ref.v.boxes']" \
    "verilog_design1_top: '$(1)'" \
    "verilog_design2_top: '$(1)'" \
    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(KIT_SLOW_LIB) $(KIT_MACRO_SLOW_LIBS),'$(lib)'))]" \
    "mode: strict" \
    "registers: paired" \
    "polarity: same" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: [$(EQ_CLOCKS)]" \
    "control_rule: off" \
    "constants: {scan_en: 0}" \
    $(if $(EQ_CLONED_GATES),"cloned_gates: allow") \
    "threads: $(TOOL_THREADS)" \
    "budget_wall_s: $(EQ_WALL_SECONDS)" \
    "report_json: report.json" \
    "log_file: eq.log" \
    > $(6)/job.yaml
if [ -d $(6)/in/stages ]; then echo "hints: ['in/stages']" >> $(6)/job.yaml; fi
endef

# eq_run(folder): the check runs in the real folder, since it refuses paths through links
eq_run = (cd $$(realpath $(1)) && $(EQ_TOOL) --config job.yaml > eq.out 2>&1)

endif
