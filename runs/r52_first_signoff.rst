r52: first whole sign-off of the mended sources, and the scan_in wires
======================================================================

A fresh clone of commit 990769f (the mended sources of run r51 with their
views) in a cache folder, with an empty build folder::

    make signoff SIGNOFF_ARGS=--record THREADS=8

The clone did not stand beside the lock folder, so sign-off's ``lock`` check
had nothing to compare and was not applicable. Every check on the RTL alone
passed: the lane gates (12 runs), the sounding tail, the capture time-out (4),
the header slot (12), the LMS_EN stalls (3 seeds), the kernel reset (4), the
time-out at first beat (4) and the descriptor queue, and each queue variant
failed as it must.

``celle_ec``
------------

::

    PASS  mutants      2 of 2 items passed, 473 s
    PASS  slack        42 of 42 items passed, 496 s
    SIGNOFF PASS celle_ec: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Setup at SS was +31.2 ps and hold +23.7, +12.7 and +8.2 ps at SS, TT and
FF. Sign-off's mutant draw caught 28 of 30. Two survivors are the lane gate
mutants of earlier releases. The third is new::

    survivor 19 (all): rtl/ec_kernel.sv:21: '~rst' stuck at 1, in the logic of u_kernel.tap_select

It restores release 1.8's grant rule, and no locked bench run resets the core
while a kernel write waits. Put into a copy of the RTL, it fails the kernel
reset check in all four runs (about 3,836 residuals a reset with other data),
so the check is the better test that the survivor asks for.

Every own check on the layout passed except the views read-back, which
failed in both modes at both corners on one pin::

    miss optimistic  func SS hold              scan_in[2]       -6.6 ps  fails whatever signoff/pending lists
    FAIL views readback func slow: 1 optimistic or clock-tree and 0 pessimistic misses over 5 ps
    miss optimistic  func FF hold              scan_in[2]       -5.1 ps  fails whatever signoff/pending lists
    FAIL views readback func fast: 1 optimistic or clock-tree and 0 pessimistic misses over 5 ps

The hold counted with joint switching was +23.74, +12.82 and +8.24 ps.

``celle_ec_1500``
-----------------

The grade's whole sign-off run gave SIGNOFF PASS (setup +25.5 ps, hold at FF
+9.9 ps), and the run was then stopped, because the cause above also showed
in the grade's layout. Its own checks on the layout were not run.

Cause and fix
-------------

The path from ``scan_in[2]`` ran 67.7 um of wire from the pin to its first
buffer, ``rebuffer716``, which setup repair had put in place of the port
buffer, and then on to the chain head ``u_cancel.position[0]`` at
(55.8, 108.6) um. The pin carried 16.9 fF in the Liberty view, against
1.2 fF in release 1.8. The timing model holds such a wire less well than flat
timing does, and the view asked 6.6 ps less hold than the netlist needed. In
both grades the placer and setup repair had pulled some port buffers of
``scan_in`` toward their chain heads:

=====================  ==========================  ==============================
grade                  buffer from its pin, worst  pins with a buffer over 20 um
=====================  ==========================  ==============================
``celle_ec``           84.3 um (``scan_in[6]``)    ``scan_in[2]``, ``scan_in[6]``
``celle_ec_1500``      73.9 um (``scan_in[3]``)    ``scan_in[3]``, ``scan_in[4]``
=====================  ==========================  ==============================

The placement stage now puts each ``scan_in`` port buffer on the free site
nearest its pin, FIRM through global placement and ``dont_touch``, as the
pass-through buffers are placed (commit ea98739). Trial builds of both grades
from that change, with their views:

=======================================  ================  ================
figure (flow), trial                     ``celle_ec``      ``celle_ec_1500``
=======================================  ================  ================
scan_in buffers, farthest from its pin   1.4 um            1.4 um
setup at SS, before                      +22.5 ps          +8.8 ps
setup at SS, after                       +26.5 ps          +17.8 ps
hold at FF, before                       +8.7 ps           +3.0 ps
hold at FF, after                        +10.4 ps          +10.0 ps
global-route overflow, before            622               410
global-route overflow, after             418               376
views read-back, misses over 5 ps        0                 0
=======================================  ================  ================

The "before" figures are the flow check's at routing, on the layouts of run
r51. The read-back passed at SS and FF in both modes of both grades. The
final DEFs (``2e37b18b...`` and ``ae00c95b...``) came out the same when the
stage ran again in the project's build folders, and run r53 takes them from
a clean checkout.

A CI run (``env -i PATH=$PATH bash .ci/run``) on another clone of commit
990769f passed in 1,002 s.
