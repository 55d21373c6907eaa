Embedding cache slice
=====================

``erc_slice`` is a hot-row embedding cache slice with count-min admission,
built in ASAP7 for 800 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   microarchitecture
   integration
   design_review
