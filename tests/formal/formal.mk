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

.PHONY: mutant-proof mutant-proof-bad
mutant-proof: mutant-proof-hole-history mutant-proof-next-cell mutant-proof-bist-step mutant-proof-block-count
mutant-proof-bad: mutant-proof-hole-history-bad mutant-proof-next-cell-bad mutant-proof-bist-step-bad mutant-proof-block-count-bad

# The latency assertion is left out of both copies, because the miter's
# inputs do not keep to the port rules that it relies on.
.PHONY: mutant-proof-hole-history mutant-proof-hole-history-bad
mutant-proof-hole-history:
	$(call banner,hole history mutant,proof)
	@rm -rf $(FORMAL_DIR)/hole_history $(FORMAL_DIR)/hole_history.*
	$(call hole_history_job,hole_history,prove,16)
	@cd $(FORMAL_DIR) && sby -f hole_history.sby > hole_history.log 2>&1 || { tail -5 hole_history.log; echo "== hole history mutant: proof FAILED"; exit 1; }
	@grep -q 'DONE (PASS' $(FORMAL_DIR)/hole_history.log || { echo "== hole history mutant: no PASS in $(FORMAL_DIR)/hole_history.log"; exit 1; }
	@echo "== hole history mutant: equal to the RTL in service, proved by induction"

# A reset of two cycles leaves the mutant's history uncleared, which the
# bounded check must find.
mutant-proof-hole-history-bad:
	$(call banner,hole history mutant,on a reset too short)
	@rm -rf $(FORMAL_DIR)/hole_history_short $(FORMAL_DIR)/hole_history_short.*
	$(call hole_history_job,hole_history_short,bmc,2)
	@if (cd $(FORMAL_DIR) && sby -f hole_history_short.sby > hole_history_short.log 2>&1); then \
	  echo "== hole history mutant: passed with a reset of two cycles"; exit 1; fi
	@grep -q 'DONE (FAIL' $(FORMAL_DIR)/hole_history_short.log || { echo "== hole history mutant: no FAIL in $(FORMAL_DIR)/hole_history_short.log"; exit 1; }
	@echo "== hole history mutant: failed as expected with a reset of two cycles"

# Mutant of the next-packet register: the pop term is dropped from the clock
# gate enable of a fetched next packet in one queue, so the register also
# loads in a pop.
NEXT_CELL_RTL = rtl/qm_queue_state.sv
NEXT_CELL_QUEUE = 11
NEXT_CELL_FILES = $(abspath rtl/qm_pkg.sv rtl/qm_secded_pkt_dec.sv rtl/qm_secded_pkt_enc.sv rtl/qm_clock_gate.sv \
  tests/formal/clock_gate_model.sv tests/formal/next_cell_miter.sv)
NEXT_CELL_CLOCK = $(abspath tests/formal/clock_steps.v)
NEXT_CELL_ASSERTION_OFF = -e '/next_packet_known: assert/s/.*/      ;/'
PROOF_TIME_LIMIT = 5400

# The gated registers are clocked through a latch and an AND gate, so the
# proof runs with multiclock on, where the solver takes one step per clock
# edge and the depths below count steps (two per cycle). The clock is made to
# change at every step. This loses no behaviour, because the design has one
# clock. Between edges no flop moves and the latches only follow their enable,
# so a held clock adds no state and no input that a toggling one lacks.

# $(1) run name, $(2) mode, $(3) depth in steps, $(4) defines, $(5) sed edits of both copies
define next_cell_job
	@rm -rf $(FORMAL_DIR)/$(1) $(FORMAL_DIR)/$(1).*
	@mkdir -p $(FORMAL_DIR)/$(1).src
	@sed -e '' $(5) $(NEXT_CELL_RTL) > $(FORMAL_DIR)/$(1).src/original.sv
	@sed -e 's/^module qm_queue_state$$/module qm_queue_state_mutant/' \
	  -e 's/\(next_load = next_link || (\)!pop_here\[q\] \(&& fetched_here\[q\] && !fetched_is_head_q)\)/\1!((q == $(NEXT_CELL_QUEUE)) ? 1'"'"'b0 : pop_here[q]) \2/' \
	  $(5) $(NEXT_CELL_RTL) > $(FORMAL_DIR)/$(1).src/mutant.sv
	@grep -q 'module qm_queue_state_mutant' $(FORMAL_DIR)/$(1).src/mutant.sv \
	  && [ "$$(grep -c "next_load = next_link || (!((q == $(NEXT_CELL_QUEUE)) ? 1'b0 : pop_here\[q\]) && fetched_here" $(FORMAL_DIR)/$(1).src/mutant.sv)" = 1 ] \
	  && [ "$$(diff $(FORMAL_DIR)/$(1).src/original.sv $(FORMAL_DIR)/$(1).src/mutant.sv | grep -c '^>')" = 2 ] \
	  || { echo "== $(1): the mutation does not apply to $(NEXT_CELL_RTL)"; exit 1; }
	@printf '%s\n' '[options]' 'mode $(2)' 'depth $(3)' 'multiclock on' '' '[engines]' 'smtbmc yices' '' '[script]' \
	  'read_verilog -sv -formal $(notdir $(NEXT_CELL_CLOCK))' \
	  'read_slang -D FORMAL -D MUTANT_QUEUE=$(NEXT_CELL_QUEUE) $(4) --top next_cell_miter $(notdir $(NEXT_CELL_FILES)) original.sv mutant.sv' \
	  'prep -top next_cell_miter' 'memory_map' 'opt -fast' '' '[files]' $(NEXT_CELL_CLOCK) $(NEXT_CELL_FILES) original.sv mutant.sv \
	  > $(FORMAL_DIR)/$(1).src/$(1).sby
endef

# Both copies keep the RTL's own next-packet assertion, which the proof
# needs and proves with the rest.
.PHONY: mutant-proof-next-cell mutant-proof-next-cell-bad
mutant-proof-next-cell:
	$(call banner,next cell mutant,proof)
	$(call next_cell_job,next_cell,prove,4,,)
	@cd $(FORMAL_DIR)/next_cell.src && timeout $(PROOF_TIME_LIMIT) sby -f -d ../next_cell next_cell.sby > ../next_cell.log 2>&1 \
	  || { tail -5 ../next_cell.log; echo "== next cell mutant: proof FAILED or timed out"; exit 1; }
	@grep -q 'DONE (PASS' $(FORMAL_DIR)/next_cell.log || { echo "== next cell mutant: no PASS in $(FORMAL_DIR)/next_cell.log"; exit 1; }
	@echo "== next cell mutant: equal to the RTL on every output, proved by induction"

# Without the reset at power-up the count and next flags can start apart,
# and the mutant then reads another packet link. The RTL's next-packet
# assertion and the strengthening would fail first, so both are left out.
mutant-proof-next-cell-bad:
	$(call banner,next cell mutant,without a reset)
	$(call next_cell_job,next_cell_unreset,bmc,32,-D NO_RESET=1 -D OUTPUTS_ONLY,$(NEXT_CELL_ASSERTION_OFF))
	@! grep -q 'next_packet_known' $(FORMAL_DIR)/next_cell_unreset.src/original.sv \
	  || { echo "== next cell mutant: the next-packet assertion is still in the copy"; exit 1; }
	@if (cd $(FORMAL_DIR)/next_cell_unreset.src && timeout $(PROOF_TIME_LIMIT) sby -f -d ../next_cell_unreset next_cell_unreset.sby \
	  > ../next_cell_unreset.log 2>&1); then echo "== next cell mutant: passed without a reset"; exit 1; fi
	@grep -q 'DONE (FAIL' $(FORMAL_DIR)/next_cell_unreset.log || { echo "== next cell mutant: no FAIL in $(FORMAL_DIR)/next_cell_unreset.log"; exit 1; }
	@grep -q 'failed assertion next_cell_miter.same_' $(FORMAL_DIR)/next_cell_unreset.log \
	  || { echo "== next cell mutant: the failure is not at an output"; exit 1; }
	@echo "== next cell mutant: failed as expected at an output without a reset"

# Mutant of the BIST step gate: the gate stays open in the last step of the
# march, so the sequencer moves past its final element and address.
BIST_STEP_RTL = rtl/qm_bist_seq.sv
BIST_STEP_FILES = $(abspath tests/formal/clock_steps.v rtl/qm_clock_gate.sv tests/formal/clock_gate_model.sv \
  tests/formal/bist_step_miter.sv)

# $(1) run name, $(2) defines
define bist_step_job
	@rm -rf $(FORMAL_DIR)/$(1) $(FORMAL_DIR)/$(1).*
	@mkdir -p $(FORMAL_DIR)/$(1).src
	@cp $(BIST_STEP_RTL) $(FORMAL_DIR)/$(1).src/original.sv
	@sed -e 's/^module qm_bist_seq ($$/module qm_bist_seq_mutant (/' \
	  -e 's/\(step_load = .*(running && \)!(last_address && (element == UP_R0))/\11'"'"'b1/' \
	  $(BIST_STEP_RTL) > $(FORMAL_DIR)/$(1).src/mutant.sv
	@grep -q 'module qm_bist_seq_mutant' $(FORMAL_DIR)/$(1).src/mutant.sv \
	  && [ "$$(grep -c "(running && 1'b1)" $(FORMAL_DIR)/$(1).src/mutant.sv)" = 1 ] \
	  || { echo "== $(1): the mutation does not apply to $(BIST_STEP_RTL)"; exit 1; }
	@printf '%s\n' '[options]' 'mode prove' 'multiclock on' '' '[engines]' 'abc pdr' '' '[script]' \
	  'read_verilog -sv -formal clock_steps.v' \
	  'read_slang -D FORMAL $(2) --top bist_step_miter $(filter %.sv,$(notdir $(BIST_STEP_FILES))) original.sv mutant.sv' \
	  'prep -top bist_step_miter' '' '[files]' $(BIST_STEP_FILES) original.sv mutant.sv \
	  > $(FORMAL_DIR)/$(1).src/$(1).sby
endef

.PHONY: mutant-proof-bist-step mutant-proof-bist-step-bad
mutant-proof-bist-step:
	$(call banner,BIST step mutant,proof)
	$(call bist_step_job,bist_step,)
	@cd $(FORMAL_DIR)/bist_step.src && timeout $(PROOF_TIME_LIMIT) sby -f -d ../bist_step bist_step.sby > ../bist_step.log 2>&1 \
	  || { tail -5 ../bist_step.log; echo "== BIST step mutant: proof FAILED or timed out"; exit 1; }
	@grep -q 'DONE (PASS' $(FORMAL_DIR)/bist_step.log || { echo "== BIST step mutant: no PASS in $(FORMAL_DIR)/bist_step.log"; exit 1; }
	@echo "== BIST step mutant: equal to the RTL wherever the collars read the address, proved by PDR"

# The mutant leaves its address at 0 after the march, where the RTL holds
# 127, so a compare of the address in every cycle must fail.
mutant-proof-bist-step-bad:
	$(call banner,BIST step mutant,with the address compared in every cycle)
	$(call bist_step_job,bist_step_address,-D ADDRESS_ALWAYS)
	@if (cd $(FORMAL_DIR)/bist_step_address.src && timeout $(PROOF_TIME_LIMIT) sby -f -d ../bist_step_address bist_step_address.sby \
	  > ../bist_step_address.log 2>&1); then echo "== BIST step mutant: passed with the address compared in every cycle"; exit 1; fi
	@grep -q 'DONE (FAIL' $(FORMAL_DIR)/bist_step_address.log || { echo "== BIST step mutant: no FAIL in $(FORMAL_DIR)/bist_step_address.log"; exit 1; }
	@grep -q 'bist_step_miter.same_address' $(FORMAL_DIR)/bist_step_address.log \
	  || { echo "== BIST step mutant: the failure is not at the address"; exit 1; }
	@echo "== BIST step mutant: failed as expected at the address"

# Mutant of the block cell count: bit 14 of the count register reads 0, as
# the register's output stuck at 0 would. The proof runs in two parts. The
# slice part shows, for one slice's admission and release lane under the
# interface rules and with the admission decision left free, that the
# slice's share of the count never exceeds 2,040 cells. The block part
# takes that bound for each of the eight slices and shows that the count
# stays below 16,384 and that both counters drive the same outputs.
BLOCK_COUNT_RTL = rtl/qm_block_occupancy.sv
BLOCK_COUNT_DIR = $(FORMAL_DIR)/block_count.rtl
BLOCK_COUNT_TIME_LIMIT = 600
BLOCK_COUNT_SLICE_FILES = $(abspath tests/formal/clock_steps.v rtl/qm_pkg.sv rtl/qm_clock_gate.sv \
  tests/formal/clock_gate_model.sv rtl/qm_skid_fifo.sv rtl/qm_rel_path.sv rtl/qm_admission.sv \
  tests/formal/block_count_part.sv tests/formal/block_count_slice.sv)
BLOCK_COUNT_MITER_FILES = $(abspath tests/formal/clock_steps.v rtl/qm_pkg.sv rtl/qm_clock_gate.sv \
  tests/formal/clock_gate_model.sv $(BLOCK_COUNT_DIR)/original.sv $(BLOCK_COUNT_DIR)/mutant.sv \
  tests/formal/block_count_part.sv tests/formal/block_count_miter.sv)
BLOCK_COUNT_INDUCTION = smtbmc yices -- --noincr
BLOCK_COUNT_CUT = cutpoint w:u_admission.admit

# The script is prep without wreduce, and the solver runs without its
# incremental mode, because either one keeps the solver from rewriting the
# sums. The prefix step of the block part takes 5 seconds this way, and was
# still running after 5 minutes with the incremental mode and after 2 with
# wreduce.
BLOCK_COUNT_PREP = 'proc' 'opt_expr -keepdc' 'opt_clean' 'check' 'opt -noff -keepdc' 'memory_dff' 'opt_clean' \
  'memory_collect' 'opt -noff -keepdc -fast' 'check' 'flatten'

# make the RTL copy and the mutant
define block_count_copies
	@rm -rf $(BLOCK_COUNT_DIR) && mkdir -p $(BLOCK_COUNT_DIR)
	@cp $(BLOCK_COUNT_RTL) $(BLOCK_COUNT_DIR)/original.sv
	@sed -e 's/^module qm_block_occupancy$$/module qm_block_occupancy_mutant/' \
	  -e 's/^\( *\)block_count_q <=/\1block_count_stored <=/' \
	  -e 's/^\( *\)logic \[BLOCK_COUNT_W-1:0\] *block_count_q;$$/&\n\1logic [BLOCK_COUNT_W-1:0]   block_count_stored;\n\1assign block_count_q = {1'"'"'b0, block_count_stored[BLOCK_COUNT_W-2:0]};/' \
	  $(BLOCK_COUNT_RTL) > $(BLOCK_COUNT_DIR)/mutant.sv
	@grep -q 'module qm_block_occupancy_mutant' $(BLOCK_COUNT_DIR)/mutant.sv \
	  && [ "$$(grep -c 'block_count_stored <=' $(BLOCK_COUNT_DIR)/mutant.sv)" = 2 ] \
	  && grep -q "assign block_count_q = {1'b0, block_count_stored\[BLOCK_COUNT_W-2:0\]};" $(BLOCK_COUNT_DIR)/mutant.sv \
	  && [ "$$(diff $(BLOCK_COUNT_RTL) $(BLOCK_COUNT_DIR)/mutant.sv | grep -c '^>')" = 5 ] \
	  || { echo "== block count mutant: the mutation does not apply to $(BLOCK_COUNT_RTL)"; exit 1; }
endef

# $(1) run name, $(2) top, $(3) mode, $(4) depth, $(5) engine, $(6) defines, $(7) files, $(8) pass after flatten
define block_count_job
	@rm -rf $(FORMAL_DIR)/$(1) $(FORMAL_DIR)/$(1).*
	@mkdir -p $(FORMAL_DIR)/$(1).src
	@printf '%s\n' '[options]' 'mode $(3)' 'depth $(4)' 'multiclock on' '' '[engines]' '$(5)' '' '[script]' \
	  'read_verilog -sv -formal clock_steps.v' \
	  'read_slang -D FORMAL $(6) --top $(2) $(filter %.sv,$(notdir $(7)))' \
	  'hierarchy -top $(2)' $(BLOCK_COUNT_PREP) '$(8)' 'opt_clean' 'memory_map' '' '[files]' $(7) \
	  > $(FORMAL_DIR)/$(1).src/$(1).sby
	@echo "== block count mutant: $(1)"
	@cd $(FORMAL_DIR)/$(1).src && if timeout $(BLOCK_COUNT_TIME_LIMIT) sby -f -d ../$(1) $(1).sby > ../$(1).log 2>&1; \
	  then echo 0; else echo $$?; fi > ../$(1).status
endef

# $(1) run name
define block_count_passed
	@[ "$$(cat $(FORMAL_DIR)/$(1).status)" = 0 ] && grep -q 'DONE (PASS' $(FORMAL_DIR)/$(1).log \
	  || { tail -5 $(FORMAL_DIR)/$(1).log; echo "== block count mutant: $(1) FAILED or timed out"; exit 1; }
endef

# Each layer of a part is proved with the layers below it assumed. The
# slice's accounts are proved one at a time, each by itself, because a
# single run of all four did not finish in ten minutes, nor did induction
# on the count, which PDR proves instead.
.PHONY: mutant-proof-block-count mutant-proof-block-count-bad
mutant-proof-block-count:
	$(call banner,block count mutant,proof)
	$(call block_count_copies)
	$(call block_count_job,block_count_pipeline,block_count_slice,prove,2,$(BLOCK_COUNT_INDUCTION),-D PROVE_PIPELINE,$(BLOCK_COUNT_SLICE_FILES),$(BLOCK_COUNT_CUT))
	$(call block_count_passed,block_count_pipeline)
	$(call block_count_job,block_count_to_come,block_count_slice,prove,2,$(BLOCK_COUNT_INDUCTION),-D PROVE_TO_COME,$(BLOCK_COUNT_SLICE_FILES),$(BLOCK_COUNT_CUT))
	$(call block_count_passed,block_count_to_come)
	$(call block_count_job,block_count_committed,block_count_slice,prove,2,$(BLOCK_COUNT_INDUCTION),-D PROVE_COMMITTED,$(BLOCK_COUNT_SLICE_FILES),$(BLOCK_COUNT_CUT))
	$(call block_count_passed,block_count_committed)
	$(call block_count_job,block_count_charge,block_count_slice,prove,2,$(BLOCK_COUNT_INDUCTION),-D PROVE_CHARGE,$(BLOCK_COUNT_SLICE_FILES),$(BLOCK_COUNT_CUT))
	$(call block_count_passed,block_count_charge)
	$(call block_count_job,block_count_part,block_count_slice,prove,2,$(BLOCK_COUNT_INDUCTION),-D PROVE_PART,$(BLOCK_COUNT_SLICE_FILES),$(BLOCK_COUNT_CUT))
	$(call block_count_passed,block_count_part)
	$(call block_count_job,block_count_bound,block_count_slice,prove,2,$(BLOCK_COUNT_INDUCTION),-D PROVE_BOUND,$(BLOCK_COUNT_SLICE_FILES),$(BLOCK_COUNT_CUT))
	$(call block_count_passed,block_count_bound)
	$(call block_count_job,block_count_traffic,block_count_slice,cover,40,smtbmc yices,,$(BLOCK_COUNT_SLICE_FILES),$(BLOCK_COUNT_CUT))
	$(call block_count_passed,block_count_traffic)
	@[ "$$(grep -c 'reached cover statement' $(FORMAL_DIR)/block_count_traffic.log)" = 2 ] \
	  || { echo "== block count mutant: the rules allow no traffic"; exit 1; }
	$(call block_count_job,block_count_sums,block_count_miter,prove,2,$(BLOCK_COUNT_INDUCTION),-D PROVE_SUMS,$(BLOCK_COUNT_MITER_FILES),)
	$(call block_count_passed,block_count_sums)
	$(call block_count_job,block_count_count,block_count_miter,prove,2,abc pdr,-D PROVE_COUNT,$(BLOCK_COUNT_MITER_FILES),)
	$(call block_count_passed,block_count_count)
	$(call block_count_job,block_count_outputs,block_count_miter,prove,2,$(BLOCK_COUNT_INDUCTION),-D PROVE_OUTPUTS,$(BLOCK_COUNT_MITER_FILES),)
	$(call block_count_passed,block_count_outputs)
	@echo "== block count mutant: equal to the RTL on every output under the interface rules, proved"

# Two inputs that break the proof. A packet of length zero is charged
# nothing but released as one cell, which takes a slice's share below zero.
# A share of 2,048 cells for every slice lets the count reach 16,384, where
# the mutant reads 0. The outputs follow from the layers below them in the
# same cycle, so the failed step of that check is a real case.
mutant-proof-block-count-bad:
	$(call banner,block count mutant,on zero lengths and a larger share)
	$(call block_count_copies)
	$(call block_count_job,block_count_zero,block_count_slice,bmc,30,$(BLOCK_COUNT_INDUCTION),-D ZERO_LENGTH,$(BLOCK_COUNT_SLICE_FILES),$(BLOCK_COUNT_CUT))
	@[ "$$(cat $(FORMAL_DIR)/block_count_zero.status)" != 0 ] || { echo "== block count mutant: passed with zero lengths"; exit 1; }
	@grep -q 'DONE (FAIL' $(FORMAL_DIR)/block_count_zero.log \
	  && grep -q 'failed assertion block_count_slice.part_bound' $(FORMAL_DIR)/block_count_zero.log \
	  || { echo "== block count mutant: no failed share bound in $(FORMAL_DIR)/block_count_zero.log"; exit 1; }
	@echo "== block count mutant: failed as expected with zero lengths"
	$(call block_count_job,block_count_share,block_count_miter,prove,2,$(BLOCK_COUNT_INDUCTION),-D PROVE_OUTPUTS -D PART_BOUND=2048,$(BLOCK_COUNT_MITER_FILES),)
	@[ "$$(cat $(FORMAL_DIR)/block_count_share.status)" != 0 ] || { echo "== block count mutant: passed with a share of 2,048"; exit 1; }
	@grep -q 'Assert failed in block_count_miter: same_occupancy' $(FORMAL_DIR)/block_count_share.log \
	  && grep -q 'Assert failed in block_count_miter: top_bit_clear' $(FORMAL_DIR)/block_count_share.log \
	  || { echo "== block count mutant: no failed output in $(FORMAL_DIR)/block_count_share.log"; exit 1; }
	@echo "== block count mutant: failed as expected at the outputs with a share of 2,048"

# the proofs behind the surviving mutants run beside the sign-off runs and
# the other scripts, from the start, because the next-cell proof alone can
# take most of a sign-off run under its load
SIGNOFF_PROOFS += mutant-proof
