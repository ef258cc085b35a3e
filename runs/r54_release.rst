r54 and r55: both grades of release 1.9 under the release bars
==============================================================

On the build of run r53, with its clone brought to the release commit
6eb68e5 (which adds records, sign-off's figures of r53 and the text of the
pending rows to the commit that r53 built), each grade was run under the
release bars, which allow nothing open, one after the other, each with a
folder of its own::

    signoff run signoff/celle_ec.toml --release --out <folder of r54>
    signoff run signoff/celle_ec_1500.toml --release --out <folder of r55>

::

    r54  SIGNOFF PASS celle_ec: 30 passed; not applicable: frozen, antenna, levels, faults
    r55  SIGNOFF PASS celle_ec_1500: 30 passed; not applicable: frozen, antenna, levels, faults

r54 took 31 min 1 s, with a CI run beside it, and r55 27 min 25 s, both with exit
code 0. In each run ``record`` passed 21 of 21 items against the grade's own
rows of ``runs/signoff.csv``, ``lock`` 3 of 3, ``rebuilt`` 9 of 9 (the
committed views of both modes equal to those of the build) and ``slack`` 42
of 42. The figures are those of run r53.

CI's test command (``env -i PATH=$PATH bash .ci/run``) on a fresh clone of
commit 6eb68e5 passed in 1,530 s beside r54.
