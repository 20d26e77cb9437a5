==============================
Tabouret-LRE integration notes
==============================

The NIC has one log replication engine per 200G port. Block ``lre`` is
hardened once and placed twice at the NIC top, each copy between the host
coherence agent, which abuts its west edge, and its port's MAC, a channel
away from its east edge. Its function, ports and registers are given in the
specification and the interface specification. These notes cover what the
chip team needs to place, connect, time and test the two copies.

Deliverables
============

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - View
     - Content
     - Status
   * - GDS
     - the routed block with its six macros merged in
     - not yet delivered
   * - LEF abstract
     - outline, pins, M1 to M7 obstructions, M8 and M9 supply pins
     - not yet delivered
   * - Liberty
     - one model per corner, SS (0.63 V, 100 C) and FF
     - not yet delivered
   * - netlist
     - the routed Verilog netlist with the scan chains stitched
     - not yet delivered
   * - SPEF
     - parasitics of the routed block at SS and FF
     - not yet delivered
   * - SDC
     - one per mode: func, shift and capture
     - not yet delivered

None of these views exists yet. They come from the flow's later stages
(routing, extraction and writing the views after sign-off), and the
Makefile will build each of them from a clean checkout. The macros have
typical Liberty only and carry a 10% derate at all corners, so any
timing figure in these views that runs through a macro is an estimate.

Each corner's Liberty is written separately from the func constraints
without the clock ports' driving cells, so the top's clock drivers are
not counted twice. The Liberty covers the paths from and to the ports
only, so flat timing of the top reads the block's netlist and SPEF instead.

Placement
=========

The outline is 1.5:1, width to height, and is frozen at RTL freeze. The
current estimate is 210 by 140 um. Both copies use the same views. A copy
can be placed as R0 or mirrored about the x axis (MX), which keeps the
host agent to the west and the MAC to the east but moves the ring and the
clk_core pin to the south edge and the test pins to the north. It must not
be rotated,
because the pins of the west and east edges are on horizontal layers
(M4 and M6) and those of the north and south edges on vertical layers (M5
and M7).

The block routes its signals on M1 to M7, and its abstract obstructs those
layers over the whole outline. Its supply pins are the M8 and M9 straps of
its power grid, to which the top connects its grid.

Each copy needs a distinct ``ring_node_id``, tied at the top, and a place on
the register ring.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Clock
     - Pin
     - Source at the top
   * - clk_core
     - northeast corner
     - host-fabric spine, 1.125 GHz, common to both copies
   * - clk_net
     - middle of the east edge
     - the client clock of the copy's own MAC, 781.25 MHz
   * - clk_cfg
     - north edge
     - the register ring's clock, 100 MHz
   * - scan_clk
     - south edge
     - the chip test controller, 100 MHz

The block's clock trees start at these pins. From each pin through its OCC
to the registers, clk_core and clk_net are designed for at most 350 ps of
insertion delay and 80 ps of skew at the slow corner. The top does not need to
balance anything inside the block. It must, however, count this latency
when it balances the block against its neighbours (see Port budgets).

The three reset ports are asynchronous and active low, and each may be
asserted alone, in any order and for as little as one cycle of its clock.
The clocks must run for the release to take effect. What a reset of each
domain does is given in the interface specification, section Resets. Note
that a net reset ends a TX frame without its trailer or ``tx_tlast``, so the
MAC must drop a frame that its client cut short.

Port budgets
============

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 14 22 16

   * - Interface
     - Edge
     - Clock
     - In / out
     - Driver
     - Load
   * - snoop and commit
     - west
     - clk_core
     - 360 / 360 ps
     - BUFx2 (RVT)
     - 3 fF
   * - MAC TX and RX
     - east
     - clk_net
     - 640 / 640 ps
     - BUFx4 (RVT)
     - 10 fF
   * - register ring
     - north
     - clk_cfg
     - 4 / 4 ns
     - BUFx2 (RVT)
     - 5 fF
   * - test and reset
     - south
     - scan_clk
     - 4 / 4 ns
     - BUFx2 (RVT)
     - 5 fF

Each budget counts from the clock's edge at the block's clock pin, not from
the clock at the registers, so the block's tree latency is inside it.
On the west edge, for example, the top must deliver ``sn_*`` and
``cm_ready`` no later than 360 ps after the clk_core edge reaches the
block's pin, and the block's outputs are valid no later than 528.9 ps after
that edge (888.9 less 360), leaving 360 ps to the host agent. Any skew at the
top between the host agent's clock and the block's clk_core pin comes out of
the top's 360 ps. All minimum delays are 0 ps, so the block holds its
outputs past the edge at its pin and accepts inputs that change right at
that edge. The clock ports assume a BUFx4 driver. In shift mode all ports
are held to 4 ns against scan_clk.

Test
====

Each copy has 16 scan chains on ``scan_in`` and ``scan_out``, and two OCCs
that give two full-rate pulses of clk_core or clk_net per capture. Only one
OCC is enabled per capture. The cfg domain runs on scan_clk whenever
``test_mode`` is high.

The chip test controller must keep the OCC rules of the specification,
section OCC. Counted in cycles of the functional clock of the OCC in use,
they are:

* scan_clk stays low for at least 8 cycles after any change of
  ``test_mode`` or ``scan_en`` that opens the scan path,
* ``occ_capture`` rises at least 4 cycles after ``scan_en`` falls,
* ``scan_en`` rises no sooner than 16 cycles after ``occ_capture`` rises,
* ``occ_capture`` returns low before the next request.

The first capture pulse comes on the sixth functional edge after the
request, or the seventh when the request meets the synchronizer close to an
edge. After leaving test mode the cfg domain must be reset, with
``rst_cfg_n`` low after ``test_mode`` has fallen. The test clock mux is a
single AO22 cell and can put a runt pulse on the cfg clock when
``test_mode`` changes.

IR drop
=======

The required limit of 3% static IR drop per rail is split between the top
and the block, because their drops add. The block is designed to 1.5% per
rail (10.5 mV at 0.7 V), measured from its M8 and M9 supply pins, with 4 mW
for each fakeram_256x128 and 2.5 mW for each fakeram_256x64. The top must
therefore keep its own drop to those pins within the other 1.5%.

System assumptions
==================

The replication protocol relies on the replica and the network for the
following:

* A frame arrives within 32,768 packet sequence numbers of being sent
  (about 0.4 ms at the full rate). The replica takes a packet as ahead of
  the expected one when the difference modulo 2^16 is below 2^15.
* The replica answers a duplicate packet with ACK(expected - 1). Otherwise
  a lost ACK is recovered only by timeouts, and each of them counts a retry.
* Session numbers only move forward as the replica sees them. Software gives
  each new session a number that the replica takes as newer, and the replica
  never returns to an older session. If it did, it would expect packet 0
  again and apply lines twice.
* ``TIMEOUT`` is longer than a round trip to the replica. Otherwise retries
  are counted with no fault at all.

The sustained rate of four lines per ten network cycles holds while the
replica acknowledges within 700 ns, counted from a packet's trailer beat on
the TX stream to the first beat of its ACK on the RX stream. Slower
acknowledgements lower the rate but lose nothing. With acknowledgements at
1,000 ns the testbench measured 2.959 lines per ten network cycles.
