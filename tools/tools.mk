# Tool commands

TOOLS_DIR = $(CURDIR)/tools
export HOOKS_DIR = $(TOOLS_DIR)/hooks
SYNTHESIS = gatesyn
LAYOUT = laypnr
EQUIVALENCE = eqcheck
SIMULATOR = poppy

# Run a command with its full output in a log, show the flow's own lines
# and the tools' summaries as they come, and the end of the log on failure.
# $(1) command, $(2) log, $(3) level
define logged
mkdir -p $(dir $(2)); \
{ $(1); } 2>&1 | tee $(2) | { grep --line-buffered -E '^$(3): |FLOW-040|ERROR|Error|Verdict' || true; } \
  || { echo "failed: end of $(2)"; tail -n 25 $(2); exit 1; }
endef

# Synthesis of one level
# $(1) level, $(2) settings, $(3) log
synthesize = $(call logged,env $(2) $(SYNTHESIS) $(TOOLS_DIR)/synth.tcl,$(3),$(1))

# Layout script
# Every run stops where the tool would drop or guess, which catches a
# constraint that matches nothing, a cell without a view and a pin left open.
LAYOUT_FLAGS = -threads $(THREADS) -no_init --no-guess
# $(1) level, $(2) settings, $(3) script, $(4) log
layout = $(call logged,env $(2) $(LAYOUT) $(LAYOUT_FLAGS) -exit $(3),$(4),$(1))

# Equivalence of the last netlist of the CI flow with the RTL
# The checker refuses links and inputs in its own folder, so it runs in the
# real build folder with each input one folder below. Scan outputs are tied
# low in the RTL and driven by the chains in the netlist, so both sides lose
# them, and the scan enable is held off. With several clocks the checker's
# guard against pulses and crossings is off, so crossings stay with the
# sign-off check.
EQ_LEVEL = qm_slice
EQ_DIR = $(realpath build)/$(EQ_LEVEL)/equivalence
EQ_CLOCKS = core_clk
EQ_RESETS = core_rst_n
EQ_RESET_CYCLES = 16
EQ_LIBS = $(CELL_LIBS) $(MACRO_LIBS)
.PHONY: equivalence eqcheck
eqcheck: equivalence
equivalence: build/$(EQ_LEVEL)/place/$(EQ_LEVEL).v
	@echo "== $(EQ_LEVEL) equivalence $$(date +%T)"
	@rm -rf $(EQ_DIR)
	@mkdir -p $(EQ_DIR)/reference $(EQ_DIR)/netlist
	@cp -r build/$(EQ_LEVEL)/synth/stages $(EQ_DIR)/stages
	@$(call logged,$(SYNTHESIS) ref --top $(EQ_LEVEL) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  -o $(EQ_DIR)/reference/$(EQ_LEVEL).v --findings $(EQ_DIR)/reference/findings.txt $(RTL_FILES),$(EQ_DIR)/reference.log,$(EQ_LEVEL))
	@$(call layout,$(EQ_LEVEL),LEVEL=$(EQ_LEVEL) STAGE=equivalence BLOCK_LEFS= BLOCK_LIBS= NETLIST=$(abspath $<) OUT=$(EQ_DIR)/netlist/$(EQ_LEVEL).v,$(TOOLS_DIR)/scan_out_removed.tcl,$(EQ_DIR)/netlist.log)
	@{ echo "input_paths:"; \
	  echo "  - ['reference/$(EQ_LEVEL).v', 'reference/$(EQ_LEVEL).v.boxes']"; \
	  echo "  - ['netlist/$(EQ_LEVEL).v', 'reference/$(EQ_LEVEL).v.boxes']"; \
	  echo "verilog_design1_top: '$(EQ_LEVEL)'"; \
	  echo "verilog_design2_top: '$(EQ_LEVEL)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQ_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma)$(space),$(strip $(EQ_CLOCKS)))]"; \
	  echo "reset: {$(subst @, ,$(subst $(space),$(comma)$(space),$(foreach reset,$(EQ_RESETS),$(reset):@0)))}"; \
	  echo "reset_cycles: $(EQ_RESET_CYCLES)"; \
	  echo "constants: {scan_en: 0}"; \
	  $(if $(word 2,$(EQ_CLOCKS)),echo "control_rule: off";) \
	  echo "hints: ['stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	} > $(EQ_DIR)/job.yaml
	@cd $(EQ_DIR) && $(call logged,$(EQUIVALENCE) --config job.yaml,check.log,$(EQ_LEVEL))
	@echo "== $(EQ_LEVEL) equivalence passed"

comma = ,
empty =
space = $(empty) $(empty)

# Versions of the tools in use
.PHONY: tool-versions
tool-versions:
	@$(SYNTHESIS) --version | tail -n 1
	@$(LAYOUT) --version
	@$(EQUIVALENCE) --version | tail -n 1
	@$(SIMULATOR) --version
	@signoff --version 2>/dev/null || true

# Gate-level and four-state simulation
# Every run is four-state. Netlists start from unknown state with the
# kit's cell models, with their timing paths and checks off, so a run
# shows function and not timing.
SIM_FLAGS = --threads $(THREADS) --build-threads $(THREADS)
GATE_SIM_FLAGS = $(SIM_FLAGS) -nospecify
SIM_SEED = 1
SIM_TIME_LIMIT = 3600
# $(1) level, $(2) file list, $(3) testbench top, $(4) include folders,
# $(5) defines, $(6) log, $(7) flags
run_simulation = $(call logged,timeout $(SIM_TIME_LIMIT) $(SIMULATOR) sim $(7) -f $(2) --top $(3) --seed $(SIM_SEED) $(addprefix -I ,$(4)) $(addprefix -D,$(5)),$(6),$(1))
# $(1) to $(6) as above
simulate = $(call run_simulation,$(1),$(2),$(3),$(4),$(5),$(6),$(SIM_FLAGS))
gate_simulate = $(call run_simulation,$(1),$(2),$(3),$(4),$(5),$(6),$(GATE_SIM_FLAGS))
