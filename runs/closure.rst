=======
Closure
=======

This record follows the layouts after the first full pass, class by class: what failed, its cause,
the fix and the figures before and after. The test points have a record of their own.

A spine port left unbuffered
============================

The first top layout on the slice with test points (top-cts-9, commit 8ad615d) stopped in the clock
tree stage on one slew limit:

::

    rebuffer9852/A                        320.00  367.21  -47.21 (VIOLATED)
    Check limits: fail, 1 pin(s) are over a limit (slew 1)

``rebuffer9852`` is the only load of the port ``sched_req_class[15]``, whose pin sits on the east
edge at x = 531.6 um, while the buffer stands at x = 314.0 um. Setup repair at placement had taken
the port's own buffer out and rebuffered the net where its branches part, 216 um inside the spine.
The port net itself is kept from repair, so nothing could buffer it again. The slice's new timing
views had moved the request lane's required times, which is why the earlier layouts did not show
it.

The fix (commit e3848a6) keeps the top's port buffers as well as their nets, so repair can neither
remove nor move them. The slice's port buffers stay free to be sized, because the request lane has
only 80 ps in the slice, and keeping them there took the flow's setup from \+0.9 ps to -1.3 ps on
that lane.

=============================  ===================  ===================
Figure                         top-cts-9            top-final-9
=============================  ===================  ===================
slew over the limit            1 pin, 367 ps        none
placement worst slack          -46 ps (tree stage)  -53 ps at placement
routed setup, SS               not reached          0 ps (lockup latch)
routed hold, FF, repaired      not reached          \+13.5 ps
=============================  ===================  ===================
