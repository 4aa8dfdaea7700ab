Edenton-TRG
===========

Edenton-TRG is the two-channel automotive Ethernet trigger of the acquisition
ASIC, built in ASAP7 for 1.0 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
