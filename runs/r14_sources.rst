r14: release 1.2's hold in the sources of release 1.3
=====================================================

Release 1.2 added the coefficient hold as patches that the ECO applied to a
copy of the sources (run r11). This change folds the patches of the RTL, the
model and the case generator into ``rtl/``, ``model/`` and
``model/make_cases.py``, and retires the ECO's patches, configuration, views,
pending row and its steps in ``make ci`` and ``make signoff``. The patch of the
testbench is not folded, because it only pointed the bench at the copy's
cases. The runs below were made with 4 threads on the working tree that
became commit 065191a, and lock, design, bench, the model tests and the
sounding-tail check passed again on the commit itself.

Cases
-----

``python3 model/make_cases.py`` wrote ``tests/cases`` again, and
``diff -r tests/cases`` against the locked case folder showed no difference
in all 40 files. Against release 1.1 the change is ``lms_res.hex``, whose 784
differing residuals run r11 lists, and the new ``hold_*.hex``. The model tests
gave ``58 passed``.

``design.json`` now lists ``+test=hold`` among the bench runs, as the ECO's
design description did, so bench, gate-level simulation, coverage, mutants
and the lane-gate check all run it.

Group codes 60 to 63
--------------------

Every beat after subcarrier 3839 keeps ``k`` at 3840 and so reads group code
60, where ``lms_step[4*a_k[11:6] +: 4]`` ran past the 240-bit field. The field
is now read as 256 bits with 16 zero bits on top, so the codes 60 to 63 read
step 0. The value cannot reach an output. Such beats have ``a_cancel`` = 0, so
``b_lms`` and ``res_flags`` bit 1 stay 0 whatever the step, and ``b_shift``
is read only with ``b_lms``. The model returns before it reads a step for
those beats, so it needed no change, and every locked case passes unchanged.

Step 0 was chosen over 15 because 15 would set ``a_hold`` on those beats and
so hide a missing subcarrier gate. With ``b_lms`` taken without
``go_cancel`` (the term that carries the gate), the sounding-tail check
below fails with the codes at 0 but passes with them at 15.

The synthesis of release 1.2's patched RTL warns that this read can pass the
end of ``lms_step`` (the line is in ``tools/README.rst``), and that of the new
RTL no longer does.

Assertion and sounding-tail check
---------------------------------

An immediate assertion in ``ec_cancel``, inside ``ifndef SYNTHESIS``, fails
when ``b_lms`` is 1 for a beat with ``b_k >= 3840``. Synthesis defines
``SYNTHESIS`` and reads the RTL without it. Sign-off's design check accepted
it::

    pass rtl/system_tasks: 0 system tasks outside assertions
    pass rtl/tool_switches: 0 places where one tool reads other code than another, assertions aside

No locked run sends a beat after subcarrier 3839 on a sounding symbol. Run
through the model, only ``edges`` has such beats (20), on a symbol with
``tau`` = 300, which does not adapt. ``make tail-check`` therefore runs the
locked testbench on a case of its own, written by
``make_cases.py --out DIR tail`` into the check's build folder: a sounding
symbol with ``LMS_EN`` = 1 and 64 beats after subcarrier 3839, then the same
window with ``LMS_EN`` = 0. A wrapper counts those beats and fails at zero.
It passed in 3 seconds::

    BENCH PASS
    sounding tail: 64 beats after subcarrier 3839 with LMS_EN = 1
    PASS sounding tail

On a copy in ``build/scratch/broken/rtl`` with
``b_lms <= a_go & go_sounding & lms_en & ~a_hold``, the command
``make tail-check BUILD=build/scratch/broken BENCH_FILES=build/scratch/broken/files.f``
failed with exit status 2. The simulator reported the new assertion
(``ec_cancel.sv:406`` of the copy, in ``u_cancel``) as failed at each of the
64 beats after subcarrier 3839, starting in the cycle of residual 3840, and
the LMS queue's own assertion once. The bench and the wrapper printed::

    ERROR residual 3840: got data 16e6eab0 first 0 flags 3, expected data 16e6eab0 first 0 flags 1 (segment 1, cycle 18554)
    BENCH FAIL 69 errors, first: residual 3840: got data 16e6eab0 first 0 flags 3, expected data 16e6eab0 first 0 flags 1 (segment 1, cycle 18554)
    FAIL sounding tail: the testbench did not pass

The bench sees that fault too, by the flag. The assertion also covers a fault
that updates a coefficient without setting the flag. The lane-gate check ran
the assertion in all 11 locked runs of the correct RTL, and it never fired.

Patches applied twice
---------------------

The ECO target now takes ``ECO_PATCHES`` with no default, and
``ECO_START`` and ``ECO_START_NETLIST`` for the start, and applies each patch
with ``--forward``. A saved copy of release 1.2's ``model.patch``, already in
the sources, stops it::

    $ make eco-src ECO_PATCHES=build/scratch/patches/model.patch ECO_BUILD=build/scratch/eco_forward
    patching file model/celle_model.py
    Reversed (or previously applied) patch detected!  Skipping patch.
    3 out of 3 hunks ignored -- saving rejects to file model/celle_model.py.rej
    make: *** [Makefile:282: build/scratch/eco_forward/src/design.json] Error 1

The same patch with release 1.2's options (``-F0 --batch``, no
``--forward``) gave ``Assuming -R``, took the hold out of the copy and exited
0. Without ``ECO_PATCHES`` the target stops with
``eco-src: ECO_PATCHES names no patch``. ``make -n ci`` and ``make -n signoff``
show no ECO step.

Function checks
---------------

=====================================  ====================  ===========================
check                                  release 1.2 (r11)     release 1.3 sources
=====================================  ====================  ===========================
lock                                   3 of 3                3 of 3
bench runs passed                      11 of 11              11 of 11, 31 s
lane-gate check                        11 runs               11 runs, 15 s
sounding-tail check                                          pass, 64 beats
mutants (all / control)                29/30, 19/20          29/30, 19/20
coverage, lines / branches             99.9% / 99.0%         99.9% / 99.0%
=====================================  ====================  ===========================

The figures come from ``signoff run signoff/celle_ec.toml -j 4 --only
lock,design,bench`` and ``--only mutants,coverage``, each with its own
output folder. The two survivors are the power-only enables of an
accumulate and an operand clock gate, as in releases 1.1 and 1.2. The draw
held one mutant in the changed logic, ``a_k[8]`` stuck at 0 in the step
index, which ``hold`` caught.

``make synth BUILD=build/celle_ec THREADS=4`` accepted the RTL. The RTL of
releases 1.1 and 1.2 was synthesized again with the same script for
comparison:

=======================================  ========  ========  ========
synthesis                                1.1       1.2       1.3
=======================================  ========  ========  ========
cells                                    70,373    67,929    67,744
estimated miss of the 741 ps clock       58 ps     57 ps     65 ps
=======================================  ========  ========  ========

Run r09 gave 70,359 cells for 1.1. The estimate is synthesis' own, before
layout, and the layouts of 1.1 and 1.2 met setup by +32.6 and +31.8 ps. Its
worst path in 1.3 runs through a lane's product stage, not the cancel unit.

Not run
-------

The layout, the hand-off views, gate-level simulation, equivalence, scan
shift, the four-state reset check and the whole sign-off were not run on the
new RTL. The committed views in ``views/`` are still those of release 1.1, so
a whole sign-off of ``celle_ec`` needs a new layout and views first. The ECO
targets beyond ``eco-src`` were not run, and CI was not run on this commit.
Whether sign-off's bench evaluates the RTL assertions was not checked, so the
assertion counts only in the project's own simulations.
