Bank map
========

Each load pipe has its own copy of the predictor, 4 ways by 256 sets of 64-bit
entries. The entry layout is given in *Interface and behaviour*, section
Predictor table, and is the same in both plans.

Old plan
--------

Each pipe had one 256x256 macro (the kit's view is 33.25 x 84.0 um). Word i
held set i, with the four ways side by side in one row. One read returned all
four ways and the tags were compared at one macro. The view has no write mask,
so a training write of one way rewrote the whole row. The memory release
withdraws this shape.

New plan
--------

Each pipe has four ``fakeram_256x64`` macros, one per way, eight in all and
128 Kbit as before. Word i of every macro holds set i of its way, so the
address of a lookup is the set index (``pc[7:0] ^ pc[15:8]``) and the address
of a training write is the set being trained, on ``addr_in[7:0]`` of all four
macros of a pipe. Way w of the old row becomes macro (p, w).

.. list-table::
   :header-rows: 1
   :widths: 8 8 18 30 12 12 12

   * - Pipe
     - Way
     - Old row bits
     - Instance
     - Word bits
     - Orient
     - x in the core (um)
   * - 0
     - 0
     - 63:0
     - ``u_lookup0/u_way0``
     - 63:0
     - MY
     - 5.02
   * - 0
     - 1
     - 127:64
     - ``u_lookup0/u_way1``
     - 63:0
     - R0
     - 31.74
   * - 0
     - 2
     - 191:128
     - ``u_lookup0/u_way2``
     - 63:0
     - MY
     - 48.46
   * - 0
     - 3
     - 255:192
     - ``u_lookup0/u_way3``
     - 63:0
     - R0
     - 75.18
   * - 1
     - 0
     - 63:0
     - ``u_lookup1/u_way0``
     - 63:0
     - MY
     - 121.94
   * - 1
     - 1
     - 127:64
     - ``u_lookup1/u_way1``
     - 63:0
     - R0
     - 148.66
   * - 1
     - 2
     - 191:128
     - ``u_lookup1/u_way2``
     - 63:0
     - MY
     - 165.38
   * - 1
     - 3
     - 255:192
     - ``u_lookup1/u_way3``
     - 63:0
     - R0
     - 192.10

The instance is the ``stlf_sram`` wrapper, and the kit macro inside it is
``u_macro``. Every macro stands at y = 0, flush with the south core edge, and
x is its west edge from the core's west edge. The core starts 2.16 um inside
the die on every side. The positions and orientations are read from the
routed database by ``make macro-places``, and the row is derived in
*Specification*, section Floorplan.

What changed for latency
------------------------

Load PC to forwarded data stays at four cycles (L0 to L4), and the macro's view
gives the same read delay (218 ps typical, 240 ps with the sign-off derate, an
estimate) as the 256x256 view. What changed is the wire around the macros.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - One 256x256 macro per pipe
     - Four 256x64 macros per pipe
   * - Address and enables
     - One macro
     - Four macros in two channels, about 30 um of wire in L1
   * - Read data to the tag compare
     - From one macro edge
     - From four macros over an 86.9 um span, about 65 um in L2
   * - Tag compare
     - Four tags side by side
     - One compare per way, then way select
   * - Training write
     - Whole row rewritten
     - Only way w of both pipes enabled

The extra wire in L1 and L2 is paid for by forming tail minus distance and the
slot decode in L2, in parallel for each way with the tag compare, instead of in
L3. The select registers at the end of L2 then feed the buffer reads of L3
directly. L2 is estimated at 841 ps and L3 at 929 ps with derate, against
1141 ps.
