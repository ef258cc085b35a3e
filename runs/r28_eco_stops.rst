r28: the metal-only stage's stops, each on a bad input
======================================================

Each stop of ``flow/eco_metal.tcl`` was tried once on an input that must fail,
with the edits of the release 1.5 ECO (run r27) as the base and sign-off's
parasitics of the release 1.4 layout (run r24). ``make eco-try`` runs the
stage alone on a given edits file and start, in a folder of its own.

Start that is not the released layout
-------------------------------------

The stage was started on the final layout of release 1.3
(``ECO_START=build/r17_celle_ec/9_final.odb``)::

    Error: eco_metal.tcl, 21 eco: the start build/r17_celle_ec/9_final.def has SHA-256
    a6189646027e6bb793833fc23e49d7be69babba72d953dd31a63376748f55fb9, not the released
    layout's '3c5c217fb5a26971a260702ac29389cb10a82dd90f3362d478d26186b42c60b8'

An edit that adds a cell
------------------------

The edits with one more line, ``eco_cell BUFx2_ASAP7_75t_R {eco2_buffer_1}``::

    Error: eco_metal.tcl, 83 eco: the edits add a cell (BUFx2_ASAP7_75t_R eco2_buffer_1),
    which a metal-only ECO never does

The same stage compares every instance's master, place, orientation and status
with the start after the edits and again after routing, and stops on any
cell added, removed, moved or resized. That comparison was not tried on a bad
input of its own, because the edits can only add or remove through the two
procedures above.

A changed net with two drivers
------------------------------

The edits with one more line that moves an output pin,
``eco_move_pin {u_config.lms_en$_DFF_P_} QN {gate:3}``. Its paths met their
slack, so the stage reached the driver check::

    Error: eco_metal.tcl, 561 eco: net eco2_gate_3 has 2 drivers after the edits

A first try that moved the output of ``_125485_`` stopped earlier, at the
timing judgement (80.3 ps through that pin against a path cost of 99.2 ps).

No spare register close enough
------------------------------

The least served control register of release 1.4 is
``u_cancel.g_slot[0].data[136]``, with exactly two spare registers within
50 um (the spare check, run r24). A patch on top of the release 1.5 RTL patch
gives that register three new registers of its own::

    +  logic [2:0] late;
    +
    +  always_ff @(posedge clk) begin
    +    late <= slot_data[0][2][3:1];
    +  end
    ...
           data <= hold;
    +      if (s == 0) begin
    +        data[2][0] <= hold[2][0] ^ (&late);
    +      end

``scripts/eco_spares`` moves the D pin of ``data[136]`` to a tree of four
gates over its old input and the three registers, and gives each register
an inverter (a NAND2 with both inputs joined). The stage took the nearest free
spare registers, and two of them lie beyond the reach::

    eco: register:u_cancel.late[1]$_DFF_P_ on spare_4_03_dffhqn_0 lies 54.7 um from a moved pin
    that it serves, beyond the reach of 50.0 um
    eco: register:u_cancel.late[2]$_DFF_P_ on spare_5_04_dffhqn_0 lies 71.0 um from a moved pin
    that it serves, beyond the reach of 50.0 um
    Error: eco_metal.tcl, 439 eco: 2 spare paths or places miss their slack or the reach: no free
    spare of the needed kind lies close enough

The stage measures from cell centres, and the spare check from cell origins,
so the second register that the spare check counts within 50 um of
``data[136]`` lies 54.7 um from it here. The path through the moved pin had
+496.1 ps at the start, so the slack alone would have let the third register
through. The stop rests on the reach, which the plan sets for every control
register.

A first version of ``scripts/eco_spares`` could not map this patch: its
greedy search for the fewest signals cannot see an AND of three signals grow
one at a time, and it also tried to move the input of an inverter that feeds
the same bit of slot 1. The search now tries every subset of a short candidate
list when the greedy step fails, and never moves a pin of a gate that feeds
another end.

Not tried
---------

A bad input for the cell comparison after routing, as said above.
