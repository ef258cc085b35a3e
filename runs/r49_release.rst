r49 and r50: both grades of release 1.8 under the release bars
==============================================================

On the build of run r48 (commit 3c9d351), each grade was run under the release
bars, which allow nothing open, one after the other, each with a folder of
its own::

    signoff run signoff/celle_ec.toml --release --out <folder of r49>
    signoff run signoff/celle_ec_1500.toml --release --out <folder of r50>

::

    r49  SIGNOFF PASS celle_ec: 30 passed; not applicable: frozen, antenna, levels, faults
    r50  SIGNOFF PASS celle_ec_1500: 30 passed; not applicable: frozen, antenna, levels, faults

r49 took 21 min 48 s and r50 19 min 35 s, both with exit code 0. In each run
``record`` passed 21 of 21 items against the grade's own rows of
``runs/signoff.csv``, ``lock`` 3 of 3, ``rebuilt`` 9 of 9 (the committed
views of both modes equal to those of the build) and ``slack`` 42 of 42.
The figures are those of run r48.
