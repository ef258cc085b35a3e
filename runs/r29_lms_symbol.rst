r29: the bench run of the release 1.5 change
============================================

The change gets a bench run of its own, ``+test=lms_symbol``, added to the
bench runs of the ECO's design description. Its case (``model/make_cases.py``
as patched) holds these steps in order:

- the first sounding symbol after reset,
- a write of ``LMS_EN`` from 1 to 0 in the middle of a sounding symbol, and
  from 0 to 1 in the middle of the next,
- a write while no upstream symbol is in flight,
- a reset of the core domain alone, and the first sounding symbol after it,
  with a ``CONTROL`` write accepted at edge ``n - 1`` (the last edge whose
  write applies to the symbol),
- a write accepted at edge ``q - 2`` (the first whose write applies from the
  next symbol), with ``q`` measured on the previous symbol (``q = n + 3``
  there, so the write was accepted at ``n + 1``).

Each symbol's effect on ``H`` is checked by the residuals of the next symbol,
and ``res_flags`` on every beat, against the patched model. The bench checks
the edge at which each boundary write was taken and fails if it is not the
intended one. The generator also checks that the release 1.4 rule would have
given other residual data and other flags.

On the patched RTL the run passes, with the eleven runs of release 1.4, in
sign-off's bench check on the ECO configuration (16 of 16 items, run r27).
The ten locked cases regenerate unchanged under the patched model and
generator.

On the release RTL
------------------

``make eco-bench-start`` runs each bench run of the ECO with the patched
testbench and cases on the RTL of the release sources (``rtl/``), and fails if
one of them passes there. ``lms_symbol`` fails on both residual data and
flags::

    MISMATCH segment 2: 1919 residuals with other data, the first is residual 5761
    MISMATCH segment 4: 2804 residuals with other data, the first is residual 8129
    MISMATCH segment 1: 1919 residuals with other flags, the first is residual 1921
    MISMATCH segment 2: 1919 residuals with other flags, the first is residual 5761
    MISMATCH segment 3: 447 residuals with other flags, the first is residual 7681
    +test=lms_symbol fails on the release RTL

Segment 1 is the symbol with the write from 1 to 0: release 1.4 stops updating
at its middle, so its second half carries flags 00 where 10 is expected.
Segments 2 and 4 follow symbols whose ``H`` release 1.4 left different, so
their residual data differ. Segment 3 holds the write at ``q - 2``, which
release 1.4 applies from the next subcarriers.

The target itself was seen to fail once, with ``ECO_RUNS=+test=stalls``, a
run that passes on both RTLs::

    +test=stalls on the release RTL
    +test=stalls passes on the release RTL
    make: *** [Makefile:443: eco-bench-start] Error 1

Four-state reset check
----------------------

The patched reset check sends one sounding symbol after reset with
``LMS_EN`` = 1 and requires known flags ``10`` on all 3,840 residuals. It
passes on the patched RTL and on the ECO's routed netlist (run r27). Two
variants of the RTL patch were tried against it. With ``b_lms`` fed from the
held register alone, still loaded while the first beat waits, both this check
and ``lms_symbol`` pass: a first beat never leaves stage a before edge
``n + 2``, so the register is loaded at ``n + 1`` at the latest and the read
stays strictly between ``n`` and ``q``, which meets the 1.5 rule. With the
register loaded only when the first beat leaves, the plan's former example,
the reset check fails (``FAIL cycle 2591: res_flags is x0 at subcarrier 0``)
and so does ``lms_symbol``. Both variants were discarded.

The netlist run of the check first sent its symbol into an unknown
``us_ready`` (``FAIL cycle 2404: ready or valid tx_ready 1 us_ready x``): the
descriptor queue's flush requests have no reset, which the RTL's
if-statements resolve and a gate netlist does not. The netlist run now starts
the queue's 36 pointer, handshake and synchronizer registers at 0 through the
end of reset. Every other register, the spare registers among them, starts
unknown.

Not covered
-----------

The run holds ``res_ready`` at 1 and has no stalls, on one seed. Three symbols
are cut to 448 beats, so ``H`` after segment 4 is read back for groups 0 to 6
only. The generator's check that release 1.4 would differ skips 256 beats after
each mid-symbol write and the first 16 subcarriers of the ``q - 2`` symbol.
The ``q - 2`` write assumes that the first-beat latency of the previous symbol
repeats, and the bench fails rather than passes if it does not.
