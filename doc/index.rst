Wasaga-IQC
==========

Wasaga-IQC is the receive IQ-mismatch and image corrector of the SBFD handset
modem, built in ASAP7 as one partition.

.. toctree::
   :maxdepth: 2

   specification
   interface
   resets
   integration
   design_review
   model
