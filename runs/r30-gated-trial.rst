=====================================================
r30: trial layouts of the gated RTL, to global route
=====================================================

Run r30 took the RTL of release 1.4 (commit c31e258: a clock gate per TX
crossing entry, the version tie cells) through synthesis, placement, the
clock trees and global route on the frozen floorplan, at 8 threads, in the
build folder ``/var/cache/rtl14-build``. The tree stage was tried six ways
in side folders (``/var/cache/exp-v1`` to ``exp-v8``, 4 to 6 threads) from
the same placement. Each trial below changed one cause that the one before
showed. The last trial was routed and given sign-off's power, slack and
electrical checks, which closed the leaf sizing.

Before layout
=============

Synthesis gave 38,955 cells (release 1.3.1: 45,599), 14,705 registers and
16 clock gates, with the eight version tie cells kept. The placed netlist is
equal to the RTL (equivalence exit 0, scan_en held at 0). The four-state
bench passed all 13 tests at 888.889 and 833.333 ps, with 4 and 1 core
cycles for the two fixed latencies in 12 of 12 timing runs. Sign-off's
bench, coverage and mutant checks of ``lre`` gave 26 of 30 and 20 of 20 in
control logic, the same survivors 6, 8, 21 and 26 as release 1.3.1, 99.91%
of lines and 99.40% of branches, and the mutant check of ``lre_1200`` gave
the same. The locked bench therefore meets the bar on this RTL, and the
release run need not wait.

Trials
======

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Trial
     - What it showed
     - Fix for the next
   * - A: gated nets listed with the root nets, one call a net
     - Hold repair ran out of buffers at 9,801. 5,128 of them sat on the
       SI pins of TX entry flops: chains stitched by location pass from
       gate to gate at almost every link, because the twelve copies of a
       bit sit side by side.
     - Chains walk each gate's flops as a group, in strips two flop
       pitches wide. SI hold cells in the crossing fell to 61.
   * - B: as A with the group walk
     - Hold cells 5,099 (r22: 5,021). The root call traced through the
       gates and built a tree over all 13,231 sinks again, with 573
       leaves and 34,000 um of wire, clocked in every cycle: clk_core's
       tree took 10.08 mW at the global-route estimate, against 8.09 mW
       for r22's layout at the same estimate.
     - Gates off the root net while its tree is built.
   * - C: one call with every net listed
     - Root tree good (6,089 sinks, 361 leaves, 7,974 um, skew 6.7 ps),
       but the gated registers were not balanced: 466.7 ps against
       303.0 ps for the ungated ones.
     - Gates hung back onto the built tree at a chosen tap.
   * - D: gates detached, tap chosen by measured arrival
     - With the derived diameter on the root net (8.2 um) clusters held
       12 sinks on average (505 leaves). With the size bound alone, 223
       leaves and the same skew. Tapped at the root buffer's net with a
       second buffer, the gated registers landed at 297.4 ps against
       302.0 ps.
     - The root nets take the size bound alone, the sparse gated nets
       their derived diameter too.
   * - E: as D, gates left to the placer
     - The placer put the twelve gates 62 um from the centre of the
       crossing's registers, toward the clk_core pin.
     - Placement fixes the gates at that centre (5.7 um off).

Trial E at global route
=======================

The figures of trial E with the gates fixed and the leaf sizing below, at
global route (clock reports of ``9_grt``, estimated wires, late arrival
with derates; the interface paths with the 1.2 GHz func constraints):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r30, trial E
     - Target
   * - clk_core insertion and spread at SS, all sinks
     - 324.5 ps, 52.4 ps
     - 350 ps, 80 ps
   * - gated registers, ungated registers at SS (mean)
     - 311.1 ps, 298.9 ps
     - within the domain's spread
   * - spread inside one gated branch at SS
     - 7.6 to 14.2 ps
     -
   * - tree buffers per gated net
     - 72 to 84
     -
   * - west-edge latency at SS, with the late derate
     - 274.3 ps
     - 290.9 ps (277 ps nominal)
   * - clk_net insertion and spread at SS
     - 174.9 ps, 8.6 ps
     - 350 ps, 80 ps
   * - gate enables, every mode of both grades
     - setup +179.7 ps (1.2 GHz, SS), hold +138.0 ps (FF)
     - met
   * - commit check, west outputs, west inputs at 1.2 GHz, SS
     - +10.3 ps, +33.1 ps, -1.4 ps
     - met after routing and the ECO
   * - hold cells
     - 5,378
     -
   * - placed cells at the tree stage, 480 spare cells included
     - 50,508
     - 53,000

The gate reports (``flow/gate_report.tcl``) timed all twelve gates in all
six mode files at both corners, none untimed. In shift mode the enables
meet setup by 9.1 ns, since scan_clk has a 10 ns period.

Power on the global routes of trial D, against r22's own global routes with
the same estimate and the same workload run (Liberty power, without the
21.00 mW of fixed SRAM figures that sign-off adds):

=================== ============ ============ ============ ============
part (mW)           r22, 1.125   r30, 1.125   r22, 1.2     r30, 1.2
=================== ============ ============ ============ ============
clk_core tree       8.09         5.63         8.63         6.00
clk_core registers  17.92        9.73         19.07        10.30
block               51.34        40.32        54.30        42.52
=================== ============ ============ ============ ============

Leaf sizing
===========

Trial E, routed, gave sign-off a power of 64.3 mW, over the 63.0 mW goal,
although trial D had estimated about 61 mW. The routed tree took 8.34 mW.
A per-cell power report showed 407 root leaves of clk_core, all BUFx12f,
taking 6.39 mW. BUFx12f is not in the tree's buffer list, and r22's leaves
were BUFx4. Trials with cluster sizes of 17, 20, 24 and 28 all gave BUFx12f
leaves on the detached root net. The tree stage now sizes each leaf to the
smallest tree buffer whose leaf load (10 fF for BUFx4, 16.5 fF for BUFx8 at
the 33 ps target) carries its clock pins and net box. 686 leaves became
BUFx4 and 15 became BUFx8. On the routed layout sign-off then gave 59.43 mW
at 1.125 GHz, setup +79.4 ps and hold +2.9 ps, and the extracted clk_core
tree ends at 305.0 ps with a spread of 54.2 ps and the west edge at
253.3 ps.

Not done here
=============

The 1.2 GHz configuration's power and the full sign-off were left to the
recorded run r31. Trials C and D ran at 4 to 6 threads, and the thread
count changes the tree builder's result, so their leaf counts are not
comparable with the 8-thread builds to the buffer.
