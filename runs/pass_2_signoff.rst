Pass 2: first full sign-off run
===============================

``signoff run signoff/milarite_stlf.toml -D variant=pass2q -j 12`` on the GDS
of ``pass_2`` (variant ``pass2q``, two detailed-route iterations, 5,160
router markers left), at commit ``6a95965``, both modes (``func`` and
``shift``) at SS, TT and FF. It took 19 minutes.

.. code-block:: text

   SIGNOFF FAIL milarite_stlf (not signed off): 23 passed; failed: routing, drc, lvs, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check ran. The failures follow from the unfinished detailed route,
except the scan port buffers and the missing record:

.. list-table::
   :header-rows: 1

   * - Check
     - Failing items
     - Figure
   * - routing
     - 30 of 34: ``rules/*`` by rule and layer, ``shorts``
     - the router's 5,160 markers (M2 end-of-line keep-out 2,043)
   * - drc
     - 9 of 12 rules
     - 202 markers on 49 of 242 windows (M4.S.2 80, M4.AUX.3 52, M4.S.1 24)
   * - lvs
     - ``shorts``
     - 284 shorts, among them ``mv1_bytes[0]`` to ``mv1_far[2]`` and VDD to VSS
   * - slack
     - ``hold/func/FF``, ``hold/shift/FF``
     - -4.4 ps on 2 of 12,697 endpoints, ``u_lookup1.l1_pc[7]`` to the SRAM's ``addr_in[7]``
   * - electrical
     - ``slew/*`` in both modes, ``port_buffers``
     - 18 pins over 320 ps at SS (worst 342 ps); 14 scan ports without a buffer
   * - record
     - ``run``
     - no ``runs/signoff.csv`` yet

Each is a row of ``signoff/pending``. What passed, with its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of modes and corners
     - +71.0 ps
   * - Clock latency at SS, skew, port skew
     - 302.5 ps, 63.6 ps, 35.0 ps
   * - Clock-pin slew at TT
     - 48.4 ps (limit 60)
   * - Power at TT, ``workload`` run
     - 42.39 mW, of which 29.11 mW in the eight SRAMs (their Liberty power and the specification's 1.2 mW each)
   * - Static IR drop, supplies at the M9 pins
     - 0.71% (4.96 mV)
   * - Synthesized cells, cell area
     - 50,802, 7,186.2 um²

``lock``, ``design``, ``bench``, ``coverage``, ``mutants``, ``gatesim`` (ten
runs on the synthesized and on the final netlist), ``size``, ``equiv``,
``rtl`` (80 of 19,033 compare points rest on 20,000 random cycles),
``structure``, ``crossings``, ``placement``, ``macros``, ``grid``, ``power``,
``ir``, ``corners``, ``parasitics``, ``clocks``, ``sdc``, ``constrained``,
``exceptions`` and ``goals`` passed. The kit has no antenna rules, and the
configuration lists no frozen stage, rebuilt view, hardened block or fault.

The hold miss at FF is on an SRAM address pin, whose hold time is 50 ps:

.. code-block:: text

   Startpoint: u_lookup1.l1_pc[7]$_DFF_P_
   Endpoint: u_lookup1.u_way0.u_macro
                       0.0401    0.0074    0.2545 ^ u_lookup1.u_way0.u_macro/addr_in[7] (fakeram_256x64)
                                           0.2545   data arrival time
                                 0.0500    0.2589   library hold time
                                           0.2589   data required time

The scan ports reach flops without a port buffer because the chains are
stitched after global placement, when the flow has already buffered the
ports, so the stitching script must insert them.

**Scan shift.** ``make scan-shift`` on the final netlist of ``pass2q``, with
the chain list of the ``pass_2`` placement, traced all 17 chains (6,036 flops)
and shifted 2,048 bits through each in Verilator:

.. code-block:: text

   CHAIN 16 clock ring_clk length 122 expected 122 inverted 0 expected 0 mismatches 0 of 2048 ok
   SCAN PASS at 51226000 ps
   build 571 s, shift 43.7 s

**Views.** ``make views FLOW_VARIANT=pass2q VIEWS_SPEF_DIR=build/signoff/pass2q/parasitics``
wrote the abstract LEF, the netlist, the pin order (1,203 pins), one Liberty
view per corner (each in its own session, on the sign-off run's SS and FF
parasitics), both SDC files, both SPEF files and the GDS. They describe an
unfinished route and are not for hand-off.

Not run on this database: the four-state run (it reads the RTL, and passes
there), the floorplan check and the rest of ``make signoff``.
