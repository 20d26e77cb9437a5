=====================================================================
r08: hold delay cells recovered, overflow removed (trials and a run)
=====================================================================

Release 1.1 recovers the hold delay cells that no real check needs and
starts detailed routing with no global-route overflow. The RTL (frozen at
48be777), the outline, the port budgets and every limit stay as in release
1.0. This record gives the causes with report lines from the 1.0 layout,
the trial builds that decided each fix, and run r08, a clean-checkout
sign-off of the first candidate that decided one fix back. Run r09 is the
sign-off of the release candidate (``r09-release-1.1.rst``).

The 1.0 layout was rebuilt from commit 5822240 at ``THREADS=8`` and
reproduced run r06: 9,477 HB cells and 44 tracks of overflow on 42 edges.
Trial builds ran the whole flow at ``THREADS=8`` in build folders of their
own, on the working tree between commits 65a6d22 and ab9a934. Timing
figures marked "flow" come from the flow's own timer on the ECO database
with the func constraints and extracted wires (``flow/interface_report.tcl``
or the same commands by hand); those marked "sign-off" come from
``signoff run --only`` on the trial.

Causes
======

Shift-mode checks on D pins
---------------------------

With ``scan_en`` high a scan flop takes SI. The kit's SDFHx1 has hold and
setup checks on D against CLK without a condition, beside those with
``when : "(!SE * SI)"`` and ``"(!SE * !SI)"``, so the shift mode's case
analysis on ``scan_en`` left the D checks in place, and 1.0 timed the
functional inputs against scan_clk there. scan_clk reaches the west port
flops 37 ps later than clk_core at FF, so each west input needed that much
more hold delay than func asks. On the 1.0 layout, flow timing at FF,
``sn_data[279]`` to ``u_frontend.port_data_q[279]`` D (sign-off read +5.9 ps
in shift and +46.7 ps in func)::

    func:   0.61  193.91 ^ u_frontend.port_data_q[279]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
           -4.36  197.54   library hold time
                   52.72   slack (MET)
    shift:  0.61  231.35 ^ u_frontend.port_data_q[279]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
           -4.36  234.98   library hold time
                   15.28   slack (MET)

The same data arrival (250.26 ps through eight HB4 cells, two HB1 and the
port buffer resized into an HB1) meets a capture clock 37.4 ps later in
shift. Fix: ``lre_shift.sdc`` sets a false path from the west, east and
north inputs, and the flow SDC gives them no scan_clk budget (the north
ports keep theirs, which capture mode needs). The scan shift simulation
now drives random values on every functional input at both edges of each
shift cycle, and a netlist whose flop leaves its scan path when
``sn_data[3]`` is high fails it.

Doubled hold margin at the SRAM inputs
--------------------------------------

The flow added 50 ps of hold uncertainty on the macro clock pins on top of
the Liberty's 50 ps, with no basis written. Flow timing at FF, func, over
the 640 ``wd_in`` pins: 1.0 min +73.2 ps, median +93.8 ps. Fix: a 5 ps
guard band, 10% of the Liberty's hold, as the typical-only view's delays
are derated 10%; sign-off does not add it. Trial m (the layout of r09):
min +15.0 ps, median +29.2 ps.

Scan links
----------

On the 1.0 layout 221 of 14,522 chain links carried delay cells, 40 of them
10 to 35 um long; none at a domain change or lockup latch. Those on long
links were the hold repair's padding (below). In r09's layout 54 links
carry one cell each, all under 10 um, where the two flops' clocks differ;
the other 79 cells of the class sit between ``scan_in`` and the 16 chain
heads, which the tester's 0 ps minimum asks for.

Padding by the hold repair, and the clock tree stage's estimate
---------------------------------------------------------------

With the first two causes fixed (trial a) the west inputs still kept up to
87 ps of hold slack at FF in flow timing (``sn_data[329]`` +87.2 ps) and
setup at SS stayed at +9.7 ps. Two causes showed in the logs. The router's
hold repair pads every end that meets its margin narrowly::

    [INFO RSZ-9495] 976 endpoints meet hold too narrowly for coupling and
    variation. They are padded for up to 0.6 % of the area ...

and put in 1,415 cells after the first detailed route with no end below
its 5 ps margin, and 1,389 in the ECO for three ends. And the clock tree
stage's estimate put the trees later than routed: 188 ps at FF to
``u_frontend.port_data_q[329]`` after the trees against 177 ps extracted.
Fix: hold repair mends only the ends that miss (the tool set-up's
``HOLD_REPAIR_ARGS``), and ``recover_hold_cells`` takes out each delay cell
whose worst hold slack, less its own delay, keeps the margin, first at
global route and again on the first extraction after detailed route.

Global-route overflow
---------------------

1.0's last round left 44 tracks on 42 edges (M2 13, M3 1, M4 18, M6 12) in
two clusters: x 199 to 203 um, y 88 to 102 um, over the packer's logic in
the east strip (up to 71% cell area in a 10 um tile; 192 of the 444 nets
in the congestion report are the packer's), and x 51 to 54 um, y 73 to
86 um, over line buffer 0, where the write data from the capture buffer in
the west strip to line buffers 1 to 3 crosses on M6, the only horizontal
layer above the macro. The TX pins were not the cause: no net of the
report reached a pin. Fix: routability-driven placement aiming at 85% of
capacity (the first cluster), and 15% of M6 kept back for the detailed
router instead of 25% (the second).

Trials
======

Flow figures; HB counts by ``scripts/check_cells.py``; overflow is the
global route's last round.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 10 12 12 10

   * - Trial
     - Change on top of the one before
     - HB cells
     - Overflow
     - West in, setup SS
     - West out, setup SS
     - Hold FF (flow)
   * - 1.0
     - rebuilt from 5822240
     - 9,477
     - 44
     - +8.2
     - +65.0
     - +10.6
   * - a
     - shift false path, no scan_clk budget on west and east, SRAM guard
       band 5 ps
     - 6,653
     - 27
     - +9.7
     -
     - +12.6
   * - b
     - delay-cell recovery after the hold repair of global route and route
     - 6,530
     - 27
     - +17.0
     -
     - +12.6
   * - c
     - routability-driven placement on top of a
     - 6,186
     - 22
     - +23.3
     -
     - +12.1
   * - d
     - b and c together
     - 5,982
     - 22
     - +22.5
     -
     - +9.3
   * - e
     - placement aiming at 85% of capacity (to global route)
     -
     - 2
     -
     -
     -
   * - f
     - d, placement at 85%, hold repair only where an end misses
     - 4,501
     - 1
     - +92.5
     - +49.4
     - +5.3
   * - g
     - flow keeps 80 ps in hand on west inputs and outputs (stopped in
       route: the spare-cell search of the route stage failed on a name)
     -
     - 10
     -
     -
     -
   * - h
     - placement aiming at 80% (to global route)
     -
     - 20
     -
     -
     -
   * - i
     - recovery before repair, 15% of M6 kept back
     - 4,651
     - 0
     -
     - +66 (flow -14.0 with 80 ps in hand)
     - +6.1
   * - j
     - 60 ps in hand on west outputs
     - 3,933
     - 0
     - +109.1
     - +62.7
     - +4.3
   * - k
     - scan flops open to repair, 80 ps on outputs
     - 4,713
     - 0
     - +115.4
     - +74.1
     - +5.3
   * - l
     - 70 ps on outputs, hold margins 10 ps routed and 8 ps in the ECO, a
       port's last buffer kept (r08's layout)
     - 4,142
     - 0
     - +99.4
     - +79.3
     - +9.7
   * - m
     - scan flops out of repair again, 60 ps on outputs (r09's layout)
     - 4,094
     - 0
     - +108.9
     - +62.7
     - +10.2

A sign-off slack run on trial j failed hold by 0.9 ps on ``sn_data[28]``
at FF, where the flow read +4.4 ps, and named ``ring_in_valid`` without a
port buffer: hold repair had resized the port buffer into a delay cell and
the recovery had taken it out. Trial l keeps a port's last buffer and 10 ps
of hold at route and 8 ps in the ECO; its sign-off slack and electrical
runs passed.

Run r08
=======

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a clean checkout of
commit e592dce, which built the layout of trial l. Every own step of
``make signoff`` passed but ``check-views``, whose committed Liberty was
still 1.0's. The sign-off command passed lock, size, structure, design,
coverage, bench, equiv, placement, grid, crossings, macros, lvs,
parasitics, electrical, slack, corners, gatesim, rtl, routing, power,
mutants, drc and ir, and failed rebuilt for the same Liberty. The run
was then ended by a stop meant for another run, before clocks, sdc,
constrained, exceptions and goals, so it wrote no record and no verdict.

It decided one thing. Its power check, like a sign-off power run on trial
l before it, put the sustained workload at 72.28 mW against 1.0's 71.56 mW: letting repair size
and Vt-swap the scan flops, which trial k brought in for the west outputs,
had resized about 1,300 of them. Commit 3ed6839 bars the scan flops from
repair again and keeps 60 ps in hand on the west outputs; trial m, the layout
of run r09, then read 71.51 mW. Its other figures: setup +38.7 ps, hold
+5.7 ps (func and capture at FF), IR 0.989% and 0.993%.
