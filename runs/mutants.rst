=======
Mutants
=======

The first mutation run (commit a6b2ab9) drew 30 mutants over all modules and 20 in control logic at each
level. Every run of the bench passed with no mutant.

==========  =============  ============  ========
Level       All (bar 85%)  Control (70%) Time (s)
==========  =============  ============  ========
qm_slice    26 of 30       14 of 20      803
ashland_qm  24 of 30       14 of 20      1,098
==========  =============  ============  ========

The slice passed and the top failed. Among the survivors were the skid's second and third entries, which
only a request sent against its port's ready bit reaches, the clear of ``LOST_CELLS`` by a write to
another register, and address bits of the BIST sequencer, which only a failing memory shows. Each
survivor was answered with a better test, listed in the bench.
