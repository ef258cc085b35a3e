Interface
=========

Celle-EC takes the downstream subcarriers that the node transmits, the
symbol-start timestamps of both directions and the upstream subcarriers of one
192 MHz sub-band, and returns the upstream subcarriers with the echo of the
node's own transmission removed. This chapter gives what is seen at the ports
and in the registers, in enough detail to verify the block from it. The
internal structure is described in the design plan.

All values are two's complement codes. Every formula is written on codes with
explicit shifts.

Conventions
-----------

A sub-band has ``N = 3840`` subcarriers, numbered ``k = 0 .. 3839``.
Downstream subcarrier ``k`` and upstream subcarrier ``k`` are at the same
frequency.

``rnd(v, s)`` divides ``v`` by ``2^s`` and rounds to nearest, with ties away
from zero::

    rnd(v, s) =  floor(( v + 2^(s-1)) / 2^s)   for v >= 0
    rnd(v, s) = -floor((-v + 2^(s-1)) / 2^s)   for v <  0

``sat16(v)`` clamps ``v`` to -32768 .. 32767. Both act on the real and the
imaginary part separately. A complex value ``A`` has parts ``A.i`` and
``A.q``, and ``A B`` is the full complex product, formed without rounding.

A transfer on a valid/ready interface takes place at a rising clock edge at
which both valid and ready are 1. A source must hold its valid and data until
the transfer. Ready may depend on valid.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     - 
     - core clock, 1.35 GHz (``celle_ec``) or 1.5 GHz (``celle_ec_1500``)
   * - ``core_rst_n``
     - in
     - 
     - core reset, active low, asynchronous to any clock
   * - ``smp_clk``
     - in
     - 
     - sample clock, 204.8 MHz, asynchronous to ``core_clk``
   * - ``smp_rst_n``
     - in
     - 
     - sample-clock reset, active low, asynchronous to any clock
   * - ``tx_valid``
     - in
     - core
     - transmit beat valid
   * - ``tx_ready``
     - out
     - core
     - transmit beat accepted
   * - ``tx_type[1:0]``
     - in
     - core
     - beat type (see Transmit stream)
   * - ``tx_data[47:0]``
     - in
     - core
     - beat payload
   * - ``us_valid``
     - in
     - core
     - upstream subcarrier valid
   * - ``us_ready``
     - out
     - core
     - upstream subcarrier accepted
   * - ``us_first``
     - in
     - core
     - the beat is subcarrier 0 of an upstream symbol
   * - ``us_tag[3:0]``
     - in
     - core
     - symbol tag, read on the beat with ``us_first`` = 1
   * - ``us_data[31:0]``
     - in
     - core
     - upstream value ``Y[k]``: ``Y.i`` in bits 15..0, ``Y.q`` in bits 31..16
   * - ``res_valid``
     - out
     - core
     - residual valid
   * - ``res_ready``
     - in
     - core
     - residual accepted
   * - ``res_first``
     - out
     - core
     - copy of ``us_first`` of the beat that the residual belongs to
   * - ``res_flags[1:0]``
     - out
     - core
     - bit 0 uncancelled, bit 1 adapted (see Residual stream)
   * - ``res_data[31:0]``
     - out
     - core
     - residual ``r[k]``, packed as ``us_data``
   * - ``ts_valid``
     - in
     - smp
     - timestamp event, one cycle per event
   * - ``ts_kind``
     - in
     - smp
     - 0: downstream symbol start, 1: upstream window start
   * - ``ts_tag[3:0]``
     - in
     - smp
     - tag of the symbol that the event belongs to
   * - ``ts_cp[10:0]``
     - in
     - smp
     - cyclic prefix length of a downstream symbol in samples, 0 to 1024; not read for kind 1
   * - ``ts_time[19:0]``
     - in
     - smp
     - sample count at 204.8 Msps, modulo 2^20
   * - ``pt_in[256:0]``
     - in
     - core
     - pass-through bus from the previous sub-band
   * - ``pt_out[256:0]``
     - out
     - core
     - pass-through bus to the next sub-band
   * - ``scan_en``
     - in
     - 
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 
     - test mode, 0 in functional mode; bypasses the reset synchronizers
   * - ``scan_in[15:0]``
     - in
     - 
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - 
     - scan chain outputs

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - scale
     - source
   * - transmit value ``X``
     - 12-bit I/Q
     - 2^11
     - transmit stream
   * - echo response ``H``
     - 16-bit I/Q
     - 2^15
     - coefficient memory, cleared by reset, changed only by the LMS update
   * - echo product ``E``
     - 16-bit I/Q
     - 2^15
     - ``E = sat16(rnd(H X, 11))``
   * - twiddle ``T``
     - 16-bit I/Q
     - 2^14
     - see Twiddle
   * - rotated product ``E'``
     - 16-bit I/Q
     - 2^15
     - ``E' = sat16(rnd(E T, 14))``
   * - kernel tap ``K``
     - 12-bit I/Q
     - 2^10
     - kernel table
   * - estimate ``est``
     - 34-bit I/Q
     - 2^25
     - sum of 32 products ``K E'``, exact
   * - upstream value ``Y``
     - 16-bit I/Q
     - 2^15
     - upstream stream
   * - residual ``r``
     - 16-bit I/Q
     - 2^15
     - residual stream

Transmit stream
---------------

The transmit stream carries the downstream symbols and the configuration
writes. Each beat has one of four types.

.. list-table::
   :header-rows: 1

   * - ``tx_type``
     - beat
     - payload
   * - 0
     - subcarrier pair
     - ``X[2i].i`` in bits 11..0, ``X[2i].q`` in 23..12, ``X[2i+1].i`` in 35..24, ``X[2i+1].q`` in 47..36
   * - 1
     - symbol header
     - tag in bits 3..0, sounding flag in bit 4, other bits ignored
   * - 2
     - configuration write
     - register address in bits 47..32, write data in bits 31..0
   * - 3
     - reserved
     - accepted and ignored

A downstream symbol is a header followed by 1,920 pair beats, the i-th of
which carries subcarriers ``2i`` and ``2i+1``. When the last pair is accepted
the symbol is complete in the transmit history. Configuration writes may stand
anywhere in the stream, also between the pairs of a symbol; they do not count
as pairs and do not disturb the capture. Pair beats that follow a complete
symbol, or that come before the first header after reset, are accepted and
dropped. A header that arrives before the previous symbol is complete ends that
symbol: the incomplete symbol is dropped from the history and never used.

The history holds three symbols, each in its own slot with its tag and
sounding flag. A header takes an empty slot first and otherwise the slot of
the oldest symbol, and waits while that slot is held (see Projection and slot
holding). While every slot is held, ``tx_ready`` is low for every beat
type, because ready does not depend on the beat, so a header waits for a slot
and so does any configuration write behind it. Where two slots hold the same tag, the newer symbol is the one found.

``tx_ready`` is also low while a configuration write to the kernel table waits
for the table (the write beat itself is accepted, and the beats after it
wait) (see Collisions), and during reset and the coefficient clear
(see Reset). It is low as well for the cycle after each header and each
kernel-table write is accepted, even with the lanes idle.

Configuration registers
-----------------------

A configuration write stores its data at the address. Writes to addresses not
listed are accepted and ignored. The registers cannot be read back.

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 54

   * - address
     - name
     - reset
     - function
   * - 0x0000 to 0x07FF
     - ``KERNEL[32p+t]``
     - not reset
     - kernel tap ``K[p][t]`` for phase ``p`` = 0..63 and tap ``t`` = 0..31:
       ``K.i`` in bits 11..0, ``K.q`` in bits 23..12, bits 31..24 ignored
   * - 0x0800
     - ``CONTROL``
     - 0x3
     - bit 0 ``CANCEL_EN``: 0 passes every upstream symbol uncancelled.
       Bit 1 ``LMS_EN``: 0 stops every coefficient update. Other bits ignored.
   * - 0x0801
     - ``ZERO_BIN``
     - 1920
     - bits 11..0: ``n0``, the subcarrier that lies at zero frequency of the
       sample clock's spectrum (see Twiddle). Other bits ignored.
   * - 0x0810 + g
     - ``LMS_STEP[g]``
     - 0x44444444
     - for g = 0..7, bits 4j+3..4j hold the step ``m`` of subcarrier group
       ``8g + j``; group ``G`` covers subcarriers ``64G`` to ``64G + 63``.
       Groups 60 to 63 do not exist and their fields are ignored. Beats after
       subcarrier 3839 count as group 60 and take step 0, which changes no
       output because such beats never adapt. From release 1.2 a step of 15
       holds its group (see LMS update).

The kernel table is a memory and keeps its contents through reset; it must be
written after power-up before symbols are cancelled. A register write acts
from the next cycle. ``CANCEL_EN`` is read once for each upstream symbol,
after its first subcarrier is accepted and before that subcarrier's residual
is formed. From release 1.5 ``LMS_EN`` is read once for each upstream symbol
too (see LMS update). ``ZERO_BIN`` is read as the echo products are formed,
and ``LMS_STEP`` as each update is formed, so these registers should be
written while no upstream symbol is being processed; a write at another time
may affect part of a symbol.

Timestamp events
----------------

Each event is one ``smp_clk`` cycle with ``ts_valid`` = 1. There is no ready:
every event is taken, at most one per cycle.

- A downstream event (``ts_kind`` = 0) gives the tag of a downstream symbol as
  in its header, its prefix length ``cp`` and its time ``T``: the sample at
  which its cyclic prefix starts. Its body starts at ``T + cp``.
- An upstream event (``ts_kind`` = 1) gives the tag of an upstream symbol as in
  its ``us_tag``, and its time ``U``: the first sample of its FFT window.

Times are compared modulo 2^20: ``U - T`` means ``(U - T) mod 2^20``, a value
0 to 1,048,575.

An upstream event may be lost, repeated or late. A repeated or late event must
come before the upstream event of the eighth upstream symbol after its own, and
its descriptor must reach the core before the core decides on that symbol, so
that the core discards it (see Upstream and residual streams). The outcome of
a later event is free.

Descriptors
~~~~~~~~~~~

The block keeps the last two downstream events. Each upstream event with tag
``u`` yields one descriptor for ``u``, found as follows.

1. An upstream event whose tag equals that of the previous upstream event is
   ignored (a duplicate).
2. Symbol ``a`` is the newest kept downstream event for which
   ``U - T_a < cp_a + 4096``, that is, whose prefix or body contains the window
   start. If none qualifies, the descriptor is a pass descriptor.
3. The offset is ``tau = U - T_a - cp_a``, so ``-cp_a <= tau < 4096``.
4. If ``tau <= 0``, the window lies within symbol ``a``, and the descriptor is
   normal with ``a`` alone.
5. If ``tau > 0``, the window also holds the start of the next symbol ``b``,
   which must carry tag ``a + 1`` (modulo 16).

   - If a newer downstream event than ``a`` is already kept, it is ``b``.
   - Otherwise the block waits for the next downstream event and takes it as
     ``b``. If none arrives within 8,192 ``smp_clk`` cycles of the upstream
     event, the descriptor is a pass descriptor. A second upstream event during
     the wait, other than a duplicate that rule 1 ignores, ends the wait with
     a pass descriptor for the first, and is then handled by these rules.

   If ``b``'s tag is not ``a + 1``, the descriptor is a pass descriptor.
   Otherwise it is normal with ``a`` and ``b``, and carries ``cp_b``.

A normal descriptor carries ``u``, ``a``'s tag, ``tau``, ``cp_b`` and the
kernel phase::

    p = tau >> 6    for tau > 0   (bits 11..6 of tau, 0 to 63)
    p = 0           for tau <= 0

A pass descriptor carries ``u`` only.

A descriptor is written into a queue of four at the second ``smp_clk`` edge
after the edge that takes the event that completes it (the third for the
second of two formed at once). It reaches the core, that is the queue holds it
on the core side, from the second or third ``core_clk`` edge after that write.
Descriptors reach the core in the order in which they are formed. A descriptor
written while the queue is full is lost. A place that the core frees by taking
a descriptor up can be written from the third ``smp_clk`` edge after that, or
from the fourth where the edges of the two clocks fall close together.

Upstream and residual streams
-----------------------------

An upstream symbol starts with a beat that has ``us_first`` = 1 and carries its
tag. Its beats are subcarriers ``k = 0, 1, ...`` in order. Each accepted
upstream beat gives exactly one residual beat, in the same order, with
``res_first`` copied from ``us_first``.

After subcarrier 0 of upstream symbol ``u`` is accepted, the core takes the
descriptors in queue order, beginning with one that it has already taken up.
It discards each one whose tag lies 1 to 8 behind ``u`` (modulo 16), with any
estimates made from it, until it reaches one with tag ``u`` or one whose tag
lies ahead, which it keeps. A descriptor queued after that one keeps its place
in the queue and is taken up in turn, even when its tag lies behind ``u``. It
is discarded at subcarrier 0 of a later symbol, or dropped by a capture
time-out. The symbol is then cancelled when all of these hold:

- ``CANCEL_EN`` is 1;
- a normal descriptor with tag ``u`` has reached the core when the core
  decides on the symbol, and no descriptor that the core keeps with a tag
  ahead of ``u`` was formed before it;
- that descriptor's symbol ``a``, and ``b`` when ``tau > 0``, were complete in
  the history when the core took up the descriptor (see Projection and slot
  holding);
- no capture time-out has dropped it.

Otherwise the symbol passes uncancelled. The core decides after subcarrier 0
is accepted, once a look-up in progress has ended and a descriptor taken up
for an earlier symbol has been dropped at the end of its projection group or
fill (see Projection and slot holding).

For a cancelled symbol, subcarrier ``k`` of 0 to 3839 gives::

    r[k] = sat16(rnd(Y[k] 2^10 - est[k], 10))

with ``res_flags`` bit 0 = 0. A passed symbol gives ``r[k] = Y[k]`` with bit 0
= 1. Beats after subcarrier 3839 of a symbol, and beats before the first
``us_first`` after a core reset, also pass with bit 0 = 1. A ``us_first`` beat
before subcarrier 3839 ends the previous symbol early, and its remaining
estimates are dropped.

``res_flags`` bit 1 is 1 when the residual's subcarrier also updated its echo
response (see LMS update). From release 1.2 it is 0 for every subcarrier of a
group whose step is 15.

``us_ready`` is 0 while the estimate of the next subcarrier of a cancelled
symbol is not yet made, while the residual output cannot take another beat,
while the LMS update is behind (see Collisions), and during reset and the
coefficient clear. Subcarrier 0 is accepted before the core decides on its
symbol. Its residual waits for that decision and, for a cancelled symbol, for
its estimate. The residual of any other beat accepted at edge ``n`` is on
``res_data`` with ``res_valid`` = 1 after edge ``n + 4`` at the latest when
``res_ready`` is 1 at every edge from ``n + 1`` to ``n + 4``. ``res_data``,
``res_first`` and ``res_flags`` are held while ``res_valid`` is 1 and
``res_ready`` is 0.

Estimate
--------

For a normal descriptor with offset ``tau``, phase ``p``, symbols ``a`` and
``b`` and transmit values ``X_a``, ``X_b``::

    E_a[n]  = sat16(rnd(H[n] X_a[n], 11))
    E'_a[n] = sat16(rnd(E_a[n] T(phi_a(n)), 14))    phi_a(n) = ((n - n0) tau)        mod 4096
    E'_b[n] = sat16(rnd(E_b[n] T(phi_b(n)), 14))    phi_b(n) = ((n - n0)(tau - cp_b)) mod 4096

    est[k] = sum over j = 0..15 of  K[p][j] E'_a[k+j-8]  +  K[p][16+j] E'_b[k+j-8]

``E'`` is taken as zero outside ``0 .. 3839``, and the ``b`` half is left out
when ``tau <= 0``. ``H[n]`` is the value before any update by the symbol itself
(see LMS update). ``mod`` gives 0 to 4095 also for a negative product.

Twiddle
~~~~~~~

For a 12-bit angle ``phi``, ``h = phi >> 6`` and ``l = phi mod 64``::

    C[h] = round(16384 cos(2 pi h / 64))      S[h] = round(16384 sin(2 pi h / 64))
    c[l] = round(16384 cos(2 pi l / 4096))    s[l] = round(16384 sin(2 pi l / 4096))

    T.i = rnd(C[h] c[l] - S[h] s[l], 14)
    T.q = rnd(C[h] s[l] + S[h] c[l], 14)

``round`` is to nearest; no table value lies on a tie. ``T(0)`` is
``(16384, 0)``, so ``E' = E`` when ``tau = 0``.

LMS update
----------

A cancelled upstream symbol is a sounding symbol when its descriptor has
``tau = 0`` and its symbol ``a`` carries the sounding flag. For each
subcarrier ``k`` of a sounding symbol, while ``LMS_EN`` is 1, the residual
updates the echo response::

    D.i  = rnd(r.i X_a.i + r.q X_a.q, 11 + m)
    D.q  = rnd(r.q X_a.i - r.i X_a.q, 11 + m)
    H[k] = sat16(H[k] + D)

where ``m`` is the step of group ``k >> 6``. That residual has ``res_flags``
bit 1 = 1.

From release 1.2 a step of 15 holds its group, so that a group whose
residuals carry narrowband ingress can be kept out of training while the
other groups adapt. On a sounding symbol, ``H[k]`` of every subcarrier of a
held group keeps its value, and the residual of that subcarrier has
``res_flags`` bit 1 = 0. The residual itself is formed as for any cancelled
subcarrier. Steps 0 to 14 are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - ``m``
     - release 1.1
     - release 1.2
   * - 0 to 14
     - update with ``rnd(..., 11 + m)``, bit 1 = 1
     - update with ``rnd(..., 11 + m)``, bit 1 = 1
   * - 15
     - update with ``rnd(..., 26)``, bit 1 = 1
     - no update, ``H[k]`` kept, bit 1 = 0

While ``LMS_EN`` is 0 no subcarrier updates, and bit 1 is 0, in both
releases. A symbol that is not cancelled never updates ``H``. The estimates of
an upstream symbol use ``H`` as updated by every earlier upstream symbol, so the
core starts the estimates of the next symbol only after the last update of a
sounding symbol is written.

Reading LMS_EN
~~~~~~~~~~~~~~

From release 1.5 ``LMS_EN`` is read once for each upstream symbol, at the
edge that forms the update of subcarrier 0. Subcarrier 0 takes the register
itself at that edge, and subcarriers 1 and later take the value held from it.
A sounding symbol therefore updates every subcarrier (except those of groups
whose step is 15) or none, and ``res_flags`` bit 1 follows the same value. A
write of ``LMS_EN`` during a symbol acts from the next upstream symbol, so a
node controller need not hold its writes until the upstream side is idle.

Let ``n`` be the edge that accepts subcarrier 0 (the ``us_first`` beat) and
``q`` the first edge after which its residual is on ``res_data`` with
``res_valid`` = 1. The read edge lies after ``n`` and before ``q``. A
configuration write accepted on the transmit stream at edge ``w`` changes
``CONTROL`` at edge ``w + 1``, so a read at edge ``w + 2`` or later sees it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``CONTROL`` write accepted at
     - symbol that first uses the new ``LMS_EN``
   * - ``w <= n - 1``
     - this symbol, from subcarrier 0
   * - ``n <= w <= q - 3``
     - this symbol or the next one; the order is free
   * - ``w >= q - 2``
     - the next upstream symbol

Release 1.4 read ``LMS_EN`` as each update was formed.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - case
     - release 1.4
     - release 1.5
   * - read of ``LMS_EN``
     - at the edge that forms each subcarrier's update
     - once, at the edge that forms subcarrier 0's update
   * - write during a sounding symbol
     - the subcarriers whose updates are formed from edge ``w + 2`` on
       follow the new value
     - acts from the next upstream symbol
   * - ``res_flags`` bit 1
     - follows the value read for its subcarrier
     - follows the value read for the symbol

Release 1.6 keeps the rule of release 1.5 and changes nothing at any port:
the same writes give the same residuals, flags and ``H`` read-back at the
same edges. Its one change is inside, where the value held for a symbol is an
ordinary scanned register of the sources rather than a spare register
connected in the metal layers.

A reset of the core domain alone sets ``CONTROL`` to its reset value and drops
the symbol in flight, whose remaining beats pass uncancelled. The value held
for a symbol has no reset: in release 1.5 it was a spare register of the
layout, which has no reset pin, and release 1.6 keeps it without one so that
its function stays that of 1.5. It is never read before it is loaded: a
symbol is cancelled, and can update, only from its subcarrier 0, whose update
takes ``LMS_EN`` itself from the reset register, and the held value is loaded
from ``LMS_EN`` no later than that same edge. No control output can therefore
be unknown after reset.

Projection and slot holding
---------------------------

The core takes up descriptors in order, one at a time, and computes each
upstream symbol's estimates ahead of its upstream data, as far as its estimate
buffer allows. When it takes up a normal descriptor it looks up ``a`` and, for
``tau > 0``, ``b`` in the history by tag:

- both are complete: the core starts the estimates, and holds both slots;
- one of them is being captured: the core waits until that capture ends, then
  decides again;
- otherwise the upstream symbol will pass uncancelled, and no slot is held.

A slot stays held until subcarrier 3839 of its upstream symbol is accepted
(for slot ``a`` of a sounding symbol, until the last update has read its
transmit value), the symbol ends early, its descriptor is discarded, or a
capture time-out drops it. A header sees a released slot once the projection
group or fill in progress has ended, at most 43 cycles after the release (37
at 11 lanes). A header or a capture time-out in that time may still find the
slot held, and the order is free.

Capture time-out: when the transmit stream has waited 65,536 ``core_clk``
cycles (about 2.3 symbol times) for a slot, the core drops every descriptor that it has taken up, with their
estimates, and releases every slot. The remaining subcarriers of an upstream
symbol that was being received pass uncancelled.

Collisions
----------

Each memory has one port. The following requests can meet on one memory.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - requests
     - priority
     - outcome
   * - capture write and estimate read on the history
     - never meet
     - capture writes only a slot that is not held, and estimates read only
       held slots; each slot has its own macros
   * - LMS read and estimate read on the history
     - estimate read first
     - the LMS read waits; values are not changed
   * - LMS read or write and estimate read on the coefficients
     - estimate read first
     - the LMS access waits. The estimate reads of a symbol's subcarrier
       ``n`` come before that symbol's update of ``H[n]``, so every estimate
       sees ``H`` from before its own symbol's update. While the LMS unit is
       full, ``us_ready`` is 0.
   * - configuration write and estimate read on the kernel table
     - estimate read first
     - the write waits with ``tx_ready`` low, and is carried out in a cycle in
       which no tap is read. A projection group that starts after the write
       uses the new tap; a write to a phase in use by the current symbol can
       therefore affect part of it, and the order is free there.
   * - a header or configuration beat in mid-symbol
     - stream order
     - see Transmit stream

Reset
-----

Each reset pin is caught asynchronously, so a pulse of any width acts, and its
assertion and release then pass a two-stage synchronizer on the domain's own
clock. The synchronized reset is asserted after the second rising edge that
follows the fall of the pin, and the domain's registers take their reset
values from the third. It is released four edges after the pin rises.
Each of these counts can be one edge longer where the pin changes close to an
edge. ``test_mode`` = 1 connects the pins directly.

``core_rst_n``:

- ``tx_ready``, ``us_ready`` and ``res_valid`` fall with the synchronized
  reset, so they are 0 after the second rising edge of ``core_clk`` that
  follows the fall of the pin (the third at most). A transfer at an earlier
  edge is taken and then lost in the reset, but a write to the kernel table
  that has been accepted is carried out, also one that still waits for the
  table. No transfer is accepted while the core is in reset.
- The core's registers take their reset values: the history is empty, every
  descriptor and estimate is dropped, the configuration registers are reset.
  The kernel table keeps its contents.
- After release, the coefficient memory is cleared to zero by 1,024 writes,
  which take 256 cycles. ``tx_ready`` and ``us_ready`` stay 0 until the clear
  ends.
- The descriptor queue is emptied on both sides, as for ``smp_rst_n``.
- The pass-through bus keeps running.

``smp_rst_n``:

- Events are ignored while the sample side is in reset; the kept downstream
  events and a waiting upstream event are dropped.
- The descriptor queue is emptied on both sides. The core reads it as empty
  from the first ``core_clk`` edge that sees the flush until both sides have
  completed it, so a reset pulse shorter than a synchronizer delay still
  empties both sides.
- Descriptors that the core has already taken up, and the core's other state,
  are kept.

The flush can outlast the reset. A descriptor whose completing event is taken
before the 14th ``smp_clk`` edge after the pin rises may be lost, so
cancellation resumes with the first upstream symbol whose events come after
the reset and whose descriptor is completed from that edge on.

Pass-through
------------

``pt_out`` is ``pt_in`` delayed by exactly two ``core_clk`` cycles. The bus has
no reset and no enable, and runs in reset.

Scan
----

In scan shift (``scan_en`` = 1, ``test_mode`` = 1) the block shifts 16
chains, each from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold
``core_clk`` registers and chain 15 the ``smp_clk`` registers. In functional
mode ``scan_en`` and ``test_mode`` are 0.

Throughput and latency
----------------------

A cancelled symbol's estimates take ``32 ceil(3840 / LANES)`` cycles plus a
fixed fill of less than 64 cycles when ``tau > 0``, and half the group cycles
when ``tau <= 0``. At ``LANES`` = 12 that is 10,240 cycles of the 28,700-cycle
symbol. A sounding symbol is paced by the LMS update and takes at most 13,100
cycles (12,200 at 11 lanes) from the edge that accepts its subcarrier 0 to the
edge that takes the residual of subcarrier 3839. This holds while
``us_valid`` and ``res_ready`` stay 1 and its symbol ``a`` is not being
captured when the core takes up its descriptor. The pass-through latency is
two cycles, and the residual latency at most four, as stated above.
