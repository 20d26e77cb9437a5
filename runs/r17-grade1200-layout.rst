================================================
r17 to r19: layout of the 1.2 GHz grade
================================================

These runs take the block to a routed layout at clk_core 833.333 ps, on the
floorplan, macros and pins of release 1.1. Run r17 is the flow of commit
e05dbd6 as it stood, run r18 the grade's flow changes on the same RTL, and
run r19 the same flow on the grade RTL merged from the mainline (commit
66fd5a6). Every run went from synthesis to the GDS with ``make gds
THREADS=8`` in a flow folder of its own. Commit 61b6005 only rewords a
comment in ``flow/settings.tcl``, so it rebuilds r19's layout.

Cause
=====

Run r17 repeats trial r13 up to global route (-57.3 ps on 59 ends, all of
them west outputs) and ends after the ECO stage with one end still failing,
because the ECO only resizes and ``sn_ready`` has nothing left to size::

    285.67  285.67 ^ u_frontend.ready_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     85.62  371.29 v u_frontend.ready_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     23.94  395.23 v rebuffer7823/Y (BUFx3_ASAP7_75t_SL)
     ...
            472.30   data arrival time
            -23.97   slack (VIOLATED)

An RVT scan flop takes 86 to 92 ps from clock to QN at SS, so with the
clock near 280 ps after the pin the 448.3 ps budget leaves about 80 ps for
the reset gate, the port buffer and the wire. The tree builder also left the
clk_core root buffer 57 um from the OCC, so the OCC's OR cell drove the
trunk wire itself.

Fix
===

- The 70 registers behind the west outputs are found from the ports'
  fan-in and take SDFHx4 in SLVT (41 ps from clock to QN into 3 fF at SS).
  They stay in a strip at the west edge beside their pins, east of the hold
  reserve. No other flop changes cell.
- The core reset synchronizer gates ``sn_ready`` and ``cm_valid``. In run
  r18 its last stage became the worst west output (-2.3 ps after the trees,
  from (82, 143) um), so the strip holds every register of the ports'
  fan-in, reset flops included. With the grade RTL that is the port copy
  ``u_rst_core.g_port.port_reset_q``.
- Each tree root buffer is moved next to its root cell after the tree is
  built.
- The west-edge latency cap of the specification, 277 ps at SS, is set in
  ``flow/settings.tcl`` and held on the nominal arrival, as the insertion
  limit is. The tree stage moves the west flops of any leaf over it to a
  buffer one level up, the clock report prints it, and the clock-tree
  check fails on it (its bad case misses only the cap). In a test with the cap at
  260 ps this took them from 287.8 to 252.6 ps with the derate. In r18 and
  r19 the tree met the cap unaided, so no flop moved.
- The grid builder feeds every rail that runs on past half a strap pitch
  beyond its last M5 strap. On this floorplan that adds five straps, one of
  them at x = 128.17 um, where release 1.1's worst drop sat.

Results
=======

.. list-table:: Flow timing, clk_core at SS (ps)
   :header-rows: 1

   * - stage
     - r17 (e05dbd6)
     - r18 (aba9307)
     - r19 (66fd5a6)
   * - clock trees
     - not kept
     - +2.2
     - +6.5
   * - global route
     - -57.3 (59 ends)
     - +19.8
     - +0.2
   * - first detailed route, extracted
     - not kept
     - +10.7
     - -10.2 (67 ends)
   * - after route repair and ECO
     - -24.0 (1 end)
     - +26.3
     - +16.1
   * - hold at FF
     - +10.7
     - +10.1
     - +10.1

.. list-table:: West ports at SS, flow against sign-off (ps)
   :header-rows: 1

   * - run, grade
     - out, flow
     - out, sign-off
     - in, flow
     - in, sign-off
   * - release 1.2, 1.125 GHz
     - +61.8
     - 
     - +108.9
     - 
   * - r18, 1.2 GHz
     - +49.7
     - +49.0
     - +44.6
     - above +34.8
   * - r18, 1.125 GHz
     - +105.3
     - not run
     - +100.2
     - not run
   * - r19, 1.2 GHz
     - +72.6
     - +69.5
     - +24.0
     - +16.9
   * - r19, 1.125 GHz
     - +128.1
     - +125.1
     - +79.6
     - +72.4

The flow's figures are ``make interface-reports`` (func constraints of each
grade, extracted wires). Sign-off's are ``signoff run --only
slack,electrical`` (``output_setup`` and the worst ``setup`` item). In r19
the worst setup end of the block at 1.2 GHz is the west input ``sn_valid``
into ``u_frontend.ready_q`` (+16.9 ps in func and capture), and the worst
west output is the reset port copy into ``sn_ready`` (+69.5 ps).

.. list-table:: r19 against the targets
   :header-rows: 1

   * - item
     - r19
     - target
   * - setup at SS, 1.2 GHz, sign-off (func, capture, shift)
     - +16.9, +16.9, +466.6 ps
     - 0 ps
   * - setup at SS, 1.125 GHz, sign-off
     - +72.4 ps (func and capture)
     - 0 ps
   * - hold, sign-off (FF, shift)
     - +6.2 ps
     - 0 ps
   * - clk_core insertion and skew, SS (clock-tree check)
     - 281.2, 30.4 ps
     - 350, 80 ps
   * - clk_net insertion and skew, SS
     - 153.1, 9.2 ps
     - 350, 80 ps
   * - west-edge latency, SS, nominal
     - 263.0 ps
     - 277 ps
   * - SLVT share
     - 3.0% (1,729 cells)
     - 28%
   * - HB hold delay cells
     - 4,592
     - 7,000
   * - cells (taps, fill and macros aside)
     - 57,473 (synthesis 45,696)
     - about 50,000
   * - global route overflow, final report
     - 0
     - 0
   * - router violations after the ECO stage
     - 0
     - 0
   * - static IR drop at 1.2 GHz, VDD and VSS
     - 1.004%, 1.032%
     - 1.5%
   * - static IR drop at 1.125 GHz, VDD and VSS
     - 0.976%, 0.996%
     - 1.5%

Cells are about 15% above the estimate, as in release 1.2 (57,293). The clock
report of r19 puts the west output flops at 270.6 to 272.6 ps with the
derate, against 264.3 to 278.4 ps for all clk_core registers, so they sit at
the mean and the port skew is not spent. ``make check-pins`` passes on the
DEFs of r18 and r19, and its bad case fails as ``pin sn_ready moved``.
Sign-off's clocks check passes at 1.125 GHz: the clk_core port registers lie
within 6.5 ps of their mean at SS, against 44.4 ps allowed.

IR drop
=======

Release 1.1's worst node lay on a VDD rail piece of 3.7 um in the second
pair channel, fed only from the strap at x = 131.22 um. The grid builder now
adds a VDD strap at x = 128.17 um there and four more at other rail ends:
VDD at x = 48.59 um beside line buffer 0 and the order table, and VSS at
x = 164.56 um beside line buffer 3 and the in-flight table. In r19 at
1.125 GHz the worst cell at that channel end reads 3.35 mV (0.48%).

.. list-table:: Static drop of r19, sign-off ir
   :header-rows: 1

   * - grade
     - VDD
     - VSS
   * - 1.125 GHz (72.06 mW)
     - 0.976%, 6.83 mV at ``u_linebuf_2.u_macro`` (117.12, 46.22)
     - 0.996%, 6.97 mV at ``u_inflight_table.u_macro`` (153.84, 122.93)
   * - 1.2 GHz (75.01 mW)
     - 1.004%, 7.03 mV at the same pin
     - 1.032%, 7.23 mV at the same pin

The worst nodes are now the macros' own supply pins. The drop analysis
draws each macro's fixed 4 mW or 2.5 mW at one point in its middle, and the
current reaches it over the macro grid's M5 straps and the core M6 straps,
which stand 10.8 um apart over the macro band so that M6 stays free for the
east-west buses. The worst standard cell is the BUFx16f trunk buffer
``clkbuf_2_1_0__015346_`` in the passage north of line buffer 2, at
(113.45, 93.69) um, with 6.13 mV (0.876%) on VDD. It sits halfway between two
VDD straps 5.4 um apart, on a rail fed from both sides.

Not run or weak
===============

- DRC, LVS and the other sign-off groups. Only slack and electrical ran at
  both grades, and clocks, power and ir at 1.125 GHz, power and ir at
  1.2 GHz.
- Power of the sustained workload is 72.06 mW at 1.125 GHz and 75.01 mW at
  1.2 GHz in sign-off, 0.26 and 0.21 mW over the budgets of 71.8 and
  74.8 mW. It was not looked into. Equivalence, the scan shift simulation and the views
  were not run on r19.
- Run r17's reports of the clock trees and first detailed route were
  overwritten by a rebuild of its folder, so only its global route and ECO
  figures are kept. The sign-off power and IR run made on that folder read
  a layout that changed under it and is not used.
- The cap's move of west flops up the tree ran only in the test with a
  lowered cap, on r17's placement. The real runs met the cap unaided.
- SRAM timing and power rest on typical-only views and are estimates.
