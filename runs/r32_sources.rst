r32: the sources of release 1.6 and their checks
================================================

Release 1.5's five patches are folded into ``rtl/``, ``model/``, ``tb/`` and
``tests/reset/`` (commit 7cd4f2d), and the ECO configuration
``celle_ec_eco2`` leaves the tree with its views and patches. The register
that holds ``LMS_EN`` for the symbol is now synthesized as an ordinary flop
and scanned. The case generator writes the 44 files of ``tests/cases``,
``lms_symbol`` among them, byte for byte as the lock folder holds them, and
the model tests pass (59). The bench has twelve runs, the eleven of release
1.4 and ``lms_symbol``.

The ECO targets fail with a plain message while ``ECO_PATCHES`` names no
patch::

    eco-src: no ECO is defined, because ECO_PATCHES names no patch; name the ECO's patches, runs and start (Design plan, section Functional ECO)

Testbench against release 1.5's patched copy
--------------------------------------------

The bench is no longer locked in this release, and is locked again from the
1.6 release commit. Against release 1.5's patched copy (``tb/tb_celle_ec.sv``
of 47a798b with ``eco/tb.patch``) it keeps every check, and differs in these
points only:

- the default folder of the cases is ``tests/cases`` again, in place of the
  ECO's build folder, and ``+cases=`` still names another;
- ``+stall_res=1`` turns on the random ``res_ready`` stalls alone, which only
  the LMS_EN stall check below gives;
- with those stalls on, the first-beat latency that places a write at edge
  ``q - 2`` is taken only from a first beat that met an empty residual path,
  and both boundary writes stop the run with an error if a residual is still
  waiting.

The twelve sign-off runs print the same lines with both copies.

Descriptor queue
----------------

The flush requests become known during their own reset (commit 41e2bce),
with the edges of a known start unchanged (Design plan, section Registers
without reset). ``make queue-check`` drives the queue alone, at the block's
clock ratio and with the clocks swapped, through long resets of either side
with descriptors queued and the reader idle, second pulses during a flush,
resets of each side alone, back-to-back flushes and a four-state start::

    PASS descriptor queue: 16898 words read through 786 write-side and 650 read-side resets, two clock ratios

It takes under a second. ``make queue-variants`` runs it on copies of the
queue whose requests take a plain reset, and fails unless each copy fails.
Reset to 1 (28 failures)::

    FAIL slow write, read pulses 37 cycles apart, writes at 100%, 25468.457 ns: read word 0, which was never written or was read before
    FAIL descriptor queue: 28 failures (slow write 28, fast write 0)

Reset to 0 (851 failures), first lines::

    FAIL slow write, long write reset, reader back -2.222 ns from release, 487.537 ns: rd_valid is 1 in the write-side reset from 461.349 ns
    FAIL slow write, long write reset, reader back -2.222 ns from release, 572.637 ns: word 39, written at 432.057 ns, was read after the flush of the reset at 461.349 ns
    FAIL slow write, write pulse again 2 cycles after the first, 2102.217 ns: read word 160, which was never written or was read before
    FAIL descriptor queue: 851 failures (slow write 779, fast write 72)

The end of a flush is not visible at the queue's ports, so after a
write-side reset an old word may still be read for 4 write and 8 read periods
(25.5 ns at the block's clocks), and after a read-side reset a new word may
still be lost for 8 write and 4 read periods (42.0 ns). A first version
without these spans failed the sources on a second read-side pulse that met a
stale acknowledgement, which the specification allows. The reset-to-1 copy is
caught at one spacing only (two read-side pulses 37 core cycles apart); seeds
1 to 12 each caught it, and CI runs seed 1.

Four-state reset check without forces
-------------------------------------

The netlist run of the reset check forces no register. On the routed netlist
of release 1.5 (run r30's ECO layout), with the RTL half on the 1.5 sources,
it fails::

    FAIL cycle 2404: ready or valid tx_ready 1 us_ready x res_valid 0
    FAIL cycle 7588: us_ready not 1 within 5000 cycles
    FAIL cycle 7605: residuals 0 of 3840 came out
    ERROR: tests/reset/tb_reset_x.sv:276: reset check: 5203 failures

A synthesized netlist of the 1.5 sources fails with the same lines, and one of
the 1.6 sources passes (3,840 residuals). A variant of the bench that dumped
every flop found 15 flops unknown in the 1.5 netlist where the RTL had them
known (``wr_req_q``, the read pointer and the synchronizers behind it) and
none in the 1.6 netlists. The release 1.5 bench forced 38 flops, not the 36
that its record gave. The routed 1.6 netlist is checked in run r34.

LMS_EN under stalls
-------------------

``make lms-symbol-check`` runs the writes of ``lms_symbol`` on an own case,
``lms_symbol_stalls``, with random ``res_ready`` stalls over three seeds and H
read back in all 60 groups (Design plan, section Sign-off). On the 1.6
sources each seed passes, with stalls within 64 cycles of both mid-symbol
changes of ``LMS_EN``, in 11 s for the three. With release 1.4's cancel unit
in a scratch copy every seed fails; seed 1::

    ERROR residual 1921: got data 57c45431 first 0 flags 0, expected data 57c45431 first 0 flags 2 (segment 1, cycle 14447)
    ERROR residual 5761: got data abe357f0 first 0 flags 2, expected data b6684cf8 first 0 flags 0 (segment 2, first data mismatch)
    MISMATCH segment 4: 4696 residuals with other data, the first is residual 8129
    FAIL lms symbol stalls: the testbench did not pass

Under stalls the boundary writes are placed after every residual is taken,
so the window from ``n`` to ``q - 2`` with residuals still queued is not
tested.

Sign-off's function checks
--------------------------

``signoff run signoff/celle_ec.toml --only lock,design,bench,mutants,coverage``
on the 1.6 sources: lock 3 of 3, design 14 of 14, bench 16 of 16 with all
twelve runs passing, coverage 99.6% of lines (1,518 of 1,524) and 98.7% of
branches (594 of 602), mutants 29 of 30 and 19 of 20 in control logic. The
two survivors are the lane clock-gate enables of release 1.4 (accumulate
gate of lane 1, operand gate of lane 2), which the lane-gate check covers. No
mutant was drawn on ``lms_en_symbol``. One drawn in the queue's request
blocks (``rd_owed_q`` stuck at 1) was caught by ``test=hold``. The branches
that raise a request outside a reset (``ec_async_fifo.sv`` lines 125 and 178)
are not reached by sign-off's bench; the queue check reaches them. Copies in
which ``b_lms`` reads only the held register pass every test, because the
read then falls one edge later but inside the window in which the interface
leaves the order free.

Spare reach and the ECO stage's start
-------------------------------------

The spare check measures reach between cell centres, as the metal-only stage
does. On the layout of releases 1.4 and 1.5 its reach item reads as before::

    PASS spare reach: 4305 control registers, the least served has 32 free two-input gates and 2 free registers within 50 um (u_cancel.g_slot\[0\].data\[136\]$_DFF_P_)

With ``eco/start.sha256`` holding the sums of the 1.6 layout, the stage stops
on the layout of release 1.5::

    Error: eco_metal.tcl, 21 eco: the start /var/cache/celle-ec/r30/celle_ec_eco2/9_final.def has SHA-256 6d9269f4b3edf077d7b1b8d9faee5420a207082fbbcf419a2615554216f5acf8, not the released layout's '9e9b9e6cbbe9aef6597c5efb2e54a1f9eefd58cf260dd974d21052851d4605f8'

The sums in that try are of a trial layout built before run r33. The committed sums are
those of the record run r34.

Not run here: the whole ``make ci``. The queue check and its variants and the
LMS_EN stall check ran on the RTL only.
