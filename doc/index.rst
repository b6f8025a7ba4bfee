Doradito-CPS
============

Doradito-CPS is the carry-propagation scheduler of one slice of a TFHE integer
accelerator, built as an ASAP7 hard macro for 1.0 GHz at the SS corner.

.. toctree::
   :maxdepth: 2

   spec
   interface
   registers
   commands
   models
   design_review
   integration
   release
