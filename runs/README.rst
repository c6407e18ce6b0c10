====
Runs
====

Each row is one run of the flow or of the sign-off command. Slack figures at placement are the layout
tool's estimate at the SS corner with ideal clocks, 5% derates and 30 ps of setup uncertainty. Hold,
overflow and DRC are not reached before the clock tree and routing.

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
================  =======  ==========  =============  ========  ========  ======  ========  ===  ===========================  ========================================
