=================================================
r09: release 1.1 sign-off from a clean checkout
=================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a clean checkout of
commit ab9a934 with an empty build folder: synthesis, the flow with the
delay-cell recovery and the ECO stage, the views, the project's own checks
and the whole sign-off run. It took 42.6 minutes. The causes and the trial
builds behind this layout are in ``r08-hold-recovery.rst``; the layout is
that of trial m there, DEF for DEF. The verdict line::

    SIGNOFF PASS lre: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` is not applicable because the run wrote ``runs/signoff.csv``
afresh (committed with this record). Every own step of ``make signoff``
passed, the new interface report among them:

.. code-block:: text

    signoff step gds: PASS
    signoff step equivalence-eco: PASS
    signoff step views: PASS
    signoff step check-views: PASS
    signoff step final-picture: PASS
    signoff step clock-reports: PASS
    signoff step interface-reports: PASS
    signoff step check-floorplan: PASS
    signoff step occ-sim: PASS
    signoff step scan-sim: PASS
    signoff step xreset-sim: PASS
    signoff step check-clock-tree: PASS
    signoff step check-cells: PASS

The committed Liberty views, built from trial m's layout at commit ab9a934,
equal the rebuilt ones (``rebuilt`` 3 of 3, ``check-views``).

Hold delay cells
================

``check-cells`` on the ECO DEF (release 1.0 from the rebuild of 5822240,
which reproduced r06):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Chain ends at
     - 1.0
     - 1.1 (r09)
   * - port flop D pins, from input ports
     - 6,114
     - 3,406
   * - other flop D pins
     - 498
     - 123
   * - scan links (SI)
     - 366
     - 133
   * - SRAM write data, line buffer 0 / 1 / 2 / 3
     - 551 / 533 / 289 / 121
     - 118 / 45 / 36 / 38
   * - SRAM write data, order table / in-flight table
     - 247 / 241
     - 63 / 70
   * - SRAM address and enables, all six
     - 67
     - 15
   * - other logic inputs
     - 415
     - 42
   * - ends in several classes
     - 35
     - 5
   * - all
     - 9,477
     - 4,094

Per input, the west edge carries 5.4 HB cells on average and 7 at most
(3,010 on 556 inputs), the east edge 4.2 (312 on 75) and the north edge
4.8 (100 on 21, for capture mode on scan_clk and func on clk_cfg). Of the
133 scan-link cells, 79 lie between ``scan_in`` and the 16 chain heads and
54 on links under 10 um long, one each; no link at a domain change or
lockup latch carries one. Placed cells fell from 60,542 to 56,890.

Global route
============

The last round of the first global route, from the log's final congestion
report:

======= =========================== ======================
Layer   1.0 (tracks over capacity)  1.1 (r09)
======= =========================== ======================
M2      13                          0
M3      1                           0
M4      18                          0
M6      12                          0
all     44 on 42 edges              0
======= =========================== ======================

The router finished with 0 violations, as in 1.0.

Interfaces
==========

``12_eco.interfaces_slow.rpt`` and ``_fast.rpt``, func constraints,
extracted wires, the flow's timer (1.0 from the same commands on its
rebuilt layout):

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Interface, check
     - 1.0
     - 1.1 (r09)
     - Worst path in r09
   * - west inputs, setup SS
     - +8.2
     - +108.9
     - ``cm_ready`` to ``u_commit.commit_used[1]``
   * - west outputs, setup SS
     - +65.0
     - +62.7
     - ``u_frontend.ready_q`` to ``sn_ready``
   * - west inputs, hold FF
     - +52.7 (sn_data[279])
     - +10.7
     - ``sn_data[481]`` to its port flop
   * - east inputs, hold FF
     - +60.9
     - +9.3
     - ``tx_tready`` to ``u_packer.slot_count_q[1]``
   * - east outputs, setup SS
     - +130.4
     - +140.2
     - ``u_packer.slot_data_q[0][170]`` to ``tx_tdata[170]``

The west outputs miss release 1.1's 80 ps; the README lists the miss with
its attempts. Sign-off's own extraction reads west input hold about 6 ps
below the flow's: +4.2 ps on ``sn_data[481]`` at FF.

Worst paths
===========

Three worst paths of each mode, corner and check, as the sign-off reports
list them (setup here includes paths to output ports), slack in ps::

      func SS setup
          +26.8  u_scheduler.cur_seq_q[0]$_DFFE_PP_ (clk_core) -> u_scheduler.state_q[1]$_DFFE_PP_ (clk_core)
          +27.8  u_scheduler.cur_seq_q[0]$_DFFE_PP_ (clk_core) -> u_scheduler.state_q[0]$_DFFE_PP_ (clk_core)
          +42.4  u_scheduler.cur_seq_q[0]$_DFFE_PP_ (clk_core) -> u_scheduler.state_q[2]$_DFFE_PP_ (clk_core)
      func SS hold
          +41.7  u_scheduler.now_q[0]$_DFFE_PP_ (clk_core) -> u_scheduler.cur_retry_q[3]$_DFFE_PP_ (clk_core)
          +43.9  u_regions.acked[7]$_DFF_P_ (clk_core) -> u_commit.need_q[231]$_DFFE_PP_ (clk_core)
          +44.2  u_capture.line_data[397]$_DFF_P_ (clk_core) -> u_tx_cross.line_q[4][177]$_DFFE_PP_ (clk_core)
      func FF setup
         +238.9  u_frontend.ready_q$_DFF_P_ (clk_core) -> sn_ready (clk_core)
         +245.5  u_commit.out_valid_q$_DFF_P_ (clk_core) -> cm_valid (clk_core)
         +260.4  u_commit.cm_region[2]$_DFFE_PP_ (clk_core) -> cm_region[2] (clk_core)
      func FF hold
           +4.2  sn_data[481] (clk_core) -> u_frontend.port_data_q[481]$_DFF_P_ (clk_core)
           +6.9  sn_data[381] (clk_core) -> u_frontend.port_data_q[381]$_DFF_P_ (clk_core)
           +7.4  sn_data[362] (clk_core) -> u_frontend.port_data_q[362]$_DFF_P_ (clk_core)
      shift SS setup
         +602.9  occ_core_en (scan_clk) -> u_occ_core.step_q[0]$_SDFFE_PP0P_ (clk_core)
         +628.7  u_occ_core.step_q[1]$_SDFFE_PP0P_ (clk_core) -> u_occ_core.step_q[2]$_SDFFE_PP0P_ (clk_core)
         +643.0  u_occ_core.capture_sync_q[1]$_DFF_P_ (clk_core) -> u_occ_core.step_q[0]$_SDFFE_PP0P_ (clk_core)
      shift SS hold
          +41.7  u_scheduler.now_q[0]$_DFFE_PP_ (scan_clk) -> u_scheduler.cur_retry_q[3]$_DFFE_PP_ (scan_clk)
          +43.9  u_regions.acked[7]$_DFF_P_ (scan_clk) -> u_commit.need_q[231]$_DFFE_PP_ (scan_clk)
          +44.2  u_capture.line_data[397]$_DFF_P_ (scan_clk) -> u_tx_cross.line_q[4][177]$_DFFE_PP_ (scan_clk)
      shift FF setup
         +749.9  occ_core_en (scan_clk) -> u_occ_core.step_q[0]$_SDFFE_PP0P_ (clk_core)
         +751.0  u_occ_core.step_q[1]$_SDFFE_PP0P_ (clk_core) -> u_occ_core.step_q[2]$_SDFFE_PP0P_ (clk_core)
         +758.7  u_occ_core.step_q[2]$_SDFFE_PP0P_ (clk_core) -> u_occ_core.step_q[0]$_SDFFE_PP0P_ (clk_core)
      shift FF hold
           +5.0  scan_in[1] (scan_clk) -> u_ack_cross.u_rd_gray_sync.q[2]$_DFF_P_ (scan_clk)
           +7.4  u_bridge.hold_addr_q[0]$_DFFE_PP_ (scan_clk) -> u_bridge.access_addr_q[0]$_DFFE_PP_ (scan_clk)
           +7.5  u_bridge.hold_addr_q[7]$_DFFE_PP_ (scan_clk) -> u_bridge.access_addr_q[7]$_DFFE_PP_ (scan_clk)
      capture SS setup
          +26.8  u_scheduler.cur_seq_q[0]$_DFFE_PP_ (clk_core) -> u_scheduler.state_q[1]$_DFFE_PP_ (clk_core)
          +27.8  u_scheduler.cur_seq_q[0]$_DFFE_PP_ (clk_core) -> u_scheduler.state_q[0]$_DFFE_PP_ (clk_core)
          +42.4  u_scheduler.cur_seq_q[0]$_DFFE_PP_ (clk_core) -> u_scheduler.state_q[2]$_DFFE_PP_ (clk_core)
      capture SS hold
          +41.7  u_scheduler.now_q[0]$_DFFE_PP_ (clk_core) -> u_scheduler.cur_retry_q[3]$_DFFE_PP_ (clk_core)
          +43.9  u_regions.acked[7]$_DFF_P_ (clk_core) -> u_commit.need_q[231]$_DFFE_PP_ (clk_core)
          +44.2  u_capture.line_data[397]$_DFF_P_ (clk_core) -> u_tx_cross.line_q[4][177]$_DFFE_PP_ (clk_core)
      capture FF setup
         +238.9  u_frontend.ready_q$_DFF_P_ (clk_core) -> sn_ready (clk_core)
         +245.5  u_commit.out_valid_q$_DFF_P_ (clk_core) -> cm_valid (clk_core)
         +260.4  u_commit.cm_region[2]$_DFFE_PP_ (clk_core) -> cm_region[2] (clk_core)
      capture FF hold
           +4.2  sn_data[481] (clk_core) -> u_frontend.port_data_q[481]$_DFF_P_ (clk_core)
           +6.9  sn_data[381] (clk_core) -> u_frontend.port_data_q[381]$_DFF_P_ (clk_core)
           +7.4  sn_data[362] (clk_core) -> u_frontend.port_data_q[362]$_DFF_P_ (clk_core)

Report lines of the worst setup path (func, SS), now an inner core path::

    Startpoint: u_scheduler.cur_seq_q[0]$_DFFE_PP_
    Endpoint: u_scheduler.state_q[1]$_DFFE_PP_
                                            1.0627   data arrival time
                                 -0.0250    1.0907   clock uncertainty
                                 -0.0313    1.0896   library setup time
                                            0.0268   slack (MET)

and of the worst hold path (func and capture, FF)::

    Startpoint: sn_data[481] (input port clocked by clk_core)
    Endpoint: u_frontend.port_data_q[481]$_DFF_P_
                        0.0127    0.0001    0.1867 ^ u_frontend.port_data_q[481]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                        0.0187    0.0010    0.1799 ^ u_frontend.port_data_q[481]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0080    0.1879   clock uncertainty
                                 -0.0054    0.1825   library hold time
                                            0.0042   slack (MET)

Other figures
=============

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.0 (r06)
     - 1.1 (r09)
     - Limit
   * - power, sustained workload
     - 71.56 mW
     - 71.51 mW
     - 71.6 mW (release 1.1)
   * - of it clock, sequential, combinational
     -
     - 8.31, 19.14, 3.86 mW
     -
   * - of it the SRAMs
     -
     - 40.20 mW
     -
   * - static IR drop, VDD and VSS
     - 0.970%, 0.992%
     - 1.140%, 1.110%
     - 1.5%
   * - clk_core insertion and skew, SS
     - 306.7, 39.5 ps
     - 274.4, 28.0 ps
     - 350, 80 ps
   * - clk_net insertion and skew, SS
     - 156.5, 9.8 ps
     - 162.1, 9.6 ps
     - 350, 80 ps
   * - SLVT share
     - 2.6%
     - 2.9%
     - 28%
   * - cells from synthesis, placed
     - 44,059, 60,542
     - 44,627, 56,890
     -
   * - standard-cell area
     - 10,260 um2
     - 9,971.7 um2
     -
   * - coverage, lines and branches
     - 99.5%, 99.0%
     - 99.5%, 99.0%
     - 90%
   * - mutants
     - 26 of 30
     - 26 of 30
     - 85%
   * - DRC (stock classes aside), LVS
     - 0, clean
     - 0, clean
     - none

Synthesis gives 568 more cells than in 1.0 because the flow constraints
now count 80 ps more outside delay on the west inputs. IR drop rose by
0.15 points; its worst points are clock buffers beside the line buffers,
and run r08's layout, with more resized flops, read 0.99%. The cause is not
known; the drop stays within the block's share. The DRC deck ran on 69 of
the die's 345 windows, as in every run.

What this run did not cover
===========================

* The west output target of 80 ps (missed, +62.7 ps).
* The two latency checks of the bench run in the four-state simulator only,
  as in 1.0; the RTL and the bench are unchanged since.
* Shift and capture arcs in the Liberty views, as in 1.0.
