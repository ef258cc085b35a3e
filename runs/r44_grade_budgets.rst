Run r44: port budgets from the grade's configuration
====================================================

The functional SDC picked the port budgets by comparing the period with
740.7 ps, so a third grade, or the period written with more digits, would
have taken the exact shares without notice. Each grade's period and budgets
now stand in the vars of its sign-off modes, make reads them into the grade
file that every stage stamp and the views' rules hold, and the SDC and
synthesis stop when one is missing.

=========================  ================  ==================
variable                   ``celle_ec``      ``celle_ec_1500``
=========================  ================  ==================
``CORE_PERIOD``            740.7             666.7
``TX_BUDGET``              296               266.68
``UPSTREAM_BUDGET``        333               300.015
``RESIDUAL_BUDGET``        333               300.015
``PASS_THROUGH_BUDGET``    407               366.685
``SCAN_BUDGET``            296.28            266.68
=========================  ================  ==================

Both grades were built from an empty build folder with ``make final views
GRADE=... THREADS=4`` side by side (3 min 21 s and 3 min 49 s). The
synthesized netlists equal release 1.7's, and the final DEF and netlist keep
the sums of run r39::

    celle_ec       9_final.def  b3668c9732220c5329f8e01ee91fd6c6982e3e11c6612fc1ca7a322b9c4c310a
    celle_ec       9_final.v    d602c54ffd19183e26750810ddf32114a6da49d2c250872c7418cfba55fa394e
    celle_ec_1500  9_final.def  de0021632050d872f9cb08b5da9fb61ffa106d82e60228191e864341229f02f7
    celle_ec_1500  9_final.v    4a361860193353b1aa063e59260f7eb0afdc8875e45b3744050365720f1ff5cc

The LEF, both functional Liberty views, both SDC views and the Vt-mix report
of each grade are byte-equal to release 1.7's. ``make flow-check`` gave
+33.2 ps setup and +10.4 ps hold for ``celle_ec`` as before, and +19.8 and
+9.5 ps for the grade, and ``make check-floorplan`` passed on both.
``signoff run --only lock,design`` passed on both configurations.

Each guard was seen to stop once:

- the SDC with ``UPSTREAM_BUDGET`` unset, read in OpenROAD: ``constraints:
  UPSTREAM_BUDGET is not set, so the speed grade is unknown``, exit 1;
- synthesis with ``PASS_THROUGH_BUDGET`` unset: the same message from the
  synthesis script, exit 1, and no netlist (a copy of the script without the
  check only warned on the failing line and wrote a netlist);
- make with a configuration that lacks ``SCAN_BUDGET``, with a shift mode
  whose ``CORE_PERIOD`` reads 740.74, with a figure written as a number and
  not as a string, and with a budget given empty on the command line.

A budget given on make's command line still wins over the configuration, and
the ECO's synthesis stamp does not hold the grade file. Neither is used by
the release.
