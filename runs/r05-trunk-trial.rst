===========================================================
r05: clk_core trunk trial against the tree builder's tree
===========================================================

The worst setup paths in func and capture at SS are west-port input paths
(``sn_valid``, ``sn_data`` into the ``u_frontend.port_*`` flops), at +12.1 ps
in the sign-off slack run on the r05 baseline layout (``--only slack,clocks``
at commit 8281d6a, the layout of ``make gds`` at that commit). Most of their
delay is hold delay cells. Those cells are there for shift-mode hold at FF:
in shift the west inputs are timed against ``scan_clk`` with a minimum of 0,
and ``scan_clk`` reaches the port flops through the core OCC and the whole
``clk_core`` tree, 231 ps at FF. That same path is the worst hold in the
block (shift, FF, ``sn_data[279]``, +5.9 ps). A lower ``clk_core`` latency at
the west strip would need fewer delay cells, so the trunk of the
plan was tried before deciding on it.

The trial ran the clock tree stage with a trunk of BUFx16f (SLVT) repeaters
60 um apart along the north band, 6 um below the core's top edge, from the
OCC output to the middle of the west strip, and six BUFx12 taps down the west
strip. Each tap took the ``clk_core`` registers of its band of the strip
(3,612 of 13,096), and the rest of the OCC output's registers went onto one
tap beside the OCC. The tree builder then built a tree below every tap, with
the trunk kept out of its list. Global route, detailed route and fill
followed with the stage scripts unchanged.

.. list-table:: West port flop ``u_frontend.port_data_q``, worst path (ps)
   :header-rows: 1

   * - figure
     - tree builder, clock tree stage
     - trunk, clock tree stage
     - tree builder, routed
     - trunk, routed
   * - ``clk_core`` arrival at SS
     - 271.4
     - 280.5
     - 246.1
     - 253.4
   * - of which OCC output to flop, SS
     - 201.4
     - 211.7
     - 183.5
     - 190.5
   * - ``clk_core`` arrival at FF
     - 208.2
     - 220.9
     - 193.9
     - 198.1
   * - ``scan_clk`` arrival at FF
     - 252.6
     - 264.7
     - 231.4
     - 236.1
   * - clk_core setup WNS at SS (flow)
     - +0.3
     - 0.0
     - +8.2
     - +4.4
   * - clk_core hold WNS at FF (flow)
     - +10.1
     - +10.1
     - +10.6
     - +11.3

Clock tree stage figures are on estimated wires, routed ones on extracted
wires, both from the flow's own timing session with the flow constraints.
The trunk brings the clock to the west strip 7 to 10 ps later, not earlier.
Its repeaters cost about 24 ps per 60 um, and a tap with its tree below
costs as much as the last levels of the tree builder's tree. The tree
builder's tree already reaches the west registers at the tree's mean
(registers at SS: 283.4 to 299.8 ps, mean 292.9, derated), so the west edge
pays nothing for its distance from the OCC. The trunk also leaves the
west-strip taps unbalanced against the rest, which the tree builder does not
correct.

Decision: the trunk is taken out of the specification. The tree builder's
trees stay, and the west inputs keep their margin from the hold delay cells
as repaired. The trial's scripts were not committed.
