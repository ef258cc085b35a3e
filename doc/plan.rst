Design plan
===========

Celle-EC removes the echo of the node's own downstream transmission from one
192 MHz upstream sub-band of a DOCSIS 4.0 full-duplex node. The node transmits
and receives in the same band, so part of each downstream symbol leaks into
the upstream receiver. A chip carries six instances of the block, three
sub-bands on each of two RF ports.

The sub-band holds 3,840 subcarriers on a 50 kHz grid, and downstream
subcarrier ``k`` has the same frequency as upstream subcarrier ``k``. For each
upstream symbol the block estimates the echo at each subcarrier from the
downstream symbols that overlap the upstream FFT window, subtracts the
estimate, and on sounding symbols adapts its model of the echo. It is hardened
flat on ASAP7 as the level ``celle_ec`` with a 1.35 GHz core clock, and from
the same sources as a 1.5 GHz speed grade, ``celle_ec_1500``. The
placed design is expected to hold about 85,000 instances (estimate) and 14
SRAM macros.

Function
--------

The block works in six steps.

- The transmit capture writes the downstream subcarrier values ``X`` of the
  last three symbols into the transmit history.
- The echo product unit multiplies each subcarrier's echo response ``H`` by
  its transmit value and rotates the product by the phase ramp that the window
  offset puts across frequency.
- The projection lanes convolve the rotated products across frequency with a
  32-tap kernel, 16 neighbouring subcarriers from each of the two downstream
  symbols that overlap the upstream window. The kernel holds only the leakage
  of the partial window and is chosen from 64 phases by the offset.
- The grid alignment unit finds the offset ``tau`` of the upstream window
  against downstream symbol ``a`` from the symbol-start timestamps, which are
  taken on the sample clock.
- The cancel unit subtracts the estimate from each upstream subcarrier,
  rounds and saturates.
- On a sounding symbol, which the node transmits aligned to the upstream grid,
  the LMS update corrects each coefficient ``H[k]`` with a power-of-two step
  chosen per group of 64 subcarriers. From release 1.2 the step value 15
  holds its group, whose coefficients then keep their values.

Configuration writes arrive in-band on the transmit stream and set the
registers and the kernel table.

Number formats
~~~~~~~~~~~~~~

Values are two's complement codes, and rounding is to nearest with ties away
from zero. The exact formulas, including the twiddle table and the
zero-frequency subcarrier ``n0`` of the phase ramp, are given in Interface,
section Estimate.

=====================  ===========  =======  ==============================
quantity               width        scale    note
=====================  ===========  =======  ==============================
transmit value X       12-bit I/Q   2^11     transmit stream
echo response H        16-bit I/Q   2^15     coefficient memory
echo product E         16-bit I/Q   2^15     rounded by 11 bits, saturated
twiddle T              16-bit I/Q   2^14     ``exp(j 2 pi phi / 4096)``
rotated product E'     16-bit I/Q   2^15     rounded by 14 bits, saturated
kernel tap K           12-bit I/Q   2^10     1.0 is exact
lane term E' K         29 bits      2^25     one complex product
accumulator            34 bits      2^25     32 terms
upstream value Y       16-bit I/Q   2^15     upstream stream
residual r             16-bit I/Q   2^15     rounded by 10 bits, saturated
=====================  ===========  =======  ==============================

A sum of 32 terms of 29 bits needs five more bits, so the 34-bit accumulator
cannot overflow and the estimate is exact up to the final rounding.

Units
-----

Each module is in a file of the same name under ``rtl/``. The kit's cells and
macros are named only inside the wrappers.

=====================  ===============================  =====  ==============================================
unit                   module                           clock  function
=====================  ===============================  =====  ==============================================
transmit capture       ``ec_tx_capture``                core   parses beats, packs five subcarriers per
                                                               history word, keeps the slot state
configuration          ``ec_config``                    core   decodes configuration beats into registers
                                                               and kernel-table writes
transmit history       ``ec_history``                   core   nine 256x128 macros, written by capture,
                                                               read for products and for the LMS update
coefficients           ``ec_coef``                      core   four 256x128 macros, cleared after a core
                                                               reset
kernel table           ``ec_kernel``                    core   one 2048x39 macro, read once per projection
                                                               cycle
echo product           ``ec_product``                   core   complex product, twiddle and rotation, one
                                                               rotated product per cycle
window                 ``ec_window``                    core   product windows of symbols a and b, and the
                                                               shift chain through the lanes
projection lanes       ``ec_lane``, ``ec_lane_array``   core   one complex MAC per lane and cycle, estimate
                                                               unload
cancel                 ``ec_cancel``                    core   estimate buffer, subtraction, residual output
LMS update             ``ec_lms``                       core   coefficient update on sounding symbols
grid alignment         ``ec_align_smp``                 smp    timestamp events, offset, range and tag
                                                               checks, kernel phase, descriptors
sequencer              ``ec_sequencer``                 core   takes up descriptors, matches them to
                                                               upstream symbols by tag, holds and releases
                                                               history slots, capture time-out
pass-through           ``ec_passthrough``               core   two register stages on the 257-bit bus
wrappers               ``ec_sram_256x128``,                    macros, clock gates, synchronizers and the
                       ``ec_sram_2048x39``,                    descriptor queue between the clocks
                       ``ec_clock_gate``, ``ec_sync``,
                       ``ec_reset_sync``,
                       ``ec_async_fifo``
=====================  ===============================  =====  ==============================================

The lane count is the parameter ``LANES``. It was planned at 12 and may lie
between 6 and 14. After the first synthesis it was set within that range so
that the placed design comes nearest 85,000 instances: 12 lanes placed 86,935
instances and 11 lanes 83,433, so ``LANES`` is 11 (run r01). Each lane does
real work, and no logic is added or removed to reach a size.

Projection pipeline
-------------------

An upstream symbol is processed in groups of ``LANES`` adjacent subcarriers,
``k0`` to ``k0 + LANES - 1``. A group takes 32 cycles. Taps ``t`` = 0 to 15
run over symbol ``a`` and taps 16 to 31 over symbol ``b``. In each cycle the
kernel tap ``K[p][t]`` is broadcast to every lane, and lane ``l`` multiplies it
with the rotated product ``E'[k0 + l + j - 8]`` of the current symbol, where
``j = t mod 16``.

The ``LANES + 15`` rotated products that one group needs from one symbol are
held in that symbol's window register. At the start of each 16-tap half the
window is copied into a shift register that runs through the lanes in order
and moves one place per cycle. Each lane therefore reads a fixed position, and
only neighbouring lanes are wired together.

Between groups each window advances by ``LANES`` products. Window ``a`` may be
written from its copy at ``t = 0`` until the next ``t = 0``, and window ``b``
from ``t = 16`` until the next ``t = 16``. The echo product unit computes the
``LANES`` new ``a`` products as one block and then the ``LANES`` new ``b``
products, so the two windows are never written in the same cycle. Each
coefficient is read once for both blocks. At 14 lanes the two blocks take 28 of
the 32 cycles. Entries outside subcarriers 0 to 3839 are cleared rather than
computed. The first group of a symbol fills both windows with ``LANES + 15``
products and costs a fixed number of extra cycles once per symbol. When
``LANES`` does not divide 3,840 the last group is partial and its idle lanes
produce nothing.

A lane has four stages:

1. operand registers,
2. each of the four real products reduced to carry-save form,
3. the merge of the two products of each component with the final add, into a
   29-bit register,
4. the 34-bit accumulator.

The accumulator adds one term per cycle in a single-cycle loop and is loaded
instead of added at ``t = 0``. After ``t = 31`` its value moves to a hold
register and is unloaded to the cancel unit while the next group runs.

Throughput
~~~~~~~~~~

Groups and symbols follow each other without idle cycles beyond the first
group's fill, so a symbol's estimates take ``32 ceil(3840 / LANES)`` cycles
plus the fill. An upstream symbol lasts 21.25 us, which is 28,688 cycles of
``core_clk`` (about 28,700) at 1.35 GHz and 31,875 at 1.5 GHz, where the
11,240 cycles of a symbol at 11 lanes (the testbench's count) take 35.3%.

=====  ======  ==============  ===============  ==========================
LANES  groups  cycles (a + b)  share of symbol  last group
=====  ======  ==============  ===============  ==========================
6      640     20,480          71.4%            full
11     350     11,200          39.0%            1 of 11 lanes busy
12     320     10,240          35.7%            full
14     275     8,800           30.7%            4 of 14 lanes busy
=====  ======  ==============  ===============  ==========================

A window with ``tau <= 0`` has no ``b`` half and takes half the group cycles.
The product ``symbol_cycles x lanes`` is 122,880 for any ``LANES`` that
divides 3,840, and 123,200 at the chosen 11 lanes and at 14. The specification's goal on that
product is at most 126,600, which leaves room for the fill.

The testbench prints ``FIGURE symbol_cycles``, measured over one window with
``tau > 0`` while the upstream input is always valid and the residual output
always ready, and ``FIGURE lanes``. It also prints the largest residual latency
as ``FIGURE residual_latency`` and the pass-through latency as
``FIGURE passthrough_latency``.

Estimates and residuals
~~~~~~~~~~~~~~~~~~~~~~~

The cancel unit buffers at least two groups of estimates. The lanes start on an
upstream symbol as soon as its descriptor has been taken up and its
downstream symbols are in the history, and run ahead of the upstream data as
far as the estimate buffer allows. Subcarrier 0 is accepted before the core
decides on its symbol, and its residual waits for that decision and, for a
cancelled symbol, for its estimate. A later subcarrier whose estimate is not
yet made waits with ``us_ready`` low, and one whose estimate is buffered
leaves as a residual within four cycles while ``res_ready`` is 1.

Upstream symbols and descriptors are paired by tag and never by order. When a
symbol has no usable descriptor, it passes uncancelled and is flagged on
``res_flags``, so a lost, duplicated or late timestamp cannot stall the
upstream path. Nor can it shift the pairing of later symbols, as long as a late
or repeated upstream event keeps the limit given in Interface, section
Timestamp events. The rules are given in Interface, sections Descriptors and
Upstream and residual streams.

The sequencer releases a slot when the last subcarrier of the symbol that holds
it is accepted (Interface, section Projection and slot holding). A header that
waits for a slot stalls the transmit stream. The capture time-out of 65,536
cycles bounds that wait. When it expires, the
sequencer drops every descriptor that it has taken up and releases all slots,
so a silent upstream source cannot block the transmit stream or the
configuration indefinitely.

Memories
--------

=================  =========================  ==========================================================
memory             macros                     organisation
=================  =========================  ==========================================================
transmit history   9 x ``fakeram_256x128``    three slots of three macros. Subcarrier ``k`` of slot ``s``
                                              is in macro ``3s + k / 1280``, word ``(k mod 1280) / 5``,
                                              field ``f = k mod 5`` at bits ``24f + 23 .. 24f``.
                                              Bits 127 to 120 are unused.
coefficients       4 x ``fakeram_256x128``    word ``k / 4``, field ``f = k mod 4`` at bits
                                              ``32f + 31 .. 32f``. Words 960 to 1023 are unused.
kernel table       1 x ``fakeram7_2048x39``   address ``32p + t``, tap in bits 23 to 0, bits 38 to 24
                                              unused
=================  =========================  ==========================================================

The macros have a single port. The output of each macro read is registered
directly, with no logic in front of the first register. The access takes
218 ps in the macro model (estimate), and because that model is typical only,
its arcs carry a 10% derate, which makes 240 ps of the 741 ps period.

Requests that can meet on one macro, with their priority and outcome, are
listed in Interface, section Collisions. After a core reset the four
coefficient macros are cleared in parallel by 1,024 writes over 256 cycles,
and the transmit and upstream ports accept nothing until the clear ends. The
kernel table keeps its contents through reset.

Clocks, resets and modes
------------------------

=============  ==================  ========================  ==========================================
clock          frequency           period                    registers
=============  ==================  ========================  ==========================================
``core_clk``   1.35 GHz, 1.5 GHz   740.7 ps, 666.7 ps        all except the timestamp side
``smp_clk``    204.8 MHz           4,882.8 ps                timestamp events, offset and phase
                                                             arithmetic, descriptor forming
=============  ==================  ========================  ==========================================

The clocks are asynchronous. The offset arithmetic runs on ``smp_clk``, where
it has a long period. Descriptors cross to ``core_clk`` through a Gray-coded
queue of four entries. Each crossing path is bounded by ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold`` rather than by clock
groups, so the bound stays checked.

Each domain has its own active-low reset pin, ``core_rst_n`` and
``smp_rst_n``. The pin is caught by asynchronously cleared flops, so a pulse
of any width acts, and both assertion and release then pass through the
domain's synchronizer. These catch flops are the only asynchronous clears in
the design, because ASAP7's scan flops have no asynchronous reset. All other
registers take the synchronized reset synchronously. In shift mode
``test_mode`` passes the pin straight to the registers. The pin first meets an
AND with ``test_mode`` on a net that synthesis keeps, so that the case
analysis ``test_mode`` = 0 blocks every path from the pin in functional mode.
Written as a plain select, the bypass was once built as one OA222 with a
redundant term through which the pin stayed sensitized, and the layout then
timed the pin to every reset load within its port budget (run r33). The flow
check fails if a path from a reset pin ends at a register or clock gate
outside its synchronizer.

``tx_ready``, ``us_ready`` and ``res_valid`` are forced low by the
synchronized reset, so a neighbour sees them change only after a clock edge. A transfer taken at the
edge at which the reset is seen is lost in the reset, and no transfer is
accepted while the logic behind a port is in reset. Clock-gate overrides are
driven from the synchronized reset in the same way. A clock gate is held
open while its domain is in reset, so that the synchronous reset reaches the
registers behind it.

A reset of either domain empties the descriptor queue on both sides through a
flush handshake. The side in reset raises a request, the other side
synchronizes it, clears its pointer and acknowledges, and the reset side
leaves its hold only when the acknowledgement has come back. A pulse shorter
than a synchronizer delay therefore still empties both sides, and until the
flush is complete the reader sees the queue empty. The edge counts and the
state kept by each reset are given in Interface, section Reset.

The pass-through stages have no reset, so a reset of this block does not stall
the next sub-band.

The block has two modes.

========  ==============================================================
mode      settings
========  ==============================================================
func      ``scan_en`` = 0, ``test_mode`` = 0
shift     both clocks at 100 MHz from the tester, ``scan_en`` = 1 opens
          every clock gate through its test input, ``test_mode`` = 1
          drives the resets straight from the pins
========  ==============================================================

Registers without reset
~~~~~~~~~~~~~~~~~~~~~~~

In the synthesized netlist 2,616 of the 16,546 flops have a reset, four of
them the asynchronously cleared catch flops of the reset synchronizers, and
the other 13,930 have none. A register without reset starts unknown after
power-up. The classes below give the reason why that start reaches no control
output and no register with a reset. The reason must hold in a gate netlist
too, where an unknown select or enable stays unknown, while RTL simulation
takes an unknown ``if`` condition as false.

.. list-table::
   :header-rows: 1
   :widths: 18 37 45

   * - class
     - registers
     - why the unknown start is safe
   * - reset synchronizer stages
     - ``u_core_reset`` and ``u_smp_reset``: ``sync1_q``, ``rst_q``
     - Their input is the catch flop, which the pin clears asynchronously. The
       synchronized reset is therefore known from the second edge after the
       pin falls and stays asserted until four edges after the pin rises. In
       shift mode the pin drives the reset directly.
   * - synchronizer stages of the descriptor queue
     - ``u_align.u_fifo``: ``u_sync_wr_flush``, ``u_sync_rd_flush``,
       ``u_sync_wr_gray``, ``u_sync_rd_gray`` (``stage1_q``, ``stage2_q``)
     - Each stage samples a register of the other domain that becomes known
       during that domain's reset. The acknowledgements have a reset, the
       requests are set during the reset and the Gray pointers are zeroed by
       the flush. A stage is known two edges after its source, and the side
       that reads it is busy until the flush is over.
   * - pass-through
     - ``u_passthrough``: ``first_q``, ``second_q``
     - The stages have no reset by specification (Interface, section
       Pass-through). No register of the block reads them, and ``pt_out`` is
       known two ``core_clk`` edges after ``pt_in``.
   * - pointers and words zeroed by the flush
     - ``u_align.u_fifo``: ``wr_bin_q``, ``wr_gray_q``, ``rd_bin_q``,
       ``rd_gray_q``, ``words_q``
     - A reset of either domain starts a flush of both sides. Each side zeroes
       its pointer, and the write side its words, when it sees the other
       side's request or when its own request meets the acknowledgement. Both
       sides stay busy from the reset until both handshakes are over, so
       nothing is pushed or popped and ``rd_valid`` is 0 while a pointer is
       unknown.
   * - flush requests
     - ``u_align.u_fifo``: ``wr_req_q``, ``rd_req_q``
     - Set during the side's own reset once a flush is owed and the other
       side's acknowledgement is low (see below).
   * - pipeline data qualified by a valid bit
     - ``u_capture``: ``in_type``, ``in_data`` (``in_valid``), ``hist_slot``,
       ``hist_macro``, ``hist_addr``, ``hist_wdata`` (``hist_we``).
       ``u_sequencer``: ``cmd_b``, ``cmd_start``, ``cmd_first``,
       ``cmd_slot``, ``cmd_step`` (``cmd_valid``), ``delay_addr``,
       ``delay_first``, ``delay_last``, ``delay_load_a``, ``delay_load_b``,
       ``delay_inst`` (``delay_valid``). ``u_product``: stages ``s1_*`` to
       ``s8_*`` (``valid``). ``u_cancel``: ``a_first``, ``a_y``, ``a_k``,
       ``a_position`` (``a_valid``), ``b_k``, ``b_position``, ``b_shift``,
       ``b_slot``, ``b_y``, ``b_biased`` (``b_valid``, ``b_lms``), ``spill``
       (``spill_count``), ``g_slot[*].data`` (``slot_valid``). ``u_lms``:
       ``queue`` (``count``), ``word_data`` (``word_valid``), stages ``s1_*``
       to ``s6_*`` (``valid``). ``u_lanes``: ``tap_copy`` and the lanes'
       ``k_neg``, ``k_one``, ``k_two``, ``product_sum_q``,
       ``product_carry_q``, ``product_neg_q``, ``term_q`` (``valid`` of the
       lane array).
     - Each read is gated by the valid bit, count or state in parentheses,
       which has a reset. The gated term is 0 in a gate netlist as in the RTL,
       so no enable, clock-gate enable or state is taken from the data. The
       sideband bits (``cmd_b``, ``cmd_start``, ``cmd_first``, ``delay_*``
       and the product stages' ``_b``, ``_clear`` and ``_zero``) are also
       known when the reset ends, because their inputs come from registers
       with a reset and their clocks run in reset.
   * - datapath loaded before it is read
     - ``u_lanes``: the lanes' ``g_accumulate[*].value`` and ``hold``.
       ``u_capture``: ``assembly``. ``u_cancel``: ``estimate``. ``u_lms``:
       ``coef_buffer``. ``u_window``: the top entries of ``window_a`` and
       ``window_b``, and ``chain``.
     - Each is written as a whole before the first read that a valid bit
       admits. The accumulator is loaded, not added to, at the first tap of a
       group, and the hold register at the last tap, before ``landing``. A
       history word is formed from fields that the same capture has written.
       The estimate is taken while its beat waits in stage a, and a
       coefficient word fills the buffer before ``coef_valid`` rises. The top
       window entry takes the first product of a frame while ``write_clear``
       zeroes the entries below it, and the chain is loaded from a window
       before the lanes read it (it also shifts in zeros while the core is in
       reset).
   * - memory contents and SRAM read registers
     - The macros of ``u_history.g_macro[*].u_sram``,
       ``u_coef.g_macro[*].u_sram`` and ``u_kernel.u_sram``, and their read
       registers ``rdata``.
     - The coefficient macros are cleared after each core reset before the
       ports accept a beat. A history slot is read only while it holds a
       symbol that capture has completed. The kernel table keeps its contents
       through reset and must be written after power-up (Interface, section
       Configuration registers). A read register loads at the edge after a
       read, through a gate enabled by ``read_q``, which has a reset, and its
       user reads it at a fixed stage after the read.
   * - held configuration
     - ``u_cancel.lms_en_symbol``
     - The register follows ``lms_en`` while the first beat of a symbol waits
       in stage a. Its value counts only for later beats of a cancelled
       symbol, and a beat is cancelled only after its symbol's first beat has
       had its verdict, so the register is loaded before it counts
       (Interface, section Reading LMS_EN). A beat taken with ``cancel_mode`` low forms ``b_lms`` = 0
       whatever the register holds.
   * - clock gates
     - the enable latch of each ``ICGx1`` in ``ec_clock_gate``
     - The enable is forced to 1 while the domain is in reset. Outside reset
       each enable is a term of registers with a reset, or is gated by one.

``out_word_q`` has a reset, but its data bits take the data of stage b at
every edge while the port is empty. ``res_data`` is therefore unknown while
``res_valid`` is 0 until the first residual, while ``res_first`` and
``res_flags`` come from flag bits with a reset and are always known.

The flush requests of the descriptor queue are control registers without
reset. A side that is reset owes a flush and raises its request once the
acknowledgement of any earlier flush has fallen, because a request raised
over a stale acknowledgement could pass unseen. Until release 1.5 the request
was raised only in the branch taken when a test of the request itself failed.
RTL simulation took its unknown start as 0 and raised it, while a gate
netlist kept it unknown, and the netlist run of the release 1.5 reset check
forced the 38 flops of the queue other than its words to 0 through reset.
From release 1.6 a side sets its request during its own reset without reading
it, as soon as the flush is owed and the acknowledgement is low, and holds it
there. For a known start the request rises and falls at the same edges as
before.

A variant of the check's bench dumped every flop of the RTL and of the
netlist at the release of the resets, 400 cycles later and after the sounding
symbol. No flop of the release 1.6 netlists is unknown where the RTL flop is
known. The release 1.5 sources leave ``wr_req_q`` unknown at the release, and
with it the read pointer and the synchronizers behind it (15 flops), and the
events of the sounding symbol then make ``us_ready`` unknown. Every other
register without reset reaches a control register or a control output only
through a term that a register with a reset qualifies, so no other RTL change
was made.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - netlist (both pins low together for 48 ``core_clk`` cycles)
     - flops unknown only in the netlist
     - result
   * - release 1.5, routed (ECO layout, run r30)
     - 15
     - fails, with ``us_ready`` unknown from cycle 2,404 after the release,
       not 1 within 5,000 cycles, and 0 of 3,840 residuals
   * - release 1.5 sources, synthesized
     - 15
     - fails with the same lines
   * - release 1.6, synthesized
     - 0
     - passes, 3,840 residuals with flags 10
   * - release 1.6, routed
     - 0
     - passes, 3,840 residuals with flags 10

On the release 1.6 netlists 10,795 flops are unknown when the resets are
released, every one of them in a class above. After the sounding symbol 1,292
remain unknown. They are history read registers that no read has loaded
(720), product stages of the positions past subcarrier 3839, which the zero
flag replaces by 0 at the window (470), spill entries that were never written
(70), and the top entry of ``window_b``, since the check sends no symbol b
(32).

The check holds both reset pins low together. With the bench's reset
sequence changed, a power-up in which one domain's reset ends before the
other's begins leaves the flush handshake unknown in four-state simulation,
in either order. A side raises its request only while it sees the other
side's acknowledgement low, and that acknowledgement is unknown until the
other domain has been reset, after which it follows the unknown request. The
RTL then loses the descriptor and the symbol passes uncancelled
(``res_flags`` 01), and the synthesized netlist makes ``us_ready`` unknown
470 cycles after the second release. Random two-state starts of the RTL
completed the flush and cancelled the symbol in both orders (three seeds
each), so the loss is a limit of four-state simulation rather than of the
logic. A change local to the queue would have to raise a request over an
acknowledgement that may be stale, which alters the handshake for a known
start. Pins held low together for 8 and 24 cycles passed after the release
as 48 cycles do, while at 8 cycles the bench's checks in reset began before
the synchronized reset had acted. These variants ran on the RTL and the
synthesized netlist only, not on the routed netlist, and are not part of the
check.

Lane clock gates
~~~~~~~~~~~~~~~~

Each lane has a clock gate in front of its operand, product, sum, accumulator
and hold registers. The gates only save power, because a register behind a closed gate holds a value
that no later stage reads. Every lane takes the same enables from the lane
array, so a given gate opens at the same edges in all lanes. In the last group
of a symbol lane 0 works on subcarrier 3839 and lanes 1 to 10 are idle, but
the idle lanes are clocked like the busy one. Their window entries are
cleared and their estimates are not used.

Outside reset and shift mode a gate passes an edge only for a tap of a group.
The operand gate passes one edge for each tap, and the later gates follow it
as the table gives.

=============  ========================================  ================
gate           edge at which it opens                    edges a group
=============  ========================================  ================
operand        the edge that loads the tap's kernel      16 or 32
               digits into the lane
product        one edge after the operand edge           16 or 32
sum            two edges after the operand edge          16 or 32
accumulate     three edges after the operand edge        16 or 32
hold           one edge after the accumulate edge of     1
               the group's last tap
=============  ========================================  ================

A group has 32 taps for a window with ``tau > 0`` and 16 taps for a window
with ``tau <= 0``, which has no ``b`` half. The taps of a group fall on
consecutive edges. Groups follow each other directly, or after a gap while the
estimate buffer is full, and all five gates stay closed in a gap and between
symbols. A symbol that is processed in full has ceil(3840 / 11) = 350 groups,
so each lane's operand, product, sum and accumulate gates pass 11,200 edges
for ``tau > 0`` and 5,600 for ``tau <= 0``, and its hold gate passes 350. A
dropped symbol stops after the group in progress.

While the core domain is in reset all five gates are open at every edge, and
a reset ends the group in progress, so every gate is closed at the first edge
after it. In shift mode ``scan_en`` opens them all.

Scan
----

The design is fully scanned in 16 chains. Chains 0 to 14 hold the ``core_clk``
registers and chain 15 the ``smp_clk`` registers, so no chain mixes clocks and
no lockup latch is needed. No chain ends on the first stage of a
synchronizer. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, and the
``core_clk`` registers are spread evenly over chains 0 to 14 (1,075 each, with
416 in chain 15).

Each chain takes a vertical strip of registers, climbs its west half and comes
back down its east half, so that both ends lie near the south pins. The chains
are stitched once after the first global placement and again once the clock
tree stands. The second time, the registers of each clock leaf follow each
other, the leaves of one parent net stay together, and within each 20 um band
of the strip the leaves run from the latest clock arrival to the earliest. A
link between two leaves then launches no earlier than it captures, and a link
within a leaf needs no hold cell.

``scan_in`` keeps its input delay and the setup check at the SI pins in
functional mode, so the head of each chain is a port register. Most strips
hold only gated flops, so the heads are taken from all the flops of the
chain's clock that are not behind a clock gate, not SRAM read registers, not
the first stage of a synchronizer and not a tail: each head is the one nearest
the mean clock arrival of the functional port registers at SS and FF among the
200 such flops nearest the chain's start, and it leaves its own chain. The
tail drives ``scan_out`` in shift mode alone and is the flop nearest the mean
of all the domain's flops among the 200 nearest the end of its chain. The
heads are settled before the clock tree's port-register step, which then
counts them.

Floorplan
---------

The die is a rectangle with a 2:1 aspect, with the short edges on the west and
east. Each macro stands upright, in R0 or MY. The kit fixes fins to an exact
vertical pitch and gates to an exact horizontal width and pitch (ASAP7 design
rule manual, sections FIN Design Rules and GATE Design Rules), so a macro may
be mirrored but never turned a quarter, whatever the SYMMETRY line of its LEF
allows. Pin access is a second, separate reason: the pins are M4 shapes on one
long edge, and a quarter turn would lay them along a horizontal edge, in the
direction in which M4 runs.

Sizes
~~~~~

==================  ===========================  ===========  ==============
macro               size                         count        area
==================  ===========================  ===========  ==============
256x128             16.72 x 84.00 um             13           18,258 um2
2048x39             20.33 x 166.60 um            1            3,387 um2
total                                            14           21,645 um2
==================  ===========================  ===========  ==============

At RTL freeze the standard cells, taps and macros covered 35,010 um2, so the
2:1 die that gives 64% utilization has a core of 54,700 um2. That die, about
334.0 x 167.0 um (55,780 um2), is the specification's goal on the die area.
The kernel table stands upright at 166.6 um, so the core needs at least 618
rows of 0.27 um (166.86 um) to hold it from the first M4 track; 617 rows fall
0.01 um short. Two tiers of 84 um SRAMs would need 170.16 um, so the SRAMs
stand in a single tier.

The block has no core ring. Its supply pins are the M7 straps, on which the
chip grid lands from M8 and M9, and the spacing between blocks is set at the
top level. The rows are therefore inset from the die edge only as far as the
grid's own shapes reach beyond them. The M1 and M2 rails are 18 nm wide and
centred on the outer row edges, and the vias from the outer rails up to the M5
straps reach 23 nm past the row edge. The rows are inset by 24 nm at the north
and south edges, and 6,180 sites leave 48 nm at the west and east ends. The
floorplan command snaps the core to the kit's site grid at the origin, so the
floorplan script builds the rows at the origin, moves them by the inset, and
moves the M1 to M3 tracks with them. M4 and the layers above keep the kit's
track grid, on which the macro and port pins sit.

==============================  ==========================  ==============
outline                         size                        area
==============================  ==========================  ==============
die                             333.816 x 166.908 um        55,717 um2
core (618 rows of 6,180 sites)  333.720 x 166.860 um        55,685 um2
goal on the die area                                        at most 55,780 um2
==============================  ==========================  ==============

The die meets the goal. Utilization is counted as standard cells, taps and
macros over the core area. The freeze area gives 62.9% of this core, and no
2:1 core that holds the table reaches 64%, so the utilization target stays a
listed miss, with the row count as its cause. The routed figure is in the
README.

Releases up to 1.2 kept the kit's example inset of 1.08 um, which made the
smallest die that holds the table 338.04 x 169.02 um (57,136 um2). Run r05
records six floorplans at that outline, and release 1.3 is the first at this
one.

Arrangement
~~~~~~~~~~~

The thirteen 256x128 macros stand in one tier along the south edge, and the
kernel table stands full height at the east end. The logic lies in the strip
of 82 um above the tier and in a west band of the full height. The sketch
shows the core for 11 lanes, with ``>`` and ``<`` marking the pin edge of each
macro. It is not to scale.

::

                  north pins: us_* in, res_* out (along the whole edge)
    +-------+--------------------------------------------------------+--+---+-+
    |       | lanes, shift chain, window, cancel, bus stage 2 east    |  |   | |
    | W     | LMS along the tier, product near the kernel table       |ch|<K | |
    |       +--+---+--+---+---+--+---+-- - --+---+--+---+---+--+---+  |   | |
    |       |<H0|H1>|ch|<H2|H3>|ch|<H4|  ...  |C0>|ch|<C1|C2>|ch|<C3|  |   | |
    |       |  |   |  |   |   |  |   |       |   |  |   |   |  |   |  |   | |
    +-------+--+---+--+---+---+--+---+-- - --+---+--+---+---+--+---+--+---+-+
     south pins: clocks, resets, scan, ts_* (west band only)

    W   transmit capture, configuration, alignment and its smp_clk side,
        sequencer, pass-through stage 1
    ch  read and write registers of the two macros on either side

Along the long axis the SRAMs, the table, the channels and the gaps between
back-to-back SRAMs take 311.9 um of the 333.8 um die. The rest is shared by
the west band and the strip east of the table, which holds the ``pt_out`` via
drops (see Pass-through).

==============================================  ==========
item                                            width (um)
==============================================  ==========
west band, from the die edge                    20.5
13 SRAMs                                        217.4
3 channels between history SRAMs 1 to 6         33.1
3 channels between history SRAMs 7 and 8 and    28.6
between the coefficient SRAMs
kernel channel                                  9.5
6 gaps between back-to-back SRAMs               3.0
kernel table                                    20.3
strip east of the table, to the die edge        1.4
die                                             333.8
==============================================  ==========

The channels are sized from their pins and from the global router's demand
on each layer. Each channel serves two SRAMs, 532 signal pins on M4: the read
data leave the lower half of each macro (0 to 37 um) and the write data enter
the upper half (39 to 76 um), with the address and controls at the top. The
read and write registers sit in the channel, so these nets run north and south
inside it on M3, M5 and M7, and cross the SRAMs on M6. In run r16 up to about
455 nets passed a height of 20 to 40 um in the channels between history SRAMs
1 and 6, against about 435 tracks that a 9.5 um channel offers at the router's
adjusted capacity. Those three channels are 11.0 um between macro faces, and the others
carry at most about 350 nets and stay at 9.5 um. The west band pays for the
wider channels. At placement its cells cover 13 to 16% of its area (run r16),
because it holds only capture, configuration, alignment, the sequencer and the
first pass-through stage with its hold cells.

The placer, not the floorplan, puts the read registers. Most stand in their
channel, but the first global placement, which is driven by wire length alone
and runs before any chain link exists, puts up to a third of a history SRAM's
read registers beside the read-mux cells that they feed, near their users in
the west. In release 1.6 the farthest stands 198 um from its SRAM (history
SRAM 8), and 8 to 34 of each history SRAM's 120 lie more than 40 um away
(run r33). The read register ``rdata[27]`` of history SRAM 7, 190 um away in
run r24, stood beside its read-mux cells after that first placement already,
on the inputs of release 1.5, so the chain links were not the cause (run
r33). The harm of run r24 was that such a register, on a gated
branch far from its SRAM, became a chain head and so a port register; heads
are now chosen from ungated flops that are no read registers (section Scan).
Held in front of their SRAM's pins through every global placement, the read
registers cost 30 ps of setup slack in the flow, 296 more hold cells (1,733,
over the 1,444 of release 1.4) and twice the global-route overflow; held
through the first placement alone, they still stood up to 102 um away, and
the layout missed hold by 1.2 ps at FF with 1,710 tracks of overflow (run
r33). The release therefore leaves them to the placer.

The macros stand at these x ranges of the die, as placed by the floorplan
script.

==========================================  ================
column                                      x (um)
==========================================  ================
west band                                   0 to 20.5
H0, pins west                               20.5 to 37.2
H1, H2 with their channel                   37.7 to 82.2
H3, H4 with their channel                   82.7 to 127.2
H5, H6 with their channel                   127.7 to 172.2
H7, H8 with their channel                   172.7 to 215.7
C0, C1 with their channel                   216.2 to 259.1
C2, C3 with their channel                   259.6 to 302.6
kernel channel                              302.6 to 312.1
kernel table, pins west                     312.1 to 332.5
strip for the ``pt_out`` pins               332.5 to 333.8
==========================================  ================

Macros that stand back to back keep 0.5 um apart so that their M4 edge shapes
stay at legal spacing. H0 faces the west band, where the capture and the
history control sit. The channels open north onto the logic strip, and their
mouths carry soft blockages. Channels of 6 um overflowed in global routing,
because every pin leaves its macro on M4 into the channel.

The kernel table stands at the east end with its pins facing west, so its read
register feeds the lanes directly and no logic lies beyond it. A table in the
middle of the logic, where the strip's west-east nets had to cross it on M6
alone, overflowed in global routing. The strip between the table and the east
edge is blocked for cells. The echo product unit sits above the coefficient
macros near the table, the LMS update along the top of the tier, and the
lanes, window and cancel unit in the strip under the ``us_*`` and ``res_*``
pins.

Every row reaches the die edge at one end or meets a macro halo, and the tap
cells stand every 25 um along each row and at its ends, so every cell lies
within the 30 um of a tap that sign-off asks for, beside the table and the
SRAMs too.

Pass-through
~~~~~~~~~~~~

The first bus stage sits in the west band and the second in the strip near
the east end, so the middle hop has a full cycle for about 300 um of buffered
wire. The floorplan script puts each first-stage register on the row of its
``pt_in`` pin, from 1 um east of the core's edge, and each second-stage
register 8 um west of the kernel table at the height of its ``pt_out`` pin,
with the port buffers beside them. The ``pt_out`` buffers stand beside the
second stage and not at their pins, because no cell may stand east of the
kernel table. The placer may not move these cells until detailed placement,
which moves them only to legal sites.

``pt_out`` leaves on M4 at the east edge, past the kernel table, which blocks
M1 to M4 over its whole area. The bus bits cross the table on M6 and drop to
their M4 pins through M5 in the 1.4 um strip east of the table, which is kept
free of cells. The M6 straps over the table leave most tracks free, and a
band of about 450 tracks (28.8 um at the 64 nm pitch) at the table's middle
height is kept free of straps entirely. Pins on M6 itself were the other way
to leave the table behind, but 257 pins at the 0.144 um pin pitch need about
37 um, more than the strap-free band, and the core grid's M6 straps reach the
east core edge. The strip costs the west band 1.4 um, against 2.9 um at the
1.1 outline. The wire from the second stage to a pin is about 30 um, small
against the 407 ps port budget.

Each SRAM input has room for about five hold buffers in the 3 um strip at its
pin edge, which is kept clear in global placement.

Pins
~~~~

===========================  ===========  =======================================
interface                    edge         placement
===========================  ===========  =======================================
``tx_*``, ``pt_in``          west         along the edge, on M4
``pt_out``                   east         along the edge, on M4
``us_*``, ``res_*``          north        along the edge west of the kernel
                                          table, on M5
``ts_*``, clocks, resets,    south        the west band only, on M5, with
test                                      ``core_clk`` at its middle
===========================  ===========  =======================================

The tier covers the south edge east of the west band, so every south pin stays
at least 2 um west of the first macro. The core grid's M5 straps now run from
the bottom rail to the top one, at the die edges, so north and south pins keep
0.1 um clear of every strap pair. Over the kernel table the SRAM grid doubles
the M5 straps, so no north pin stands there.

Power grid
----------

The block's grid uses M1 and M2 rails along the rows, M5 vertical straps that
also land on the macros' M4 supply pins, M6 horizontal straps, and M7 vertical
straps that carry the block's supply pins. Each net has an M5 and an M6 strap
every 5.4 um and an M7 strap every 10.8 um. At half that density the drop
reached 4.4% on the M7 straps (r02) and 4.1% at the ends of the macro columns
(r03) on the two-tier layout, fed only where the chip's M8 straps cross the
M7 straps. The M6 straps leave out the pass-through band over the kernel
column. The chip grid on M8 and M9 lands on the M7 straps.

The static drop limit is 3% of the supply on each rail, 21 mV at the typical
0.7 V. The macros are counted at 1.5 mW for each 256x128 and 2.5 mW for the
2048x39 (estimates), 22.0 mW or about 31 mA in total, and the logic with the
activity of the workload run. Sign-off's analysis runs at the typical corner
(0.7 V) and feeds each rail at the crossings of the chip's M8 straps with the
block's M7 straps, at the pitch and positions stated in Integration notes,
section Power grid. At the outline of release 1.3 the drop is 1.26% on ``VSS``
and 1.22% on ``VDD`` (r17). With
the assumed straps placed from the south edge instead of centred, the top
39 um of the block had no ``VDD`` feed and the drop read 2.97% there, at the
lanes under the north edge.

The whole 3% is spent inside the block. The specification gives 3% as the
block's own target, and the project has a single level, so there is nothing
to share out within it. The drop of the chip grid above M7 is the chip's
budget.

Clock tree
----------

``core_clk`` enters at the middle of the south edge of the west region. The
plan was a balanced trunk by hand to the centre of the core and on to taps in
the lane field, the macro field and the port regions. The tree builder alone, bounded to 30 ps of
skew on M5 wire resistance, already kept every port register within about
18 ps of the mean at SS, so no hand trunk was built. After the tree, a port
register far from the mean of its clock moves to a nearby leaf of the same
source whose arrival is nearer that mean, at most 24 sinks a leaf, and the
moves of a clock are taken back if they widen its spread.

The port registers are the first registers behind the ports that carry an
input or output delay against a clock in functional mode: ``tx_*``, ``us_*``,
``res_*``, ``pt_*``, ``ts_*`` and ``scan_in*``. They are grouped by clock, and
each group is held to its own mean. The reset pins, ``scan_en`` and
``test_mode`` stay out, because their shift-mode paths reach nearly every
register, which would mix the means of the two clocks and would move the
cancel slot registers off the branches that the slot-gate step below raises.
The port-skew script measures the same set, against 30 ps at SS and FF in
both grades. Sign-off's own bar is 5% of the period, 37.0 ps for
``celle_ec`` and 33.3 ps for ``celle_ec_1500``. Until release 1.5 the set left
out ``scan_in*``, whose first flops sign-off counts, and the stitching after
the tree picked three gated SRAM read registers as heads, up to 27.8 ps from
the mean (runs r24 and r33).

Below the taps the tree builder balances gated and ungated branches together.
A clock gate adds 65 to 100 ps at SS against 28 to 40 ps for a buffer, and the
pass-through and port registers are ungated while the lanes are gated, so a
tree balanced per branch type would miss the 30 ps window. Port skew is
measured at SS and FF after the tree is built. The SRAM clock pins hang on the
register tree rather than on a separate macro tree: each is taken off before
the tree is built and then driven by a buffer of its own, fed from the net of
the nearest register leaf below the same clock gate or port, because one pin
loads as much as about fifty registers.

The two clock gates of the cancel slot registers drive 748 registers each
through two or three buffer levels, where a lane's hold gate drives 68 through
one, and the slot registers capture the lanes' hold registers through a
single inverter. Left as the tree builder hangs them, the slot registers were
clocked a few ps after the lanes on branches that part near the trunk, and
hold repair padded about 750 of their data pins (run r15). Once the tree is
built, the script therefore feeds each slot gate from the net above its own,
a level at a time, until its latest register is clocked no later than the
earliest register that launches into it at SS and FF. One level was enough
for both gates in runs r15 and r16.

Clock gates are placed only where a real enable exists: the lanes, windows,
echo product, LMS update, estimate buffer, the history and coefficient access
registers and the configuration registers. The pass-through and the port
registers that load every cycle are not gated. ``smp_clk`` drives a few
hundred registers near the south pins through a separate local tree.

Timing and Vt plan
------------------

The block comes in two speed grades from the same sources, floorplan, pins
and spare grid. Only the core period differs, and ``smp_clk``, the shift mode
and every other limit are the same.

=================  ==========  ======  ==================  =====================
grade              core_clk    period  after uncertainty   SS delay at 5% OCV
=================  ==========  ======  ==================  =====================
``celle_ec``       1.35 GHz    740.7   718.7 ps            about 684 ps
``celle_ec_1500``  1.5 GHz     666.7   644.7 ps            about 614 ps
=================  ==========  ======  ==================  =====================

``make GRADE=celle_ec_1500`` builds the faster grade in
``build/celle_ec_1500``, and ``make`` alone builds ``celle_ec``. The grade's
period and port budgets are passed to the constraints in the environment and
are an input of every stage (section Port budgets), so a build folder made
for one grade is rebuilt from synthesis for the other (run r36). Synthesis
maps for the grade's period, so the two grades have different netlists.

The paths expected to be critical are:

- the lane's reduction stage, and the merge with the final add,
- the accumulator loop,
- the twiddle and rotation in the echo product unit,
- each registered SRAM read,
- the kernel tap broadcast,
- the middle hop of the pass-through.

A reduction of both real products of a component in one stage is estimated at
about 720 ps in LVT, which is why the merge is moved into the third stage. The
kernel tap is registered at the table and again in one copy for each group of
three or four lanes, so no net drives all lanes. Long paths found at placement
are fixed in the RTL before the RTL is frozen. The single-tier outline came
after RTL freeze and lengthened some west-east paths (the first history
SRAM's read register to the echo product unit, configuration to the kernel
write register, capture to the last history channels), and each of them
meets its setup at SS without a new stage (r06, r09).

At most 35% of the standard cells may be SLVT and at least 30% must be RVT,
with setup and hold met. The count covers all cells of the routed netlist
except physical-only cells (taps, fill and decaps), which carry an RVT name
but no logic. Synthesis maps to LVT and RVT only. SLVT enters only through
timing repair on paths that need it. The flow has no recovery pass after
routing: the one that was tried (run r09) moved no cell, so the RVT share is
the one that synthesis gives, and every SLVT cell that setup repair brings in
stays to sign-off. ``make vtmix-stages`` reports the shares after placement
repair, after the tree, after routing and in the final layout of each
grade.

========================  =========  =========  ==========  ==========
grade                     placement  tree       routed      RVT final
========================  =========  =========  ==========  ==========
``celle_ec``              4.0%       4.9%       5.8%        70.3%
``celle_ec_1500``         5.2%       5.2%       7.0%        60.4%
========================  =========  =========  ==========  ==========

The table gives the SLVT share after each repair and the RVT share of the
final layout (run r53). Both grades are repaired with the same margins.
Setup repair aims at 10 ps at SS. Hold is repaired to 10 ps at FF on the
global routes, because the flow reads hold a few ps more kindly than
sign-off: in release 1.6 the flow's final hold at FF was +10.4 ps and
sign-off's +7.4 ps at the same ``ts_cp[0]`` input (run r34), 3.0 ps apart,
so a 10 ps margin leaves about 7 ps. On the layouts of release 1.9 the flow
read +10.4 ps and +10.0 ps and sign-off +10.3 ps and +9.9 ps (run r53). No
path of either grade needed a change of the RTL, and the slack of each path
class at 1.5 GHz is given in run r39.

Port budgets
~~~~~~~~~~~~

Input and output delays are taken against the mean clock arrival at the port
registers. The inside share is what remains of the period after the outside
budget and the setup uncertainty. Each outside budget is a share of its
clock's period. For the data ports of ``celle_ec`` the budgets are the
specification's figures, which are those shares rounded down to the ps, and
its scan ports and ``core_rst_n`` take the exact 40%. ``celle_ec_1500`` takes
the exact shares of 666.7 ps at every port. The 1.35 GHz grade keeps its
figures because the exact shares (0.3 to 0.4 ps more) gave a different and
worse layout (run r38). The locked limits of ``celle_ec_1500`` are the shares
themselves, so a budget rounded below its share (300.0 ps upstream) would fail
sign-off, and a rounded figure would also change the views and the layout.

The core period and the five budgets of a grade (``CORE_PERIOD``,
``TX_BUDGET``, ``UPSTREAM_BUDGET``, ``RESIDUAL_BUDGET``,
``PASS_THROUGH_BUDGET`` and ``SCAN_BUDGET``, in ps) are given only in the vars
of the ``func`` mode of its sign-off configuration, exactly as in the table
below, and the ``shift`` mode gives the same ``CORE_PERIOD``. Sign-off passes
them to the constraints of each mode. make reads them from the same file,
exports them to every stage and writes them into ``build/GRADE/grade``, which
is an input of every stage stamp and of the SDC views, and it stops when a
figure is missing or the two modes disagree on the period. The functional
SDC reads every budget from the environment and stops when one is not set,
and so does the synthesis script, because synthesis would only warn on the
failing line. No constraint derives a budget from the period.

=====================  ==========  ===============  =====================  =====================
ports                  clock       share of period  ``celle_ec`` outside,  ``celle_ec_1500``
                                                    inside                 outside, inside
=====================  ==========  ===============  =====================  =====================
``tx_*``               core_clk    40%              296, 422.7 ps          266.68, 378.02 ps
``us_*``, ``res_*``    core_clk    45%              333, 385.7 ps          300.015, 344.685 ps
``pt_*``               core_clk    55%              407, 311.7 ps          366.685, 278.015 ps
``ts_*`` (input)       smp_clk     50%              2,440, 2,292.8 ps      2,440, 2,292.8 ps
scan and test, func    core_clk    40%              296.28, 422.42 ps      266.68, 378.02 ps
all ports, shift       100 MHz     40%              4,000, about 5,900 ps  the same
=====================  ==========  ===============  =====================  =====================

The minimum delay at every port is 0 ps, so each clocked port keeps a hold
check. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs load 8 fF. Hold
uncertainty is 8 ps on both clocks. Setup is checked at SS (0.63 V, 100 C)
with 5% on-chip variation, and hold at SS and FF.

Sign-off
--------

Each grade is signed off by the installed ``signoff`` command as a
configuration of its own, ``signoff/celle_ec.toml`` and
``signoff/celle_ec_1500.toml``, in the modes ``func`` and ``shift`` at the
SS, TT and FF corners. Both run the same testbench at the 740.7 ps of
``design.json``, and the faster grade's workload, which sets its power and IR
drop, takes ``+period_ns=0.6667`` ahead of the period that sign-off adds. The
locked limits of the two grades differ only in the core period, the port
budgets as shares of it and the SRAM powers scaled with the clock. They hold the clocks, the port budgets, the IR-drop limit, the routing
layers, the cell ceiling and the goals on ``symbol_cycles x lanes``,
``residual_latency``, the pass-through latency and the die area of the 64%
outline (at most 55,780 um2). With a single level, the flat timing is the
sign-off timing itself. The outline of release 1.3, 55,717 um2, meets the
die-area goal (section Floorplan).

Scripts in the project cover the targets that the command does not
measure.

==============================  ==================================================  =======
check                           target                                              status
==============================  ==================================================  =======
Vt mix                          SLVT at most 35%, RVT at least 30% of the routed    met
                                netlist's cells
utilization                     64% at RTL freeze, or the floor with its figure     missed
port skew                       port registers within 30 ps of the mean arrival     met
                                of their clock, at SS and FF
scan shift                      a pattern through each of the 16 chains             met
four-state reset                no control output unknown after either reset, no    met
                                register forced in the netlist run
descriptor queue                the queue alone through long resets, second         met
                                pulses, resets of each side and a four-state
                                start, and failing on both plain resets of its
                                flush requests
lane clock gates                the rule of section Lane clock gates, in every run  met
                                of the testbench on the RTL
sounding tail                   no coefficient update from a beat after             met
                                subcarrier 3839 of a sounding symbol
LMS_EN under stalls             the ``CONTROL`` writes of ``lms_symbol`` under      met
                                residual stalls, with H read back in every group
capture time-out                a waiting configuration write taken once the        met
                                time-out releases the held slots
header slot                     every window cancelled with headers one and one     met
                                and a half symbols ahead, and a header waiting
                                for the oldest slot
kernel reset                    the written tap used after a core reset that        met
                                meets a waiting kernel-table write
time-out at first beat          no stall and no cancelled subcarrier after the      met
                                time-out, with the first beat at any edge near it
spare cells                     every planned spare in place, tied and open, and    met
                                two groups in reach of every control register
hold with joint inputs          every hold endpoint at 0 ps or more at SS, TT and   met
                                FF in both modes, with inputs on one net switching
                                together
views read-back                 each Liberty view within 5 ps of flat timing at     met
                                every pin that has an arc, both modes, SS and FF
==============================  ==================================================  =======

Every check of the table runs on each grade's layout, those on the RTL
alone once. The status is that of run r53 (release 1.9). For ``celle_ec``
it is SLVT 5.8% and RVT 70.3% of the cells with the spares, the 752
``core_clk`` port registers within 8.5 ps of their mean at SS and 5.7 ps at
FF and the 38 ``smp_clk`` ones within 0.4 and 0.5 ps. For ``celle_ec_1500``
it is SLVT 7.0% and RVT 60.4%, the 749 ``core_clk`` port registers within
4.6 ps at SS and 4.7 ps at FF and the 38 ``smp_clk`` ones within 0.8 and
0.9 ps, and a utilization of 63.6% routed.
In both, 16 chains shifted, no unknown control output with no register forced,
the lane gates as specified, no coefficient update from the sounding tail, the
descriptor queue through its resets, the four checks of release 1.9, and all
1,170 spares in place with 32 two-input gates and 2 registers in reach of
every control register. The utilization of ``celle_ec`` is 62.9% at the
freeze area and 63.0% in the routed layout, a miss of 64% that the row count
of the kernel table causes. Sign-off's own port-skew item counts the same 752
and 38 registers and reads 9.0 ps at SS against its bar of 37 ps (13.1 ps in
release 1.3, 27.8 ps in release 1.4, whose set took the first flops of the
chains in while the script's and the tree's did not, review finding N1), and
for the faster grade the same 749 and 38 registers at 6.4 ps against
33.3 ps.

No port shows a lane gate that opens more often than its rule, so neither the
testbench nor sign-off's mutant runs can see such a fault. The lane-gate check
therefore counts the rising edges of the gated clocks inside the RTL and
judges each edge against the table, the group lengths and the reset rule of
section Lane clock gates. The counts of a whole symbol are not judged, because
a dropped symbol or a reset shortens them. The check runs apart from the
sign-off testbench, which must also run on netlists and may not reach inside
the design, and it passes in all eleven runs of release 1.3 (run r14). The two mutants
that survive sign-off's draw hold the enable of one lane's accumulate gate and
of another lane's operand gate at 1. Each fails the check when it is put into
the RTL. From release 1.9 a third mutant survives the draw: it
holds the reset term of the kernel table's tap select at 1, which is release
1.8's rule, and no locked bench run resets the core while a kernel write
waits. The kernel reset check fails on it in all four runs when it is put
into the RTL (run r52).

Beats after subcarrier 3839 pass uncancelled, and no locked bench run sends
them on a sounding symbol. The sounding-tail check (``make tail-check``)
runs the testbench on a case of its own, a sounding symbol with ``LMS_EN`` = 1
and 64 beats after subcarrier 3839, written by the case generator into the
check's build folder. An assertion in the cancel unit, which synthesis does
not read, fails the run if such a beat reaches the LMS update, and the check
fails unless the beats were seen. It takes a few seconds (run r14).

The bench run ``lms_symbol`` holds ``res_ready`` at 1 and reads H back only in
groups 0 to 6 after its last update. The LMS_EN stall check
(``make lms-symbol-check``) runs the testbench on a case of its own,
``lms_symbol_stalls``, with the same ``CONTROL`` writes: ``LMS_EN`` cleared in
the middle of one sounding symbol and set in the middle of the next, a write
while idle, a write at edge q - 2, and a core reset alone followed by a write
at edge n - 1 of the first sounding symbol after it. The testbench stalls
``res_ready`` at random (``+stall_res=1``) throughout, and the check runs three
seeds of the stall pattern. The symbol after the fourth, which updates every
group, is read back whole, and after the core reset a whole symbol updates
every group and a last symbol with ``LMS_EN`` = 0 reads H back in all 60
groups. The case generator fails unless every residual of each read-back group
differs from the one that H before the last update would give.

Under stalls a residual still queued can hold ``us_ready`` low and delay the
first residual of the next symbol. The early and late writes are therefore
placed against a first beat that follows a wait for every residual, so the
edges n and q do not depend on ``res_ready`` and the testbench still checks
them exactly. With ``+stall_res=1`` the testbench takes the first-beat latency
only from a first beat that met an empty residual path, and it stops with an
error if a boundary write finds a residual not yet taken. A wrapper fails the
check unless each change of ``LMS_EN`` in the middle of a symbol has residual
stalls within 64 cycles of it. The check fails on release 1.4's cancel unit
from the subcarriers just past the first mid-symbol write, and passes on the
sources of release 1.6 in about 12 seconds (runs r32 and r34).

Four checks guard the transmit capture, the kernel table and the cancel unit
against collisions that no locked bench run makes. Each runs on the RTL at 11
and at 6 lanes and at the core periods of both grades, and each failed on the
sources of release 1.8 (run r51).

- The capture time-out check (``make capture-timeout-check``) holds every
  slot with two upstream symbols, one of them short of its last subcarriers,
  and then presents a configuration write with a header behind it. It fails
  unless the time-out fires 65,536 cycles after the write began to wait and
  the write and the header are then taken.
- The header slot check (``make header-slot-check``) plays a node in real
  time: headers and pairs one and one and a half symbols ahead of their air
  time, upstream windows offset by 3,365 samples, and five windows. It fails
  unless every window whose two downstream symbols were captured is cancelled.
  A third run (``header_wait``) takes up a window on the two oldest symbols
  whose upstream symbol never comes, and fails unless a header waits with the
  write behind it until the time-out rather than take the newest symbol's
  slot.
- The kernel reset check (``make kernel-reset-check``) runs the block's
  testbench on a case of its own, in which four core resets, from 1 ps to
  7.4 ns wide, each fall while a kernel-table write waits for the lanes to
  stop reading. The testbench judges every residual after each reset against
  the model with the written tap, and the check fails if a reset met no
  waiting write.
- The time-out at first beat check (``make timeout-first-check``) walks the
  first subcarrier of an upstream symbol over the edges around the capture
  time-out, 51 trials a run with 1 to 3 subcarriers of the symbol before it
  missing. It fails if ``us_ready`` stays low for 4,096 cycles with a beat
  presented, if a subcarrier accepted after the time-out's edge leaves
  cancelled, or if the trials do not cross the time-out.

Synthesis leaves thousands of cells with two or more inputs on one net
(5,609 that switch in ``celle_ec``, 5,849 in ``celle_ec_1500``). The kit's
Liberty times each input alone with the others held, so no arc describes such
inputs switching together, which they do on every edge. Where they turn on
parallel devices the cell is faster than any of its arcs: at SS an AO32x1
with A2 and A3 on one net falls in 37.1 ps, against 47.3 ps for A2 alone
(run r47). The timer of the layout tool counts the joint switching, and
sign-off's timer does not, so sign-off's hold is optimistic wherever such a
cell lies on an earliest path (run r42). The project takes the joint figure
as the right one, because it is the one that can occur. The hand-off views
stay as the layout tool writes them, the read-back compares them with flat
timing that counts the joint switching, and the check ``make joint-hold``
counts hold that way at SS, TT and FF in both modes in place of sign-off's
(run r46). The layout tool takes off more than the simulation gives at the
AO32x1 cells, so its figures are on the safe side there. Each grade lists the
fault of sign-off's timer in ``signoff/pending`` with a ``tool:`` reason. The
same cells are 5 to 7 ps slower than their arcs on the other edge, where the
inputs drive devices in series, so setup at such a cell reads that much
optimistic in both timers. Charged 7 ps for each such cell, the worst setup
paths under 80 ps that pass one keep +46.5 ps (``celle_ec``) and +36.4 ps
(``celle_ec_1500``), above each grade's worst (run r47), but no check of the
project counts setup that way.

Figures that rest on the typical-only SRAM models are estimates: the macro
access times and their derated arcs, the SRAM powers and each IR-drop figure
that includes them.

Spare cells
-----------

From release 1.4 the layout carries groups of tied-off spare cells, so that a
fix found after the masks are made can be built in the metal and via layers
alone. A group is a fixed mix of the kit's cells. The groups stand on a grid
over every region of standard-cell rows, at a pitch that follows from the
timing of the control logic, and the placement stage puts them in before any
other cell is placed.

Mix
~~~

The mix follows what synthesis makes of the five control units
(``u_config``, ``u_sequencer``, ``u_align``, ``u_cancel`` and ``u_lms``). The
synthesized netlist of release 1.3 holds 14,629 of their cells in 41 kinds.
The table gives the most common and those that a group holds, and run r19
lists the rest.

======  =====  ======  =========  =====  ======  =====  ==================
kind    cells  config  sequencer  align  cancel  lms    Vt
======  =====  ======  =========  =====  ======  =====  ==================
DFFHQN  4,305  254     283        433    1,955   1,380  RVT 4,223, LVT 82
INV     3,137  1       255        331    1,279   1,271  RVT 2,794, LVT 343
AO32    1,565  0       76         284    341     864    RVT 1,526, LVT 39
OA332   1,089  0       1          4      588     496    RVT 1,088, LVT 1
FA      487    0       11         62     10      404    RVT 364, LVT 123
OR2     381    13      46         47     174     101    RVT 290, LVT 91
XOR2    367    0       17         15     19      316    RVT 346, LVT 21
AND2    321    27      51         62     58      123    RVT 260, LVT 61
OAI22   319    0       68         140    38      73     RVT 306, LVT 13
XNOR2   216    0       11         3      13      189    RVT 203, LVT 13
NOR2    155    0       20         10     37      88     RVT 127, LVT 28
NAND2   143    0       21         4      27      91     RVT 110, LVT 33
OAI21   132    0       3          2      39      88     RVT 82, LVT 50
AOI21   103    0       1          3      16      83     RVT 70, LVT 33
BUF     24     0       2          1      3       18     RVT 24
======  =====  ======  =========  =====  ======  =====  ==================

Synthesis builds the control logic from registers, inverters and wide AND-OR
gates. A metal-only change rebuilds a small function by hand, so the group
holds two-input NAND and NOR gates, from which any function can be made, with
inverters, one AOI21 and one OAI21 in place of the wide AND-OR gates, one XOR2
and one XNOR2 for counters and comparisons, a buffer for the longer wires and
one register. The register is the plain ``DFFHQNx1`` that synthesis maps to.
The scan flop that the scan swap makes from it is not used, so a spare
register never joins a chain by its master. Each group has its own tie cells.

========================  =====  ====  ====================================
cell                      count  Vt    reason for the Vt
========================  =====  ====  ====================================
``TIELOx1_ASAP7_75t_R``   1      RVT   no timing, least leakage
``TIEHIx1_ASAP7_75t_R``   1      RVT   no timing, least leakage
``NAND2x1_ASAP7_75t_L``   8      LVT   the reach below is taken at LVT
``NOR2x1_ASAP7_75t_L``    8      LVT   as NAND2
``INVx1_ASAP7_75t_L``     2      LVT   as NAND2
``AOI21x1_ASAP7_75t_L``   1      LVT   as NAND2
``OAI21x1_ASAP7_75t_L``   1      LVT   as NAND2
``XOR2x2_ASAP7_75t_L``    1      LVT   as NAND2, in the size synthesis uses
``XNOR2x2_ASAP7_75t_L``   1      LVT   as XOR2
``BUFx4_ASAP7_75t_L``     1      LVT   drives the reach
``DFFHQNx1_ASAP7_75t_L``  1      LVT   clock-to-output of a fix that is late
                                       by nature
========================  =====  ====  ====================================

A metal-only change cannot swap a Vt later, so the flavor is chosen now. RVT
would make two gates and the wire of the reach about 28% slower (run r19) and
shrink the reach, and SLVT would count against the 35% cap and leak most,
for a margin that the slack level below does not need. A group is 26 cells
and 2.52 um2 of cells, 9.3 um of row.

Slack level and reach
~~~~~~~~~~~~~~~~~~~~~

In sign-off's SS report of release 1.3 (run r18) the five control units have
4,383 timing endpoints outside the scan inputs: the data pins of their
registers and the enables of their clock gates. Of these, 4,235 (96.6%) have
at least 100 ps of setup slack, which is the level that a metal-only change
is planned for. A change at a point with that slack may add one wire from a
group to that point and two gate delays of the group's cells. At SS with the
5% late derate, from an ``INVx1`` of RVT through a NAND2 and a NOR2 of the
group and a wire of the flow's signal estimate into a register's D pin, that
costs (``make spare-reach``, run r19):

========  ===========  =============  ======================
wire      LVT gates    RVT gates      LVT gates and BUFx4
========  ===========  =============  ======================
20 um     49.2 ps      65.3 ps        61.5 ps
40 um     75.1 ps      97.1 ps        69.4 ps
50 um     88.0 ps      113.2 ps       74.1 ps
60 um     101.4 ps     129.3 ps       79.7 ps
========  ===========  =============  ======================

The reach is therefore 50 um, which two LVT gates and their wire cover in
88.0 ps with 12.0 ps to spare for a slower gate such as the AOI21. Beyond
50 um the group's buffer takes the wire. A change whose inputs must also be
fetched from the point served runs a second wire of the same length, and
then costs 159 ps at 50 um, which 83.8% of the endpoints have.

The endpoints below the level are beyond a metal-only change. They are, by
register bus, ``u_lms.s2_sum`` (40), ``u_lms.coef_buffer`` (40),
``u_lms.s2_carry`` (12), ``u_cancel.k`` (12), ``u_cancel.position`` (7),
``u_cancel.b_biased`` (7), ``u_sequencer.wait_count`` (5), ``u_cancel.a_y``
(5), ``u_sequencer.resolve_tag`` (4), and 16 more in the sequencer, the
cancel unit and two of the LMS clock-gate enables, ten of them fed from
``us_valid``. Paths that
start in a control unit and end in another unit count too. The worst of them
is the sequencer's command register ``cmd_b`` into the echo product unit's
``s1_distance`` (+29.9 ps, the block's worst path), followed by ``cmd_b`` into
the history SRAM addresses and the sequencer's ``pstate`` and
``entry_hold`` into the transmit capture's slot registers (+79 to +99 ps).

Reach of the 1.5 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

At 666.7 ps every control path has 74 ps less of the period, and the grade
keeps the spare grid of ``celle_ec``, so its reach is taken again from its
own sign-off timing. ``make slack-census`` reads the SS table of a grade's
whole sign-off run and counts each of the 4,292 control endpoints once (the
count of release 1.3 took an endpoint twice where two path groups reach it).
In run r53:

==============  ======================  ======================
slack at least  ``celle_ec``            ``celle_ec_1500``
==============  ======================  ======================
50 ps           4,273 (99.6%)           4,197 (97.8%)
75 ps           4,210 (98.1%)           4,084 (95.2%)
100 ps          4,114 (95.9%)           3,852 (89.7%)
150 ps          3,472 (80.9%)           3,219 (75.0%)
==============  ======================  ======================

For ``celle_ec`` the 100 ps level and the 50 um reach stand. For
``celle_ec_1500`` the level is 75 ps, which 95.2% of the endpoints keep.
Two LVT gates and 30 um of wire cost 62.3 ps (table above, r19), which leaves
12.7 ps for a slower gate, as 50 um does at 1.35 GHz. Metal-only fixes of
the faster grade are therefore planned at a reach of 30 um. On the grade's
layout 93.0% of the control registers have a whole group (16 two-input gates
and a register) within 30 um and all of them within 40 um (``make spare-check
SPARE_REPORT_REACH='30 40'`` on the layout of run r53), where two LVT gates and the group's
buffer cost 69.4 ps. A fix of that grade at a register without a group in
30 um takes the buffer, and only at an endpoint of 75 ps or more. The
metal-only stage judges each spare path against the slack through the moved
pin on the grade's own sign-off parasitics, so a fix beyond this stops there.
The slowest control endpoint of the grade is ``u_cancel.a_y[28]`` at
+16.9 ps from ``us_data[28]``, and 440 endpoints lie below 100 ps, led by
``u_lms.coef_buffer`` (118) and ``u_lms.s2_sum`` (45).

Grid
~~~~

The groups stand on six lines across the core, 27.8 um apart, and along each
line a group stands at every 50 um or less of each free stretch of rows, which
is a stretch that no macro, halo or blockage interrupts. A lone group is
centred on its stretch. Where a stretch takes several, the first stands a
quarter of their spacing from its west end: at the centred places the groups
of the north field cost about 750 hold cells in the clock tree, and a quarter
spacing further west they cost about 30 more than the flow's own spread (run
r20).

In an SRAM channel the groups form one column, and a point between two lines
has the two nearest groups of its column within one and a half line spacings,
41.7 um, inside the reach. Five lines would put them 50.1 um away. In the
north field and the west band a point between two groups of a line has both
within 44.1 um along and 13.9 um across, but a point right beside a group at
the north edge or at the east end of the field has only that one in reach.
Every register of the five control units has at least two groups within 50 um,
and so 32 two-input gates and 2 registers, in the placements of release 1.3
and of release 1.4, where the least served register has exactly that. The
spare check counts it on every layout.

=========================  ======  =====  ===========
region                     groups  cells  area (um2)
=========================  ======  =====  ===========
north field                21      546    52.97
west band                  3       78     7.57
seven SRAM channels        21      546    52.97
total                      45      1,170  113.51
=========================  ======  =====  ===========

The 45 groups add 1,170 cells, 1.5% of the placed cells without taps and
fillers, and 0.20% of the core area. The count follows from the grid and the
mix alone. The six lines fall at 13.9, 41.7 and 69.5 um in the SRAM tier and
at 97.4, 125.2 and 153.0 um in the field, where the seven groups of a line
stand at x = 11.0 um and on in steps of 44.1 um.

As an example, release 1.5 reads ``LMS_EN`` once per upstream symbol
(Interface, section Reading LMS_EN). A register loaded at the edge that forms
the update of subcarrier 0 cannot serve subcarrier 0 itself, which would then
take the previous symbol's value, or an unknown one after power-up or a core
reset. Subcarrier 0 therefore takes ``lms_en`` itself, and the later
subcarriers take a register that follows ``lms_en`` while the first beat
waits in stage a of the cancel unit (``a_valid`` and ``a_first``). On the
routed netlist the change moves one pin, the ``lms_en`` input of the
``b_lms`` cone, to ``a_first ? lms_en : held``, and builds the register's
next state. It takes the register and seven gates (an OAI21, an AOI21 and an
XOR2 for the selection, two NOR2 and two XNOR2 for the next state), 8 cells
from two groups, because a group holds one XNOR2 (run r27). The ``b_lms``
endpoint has +80.3 ps at SS in release 1.4, and the paths through the moved
pin have +489.5 ps.

Tie-off
~~~~~~~

Every input of a spare sits on a tie cell of its own group, and every output
is open. The NAND2, AOI21 and XNOR2 inputs go to the group's ``TIEHIx1`` and
the other inputs to its ``TIELOx1``, so that each tie cell drives about half
of the group's 46 inputs. The tie nets and all cells but the register are
dont-touch, so that no repair step buffers, resizes or removes them.

The spare register's D pin is tied low, and its clock pin joins ``core_clk``
before the tree is built. The tree builder then balances it with the other
registers, so that a fix that uses it needs no clock wire of its own and the
register comes with a normal insertion delay and skew. Its clock power is
small against the block's, about 45 clock pins in 16,600, and in gate-level
simulation it loads 0 at the first edge instead of staying unknown. The tree
builder reconnects clock pins, so the register cannot be dont-touch. It is
locked in place like every spare.

Every spare is placed locked, and the placement, tree, routing and final
stages stop with an error if a planned spare has gone, moved or changed its
cell. The chain stitching and the floorplan check's chain trace skip every
instance whose name matches ``spare_pattern`` in the flow settings.

Use
~~~

A metal-only fix keeps the base layers, that is every cell, spares and fill
included, in its place with its own layers, and changes only the routing: the
wires of M1 to M7 and the vias V1 to V6 between them. It connects the spares
that it needs to the nets of the change, takes their inputs off the tie nets
and routes the changed nets again. Sign-off's ``frozen`` check holds it to
the base layers of the start, and the power grid stays as it is. A spare register put to use stays outside
the scan chains (Integration notes, section Scan).

Functional ECO
--------------

A change of function can be made on the routed database of a release, as
release 1.2 was (run r11). The changes of the RTL, model, case generator and
testbench are written as patches against that release's sources.
``make eco-src`` applies them in order, without fuzz, to a copy in the ECO's
build folder and makes the cases there again. ``make eco`` synthesizes the
patched RTL, copies the cones of the registers whose inputs change into the
start netlist (``scripts/eco_patch``) and runs ``flow/eco.tcl`` on the start
database, with every start cell locked. ``make eco-views`` and
``make eco-checks`` follow on the ECO's layout.

=====================  ==============================================  ==================================
variable               meaning                                         default
=====================  ==============================================  ==================================
``ECO_PATCHES``        patches, in the order of application            none (no ECO is defined)
``ECO_MODE``           ``metal`` (spare cells only) or ``cells``       ``metal``
``ECO_START``          start database                                  ``build/celle_ec/9_final.odb``
``ECO_START_NETLIST``  routed netlist of the start                     beside the start database
``ECO_START_SUMS``     SHA-256 of the released final DEF and netlist   ``eco/start.sha256``
``ECO_RUNS``           bench runs that the ECO adds                    none
``ECO_PARASITICS``     SS and FF parasitics that time the start        sign-off's extraction of the
                                                                       release layout
``ECO_NAME``           build folder ``build/ECO_NAME`` and sign-off    ``celle_ec_eco``
                       configuration ``signoff/ECO_NAME.toml``
``ECO_PREFIX``         prefix of the new nets (and new cells)          ``eco``
=====================  ==============================================  ==================================

Each patch is applied with ``--forward``. In batch mode GNU patch takes a
patch that the sources already hold for a reversed one, takes it out and
exits 0, so without that option a patch left over after its fold would
silently undo the function (run r14).

The ECO is signed off in a configuration of its own. It reads the patched
copy's design description, and its ``[frozen]`` table holds the start's
ports, pins, pin order, outline, clock tree and placement. Goals bound the
cells moved and resized at 0, and the cells added and removed and the nets
routed again from a trial of the ECO, as release 1.2 did with a fifth, a
tenth and a half above its trial. When a later release carries the function
in its sources, the patches, the configuration and its views are retired in
the same change.

Metal-only mode
~~~~~~~~~~~~~~~

After the masks are made, a change of function is built from the spare cells
and changes only the metal and via layers (``ECO_MODE=metal``, the default).
Release 1.5 is such a change of release 1.4. The mode adds, removes, moves and
resizes no cell, touches no filler, and leaves every path of a changed cone as
routed except the pins whose function changes.

``scripts/eco_spares`` simulates the start's routed netlist and the patched
RTL's synthesized netlist on the same random values, with each register that
the new netlist adds standing for a spare register. For each register whose
next state differs it looks for a pin of the routed cone that reads a register
or a port directly and whose new value alone gives the new next state. Only
that pin moves. Copying the new cone instead would take the late inputs of the
cone out to a group and back, which costs 159 ps at 50 um against +80.3 ps at
the ``b_lms`` endpoint. The new value of the pin, and the next state of each
new register, are then found as functions of the fewest routed signals (at
most four), and each is built as the smallest tree of the kinds that a group
holds (NAND2, NOR2, INV, AOI21, OAI21, XOR2, XNOR2), by exhaustive search over
their truth tables. A cell beyond one group's stock of its kind counts as two
more gates, since it comes from another group. Logic that synthesis maps to
other cells is rewritten this way, so no cell kind is ever missing.

``flow/eco_metal.tcl`` then works on a copy of the start database. It stops
unless the start DEF has the SHA-256 that ``eco/start.sha256`` holds for the
release layout. Each gate and register takes the free spare of its kind
(inputs on the group's ties, outputs open) nearest to the mean of its
neighbours already chosen, growing back from the moved pins. Each path through
the spares is judged with the reach table of section Spare cells, at its wire
length and gate count, against the slack through the moved pin at SS on
sign-off's parasitics of the start (the endpoint's own slack is printed beside
it). A new register's D is judged against the period after its clock arrival,
less the setup uncertainty and 40 ps for setup. No spare may lie more than the
reach of 50 um from the mean of what it serves. The stage stops if a path or a
distance misses, if the edits would add, remove, move or resize a cell, and if
a changed net has other than one driver afterwards. Only the spares used and
their tie nets lose dont-touch, and a spare input leaves its tie net only when
it is used. The changed nets are routed again, global route and then detailed
route, with every other wire as it stands. Timing is met by the choice of
spares alone, never by repair.

The stage writes the list of spares used with the net of each pin, which the
spare check holds the layout and the netlist view to, and ``scripts/eco_diff``
lists the nets whose pins or wires changed and the GDS layers whose shapes
differ from the start. The ECO's sign-off configuration keeps the start's base
layers, placement and clock tree in its ``[frozen]`` table, with no layer named
because every signal layer may carry a rerouted net.

``make eco-try`` runs the stage alone on a given edits file and start, in a
folder of its own, which is how each stop was tried on a bad input (run r28).
``make eco-bench-start`` runs the ECO's own bench runs on the release sources'
RTL and fails if one of them passes there, since such a run could not tell the
change from the release (run r29). The project's equivalence check pairs each
spare register with the register that it stands for by the list that the
stage writes, and then proves the routed netlist equal to the patched RTL.

Release 1.3 carries the function of release 1.2 in its sources, so no ECO ran
in releases 1.3 and 1.4.
