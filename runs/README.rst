====
Runs
====

Each row is one run of the flow or of the sign-off command. Slack figures at placement are the layout
tool's estimate at the SS corner with ideal clocks, 5% derates and 30 ps of setup uncertainty. Hold,
overflow and DRC are not reached before the clock tree and routing.

``signoff.csv`` holds the sign-off command's main figures, written by its ``--record`` option, and
``signoff/`` holds excerpts of the sign-off reports.

================  =======  ==========  =============  ========  ========  ======  ========  ===  ===========================  ========================================
Run               Commit   Level       Stage reached  WNS (ps)  TNS (ps)  Hold    Overflow  DRC  Area                         Record
================  =======  ==========  =============  ========  ========  ======  ========  ===  ===========================  ========================================
synth-queues      fd44888  qm_slice    synthesis      \+4       n/a       n/a     n/a       n/a  24,128 cells at 32 queues    `First synthesis <first_synthesis.rst>`_
slice-place-1     a57a7f5  qm_slice    placement      -60.6     -791      n/a     n/a       n/a  48.0% of the core            `Slice placement <slice_placement.rst>`_
slice-place-2     a6b2ab9  qm_slice    placement      -21       -30       n/a     n/a       n/a  48.2%, 24,370 cells          `Slice placement <slice_placement.rst>`_
top-place-1       fd44888  ashland_qm  placement      -242      n/a       n/a     n/a       n/a  58,535 cells synthesized     `Top placement <top_placement.rst>`_
top-place-2       a6b2ab9  ashland_qm  scan swap      n/a       n/a       n/a     n/a       n/a  stopped before placement     `Top placement <top_placement.rst>`_
top-place-3       48fc6c3  ashland_qm  placement      -233      -22,181   n/a     n/a       n/a  82.3% of the spine           `Top placement <top_placement.rst>`_
mutants-1         a6b2ab9  both        sign-off       n/a       n/a       n/a     n/a       n/a  n/a                          `Mutants <mutants.rst>`_
slice-place-3     99ece22  qm_slice    placement      \+11      0         n/a     n/a       n/a  48.3%                        `Slice placement <slice_placement.rst>`_
top-place-4       99ece22  ashland_qm  placement      -123      -2,173    n/a     n/a       n/a  82.3% of the spine           `Top placement <top_placement.rst>`_
top-groute-trial  99ece22  ashland_qm  global route   -365      -136,248  n/a     13%       n/a  spine 29.8 um                `Top placement <top_placement.rst>`_
slice-place-4     9b39210  qm_slice    placement      \+8       0         n/a     n/a       n/a  48.2%, 25,013 cells          `Slice placement <slice_placement.rst>`_
top-place-5       9b39210  ashland_qm  placement      -51       -182      n/a     n/a       n/a  82.5%, 60,331 cells          `Top placement <top_placement.rst>`_
slice-route-1     ac49b2f  qm_slice    routed         -24       -134      0       0         0    48.5%                        `Slice routing <slice_routing.rst>`_
mutants-2         7538f7f  both        sign-off       n/a       n/a       n/a     n/a       n/a  n/a                          `Mutants <mutants.rst>`_
slice-route-2     5294268  qm_slice    routed repair  \+4.3     0         \+5.0   0         0    48.6%, sign-off timing       `Slice routing <slice_routing.rst>`_
top-final-5       ca944c3  ashland_qm  routed repair  \+23      0         \+14.1  0         0    72,123 cells, spine 45.2 um  `Top routing <top_routing.rst>`_
top-final-6       a322dbe  ashland_qm  routed repair  0         0         \+11.1  0         0    sign-off slack, all modes    `Top routing <top_routing.rst>`_
signoff-slice-1   86a4700  qm_slice    sign-off       \+5.9     0         \+3.1   0         0    FAIL, three faults           `First whole sign-off <first_signoff.rst>`_
signoff-top-pre   86a4700  ashland_qm  sign-off part  0         0         pass    0         n/a  four faults, stopped         `First whole sign-off <first_signoff.rst>`_
slice-route-3     25e256f  qm_slice    routed repair  \+0.7     0         \+15.9  1 edge    0    51.7%, 120.4 x 108.0 um      `First whole sign-off <first_signoff.rst>`_
top-final-7       67a8425  ashland_qm  routed repair  0         0         \+13.7  2 edges   0    82.3% of the spine           `First whole sign-off <first_signoff.rst>`_
signoff-slice-2   e100162  qm_slice    sign-off       \+18.5    0         \+0.7   0         0    SIGNOFF PASS                 `First whole sign-off <first_signoff.rst>`_
slice-route-4     1faeb04  qm_slice    routed repair  \+5.7     0         \+16.1  2 edges   0    51.8%                        `First whole sign-off <first_signoff.rst>`_
signoff-slice-3   44fb287  qm_slice    sign-off       \+17.4    0         \+3.1   0         0    SIGNOFF PASS                 `First whole sign-off <first_signoff.rst>`_
top-final-8       b0b8cb2  ashland_qm  routed repair  0         0         \+15.5  1 edge    0    82.3%, longest hop 36.2 um   `First whole sign-off <first_signoff.rst>`_
signoff-top-1     b0b8cb2  ashland_qm  sign-off       0         0         \+14.1  0         n/a  ended by memory, see record  `First whole sign-off <first_signoff.rst>`_
signoff-slice-4   281a8ea  qm_slice    sign-off       \+17.4    0         \+3.1   0         0    SIGNOFF PASS, rebuilt        `First whole sign-off <first_signoff.rst>`_
signoff-top-2     281a8ea  ashland_qm  sign-off       0         0         \+14.1  0         0    FAIL on seven stale rows     `First whole sign-off <first_signoff.rst>`_
signoff-slice-5   6dafd0f  qm_slice    sign-off       \+17.4    0         \+3.1   0         0    SIGNOFF PASS                 `First whole sign-off <first_signoff.rst>`_
signoff-top-3     6dafd0f  ashland_qm  sign-off       0         0         \+14.1  0         0    SIGNOFF OPEN, size and ir    `First whole sign-off <first_signoff.rst>`_
top-cts-9         8ad615d  ashland_qm  clock tree     -46       -518      \+13    n/a       n/a  slew 367 ps at a spine port  `Closure <closure.rst>`_
slice-route-5     507e173  qm_slice    routed repair  \+3.3     0         \+16.1  1 edge    0    52.6%, test points           `Test points <test_points.rst>`_
top-final-9       e3848a6  ashland_qm  routed repair  0         0         \+13.5  2 edges   0    82.4%, port buffers kept     `Closure <closure.rst>`_
signoff-slice-6   76c4682  qm_slice    sign-off       \+16.6    0         \+6.1   0         0    SIGNOFF PASS, test points    `Test points <test_points.rst>`_
top-groute-10     trial    ashland_qm  global route   -33       -114      \+18    22 edges  n/a  M7 every 3.6 um everywhere    `Closure <closure.rst>`_
top-cts-10        trial    ashland_qm  clock tree     -54       -890      \+14    n/a       n/a  slew 345 ps at spine ports   `Closure <closure.rst>`_
slice-route-6     7202bc8  qm_slice    routed repair  \+3.1     0         \+16.1  1 edge    0    52.6%, macro M5 at 1.08 um   `Closure <closure.rst>`_
top-final-11      7202bc8  ashland_qm  routed repair  0         0         \+13.2  5 edges   0    82.3%, new grid              `Closure <closure.rst>`_
drc-top-11        7202bc8  ashland_qm  sign-off part  n/a       n/a       n/a     n/a       83   FAIL, M9 wider than 2 um      `Closure <closure.rst>`_
top-final-12      trial    ashland_qm  routed repair  0         0         \+14.2  4 edges   0    M9 2 um, M7 2.7 um            `Closure <closure.rst>`_
top-final-13      809e02f  ashland_qm  routed repair  0         0         \+9.8   8 edges   0    M7 2.268 um over the slices  `Closure <closure.rst>`_
slice-route-7     809e02f  qm_slice    routed repair  \+3.1     0         \+16.1  1 edge    0    52.6%, reset nets kept       `Closure <closure.rst>`_
signoff-slice-7   f111140  qm_slice    sign-off       \+17.3    0         \+5.5   0         0    SIGNOFF PASS, release        `Release 1.0 <release_1_0.rst>`_
signoff-top-4     f111140  ashland_qm  sign-off       0         0         \+5.2   0         0    FAIL on the record only      `Release 1.0 <release_1_0.rst>`_
record-top-13     f111140  ashland_qm  sign-off part  n/a       n/a       n/a     n/a       n/a  wire length recorded         `Release 1.0 <release_1_0.rst>`_
drc-seed2         809e02f  both        sign-off part  n/a       n/a       n/a     n/a       0    DRC pass with --seed 2       `Release 1.0 <release_1_0.rst>`_
flat-release      f111140  ashland_qm  flat timing    -0.8      -1.6      \+7.7   n/a       n/a  capture miss, 8 unannotated  `Closure <closure.rst>`_
slice-route-8     trial    qm_slice    routed repair  \+5.0     0         \+15.9  not kept  0    52.6%, reset share 896 ps    `Closure <closure.rst>`_
top-final-14      trial    ashland_qm  routed repair  0         0         \+13.6  not kept  0    2 links moved, hop 53.3 um   `Closure <closure.rst>`_
slice-route-9     9671d01  qm_slice    routed repair  \+5.6     0         \+15.4  4 edges   0    52.6%, links restored        `Closure <closure.rst>`_
top-final-15      9671d01  ashland_qm  routed repair  0         0         \+12.5  11 edges  0    82.4%, hop 32.9 um           `Closure <closure.rst>`_
flat-15           9671d01  ashland_qm  flat timing    0         0         \+12.5  n/a       n/a  all modes pass, annotated    `Closure <closure.rst>`_
signoff-slice-8   9671d01  qm_slice    sign-off       \+18.8    0         \+3.5   0         0    SIGNOFF PASS, recorded       `Closure <closure.rst>`_
record-top-15     9671d01  ashland_qm  sign-off part  0         0         \+11.7  0         n/a  ten groups recorded          `Closure <closure.rst>`_
signoff-slice-9   33ba59a  qm_slice    sign-off       \+18.8    0         \+3.5   0         0    SIGNOFF PASS, release        `Release 1.0.1 <release_1_0_1.rst>`_
signoff-top-5     33ba59a  ashland_qm  sign-off       0         0         \+11.7  0         0    SIGNOFF PASS, release        `Release 1.0.1 <release_1_0_1.rst>`_
drc-seed3         9671d01  both        sign-off part  n/a       n/a       n/a     n/a       0    DRC pass with --seed 3       `Release 1.0.1 <release_1_0_1.rst>`_
slice-route-10    trial    qm_slice    routed repair  \+5.2     0         \+14.3  not kept  0    52.2%, core margin 0.81 um   `Closure <closure.rst>`_
signoff-slice-10  trial    qm_slice    sign-off part  n/a       n/a       -0.1    0         0    FAIL, hold at FF, stopped    `Closure <closure.rst>`_
top-final-16      trial    ashland_qm  routed repair  0         0         \+13.4  not kept  0    on slice-route-10's views    `Closure <closure.rst>`_
slice-route-11    6e75e6d  qm_slice    routed repair  \+18.3    0         \+15.9  1 edge    0    52.2%, SDC after SPEF        `Closure <closure.rst>`_
top-final-17      6e75e6d  ashland_qm  routed repair  0         0         \+14.3  2 edges   0    82.3%, hop 38.4 um           `Closure <closure.rst>`_
flat-17           6e75e6d  ashland_qm  flat timing    0         0         \+14.3  n/a       n/a  all modes pass, annotated    `Closure <closure.rst>`_
signoff-slice-11  6e75e6d  qm_slice    sign-off       \+17.6    0         \+15.2  0         0    SIGNOFF PASS, recorded       `Closure <closure.rst>`_
record-top-17     6e75e6d  ashland_qm  sign-off part  0         0         \+13.4  0         n/a  ten groups recorded          `Closure <closure.rst>`_
drc-seed4         6e75e6d  both        sign-off part  n/a       n/a       n/a     n/a       0    DRC pass with --seed 4       `Release 1.0.2 <release_1_0_2.rst>`_
signoff-slice-12  8ec1b00  qm_slice    sign-off       \+17.6    0         \+15.2  0         0    SIGNOFF PASS, --release      `Release 1.0.2 <release_1_0_2.rst>`_
signoff-top-6     8ec1b00  ashland_qm  sign-off       0         0         \+13.4  0         0    SIGNOFF PASS, --release      `Release 1.0.2 <release_1_0_2.rst>`_
top-groute-g1     trial    ashland_qm  global route   n/a       n/a       n/a     78        n/a  gates as synthesized         `Clock gating <gating.rst>`_
top-groute-g2     trial    ashland_qm  global route   n/a       n/a       n/a     97        n/a  density 0.50                 `Clock gating <gating.rst>`_
top-groute-g3     trial    ashland_qm  global route   n/a       n/a       n/a     1,187     n/a  wide rule off gated nets     `Clock gating <gating.rst>`_
top-groute-g4     trial    ashland_qm  global route   n/a       n/a       n/a     37        n/a  gates split at 40 um         `Clock gating <gating.rst>`_
top-route-g5      trial    ashland_qm  routed         -0        0         n/a     0         114  gates split at 25 um         `Clock gating <gating.rst>`_
top-final-g6      trial    ashland_qm  routed repair  0         0         \+9.5   0         0    one free site per cell       `Clock gating <gating.rst>`_
slice-route-g1    trial    qm_slice    routed repair  \+5.6     0         \+12.6  0         0    52.6%, core 116.80 x 104.49  `Clock gating <gating.rst>`_
top-groute-g7     trial    ashland_qm  global route   -50       -251      \+23    0         n/a  spine 45.1 um                `Clock gating <gating.rst>`_
top-groute-g8     trial    ashland_qm  global route   n/a       n/a       n/a     183       n/a  gates split at 40 um         `Clock gating <gating.rst>`_
top-route-g9      trial    ashland_qm  routed         n/a       n/a       n/a     0         yes  1,667 faults, gates padded   `Clock gating <gating.rst>`_
top-route-g10     trial    ashland_qm  routed         n/a       n/a       n/a     0         yes  7,714 faults, spine 45.1 um  `Clock gating <gating.rst>`_
slice-route-12    d1bd4b8  qm_slice    routed repair  \+2.9     0         \+12.9  0         0    51.9%, core 118.80 x 104.22  `Clock gating <gating.rst>`_
top-final-18      d1bd4b8  ashland_qm  routed repair  0         0         \+9.5   0         0    spine 49.8 um, 1,535 copies  `Clock gating <gating.rst>`_
signoff-slice-13  d1bd4b8  qm_slice    sign-off       \+3.6     0         \+11.0  0         0    SIGNOFF PASS, recorded       `Clock gating <gating.rst>`_
record-top-18     d1bd4b8  ashland_qm  sign-off part  0         0         \+1.0   0         n/a  14 groups, crossings fixed   `Clock gating <gating.rst>`_
signoff-slice-14  70ce416  qm_slice    sign-off       \+3.6     0         \+11.0  0         0    SIGNOFF PASS, --release      `Release 1.1 <release_1_1.rst>`_
signoff-top-7     70ce416  ashland_qm  sign-off       0         0         \+1.0   0         0    FAIL on the record only      `Release 1.1 <release_1_1.rst>`_
drc-seed5, 6      d1bd4b8  both        sign-off part  n/a       n/a       n/a     n/a       0    pass, seeds 5, 6 / 5 (top)   `Release 1.1 <release_1_1.rst>`_
record-top-18b    d1bd4b8  ashland_qm  sign-off part  n/a       n/a       n/a     n/a       n/a  stopped by its time limit    `Release 1.1 <release_1_1.rst>`_
record-top-18c    d4cca41  ashland_qm  sign-off part  n/a       n/a       n/a     n/a       n/a  144,785 endpoints recorded   `Release 1.1 <release_1_1.rst>`_
drc-seed6-top     d4cca41  ashland_qm  sign-off part  n/a       n/a       n/a     n/a       0    pass, seed 6                 `Release 1.1 <release_1_1.rst>`_
signoff-slice-15  c479e75  qm_slice    sign-off       \+3.6     0         \+11.0  0         0    SIGNOFF PASS, --release      `Release 1.1 <release_1_1.rst>`_
signoff-top-8     c479e75  ashland_qm  sign-off       0         0         \+1.0   0         0    SIGNOFF PASS, --release      `Release 1.1 <release_1_1.rst>`_
drc-seed7 to 9    8199ff7  both        sign-off part  n/a       n/a       n/a     n/a       0    DRC pass, seeds 7, 8, 9      `Release 1.1 <release_1_1.rst>`_
mutants-extra-s   8199ff7  qm_slice    sign-off part  n/a       n/a       n/a     n/a       n/a  96.7% / 95%, extra bench     `Mutants <mutants.rst>`_
mutants-extra-t   8199ff7  ashland_qm  sign-off part  n/a       n/a       n/a     n/a       n/a  96.7% / 100%, extra bench    `Mutants <mutants.rst>`_
eco-slice-1       fc6c697  qm_slice    ECO sign-off   \+1.6     0         \+11.3  0         0    SIGNOFF PASS, 82 rerouted    `Scan enable ECO <eco_scan_enable.rst>`_
eco-top-1         7179157  ashland_qm  ECO sign-off   0         0         \+0.9   0         0    SIGNOFF PASS, 720 rerouted   `Scan enable ECO <eco_scan_enable.rst>`_
eco-flat-1        955e595  both        flat timing    0         0         \+9.7   n/a       n/a  scan_en settles in 810 ps    `Scan enable ECO <eco_scan_enable.rst>`_
enable-faults-1   b197063  both        gate sims      n/a       n/a       n/a     n/a       n/a  enables 87.5% / 93.5%        `Scan enable ECO <eco_scan_enable.rst>`_
drc-eco-10, 11    072abd6  both        sign-off part  n/a       n/a       n/a     n/a       0    DRC pass, seeds 10, 11       `Release 1.2 <release_1_2.rst>`_
signoff-slice-16  94eedad  qm_slice    ECO sign-off   \+1.6     0         \+11.3  0         0    SIGNOFF PASS, --release      `Release 1.2 <release_1_2.rst>`_
signoff-top-9     94eedad  ashland_qm  ECO sign-off   0         0         \+0.9   0         0    SIGNOFF PASS, --release      `Release 1.2 <release_1_2.rst>`_
copies-old-25     04e2e1f  both        routed repair  0         0         \+10.6  0         0    767 top copies, old split    `Clock gate copies <gate_copies.rst>`_
record-w1         04e2e1f  both        sign-off       0         0         \+9.1   0         0    slice PASS, top levels miss  `Release 1.3 <release_1_3.rst>`_
top-route-span25  9dcfd67  ashland_qm  routed         n/a       n/a       n/a     0         yes  1,612 copies, 1,245 faults   `Clock gate copies <gate_copies.rst>`_
top-route-span40  9dcfd67  ashland_qm  routed repair  0         0         \+10.0  0         0    917 copies at 40 um          `Clock gate copies <gate_copies.rst>`_
slice-route-m2    d9d739b  qm_slice    routed repair  \+11.8    0         \+11.9  0         0    52.3%, core margin 2 rows    `Release 1.3 <release_1_3.rst>`_
top-groute-1306   8ea2184  ashland_qm  global route   -15       -32       n/a     41 edges  n/a  1,306 copies, overflow       `Clock gate copies <gate_copies.rst>`_
record-slice-17   c7f5005  qm_slice    sign-off part  \+3.3     0         \+12.3  0         0    28 passed, recorded          `Release 1.3 <release_1_3.rst>`_
record-top-10     c7f5005  ashland_qm  sign-off part  0         0         \+8.8   0         n/a  27 passed, recorded, no DRC  `Release 1.3 <release_1_3.rst>`_
signoff-slice-17  4ae0a74  qm_slice    sign-off       \+3.3     0         \+12.3  0         0    SIGNOFF PASS, --release      `Release 1.3 <release_1_3.rst>`_
signoff-top-10    4ae0a74  ashland_qm  sign-off       0         0         \+8.8   0         0    SIGNOFF PASS, --release      `Release 1.3 <release_1_3.rst>`_
holes-seeds-1.3   7978cff  both        bench          n/a       n/a       n/a     n/a       n/a  longest low run 4 to 107     `Release 1.4 <release_1_4.rst>`_
holes-seeds-tri   trial    both        bench          n/a       n/a       n/a     n/a       n/a  longest low run 4 to 46      `Release 1.4 <release_1_4.rst>`_
top-groute-060    trial    ashland_qm  global route   n/a       n/a       n/a     523 edg.  n/a  43,887 cells, density 0.60   `Release 1.4 <release_1_4.rst>`_
holes-seeds       5ce6547  both        bench          n/a       n/a       n/a     n/a       n/a  longest low run 35 to 38     `Release 1.4 <release_1_4.rst>`_
top-route-055     ffce281  ashland_qm  routed repair  0         0         \+9.9   0         0    density 0.55, spine spread   `Release 1.4 <release_1_4.rst>`_
record-slice-18   535ff65  qm_slice    sign-off       n/a       n/a       n/a     0         0    PASS, routed 52.8% (miss)    `Release 1.4 <release_1_4.rst>`_
record-top-11     535ff65  ashland_qm  sign-off part  0         0         n/a     0         n/a  19 passed, stopped at DRC    `Release 1.4 <release_1_4.rst>`_
slice-route-m1    8d0f164  qm_slice    routed repair  \+5.3     0         \+13.0  0         0    52.3%, core margin 1 row     `Release 1.4 <release_1_4.rst>`_
record-slice-19   7685631  qm_slice    sign-off       \+2.9     0         \+12.1  0         0    SIGNOFF PASS, recorded       `Release 1.4 <release_1_4.rst>`_
record-top-12     7685631  ashland_qm  sign-off       0         0         \+9.1   0         0    SIGNOFF PASS, recorded       `Release 1.4 <release_1_4.rst>`_
signoff-slice-18  d8811c1  qm_slice    sign-off       \+2.9     0         \+12.1  0         0    SIGNOFF PASS, --release      `Release 1.4 <release_1_4.rst>`_
signoff-top-11    d8811c1  ashland_qm  sign-off       0         0         \+9.1   0         0    SIGNOFF PASS, --release      `Release 1.4 <release_1_4.rst>`_
================  =======  ==========  =============  ========  ========  ======  ========  ===  ===========================  ========================================
