Trial 8: slot clock gates split among their registers
=====================================================

Each of the 32 forwarding-buffer slots has one clock gate for its 82
registers. The tree builder puts a subtree of 13 ``BUFx12`` under each gate
and balances the gated registers with the free ones, so the gate's clock pin
is reached about 140 ps before its registers, and the gate's enable check
loses that lead. This trial tried to shorten the branch behind the gate.

Before the tree, a script split each gate into copies of at most 24 registers
by bisection along the longer side of their box (four copies of 20 or 21), put
each copy at the centre of its registers with one ``BUFx12`` beside it, kept
the copies' enable, test enable and clock on the original nets, and left the
copies' two nets out of the tree builder. The tree and its repair were then
built from the placed database of ``pass_3`` (commit ``6e5fcf7``) in a copy
of its own. Figures are at SS on wires estimated from placement. The script
was not kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pass_3``
     - Copies
   * - Gates, registers per gate
     - 32, 82
     - 128, 20 to 21
   * - Tree buffers below each gate
     - 13
     - 1
   * - Gate ahead of its registers' mean arrival (min, median, max)
     - 137.6, 139.6, 142.3 ps
     - 69.5, 75.7, 83.1 ps
   * - Lead as the enable check sees it (launch late, gate early)
     - 175.6 ps
     - 125.0 ps
   * - Worst enable slack before repair
     - at least +20 ps
     - +1.3 ps
   * - Worst enable slack after repair (20 ps margin)
     - +53.5 ps
     - +52.0 ps
   * - Worst enable slew after repair
     - below the limit
     - 317 ps (limit 320 ps)
   * - Hold buffers after the tree
     - 3,826
     - 3,299

A slot's registers spread over 150 to 170 um (half-perimeter of their box),
because each byte lane of the buffer is placed beside its read multiplexers.
Splitting the gate moves that distance from the clock branch onto the enable
net, which then reaches four gates over 105 to 133 um from a driver sized for
one pin. On the worst enable path that driver took 131.6 ps instead of 58.2
ps, and the gate's setup time rose from 67.7 to 97.7 ps at a 285 ps enable
slew. What the clock gained, the enable lost:

.. code-block:: text

   GATE u_fwd_buf.g_slot\[16\].u_gate.u_icg ... clk 181.9 regs 82 mean 324.2 ... early_mean 142.3 bufs 13
   GATE u_fwd_buf.g_slot\[7\].u_gate.u_icg_2 ... clk 222.9 regs 20 mean 301.8 ... early_mean 78.9 bufs 1 ena_slack 52.0

Three other forms did no better. Letting the tree builder buffer below each
copy gave 92 to 101 ps of lead and +24.2 ps after repair. ``ICGx8DC`` copies
driving their registers directly gave 47 to 66 ps, but their enable setup time
is about 50 ps longer. Groups of about ten registers gave 59 to 71 ps, with
eight enable pins per slot and -82.8 ps before repair.

The single gate per slot is kept, and its enable budget (897 ps from the
launching register's clock pin) is stated in *Specification*, section
Clock-gate enables. Not run: global and detailed routing of the copies,
equivalence, and timing on extracted wires. A scan shift through all 17 chains
of the split netlist after the tree passed (6,038 flops, no mismatch).
