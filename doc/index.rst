Celle-EC
========

Celle-EC is the full-duplex echo canceller for one 192 MHz sub-band of a
DOCSIS 4.0 node, hardened on ASAP7 as the level ``celle_ec``.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   cancellation
   design_review
   release_notes
