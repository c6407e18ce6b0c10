==============================
Test enable of the clock gates
==============================

Every clock gate of Ashland-QM is an instance of the wrapper ``qm_clock_gate`` around the kit's
``ICGx1_ASAP7_75t_R``, whose test enable (``SE``) opens the gate whatever its enable (``ENA``). The
test enable of every gate is ``scan_en``. In ``shift`` every gate is open and every flop shifts. In
``capture`` each gate follows its own enable, which the scan load has set, so a capture pulse loads
only the register groups whose enables are high, and scan observes the enable logic, the gate's
latch and the gate itself. In ``func`` and ``bist`` ``scan_en`` is 0, so the gates follow their
enables alone.

Rule
====

A gate takes ``scan_en`` wherever capture can set its enable to 1 from scanned registers or from
pins that the tester drives. It keeps ``scan_mode`` only where the constants of ``capture``
(``scan_mode`` 1, ``scan_en`` 0) hold its enable at 0, because its flops would then never capture.

``make capture-enables`` applies the rule to every gate of the RTL and fails where a
gate's test enable differs from it. It reads each level whole, with the gate cell and the link macro
as black boxes, and asks a SAT solver, gate by gate, whether the enable can be 1 with ``scan_mode``
1, ``scan_en`` 0 and every scanned register free. The top is read with its eight slices, so each
slice gate is also judged where the top drives the slice's pins. A second query holds
``core_rst_n``, ``ring_rst_n`` and ``trst_n`` high, and shows that no gate needs a reset pulse to
open.

Scan does not set the TAP's state and instruction registers, which are left out of the chains by
name, the two flops of each reset synchronizer, because the kit has no scan flop with an
asynchronous reset, or the link macros' read data. No enable reads a TAP register or a macro
output. 524 enables of the block and 44 of the slice read the second flop of a reset synchronizer,
and for each of them a copy of its logic with that flop apart is proved to give the same enable in
``capture``, where the synchronizer passes the reset pin.

Gate groups
===========

Every gate runs on ``core_clk``, and the ring node on ``ring_clk`` and the TAP on ``tck`` have no
gates. The counts are those of the RTL, before the layout copies gates by place. The first twenty
groups are the slice's 256 gates and the others the top's 454.

.. list-table::
   :header-rows: 1
   :widths: 14 34 6 8 26 8 18

   * - Module
     - Instances
     - Gates
     - Clock
     - Enable
     - Test enable
     - Reason
   * - ``qm_queue_state``
     - ``u_queue_state.g_queue[*].u_head_gate``
     - 32
     - ``core_clk``
     - a pop, a link into an empty queue or a fetched head packet
     - ``scan_en``
     - scanned registers set it in capture
   * - ``qm_queue_state``
     - ``u_queue_state.g_queue[*].u_next_gate``
     - 32
     - ``core_clk``
     - a link behind the head or a fetched next packet
     - ``scan_en``
     - scanned registers set it in capture
   * - ``qm_queue_state``
     - ``u_queue_state.g_queue[*].u_tail_gate``
     - 32
     - ``core_clk``
     - a link or a truncation
     - ``scan_en``
     - scanned registers set it in capture
   * - ``qm_queue_state``
     - ``u_queue_state.g_queue[*].u_count_gate``
     - 32
     - ``core_clk``
     - a link or a pop alone, a truncation, a reset or the slice out of service
     - ``scan_en``
     - scanned registers set it in capture, and so does the reset pin
   * - ``qm_enqueue``
     - ``u_enqueue.g_source[*].u_packet_gate``
     - 8
     - ``core_clk``
     - a kept first cell of that source
     - ``scan_en``
     - scanned registers set it in capture
   * - ``qm_enqueue``
     - ``u_enqueue.g_source[*].u_previous_gate``
     - 8
     - ``core_clk``
     - a kept cell of a packet of that source
     - ``scan_en``
     - scanned registers set it in capture
   * - ``qm_dequeue_engine``
     - ``g_engine[*].u_engine.g_place[*].g_*.u_place_gate``
     - 40
     - ``core_clk``
     - a write of that request place, or a pop of the places (every place but the last)
     - ``scan_en``
     - scanned registers set it in capture
   * - ``qm_dequeue_engine``
     - ``g_engine[*].u_engine.u_current_gate``
     - 8
     - ``core_clk``
     - a fresh packet, a packet from the places or the lookup, or a grant to a live packet
     - ``scan_en``
     - scanned registers set it in capture
   * - ``qm_dequeue_engine``
     - ``g_engine[*].u_engine.u_cell_gate``
     - 8
     - ``core_clk``
     - a packet from the places or the lookup, or a pending link
     - ``scan_en``
     - scanned registers set it in capture
   * - ``qm_free_cells``
     - ``u_free_cells.g_entry[*].u_first_gate``
     - 16
     - ``core_clk``
     - a release, a drop or a join at that ring entry
     - ``scan_en``
     - scanned registers set it in capture
   * - ``qm_free_cells``
     - ``u_free_cells.g_entry[*].u_last_gate``
     - 16
     - ``core_clk``
     - a release or a drop at that ring entry
     - ``scan_en``
     - scanned registers set it in capture
   * - ``qm_free_cells``
     - ``u_free_cells.u_ready_gate``
     - 1
     - ``core_clk``
     - a refill of the ready chain from the ring or the parked chain
     - ``scan_en``
     - scanned registers set it in capture
   * - ``qm_free_cells``
     - ``u_free_cells.u_current_last_gate``
     - 1
     - ``core_clk``
     - the ready chain taken for the walk
     - ``scan_en``
     - scanned registers set it in capture
   * - ``qm_free_cells``
     - ``u_free_cells.u_parked_gate``
     - 1
     - ``core_clk``
     - an issue that parks the rest of a long chain
     - ``scan_en``
     - scanned registers set it in capture
   * - ``qm_free_cells``
     - ``u_free_cells.u_spare_gate``
     - 1
     - ``core_clk``
     - an issue into the second output slot
     - ``scan_en``
     - scanned registers set it in capture
   * - ``qm_link_ram``
     - ``u_ram_*.u_write_leg_gate``
     - 8
     - ``core_clk``
     - a write request, functional or BIST
     - ``scan_en``
     - scanned registers set it in capture
   * - ``qm_slice_regs``
     - ``u_regs.g_counter[*].u_counter_gate``
     - 8
     - ``core_clk``
     - a step or a clear of that counter, or a reset
     - ``scan_en``
     - scanned registers set it in capture, and so does the reset pin
   * - ``qm_slice_regs``
     - ``u_regs.u_cell_mask_gate``, ``u_regs.u_packet_mask_gate``
     - 2
     - ``core_clk``
     - a bus write of that injection mask, or a reset
     - ``scan_en``
     - scanned registers set it in capture, and so does the reset pin
   * - ``qm_request_skid``
     - ``u_request_skid.u_lookup_gate``
     - 1
     - ``core_clk``
     - a pop of the skid into the lookup register
     - ``scan_en``
     - scanned registers set it in capture
   * - ``qm_bist_seq``
     - ``u_bist_seq.u_step_gate``
     - 1
     - ``core_clk``
     - a reset, a BIST start or a step of a running March C-
     - ``scan_en``
     - scanned registers set it in capture, and so does the reset pin
   * - ``qm_ingress``
     - ``u_ingress.g_source[*].g_queue[*].g_entry[*].u_entry_gate``
     - 192
     - ``core_clk``
     - a push into that entry or a pop of its queue
     - ``scan_en``
     - scanned registers set it in capture
   * - ``qm_ingress``
     - ``u_ingress.g_source[*].g_queue[*].u_last_gate``
     - 64
     - ``core_clk``
     - a push into the last entry of that queue
     - ``scan_en``
     - scanned registers set it in capture
   * - ``qm_ingress``
     - ``u_ingress.g_grant[*].u_grant_gate``
     - 8
     - ``core_clk``
     - a grant to that slice, or a reset
     - ``scan_en``
     - scanned registers set it in capture, and so does the reset pin
   * - ``qm_admission``
     - ``g_admission[*].u_admission.u_length_gate``
     - 8
     - ``core_clk``
     - a grant taken into the length stage
     - ``scan_en``
     - scanned registers set it in capture
   * - ``qm_admission``
     - ``g_admission[*].u_admission.u_decide_gate``
     - 8
     - ``core_clk``
     - a record moved into the decision stage
     - ``scan_en``
     - scanned registers set it in capture
   * - ``qm_admission``
     - ``g_admission[*].u_admission.u_release_gate``
     - 8
     - ``core_clk``
     - a release from that slice
     - ``scan_en``
     - scanned registers set it in capture
   * - ``qm_admission``
     - ``g_admission[*].u_admission.g_port[*].u_port_gate``
     - 64
     - ``core_clk``
     - a decision or a release for that port, or a reset
     - ``scan_en``
     - scanned registers set it in capture, and so does the reset pin
   * - ``qm_admission``
     - ``g_admission[*].u_admission.g_out_entry[*].u_out_entry_gate``
     - 8
     - ``core_clk``
     - a decided record into that output entry, or a delivery to the slice
     - ``scan_en``
     - scanned registers set it in capture
   * - ``qm_admission``
     - ``g_admission[*].u_admission.u_out_last_gate``
     - 8
     - ``core_clk``
     - a decided record into the last output entry
     - ``scan_en``
     - scanned registers set it in capture
   * - ``qm_block_occupancy``
     - ``u_block_occupancy.u_count_gate``
     - 1
     - ``core_clk``
     - a candidate or a decrement in the cycle before, or a reset
     - ``scan_en``
     - scanned registers set it in capture, and so does the reset pin
   * - ``qm_top_regs``
     - ``u_top_regs.u_request_gate``
     - 1
     - ``core_clk``
     - a bus request to the top registers
     - ``scan_en``
     - scanned registers set it in capture
   * - ``qm_top_regs``
     - ``u_top_regs.*_threshold_gate``
     - 73
     - ``core_clk``
     - a bus write of that threshold, or a reset (1 block, 8 slice and 64 port thresholds)
     - ``scan_en``
     - scanned registers set it in capture, and so does the reset pin
   * - ``qm_top_regs``
     - ``u_top_regs.g_dropped[*].u_dropped_gate``
     - 8
     - ``core_clk``
     - a drop below saturation, a clear, or a reset
     - ``scan_en``
     - scanned registers set it in capture, and so does the reset pin
   * - ``qm_top_regs``
     - ``u_top_regs.u_answer_gate``
     - 1
     - ``core_clk``
     - a registered request, or a reset
     - ``scan_en``
     - scanned registers set it in capture, and so does the reset pin
   * - ``qm_reg_bridge``
     - ``u_reg_bridge.u_response_gate``
     - 1
     - ``core_clk``
     - a finished access (target hit or time-out)
     - ``scan_en``
     - scanned registers set it in capture
   * - ``qm_bist_ctrl``
     - ``u_bist_ctrl.u_result_gate``
     - 1
     - ``core_clk``
     - a reset or BIST mode
     - ``scan_en``
     - scanned registers set it in capture, and so does the reset pin

No gate keeps ``scan_mode``. In the slice on its own, the link memories' write legs and the BIST
step also read the ``bist_mode`` and ``bist_start`` pins, which the top drives from scanned
registers.

Timing
======

With ``scan_en`` low in ``capture``, each gate's enable is timed against the core clock in
``capture`` as it is in ``func``, by the gating check of the cell, and the gated registers are timed
through their gates. In ``shift`` ``scan_en`` drives the ``SE`` pin of every gate beside those of
the scan flops.
