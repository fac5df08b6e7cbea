Trial 9: clock leaves split after the tree
==========================================

The sign-off runs of ``pass_3`` failed only on the clock-pin slew at TT: 64.2
ps on 7 of 6,038 pins against 60 ps. Read on the sign-off parasitics of
``pass_3_signoff_2`` (OpenROAD, ``report_net`` and each sink's slew at TT),
the seven pins sit on two leaf nets, for two different reasons:

- ``clknet_leaf_8_core_clk_regs`` (64.2 ps) carried 62 fF: five registers, a
  dummy load that the tree builder added for balance (3.8 fF), and the clock
  pins of two SRAMs (``u_lookup0.u_way1`` and ``u_way2``) at 25 fF each. The
  flow hung each SRAM clock pin on the leaf net of the nearest register after
  the tree was built, and both SRAMs chose the same leaf. Its BUFx12 was
  already SLVT.
- ``clknet_3_0__leaf_u_fwd_buf.g_slot[5].slot_clk`` (64.1 ps) is a leaf of one
  slot gate's own tree: 14 registers spread over 19 x 37 um, since a slot's
  data registers lie in the byte lanes and its store-index registers 20 um
  south of them, with the buffer 37 um from the farthest. The gates' trees
  stop at about a dozen sinks a leaf, whatever their spread, and 240 of their
  256 leaves spread over more than 35 um (half-perimeter).

The routed repair can only swap threshold voltages, so both causes are mended
where the tree is built (``flow/scripts/post_cts.tcl``):

- each SRAM clock pin gets a copy of its nearest register's leaf buffer, on
  the same parent net, beside the macro's clock pin;
- every leaf net whose sinks spread over more than ``CTS_LEAF_SPAN`` = 30 um
  is split along its longer side, a copy of the leaf buffer taking the far
  half, each buffer at the middle of its half, until no half spreads wider.

Both tries started from ``pass_3``'s placement (``3_place.odb``) and ran the
clock-tree stage with its repair, 8 threads, about 8.5 minutes each. The
figures are from the flow's own timer on placement parasitics at SS (the
clock wires estimated as M5), read with the clock report and a per-net slew
listing; they are estimates, before any route.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pass_3``
     - first try
     - second try (committed)
   * - Leaf nets before the split, buffers added
     - 553, none
     - 561 (8 of them the SRAMs'), 386
     - 561 (8 of them the SRAMs'), 386
   * - Worst register clock-pin slew at SS
     - 86.9 ps (``clknet_leaf_8``)
     - 33.6 ps
     - 33.6 ps
   * - Worst slot-gate leaf slew at SS
     - 46.4 ps
     - 33.6 ps
     - 33.6 ps
   * - SRAM clock-pin slew at SS
     - on shared leaves, whose worst pins read 50.7 to 86.9 ps
     - 29.5 to 49.2 ps
     - 29.4 to 29.9 ps
   * - Register arrival at SS, min / mean / max
     - 313.8 / 329.7 / 360.9 ps
     - 315.5 / 332.3 / 348.9 ps
     - 315.5 / 332.4 / 348.9 ps
   * - Register skew at SS
     - 89.8 ps
     - 76.4 ps
     - 76.4 ps
   * - Port registers against their mean at SS
     - -4.3 to +24.9 ps
     - -6.7 to +16.6 ps
     - -6.8 to +16.5 ps
   * - SRAM arrival at SS, mean
     - 356.6 ps
     - 349.7 ps
     - 348.3 ps
   * - Hold buffers inserted after the tree
     - 3,826
     - 3,793
     - 3,786
   * - Setup / hold after the tree's repair (SS / FF)
     - +21.3 / +9.9 ps
     - +23.8 / +3.3 ps
     - +28.8 / +3.3 ps

In the first try the SRAM's buffer stood outside the macro's west edge, but
four of the eight macros are mirrored and have their pins on the east edge, so
those four nets crossed the macro (49 ps). The second try puts the buffer on
the side of the macro's clock pin. Hold after the tree's repair is 3.3 ps at
FF against the 10 ps margin; global route repairs hold again on its own
parasitics.

The second try is the flow of commit ``349c3f2``, which the clean-checkout run
``pass_4`` builds from an empty build folder.
