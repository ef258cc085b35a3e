r26: the start of the release 1.5 ECO
=====================================

A metal-only ECO must start from the layout whose masks exist, and run r24
recorded no hash of its final DEF or routed netlist. Commit 3d0388b (release
1.4) was therefore checked out on its own and built with ``make final
THREADS=8`` into a build folder of its own, and the sums of its final DEF and
netlist were compared with those of the base build of the release 1.5 sources,
whose ``rtl/``, ``tb/``, constraints and layout scripts are those of 1.4.

=====================  ===================================================================
file                   SHA-256
=====================  ===================================================================
``9_final.def``        ``3c5c217fb5a26971a260702ac29389cb10a82dd90f3362d478d26186b42c60b8``
``9_final.v``          ``ce5cf1d5cc41fb6453422a8fb7dcb8a429f51c41ae4e27f246cf11be7f1de7bc``
=====================  ===================================================================

The build of 3d0388b, the base build of the 1.5 sources and the build folder
that run r24 signed off give these same sums. They are committed in
``eco/start.sha256``, and the metal-only stage stops on a start DEF with any
other sum (run r28). The clean-checkout run of release 1.5 (run r30) rebuilds
the base layout once more and starts the ECO from it, so that stop is tried
again on every such run.
