# Gate-level checks

GATE_DIR ?= build/gatesims
GATE_STAGE ?= final
GATE_LEVELS = qm_slice ashland_qm
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS = $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)) $(CELL_MODEL_DIR)/empty.v
MACRO_MODELS = sim/qm_memory_defects_pkg.sv sim/fakeregfile_128x64.sv
GATE_RTL_FILES ?= $(RTL_FILES)

# netlists and chains of each level
# The top's netlist holds the slices as instances of the slice netlist.
GATE_NETLIST_qm_slice ?= build/qm_slice/$(GATE_STAGE)/qm_slice.v
GATE_NETLIST_ashland_qm ?= build/ashland_qm/$(GATE_STAGE)/ashland_qm.v
GATE_NETLISTS_qm_slice = $(GATE_NETLIST_qm_slice)
GATE_NETLISTS_ashland_qm = $(GATE_NETLIST_qm_slice) $(GATE_NETLIST_ashland_qm)
GATE_CHAINS_qm_slice ?= build/qm_slice/place/qm_slice.chains
GATE_CHAINS_ashland_qm ?= build/ashland_qm/place/ashland_qm.chains
GATE_BLOCK_CHAINS_qm_slice =
GATE_BLOCK_CHAINS_ashland_qm = $(foreach slice,0 1 2 3 4 5 6 7,--block u_slice$(slice)=$(GATE_CHAINS_qm_slice))
GATE_DEFINES_qm_slice =
GATE_DEFINES_ashland_qm = TOP_LEVEL

# Stop when an input is missing
# $(1) files, $(2) check
define require
for file in $(1); do \
  if [ ! -s $$file ]; then echo "== $(2) failed: $$file is missing"; exit 1; fi; \
done
endef

# Stop when a netlist is older than its chain definition
# $(1) netlist, $(2) chains, $(3) check
define newer
[ $(1) -nt $(2) ] || { echo "== $(3) failed: $(1) is older than $(2)"; exit 1; }
endef

# Write the file list of a netlist simulation
# The kit models only its RVT cells. Each SLVT cell in use gets a model
# that wraps its RVT twin, which has the same function.
# $(1) run folder, $(2) netlists, $(3) testbench files
define gate_files
rm -rf $(1); mkdir -p $(1); \
python3 tests/gate/slvt_models.py --models $(CELL_MODEL_DIR) --out $(1)/slvt_cells.v $(2); \
printf '%s\n' $(CELL_MODELS) $(abspath $(1)/slvt_cells.v rtl/qm_pkg.sv $(MACRO_MODELS) $(2) $(3)) > $(1)/files.f
endef

# Fail unless the log holds the pass line
# $(1) pass line, $(2) log
define passed
grep -q '^$(1)' $(2) || { echo "== no line '$(1)' in $(2)"; exit 1; }
endef

# Run every target and fail at the end if any of them failed
# $(1) targets, $(2) check
define each_target
failed=""; \
for target in $(1); do \
  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
done; \
if [ -n "$$failed" ]; then echo "== $(2) failed:$$failed"; exit 1; fi
endef

# scan shift through every chain
SCAN_SHIFT_TARGETS = $(addprefix scan-shift-,$(GATE_LEVELS))
.PHONY: scan-shift $(SCAN_SHIFT_TARGETS)
scan-shift:
	@$(call each_target,$(SCAN_SHIFT_TARGETS),scan shift)
$(SCAN_SHIFT_TARGETS): scan-shift-%:
	$(call banner,$*,scan shift)
	@$(call require,$(GATE_NETLISTS_$*) $(GATE_CHAINS_$*) $(GATE_CHAINS_qm_slice),$* scan shift)
	@$(call newer,$(GATE_NETLIST_qm_slice),$(GATE_CHAINS_qm_slice),$* scan shift)
	@$(call newer,$(GATE_NETLIST_$*),$(GATE_CHAINS_$*),$* scan shift)
	@$(call gate_files,$(GATE_DIR)/$@,$(GATE_NETLISTS_$*),tests/gate/scan_shift_tb.sv)
	@python3 tests/gate/chain_lengths.py --chains $(GATE_CHAINS_$*) --count $(SCAN_CHAINS_$*) \
	  $(GATE_BLOCK_CHAINS_$*) $(addprefix --netlist ,$(GATE_NETLISTS_$*)) --out $(GATE_DIR)/$@/chains.svh
	@$(call gate_simulate,$*,$(GATE_DIR)/$@/files.f,scan_shift_tb,$(GATE_DIR)/$@ tests/gate,$(GATE_DEFINES_$*),$(GATE_DIR)/$@/simulation.log)
	@$(call passed,$*: scan shift passed,$(GATE_DIR)/$@/simulation.log)
	$(call banner,$*,scan shift passed)

# BIST of all macros through the TAP
BIST_DEFINES ?=
.PHONY: bist-netlist
bist-netlist:
	$(call banner,ashland_qm,netlist BIST)
	@$(call require,$(GATE_NETLISTS_ashland_qm),ashland_qm netlist BIST)
	@$(call gate_files,$(GATE_DIR)/$@,$(GATE_NETLISTS_ashland_qm),tb/qm_tap_driver.sv tests/gate/bist_tb.sv)
	@$(call gate_simulate,ashland_qm,$(GATE_DIR)/$@/files.f,bist_tb,tests/gate,$(BIST_DEFINES),$(GATE_DIR)/$@/simulation.log)
	@$(call passed,ashland_qm: bist passed on all 64 macros,$(GATE_DIR)/$@/simulation.log)
	$(call banner,ashland_qm,netlist BIST passed)

# control outputs after reset, on each netlist and on the RTL
RESET_NETLIST_TARGETS = $(addprefix reset-unknowns-,$(GATE_LEVELS))
RESET_RTL_TARGETS = $(addprefix reset-unknowns-rtl-,$(GATE_LEVELS))
.PHONY: reset-unknowns $(RESET_NETLIST_TARGETS) $(RESET_RTL_TARGETS)
reset-unknowns:
	@$(call each_target,$(RESET_RTL_TARGETS) $(RESET_NETLIST_TARGETS),reset unknowns)
$(RESET_NETLIST_TARGETS): reset-unknowns-%:
	$(call banner,$*,reset unknowns on the netlist)
	@$(call require,$(GATE_NETLISTS_$*),$* reset unknowns)
	@$(call gate_files,$(GATE_DIR)/$@,$(GATE_NETLISTS_$*),tests/gate/reset_unknowns_tb.sv)
	@$(call gate_simulate,$*,$(GATE_DIR)/$@/files.f,reset_unknowns_tb,tests/gate,$(GATE_DEFINES_$*),$(GATE_DIR)/$@/simulation.log)
	@$(call passed,$*: no control output unknown,$(GATE_DIR)/$@/simulation.log)
	$(call banner,$*,reset unknowns on the netlist passed)
$(RESET_RTL_TARGETS): reset-unknowns-rtl-%:
	$(call banner,$*,reset unknowns on the RTL)
	@rm -rf $(GATE_DIR)/$@; mkdir -p $(GATE_DIR)/$@
	@printf '%s\n' $(abspath $(GATE_RTL_FILES) $(MACRO_MODELS) tests/gate/reset_unknowns_tb.sv) > $(GATE_DIR)/$@/files.f
	@$(call simulate,$*,$(GATE_DIR)/$@/files.f,reset_unknowns_tb,tests/gate,$(GATE_DEFINES_$*),$(GATE_DIR)/$@/simulation.log)
	@$(call passed,$*: no control output unknown,$(GATE_DIR)/$@/simulation.log)
	$(call banner,$*,reset unknowns on the RTL passed)

# project scripts of the sign-off run
SIGNOFF_SCRIPTS += scan-shift bist-netlist reset-unknowns

# Checks on bad inputs
# Each check runs on an input with one planted fault and must fail with a
# message that names that fault.
BAD_DIR = $(GATE_DIR)/bad
BAD_SCAN_FLOP_qm_slice = bist_fail_addr[3]$$_DFF_P_
BAD_SCAN_FLOP_ashland_qm = u_tap.tdo_q$$_DFFE_NP_
BAD_OUTPUT_qm_slice = rel_ready
BAD_OUTPUT_ashland_qm = rel_ready[3]
BAD_RTL_FILE = rtl/qm_walk_path.sv

# $(1) make arguments, $(2) text that the log must hold, $(3) log
define expect_failure
if $(MAKE) --no-print-directory $(1) > $(3) 2>&1; then echo "== passed on a bad input: $(1)"; exit 1; fi; \
grep -qF '$(2)' $(3) || { echo "== failed without '$(2)', see $(3)"; exit 1; }; \
echo "== failed as expected: $(1)"
endef

.PHONY: gate-bad-inputs
gate-bad-inputs:
	$(call banner,gate checks,on bad inputs)
	@rm -rf $(BAD_DIR); mkdir -p $(BAD_DIR)
	@$(foreach level,$(GATE_LEVELS),python3 tests/gate/bad_netlist.py --tie '$(BAD_SCAN_FLOP_$(level))/SI=1' \
	  $(GATE_NETLIST_$(level)) $(BAD_DIR)/$(level)_chain_cut.v;)
	@$(call expect_failure,scan-shift-qm_slice GATE_DIR=$(BAD_DIR) GATE_NETLIST_qm_slice=$(BAD_DIR)/qm_slice_chain_cut.v,qm_slice: scan shift FAILED on 1 of 8 chains,$(BAD_DIR)/scan_shift_qm_slice.log)
	@$(call expect_failure,scan-shift-ashland_qm GATE_DIR=$(BAD_DIR) GATE_NETLIST_ashland_qm=$(BAD_DIR)/ashland_qm_chain_cut.v,ashland_qm: scan shift FAILED on 1 of 64 chains,$(BAD_DIR)/scan_shift_ashland_qm.log)
	@$(call expect_failure,bist-netlist GATE_DIR=$(BAD_DIR) BIST_DEFINES=PLANT_STUCK_WORD=37,first failing word 37,$(BAD_DIR)/bist_netlist.log)
	@$(foreach level,$(GATE_LEVELS),python3 tests/gate/bad_netlist.py --unknown-output '$(BAD_OUTPUT_$(level))' \
	  $(GATE_NETLIST_$(level)) $(BAD_DIR)/$(level)_unknown_output.v;)
	@$(call expect_failure,reset-unknowns-qm_slice GATE_DIR=$(BAD_DIR) GATE_NETLIST_qm_slice=$(BAD_DIR)/qm_slice_unknown_output.v,qm_slice: rel_ready[0] unknown,$(BAD_DIR)/reset_unknowns_qm_slice.log)
	@$(call expect_failure,reset-unknowns-ashland_qm GATE_DIR=$(BAD_DIR) GATE_NETLIST_ashland_qm=$(BAD_DIR)/ashland_qm_unknown_output.v,ashland_qm: rel_ready[3] unknown,$(BAD_DIR)/reset_unknowns_ashland_qm.log)
	@sed "s/out_valid_q <= '0;/out_valid_q <= 'x;/" $(BAD_RTL_FILE) > $(BAD_DIR)/$(notdir $(BAD_RTL_FILE))
	@grep -q "out_valid_q <= 'x;" $(BAD_DIR)/$(notdir $(BAD_RTL_FILE)) || { echo "== no reset of out_valid_q in $(BAD_RTL_FILE)"; exit 1; }
	@$(call expect_failure,reset-unknowns-rtl-ashland_qm GATE_DIR=$(BAD_DIR) GATE_RTL_FILES="$(filter-out $(BAD_RTL_FILE),$(RTL_FILES)) $(BAD_DIR)/$(notdir $(BAD_RTL_FILE))",ashland_qm: deq_valid[0] unknown,$(BAD_DIR)/reset_unknowns_rtl_ashland_qm.log)
	$(call banner,gate checks,failed on every bad input)
