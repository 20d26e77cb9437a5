=======================================================
r06: closure sign-off from a clean checkout, with ECO
=======================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a clean checkout
of commit c75d752 with an empty build folder: synthesis, the flow with the
new ECO stage, the views, the project's own checks and the whole sign-off
run. It took 37.5 minutes, 19 of them in the sign-off command. The verdict
line::

    SIGNOFF PASS lre: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` is not applicable because the run wrote ``runs/signoff.csv``
afresh. The file came out equal to the committed one, figure for figure,
since the layout is that of r03: the flow's stages up to fill did not change,
and the ECO stage found nothing to repair. Every own step of ``make signoff``
passed:

.. code-block:: text

    signoff step gds: PASS
    signoff step equivalence-eco: PASS
    signoff step views: PASS
    signoff step check-views: PASS
    signoff step final-picture: PASS
    signoff step clock-reports: PASS
    signoff step check-floorplan: PASS
    signoff step occ-sim: PASS
    signoff step scan-sim: PASS
    signoff step xreset-sim: PASS
    signoff step check-clock-tree: PASS
    signoff step check-cells: PASS

ECO stage
=========

The stage timed the routed block on extracted wires with the flow
constraints and found nothing under its margins, so it wrote the routed
database unchanged (``12_eco.rpt``)::

    misses                     before    after
    setup/slow                      0        0
    hold/slow                       0        0
    setup/fast                      0        0
    hold/fast                       0        0
    slew                            0        0
    capacitance                     0        0
    fanout                          0        0

    cells resized                   0
    buffers added                   0
    delay cells added               0
    other cells added               0
    cells removed                   0

The repair branch was run once before this, on the r05 baseline layout with
the margins raised to 30 ps of setup and 15 ps of hold in a scratch copy of
the settings, to see that it works. It resized 286 cells and added 1,278 hold
delay cells, cleared all 78 hold misses at FF, left 542 of 559 setup
endpoints under the raised 30 ps margin, and the router finished the
changed nets with 0 violations. That run changed nothing in the repository.

``make equivalence-eco`` proved the ECO netlist equal to the RTL (exit 0,
with ``scan_en`` held at 0 and the scan outputs left out, as for the placed
netlist).

Figures
=======

.. list-table:: Worst slack per mode and corner (ps), sign-off
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - func
     - +12.1
     - +293.4
     - +31.9
     - +10.1
   * - shift
     - +587.5
     - +744.7
     - +31.9
     - +5.9
   * - capture
     - +12.1
     - +293.4
     - +31.9
     - +10.1

Setup at FF here is the worst register or input path (``setup`` items of the
slack check). In r03 the table gave +220.2 ps, which was the worst output
path. That output path is +220.2 ps here too.

.. list-table:: Other figures, r06 against r03
   :header-rows: 1

   * - figure
     - r03
     - r06
   * - placed cells (taps, fill, macros aside)
     - 60,542
     - 60,542
   * - synthesis cells
     - 44,059
     - 44,059 (43,839 without buffers and ties)
   * - standard-cell area, die
     - 10,260 um2, 33,078.375 um2
     - 10,260 um2, 33,078.375 um2
   * - clk_core insertion and skew at SS, FF
     - 306.7 / 39.5 ps, 200.9 / 24.2 ps
     - 306.7 / 39.5 ps, 200.9 / 24.2 ps
   * - clk_net insertion and skew at SS, FF
     - 156.5 / 9.8 ps, 101.1 / 6.7 ps
     - 156.5 / 9.8 ps, 101.1 / 6.7 ps
   * - clk_cfg insertion and skew at SS, FF
     - not recorded
     - 164.9 / 3.5 ps, 109.8 / 2.7 ps
   * - static IR drop
     - VDD 0.970%, VSS 0.992%
     - VDD 0.970% (6.79 mV), VSS 0.992% (6.94 mV)
   * - SLVT share, utilization
     - 2.6%, 58.2%
     - 2.6%, 58.2%
   * - power at the workload (TT)
     - 71.6 mW
     - 71.56 mW
   * - global route overflow, last round
     - entered as 0
     - 44 tracks on 42 edges, beside the east TX pins
   * - router violations, DRC markers judged
     - 0, 0
     - 0, 0
   * - coverage, mutants
     - 99.5% / 99.0%, 26 of 30
     - 99.5% / 99.0%, 26 of 30 (control 20 of 20), the same four survivors

The global route's last round leaves 44 tracks over capacity on 42 gcell
edges, all beside the TX pins of the east edge and two tracks over at most.
The detailed router resolves them with no violation. Earlier rows of the run
table entered 0 there.

The four-state bench at commit c75d752 (``make bench-four-state``) passed
all twelve runs and printed ``FIGURE snoop_to_order_table_cycles 4`` and
``FIGURE commit_check_cycles 1`` in every run but ring, which captures no
line and releases no commit and says so.

Worst paths
===========

Three worst paths per mode, corner and check from the sign-off reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``). Hold at SS and setup at
FF follow the same pattern as hold at FF and setup at SS, and are given by
their worst path only.

.. list-table::
   :header-rows: 1
   :widths: 14 10 40 36

   * - mode, check
     - slack (ps)
     - start to end (clocks)
     - dominant stages
   * - func setup SS
     - +12.1, +15.2, +16.1
     - ``sn_valid``, ``sn_data[389]``, ``sn_data[161]`` to the
       ``u_frontend.port_*`` flops (clk_core to clk_core)
     - hold delay cells, 7 to 11 on each path (about 80 ps each at SS), after
       the 360 ps input budget
   * - capture setup SS
     - +12.1, +15.2, +16.1
     - the same three paths as in func
     - the same
   * - shift setup SS
     - +587.5, +613.5, +639.0
     - ``occ_core_en`` and the OCC's own flops to ``u_occ_core.step_q[0]``
       and ``step_q[2]`` (scan_clk or clk_core to clk_core)
     - the 4 ns tester budget, an AND5 and an OA211
   * - func, capture setup FF
     - +293.4
     - ``sn_data[21]`` to ``u_frontend.port_data_q[21]``
     - hold delay cells
   * - shift setup FF
     - +744.7
     - as at SS
     - as at SS
   * - func hold FF
     - +10.1, +11.0, +12.0
     - scan links ``u_commit.cm_data[17]`` to ``cm_data[9]`` SI, ``[30]`` to
       ``[17]``, ``[53]`` to ``[33]`` (clk_core)
     - clock-to-QN of the launching flop against the tree's skew
   * - capture hold FF
     - +10.1, +11.0, +12.0
     - the same scan links
     - the same
   * - shift hold FF
     - +5.9, +10.1, +11.0
     - ``sn_data[279]`` to ``u_frontend.port_data_q[279]`` D (scan_clk), then
       the two scan links above
     - scan_clk reaches the port flop through the core OCC and the clk_core
       tree (238.8 ps at FF), against a minimum input delay of 0
   * - every mode, hold SS
     - +31.9
     - the ``u_commit.cm_data`` scan links
     - as at FF

Classes of the worst setup path: in func and capture a west-port input path
(snoop channel into its port flop), in shift the OCC's capture request path.
The west inputs need their delay cells for shift-mode hold at FF, and r05
showed that the designed trunk would bring the clock to them later, not
sooner, so their margin is what the tree builder's tree leaves.

Report lines of the worst setup path (func, SS)::

    Startpoint: sn_valid (input port clocked by clk_core)
    Endpoint: u_frontend.port_valid_q$_DFF_P_
                                  0.3600    0.3600 v input external delay
         1    8.6060    0.1215    0.0954    0.4700 v input674/Y (HB2xp67_ASAP7_75t_L)
         1    0.6156    0.0294    0.1143    0.5843 v hold8334/Y (HB4xp67_ASAP7_75t_L)
                                            1.0921   data arrival time
        17    7.6073    0.0281    0.0373    1.1488 ^ clkbuf_leaf_274__015211_/Y (BUFx4_ASAP7_75t_SL)
                                 -0.0250    1.1241   clock uncertainty
                                            1.1042   data required time
                                            0.0121   slack (MET)

and of the worst hold path (shift, FF)::

    Startpoint: sn_data[279] (input port clocked by scan_clk)
    Endpoint: u_frontend.port_data_q[279]$_DFF_P_
                                  0.0000    0.0000 ^ input external delay
                        0.0073    0.0000    0.2484 ^ u_frontend.port_data_q[279]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                        0.0196    0.0006    0.2388 ^ u_frontend.port_data_q[279]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 -0.0043    0.2425   library hold time
                                            0.0059   slack (MET)

All worst paths
===============

Three worst paths of each mode, corner and check, as the sign-off reports
list them (setup here includes paths to output ports), slack in ps::

    func SS setup
        +12.1  sn_valid (clk_core) -> u_frontend.port_valid_q$_DFF_P_ (clk_core)
        +15.2  sn_data[389] (clk_core) -> u_frontend.port_data_q[389]$_DFF_P_ (clk_core)
        +16.1  sn_data[161] (clk_core) -> u_frontend.port_data_q[161]$_DFF_P_ (clk_core)
    func SS hold
        +31.9  u_commit.cm_data[17]$_DFFE_PP_ (clk_core) -> u_commit.cm_data[9]$_DFFE_PP_ (clk_core)
        +34.0  u_commit.cm_data[30]$_DFFE_PP_ (clk_core) -> u_commit.cm_data[17]$_DFFE_PP_ (clk_core)
        +35.1  u_commit.cm_data[53]$_DFFE_PP_ (clk_core) -> u_commit.cm_data[33]$_DFFE_PP_ (clk_core)
    func FF setup
       +220.2  u_rst_core.sync_q[1]$_DFF_PN0_ (clk_core) -> sn_ready (clk_core)
       +222.0  u_rst_core.sync_q[1]$_DFF_PN0_ (clk_core) -> cm_valid (clk_core)
       +238.7  u_commit.cm_region[1]$_DFFE_PP_ (clk_core) -> cm_region[1] (clk_core)
    func FF hold
        +10.1  u_commit.cm_data[17]$_DFFE_PP_ (clk_core) -> u_commit.cm_data[9]$_DFFE_PP_ (clk_core)
        +11.0  u_commit.cm_data[30]$_DFFE_PP_ (clk_core) -> u_commit.cm_data[17]$_DFFE_PP_ (clk_core)
        +12.0  u_commit.cm_data[53]$_DFFE_PP_ (clk_core) -> u_commit.cm_data[33]$_DFFE_PP_ (clk_core)
    shift SS setup
       +587.5  occ_core_en (scan_clk) -> u_occ_core.step_q[0]$_SDFFE_PP0P_ (clk_core)
       +613.5  u_occ_core.step_q[0]$_SDFFE_PP0P_ (clk_core) -> u_occ_core.step_q[2]$_SDFFE_PP0P_ (clk_core)
       +639.0  u_occ_core.capture_sync_q[1]$_DFF_P_ (clk_core) -> u_occ_core.step_q[0]$_SDFFE_PP0P_ (clk_core)
    shift SS hold
        +31.9  u_commit.cm_data[17]$_DFFE_PP_ (scan_clk) -> u_commit.cm_data[9]$_DFFE_PP_ (scan_clk)
        +34.0  u_commit.cm_data[30]$_DFFE_PP_ (scan_clk) -> u_commit.cm_data[17]$_DFFE_PP_ (scan_clk)
        +35.1  u_commit.cm_data[53]$_DFFE_PP_ (scan_clk) -> u_commit.cm_data[33]$_DFFE_PP_ (scan_clk)
    shift FF setup
       +744.7  occ_core_en (scan_clk) -> u_occ_core.step_q[0]$_SDFFE_PP0P_ (clk_core)
       +745.0  u_occ_core.step_q[0]$_SDFFE_PP0P_ (clk_core) -> u_occ_core.step_q[2]$_SDFFE_PP0P_ (clk_core)
       +757.2  u_occ_core.capture_sync_q[1]$_DFF_P_ (clk_core) -> u_occ_core.step_q[0]$_SDFFE_PP0P_ (clk_core)
    shift FF hold
         +5.9  sn_data[279] (scan_clk) -> u_frontend.port_data_q[279]$_DFF_P_ (scan_clk)
        +10.1  u_commit.cm_data[17]$_DFFE_PP_ (scan_clk) -> u_commit.cm_data[9]$_DFFE_PP_ (scan_clk)
        +11.0  u_commit.cm_data[30]$_DFFE_PP_ (scan_clk) -> u_commit.cm_data[17]$_DFFE_PP_ (scan_clk)
    capture SS setup
        +12.1  sn_valid (clk_core) -> u_frontend.port_valid_q$_DFF_P_ (clk_core)
        +15.2  sn_data[389] (clk_core) -> u_frontend.port_data_q[389]$_DFF_P_ (clk_core)
        +16.1  sn_data[161] (clk_core) -> u_frontend.port_data_q[161]$_DFF_P_ (clk_core)
    capture SS hold
        +31.9  u_commit.cm_data[17]$_DFFE_PP_ (clk_core) -> u_commit.cm_data[9]$_DFFE_PP_ (clk_core)
        +34.0  u_commit.cm_data[30]$_DFFE_PP_ (clk_core) -> u_commit.cm_data[17]$_DFFE_PP_ (clk_core)
        +35.1  u_commit.cm_data[53]$_DFFE_PP_ (clk_core) -> u_commit.cm_data[33]$_DFFE_PP_ (clk_core)
    capture FF setup
       +220.2  u_rst_core.sync_q[1]$_DFF_PN0_ (clk_core) -> sn_ready (clk_core)
       +222.0  u_rst_core.sync_q[1]$_DFF_PN0_ (clk_core) -> cm_valid (clk_core)
       +238.7  u_commit.cm_region[1]$_DFFE_PP_ (clk_core) -> cm_region[1] (clk_core)
    capture FF hold
        +10.1  u_commit.cm_data[17]$_DFFE_PP_ (clk_core) -> u_commit.cm_data[9]$_DFFE_PP_ (clk_core)
        +11.0  u_commit.cm_data[30]$_DFFE_PP_ (clk_core) -> u_commit.cm_data[17]$_DFFE_PP_ (clk_core)
        +12.0  u_commit.cm_data[53]$_DFFE_PP_ (clk_core) -> u_commit.cm_data[33]$_DFFE_PP_ (clk_core)

Not checked
===========

- The DRC deck ran on 69 of the die's 345 windows, as sign-off draws them.
- LVS traced the GDS's metal to the cells' pins. The kit has no LVS deck,
  so no device was extracted, and the SRAMs are black boxes.
- Timing and power that touch the SRAMs rest on their typical-only views
  and are estimates.
- The two bench latency checks run in the four-state simulator only, because
  sign-off's bench reaches no internal signal, so gate-level and mutant runs
  do not exercise them.
- 64 of 14,574 registers' next states in the RTL check rest on 64 random
  runs of 20,000 cycles rather than a proof (the CRC registers of the ACK
  receiver among them). The ECO netlist's own equivalence run proved all.
