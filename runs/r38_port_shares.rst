r38: port budgets as shares of the period
=========================================

After the first trial (r37) the transmit, upstream, residual and
pass-through budgets became 40%, 45% and 55% of ``CORE_PERIOD`` (commit
1633335), and both grades were built again with ``make final THREADS=8``.

======================================  ===============  ===============  ===============
figure (flow)                           ``celle_ec``,    ``celle_ec``,    ``celle_ec_1500``,
                                        release 1.6      exact shares     exact shares
======================================  ===============  ===============  ===============
budgets ``tx``, ``us``/``res``, ``pt``  296, 333, 407    296.3, 333.3,    266.7, 300.0,
                                                         407.4            366.7
synthesized cells                       67,871           changed          68,654
setup after placement repair            +30.5 ps         +33.0 ps         +13.8 ps
setup and hold after the tree           +2.7 / +8.1      +8.4 / +8.7      +10.1 / +6.9
global-route overflow after repair      370              720              651
setup and hold at global route          +16.9 / +10.3    +2.9 / +10.0     +19.0 / +10.1
final setup at SS, hold at FF           +33.2 / +10.4    +13.9 / +4.7     +23.3 / +9.5
router violations                       0                0                0
======================================  ===============  ===============  ===============

For the grade the shares gave 40.3 ps back to the pass-through ports, and
the final flow setup went from +8.7 to +23.3 ps. Synthesis now reports its
worst path inside the LMS unit (``u_lms.s6_k[1]`` to ``coef_buffer[87]``)
rather than at ``tx_ready``.

For ``celle_ec`` the exact shares add 0.28, 0.32 and 0.39 ps to the
specification's budgets. Synthesis reads the constraints, so the netlist
changed, and the whole layout with it: the final DEF was ``a8d7372c...``, and
the layout lost 19.3 ps of flow setup, 5.7 ps of flow hold at FF and doubled
the overflow. The change buys the integrator nothing, because the
specification gives the 1.35 GHz grade 296, 333 and 407 ps. The constraints
therefore keep those figures at 740.7 ps and take the exact shares at any
other period (commit fa54382). With that, ``celle_ec`` builds to the sums of
release 1.6 again and the grade to the layout of the last column.
