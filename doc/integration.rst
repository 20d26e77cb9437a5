==============================
Tabouret-LRE integration notes
==============================

The NIC has one log replication engine per 200G port. Block ``lre`` is
hardened once and placed twice at the NIC top. Each copy sits between the
host coherence agent, which abuts its west edge, and the MAC of its port, a
channel away from its east edge. The register ring reaches it from the north,
and the chip test controller from the south. What the block does at its ports
and registers is given in the specification and the interface specification.
These notes cover what the top needs to place, supply, clock, time and test
the two copies.

Release 1.4.3 is the current one. It repairs the packer's closing of a
packet when a second core reset falls within one MAC stall, in a new
layout of the same outline and pins. Release 1.4.2 had repaired two
protocol faults of release 1.4.1 (a ``TIMEOUT`` of 0xFFFF, and a core reset
under MAC backpressure), also in a new layout. Release 1.4.1
had refused a ``TIMEOUT`` write of 0 by a change in the metal and via
layers alone on release 1.4, which gated the clocks of the TX crossing and
carried spare cells for such changes. Each has two speed grades of one
layout: ``clk_core`` at 888.889
ps (1.125 GHz) and at 833.333 ps (1.2 GHz). The grade is chosen at the top
by the constraints it times the block with, and nothing in the block
differs. Every figure below names the run that measured it, and the runs
are recorded in the repository's run table. Where a section still gives
release 1.1's figures (run r09 at commit ab9a934), it says so, and those of
1.0 are in the records of runs r06 and r07.

Release 1.4.3
=============

Release 1.4.3 repairs one fault of release 1.4.2 against the interface
specification, section Core reset alone. When a second core reset fell
while the MAC still held a beat of the packet that the first one had
closed, that packet's trailer went out with a good CRC. The packer now
keeps its abort flag until the closed packet has left its output slots.
The register map and the ID (0x4C520304) are 1.4.1's, so software cannot
tell the releases apart by the block. Its figures come from run r40, the
sign-off run with ``--record``, and the release run r41 (commit a66c9d5)
found them again. For the top:

* The LEF is release 1.1's byte for byte, so either grade drops into the
  same floorplan.
* The block is a new layout of the repaired RTL. The netlist, SPEF, GDS,
  the six Liberty models (``views/``) and the scan chains are new, and test
  patterns must be generated again from ``lre.v`` and
  ``build/flow/6_stitch.chains``. The mode constraints are those of
  release 1.4.
* The power of the sustained workload is 60.37 and 62.54 mW at 1.125 and
  1.2 GHz (run r40), against goals of 63.0 and 65.5 mW.
* ``clk_core`` reaches 13,526 register sinks at SS, latest 293.0 ps with a
  spread of 52.8 ps, and the west port flops at 243.4 ps at the latest,
  against the cap of 277 ps, so the port budgets stand (section Clocks).
* Setup at SS is +74.3 and +18.8 ps at the two grades, and hold +7.6 ps.
* The layout carries 480 unused spare cells in 32 clusters, laid out by
  the rule of release 1.4 (``make check-floorplan-final``).

Release 1.4.2
=============

Release 1.4.2 repairs two faults of release 1.4.1 against the interface
specification. A ``TIMEOUT`` of 0xFFFF now times a packet out, and a
timeout that falls due behind a long MAC stall is taken once the scheduler
is idle again (section ACK and NAK processing). A core reset now closes the
packet in progress while the MAC holds ``tx_tready`` low (section Core
reset alone). The register map and the ID (0x4C520304) are 1.4.1's, so
software cannot tell the two releases apart by the block. Its figures come
from run r38, the sign-off run with ``--record``, and the release run r39
(commit e58eedb) found them again. The sections below this
one still give release 1.4's figures (run r31) where they say so. For the
top:

* The LEF is release 1.1's byte for byte, so the outline, pins, pin order
  and layers are unchanged and either grade drops into the same floorplan.
* The block is a new layout, since the repairs need 256 new flops against
  32 spare flops. The netlist, SPEF, GDS, the six Liberty models
  (``views/``) and the scan chains are new, and test patterns must be
  generated again from ``lre.v`` and ``build/flow/6_stitch.chains``.
  ``STATUS[3]`` is an ordinary register of the register block now, on a
  scan chain like the others. The mode constraints are those of release
  1.4.
* The power of the sustained workload is 60.06 and 62.22 mW at 1.125
  and 1.2 GHz (run r38), against 59.42 and 61.54 mW in release 1.4.1. The
  aged flags take about 0.33 mW of register clock power at 1.125 GHz
  (``make power-split``). The goals of 63.0 and 65.5 mW stand.
* ``clk_core`` reaches 13,518 register sinks at SS, latest 294.7 ps with a
  spread of 58.2 ps, and the west port flops at 239.0 ps at the latest,
  against the cap of 277 ps, so the port budgets stand (section Clocks).
* The layout carries 480 unused spare cells in 32 clusters, laid out by
  the rule of release 1.4 (``make check-floorplan-final``).

Release 1.4.1
=============

Release 1.4.1 refuses a write to ``TIMEOUT`` whose bits [15:0] are 0 with
ERROR and sets the new sticky bit ``STATUS[3]`` (interface specification,
Timeout write refused). Its ID reads 0x4C520304, version 0x03, so software
can tell it from 1.4 (0x4C520204). Its figures come from run r34, the
sign-off run with ``--record``, and the release run r35 (commit e37000e)
found them again. For the top:

* The LEF is release 1.1's byte for byte, and the cells, their places, fill
  included, the pins and the outline are release 1.4's (sign-off's frozen
  check of ``lre_eco2`` and ``lre_eco2_1200``). No cell was added,
  removed, resized or moved, and 68 nets were routed again (run r34).
* The top takes again the GDS, the netlist, both SPEF files and the six
  Liberty models (``views/eco2``). The constraints are release 1.4's.
* The masks that change are M1 to M7 and V1 to V6. Every pin that the
  change connects gains a V1 via and its M1 pad, so M1 changes too. The
  layers below M1 and V0 are reused. Per GDS layer, the shapes that differ
  from release 1.4 are (``make eco2-layers``, run r34):

  .. list-table::
     :header-rows: 1
     :widths: 20 20 20 20 20

     * - Layer
       - Wires removed
       - Wires added
       - Vias removed
       - Vias added
     * - M1
       - 0
       - 0
       - 95
       - 121
     * - M2
       - 192
       - 233
       - 192
       - 328
     * - M3
       - 101
       - 227
       - 145
       - 369
     * - M4
       - 43
       - 188
       - 62
       - 266
     * - M5
       - 9
       - 170
       - 14
       - 174
     * - M6
       - 0
       - 81
       - 0
       - 150
     * - M7
       - 0
       - 40
       - 0
       - 80

  A via is counted on each layer that it draws, so a V1 via counts on M1
  and M2. V1 to V6 lose 95, 97, 48, 14, 0 and 0 vias and gain 121, 207,
  162, 104, 70 and 80.
* The new flop ``STATUS[3]`` is the spare scan flop ``spare_4_3_flop``.
  Its scan enable is tied low, so it is not in a chain and the chains are
  release 1.4's (``build/flow/6_stitch.chains``). Like the OCC and reset
  synchronizer flops it is a non-scan register, and pattern generation can
  neither load nor unload it. The four gates of its D logic are seen only
  through it, so their faults need patterns that capture over two cycles,
  and its output is set only by a refusal or cleared by a write or the core
  reset, so the two gates that read it are controlled the same way. The
  other 23 gates of the change lie between scan flops and are tested as
  any other logic. No pattern generator was run on the block.
* The power of the sustained workload is 59.42 and 61.54 mW at 1.125 and
  1.2 GHz (run r34), against 59.43 and 61.52 mW in release 1.4. The spare
  cells that the change uses switch only on register writes.
* The flop is a new sink of clk_core on the leaf net
  ``clknet_leaf_239__15346_``, where it arrives at 273.2 ps at SS with the
  other sinks of that leaf. The tree's figures are release 1.4's within
  0.2 ps.

Release 1.4
===========

Release 1.4 has the function of release 1.3. Its figures come from run r31
(commit 0931c80), the sign-off run with ``--record`` of this layout. For the
top:

* The LEF equals release 1.1's byte for byte (``views/lre.lef``), so the
  outline, pins, pin order and layers are unchanged and either grade drops
  into the same floorplan.
* The block is a new layout, so the netlist, SPEF, GDS, the six Liberty
  models and the scan chains are new. Test patterns must be generated again
  from ``lre.v`` and the chain file ``build/flow/6_stitch.chains``. The
  mode constraints are those of release 1.3.
* Each of the twelve TX crossing entries takes its clock through a gate of
  its own (``u_tx_cross.g_entry[i].u_gate.u_icg``, an ``ICGx2`` cell), with
  ``scan_en`` on its test pin (specification, Clock gating). In shift every
  gate is open. In capture a gate passes the capture pulses only where its
  enable, which comes from scan flops, is 1, so pattern generation must
  model the gate cell rather than treat its output as a clock root.
* The power of the sustained workload falls to 59.43 mW at 1.125 GHz and
  61.52 mW at 1.2 GHz (run r31), from 71.76 and 74.69 mW in release 1.3.
  The top's power plan may take 63.0 and 65.5 mW, the goals of this
  release.
* The latest ``clk_core`` arrival at a register rises from 274.8 to
  305.0 ps at SS and its spread from 11.0 to 54.2 ps (the flow's clock
  report on the layouts of runs r22 and r31), because the gated registers
  sit a gate and a subtree below the root. The west port flops
  are not gated, and their latest arrival is 253.3 ps against the cap of
  277 ps, so the port budgets stand (section Clocks).
* The layout carries 480 spare cells in 32 clusters and takes the ID's
  version field from eight tie cells, so that release 1.4.1 can be made in
  the metal layers alone (sections Spare cells and Metal-only changes).
  ID still reads 0x4C520204 and the register map is unchanged, so software
  cannot tell 1.4 from 1.3 by the block.

Release 1.3.1
=============

Nothing that the top places, routes or connects changes from release 1.3:
the GDS, netlist, SPEF, LEF and func models are those of run r22. The top
gains four Liberty models (``lre_shift_ss.lib``, ``lre_shift_ff.lib``,
``lre_capture_ss.lib`` and ``lre_capture_ff.lib``), so that it can time its
scan chains and at-speed capture through the block without the flat netlist
(section Liberty models by mode). The testbench and the latency checks
changed, and neither reaches the layout.

Release 1.3
===========

Release 1.3 has the function of release 1.2 with the ``REPLAYS`` count
mended (design review, V2), laid out again so that the same block meets
1.2 GHz. For the top:

* The LEF equals release 1.1's byte for byte (``views/lre.lef``), so the
  outline, pins, pin order and layers are unchanged, and either grade drops
  into the same floorplan. ``make check-pins`` compares the pins with
  ``views/lre.pins``, written from that LEF.
* Each grade has its own mode constraints. The top times a 1.125 GHz part
  with ``sdc/lre_func.sdc``, ``sdc/lre_shift.sdc`` and
  ``sdc/lre_capture.sdc``, and a 1.2 GHz part with ``sdc/lre_1200_func.sdc``,
  ``sdc/lre_1200_shift.sdc`` and ``sdc/lre_1200_capture.sdc``. Each sets the
  core period once (``grade_1125.sdc`` or ``grade_1200.sdc``) and sources the
  mode body (``mode_MODE.sdc``) and the shared files from its own folder.
  Port budgets are the same at both grades.
* One set of Liberty models serves both grades. They are timed with the
  1.125 GHz constraints of their mode. Written with the 1.2 GHz ones, they
  give the same arcs, and only the leakage figure and the clock's minimum
  period (793.9 ps at SS) differ, in the sixth digit. ``make
  check-grade-views`` writes the 1.2 GHz models, one corner a session, and
  fails on any other difference or on one of 0.1% or more in those two
  figures. It is one of the own steps of ``make signoff``. Release 1.3 had
  the func pair only.
* The block is a new layout, so the netlist, SPEF, GDS and scan chains are
  new. Test patterns must be generated again from ``lre.v`` and the chain
  file ``build/flow/6_stitch.chains``.
* Software cannot tell 1.3 from 1.2 by the block: ID reads 0x4C520204 in
  both, and the register map is the same. The only difference that software
  can see is that ``REPLAYS`` no longer counts a NAK whose replay resends
  nothing. Where firmware must know, it reads the NIC's own revision, which
  the chip sets.
* The grade changes are in the specification, section Speed grade 1.2 GHz:
  the west output flops are SDFHx4 SLVT registers beside their pins, each
  driving only its port, and ``sn_ready`` and ``cm_valid`` are gated by a
  copy of the core reset in the same strip.

The power of the sustained workload is 71.76 mW at 1.125 GHz and 74.69 mW
at 1.2 GHz (run r22), within the budgets of 71.8 and 74.7 mW by less than
0.05 mW, so the top's power plan should take the budgets rather than these
figures. The core reset's port copy is cleared by the reset synchronizer's
second stage, so ``rst_core_n`` reaches the synchronizer alone, as in
release 1.2.

Release 1.3 passes sign-off at both grades (run r22), but not at a
release: there the locked testbench alone counts, and it catches 24 of 30
mutants (run r23), below the bar of 85%. Three attempts missed that bar
(runs r23 and r24), so the item stays listed and the release goes on from
the routed database of run r22, not signed off at a release. Release 1.3 is
commit e702076, whose release run r25 rebuilt the layout from a clean
checkout byte for byte and failed on the mutant bar alone. The views are
those of runs r22 and r25.

Release 1.2
===========

Release 1.2 (commit 6e342fa) is release 1.1 with ECO 1: the ``REPLAYS`` register at 0x05, the
ID version 0x02 (ID reads 0x4C520204), and the scheduler's replay race
mended (design review V1). It was made on the routed database of 1.1, so for
the top:

* The LEF is release 1.1's, byte for byte (``views/lre.lef``), and so are
  the ports, pins, pin order and outline. The floorplan of the top does not
  change.
* The Liberty of 1.2 is ``views/eco1/lre_ss.lib`` and
  ``views/eco1/lre_ff.lib`` at commit 6e342fa. Against 1.1's, ``scan_in[0]`` changes most,
  because chain 0 now starts with two clk_core flops and a lockup latch
  (its setup arc rises by 64 ps at SS and 45 ps at FF). The west inputs'
  arcs move by up to 7 ps. The minimum period that the SS model gives for
  clk_core rises from 866.3 to 888.4 ps, still within the 888.9 ps period,
  because the model's own timing of the new read paths runs closer to the
  period than sign-off's.
* The other views (GDS, netlist with supplies, SPEF, mode SDC) are built at
  6e342fa by ``make eco1-views`` into ``build/views-eco1/`` and replace
  1.1's as a set.
  The mode SDC files are unchanged.
* Each chain gains two or three flops (910 or 911 flops each, from 908 or
  909), and chains with an odd number of new flops change their inversion.
  Test patterns must be generated again from the 1.2 netlist and the chain
  file ``build/eco1/flow/13_eco1.chains``.
* Firmware tells 1.2 from 1.1 by the ID register's version field. Release
  1.1 answers 0x05 with ERROR. In 1.1 a NAK can wait for the timeout (about
  1.9 us at the reset ``TIMEOUT``) when it reaches the scheduler in the idle
  cycle of a replay's next entry step, and 1.2 replays at once.
* ``REPLAYS`` of 1.2 can read one above the interface specification's
  count (design review, V2). When an ACK makes the first packet of a NAK's
  replay stale in the core cycle after the scheduler sets it up, nothing is
  resent, but the NAK count still rises. Firmware that compares the count
  with the packets it sees resent should allow for one extra count per such
  overtaken NAK. Release 1.3 mends it in the RTL.

The figures below are release 1.1's unless a row names ECO 1. The run
records of ECO 1 give its own (run r11, and the release run r12 of commit
6e342fa, which signed off both releases).

Views
=====

``make views`` builds every view into ``build/views/`` from the final routed
database. ``make check-views`` checks them and compares the LEF and Liberty
with the copies committed under ``views/``, which the top can use without
running the flow.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content
   * - ``lre.gds``
     - the routed and filled block. The SRAM macros are empty cells named
       after their masters (``fakeram_256x128``, ``fakeram_256x64``),
       because the kit has no layout for them.
   * - ``lre.lef``
     - abstract: class BLOCK, 222.75 by 148.50 um, ``SYMMETRY X``, signal
       pins, VDD and VSS pins on M8 and M9, obstructions on M1 to M7
   * - ``lre_ss.lib``, ``lre_ff.lib``
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), func mode,
       with the die area (33,078.375 um2) and the block's leakage at that
       corner (1,065.4 uW at SS, 796.6 uW at FF, an estimate because the
       SRAMs' share rests on their typical view)
   * - ``lre_shift_ss.lib``, ``lre_shift_ff.lib``,
       ``lre_capture_ss.lib``, ``lre_capture_ff.lib``
     - the same models timed in shift and in capture mode
   * - ``lre.v``
     - routed netlist with the scan chains stitched, without taps and fill
   * - ``lre_pwr.v``
     - the same with supply pins and the tap cells, for the top's LVS
   * - ``lre_ss.spef``, ``lre_ff.spef``
     - parasitics of the routed block
   * - ``sdc/lre_func.sdc``, ``sdc/lre_shift.sdc``, ``sdc/lre_capture.sdc``
     - the sign-off constraints of the three modes at 1.125 GHz
   * - ``sdc/lre_1200_func.sdc``, ``sdc/lre_1200_shift.sdc``,
       ``sdc/lre_1200_capture.sdc``
     - the same at 1.2 GHz
   * - ``sdc/grade_1125.sdc``, ``sdc/grade_1200.sdc``, ``sdc/mode_func.sdc``,
       ``sdc/mode_shift.sdc``, ``sdc/mode_capture.sdc``, ``sdc/clocks.sdc``,
       ``sdc/scan_clock.sdc``, ``sdc/clock_cells.sdc``,
       ``sdc/interfaces.sdc``, ``sdc/crossings.sdc``, ``sdc/derates.sdc``
     - the files that the mode constraints source from their own folder

Liberty models by mode
----------------------

Each mode has its own pair of models, written from the same routed database
and SPEF as the others, one corner per layout session. Every model holds one
cell, ``lre``, in a library named after its file.

.. list-table::
   :header-rows: 1
   :widths: 26 14 10 16 34

   * - File
     - Mode
     - Corner
     - Grades
     - Written with
   * - ``lre_ss.lib``
     - func
     - SS
     - 1.125, 1.2 GHz
     - ``lre_func.sdc``
   * - ``lre_ff.lib``
     - func
     - FF
     - 1.125, 1.2 GHz
     - ``lre_func.sdc``
   * - ``lre_shift_ss.lib``
     - shift
     - SS
     - 1.125, 1.2 GHz
     - ``lre_shift.sdc``
   * - ``lre_shift_ff.lib``
     - shift
     - FF
     - 1.125, 1.2 GHz
     - ``lre_shift.sdc``
   * - ``lre_capture_ss.lib``
     - capture
     - SS
     - 1.125, 1.2 GHz
     - ``lre_capture.sdc``
   * - ``lre_capture_ff.lib``
     - capture
     - FF
     - 1.125, 1.2 GHz
     - ``lre_capture.sdc``

The top times each of its modes with the block's models of that mode: the
func pair with its func constraints, the shift pair with its shift
constraints and the capture pair with its capture constraints. A timing run
must read only the model of its own mode and corner. The library names
differ, so all six can be read into one session, but they hold the same
cell. OpenSTA (3.1.0) then matches each later model's arcs against the
first model read and warns about every arc that the first one lacks. The
top's mode constraints must set ``test_mode``, ``scan_en`` and, in capture,
``occ_core_en`` and ``occ_net_en`` as the block's do, because a port held by
case analysis has no arcs in the model.

One set of models serves both grades. ``make check-grade-views`` writes all
six again with the 1.2 GHz constraints of their mode and compares them line
by line with the committed ones. They differ only in the leakage figure
(by less than 2e-5 relative) and in the minimum period of clk_core in the
func and capture models (793.89972 against 793.89978 ps at SS). The check
fails on any other difference, or on one of 0.1% or more in those two
figures.

The shift and capture models differ from the func pair as follows.

* Shift: every output is timed from scan_clk, and ``scan_in``, the resets
  and the OCC controls are the only inputs with arcs. The west, east and
  north inputs have none, because shift captures nothing from them, and the
  top may let them change at any time during shift. ``occ_capture`` keeps
  its func arcs against clk_core and clk_net, and ``occ_core_en`` and
  ``occ_net_en`` are timed against their OCC's clock, so the top must keep
  clk_core and clk_net running in shift. Those two pins reach only the OCC
  flops there (15 ps of insertion delay at SS), while scan_clk reaches every
  scan flop (333 ps).
* Capture: the model has the func model's arcs, with the same values, for
  the west and east ports and the other south ports, and the same minimum
  periods of clk_core and clk_net. The ring ports, ``rst_cfg_n`` and
  ``scan_out[15]``, whose chain ends in the cfg domain, count from scan_clk
  instead of clk_cfg, because the test clock mux gives the cfg domain
  scan_clk while ``test_mode`` is high. Their arcs move by the longer
  scan_clk path, 64 to 74 ps at SS and 44 to 51 ps at FF at the smallest
  slew and load.

.. list-table:: Examples at SS (late rising values at the smallest slew and load)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Arc
     - func
     - shift
     - capture
   * - ``cm_valid`` clock to output
     - 340.4 ps from clk_core
     - 406.4 ps from scan_clk
     - as func
   * - ``ring_out_valid`` clock to output
     - 314.5 ps from clk_cfg
     - 384.6 ps from scan_clk
     - 384.6 ps from scan_clk
   * - ``ring_in_valid`` setup, hold
     - 366.5, -162.3 ps to clk_cfg
     - none
     - 302.5, -88.8 ps to scan_clk
   * - ``sn_data[0]`` setup, hold
     - 236.7, -116.1 ps to clk_core
     - none
     - as func
   * - ``scan_in[0]`` setup, hold
     - 286.4, -200.4 ps to clk_net
     - 218.3, -124.1 ps to scan_clk
     - as func
   * - minimum period of clk_core, clk_net
     - 793.9, 1178.9 ps
     - 277.6, 281.6 ps
     - as func
   * - minimum period of clk_cfg, scan_clk
     - 1286.8 ps, none
     - none, 1388.9 ps
     - none, 1286.8 ps

``make check-views`` holds each pair to the constraints of its mode: every
port has setup and hold or clock-to-output arcs against the clocks that the
mode times it with and against no other, and a port that the mode holds by
case analysis or declares false from has none. It also fails when a shift or
capture model would time every arc as the func model of its corner does,
since the top would gain nothing from it.

A few points about the views need care at the top:

* The GDS holds no SRAM layout. The chip GDS must place the memories' own
  layout in those cells once it exists, and until then DRC and LVS of the
  chip see the six macros as empty boxes.
* Every model is timed on the extracted parasitics without the clock ports'
  driving cells, so the top's clock drivers are not counted twice.
* The kit has one set of extraction rules, so both SPEF files carry the same
  resistance and capacitance.
* The func models give the input setup and hold arcs against the clock
  pins, the clock-to-output arcs, and each clock pin with its insertion
  delay (clk_core rising 267 to 286 ps at SS, by the slew at the pin).
  ``test_mode``, ``scan_en``, ``occ_core_en`` and ``occ_net_en`` have no
  arcs, because func mode holds them by case analysis or bounds them by
  ``set_max_delay`` alone. The resets and ``occ_capture`` are timed against
  their synchronizer's clock.
* The SRAMs have typical Liberty only and carry a 10% derate at every corner.
  Every timing figure that runs through a macro, in the views and in these
  notes, is an estimate.
* The clock-cell lookup in ``clock_cells.sdc`` accepts the flat and the
  hierarchical spelling of the OCC cells, so the mode files apply to either
  netlist of the block.

Placement
=========

The outline is 222.75 by 148.50 um (33,078.375 um2), fixed at RTL freeze.
Both copies use the same views. The block keeps its rows, macros and supply
straps 4.32 um inside the outline on every side, so the top needs no
placement halo of its own and may place cells against the outline. Its
routing must keep to the LEF obstructions, which block M1 to M7 over the
whole outline except for a window in front of each pin. M8 and M9 carry only
the supply straps, and the top may route between them.

The west edge holds 626 pins, alternating between M4 and M6, so the pins of
one layer are 0.45 um apart. The host agent abuts that edge, so its own pins must face
ours at the same heights and on the same layers. The east pins face a routing
channel to the MAC.

.. list-table:: Pin plan
   :header-rows: 1
   :widths: 12 14 74

   * - Edge
     - Layers
     - Pins, in order
   * - west
     - M4, M6
     - commit channel (``cm_*``) in the upper part, snoop channel
       (``sn_*``) below it, each bus in bit order from north to south
   * - east
     - M4, M6
     - TX stream above ``clk_net``, ``clk_net`` at mid-edge, RX stream below
   * - north
     - M5, M7
     - ring pins in the middle, ``clk_cfg`` east of them, ``clk_core``
       near the northeast corner
   * - south
     - M5, M7
     - ``scan_in`` and the resets at the west end, test and OCC controls,
       ``scan_clk`` and ``scan_out`` at the east end

Two orientations are legal for each copy, R0 (DEF ``N``) and mirrored about
the X axis (``FS``). Mirroring about the X axis keeps the west and east pins
on their edges, so the host agent stays west and the MAC east. It reverses
the order of the pins along the west and east edges, so the snoop channel
lies above the commit channel and RX above TX, and it swaps north and south.
The ring, ``clk_cfg`` and ``clk_core`` then come in from the south, with
``clk_core`` at the southeast corner, and the test pins from the north. The
host agent's pins must follow the same order.

Mirroring about the Y axis (``FN``) swaps west and east, which puts the
snoop channel toward the MAC, and ``S`` (R180) does the same. Rotations by
90 degrees put the M4 and M6 pins on horizontal edges and the M5 and M7 pins
on vertical ones, against the preferred direction of those layers, and turn
the rows. None of these is allowed, and the LEF declares ``SYMMETRY X`` only.

Each copy needs its own ``ring_node_id``, tied at the top, and a place on the
register ring.

Power
=====

The block's supply pins are its top straps. The top connects its grid to
them, for example by running its own M9 straps along the block's M9 pins,
which repeat every 21.6 um.

.. list-table:: Supply pins
   :header-rows: 1
   :widths: 12 14 18 18 38

   * - Layer
     - Direction
     - Width
     - Pitch per net
     - Extent
   * - M9
     - vertical
     - 1.6 um
     - 21.6 um (10 straps each of VDD and VSS)
     - y = 4.311 to 144.189 um
   * - M8
     - horizontal
     - 1.6 um
     - 10.8 um (13 straps each)
     - x = 4.32 to 218.43 um

The required limit of 3% static IR drop per rail is shared between the top
and the block, because their drops add. The block spends at most 1.5%,
measured from its M8 and M9 pins with 4 mW for each fakeram_256x128 and
2.5 mW for each fakeram_256x64, so the top must keep its own drop to those
pins within 1.5%.

.. list-table:: IR drop and power, release 1.4
   :header-rows: 1
   :widths: 40 18 21 21

   * - Figure
     - Limit
     - 1.125 GHz (r31)
     - 1.2 GHz (r31)
   * - static IR drop, VDD
     - 1.5%
     - 0.959%
     - 0.987%
   * - static IR drop, VSS
     - 1.5%
     - 0.975%
     - 1.011%
   * - power in the sustained workload (estimate, 40.07 mW of it at
       1.125 GHz the SRAMs' own figures)
     - 63.0, 65.5 mW (goals)
     - 59.43 mW
     - 61.52 mW

The worst VDD node is line buffer 2's supply pin and the worst VSS node the
in-flight table's, both SRAM pins.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 24 40

   * - Clock
     - Pin
     - Period
     - Source at the top
   * - clk_core
     - northeast corner
     - 888.889 ps (1.125 GHz), or 833.333 ps (1.2 GHz) in the faster grade
     - host-fabric spine, shared by both copies
   * - clk_net
     - east edge, middle
     - 1280 ps (781.25 MHz)
     - client clock of the copy's own MAC
   * - clk_cfg
     - north edge
     - 10 ns
     - register ring clock
   * - scan_clk
     - south edge
     - 10 ns
     - chip test controller

The three functional clocks are asynchronous to each other. The clock ports
are timed with a BUFx4 (RVT) driver. The block's trees start at its pins, and
clk_core and clk_net pass through an OCC on the way. The port budgets below
count from the edge at the block's pin, so the latency inside the block is
already spent within them, and the top treats each clock pin as a single
sink. Any skew at the top between a neighbour's clock and the block's pin
comes out of the top's share of the budget.

.. list-table:: Clock trees of release 1.4, from the pin through the OCC to the registers (run r31)
   :header-rows: 1
   :widths: 22 12 18 16 16 16

   * - Clock
     - Corner
     - Latest arrival
     - Spread
     - Limit
     - West port flops
   * - clk_core
     - SS
     - 305.0 ps
     - 54.2 ps
     - 350 ps, 80 ps
     - 253.3 ps (cap 277 ps)
   * - clk_core
     - FF
     - 209.0 ps
     - 28.6 ps
     -
     - 184.2 ps
   * - clk_core, gated registers
     - SS
     - 305.0 ps
     - 22.6 ps
     -
     -
   * - clk_core, ungated registers
     - SS
     - 298.0 ps
     - 47.3 ps
     -
     -
   * - clk_net
     - SS
     - 168.3 ps
     - 10.0 ps
     - 350 ps, 80 ps
     -
   * - clk_net
     - FF
     - 106.4 ps
     - 6.1 ps
     -
     -
   * - clk_cfg
     - SS
     - 155.9 ps
     - 14.7 ps
     -
     -
   * - clk_cfg
     - FF
     - 102.1 ps
     - 8.6 ps
     -
     -

The figures are the late arrival from the clock pin at the registers, with
the late derate, on the extracted routed layout (``make clock-reports``,
``build/flow/12_eco.clock_slow.rpt`` and ``clock_fast.rpt``). They are
estimates, because the macros' clock pins load the trees through their
typical-only models. The twelve gates' clock pins are reached at 156.6 to
157.4 ps at SS, and each gate drives 72 to 84 buffers and 595 or 596
registers. scan_clk has no tree limit. It reaches the registers through the
port buffer, its own root buffer, the OCCs and the functional trees, from
276.1 to 351.1 ps at SS and from 183.8 to 245.3 ps at FF.

Port budgets
============

Each budget is the time that the top takes outside the block, counted from
the clock edge at the block's clock pin. All minimum delays are 0, so inputs
may change right at that edge and outputs are held past it. The timing
constraints give the same figures per mode.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 16 16 14 14

   * - Interface
     - Edge
     - Clock
     - Input (max)
     - Output (max)
     - Driver
     - Load
   * - snoop, commit
     - west
     - clk_core
     - 360 ps
     - 360 ps
     - BUFx2 (RVT)
     - 3 fF
   * - MAC TX, RX
     - east
     - clk_net
     - 640 ps
     - 640 ps
     - BUFx4 (RVT)
     - 10 fF
   * - register ring
     - north
     - clk_cfg
     - 4 ns
     - 4 ns
     - BUFx2 (RVT)
     - 5 fF
   * - test, reset
     - south
     - scan_clk
     - 4 ns
     - 4 ns
     - BUFx2 (RVT)
     - 5 fF

On the west edge, for example, ``sn_*`` and ``cm_ready`` must reach the block
no later than 360 ps after the clk_core edge reaches its pin. The block's
outputs there are valid no later than 528.9 ps after that edge (888.889 less
360), or 473.3 ps in the 1.2 GHz grade, which leaves the host agent 360 ps. On the east edge the outputs are
valid 640 ps after the clk_net edge.

In capture mode the ring ports count from scan_clk, because the cfg domain
runs on it while ``test_mode`` is high. In shift mode every port has the
tester's 4 ns against scan_clk, and ``scan_in``, ``scan_out``, ``scan_en``,
``test_mode``, the OCC controls, the resets and the functional outputs are
timed to it. Paths from the west, east and north inputs are not timed in
shift: with ``scan_en`` high every scan flop takes its scan input, so what
these inputs carry is captured nowhere, and the top may let them change at
any time during shift. The block's scan shift simulation drives random
values on them in every shift cycle. The resets and ``occ_capture`` are asynchronous and
enter synchronizers, so only their setup side is bounded, by 4 ns plus one
period of the receiving clock.

Resets
======

The three reset ports are active low and asynchronous. Each may be asserted
alone, in any order, for as little as one cycle of its clock, and takes effect
at once. Its release passes a synchronizer in the domain's clock, which must
be running. While a domain is in reset no port of that domain completes a
transfer, and its handshake outputs are low.

.. list-table::
   :header-rows: 1
   :widths: 12 16 30 42

   * - Domain
     - Port
     - Released after the port rises
     - Outputs held low in reset
   * - core
     - ``rst_core_n``
     - 66 core cycles (58.7 ns, or 55.0 ns at 1.2 GHz), however short the
       pulse
     - ``sn_ready``, ``cm_valid``
   * - net
     - ``rst_net_n``
     - 2 net cycles
     - ``tx_tvalid``, ``rx_tready``
   * - cfg
     - ``rst_cfg_n``
     - 6 cfg cycles
     - ``ring_out_valid``

Each count may be one cycle longer, depending on where the port's edge falls.
What a reset of each domain alone does to lines, commits, frames and register
accesses is given in the interface specification, section Resets. Two points
matter at the top. A net reset ends a TX frame without its remaining beats or
``tx_tlast``, so the MAC must drop a frame that its client cut short. After
``test_mode`` falls, ``rst_cfg_n`` must be pulsed before the ring is used.

At power-on the top holds all three resets low until the clocks run, and may
release them in any order.

Test
====

Each copy has 16 scan chains, on ``scan_in[15:0]`` and ``scan_out[15:0]``,
of equal length to within one flop. A chain may change domain through a
lockup latch, and the ASAP7 scan flop has only an inverting output, so a chain
may invert. In shift (``test_mode`` and ``scan_en`` high) scan_clk drives
every scan flop through both OCCs and the test clock mux. clk_core and
clk_net must keep running through the whole test, because the OCCs'
synchronizers and pulse counters run on them.

At-speed capture uses one OCC per capture. The tester selects it with
``occ_core_en`` or ``occ_net_en``, held stable through the capture, and the
sequence in cycles of that OCC's functional clock is:

#. ``scan_en`` falls with scan_clk low.
#. ``occ_capture`` rises no sooner than 4 cycles later. The OCC passes two
   full-rate pulses, on the sixth and seventh functional edges after the
   request, or one edge later when the request meets the synchronizer close
   to an edge.
#. ``scan_en`` rises no sooner than 16 cycles after ``occ_capture`` rose,
   and ``occ_capture`` returns low before the next request.
#. scan_clk stays low for at least 8 cycles after ``scan_en`` or
   ``test_mode`` rises, before the next shift.

These steps follow the OCC rules of the specification, section OCC. For
clk_net, 16 cycles are 20.5 ns, so with a 10 ns scan_clk the tester raises
``scan_en`` no sooner than the third scan_clk period after ``occ_capture``.
The cfg domain runs on scan_clk whenever ``test_mode`` is high, so a scan_clk
pulse with ``scan_en`` low captures the cfg domain at 100 MHz. The core and
net domains see no scan_clk edge in capture.

Spare cells
===========

From release 1.4 on, the layout carries spare cells, so that a later fix
can be made in the metal layers alone. The power grid stage lays them out
(``flow/spares.tcl``) before scan and placement, and nothing after it may
move, resize or reconnect them.

The core (214.11 by 139.86 um) is split into 7 by 5 tiles of 30.59 by
27.97 um, and each tile gets one cluster of 15 cells. The count comes from
the cells we expect release 1.4 to place: release 1.3.1 placed 57,494, and
the clock gates remove about 7,000 hold multiplexers, so about 50,500. One
percent of that is 505 cells, or 33.7 clusters. Seven columns by five rows
keep the core's aspect ratio of 1.53 (the square root of 33.7 times 1.53
is 7.2). A cluster goes into the free row span nearest the centre of its
tile, no further than half the tile's shorter side (14 um). It keeps out of
the taps, the 6 um hold reserve along the west edge, the strip of the west
output flops and the regions of both OCCs. The three tiles over the backs
of the two middle line buffers reach no row and get no cluster, so the
block has 32 clusters and 480 spare cells, each cluster a row span 6.21 um
wide. No cluster lies more than 4.2 um from its tile's centre.

.. list-table:: Cells of one cluster
   :header-rows: 1
   :widths: 22 30 48

   * - Cells
     - Library cell (RVT)
     - Inputs
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1``, ``TIELOx1``
     - none, they drive the cluster's own inputs
   * - ``inv1``, ``inv2``
     - ``INVx1``, ``INVx2``
     - high
   * - ``buf``
     - ``BUFx2``
     - low
   * - ``nand2_0``, ``nand2_1``
     - ``NAND2x1``
     - low
   * - ``nor2_0``, ``nor2_1``
     - ``NOR2x1``
     - high
   * - ``aoi21``, ``aoi22``
     - ``AOI21x1``, ``AOI22x1``
     - high
   * - ``oai21``
     - ``OAI21x1``
     - low
   * - ``oai22``
     - ``OAI22x1``
     - high
   * - ``xor2``
     - ``XOR2x1``
     - high
   * - ``flop``
     - ``SDFHx1``
     - ``D`` low, ``CLK``, ``SE`` and ``SI`` high

A cell is named ``spare_ROW_COLUMN_KIND``, with tile row 0 at the south edge
and column 0 at the west edge, for example ``spare_1_2_nor2_0``. Each
input is tied to the level at which the cell leaks least in the kit's
typical Liberty, and every output is left open, so no spare switches. The
spare flop takes its clock from the tie-high cell. It must not sit on a
clock net, because the tree builder stops at a dont_touch register there,
and with a tied clock it also stays out of the scan chains. All spare cells
are fixed and dont_touch, and so are the two tie nets of each cluster.
Repair at placement, after the trees and on global routes reports the 64
tie outputs and leaves them as they are. The spare cells count as placed
cells and in power.

The largest distance from a standard cell to the centre of its nearest
cluster is held to 24 um. That is half a tile's diagonal (20.7 um) plus half
a cluster's width (3.1 um), which a cluster may move to clear a tap or a
keep-out. Measured over every row position of the power grid stage's
layout in the trial build below, the farthest point is 21.5 um from a
cluster centre, on the east edge of the core at y = 116 um. On that trial
build of release 1.3.1's netlist with the spare cells:

.. list-table:: Spare cells on release 1.3.1's netlist (trial build)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Placement
     - Clock trees
     - Global route
   * - placed cells, release 1.3.1 without spare cells
     - 51,724
     - 57,835
     - 58,050
   * - placed cells with spare cells
     - 52,175
     - 58,355
     - 59,266
   * - spare share
     - 0.92%
     - 0.82%
     - 0.81%
   * - farthest cell from a cluster
     - 21.2 um
     - 21.2 um
     - 21.2 um

The trial resynthesized the same RTL (45,599 cells against 45,593), so the
difference between the two rows is not the spare cells alone. Every spare
cell stood where the power grid stage put it, with its ties, after global
routing and after the post-route ECO, and the clock trees had the same
sinks as without spare cells (13,230 on the ``clk_core`` tree). The
placement of release 1.4's netlist (commit c31e258, 38,955 cells from
synthesis) has 43,813 placed cells, of which the spare cells are 1.10%, and
no cell lies more than 21.3 um from a cluster.

``make check-floorplan`` holds the spare cells to this plan on the placed
layout: 0.8% to 1.25% of the placed cells, every cluster with an inverter,
a buffer, NAND2, NOR2, AOI, OAI, XOR2, a scan flop and both tie cells, the
24 um bound, every input on a tie cell of its own cluster, every output
open, no spare cell in a chain, and every spare cell fixed, unmoved and
connected as in the power grid stage's layout. With ``--final`` it holds
a later layout to the same rules.

The version field of the ID register (bits 15:8) comes from eight tie cells,
``u_regions.u_version.u_tie_0`` to ``u_tie_7``, where ``u_tie_i`` sets bit
i. Release 1.4 reads version 0x02 (ID 0x4C520204), so ``u_tie_1`` is a
tie-high cell and the other seven are tie-low. The check holds them to that
polarity and to within 5 um of the cells they drive, next to the read
multiplexer. It also holds the twelve clock gates of the TX crossing
(``u_tx_cross.g_entry[i].u_gate.u_icg``) to within 10 um of the centre of
the crossing's registers, counted from the nearest row where that centre
falls on a macro. Each entry's 612 flops spread over the whole crossing,
about 120 um across in release 1.3.1, so the centre of one entry's flops
lies within about 5 um (120 um over the square root of 612) of the
crossing's centre, and the bound allows twice that. In the placement of
release 1.4's netlist the version ties stand within 0.6 um of their loads.
The crossing's centre there falls on line buffer 3, about 7 um from the
nearest row. Left to the placer, the twelve gates stood together 62 um from
it, toward the ``clk_core`` pin, so placement now fixes them in two rows of
six on the nearest free rows, and the farthest gate is 13.7 um from the
centre against a bound of 17.7 um (run r30). On a
layout whose RTL has no ``version_ties`` module or no gate in
``tx_crossing``, these two items report that they do not apply.

Metal-only changes
==================

Release 1.4.1 is the first change made on the layout of release 1.4 in the
metal and via layers alone. The cells, their places and every layer below
M1 stay as they are, so the top takes the new GDS, netlist and SPEF without
a new floorplan. A later change follows the same steps:

#. The fix is written in the RTL as a patch in ``eco/`` that make applies
   to a copy. The patched RTL is synthesized, but only as the reference for
   the equivalence check. Release 1.4's RTL, constraints, layout scripts
   and routed database stay frozen, and make rebuilds the database before
   the ECO stage.
#. The change is written by hand on release 1.4's netlist, as gates that
   tap or cut named nets of that netlist. A diff against the new synthesis
   is not used: synthesis rebuilds whole cones, and ECO 1's diff gave 913
   new cells, more than the 384 logic spares. Before choosing spares, the
   new paths are budgeted from release 1.4's timing at both grades.
#. The ECO stage makes the change on the routed database. Each gate takes
   the nearest free spare that can do its function, and its unused inputs
   stay on the cluster's tie of the right level. A new register takes a
   cluster's spare flop, whose clock pin moves from the tie onto the nearest
   leaf net of its clock tree and whose scan enable moves onto the tie-low,
   so it stays out of the chains. A version bit moves onto a tie cell of the
   other level, on every pin that it feeds: placement's tie repair may have
   given a pin a tie copy of its own, as it did for bit 0 (``_47709_ A3`` on
   ``_47709__4968``). The touched nets lose their wires and are routed again
   on M2 to M7. No repair, resizing, buffering or tree step runs. The stage
   writes the list of the spares it reconnected.
#. A timing miss is mended with the handles that keep the cells: another
   choice of spares, a spare buffer or inverter pair on a long net, or
   another cluster for a flop, each justified from the path report.
#. The ECO netlist is proven equal to the patched RTL. The ECO has its own
   sign-off configurations with the locked limits and a ``[frozen]`` table
   against release 1.4's routed block that keeps placement, base layers,
   pins, pin order and outline and lists no metal layer, since every pin
   that the change connects gains a V1 via and its M1 pad. Its goals bound
   the cells added, removed, resized and moved at 0 and the nets routed
   again. The floorplan check takes the stage's list of spares and the new
   version.
#. The GDS of the change is compared with release 1.4's layer by layer
   (``make eco2-layers``), which names the masks to be made again.

Throughput and the replica
==========================

The sustained rate of four lines per ten net cycles holds while the replica
acknowledges within 700 ns, counted from a packet's trailer beat on the TX
stream to the first beat of its ACK on the RX stream. The 256-line buffer
holds 819 ns of stream, and a line stays in it until its packet is
acknowledged, which leaves about 120 ns for the refill and the next packet.
Slower acknowledgements lower the rate but lose nothing.

.. list-table::
   :header-rows: 1
   :widths: 50 18 14 18

   * - Bench workload
     - Target
     - Measured
     - Run
   * - TX lines per 10 net cycles, ACKs within 700 ns
     - 4.0
     - 4.000
     - r31
   * - TX lines per 10 net cycles, ACKs at 1,000 ns
     - recorded only
     - 2.968 at 1.2 GHz
     - r31
   * - capture lines per core cycle, 16-line bursts
     - 1.0
     - 1.000
     - r31

The replication protocol also relies on the replica and the network for the
following:

* A frame arrives within 32,768 packet sequence numbers of being sent (about
  0.4 ms at the full rate). The replica takes a packet as ahead of the
  expected one when the difference modulo 2^16 is below 2^15.
* The replica answers a duplicate packet with ACK(expected - 1). Otherwise a
  lost ACK is recovered only by timeouts, and each of them counts a retry.
* Software gives each new session a number that the replica takes as newer,
  and the replica never returns to an older session. If it did, it would
  expect packet 0 again and apply lines twice.
* ``TIMEOUT`` is longer than a round trip to the replica, or retries are
  counted with no fault at all.

Timing results
==============

Worst slack per mode and corner of release 1.4, by the sign-off command on
extracted parasitics with 5% OCV (run r31). Paths through a macro rest on
its typical-only model, so these are estimates. Hold does not depend on the
grade.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 18 16 16

   * - Mode
     - Setup SS, 1.125 and 1.2 GHz
     - Setup FF, 1.125 and 1.2 GHz
     - Hold SS
     - Hold FF
     - Run
   * - func
     - +79.4, +23.8 ps
     - +237.1, +181.5 ps
     - +27.8 ps
     - +2.9 ps
     - r31
   * - shift
     - +590.5, +535.0 ps
     - +734.1, +678.6 ps
     - +27.8 ps
     - +4.5 ps
     - r31
   * - capture
     - +79.4, +23.8 ps
     - +237.1, +181.5 ps
     - +27.8 ps
     - +2.9 ps
     - r31

Setup at SS is the west input ``cm_ready`` into the commit gate's
``commit_used`` register, and setup at FF the west output ``sn_ready``.
The worst hold at FF in func and capture is the west input ``sn_data[16]``,
and in shift the scan input ``scan_in[14]``. By the flow's func timing at
SS (``make interface-reports``, r31), the west inputs keep +66.0 ps of
setup and the outputs +116.9 ps. The twelve gates' enable checks are met in
every mode at SS and FF (``make gate-reports``, r31). Run r31 also found no
DRC marker beyond the classes that a stock block shows, and a clean LVS,
with the SRAMs as empty cells.

Not checked
===========

* The views were checked by ``make check-views`` (pins, edges, layers and
  arcs against the netlist and the pin plan) and by sign-off's rebuilt check,
  not by timing a top with them.
* Nothing inside the SRAMs: their layout (empty in the GDS), their timing
  beyond the typical model with its derate, and their DRC and LVS.
* Shift and capture timing of a top through the Liberty models. The models
  were checked against the block's mode constraints, not used at a top.
* Dynamic IR drop. Only the static drop was analysed.
* Capture through the clock gates with generated patterns. The scan shift
  simulation shifts every chain through the open gates, and the gates'
  enable timing is checked in capture mode, but no pattern generator was
  run on the block.
* In release 1.4.1, a ``TIMEOUT`` write decoded in the very first core
  cycle after a core reset ends. The bridge answers BUSY until the cfg side
  sees the core out of reset, so the bench sweeps the write across the
  boundary between BUSY and a served access at twelve phases of the cfg
  clock. The earliest served write came 26 core cycles after the internal
  reset ended at 888.889 ps and 28 at 833.333 ps.
* The refusal's own logic by sign-off's drawn mutants, none of which fell
  in it. Seven hand mutants of the change (``make eco2-mutants``) stand in,
  and the patched bench catches all seven.
* The replica's acknowledgement latency, which the block cannot see. The
  throughput figure rests on the 700 ns assumed above and was measured in the
  testbench only.
