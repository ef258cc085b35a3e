r21: equivalence and LVS on the first layout with spare cells
=============================================================

Sign-off's configuration reads ``build/celle_ec/9_final.*``, so an early try
of equivalence and LVS must judge a finished layout with spares, not the one
of release 1.3 that an older build folder still holds. The first build with
spares (build A of run r20: the grid of the plan, groups centred on each
stretch, ``THREADS=8``) was taken through ``make final``, and a checkout was
given a build folder whose ``celle_ec`` is that build. The try then ran

::

    signoff run signoff/celle_ec.toml --only equiv,lvs --out <own folder>

The final DEF that it read has the SHA-256 sum
``28b382047ddc63868fe238ac2f57fe967442bfbb9b62b0628575498ff03a7ae6`` and holds
all 1,170 spare cells (``make spare-check`` on the same DEF and its netlist
passed with 45 groups in place, tied and open).

Result
------

::

    PASS  equiv        6 of 6 items passed, 120 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  lvs          7 of 7 items passed, 307 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_2048x39, fakeram_256x128
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    SIGNOFF PARTIAL celle_ec (not signed off): 2 passed; not run: lock, design, bench, ...

Equivalence passed on the routed netlist with its 45 spare registers and
1,125 other spare cells against the synthesized netlist, which has none, with
no entry for them in the configuration. LVS passed with the spares' tie nets
and clock pins in the GDS. Neither check rejected a spare, so no pending row
was needed.

Not run here: every other sign-off item. They ran in the whole sign-off of the
release layout (run r24).
