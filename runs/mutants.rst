=======
Mutants
=======

The first mutation run (commit a6b2ab9) drew 30 mutants over all modules and 20 in control logic at each
level. Every run of the bench passed with no mutant.

==========  =============  =============  ========
Level       All (bar 85%)  Control (70%)  Time (s)
==========  =============  =============  ========
qm_slice    26 of 30       14 of 20       803
ashland_qm  24 of 30       14 of 20       1,098
==========  =============  =============  ========

The slice passed and the top failed. Among the survivors were the skid's second and third entries, which
only a request sent against its port's ready bit reaches, the clear of ``LOST_CELLS`` by a write to
another register, and address bits of the BIST sequencer, which only a failing memory shows.

The second run (commit 7538f7f) followed new directed cases for each of these: requests sent against
their port's ready bit while the dequeue lanes are held, clears of ``LOST_CELLS`` and ``EMPTY_REQUESTS``
after writes to other registers, and a third BIST run with stuck-at bits planted in every macro. The link
memory's simulation model is now kept free of mutants, because it stands for the kit's macro and holds no
design logic.

==========  =====================================  ========
Level       Survivors                              Time (s)
==========  =====================================  ========
qm_slice    1 (control)                            202
ashland_qm  4 (one over all modules, 3 control)    1,111
==========  =====================================  ========

Both levels pass. The survivors still need better tests:

- ``qm_walk_arbiter`` line 212, the reset of ``hole_history_q`` stuck off (slice 91).
- ``qm_walk_arbiter`` line 208, bit 5 of ``~busy`` stuck at 1 in ``fresh_possible`` (top 0).
- ``qm_ingress`` line 179, the reset value of ``arbiter_mask_q`` stuck at 0 (top 90).
- ``qm_queue_state`` line 296, ``tail_q`` never loaded from ``tail_now`` (top 94).
- ``qm_queue_state`` line 285, ``pop_here`` stuck at 0 in the ``next_cell_q`` update (top 107).
