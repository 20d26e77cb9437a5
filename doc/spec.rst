=============================
Tabouret-LRE specification
=============================

Tabouret-LRE is the log replication engine of our persistent-memory NIC. It
watches the host's writes, keeps each write that lands in a log region in an
on-chip buffer, and sends those lines to a replica over a 200G MAC. It also
holds back each region's commit-word write until the replica has acknowledged
every earlier line of that region, so software on the host sees a commit only
once its log is safe on the replica. The NIC has one engine per 200G port, and
this block is hardened once in ASAP7 and placed twice.

The block is one flat level, ``lre``, with top module ``lre``. It has no
partitions, because a flat layout of this size runs in minutes. What is seen
at the ports and registers is given in the interface specification, and how
the block is connected at the NIC top in the integration notes.

Function and throughput
=======================

A write seen on the snoop channel carries a 42-bit line address and 64 bytes
of data. The front end matches it against all log regions. A region has a
base and an exclusive limit (both line addresses) and a commit-word address.
A line inside an enabled region's range is captured into a 256-line buffer
and gets the next 16-bit sequence number of that region. A write to a
region's commit word is held in a 16-entry commit queue and goes out on the
commit channel once all lines of that region accepted before it have been
acknowledged.

The sender packs up to four buffered lines behind a 32-byte header and ends
the packet with a CRC-32 trailer beat. Lines stay in the buffer until the
replica acknowledges their packet, so a NAK or a timeout can replay them. The
ack receiver checks the CRC of each ACK or NAK frame and passes it to the core
side, where the retire unit frees lines and advances each region's count of
acknowledged lines.

The throughput targets are one line per core cycle into the buffer, in
bursts, and four lines per ten network cycles out, sustained, without MAC
backpressure. A four-line packet is ten beats (one header, two per line, one
trailer). At 781.25 MHz that is 312.5 million lines per second, or 160 Gb/s of
line data on the 200 Gb/s stream, which is one line every 3.6 core cycles.

The number of regions is the parameter ``N_REGIONS`` (4 to 16 are
accepted), and the block is built with 4, chosen from the first
synthesis, which gave 44,237 cells at four regions and 49,901 at eight.
Placed, the four-region block has 49,369 cells, the nearest to the planned
50,000. Each region costs about 1,430 cells.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 22 18 14 34

   * - Clock
     - Pin
     - Period
     - Uncertainty (setup / hold)
     - Reaches
   * - clk_core
     - northeast corner
     - 888.889 ps (1.125 GHz), or 833.333 ps (1.2 GHz) in the faster
       grade
     - 25 / 8 ps
     - front end, capture, buffer, commit gate, scheduler, retire and the
       core side of the crossings, through OCC_core
   * - clk_net
     - middle of the east edge
     - 1280 ps (781.25 MHz)
     - 40 / 8 ps
     - packer, ack receiver and the net side of the crossings, through
       OCC_net
   * - clk_cfg
     - north edge
     - 10 ns
     - 250 / 8 ps
     - ring node and the cfg side of the register bridge, through the test
       clock mux
   * - scan_clk
     - south edge
     - 10 ns
     - 250 / 8 ps
     - all scan flops in shift, the slow side of both OCCs, and the cfg
       domain whenever ``test_mode`` is high

The three functional clocks are asynchronous to each other. Every SDC creates
only these four clocks, on their ports, and no clock is generated inside the
block. The logic runs on the gated clocks ``clk_core_g`` (output of
``u_occ_core``), ``clk_net_g`` (output of ``u_occ_net``) and ``clk_cfg_g``
(output of ``u_cfg_clock_mux``, which selects scan_clk when ``test_mode`` is
high).

The block has three modes. In func mode the functional clocks run. In shift
mode scan_clk shifts 16 chains. In capture mode each OCC gives two pulses of
its functional clock per capture request. At the tester only one OCC is
enabled per capture, but both domains are timed in one capture mode because
paths between the domains are asynchronous in all modes, so this is a
superset.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Mode
     - Port settings
     - Gate outputs held at 0
     - What is timed
   * - func
     - ``test_mode`` = 0, ``scan_en`` = 0
     - scan-side gate of each OCC
     - clk_core, clk_net and clk_cfg at speed, scan_clk to the south ports
   * - shift
     - ``test_mode`` = 1, ``scan_en`` = 1
     - functional gate of each OCC
     - scan_clk through both OCCs and the test clock mux to all scan flops:
       ``scan_in`` to the chain heads, the chain links, the chain tails to
       ``scan_out``, ``scan_en``, ``test_mode``, the OCC controls, the
       resets and the functional outputs; the west, east and north inputs
       are not timed (below)
   * - capture
     - ``test_mode`` = 1, ``scan_en`` = 0, ``occ_core_en`` = 1,
       ``occ_net_en`` = 1
     - scan-side gate of each OCC
     - clk_core and clk_net at full rate through the functional gates,
       scan_clk to the cfg domain and the OCC controls

A case-analysis constant does not pass through a clock gate's latch, so each
mode's sign-off SDC sets case analysis 0 on the output pin of each gate that
is off in that mode. The flow itself times one merged SDC in which
``test_mode``, ``scan_en`` and the OCC enables are free and the two clocks at
each OCC are physically exclusive. With a mode SDC the timer sees no edge
through a gate whose enable is held constant, so the tree builder and the
repair would skip the registers behind it.

In shift mode every scan flop takes SI, so what the west, east and north
inputs carry reaches only D pins that the scan muxes do not select, and no
register captures it. The kit's scan flop has setup and hold checks on D
without a condition beside those that ask for SE low, so case analysis on
``scan_en`` leaves them in place, and they would ask for hold delay on every
functional input that no shift cycle needs: about 40 ps more at FF than the
func mode's own. The shift SDC therefore takes no check on paths from these
inputs, and the flow gives them no scan_clk budget. The tester may drive
them at the shift rate as it likes, and the ports keep their shift budget in
the SDC. The scan shift simulation backs the exception: it drives new random
values on every functional input at each edge of scan_clk, and all 16 chains
must still compare.

In capture mode the cfg domain runs on scan_clk, whose rate equals clk_cfg,
so its capture is at speed too. The core and net domains get no scan_clk
edge at all during capture, whichever OCC is enabled, because the scan-side
gate follows ``scan_en`` alone. A domain that is not enabled is therefore not
clocked, and no untimed scan_clk capture is left in it.

OCC
---

Each OCC (module ``occ``) has two clock gates whose outputs meet in one OR
cell, ``u_or``. Neither gate's test pin is used (it is tied low), and the
OCC's flops are not scanned.

The scan-side gate sits on scan_clk and is enabled by ``test_mode & scan_en``
straight from the ports. The tester changes those two only while scan_clk is
low, and the gate's latch holds while scan_clk is high, so no scan_clk edge is
clipped, lost or added. A synchronizer here would pass two more slow edges
after ``scan_en`` falls and would stay open if the tester stops scan_clk.

The functional-side gate sits on the functional clock and is enabled by the
flop ``func_en_q`` on that clock. In func mode it is 1. In test mode it is 0
except for two cycles per capture request. The rising edge of
``occ_capture`` passes a two-flop synchronizer on the functional clock, and
the gate then passes the fourth and fifth functional edges after the
synchronized edge. Counted from the request, the pulses are the sixth and
seventh functional edges, or one edge later when the request meets the
synchronizer too close to an edge. A request starts pulses only if the
OCC's enable (``occ_core_en`` or ``occ_net_en``) is 1 and the synchronized
scan-side enable is 0 in the cycle the synchronized edge arrives. This is
break-before-make on the functional side only.

The tester must keep these rules, because the functional side sees the ports
only through synchronizers:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Rule
     - Reason
   * - After any change of ``test_mode`` or ``scan_en`` that opens the
       scan-side gate, scan_clk stays low for at least 8 cycles of the
       functional clock.
     - The functional gate closes only after its enable has been
       synchronized. A scan_clk pulse before then would be ORed with
       functional pulses.
   * - ``occ_capture`` rises no earlier than 4 functional cycles after
       ``scan_en`` falls.
     - The request is looked at only once, and it is dropped if the
       synchronized ``scan_en`` is still high then. Either synchronizer
       can take its input one edge late.
   * - ``scan_en`` rises no earlier than 16 functional cycles after
       ``occ_capture`` rises.
     - The pulses end by the eighth functional edge after the request,
       and ``scan_en`` opens the scan-side gate at once.
   * - ``occ_capture`` returns low before the next request, and the OCC
       enables are stable during a capture.
     - A request is its rising edge.
   * - After ``test_mode`` falls, the cfg domain is reset (``rst_cfg_n``
       low) before the ring is used.
     - The test clock mux is a single AO22 cell. If ``test_mode`` changes
       while ``clk_cfg`` is high, ``clk_cfg_g`` can carry a runt pulse that
       leaves the cfg flops in any state.

For clk_net, 16 cycles are 20.5 ns, so with a 10 ns scan_clk the tester
raises ``scan_en`` no sooner than the third scan_clk period after it raises
``occ_capture``.

Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 18 16 12 54

   * - Unit
     - Instance
     - Domain
     - What it does
   * - snoop front end
     - ``u_frontend``
     - core
     - registers the snoop channel at the west edge and matches the line
       address against each region's range and commit-word line
   * - region table
     - ``u_regions``
     - core
     - holds the registers, runs the enable check, keeps each region's
       sequence and acknowledged counts
   * - capture
     - ``u_capture``
     - core
     - assigns slot and sequence, stages buffer and order-table writes,
       shares the buffer port with the scheduler
   * - commit gate
     - ``u_commit``
     - core
     - 16-entry queue of held commit writes
   * - scheduler
     - ``u_scheduler``
     - core
     - forms packets, writes the in-flight table, replays on NAK or timeout
   * - retire
     - ``u_retire``
     - core
     - takes ack events, frees lines, advances acknowledged counts
   * - TX crossing
     - ``u_tx_cross``
     - core to net
     - 12-entry asynchronous FIFO of lines with descriptors
   * - ack crossing
     - ``u_ack_cross``
     - net to core
     - 4-entry asynchronous FIFO of ack events
   * - register bridge
     - ``u_bridge``
     - cfg and core
     - moves one register access at a time between the ring and the region
       table
   * - packer
     - ``u_packer``
     - net
     - builds header, line beats and CRC-32 trailer
   * - ack receiver
     - ``u_ack_rx``
     - net
     - parses ACK and NAK frames and checks their CRC-32
   * - ring node
     - ``u_ring``
     - cfg
     - forwards ring frames and serves its own

The crossings use Gray-coded pointers through two-flop synchronizers
(``sync_2ff``), and a crossing is held empty while either of its sides is in
reset.

Capture
-------

A write goes from acceptance to the order table in four core cycles when
nothing contends. Each step is one register edge:

========= ==============================================================
Edge      What is registered
========= ==============================================================
E0        the snoop handshake completes, address and data enter the
          west port flops
E1        range match and commit-line match of each region
E2        region, buffer slot, region sequence and commit wait
E3        data and write controls in staging flops beside the macros
E4        buffer and order table sample the write, the written-slot
          pointer advances
========= ==============================================================

The scheduler sees a line only through the written-slot pointer, which moves
at E4. The slot is claimed at E2, and counting from the claim would let the
scheduler read an order-table entry two cycles before it is written.

The buffer is a ring of 256 slots with four pointers: claimed (E2), written
(E4), sent (the scheduler's next read, moved back by a replay) and freed (by
the retire unit). Lines are freed in the order they were captured, because
packets carry lines in buffer order and acknowledgements are cumulative.

A slot that the scheduler still has to read for a replay stays taken until
the read is done, even if an ACK has freed its line in the meantime. The
scheduler holds the first slot of the packet it is reading, and the buffer
count that drives ``sn_ready`` runs from that slot or from the freed pointer,
whichever is further back. Without the hold, a replay that waits for room in
a full TX crossing can be overtaken by the ACK of its own packet. The ACK
frees the slot, a new line claims it and writes it, and the replay then
sends the new line's data under the old packet number.

Regions and commits
-------------------

The range match and the commit-line match are separate results, and both
need the region and the engine (``CTRL.enable``) to be enabled. The lowest
region whose range holds the line captures it. The region whose commit word
lies in the line sends that 64-bit word to the commit gate. A write that
matches both is captured and also held. The region table refuses an enable
that would make two enabled ranges overlap or put two commit words of enabled
regions in one line. Without the line check, two commits in one write
would arrive together and the second would be lost.

Sequences and commit waits are assigned in one stage (E2), in arrival order.
A captured line takes its region's ``next_seq``, which then counts up. A held
commit records ``need``, the ``next_seq`` of its region at that moment, so it
waits for exactly the lines of its region accepted before it, including those
still in the pipeline. When one write is both a line and the commit of the
same region, the commit does not wait for that line.

For example, let region 2 cover lines 0x1000 up to 0x1100 (exclusive) and
have its commit word at word address 0x8800 (line 0x1100, word 0). Three
writes to lines 0x1000, 0x1001 and 0x1100 then give the first two lines
sequences 0 and 1, and the commit waits until region 2's acknowledged count
reaches 2.

Commit gate
-----------

An entry holds the region, the 64-bit commit word, ``need`` and a sticky
reached bit. Every cycle each entry compares ``acked - need`` (modulo 2^16) of
its region with 2^15 and sets its reached bit when the difference is below
it. The sticky bit keeps an entry that waits behind a stalled head from being
overtaken by a wrap of the 16-bit count. The head leaves on the commit channel
once its bit is set, and entries leave in arrival order.

The commit check fits in one core cycle: a select of the entry's region
among the acknowledged counts, the 16-bit compare and the release into the
``cm_valid`` register, which stays high until the handshake.

Scheduler, in-flight table and retire
-------------------------------------

A packet carries min(4, unsent) lines in buffer order. Its in-flight entry,
at index packet sequence modulo 256, holds these fields:

==================== ====== ==============================================
Field                Bits   Use
==================== ====== ==============================================
packet sequence      16     check field for simulation only
first slot           8      where a replay starts reading
line count           3      1 to 4
send time            17     timestamp in units of 64 core cycles
retry count          4      compared with the retry limit
line regions         16     4 bits for each of the four lines
==================== ====== ==============================================

That fills the 64-bit word. No logic reads the packet sequence.
The window already makes the index unique, so the field serves the
assertions of the scheduler and the retire unit, which compare it with the
packet that they expect at that index whenever an entry is read back. A
fault in the field therefore shows in a simulation with assertions and at
no port. At most 256 packets can be in flight, because each holds at least
one of 256 lines, so two packets in flight do not share an index. The scheduler owns the table's
port. A returning packet's entry write goes first, then the scheduler's own
entry reads, the retire unit's reads and the timeout sweep's reads.

The time base counts units of 64 core cycles in 17 bits, one more than
``TIMEOUT``, so that an age of 2^16 units is not read as 0. A timeout is
checked on the oldest packet's entry once per unit, but only while the
scheduler is idle with no replay pending, so a check can come late by any
time: a stalled MAC holds new packets and replays alike. The 17-bit age
would wrap after 2^17 units, so a sweep reads one entry per unit in a spare
port cycle and sets that entry's aged flag (256 flops) once its age reaches
2^16 units, which is past every ``TIMEOUT``. A packet has timed out when its
flag is set or its age exceeds ``TIMEOUT``, and the flag of the checked
entry is registered while the entry is read. A sweep read that has waited a
whole unit goes before the retire unit, so every entry is read within 512
units and its age is exact until the flag is set. Writing an entry clears
its flag, and a sweep read that an entry write overtakes is dropped. For
example, with ``TIMEOUT`` at 0xFFFF and the MAC stalled for 10 ms, the oldest
packet is flagged 3.7 ms after it was sent, and it is replayed as soon as the
scheduler is idle again.

The header and each ACK or NAK carry a 16-bit session number that software
writes together with the engine enable. ACKs are cumulative, NAK(n) asks for
a replay from packet n (go-back-N), and a timeout of the oldest packet replays
from it. A packet whose retry count would pass the retry limit stops the
scheduler and sets an error bit. The exact window, replay and timeout rules
are in the interface specification, section ACK and NAK processing.

On an ACK the retire unit reads the in-flight entry of each newly
acknowledged packet, advances the freed pointer by its line count, and adds
to each region's acknowledged count the number of that packet's lines in that
region. This needs no order-table read. It is correct because lines retire in
buffer order, which is their arrival order within each region.

Port sharing and the TX crossing
--------------------------------

The four buffer macros and the order table are single-port and are read
together for one slot. A capture write takes the port at E4. The scheduler
learns of it at E0 and reads in the remaining port cycles while the TX crossing
has room. Each read moves one line with its 62-bit descriptor
(region, sequence, line address) into the crossing. The first entry of a
packet also carries the packet fields (sequence, count, replay flag, session),
so the 612-bit entry lets the net side build the header without another
read.

The packer starts a packet only when all of its entries are in the crossing,
so ``tx_tvalid`` stays high from header to trailer. The crossing must keep the
stream going through a 16-line capture burst, during which capture holds the
port for 16 cycles:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Term
     - Core cycles
     - Lines
   * - stream drain during a 16-line burst
     - 16
     - 4.4
   * - refill loop: read pointer into the core domain (3), port wait and
       macro read (2), crossing write (1), write pointer into the net domain
       (3 net cycles, 4.3)
     - 10.3
     - 2.9
   * - one whole packet held for the start rule
     -
     - 4
   * - total, rounded up
     -
     - 11.3, so 12

In a longer burst, when the crossing falls below eight entries, the front end
lowers ``sn_ready`` for one cycle. No write is then accepted in that cycle, so
the port is free four cycles later and the scheduler refills the crossing
before it runs dry. Eight is one packet plus the refill loop.

The buffer covers 256 lines, or 819 ns of stream. The sustained rate holds as
long as the replica's acknowledgement returns within 700 ns, which leaves
about 120 ns for the refill loop and the start of the next packet.

Packer and ack receiver
-----------------------

The packer reads the descriptors and packet fields of the first four
available entries from the crossing, sends the header beat, two beats per
line and a trailer beat with the CRC-32 in its low four bytes. The CRC is
computed 32 bytes per net cycle over the header and line beats.

Each beat passes a prepare register and two output slots, and the slot
being read is on the bus. A core reset reaches the packer through
``sync_2ff``, 2 to 4 net cycles after ``rst_core_n`` falls, and may have
ended again (66 core cycles, about 46 net cycles) before a stalled MAC takes
another beat. So the packer acts on it in the first cycle in which it sees
it, whether or not the slots can move, and keeps a sticky abort flag until
the closed packet's last beat has left the output slots and the core is up
again:

* the beat on the bus stays as it is
* a trailer in the other slot is inverted, and a prepared header behind it
  is dropped
* behind a trailer on the bus, a queued header and a prepared beat are
  dropped
* a prepared line beat of the packet on the wire becomes its trailer, which
  is pushed at once where a slot is free (the prepare register is empty only
  between packets)
* a prepared header of a packet that has not reached the bus is dropped

A trailer formed while the flag stands carries the inverted CRC. Nothing
starts while it stands, and the crossing has been emptied by then. The
packer closes only while the flag is clear, so a second core reset during
the same MAC stall finds the closed packet's beats, with its trailer already
inverted, and leaves them as they are. For example, with the last line beat
of a one-line packet held, the first reset inverts the queued trailer, the
core leaves reset about 46 net cycles later, and a second reset 60 net
cycles after that changes nothing. The trailer then goes out inverted when
the MAC takes it.

With the MAC holding a beat as ``rst_core_n`` falls, the inverted trailer is taken by
the third net cycle with ``tx_tready`` high after the fall, and a trailer
that was already on the bus by the first (the bench's resets run, 31
cases). With a second reset in the same stall the inverted trailer is taken
by the third as well (110 rounds of the same run).

The ack receiver takes two-beat frames on the 64-bit RX stream, checks their
CRC-32 and pushes events (kind, session, packet number) into the ack
crossing. It does not hold the stream back. When the ack crossing is full the
event is dropped. A dropped ACK is covered by the next one, since ACKs are
cumulative, and a dropped NAK by the timeout.

Register bridge and ring node
-----------------------------

The ring node sits on a 16-bit ring with a valid bit. It forwards all frames
that are not a request for its node id and serves those requests, one at
a time. The cfg side of the bridge holds a request toggle, address, write
flag and write data, which stay stable while a request is pending. The core
side holds an acknowledge toggle, read data and status. Both toggles cross
through ``sync_2ff`` without reset.

On the core side the bridge gives the region table a one-cycle ``reg_req``
with ``reg_write``, ``reg_addr[7:0]`` and ``reg_wdata[31:0]``, and waits for a
one-cycle ``reg_done`` with ``reg_rdata[31:0]`` and ``reg_status[1:0]``. An
enable of a region takes one core cycle per region for the overlap and
commit-line check, so ``reg_done`` can come up to ``N_REGIONS`` cycles later.

While one side is in reset, the other side copies the synchronized toggle of
the side in reset. Both toggles are then equal when the reset ends and no
access is performed without a request. A toggle flop with a reset would
otherwise leave the pair unequal after an odd number of accesses, and the
core would repeat the last write (for example re-enable a region that a reset
had cleared). While the core is in reset the cfg side answers ring requests
with status BUSY itself.

Resets
======

Each domain has an active-low reset port. ``reset_sync`` asserts the
internal reset asynchronously and releases it after two flops on the domain's
gated clock and, where needed, a stretch counter. Ordinary logic uses
this internal ``rst_n`` as a synchronous reset, because the ASAP7 scan flop
has no reset pin. The reset synchronizer flops are not scanned.

======= ============= ========== ==========================================
Domain  Synchronizer  Stretch    Internal reset ends after the port rises
======= ============= ========== ==========================================
core    2 flops       64 cycles  66 core edges (58.7 ns, 55.0 at 1.2 GHz)
net     2 flops       none       2 net edges (2.6 ns)
cfg     2 flops       4 cycles   6 cfg edges (60 ns)
======= ============= ========== ==========================================

The counts are edges of the domain's clock from the first edge that sees the
port high, so the real delay is up to one cycle longer.

The core stretch is there for the register bridge. When the core leaves
reset, the cfg side must already have seen the core in reset and copied its
acknowledge toggle, which takes up to 30 ns (three cfg cycles). A one-cycle
pulse on ``rst_core_n`` would otherwise release the core side after about
2 ns, and the bridge would repeat its last access. With the stretch the core
stays in reset for 66 cycles (58.7 ns, or 55.0 ns at 1.2 GHz), whatever the
length of the pulse.

The cfg stretch outlasts a ring frame. If ``rst_cfg_n`` rises during a frame,
the rest of that frame (three words at most) has passed before the ring node
leaves reset, so the node does not start in the middle of a frame.

Every handshake output (``sn_ready``, ``cm_valid``, ``tx_tvalid``,
``rx_tready`` and ``ring_out_valid``) is ANDed with its domain's internal
reset, which is asserted asynchronously. A synchronous reset alone would still
let one transfer complete at the first edge after the reset asserts. Each
domain's internal reset also reaches the other two domains through
``sync_2ff`` as a peer-in-reset flag.

A reset of one domain alone is specified in the interface specification,
section Resets. In short, a core reset clears all lines, commits, registers
and the session, a net reset drops the frames on the wire and makes the core
replay from the oldest unacknowledged packet, and a cfg reset drops the ring
frame and the pending access.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 16 8 20 16 40

   * - Memory
     - Count
     - Kit cell (size)
     - Wrapper
     - Use
   * - line buffer
     - 4
     - fakeram_256x128 (16.72 by 84 um)
     - ``sram_256x128``
     - one line is the same address in all four, 128 bits each
   * - order table
     - 1
     - fakeram_256x64 (16.72 by 42 um)
     - ``sram_256x64``
     - region, region sequence and line address of each slot (62 bits)
   * - in-flight table
     - 1
     - fakeram_256x64 (16.72 by 42 um)
     - ``sram_256x64``
     - one entry per packet

The kit cells appear only inside their wrappers, as ``u_macro``. The kit
gives typical Liberty alone for these macros, so they carry a 10% derate at
every corner, and figures that depend on them are estimates. Their pins
are all on one vertical edge, on M4, they block M1 to M4 only, and their
inputs need 50 ps of hold at every corner. Since that 50 ps comes from the
typical view as well, the flow's hold repair gives it the same 10% as the
delays, a 5 ps guard band, which sign-off does not add. The IR-drop analysis takes
4 mW per fakeram_256x128 and 2.5 mW per fakeram_256x64, 21 mW in all.

Floorplan
=========

The outline is 1.5:1, width to height, at 53% utilization (standard cells and
macros over the core area). Until RTL freeze it is recomputed from each
synthesis, and it is then frozen. The first estimate is:

============================== ==========
Item                           Area
============================== ==========
standard cells (estimate)      8,500 um2
macros (4 x 1,404 + 2 x 702)   7,022 um2
core at 53%                    29,290 um2
width by height at 1.5:1       210 by 140 um
============================== ==========

Data flows from west to east, and the floorplan follows it:

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Area
     - Place
     - Contents
   * - west strip
     - x = 0 to 45 um, full height
     - snoop and commit port flops at the edge, front end, region table,
       commit gate
   * - buffer macro pairs
     - x = 47 to 160 um, flush with the south edge
     - two facing pairs of fakeram_256x128, the left macro of each pair
       mirrored, sharing a pin channel of about 20 um with the write staging
       and read capture flops
   * - north band
     - above the buffer macros, same x range
     - order table and in-flight table with their pins toward the capture
       logic and scheduler, which sit here with the retire unit
   * - east strip
     - x = 170 to 210 um, full height
     - read side of the TX crossing, packer, CRC, ack receiver, OCC_net
       beside the ``clk_net`` pin
   * - north edge
     - near the ``clk_cfg`` pin
     - ring node, cfg side of the bridge, test clock mux

The buffer macros are 84 um tall, so the north band is 56 um, enough for the
42 um tables and the logic around them. A pair is two macros and a channel,
about 53 um, and the two pairs fill the 113 um between the strips.

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - Edge
     - Ports
     - Pins
     - Layers
   * - west
     - ``sn_*``, ``cm_*``
     - 626
     - M4 and M6
   * - east
     - ``tx_*``, ``rx_*``, ``clk_net`` (middle)
     - 367
     - M4 and M6
   * - north
     - ``ring_*``, ``clk_cfg``, ``clk_core`` (east end)
     - 40
     - M5 and M7
   * - south
     - ``scan_*``, ``occ_*``, ``test_mode``, ``rst_*``, ``scan_clk``
     - 41
     - M5 and M7

Pins are placed by script from the port list, in bit order. The west edge is
the tight one. Its 313 pins per layer over 140 um are 0.45 um apart, about
nine M4 tracks or seven M6 tracks.

Signals route on M1 to M7. East-west wires cross the macros on M6 alone,
because M5 and M7 run north-south, and the 522 bus wires would take most of
M6 there. The buses are therefore split between M6 over the macros and the
north band, and the macro straps keep clear of that M6 path.

The power grid has M1 and M2 rails, M5 and M6 straps, and M8 and M9 top
straps, which are the block's supply pins. Each macro gets M5 straps across
its M4 supply stripes.

Budgets
=======

Setup is closed at SS (0.63 V, 100 C) with 5% OCV in all three modes, and
hold at SS and FF. The clock limits are 350 ps insertion from the pin through
the OCC and 80 ps skew, at the slow corner, for clk_core and clk_net alike.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Item
     - Budget
     - Derivation
   * - clk_core insertion
     - about 300 ps of 350
     - port buffer 30, OCC 80 to 95, tree branches about 130, leaf 40 to
       80 ps, in LVT and SLVT
   * - core register to register
     - about 690 ps of logic and wire
     - 888.9 less 25 uncertainty, 43 of 5% late derate, 95 clock-to-output
       of an RVT flop and about 35 setup
   * - west output
     - about 35 ps after clock-to-output
     - 888.9 less 25, less 360 outside, less 1.05 times 350 of latency
       leaves 136 ps derated, 130 ps nominal, and an RVT flop takes 95
   * - west input hold at FF
     - about 180 ps of added delay (run r09)
     - data may change at the pin's clock edge (0 ps minimum delay), while
       the capture clock reaches the registers 165 to 181 ps later at FF,
       late and derated, plus 8 ps uncertainty and the flop's hold. The
       port buffer and its wire give about 15 ps, and delay cells the rest:
       5.4 HB cells per west input on average and 7 at most, 3,010 in all.
       This is the real cost of the 0 ps minimum in func and capture; shift
       mode adds nothing to it (Clocks and modes).
   * - west interface setup in hand
     - 80 ps on inputs, 60 ps on outputs, at SS
     - the flow counts 440 ps of outside delay on the west inputs and
       420 ps on the west outputs where the budget is 360 ps, so repair
       keeps that slack; sign-off times the 360 ps budget. The outputs
       keep no more, because their registers' clock arrives about 270 ps
       after the edge at the pin at SS
   * - east output
     - about 125 ps after clock-to-output
     - 1280 less 40, less 640 outside, less 1.05 times 350 of latency
       leaves 232 ps derated, 221 ps nominal, and an RVT flop takes 95
   * - macro read
     - 240 ps clock to data (estimate)
     - 218 ps typical plus the 10% derate
   * - SLVT share
     - 28% of cells at most
     - leakage budget, spent on clock cells and west port cells first
   * - IR drop
     - 1.5% per rail (10.5 mV at 0.7 V)
     - half of the required 3%, because the NIC top's drop to the block's
       pins adds to the block's own

The west output row is why the west port flops and port buffers are LVT or
SLVT and why the tree keeps the west-edge latency under 330 ps. At 330 ps the
path gets 150 ps nominal, which holds a fast flop, a port buffer and the wire.
An RVT port buffer (BUFx2, about 38 ps) alone would not fit into 35 ps.

Input hold is repaired with delay cells, and the HB delay cells are allowed
for it. Hold repair mends only the ends that miss its margin, and the global
route and route stages first take out each delay cell that every path
through it can spare, so the block keeps no more hold delay than its checks
need: 4,094 HB cells in run r09, against 9,477 in release 1.0. The locked IR
limit stays the required 3%. The project's sign-off configuration tightens
it to 1.5%.

Clock trees
===========

Each clock port has one SLVT buffer just inside its pin. OCC_core sits
within 10 um of the ``clk_core`` pin at the northeast corner, and OCC_net
within 10 um of the ``clk_net`` pin. The OCC gates, their OR cells and the
test clock mux are SLVT, because every register's insertion delay runs
through them. The OCC flops stay on the buffered port net beside the OCC.

The tree builder then builds one tree below each OCC output, one below the
test clock mux and one on scan_clk in front of the gates. It uses LVT and
SLVT buffers and a skew bound of 40 ps, which leaves room for routing under
the skew limit.

The plan had a designed ``clk_core`` trunk along the north band, with fingers
down the west strip and between the macro pairs. It is not part of the
design. Run r05 built it on the placed block and found that it brings the
clock to the west port flops 7 to 10 ps later than the tree builder's tree,
and the routed setup slack fell from +8.2 to +4.4 ps. The tree builder's tree
reaches the west registers at its mean arrival, so the distance from the OCC
at the northeast corner costs the west edge nothing.

The SRAM clock pins are kept out of the trees, because the tree builder
would give the macros a branch of their own and clock them well ahead of
the registers around them. Once the trees are built, each macro gets a
buffer of its own beside its clock pin, fed from the net that drives the
leaf buffer of its nearest register. Hung on the leaf net itself, the 25 fF
clock pin would slow that leaf and its registers.

These are the trees of run r09 (commit ab9a934), the sign-off run of
release 1.1, measured by the project's clock tree check on the ECO layout
with extracted wires. Like all timing that rests on the macros'
typical-only models, they are estimates. Both limited trees are inside
their limits.

========= ====== ================ ==========
Clock     Corner Insertion (ps)   Skew (ps)
========= ====== ================ ==========
clk_core  SS     274.4            28.0
clk_net   SS     162.1            9.6
clk_cfg   SS     123.4            1.3
clk_core  FF     176.8            18.1
clk_net   FF     103.9            6.2
clk_cfg   FF     79.0             1.5
========= ====== ================ ==========

Clock gating
============

From release 1.4 the registers that hold their value most cycles get their
clock through a clock gate. Each gate is the ``clock_gate`` wrapper around
one ICG cell, with ``scan_en`` on its test pin. In func and capture mode a
gate follows its functional enable, and in shift mode ``scan_en`` opens
every gate, so the chains shift through gated registers as through any
other.

Only the TX crossing is gated. It holds 7,140 of clk_core's registers
(twelve entries of 612 bits, some of which synthesis ties off), and each
entry is written about once every 43 core cycles in the sustained
workload. Run r29 put 12.78 mW of release 1.3.1's 71.76 mW in these
registers and their leaf buffers, 51.8% of clk_core's register power, and
their bits toggle in 1.6% of cycles. Each entry has a gate of its own,
``u_tx_cross.g_entry[i].u_gate``, opened by a push to that entry. The gate
replaces the entry's hold multiplexers, so the entry's D pins take
``wr_entry`` directly, and a stuck-open gate would overwrite a stored line.

The enable is ``push && wr_select_q[i]``. It is a decode of registers alone
(the scheduler's write, the core-side ready flag, the level and the one-hot
write pointer), because the gate's clock pin is reached about 150 ps ahead
of the entry's registers, which are a gate and a subtree further down. The
ready flag is cleared in the first cycle of a clear, so from the second
edge of a reset every enable is known and 0, and the four-state runs see no
unknown clock.

These groups stay on the ungated clock:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Registers
     - Reason
   * - Commit gate entries and region table
     - They sit in the west strip. A gate there adds a stage in front of
       the one-cycle commit check and would raise the west port flops
       toward their 277 ps latency cap. Together with their leaves they
       take 4.26 mW (run r29), which the target does not need.
   * - West and east port registers
     - Their clock sets the interface budgets.
   * - Capture, front-end and packer data
     - They change in 8% to 21% of cycles, so a gate saves far less per
       flop than in the crossing.
   * - Synchronizers, reset synchronizers and the OCCs
     - Their clocks must run in every cycle.
   * - Groups of fewer than about 32 flops, and the SRAM clock pins
     - The gate would cost about what it saves, and the macros' pin
       latency is not derived.

The twelve gates sit together at the centre of the crossing. Bit b of
every entry shares its D and Q nets with the same bit of the other eleven
entries, so the placer puts the twelve copies of a bit side by side and
each entry spreads over the whole crossing. Each gate therefore drives a
subtree over the whole crossing (about 0.085 sinks per square micrometre
against 0.8 on the ungated clk_core net), and the tree builder clusters
each net from its own density. The scan chains walk each gate's registers
as a group before the core domain's ungated flops, so that no chain link
joins two gated subtrees.

Speed grade 1.2 GHz
===================

The NIC's faster fabric grade runs the host-fabric spine at 1.2 GHz, so the
block has a second grade with ``clk_core`` at 833.333 ps. Every other clock,
uncertainty, derate, port budget, tree limit, the SLVT share, the IR limit,
the layers, the outline and the pins are the same. One layout serves both
grades and is signed off twice, as ``lre`` at 1.125 GHz and ``lre_1200`` at
1.2 GHz. Each grade has its own mode constraints (``lre_MODE.sdc`` and
``lre_1200_MODE.sdc``), which set the core period once (``grade_1125.sdc``,
``grade_1200.sdc``) and derive the clock, the crossing bounds and the tester
bounds from it. The flow times the 1.2 GHz grade only, because it is the
harder one and hold does not depend on the period.

Budgets at 833.333 ps
---------------------

Trial r13 laid out release 1.2's function with the released flow and
floorplan at 833.333 ps, through the trees and global route. Only the west
outputs failed there. The budgets below follow from it.

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - Item
     - Budget
     - Derivation and trial figure
   * - core register to register
     - about 636 ps of logic and wire
     - 833.3 less 25 uncertainty, 41.7 of 5% late derate, 95 clock-to-output
       and about 35 setup. Worst in r13 +5.8 ps after global route (the
       region table's overlap probe). Detailed routing and extraction took
       5 to 6 ps in earlier runs
   * - west output
     - 448.3 ps from the pin edge
     - 833.3 less 25 less 360. In r13 the clock reached the output flops
       308 to 319 ps after the pin, and ``ready_q`` to ``sn_ready`` took
       189 ps (86 ps clock-to-QN of an RVT scan flop, 24 ps of a buffer on
       its output, 80 ps of reset gate and port buffer): -56.1 ps
   * - west-edge latency cap
     - 277 ps at SS from the ``clk_core`` pin to a west output flop's clock
       pin, on the nominal arrival as the insertion limit is
     - 448.3 / 1.05 for the late derate leaves 427.0 ps for clock and data
       together, and 150 ps of it go to the slowest data path that the cap
       allows (flop, reset gate, port buffer and wire, with no buffer on
       the flop output). The margin for routing comes from the data path:
       the west output flops are SDFHx4 in SLVT at the west edge (41 ps
       clock to QN at SS against 86 to 92 ps for the RVT flop), so the
       path takes about 100 ps (design review, G1)
   * - west input
     - 360 ps outside, 448.3 ps inside with latency
     - +11.9 ps in r13 at SS, before detailed routing. The cap covers the
       output flops only, so the input flops keep their clock (175 to
       186 ps at FF in r13) and their hold delay cells
   * - macro read
     - 240 ps clock to data (estimate)
     - as at 1.125 GHz. +432 ps in r13
   * - flow's west margins
     - 0 ps in and out
     - sign-off's margin on the west ports is the 360 ps budget itself.
       Release 1.1's flow margins (80 ps in, 60 ps out) are misses at
       833.3 ps that repair cannot close, and would hold it on those ports
       ahead of the core. A few ps are kept only in the post-route ECO
       (design review, S1)
   * - power, sustained workload
     - 71.8 mW at 1.125 GHz, 74.8 mW at 1.2 GHz
     - release 1.2's bound at 1.125 GHz. In r13, 61% of the power follows
       ``clk_core`` (its tree, the SRAM clock pins and its registers), and
       that part grows by 0.0667 at 1.2 GHz, which gives the second figure
       (design review, S4)

Changes for the grade
---------------------

Each change has the report that asks for it. None changes the behaviour at
the ports, the one-cycle commit check, the four-cycle path from snoop
acceptance to the order table, or the names that the bench probes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - port-only copies of ``u_frontend.ready_q`` and the commit gate's
       ``out_valid_q`` (``sn_ready_q``, ``cm_valid_q``), each driving only
       its port through the reset gate
     - r13: the flop's output drove its internal loads and the port through
       a buffer (24 ps on ``sn_ready``, -56.1 ps, and ``cm_valid``,
       -31.1 ps)
   * - the region table's overlap probe split by region group
     - r13: ``probe_q[2]`` drove 38 loads through one inverter, the worst
       core end at +5.8 ps
   * - the front end's range match looked at
     - r13: ``port_addr_q`` to ``match_range`` at +10.3 ps
   * - ``REPLAYS`` counts a replay only when a packet is resent
     - bench replays at 0.80 ns (design review, V2)
   * - ``clk_core`` root buffer beside the OCC
     - r13: the tree builder put it 100 um away, 16.5 ps of the west
       outputs' clock
   * - west-edge latency cap of 277 ps in the tree settings and the clock
       tree check
     - r13: the west output flops' clock at 308 to 319 ps
   * - the 70 west output flops, and only they, sized and given a faster
       threshold, and held at the west edge by query
     - r13: 86 ps clock-to-QN of an RVT scan flop on ``sn_ready``
   * - a short M5 strap wherever a rail runs on more than half a strap
       pitch past its last strap (five straps on this floorplan, one at
       x = 128.17 um)
     - release 1.1's worst IR node (1.140%) was a BUFx16f trunk buffer beyond
       the last M5 strap, on a rail piece fed from one end beside a line
       buffer's halo
   * - ``u_rst_core.g_port.port_reset_q``, a copy of the core reset that
       gates only ``sn_ready`` and ``cm_valid``, in the west strip; it is
       cleared by the synchronizer's second stage and takes the stretched
       reset's next state from that stage and the stretch counter, so the
       raw reset reaches the two synchronizer flops alone
     - the r13 database: the synchronizer's release reached ``sn_ready`` at
       -35.4 ps (design review, G2)
   * - the ``cm_region`` and ``cm_data`` flops reload their offered entry
       every cycle instead of holding through their own output
     - with the hold loop each of these flops drove its port and its own
       mux, so a buffer sat behind it

The scheduler is not re-pipelined, since no run asks for it. No change reads
or writes protocol state in a new way, so the pipeline model stands as it is
(design review, S6). The ``REPLAYS`` count reads the scheduler's state but
writes only the statistics counters.

Test structures
===============

The design has full scan with 16 chains of equal length to within one flop.
Scan flops are swapped in after the floorplan and the chains are stitched by
location after the first global placement, so ``scan_in`` reads nothing and
``scan_out`` is tied low in the RTL. A chain stays in one clock domain where
it can and takes a lockup latch where it changes domain. The ASAP7 scan flop
has only a QN output, so chains may invert. It also has no reset pin, which
is why the RTL uses synchronous resets everywhere except the reset
synchronizers. Power-saving clock gates take ``scan_en`` on their test pin,
while the OCC gates have theirs tied low.

Verification
============

This specification, the interface specification and a transaction-level
reference model in SystemVerilog come before the RTL of the protocol units.
Two Murphi models check the replication protocol at message level (with a
core reset and stale ACKs in the channel) and the capture, commit, port and
retire pipeline cycle by cycle. The model document describes both, what they
leave out, and what their counterexamples became.

The self-checking testbench is written from the specification and the
interface specification, independently of the RTL. It compares the ports with
the reference model. These are its planned runs:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bench run
     - What it covers
   * - workload
     - sustained traffic with 16-line capture bursts and acknowledgements at
       700 ns (must pass) and 1,000 ns (recorded), printing
       ``FIGURE tx_lines_per_10_cycles`` (at least 4.0) and
       ``FIGURE capture_lines_per_cycle`` (at least 1.0), and the activity
       for power
   * - first line
     - one line after idle, checking its header and descriptor
   * - regions
     - commit lines inside their own range and inside another region's
       range, refused enables (overlapping ranges, commit words in one
       line) and refused writes to enabled regions
   * - commits
     - release order, and ``cm_ready`` held low while more than 32,768 lines
       of another region are acknowledged
   * - acks
     - ACK and NAK inside and outside the window and session, repeated
       NAKs during a replay, timeouts and the retry limit, bad CRC frames
   * - ring
     - frames for other nodes, responses, a request while one is pending
   * - resets
     - each domain reset alone in mid-traffic, reset edges mid-cycle, the
       shortest core reset after odd and even numbers of accesses, an access
       in the first cycle after each reset ends

Short scripts of the project cover the rest: a simulation per OCC over a
whole pattern (exactly two full-rate pulses per capture, one output edge per
shift edge, no pulse narrower than half a period), a scan shift simulation
through all chains, a four-state simulation in which no control output is
unknown after reset, and the targets that the sign-off command does not
measure (utilization, insertion delay, skew, SLVT share, IR share, floorplan
and scan checks).

Replay counts
=============

``REPLAYS`` at address 0x05 shows firmware how often the link replays
packets. Bits [15:0] count the replays that an accepted NAK started and bits
[31:16] those that a timeout started. The register, its counting rule and
its outcomes are in the interface specification.

A replay is counted one core cycle after the scheduler starts to read the
lines of the first packet that it resends. The set-up of the replay's first
packet arms the count, and a new request, the net side's return, a timeout
step or the end of the replay disarm it, so a replay whose packets all turn
stale counts nothing. The scheduler keeps the kind of the last replay
request (NAK or timeout) and registers the count pulse with its kind, so that
the two 16-bit counters sit beside the register file and take no logic from
the scheduler's critical paths. The counters saturate at 0xFFFF, clear on a
core reset and on any write to 0x05, and add a pulse that arrives in the
clearing cycle after the clear. A request whose packet passes the retry
limit stops the scheduler instead, and is never counted.

When a replay request reaches the scheduler in the idle cycle in which it
starts the next entry step of a replay already under way, the idle state
loads the restart flag from the request. That step is dropped and the replay
starts again from the new request's packet. Without it the old replay would
go on and the new NAK's packet would wait for its timeout. For example,
during the replay of NAK(150), NAK(153) arrives as packet 156 is set up, and
packets 157 to 161 would follow while 153 waits for its timeout, about 2,100
core cycles at the reset ``TIMEOUT``.

History
-------

Release 1.1 had no ``REPLAYS`` register, and its ID read 0x4C520104.
Release 1.2 (ID 0x4C520204) added the register and the restart fix as a
functional ECO on the routed database of 1.1, so that the top kept 1.1's
outline and pins. Its RTL and bench changes were patches applied by make to a
copy of the sources, and its sign-off configuration froze the ports, pins,
clock tree and placement of 1.1. Release 1.3 folds the change into the RTL
and lays the block out again. Its bench found that 1.2 counts one replay too
many when an ACK makes the replay's first packet stale in the cycle after its
set-up (design review, V2), so that nothing is resent. Release 1.3 counts a
replay only when a packet is resent. Release 1.2 stays buildable at its own
commit (README).

Release 1.4.1 (ID 0x4C520304) refused a ``TIMEOUT`` write of 0 and added
``STATUS[3]``, in the metal and via layers alone on the routed database of
1.4: 28 spare gates and one spare flop, wired by hand in ``flow/eco2.tcl``,
with the RTL, model and bench changes as patches in ``eco/``. Release 1.4.2
has that change in its RTL, model and bench. The ECO's scripts, patches,
configurations (``lre_eco2``, ``lre_eco2_1200``) and views stay in the tree
and run at 1.4.1's own commit (README). The specification at that commit
describes the change on the netlist and its timing.

Release 1.4.2
=============

Release 1.4.2 repairs two faults of release 1.4.1 against the interface
specification and lays the block out again in the outline and pins of
release 1.1, with the spare cells of 1.4. The register map and the ID
(0x4C520304) are 1.4.1's.

* A ``TIMEOUT`` of 0xFFFF never timed a packet out, and a large one could be
  missed by a check that came late, because the age was a 16-bit
  difference. The 17-bit age and the aged flags are described in section
  Scheduler, in-flight table and retire.
* A core reset while the MAC held ``tx_tready`` low for longer than the
  core's internal reset did not close the packet in progress, since the
  packer acted on the reset only when its pipeline moved. The closing is
  described in section Packer and ack receiver.

Neither repair fits in the metal layers. The aged flags alone are 256
flops, against one spare flop in each of the 32 clusters, and synthesis
gives 40,005 cells, 1,056 more than for release 1.4.

The flags put two paths onto ``clk_core`` that the first layouts showed
at placement, with the flow's constraints of the 1.2 GHz grade at SS (runs
r36 and r38). The sweep's age compare and slot decode into the flags'
enables came to +30.9 ps, so the sweep's decision passes a register before
it sets a flag. The 256-way select of the checked entry's flag into the
timeout step came to +19.9 ps, so that flag is registered while the entry
is read, three cycles before it returns. Neither path is among the latest
after routing, where the commit gate's output valid (+13.2 ps with the
flow's constraints) and the scheduler's state come first.

Release 1.4.3
=============

Release 1.4.3 repairs one fault of release 1.4.2's packer against the
interface specification (Core reset alone) and lays the block out again in
the same outline and pins. The register map and the ID (0x4C520304) are
1.4.1's.

In release 1.4.2 a second core reset in one MAC stall could close a packet
that the first reset had already closed, and turn its inverted trailer back
to a valid CRC. The abort flag now also waits for both output slots to be
empty (section Packer and ack receiver), so the closing acts only on beats
that no earlier close has changed. The change is one term of the flag's
clear condition and adds no flop. The block is laid out again from the
RTL by the ordinary flow rather than changed in the metal layers, so the
netlist, the scan chains and the sign-off configurations stay those of the
RTL, and the LEF stays release 1.1's.
