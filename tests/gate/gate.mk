# Gate-level checks

GATE_DIR ?= build/gatesims
GATE_STAGE ?= final
GATE_LEVELS = qm_slice ashland_qm
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS = $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)) $(CELL_MODEL_DIR)/empty.v
MACRO_MODELS = sim/qm_memory_defects_pkg.sv sim/fakeregfile_128x64.sv
# The RTL instantiates the kit's clock gate inside its wrapper, so every
# simulation of the RTL reads the kit's model of that cell.
CLOCK_GATE_MODEL = $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
GATE_RTL_FILES ?= $(RTL_FILES)

# netlists and chains of each level
# The top's netlist holds the slices as instances of the slice netlist.
GATE_NETLIST_qm_slice ?= build/qm_slice/$(GATE_STAGE)/qm_slice.v
GATE_NETLIST_ashland_qm ?= build/ashland_qm/$(GATE_STAGE)/ashland_qm.v
GATE_NETLISTS_qm_slice = $(GATE_NETLIST_qm_slice)
GATE_NETLISTS_ashland_qm = $(GATE_NETLIST_qm_slice) $(GATE_NETLIST_ashland_qm)
GATE_CHAINS_qm_slice ?= build/qm_slice/place/qm_slice.chains
GATE_CHAINS_ashland_qm ?= build/ashland_qm/place/ashland_qm.chains

# chain definitions, written by make chains
# The top's definition takes in the slice's for each slice segment.
CHAINS_DIR ?= build/chains
# the clock gates' test enable and the capture protocol
# Every gate's test enable is scan_en, which settles at the gates within one
# dead shift cycle after it falls.
SCAN_EN_DEAD_CYCLES = 1
CHAINS_FLAGS ?= --test-enable scan_en --dead-cycles $(SCAN_EN_DEAD_CYCLES)
GATE_DEFINITION_qm_slice ?= $(CHAINS_DIR)/qm_slice.chains
GATE_DEFINITION_ashland_qm ?= $(CHAINS_DIR)/ashland_qm.chains
GATE_BLOCK_DEFINITIONS_qm_slice =
GATE_BLOCK_DEFINITIONS_ashland_qm = $(GATE_DEFINITION_qm_slice)
GATE_BLOCKS_qm_slice =
GATE_BLOCKS_ashland_qm = $(foreach slice,0 1 2 3 4 5 6 7,--block u_slice$(slice)=$(GATE_DEFINITION_qm_slice))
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

# Chain definition of each level
# Each definition is checked against its netlist as it is written, and the
# simulations refuse one made from other files than those in place. File
# dates say nothing here, since a stage that reruns with the same result
# leaves the later stages alone.
CHAINS_TARGETS = $(addprefix chains-,$(GATE_LEVELS))
.PHONY: chains $(CHAINS_TARGETS)
chains:
	@$(call each_target,$(CHAINS_TARGETS),chain definitions)
$(CHAINS_TARGETS): chains-%:
	$(call banner,$*,chain definition)
	@$(call require,$(GATE_NETLIST_$*) $(GATE_CHAINS_$*) $(GATE_BLOCK_DEFINITIONS_$*),$* chain definition)
	@python3 scripts/chain_definitions.py --level $* --chains $(GATE_CHAINS_$*) --netlist $(GATE_NETLIST_$*) \
	  --count $(SCAN_CHAINS_$*) $(GATE_BLOCKS_$*) $(CHAINS_FLAGS) --out $(GATE_DEFINITION_$*)
	$(call banner,$*,chain definition written)

# scan shift through every chain
SCAN_SHIFT_TARGETS = $(addprefix scan-shift-,$(GATE_LEVELS))
.PHONY: scan-shift $(SCAN_SHIFT_TARGETS)
scan-shift:
	@$(call each_target,$(SCAN_SHIFT_TARGETS),scan shift)
$(SCAN_SHIFT_TARGETS): scan-shift-%:
	$(call banner,$*,scan shift)
	@$(call require,$(GATE_NETLISTS_$*) $(GATE_DEFINITION_$*),$* scan shift)
	@$(call gate_files,$(GATE_DIR)/$@,$(GATE_NETLISTS_$*),tests/gate/scan_shift_tb.sv)
	@python3 tests/gate/chain_include.py --definition $(GATE_DEFINITION_$*) --count $(SCAN_CHAINS_$*) \
	  --out $(GATE_DIR)/$@/chains.svh
	@$(call gate_simulate,$*,$(GATE_DIR)/$@/files.f,scan_shift_tb,$(GATE_DIR)/$@ tests/gate,$(GATE_DEFINES_$*),$(GATE_DIR)/$@/simulation.log)
	@$(call passed,$*: scan shift passed,$(GATE_DIR)/$@/simulation.log)
	$(call banner,$*,scan shift passed)

# BIST of all macros through the TAP
# The run also dumps the activity of the March C- run for the IR drop check.
BIST_DEFINES ?=
BIST_ACTIVITY = $(GATE_DIR)/bist-netlist/march.vcd
.PHONY: bist-netlist
bist-netlist:
	$(call banner,ashland_qm,netlist BIST)
	@$(call require,$(GATE_NETLISTS_ashland_qm),ashland_qm netlist BIST)
	@$(call gate_files,$(GATE_DIR)/$@,$(GATE_NETLISTS_ashland_qm),tb/qm_tap_driver.sv tests/gate/bist_tb.sv)
	@$(call run_simulation,ashland_qm,$(GATE_DIR)/$@/files.f,bist_tb,tests/gate,$(BIST_DEFINES),$(GATE_DIR)/$@/simulation.log,$(GATE_SIM_FLAGS) +activity=$(abspath $(BIST_ACTIVITY)))
	@$(call passed,ashland_qm: bist passed on all 64 macros,$(GATE_DIR)/$@/simulation.log)
	@$(call require,$(BIST_ACTIVITY),ashland_qm netlist BIST activity)
	$(call banner,ashland_qm,netlist BIST passed)

# Scan capture through the link loops of the slice
# The fault-free netlist must capture what the loops' reference gives, and
# its unload is kept. Each netlist copy with a planted stuck-at fault must
# then unload something else in the pattern that targets the fault.
CAPTURE_DIR = $(GATE_DIR)/scan-capture
CAPTURE_UNLOAD ?= $(CAPTURE_DIR)/fault-free/unload.txt
CAPTURE_FAULTS = lane_select packet_corrected_bit walk_grant
CAPTURE_FAULT_lane_select = --loop walk --register 'u_walk_path.sent_cell_q[0]'
CAPTURE_FAULT_packet_corrected_bit = --loop packet --corrected-bit 5
CAPTURE_FAULT_walk_grant = --loop walk --register 'u_walk_arbiter.grant_q[5]'
CAPTURE_VALUE_lane_select ?= 0
CAPTURE_VALUE_packet_corrected_bit ?= 1
CAPTURE_VALUE_walk_grant ?= 0
CAPTURE_TARGETS = scan-capture-fault-free $(addprefix scan-capture-,$(CAPTURE_FAULTS))
.PHONY: scan-capture $(CAPTURE_TARGETS)
scan-capture:
	@$(call each_target,$(CAPTURE_TARGETS),scan capture)
scan-capture-fault-free:
	$(call banner,qm_slice,scan capture)
	@$(call require,$(GATE_NETLIST_qm_slice) $(GATE_DEFINITION_qm_slice),qm_slice scan capture)
	@$(call gate_files,$(CAPTURE_DIR)/fault-free,$(GATE_NETLIST_qm_slice),tests/gate/scan_capture_tb.sv)
	@python3 tests/gate/chain_include.py --definition $(GATE_DEFINITION_qm_slice) --count $(SCAN_CHAINS_qm_slice) \
	  --out $(CAPTURE_DIR)/fault-free/chains.svh
	@echo +unload_out=$(abspath $(CAPTURE_DIR)/fault-free/unload.txt) >> $(CAPTURE_DIR)/fault-free/files.f
	@$(call gate_simulate,qm_slice,$(CAPTURE_DIR)/fault-free/files.f,scan_capture_tb,$(CAPTURE_DIR)/fault-free tests/gate,,$(CAPTURE_DIR)/fault-free/simulation.log)
	@$(call passed,qm_slice: scan capture passed,$(CAPTURE_DIR)/fault-free/simulation.log)
	$(call banner,qm_slice,scan capture passed)
$(addprefix scan-capture-,$(CAPTURE_FAULTS)): scan-capture-%:
	$(call banner,qm_slice,scan capture with fault $*)
	@$(call require,$(GATE_NETLIST_qm_slice) $(GATE_DEFINITION_qm_slice) $(CAPTURE_UNLOAD),qm_slice scan capture with fault $*)
	@mkdir -p $(CAPTURE_DIR)/faults
	@python3 tests/gate/stuck_at.py $(addprefix --liberty ,$(CELL_LIBS)) $(CAPTURE_FAULT_$*) --value $(CAPTURE_VALUE_$*) \
	  $(GATE_NETLIST_qm_slice) $(CAPTURE_DIR)/faults/$*.v | tee $(CAPTURE_DIR)/faults/$*.log | grep -v ' tied to '
	@$(call gate_files,$(CAPTURE_DIR)/$*,$(CAPTURE_DIR)/faults/$*.v,tests/gate/scan_capture_tb.sv)
	@python3 tests/gate/chain_include.py --definition $(GATE_DEFINITION_qm_slice) --count $(SCAN_CHAINS_qm_slice) \
	  --out $(CAPTURE_DIR)/$*/chains.svh
	@printf '%s\n' +unload_reference=$(abspath $(CAPTURE_UNLOAD)) +fault=$* >> $(CAPTURE_DIR)/$*/files.f
	@$(call gate_simulate,qm_slice,$(CAPTURE_DIR)/$*/files.f,scan_capture_tb,$(CAPTURE_DIR)/$* tests/gate,,$(CAPTURE_DIR)/$*/simulation.log)
	@$(call passed,qm_slice: fault $* changes,$(CAPTURE_DIR)/$*/simulation.log)
	$(call banner,qm_slice,scan capture with fault $* passed)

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
	@printf '%s\n' $(CLOCK_GATE_MODEL) $(abspath $(GATE_RTL_FILES) $(MACRO_MODELS) tests/gate/reset_unknowns_tb.sv) > $(GATE_DIR)/$@/files.f
	@$(call simulate,$*,$(GATE_DIR)/$@/files.f,reset_unknowns_tb,tests/gate,$(GATE_DEFINES_$*),$(GATE_DIR)/$@/simulation.log)
	@$(call passed,$*: no control output unknown,$(GATE_DIR)/$@/simulation.log)
	$(call banner,$*,reset unknowns on the RTL passed)

# project scripts of the sign-off run
SIGNOFF_SCRIPTS += chains scan-shift bist-netlist reset-unknowns scan-capture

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
	@python3 tests/gate/bad_definition.py --swap 2 100 101 $(GATE_DEFINITION_qm_slice) $(BAD_DIR)/qm_slice_swapped.chains
	@$(call expect_failure,scan-shift-qm_slice GATE_DIR=$(BAD_DIR) GATE_DEFINITION_qm_slice=$(BAD_DIR)/qm_slice_swapped.chains,qm_slice: chain 2 position 100 holds,$(BAD_DIR)/scan_shift_swapped.log)
	@python3 tests/gate/bad_definition.py --drop-last 5 $(GATE_DEFINITION_qm_slice) $(BAD_DIR)/qm_slice_short.chains
	@$(call expect_failure,scan-shift-qm_slice GATE_DIR=$(BAD_DIR) GATE_DEFINITION_qm_slice=$(BAD_DIR)/qm_slice_short.chains,qm_slice: chain 5 of ,$(BAD_DIR)/scan_shift_short.log)
	@$(call expect_failure,bist-netlist GATE_DIR=$(BAD_DIR) BIST_DEFINES=PLANT_STUCK_WORD=37,first failing word 37,$(BAD_DIR)/bist_netlist.log)
	@$(foreach level,$(GATE_LEVELS),python3 tests/gate/bad_netlist.py --unknown-output '$(BAD_OUTPUT_$(level))' \
	  $(GATE_NETLIST_$(level)) $(BAD_DIR)/$(level)_unknown_output.v;)
	@$(call expect_failure,reset-unknowns-qm_slice GATE_DIR=$(BAD_DIR) GATE_NETLIST_qm_slice=$(BAD_DIR)/qm_slice_unknown_output.v,qm_slice: rel_ready[0] unknown,$(BAD_DIR)/reset_unknowns_qm_slice.log)
	@$(call expect_failure,reset-unknowns-ashland_qm GATE_DIR=$(BAD_DIR) GATE_NETLIST_ashland_qm=$(BAD_DIR)/ashland_qm_unknown_output.v,ashland_qm: rel_ready[3] unknown,$(BAD_DIR)/reset_unknowns_ashland_qm.log)
	@sed "s/out_valid_q <= '0;/out_valid_q <= 'x;/" $(BAD_RTL_FILE) > $(BAD_DIR)/$(notdir $(BAD_RTL_FILE))
	@grep -q "out_valid_q <= 'x;" $(BAD_DIR)/$(notdir $(BAD_RTL_FILE)) || { echo "== no reset of out_valid_q in $(BAD_RTL_FILE)"; exit 1; }
	@$(call expect_failure,reset-unknowns-rtl-ashland_qm GATE_DIR=$(BAD_DIR) GATE_RTL_FILES="$(filter-out $(BAD_RTL_FILE),$(RTL_FILES)) $(BAD_DIR)/$(notdir $(BAD_RTL_FILE))",ashland_qm: deq_valid[0] unknown,$(BAD_DIR)/reset_unknowns_rtl_ashland_qm.log)
	@python3 tests/gate/stuck_at.py $(addprefix --liberty ,$(CELL_LIBS)) $(CAPTURE_FAULT_walk_grant) --value 0 \
	  $(GATE_NETLIST_qm_slice) $(BAD_DIR)/qm_slice_walk_grant.v > $(BAD_DIR)/stuck_at.log
	@$(call expect_failure,scan-capture-fault-free GATE_DIR=$(BAD_DIR) GATE_NETLIST_qm_slice=$(BAD_DIR)/qm_slice_walk_grant.v,qm_slice: pattern walk_granted: u_ram_walk0 observes,$(BAD_DIR)/scan_capture_fault_free.log)
	@$(MAKE) --no-print-directory scan-capture-fault-free GATE_DIR=$(BAD_DIR) > $(BAD_DIR)/scan_capture_reference.log 2>&1 \
	  || { echo "== the fault-free scan capture failed, see $(BAD_DIR)/scan_capture_reference.log"; exit 1; }
	@$(call expect_failure,scan-capture-lane_select GATE_DIR=$(BAD_DIR) CAPTURE_VALUE_lane_select=1,fault lane_select left the unload of its pattern walk_chained unchanged,$(BAD_DIR)/scan_capture_lane_select.log)
	$(call banner,gate checks,failed on every bad input)
