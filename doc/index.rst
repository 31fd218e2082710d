ibc_search
==========

``ibc_search`` is the AV1 intra block copy search engine of one encoder
core, which scores candidate vectors for every 8x8 and 16x16 block of a
64x64 superblock against a window of reconstructed luma and is built on
ASAP7 for a 1.0 GHz clock.

.. toctree::
   :maxdepth: 2

   specification
   interface
   plan
   integration
   design_review
   verification
