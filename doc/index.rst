Milarite-STLF
=============

Milarite-STLF is the store-to-load forwarding predictor and byte-merge datapath
of the server core. For every load it predicts which of the youngest stores
supply its bytes, forwards their data four cycles after issue, and checks the
prediction against the LSQ's match vector. It is one flat block on the ASAP7
kit at 850 MHz, with about 50,000 cells and eight 256x64 SRAMs.

.. toctree::
   :maxdepth: 2

   specification
   interface
   bank_map
   integration
   verification
   protocol_models
   design_review
