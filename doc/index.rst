======================
UWB acquisition engine
======================

The acquisition engine searches the preamble of IEEE 802.15.4z HRP frames at
1.125 GHz in ASAP7. It is specified in the following documents.

.. toctree::
   :maxdepth: 2

   interface
   design
   design_review
   integration
   release_notes
