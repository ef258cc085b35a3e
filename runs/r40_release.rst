r40 and r41: release 1.7 under the release bars
===============================================

On the build of run r39, after its ``make signoff`` had ended, with the
``runs/signoff.csv`` that r39 wrote, one run after the other, each with an
``--out`` folder of its own::

    signoff run signoff/celle_ec.toml --release --out <own folder>          (r40)
    signoff run signoff/celle_ec_1500.toml --release --out <own folder>     (r41)

r40 ran 31 min 43 s (18:46 to 19:18) and r41 30 min 17 s (19:18 to 19:48),
each with exit code 0::

    SIGNOFF PASS celle_ec: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS celle_ec_1500: 30 passed; not applicable: frozen, antenna, levels, faults

Both passed the same 30 checks: rebuilt (7 of 7), lock (3 of 3), size,
design, structure, bench (16 of 16), placement, crossings, coverage, equiv,
rtl, mutants, grid, lvs, electrical, parasitics, slack (42 of 42), corners,
gatesim (24 of 24), macros, power, routing, drc, ir, exceptions,
constrained, clocks (16 of 16), sdc, goals (5 of 5) and record (21 of 21).

Nothing is open: the release bars allow no pending row of sign-off's own,
and neither configuration has one. The record check of each run found every
figure within its tolerance of that configuration's own rows in
``runs/signoff.csv``, so the rows of one grade were not read for the other.
The lock check found no locked file missing or changed, the limits of both
grades among them. The project's own rows, utilization and the views
read-back of each grade, are not sign-off's and stand in ``signoff/pending``
as in r39.
