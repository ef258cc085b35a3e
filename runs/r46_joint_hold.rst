Run r46: hold counted with joint switching
==========================================

``make joint-hold`` times the routed netlist flat in the layout tool at SS,
TT and FF, in both modes with the committed constraints as sign-off reads
them, each mode and corner in a session of its own, once with each input of
a gate timed alone and once with the inputs that carry one signal switching
together (run r42). It passes only when every hold endpoint keeps 0 ps or
more with them together. Both grades passed, on the SPEF view; sign-off's
``SS.spef``, ``TT.spef`` and ``FF.spef`` of runs r40 and r41 are byte-equal
to each other and to the SPEF view but for the date line, and gave the same
rows.

=============  =====  ======  =========  =========  =========  ==============  ========
grade          mode   corner  worst      worst      endpoints  worst of those  largest
                              alone, ps  joint, ps  that lose  joint, ps       loss, ps
=============  =====  ======  =========  =========  =========  ==============  ========
``celle_ec``   func   SS      +28.92     +28.92     5,101      +35.11          76.53
``celle_ec``   func   TT      +15.59     +15.59     4,663      +20.64          49.56
``celle_ec``   func   FF      +7.46      +7.46      4,381      +13.35          37.11
``celle_ec``   shift  SS      +28.92     +28.92     4,982      +35.11          25.32
``celle_ec``   shift  TT      +15.59     +15.59     4,518      +20.64          16.69
``celle_ec``   shift  FF      +7.46      +7.46      4,224      +13.35          13.21
1.5 GHz grade  func   SS      +26.62     +26.62     5,334      +37.38          68.92
1.5 GHz grade  func   TT      +15.83     +15.83     4,921      +18.46          50.92
1.5 GHz grade  func   FF      +9.24      +5.95      4,838      +5.95           39.30
1.5 GHz grade  shift  SS      +26.62     +26.62     5,224      +41.92          25.08
1.5 GHz grade  shift  TT      +15.83     +15.83     4,793      +28.66          19.22
1.5 GHz grade  shift  FF      +9.24      +9.24      4,710      +14.75          14.54
=============  =====  ======  =========  =========  =========  ==============  ========

Each grade has 34,727 hold endpoints in functional mode and 34,743 in shift
mode. Only at FF in functional mode of ``celle_ec_1500`` does the worst hold
of the block move, from +9.24 to +5.95 ps (``u_lms.s3_sum[28]``), so
sign-off's +9.2 ps there is about 3.3 ps optimistic by the layout tool's
count. The layout tool's joint switching takes off more than the
transistor-level figure of run r47 at the AO32x1 cells, so these figures are
on the safe side of it there.

The census of the check counts 9,260 pin sets on one net in 6,525 cells of
``celle_ec`` (9,567 in 6,774 of the grade). Of those cells 900 are spare
cells tied to constants, which never switch, and 16 (25) have a pin held by
functional mode's case analysis; 5,609 (5,849) switch in functional mode.

Hold cells
----------

``make joint-hold-buffers`` counts the hold-repair cells, as ``make
hold-buffers`` finds them, on the earliest joint path of each endpoint that
loses slack. A cell counts as wholly for the difference when every such
endpoint that it serves would meet hold without the cells on its path with
the inputs timed alone, and not with them together.

=============  =====  ======  =========  ====================  ======================
grade          mode   corner  endpoints  hold cells on         wholly for the
                              with hold  those paths (of all)  difference, by class
                              cells
=============  =====  ======  =========  ====================  ======================
``celle_ec``   func   SS      214        214 of 1,437          register D 10, logic 1
``celle_ec``   func   FF      220        224 of 1,437          logic 2, SRAM input 1
``celle_ec``   shift  SS      208        209 of 1,437          register D 10, logic 1
``celle_ec``   shift  FF      214        219 of 1,437          logic 2, SRAM input 1
1.5 GHz grade  func   SS      169        185 of 1,609          register D 40
1.5 GHz grade  func   FF      181        204 of 1,609          register D 6, logic 3
1.5 GHz grade  shift  SS      157        170 of 1,609          register D 40
1.5 GHz grade  shift  FF      167        187 of 1,609          register D 6, logic 3
=============  =====  ======  =========  ====================  ======================

So 3 to 11 hold cells of ``celle_ec`` and 9 to 40 of the grade stand only
because of the joint switching, and about 200 more share their path with it.
Nothing was recovered.

The check was seen to fail twice: with a parasitics folder that lacked
``TT.spef`` (``FAIL joint hold func TT``, the other sessions passing), and
with ``JOINT_HOLD_LIMIT=100`` at every corner and mode.

With the inputs timed alone and the functional SDC view, the layout tool
agrees with OpenROAD within 0.6 ps at every endpoint inside the block. With
the committed SDC it reads up to 1.7 ps less hold at 493 register pins fed
from input ports, because sign-off's port-budget procedure (at_mean_arrival) picks the reference register
of the port delays in each tool on its own, so the check is pessimistic
there.
