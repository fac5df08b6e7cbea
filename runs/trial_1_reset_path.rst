Trial 1: first synthesis and the reset path
===========================================

The first synthesis of the complete RTL at W = 32, from a working tree before
commit ``8f2fa94`` that was not committed as it ran, gave 51,007 cells, including
the eight SRAMs and about 6,000 flops, at the slow corner in LVT and SLVT.

.. code-block:: text

   === milarite_stlf ===
       51007 1.16E+04 cells

**Sizing.** The units whose size follows W are the buffer (about 10,900 cells
when mapped alone) and the two merges (about 6,600 each), so about 24,000
cells scale with W. W = 24 would then give about 45,000 cells and W = 40 about
57,000, both further from 50,000 than W = 32. These two figures are estimates
from that scaling; only W = 32 was synthesized. W stays at 32, so
``SQ_ENTRIES`` stays at 64 and no port width changes.

**Placement.** Placed setup at the slow corner failed by 55.5 ps. Every
failing path started at ``core_rst_n``, whose 530 ps input budget (the
default for ports without a budget of their own) left about 600 ps to reach
the synchronous reset of every control flop across the block:

.. code-block:: text

   Startpoint            Endpoint                                         Slack
   core_rst_n (input)    u_ring_node.counter[44]$_SDFF_PP0_/D (SDFHx1)    -55.51
   core_rst_n (input)    u_ring_node.counter[36]$_SDFF_PP0_/D (SDFHx1)    -54.78
   core_rst_n (input)    u_ring_node.counter[32]$_SDFF_PP0_/D (SDFHx1)    -45.03

**Fix.** ``core_rst_n`` is now registered once at the port, and the block acts
on the registered value. The specification counts every reset effect from it
(one cycle later than the pin), and the reference model follows. The reset
fanout now has a whole cycle. Trial 2 is the run after this change.

TNS and hold were not kept from this run.
