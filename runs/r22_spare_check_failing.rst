r22: the spare check on bad layouts
===================================

``scripts/check_spares`` holds a layout, and in ``make signoff`` also the
routed netlist, to the list of spares that the placement stage wrote
(``build/celle_ec/spares.txt``): the number of groups and the mix of each
against the flow settings, every listed spare in its cell, place and
orientation and fixed, no other instance under the spare name pattern, every
input on a tie cell of its group (the register's clock on a clock net), every
output open, and the two-input gates and registers within the reach of each
control register. It was tried on the final layout of build A of run r20 and
on three copies of it, each with one fault put in by hand.

=====================================================  ======
input                                                  result
=====================================================  ======
final DEF and netlist as built                         pass
DEF without ``spare_2_03_nor2_5``                      fail
DEF with ``spare_2_03_nand2_1/Y`` on net ``_000001_``  fail
netlist with ``.Y(_000001_)`` on that spare            fail
=====================================================  ======

The failing lines, in the same order::

    FAIL spare places: 1169 of 1170 at their planned place, 1 moved or missing spare_2_03_nor2_5 missing, 0 not planned
    FAIL spare ties: 1 faults on inputs not tied in their group or outputs in use spare_2_03_nand2_1/Y drives _000001_
    FAIL spare netlist: 1170 of 1170 in .../connected.v, 1 faults spare_2_03_nand2_1/Y drives _000001_

Each failing try exited with status 1. The first copy takes the component and
its two pins out of the DEF. The second adds the spare's output pin to the net
of the first logic cell's input in the DEF's net list. The third adds the
output connection to the spare's instance in the Verilog netlist. The check's
other items passed on each copy, the reach item too, because no control
register that had exactly 32 two-input gates in reach relies on the group
with the removed NOR2.

The layout itself was not changed by any of this. Each stage from placement
to the final layout also stops on a lost, moved or changed spare
(``check_spares`` in ``flow/spares.tcl``). That stop was not forced on a bad
database here.
