# Proofs on surviving mutants

FORMAL_DIR = build/formal
HOLE_RTL = rtl/qm_walk_arbiter.sv
HOLE_CONDITION = if (!rst_n || !in_service)

# $(1) run name, $(2) mode, $(3) reset cycles
define hole_history_job
	@mkdir -p $(FORMAL_DIR)/$(1)
	@sed -e '/first_cell_bound: assert/s/.*/      ;/' $(HOLE_RTL) > $(FORMAL_DIR)/$(1)/original.sv
	@sed -e 's/^module qm_walk_arbiter$$/module qm_walk_arbiter_mutant/' \
	  -e '/$(HOLE_CONDITION)$$/{N;s/$(HOLE_CONDITION)\(\n *hole_history_q <= .0;\)/if (1'"'"'b0)\1/}' \
	  $(FORMAL_DIR)/$(1)/original.sv > $(FORMAL_DIR)/$(1)/mutant.sv
	@grep -q 'module qm_walk_arbiter_mutant' $(FORMAL_DIR)/$(1)/mutant.sv && grep -q "if (1'b0)" $(FORMAL_DIR)/$(1)/mutant.sv \
	  || { echo "== $(1): the mutation does not apply to $(HOLE_RTL)"; exit 1; }
	@grep -q ';' $(FORMAL_DIR)/$(1)/original.sv && ! grep -q 'first_cell_bound' $(FORMAL_DIR)/$(1)/original.sv \
	  || { echo "== $(1): the latency assertion is still in the copy"; exit 1; }
	@printf '%s\n' '[options]' 'mode $(2)' 'depth 24' '' '[engines]' 'smtbmc yices' '' '[script]' \
	  'read_slang -D FORMAL -D RESET_CYCLES=$(3) --top miter qm_pkg.sv original.sv mutant.sv hole_history_miter.sv' \
	  'prep -top miter' '' '[files]' $(abspath rtl/qm_pkg.sv) original.sv mutant.sv $(abspath tests/formal/hole_history_miter.sv) \
	  > $(FORMAL_DIR)/$(1)/$(1).sby
	@cp $(FORMAL_DIR)/$(1)/original.sv $(FORMAL_DIR)/$(1)/mutant.sv $(FORMAL_DIR)/$(1)/$(1).sby $(FORMAL_DIR)/
endef

# The latency assertion is left out of both copies, because the miter's
# inputs do not keep to the port rules that it relies on.
.PHONY: mutant-proof mutant-proof-bad
mutant-proof:
	$(call banner,hole history mutant,proof)
	@rm -rf $(FORMAL_DIR)/hole_history $(FORMAL_DIR)/hole_history.*
	$(call hole_history_job,hole_history,prove,16)
	@cd $(FORMAL_DIR) && sby -f hole_history.sby > hole_history.log 2>&1 || { tail -5 hole_history.log; echo "== hole history mutant: proof FAILED"; exit 1; }
	@grep -q 'DONE (PASS' $(FORMAL_DIR)/hole_history.log || { echo "== hole history mutant: no PASS in $(FORMAL_DIR)/hole_history.log"; exit 1; }
	@echo "== hole history mutant: equal to the RTL in service, proved by induction"

# A reset of two cycles leaves the mutant's history uncleared, which the
# bounded check must find.
mutant-proof-bad:
	$(call banner,hole history mutant,on a reset too short)
	@rm -rf $(FORMAL_DIR)/hole_history_short $(FORMAL_DIR)/hole_history_short.*
	$(call hole_history_job,hole_history_short,bmc,2)
	@if (cd $(FORMAL_DIR) && sby -f hole_history_short.sby > hole_history_short.log 2>&1); then \
	  echo "== hole history mutant: passed with a reset of two cycles"; exit 1; fi
	@grep -q 'DONE (FAIL' $(FORMAL_DIR)/hole_history_short.log || { echo "== hole history mutant: no FAIL in $(FORMAL_DIR)/hole_history_short.log"; exit 1; }
	@echo "== hole history mutant: failed as expected with a reset of two cycles"
