=============================================================
r13: trial layout of release 1.2's function at 833.333 ps
=============================================================

Before the 1.2 GHz grade is implemented, this trial finds which paths the
shorter core period breaks and why. This trial synthesized the ECO 1 patched
RTL with the flow constraints derived for clk_core at 833.333 ps, and ran the
released flow and floorplan on it up to global route, in a flow folder of its
own. The west ports are held to their 360 ps budget in the flow constraints,
with no margin. Nothing in the released design, constraints or layout
changed.

The trial ran at commit cccf99e with the make rules and report script of
this record on top, in a working tree with an empty build folder. The
commands, in order::

    make constraints-1200 eco1-sources
    make trial-1200 THREADS=8
    make trial-1200-report G1200_BASE=/var/cache/lre-runs10/flow THREADS=4
    make trial-1200-picture

``trial-1200`` links the checkout into ``build/grade1200/tree`` with
``constraints/`` pointing at the derived set, and runs synthesis and the
stages there up to ``grt``, with ``FLOW_DIR=build/grade1200/flow``. The stage
scripts read ``constraints/lre_flow.sdc`` from the folder they run in, so they
run unchanged. An edit of ``flow/settings.tcl`` would have changed the input
hash of every released stage. The released stage hashes are unchanged. The
recipe files and the checksums of every input of stages 1 to 9 that ``make -n
grt`` lists came out the same before and after the new rules, and equal to
those of the r10 flow folder. A second ``make trial-1200 THREADS=8`` reran no
stage.

``trial-1200-report`` times each stage in one session per corner and mode
(``flow/trial_report.tcl``), with the derived mode constraints of
``build/grade1200/constraints``. Clocks are ideal at placement and propagated
behind the trees, and the wires are estimated from the placement and, after
global route, from the global routes. The same sessions also timed the
release 1.1 databases of run r10 (the layout under release 1.2) at their own
period with ``constraints/``, and at 833.333 ps with the derived set. All
figures below come from these sessions unless a row says otherwise.

Run
===

The flow converged, and repair took about as long as in the released flow.

.. list-table:: Stage times (s), both at eight threads
   :header-rows: 1

   * - stage
     - trial
     - release 1.1 (r10)
   * - synthesis
     - 12.1
     - not recorded
   * - floorplan, power grid, scan swap
     - 2.4, 1.7, 1.6
     - 4.1, 2.5, 1.5
   * - first global placement, stitching
     - 4.8, 1.5
     - 6.9, 1.7
   * - placement
     - 20.9
     - 29.8
   * - clock trees and repair
     - 47.6 (setup repair 17.8)
     - 45.4 (setup repair 16.0)
   * - global route and repair
     - 20.6 (setup repair 8.2)
     - 28.6 (setup repair 11.0)
   * - whole target
     - 114
     -

Synthesis gave 45,422 cells (14,605 registers), against 44,332 for the same
RTL at 888.889 ps (run r11). The global route ended with no overflow in its
final congestion report, and the die is the frozen one (57.6% utilization
after global route).

Setup and hold
==============

.. list-table:: Setup at SS: worst slack (ps), total negative slack (ps), failing ends
   :header-rows: 1

   * - stage, mode
     - 1.1 at 888.889 ps
     - 1.1 at 833.333 ps
     - trial at 833.333 ps
   * - placement (ideal clocks), func
     - +16.2, 0, 0
     - -39.3, -80.0, 5
     - +27.0, 0, 0
   * - placement (ideal clocks), capture
     - +16.2, 0, 0
     - -39.3, -80.0, 5
     - +27.0, 0, 0
   * - clock trees, func
     - +16.1, 0, 0
     - -39.5, -186.6, 14
     - -64.8, -102.7, 4
   * - clock trees, capture
     - +16.1, 0, 0
     - -39.5, -186.6, 14
     - -64.8, -102.7, 4
   * - global route, func
     - +15.3, 0, 0
     - -40.3, -482.4, 42
     - -56.1, -109.8, 12
   * - global route, capture
     - +15.3, 0, 0
     - -40.3, -482.4, 42
     - -56.1, -109.8, 12

Scan flops, the OCC clock gate enables, derates and uncertainty are all in
these figures, as the mode constraints set them. Func and capture agree at
SS because the worst ends of both are clk_core paths that neither mode
changes. The flow's own stage report of the trial gives -67.0 ps after the
trees and -57.3 ps after global route (``9_grt.timing.rpt``, clk_core at SS,
59 ends).

.. list-table:: Hold at FF and cells
   :header-rows: 1

   * - figure
     - 1.1, clock trees
     - trial, clock trees
     - 1.1, global route
     - trial, global route
   * - worst hold at FF, func and capture
     - +8.1 ps
     - +9.1 ps
     - +9.3 ps
     - +8.4 ps
   * - failing hold ends at FF
     - 0
     - 0
     - 0
     - 0
   * - hold cells inserted (``hold*``)
     - 4,439
     - 5,086
     - 5,836
     - 5,859
   * - of all cells, HB delay cells
     - 4,510
     - 5,125
     - 4,790
     - 5,678
   * - cells (taps, fill and macros aside)
     - 56,054
     - 57,927
     - 57,589
     - 58,746
   * - SLVT share of cells
     - 2.9%
     - 4.5%
     - 2.9%
     - 4.5%

Hold does not depend on the period, so the 1.1 layout gives the same hold
figures at both periods. The worst hold end of the trial after global route
is ``tx_tready`` into ``u_packer.read_slot_q`` at FF. Placement leaves 51,640 cells in the trial and
50,623 in release 1.1.

West ports, flow and mode constraints
=====================================

The flow constraints of 1.1 count 440 ps on the west inputs and 420 ps on the
west outputs, and the derived ones 360 ps, as the mode constraints do. At
360 ps the two differ only by the flow's 5 fF load on the west outputs
(func has 3 fF).

.. list-table:: West slack at SS (ps), flow constraints against func
   :header-rows: 1

   * - layout, stage
     - outputs, flow
     - outputs, func
     - inputs, flow
     - inputs, func
   * - 1.1 at 888.889 ps, clock trees
     - -46.2
     - +16.1
     - +3.2
     - +83.2
   * - 1.1 at 888.889 ps, global route
     - -37.2
     - +24.2
     - +0.8
     - +80.8
   * - 1.1 at 833.333 ps, clock trees
     - -41.7
     - -39.5
     - +27.6
     - +27.6
   * - 1.1 at 833.333 ps, global route
     - -32.8
     - -31.4
     - +25.2
     - +25.2
   * - trial, clock trees
     - -67.0
     - -64.8
     - +18.7
     - +18.7
   * - trial, global route
     - -57.6
     - -56.1
     - +11.9
     - +11.9

.. list-table:: clk_core at the west port flops, func (ps from the clock pin)
   :header-rows: 1

   * - layout, stage
     - 72 output flops, late, SS
     - 562 input flops, early, SS
     - output flops, late, FF
   * - 1.1, clock trees
     - 279.5 to 286.1
     - 237.6 to 246.0
     - 179.1 to 188.2
   * - 1.1, global route
     - 295.4 to 304.4
     - 250.2 to 261.7
     - 194.5 to 206.6
   * - trial, clock trees
     - 297.7 to 307.9
     - 258.5 to 266.3
     - 197.0 to 202.4
   * - trial, global route
     - 307.8 to 318.5
     - 266.7 to 276.2
     - 207.5 to 212.2

Failing classes and their causes
================================

Every end of the trial falls in a class by its ports, clocks and cells. The
table gives the trial after global route, func at SS, with the worst end of
each class. Capture gives the same figures, with the cfg domain on scan_clk
(+8,927.0 ps) and the OCC step counter (+579.0 ps) in place of the func rows.

.. list-table:: Setup classes of the trial after global route, func, SS
   :header-rows: 1

   * - class
     - ends
     - failing
     - worst (ps)
     - worst end
   * - west outputs
     - 70
     - 12
     - -56.1
     - ``u_frontend.ready_q`` to ``sn_ready``
   * - west inputs
     - 560
     - 0
     - +11.9
     - ``sn_data[340]`` to its port flop
   * - internal core paths
     - 25,051
     - 0
     - +5.8
     - ``u_regions.probe_q[2]`` to ``u_regions.base_below_q[2]``
   * - crossings (max delay 833.333 ps)
     - 222
     - 0
     - +125.3
     - ``u_tx_cross.header_q[5][19]`` to ``u_packer.lines_left_q[1]``
   * - OCC, with its clock gate enables
     - 8
     - 0
     - +674.1
     - ``u_occ_core.func_en_q`` to the func gate's enable
   * - scan chain heads (south, 4833.333 ps)
     - 40
     - 0
     - +30.0
     - ``scan_in[11]`` to ``u_tx_cross.line_q[2][173]`` SI
   * - SRAM reads (estimate)
     - 605
     - 0
     - +432.4
     - line buffer 1 ``rd_out[0]`` to ``u_capture.line_data[128]``
   * - SRAM writes (estimate)
     - 700
     - 0
     - +298.0
     - ``u_capture.buffer_wdata[365]`` to line buffer 2
   * - clk_net, clk_cfg, east and north ports
     - 3,000
     - 0
     - +106.8
     - ``u_packer.prep_data_q[198]`` to ``u_packer.part_q[5]``

**West outputs.** Only the west outputs fail in the trial. The twelve ends
are ``sn_ready`` (-56.1 ps), ``cm_valid`` (-31.1 ps), ``cm_region[1:0]`` and
eight ``cm_data`` bits (-4.3 to -0.3 ps). The budget leaves 833.3 less 25 less
360, 448.3 ps, from the pin edge. The clock reaches the output flops 307.8 to
318.5 ps after the pin, and ``ready_q`` to ``sn_ready`` then takes 189.3 ps,
85.7 ps of it the clock-to-QN of the RVT scan flop and 104 ps four SLVT cells
(a buffer that QN drives for its two loads, the reset gate and the port
buffer)::

    315.18 ^ u_frontend.ready_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    400.92 v u_frontend.ready_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    425.08 v rebuffer7823/Y (BUFx3_ASAP7_75t_SL)
    456.86 v remap8164/Y (OR2x6_ASAP7_75t_SL)
    477.05 ^ _047619_/Y (INVx8_ASAP7_75t_SL)
    502.80 ^ output780/Y (BUFx12f_ASAP7_75t_SL)
    504.48 ^ sn_ready (out)
    448.33   data required time
    -56.15   slack (VIOLATED)

The trial is 25 ps worse here than the 1.1 layout at the same period
(-31.4 ps). Of that, 19.4 ps is the clock, and 16.5 ps of it is the first
stage below the OCC. The tree builder put the root buffer 100 um from the
OCC output (57 um in 1.1), so the OCC's OR cell drives 17.4 fF instead of
10.2 fF and the root buffer's output is at 123.7 ps instead of 107.2 ps. The
west-edge cap of about 277 ps (design review, S2) is missed by 31 to 42 ps.

**Internal core paths.** None fail in the trial, but the margin is thin:
+27.0 ps at placement, +11.7 ps after the trees (``u_ack_cross.rd_position``
to ``u_retire.offset_q``) and +5.8 ps after global route. The worst end
there is the region table's overlap probe. ``probe_q[2]`` leaves its flop
with a 165 ps slew into an inverter that drives 38 loads, on a path of 14
cells. Other core groups below +50 ps are the front end's range match
(``u_frontend.port_addr_q`` to ``match_range``, +10.3 ps) and the reset
synchronizer into the register bridge (+32.2 ps). Release 1.2's worst core
path, ``u_scheduler.cur_seq_q`` to ``state_q``, is at +106.4 ps in the trial,
because repair at the new period rebuilt it. On the 1.1 layout the period
alone takes it from +20.5 to -35.0 ps after global route, close to the
estimate of about -30 ps made before the trial, and 40 core ends fail there. The worst of
them are the range match (-40.3 ps), ``u_scheduler.pkt_next`` to ``state_q``
(-38.0 ps), ``u_regions.acked`` to ``u_commit.out_valid_q`` (-29.0 ps),
``pkt_next`` to ``cursor_q`` (14 ends, -21.0 ps) and ``u_regions.acked`` to
``u_commit.head_q`` (16 ends, -14.3 ps).

**West inputs.** They meet with +11.9 ps, against +25.2 ps on the 1.1 layout
at 833.333 ps. Their delay cells are there for hold at FF, and the trial's
later capture clock (174.5 to 186.0 ps at FF against 166.9 to 178.3 ps) asks
for more of them. The LVT delay cells are up to 2.34 times slower at SS than
at FF. The capture clock is also 13.8 ps later at SS, which helps setup, but
the input paths have grown by about 27 ps.

**Crossings, OCC, capture and SRAMs.** The crossings keep +125.3 ps within
their 833.333 ps bound, the OCC and its clock gate enables +674.1 ps in func
and +579.0 ps in capture, and the SRAM reads +432.4 ps. The SRAM figures rest
on the typical-only macro views and are estimates. None of these classes
asks for a change.

Changes called for
==================

These are named for the speed-grade work and were not made here.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - class
     - RTL
     - clock structure
     - placement and repair
   * - west outputs
     - Copies of ``ready_q`` and ``out_valid_q`` that drive only their port
       gate, so that no buffer sits on the flop's output (24 ps on
       ``sn_ready``). The reset gate of every handshake output stays.
     - Root buffer of the clk_core tree beside the OCC, and the west-edge
       latency capped at about 277 ps in the tree settings and in the
       clock-tree check.
     - The 70 west output flops, and only they, opened to sizing and a
       faster threshold (scan flops stay barred elsewhere), and held at the
       west edge beside their pins.
   * - core paths
     - The region table's probe fan-out split by region group, and a look at
       the front end's range match. Re-pipelining the scheduler, proposed
       before the trial, is not what it asks for first.
     - None beyond the cap above, which must not push the core sinks later.
     - None. Margin for the detailed route and extraction (5 to 6 ps in
       earlier runs) must come from the RTL items.
   * - west inputs
     - None.
     - The same cap, which lowers the capture clock at FF and with it the
       delay cells.
     - The hold reserve along the west edge as it is.
   * - crossings, OCC, capture, SRAMs
     - None.
     - None.
     - None.

Power
=====

Most of the block's power follows ``clk_core``: the six SRAMs take a fixed
energy on every clock edge, and the ``clk_core`` tree and its 13,140
registers switch on every cycle whatever the data does. The rest is paced by
``clk_net`` and by the traffic, which the faster core does not change, since
the sustained workload is bound by the MAC port (4 lines in 10 ``clk_net``
cycles at either grade). Both grades were measured on the routed layout of
release 1.2 and on the global-route trial at 833.333 ps, which gives one
budget for the layout from the split.

Method
------

``make power-split`` runs, for each layout and each ``clk_core`` period
(0.888889 and 0.833333 ns), the bench's ``+test=workload +seed=1`` run of
the ECO 1 copy on the layout's netlist: gate level, zero delay, the kit's
RVT models for every threshold flavour, the SRAM models of ``tb/macros``. The
simulator writes SAIF of the block's nets over the whole run, and
``scripts/saif_pins.py`` gives each cell pin the record of its net, because
the kit's cells are cell definitions and get no entries of their own. One
session of the router (``flow/power.tcl``) then reads the TT Liberty, the
netlist, the func mode file of the period (``constraints/lre_func.sdc``, or
``build/grade1200/constraints/lre_func.sdc`` from ``make constraints-1200``),
the parasitics and the SAIF, and reports the groups and kinds, the power of
every cell by group and clock, and what the SRAMs lose when their clock pins
alone are given no activity. Parasitics are extracted with the kit's rules
from the routed DEF in OpenROAD, whose extraction matches sign-off's
(``tools/README.rst``), and estimated from the global routes for the trial
(``flow/power_parasitics.tcl``).

The session fails when the SAIF covers less than 95% of the pins, when an
SRAM clock pin does not toggle at the mode's period within 1%, when an SRAM
is on another clock than ``clk_core``, or when the cells' sums miss the
tool's groups. Both the coverage and the period check were seen to fail
(``make power-bad-cases``)::

    power: activity covers 42.90% of pins, below 95%
    power: u_linebuf_0.u_macro/clk toggles 0.9373 times per clk_core half period of the SDC
      (build/grade1200/constraints/lre_func.sdc), from saif

The block runs in two states from a random start, as in sign-off's
simulator. In four states the SRAM read data after a cycle with ``ce_in`` low
and every unreset flop stay x, and x counts no toggle (see the validation
below). Every run here covered 100.00% of the pins but three unconnected
full-adder ``CON`` outputs, and every bench run passed.

Command lines, from the worktree with ``build/eco1/src`` made by ``make
eco1-sources``::

    make constraints-1200
    R12=/var/cache/lre-r12-build
    make power-split-r12 POWER_R12_DB=$R12/eco1/flow/13_eco1.def \
      POWER_R12_NETLIST=$R12/eco1/flow/13_eco1.v \
      POWER_SIGNOFF_REPORT=$R12/signoff/lre_eco1/report.json
    make power-split-trial POWER_TRIAL_DB=<trial build>/grade1200/flow/9_grt.odb
    make power-split-r12_estimate POWER_R12_ODB=$R12/eco1/flow/13_eco1.odb  # and the R12 variables above
    make power-bad-cases  # and the R12 variables above

The simulations and parasitics came from these targets. The power
sessions were then run again in the router, as the committed rules now do,
on the same SAIF and SPEF files (``THREADS=3``, 11 s each), and the figures
below are those. The DEF is the one that sign-off read (sha256 ``978fad52...``). The trial
database was ``9_grt.odb`` with sha256 ``01c446b8...``, without a netlist
beside it, so the router wrote one from it (58,752 cells against release
1.2's 57,299). Each period takes about 14 minutes of simulation and 5 of
power analysis on 4 threads.

Validation on release 1.2
-------------------------

Sign-off adds a fixed figure to each SRAM instance (``macro_mw`` in the
limits, 4.0 mW for each of the four ``fakeram_256x128`` and 2.5 mW for each
of the two ``fakeram_256x64``, 21.0 mW in all) to the Liberty power of the
macro group. Its internal, switching and leakage figures leave that out, and
add up to 50.53 mW. Liberty is compared with Liberty, and the 21.0 mW is
added only to the totals.

============================== ======== ======== ==========
Figure (mW), 0.888889 ns       sign-off this run difference
============================== ======== ======== ==========
clock                          8.33     8.27     -0.8%
sequential                     19.17    19.15    -0.1%
combinational                  3.82     3.85     +0.7%
macro, Liberty                 19.20    19.21    +0.1%
internal                       40.74    40.65    -0.2%
switching                      8.99     9.03     +0.5%
leakage                        0.81     0.81     -0.0%
total, Liberty                 50.53    50.48    -0.1%
total, with the fixed figures  71.53    71.48    -0.1%
============================== ======== ======== ==========

Corner, parasitics and window agree: TT Liberty, the same extraction rules
on the same DEF (the clock group, mostly wire, is 0.8% apart), and the whole
run of 14,016.7 ns in both. The run differs from sign-off's in one captured
line (2,573 against 2,574), because the two simulators draw the bench's
random choices differently. The clock activity is exact in both (15,766
``clk_core`` cycles, 18.15 mW at the SRAM clock pins, which is the Liberty's
1.345 pJ per edge).

A first run in four states was further off, and two runs isolated the cause,
both on the extracted release 1.2 layout at 0.888889 ns. These were read with
OpenROAD's own power analysis before the sessions moved to the router, which
reads 0.33 mW more than OpenROAD on the same files, most of it switching at
the SRAM inputs and register data pins, and comes within 0.1% of sign-off:

============================== ===== ========== ============= ========= =====
Run (mW)                       clock sequential combinational switching total
============================== ===== ========== ============= ========= =====
four states                    8.27  18.56      3.39          8.30      49.17
SRAM models in two states (0)  8.27  18.89      3.82          8.73      49.92
block in two states, random    8.27  19.08      3.85          8.76      50.15
sign-off                       8.33  19.17      3.82          8.99      50.53
============================== ===== ========== ============= ========= =====

The SRAM model drives x on its read data after every cycle with ``ce_in``
low, so in four states the read data was x for 12.96 us of the 14.02 us
run, and the logic behind it counted no toggle. That accounts for the whole
combinational gap. The rest of the sequential gap came from unreset flops
that start at x. The two-state run (``POWER_TWO_STATE = lre``, the default)
is what the figures here use. The four-state row and the middle row were
runs of the simulator by hand, which no target repeats as they stood
(``POWER_TWO_STATE`` empty gives the four-state run, which was not run
through make). The two runs differ in one captured line and in the values
that each simulator puts in place of x.

Split at both periods
---------------------

Dynamic power by part. The ratio is the 0.833333 ns figure over the
0.888889 ns one, against the clock ratio of 1.0667. The last column but one
is the part of the clock ratio that the part follows (1 for a part that
scales with ``clk_core``, 0 for one that does not).

.. list-table:: Trial layout, global-route estimate
   :header-rows: 1
   :widths: 34 14 14 12 14 12

   * - Part (mW)
     - 1.125 GHz
     - 1.2 GHz
     - ratio
     - share
     - increase
   * - clk_core tree (cells and their nets)
     - 8.06
     - 8.60
     - 1.0672
     - 1.01
     - 0.54
   * - SRAM clock pins (6, all on clk_core)
     - 18.15
     - 19.37
     - 1.0672
     - 1.01
     - 1.22
   * - clk_core registers (13,140)
     - 17.71
     - 18.85
     - 1.0642
     - 0.96
     - 1.14
   * - SRAM other pins
     - 0.23
     - 0.24
     - 1.0295
     - 0.44
     - 0.01
   * - combinational logic
     - 4.13
     - 4.17
     - 1.0088
     - 0.13
     - 0.04
   * - clk_net tree and registers
     - 2.06
     - 2.06
     - 1.0003
     - 0.00
     - 0.00
   * - clk_cfg and scan_clk
     - 0.07
     - 0.07
     - 1.0000
     - 0.00
     - 0.00
   * - leakage
     - 0.82
     - 0.82
     - 1.0000
     - 0.00
     - 0.00
   * - block, Liberty
     - 51.23
     - 54.17
     - 1.0575
     - 0.86
     - 2.94
   * - block, with the fixed SRAM figures
     - 72.23
     - 75.17
     - 
     - 
     - 2.94

.. list-table:: Routed release 1.2 layout, extracted
   :header-rows: 1
   :widths: 34 14 14 12 14 12

   * - Part (mW)
     - 1.125 GHz
     - 1.2 GHz
     - ratio
     - share
     - increase
   * - clk_core tree
     - 7.62
     - 8.13
     - 1.0672
     - 1.01
     - 0.51
   * - SRAM clock pins
     - 18.15
     - 19.37
     - 1.0672
     - 1.01
     - 1.22
   * - clk_core registers
     - 17.67
     - 18.81
     - 1.0643
     - 0.96
     - 1.14
   * - SRAM other pins
     - 0.29
     - 0.29
     - 1.0302
     - 0.45
     - 0.01
   * - combinational logic
     - 3.84
     - 3.87
     - 1.0082
     - 0.12
     - 0.03
   * - clk_net tree and registers
     - 2.05
     - 2.05
     - 1.0003
     - 0.00
     - 0.00
   * - clk_cfg and scan_clk
     - 0.06
     - 0.06
     - 1.0000
     - 0.00
     - 0.00
   * - leakage
     - 0.81
     - 0.81
     - 1.0000
     - 0.00
     - 0.00
   * - block, Liberty
     - 50.48
     - 53.39
     - 1.0576
     - 0.86
     - 2.91
   * - block, with the fixed SRAM figures
     - 71.48
     - 74.39
     - 
     - 
     - 2.91

By group the trial reads clock 8.75 and 9.29 mW, sequential 19.17 and 20.31,
combinational 4.16 and 4.19, and macro 19.16 and 20.39 (release 1.2: 8.27
and 8.78, 19.15 and 20.28, 3.85 and 3.88, 19.21 and 20.44). By kind it reads
internal 40.73 and 43.27 mW, switching 9.68 and 10.08, and leakage 0.82 at
both.

To see how far the trial's estimate is from extraction, the trial estimated the
routed release 1.2 layout from its own global routes and ran it on the same
activity. The estimate reads 51.14 and 54.08 mW, 0.66 and 0.69 mW (1.3%)
above extraction, nearly all of it in the clock tree (8.74 against 8.27 mW).
On the same estimate the trial is 0.09 mW above release 1.2 at 1.125 GHz,
from its 1,453 more cells.

What scales
-----------

Three parts follow ``clk_core`` in full: its tree, the SRAM clock pins and
its registers (0.96, because a register's data pins toggle with the traffic).
Together they are 43.9 mW of the trial's 72.23 mW at 1.125 GHz (61%), and
the measured increase at 1.2 GHz, 2.94 mW, is 43.9 mW times 0.0667. The
combinational logic follows only 13% of the clock ratio. The run covers the
same traffic in 13,986.7 ns instead of 14,016.7 ns, so its toggles per
second hardly change. The ``clk_net`` and ``clk_cfg`` domains, leakage and
the fixed SRAM figures of sign-off do not change at all. The fixed figures
are 21.0 mW at either grade because the limits set them so, while a real
SRAM would follow its clock. Scaled with it they would add another 1.4 mW at
1.2 GHz.

Budget
------

One budget serves the one layout. Its figure at 1.2 GHz is its figure at
1.125 GHz plus 0.0667 times the part that follows ``clk_core``:

========================================= ========= ======= ========
Sustained workload, sign-off figures (mW) 1.125 GHz 1.2 GHz increase
========================================= ========= ======= ========
trial, global-route estimate              72.23     75.17   2.94
release 1.2, estimate less extraction     0.66      0.69
trial, expected after extraction          71.57     74.48   2.91
budget                                    71.8      74.8    3.0
========================================= ========= ======= ========

The 1.125 GHz budget stays release 1.2's limit of 71.8 mW, which leaves only
0.23 mW above the trial for the speed work. The faster grade adds 2.9 mW for
the clock (43.9 mW times 0.0667) and the allowance's own share of it, so the
budget at 1.2 GHz is 74.8 mW. The allowance must cover the re-pipelined
paths (at 1.34 uW per ``clk_core`` register, 100 more registers take 0.13
mW), the 70 west output flops sized up and given a faster threshold, and
repair at the tighter period beyond what this trial did, so it is tight.
Two bounds on one layout agree with each other as long as its ``clk_core``
part stays below 45 mW (3.0 mW divided by 0.0667).
These are estimates from a global-route trial with the release 1.2 estimate's
offset taken off, not a sign-off measure of the grade's layout.

Not run or weak
---------------

- The trial was estimated from its global routes only. Its figures carry the
  1.3% offset measured on release 1.2, which may differ on another layout.
- The two-state start is one seed (random:1). Other seeds were not run.
- Both diagnosis rows in four states were runs by hand. The
  instance-sum and SRAM-clock checks of the session were not seen to fail,
  because no bad layout for them was built.
- Sign-off was not run at 833.333 ps on either layout. SRAM power rests on
  the typical-only Liberty and on the fixed figures of the limits.

Picture
=======

``make trial-1200-picture`` drew the layout after global route
(``runs/r13-grade1200-trial.png``, 1200 pixels wide). The floorplan and the
macros are the released ones, and the cells spread as in release 1.1.

.. image:: r13-grade1200-trial.png
   :width: 600
   :alt: trial layout after global route, six SRAMs as in release 1.1, cells spread around them

Repeat
======

``make trial-1200 THREADS=8`` at commit 04b1d66, from an empty flow folder
in another checkout, took 130 s and gave a ``9_grt.def`` byte for byte that
of the trial.

What was not run
================

* Detailed route, fill, the post-route ECO and extraction. Every figure here
  is on estimated wires, and sign-off's own extraction differed from the
  flow's by 5 to 6 ps on the west ports in earlier runs.
* The shift mode, and setup at FF beyond the figures of the reports.
* Sign-off in any form, equivalence of the trial netlist with the patched
  RTL, the clock-tree check with the cap, the floorplan check, IR drop and
  power.
* The OCC simulation and the bench at 833.333 ps, which do not depend on
  the layout and ran on their own (README, section Speed grade 1.2 GHz).
