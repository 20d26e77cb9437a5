====================================
Tabouret-LRE interface specification
====================================

The engine talks to four neighbours. On the west edge the host coherence
agent shows it each write (the snoop channel) and takes back the commit
writes that the engine has held (the commit channel). On the east edge it
sends packets to the MAC on a 256-bit AXI4-Stream and receives ACK and NAK
frames on a 64-bit one. On the north edge a 16-bit register ring reaches the
registers, and the south edge carries test, OCC and reset controls.

This document gives everything seen at those ports. A testbench written from
it alone can check the block. Throughout, a valid/ready transfer completes at
a rising clock edge where both are high, bytes are numbered from bit 0
(byte i of a bus is bits 8i+7 to 8i), multi-byte fields are little endian, a
line address is a byte address divided by 64 and a commit word address is a
byte address divided by 8.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 16 14

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``clk_core``
     - in
     - 1
     -
     - northeast corner
     -
   * - ``clk_net``
     - in
     - 1
     -
     - east, middle
     -
   * - ``clk_cfg``
     - in
     - 1
     -
     - north
     -
   * - ``scan_clk``
     - in
     - 1
     -
     - south
     -
   * - ``sn_valid``
     - in
     - 1
     - clk_core
     - west
     - 360 ps
   * - ``sn_ready``
     - out
     - 1
     - clk_core
     - west
     - 360 ps
   * - ``sn_addr``
     - in
     - 42
     - clk_core
     - west
     - 360 ps
   * - ``sn_data``
     - in
     - 512
     - clk_core
     - west
     - 360 ps
   * - ``cm_valid``
     - out
     - 1
     - clk_core
     - west
     - 360 ps
   * - ``cm_ready``
     - in
     - 1
     - clk_core
     - west
     - 360 ps
   * - ``cm_region``
     - out
     - 4
     - clk_core
     - west
     - 360 ps
   * - ``cm_data``
     - out
     - 64
     - clk_core
     - west
     - 360 ps
   * - ``tx_tvalid``
     - out
     - 1
     - clk_net
     - east
     - 640 ps
   * - ``tx_tready``
     - in
     - 1
     - clk_net
     - east
     - 640 ps
   * - ``tx_tdata``
     - out
     - 256
     - clk_net
     - east
     - 640 ps
   * - ``tx_tkeep``
     - out
     - 32
     - clk_net
     - east
     - 640 ps
   * - ``tx_tlast``
     - out
     - 1
     - clk_net
     - east
     - 640 ps
   * - ``rx_tvalid``
     - in
     - 1
     - clk_net
     - east
     - 640 ps
   * - ``rx_tready``
     - out
     - 1
     - clk_net
     - east
     - 640 ps
   * - ``rx_tdata``
     - in
     - 64
     - clk_net
     - east
     - 640 ps
   * - ``rx_tkeep``
     - in
     - 8
     - clk_net
     - east
     - 640 ps
   * - ``rx_tlast``
     - in
     - 1
     - clk_net
     - east
     - 640 ps
   * - ``ring_in_valid``
     - in
     - 1
     - clk_cfg
     - north
     - 4 ns
   * - ``ring_in_data``
     - in
     - 16
     - clk_cfg
     - north
     - 4 ns
   * - ``ring_out_valid``
     - out
     - 1
     - clk_cfg
     - north
     - 4 ns
   * - ``ring_out_data``
     - out
     - 16
     - clk_cfg
     - north
     - 4 ns
   * - ``ring_node_id``
     - in
     - 4
     - static
     - north
     -
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - south
     - 4 ns
   * - ``test_mode``
     - in
     - 1
     - scan_clk
     - south
     - 4 ns
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - south
     - 4 ns
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - south
     - 4 ns
   * - ``occ_capture``
     - in
     - 1
     - scan_clk
     - south
     - 4 ns
   * - ``occ_core_en``
     - in
     - 1
     - scan_clk
     - south
     - 4 ns
   * - ``occ_net_en``
     - in
     - 1
     - scan_clk
     - south
     - 4 ns
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - 4 ns
   * - ``rst_net_n``
     - in
     - 1
     - async
     - south
     - 4 ns
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - south
     - 4 ns

The budget is the maximum input or output delay outside the block, counted
from the clock's edge at its pin, so the block's clock tree latency is
spent inside the budget. All minimum delays are 0 ps. In shift mode all
ports are held to 4 ns against scan_clk. The reset ports are asynchronous in
function and are timed against scan_clk for test. ``ring_node_id`` is a
static strap and must not change while ``rst_cfg_n`` is high.

Snoop and commit channels
=========================

Each write of the host appears once on the snoop channel with its line
address (``sn_addr``) and 64 bytes of data (``sn_data``, byte i of the line in
byte i of the bus). The block has no rule for ``sn_valid``. A write that is
offered and withdrawn before it is accepted has no effect.

An accepted write is matched against the regions and is not dropped.
With the engine enabled (``CTRL.enable``) it is treated as follows:

* It is captured as a line of the lowest enabled region r for which
  ``BASE(r) <= sn_addr < LIMIT(r)``. The line gets the region's next
  sequence number, and the region's ``RSTAT`` next sequence counts up.
* If ``sn_addr`` equals ``COMMIT(r) >> 3`` of an enabled region r, the 64-bit
  word ``sn_data[64w+63:64w]`` with ``w = COMMIT(r)[2:0]`` is held for region
  r in the commit queue. It waits for the lines of region r accepted before
  it.
* A write that matches both is captured and held.
* A write that matches nothing, and any write while the engine is
  disabled, is accepted and ignored.

``sn_ready`` is low during a core reset. Out of reset it can be low in two
cases. It is low while the buffer or the commit queue is close enough to
full that a write already in the capture pipeline might not fit. It can also
drop for single cycles, never two in a row, while buffered lines are waiting
to be sent, because the block frees a buffer port cycle this way. Apart from
those single cycles it is high while at least 8 buffer slots and 8 commit
entries are free, counting each accepted line or commit that has not yet
been freed or released. A line whose packet is acknowledged while a replay
still has to read it counts until that read. With the buffer empty, a burst
of 16 writes is accepted at one per cycle.

A held commit leaves on the commit channel once all lines of its region
accepted before it have been acknowledged, and commits leave in the order they
were accepted. Acknowledged means covered by an ACK or NAK frame that the
block has accepted (section ACK and NAK processing). ``cm_region`` gives the
region and ``cm_data`` the word. ``cm_valid`` stays high, with ``cm_region``
and ``cm_data`` stable, until ``cm_ready`` is high, except that a core reset
drops it at once.

Registers
=========

Registers are 32 bits wide and addressed by word. Fields that are not listed
read 0 and ignore writes. The table gives releases 1.4.1, 1.4.2 and 1.4.3,
whose registers are the same. Entries marked
"(1.4.1)" changed from release 1.4, which reads ID 0x4C520204, has no
``STATUS[3]`` and takes a ``TIMEOUT`` write of any value.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 16 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4C520304 (1.4.1)
     - [31:16] 0x4C52, [15:8] version 0x03 (1.4.1; 0x02 in release 1.4),
       [7:0] ``N_REGIONS``, which is 4
   * - 0x01
     - CTRL
     - RW
     - 0
     - [0] enable, [31:16] session
   * - 0x02
     - STATUS
     - RO, W1C
     - 0
     - [0] enable refused, [1] retry limit passed, [2] region write refused,
       [3] timeout write refused (1.4.1). Writing 1 clears [0], [2] or [3].
       Only a core reset clears [1]. A core reset clears all four.
   * - 0x03
     - TIMEOUT
     - RW
     - 0x00040020
     - [15:0] timeout in units of 64 core cycles (32 is 2,048 core cycles, 1.82 us at 1.125 GHz and 1.71 us at 1.2 GHz),
       [19:16] retry limit. A write with [15:0] = 0 is refused (1.4.1):
       section Timeout write refused.
   * - 0x04
     - LEVEL
     - RO
     - 0
     - [8:0] buffered lines (0 to 256), [20:16] held commits (0 to 16)
   * - 0x05
     - REPLAYS
     - RO, WC
     - 0
     - [15:0] replays started by a NAK, [31:16] replays started by a
       timeout. Each count stops at 0xFFFF. Writing any value clears both.
   * - 0x10 + 8r
     - BASE_LO(r)
     - RW
     - 0
     - line address [31:0]
   * - 0x11 + 8r
     - BASE_HI(r)
     - RW
     - 0
     - [9:0] line address [41:32]
   * - 0x12 + 8r
     - LIMIT_LO(r)
     - RW
     - 0
     - exclusive limit, line address [31:0]
   * - 0x13 + 8r
     - LIMIT_HI(r)
     - RW
     - 0
     - [9:0] line address [41:32]
   * - 0x14 + 8r
     - COMMIT_LO(r)
     - RW
     - 0
     - commit word address [31:0]
   * - 0x15 + 8r
     - COMMIT_HI(r)
     - RW
     - 0
     - [12:0] commit word address [44:32]
   * - 0x16 + 8r
     - RCTRL(r)
     - RW
     - 0
     - [0] enable
   * - 0x17 + 8r
     - RSTAT(r)
     - RO
     - 0
     - [15:0] next sequence (lines accepted), [31:16] acknowledged lines

A commit word address is the line address times 8 plus the word index. For
example, word 5 of line 0x1100 is commit word address 0x8805.

Access results
--------------

An access gets one of three results: OK (0), BUSY (1) or ERROR (2). BUSY
means that the core domain was in reset and the access was not performed.
While the core is in reset, every request gets BUSY, even one whose address
would give ERROR. ERROR means that the access changed no register other than
``STATUS``. Read data is 0 unless the result is OK.

With ``N_REGIONS`` at 4, regions 0 to 3 (0x10 to 0x2F) are present, and the
register blocks of regions 4 to 15 (0x30 to 0x8F) are absent.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Access
     - Read
     - Write
   * - ID, CTRL, STATUS, TIMEOUT, LEVEL, REPLAYS
     - OK
     - OK for CTRL, STATUS, TIMEOUT and REPLAYS, ERROR for ID and LEVEL,
       and ERROR for a write to TIMEOUT with [15:0] = 0 (1.4.1)
   * - registers of a present region (r below ``N_REGIONS``)
     - OK
     - OK, except the refusals below, and ERROR for RSTAT
   * - registers of an absent region (r from ``N_REGIONS`` to 15, up to
       address 0x8F)
     - OK, reads 0
     - ERROR
   * - any other address below 0x100 (0x06 to 0x0F, 0x90 to 0xFF)
     - ERROR
     - ERROR
   * - address bits [15:8] not 0
     - ERROR
     - ERROR

Release 1.1 has no REPLAYS register. There address 0x05 gives ERROR like
0x06, and ID reads 0x4C520104 (version 0x01).

Timeout write refused
---------------------

``TIMEOUT[15:0]`` = 0 would time every packet out as soon as it is sent, so
the replays would use up the retry limit and stop the scheduler with
``STATUS[1]`` until a core reset. From release 1.4.1 a write to ``TIMEOUT``
whose bits [15:0] are 0 is refused, as a refused region write is:

- the access gets ERROR, and its response carries the written data, as
  every write response does;
- neither field of ``TIMEOUT`` changes: bits [15:0] and the retry limit in
  bits [19:16] keep their values, whatever bits [19:16] of the write hold;
- ``STATUS[3]`` (timeout write refused) is set, and stays set until a write
  to ``STATUS`` with bit 3 at 1 or a core reset clears it. A write of 1 to
  ``STATUS[3]`` leaves bits 0 and 2 alone unless they are written with 1 too.

For example, with ``TIMEOUT`` = 0x00040020 and ``STATUS`` = 0, a write of
0x00070000 gets ERROR, ``TIMEOUT`` still reads 0x00040020 and ``STATUS``
reads 0x00000008. A write of 0x00070020 then gets OK and ``TIMEOUT`` reads
0x00070020. A write of 0x00000008 to ``STATUS`` gets OK and clears bit 3.

A write whose bits [15:0] are not 0 behaves as in release 1.4. A refusal
changes nothing in flight: captured lines, packets, replays and held commits
go on at full rate, and no packet is replayed because of it. Only 0 is
refused: a timeout shorter than the replica's round trip ends the same way as
0 did. ``TIMEOUT`` = 1 times a packet out 65 to 128 core cycles after it is
sent, far inside a round trip of about 700 ns (790 core cycles at 1.125 GHz),
so each packet is replayed until the retry limit stops the scheduler with
``STATUS[1]``. Software sets a timeout longer than the round trip.

Engine and session
------------------

Writing ``CTRL.enable`` = 1 starts capture and commit matching. Writing 0
stops them for writes accepted after the access, while lines already
buffered are still sent and retired and held commits are still released. The
packet sequence is not restarted by either write. It starts at 0 only after a
core reset.

The session is read when it is used. Each packet carries the session that is
current when the packet is written toward the MAC (a replay too), and each ACK
or NAK is compared with the current session. Software should therefore change
the session only while ``LEVEL`` shows no buffered lines, or after a core
reset. Otherwise packets already sent carry the old number, their ACKs are
dropped, and those packets are recovered only by timeout replay.

Region enable and region writes
-------------------------------

Writing ``RCTRL.enable`` = 1 to a disabled region checks it against each
enabled region, one region per core cycle. The enable is refused if
``BASE >= LIMIT``, if its range overlaps an enabled region's range (two
ranges [b1, l1) and [b2, l2) overlap when b1 < l2 and b2 < l1), or if its
commit word lies in the same line as an enabled region's commit word
(``COMMIT[44:3]`` equal). A refused region stays disabled, the access gets
ERROR and ``STATUS[0]`` is set. Otherwise the region is enabled and the
access gets OK. The counts of ``RSTAT`` carry on from where they stood, since
only a core reset clears them.

A commit line inside the region's own range or inside another region's range
is allowed. Writing ``RCTRL.enable`` = 1 to a region that is already enabled
gets OK and changes nothing.

Writing 0 disables the region for writes accepted after the access. Its lines
already buffered are sent and retired, its acknowledged count keeps counting
them, and its held commits are released normally.

While a region is enabled, a write to its BASE, LIMIT or COMMIT registers is
refused with ERROR and sets ``STATUS[2]``.

Because the counts carry on across a disable and a new enable, a commit held
from an earlier enable still waits for exactly the lines accepted before it.
For example, region 1 accepts lines 0 to 87 (``RSTAT`` = 0x00000058 with 40
of them acknowledged, 0x00280058), is disabled and enabled again, and then
accepts line 88. A commit held before the disable is released once the
acknowledged count reaches its own wait point, whatever happened in between.

Ring frames
===========

A frame is four 16-bit words on four consecutive cycles with
``ring_in_valid`` high. The ring master keeps at least 4 idle cycles between
frames.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Word
     - Bits
     - Field
   * - 0
     - [15:12]
     - destination node
   * -
     - [11:8]
     - source node
   * -
     - [7:6]
     - op: 0 read request, 1 write request, 2 read response, 3 write
       response
   * -
     - [5:4]
     - status of a response (0 OK, 1 BUSY, 2 ERROR), 0 in a request
   * -
     - [3:0]
     - tag, returned unchanged in the response
   * - 1
     - [15:0]
     - register address (bits [15:8] must be 0)
   * - 2
     - [15:0]
     - data [31:16]
   * - 3
     - [15:0]
     - data [15:0]

The node serves a request (op 0 or 1) whose destination equals
``ring_node_id``. It answers each request it serves with one response frame:
destination is the request's source, source is ``ring_node_id``, op is 2 for
a read and 3 for a write, the tag and word 1 are copied from the request, and
words 2 and 3 carry the read data for a read (section Access results) and
the written data for a write, whatever the status. The status field of a
request and words 2 and 3 of a read request are ignored. Forwarded frames go
first. The response starts within 32 cfg cycles after the last word of the
request, plus 8 cycles for each frame forwarded meanwhile, so frames that
keep arriving at the minimum gap delay it for as long as they come.

All other frames are forwarded unchanged: frames for other nodes, and
responses for any node. A request for this node that arrives while an
earlier request of this node has not yet been answered is also forwarded
unchanged, so it goes round to the master, which retries it.

With nothing else to send, a frame is forwarded two cycles after it arrives
(registered in and out). A frame that arrives while the node is sending its
own response is delayed by at most 8 cycles. Frames on ``ring_out`` are never
interleaved and are separated by at least 4 idle cycles. ``ring_out_data`` is
0 while ``ring_out_valid`` is 0.

A burst shorter than four words is not a frame and is not served. Because
forwarding starts before the burst ends, a short burst for another node is
passed on as it came and the next node drops it. Bursts longer than four
words are outside this specification.

TX packets
==========

A packet carries one to four lines, in the order they were captured, as a
header beat, two beats per line and a trailer beat:

.. list-table::
   :header-rows: 1
   :widths: 18 42 22 18

   * - Beat
     - ``tx_tdata``
     - ``tx_tkeep``
     - ``tx_tlast``
   * - 0
     - header, 32 bytes
     - 0xFFFFFFFF
     - 0
   * - 1 + 2k
     - line k, bytes 0 to 31
     - 0xFFFFFFFF
     - 0
   * - 2 + 2k
     - line k, bytes 32 to 63
     - 0xFFFFFFFF
     - 0
   * - last
     - [31:0] CRC-32, the rest 0
     - 0x0000000F
     - 1

Byte i of a line half is ``tx_tdata[8i+7:8i]``, so a line's bytes appear as
they arrived on ``sn_data``. A four-line packet is ten beats. The header
bytes are:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bytes
     - Content
   * - 0 to 1
     - session
   * - 2 to 3
     - packet sequence
   * - 4
     - [2:0] line count (1 to 4), [6:3] 0, [7] replay flag
   * - 5 to 7
     - 0
   * - 8 + 6k to 13 + 6k
     - descriptor of line k (k = 0 to 3), 48 bits: [41:0] line address,
       [45:42] region, [47:46] 0, and all 0 for k at or above the line count

``tx_tvalid`` stays high from the header to the trailer, and
``tx_tdata``, ``tx_tkeep`` and ``tx_tlast`` hold while ``tx_tready`` is low,
as AXI4-Stream requires. Between packets ``tx_tvalid`` may be low for any
number of cycles, and the other TX outputs have no meaning while it is low.

A packet takes min(4, unsent) lines when it is formed, so its line count
depends on timing, and a testbench must accept any count from 1 to 4. With
four or more lines waiting, packets are full. A new packet has the next
packet sequence (16 bits, 0 for the first packet after a core reset). A
replay resends a packet with the same sequence and the same lines and sets
the replay flag.

For example, a one-line packet of session 0x1234 with packet sequence 7,
carrying line 0x123456 of region 3, has these header bytes (byte 0 first):

.. code-block:: text

   34 12 07 00 01 00 00 00  56 34 12 00 00 0c 00 00
   00 00 00 00 00 00 00 00  00 00 00 00 00 00 00 00

If line byte i holds the value i, the trailer's ``tx_tdata[31:0]`` is
0x4771EDE6.

ACK and NAK frames
==================

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Beat
     - ``rx_tdata``
     - ``rx_tkeep``
     - ``rx_tlast``
   * - 0
     - [15:0] session, [31:16] packet number n, [32] kind (0 ACK, 1 NAK),
       [63:33] 0
     - 0xFF
     - 0
   * - 1
     - [31:0] CRC-32 over the 8 bytes of beat 0
     - 0x0F
     - 1

``rx_tready`` is high whenever the net domain is out of reset, so the block
does not hold the stream back. A frame with another number of beats, another
``rx_tkeep`` on either beat, or a CRC that does not match is dropped without
a trace. Bits [63:33] of beat 0 and bits [63:32] of beat 1 are not checked.

For example, ACK(5) in session 0x1234 is beat 0 = 0x0000000000051234 and
beat 1 = 0x00000000C4299EBA.

CRC-32
======

Both directions use the CRC-32 of IEEE 802.3: polynomial 0x04C11DB7
(0xEDB88320 reflected), initial value 0xFFFFFFFF, reflected input and output,
final XOR 0xFFFFFFFF. A TX packet's CRC covers the header bytes and then the
line bytes in order. The CRC's bits [7:0] go to bits [7:0] of the bus. The
CRC of the ASCII string "123456789" is 0xCBF43926.

ACK and NAK processing
======================

Let ``base`` be the oldest unacknowledged packet and ``next`` the sequence of
the next new packet. Both are 0 after a core reset. An ACK or NAK is accepted
only if its session equals ``CTRL.session`` and n lies in the window
``(n - base) mod 2^16 < (next - base) mod 2^16``. Other frames are
dropped with no effect.

========== ================================================================
Event      Effect
========== ================================================================
ACK(n)     packets ``base`` to n are acknowledged, their lines freed, and
           each region's acknowledged count advances by its lines in them
NAK(n)     packets ``base`` to n - 1 are acknowledged as by ACK(n - 1), then
           packets n to ``next`` - 1 are replayed in order and packet n's
           retry count goes up by one
timeout    packets from ``base`` on are replayed in order and packet
           ``base``'s retry count goes up by one
========== ================================================================

A timeout happens when the oldest unacknowledged packet was last sent more
than ``TIMEOUT[15:0]`` times 64 core cycles ago. A timeout that falls due
while a replay runs is taken when that replay ends. The send time is recorded in
units of 64 core cycles when the packet is written toward the MAC. Seen at
the TX port, with no backpressure and no other traffic, the replay's header
follows the packet's previous header by (``TIMEOUT`` - 1) times 64 to
(``TIMEOUT`` + 2) times 64 core cycles. ``TIMEOUT[15:0]`` must not be 0:
from release 1.4.1 such a write is refused (section Timeout write refused),
and a timeout shorter than the round trip still uses up the retry limit.

Frames with a good CRC wait for the core in a queue of four events. The core
takes one event every two core cycles, and after a NAK(n) it takes no further
event until it has retired every packet before n, reading each one's
in-flight entry. A frame that arrives while four events wait is dropped. For
example, after NAK(40) with packets 0 to 39 outstanding, the next four frames
wait and are processed in order, and a fifth one arriving before the walk
ends is lost. A dropped ACK is covered by any later ACK, and a dropped NAK by
the timeout.

Once NAK(n) has started a replay, further NAK(n) are ignored until packet n is
acknowledged or times out. This keeps one lost packet from using up the retry
limit through the NAKs that the following packets draw from the replica. A
NAK(m) with m later than n in the window is accepted as usual during that
replay.

Only a NAK or timeout that names a packet raises its retry count, so a
packet resent behind another can be sent more often. With the reset limit
of 4, the fifth accepted NAK or timeout of the same packet stops the scheduler
instead of replaying. Once stopped, the block sends nothing more and sets
``STATUS[1]``. ACKs are still accepted and retire lines, so held commits can
still be released, and a NAK(n) still acknowledges the packets before n but
starts no replay. Capture goes on until the buffer is full. Only a core reset
restarts the engine.

Replay counts
-------------

``REPLAYS`` counts each replay once, by the kind of request that started it,
and only if the replay resends a packet. It is counted in the core cycle
after the scheduler starts to read the lines of the first packet that it
resends, and a read whose access is decoded after that cycle sees the count.
At the ports, a read whose request enters the ring after the replay's first
header has left on ``tx_tdata`` sees the count, one that is answered before
the NAK or the timeout happens does not, and one in between may see either.
For example, after NAK(7) with packets 5 to 9 outstanding, packet 7 is sent
again and ``REPLAYS`` goes from 0x00000000 to 0x00000001. A timeout of
packet 7, now the oldest, then makes it 0x00010001. These requests are not
counted:

* a NAK or timeout that passes the retry limit, which stops the scheduler
  and sets ``STATUS[1]`` instead of replaying
* a NAK(n) that is ignored because the replay started by NAK(n) is still
  outstanding, and a NAK that the stopped scheduler sees
* a replay that resends nothing, because every packet that it would resend
  is acknowledged before the scheduler starts to read it. This includes an
  ACK taken in the core cycle after the scheduler has set up the replay's
  first packet: that packet is then skipped.
* a NAK or timeout whose replay is replaced before it resends a packet, by
  a later NAK (only that one is counted) or by the net side leaving reset

The replay that follows a net reset is never counted. A NAK that the core
takes in the cycle in which a timeout would start a replay wins, so that
replay is counted as a NAK's. A count that is at
0xFFFF stays there until it is cleared. A write to ``REPLAYS`` clears both
counts in the core cycle in which the access is decoded.

Packets already written toward the MAC are sent even when an ACK or NAK
overtakes them: after NAK(n), new packets already queued are sent first and
the replay follows, and a packet acknowledged while queued is still sent.
The replica discards such packets by their sequence, as out of order or as
duplicates.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Case
     - Outcome
   * - a line of region r and then the commit write of region r
     - the commit waits for the line, including while the line is still in
       the capture pipeline
   * - the commit write of region r and then a line of region r
     - the commit does not wait for the later line
   * - one write that is both a line and the commit word of region r
     - captured with sequence s and held with a wait for lines up to s - 1,
       so the commit does not wait for its own line
   * - one write that is a line of region a and the commit word of region b
     - captured for region a (its next sequence counts up) and held for
       region b, waiting for region b's lines accepted before it
   * - enabling a region whose range overlaps an enabled region
     - refused, ERROR, ``STATUS[0]``
   * - enabling a region whose commit word shares a 64-byte line with an
       enabled region's commit word
     - refused, ERROR, ``STATUS[0]``
   * - a register write to BASE, LIMIT or COMMIT of an enabled region
     - refused, ERROR, ``STATUS[2]``, the register keeps its value
   * - a write to TIMEOUT with [15:0] = 0 (1.4.1)
     - refused, ERROR, ``STATUS[3]``, both fields keep their values, and
       traffic goes on unchanged
   * - a snoop write and a register access that changes matching (CTRL,
       RCTRL) at about the same time
     - writes accepted before the request's first word reaches the node use
       the old setting, writes accepted after the response leaves the node
       use the new one, and the order is free in between
   * - a register read of LEVEL or RSTAT during traffic
     - the value of some cycle during the access, order free
   * - a W1C write to STATUS in the cycle a new refusal sets the same bit
     - the bit stays set
   * - a write to REPLAYS decoded in the core cycle in which a replay is
       counted
     - the count is added after the clear, so its field reads 1 and the
       other field 0
   * - a read of REPLAYS decoded in the core cycle in which a replay is
       counted
     - the read returns the value before the count
   * - an ACK of a replay's first packet taken within a few core cycles of
       the scheduler setting that packet up
     - order free: if the scheduler has started to read the packet's lines,
       the packet is resent (the replica drops it as a duplicate) and the
       replay is counted; if not, the packet is skipped, the replay goes on
       with the next packet that is still outstanding, and it is counted
       only when that one is resent. ``REPLAYS`` always agrees with the
       replay packets that leave on ``tx_tdata``
   * - an ACK or NAK outside the window or with another session
     - dropped, no effect
   * - NAK(n) again while the replay started by NAK(n) is outstanding
     - ignored
   * - an ACK or NAK and a timeout of the same packet in the same cycle
     - order free, so the replay and its retry count may or may not happen
   * - ACK or NAK events faster than the core takes them (ack crossing full)
     - the event is dropped, later ACKs and the timeout cover it
   * - MAC backpressure in the middle of a packet
     - the beat is held and the packet continues with no gap when
       ``tx_tready`` returns, and the timeout keeps counting from the send
       time
   * - a request for this node while its earlier request is not answered
     - forwarded unchanged, not served
   * - frames arriving while the node sends a response
     - forwarded after the response, delayed by at most 8 cycles, never
       interleaved
   * - a second register access while one is in the bridge
     - cannot happen, because the node serves one request at a time
   * - buffer or commit queue full
     - ``sn_ready`` low, no accepted write is lost

Resets
======

Each reset port is active low and may be asserted at any time, alone or with
others. Its assertion takes effect at once, and its release passes a
synchronizer and a stretch in the domain's clock, which must be running.
A low pulse of one cycle of the domain's clock is enough. While a domain is
in reset, no port of that domain completes a transfer: ``sn_ready``,
``cm_valid``, ``tx_tvalid``, ``rx_tready`` and ``ring_out_valid`` fall at
once with the reset.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Domain
     - Internal reset ends
     - First cycle after it ends
   * - core
     - 66 core cycles after ``rst_core_n`` rises, however short the pulse
     - ``sn_ready`` is high and a write offered then is accepted (and
       ignored, since all regions are disabled). Ring requests may still get
       BUSY for up to 3 cfg cycles, and the next request is served normally.
   * - net
     - 2 net cycles after ``rst_net_n`` rises
     - ``rx_tready`` is high and a frame whose first beat comes then is
       received normally. The first packet sent is the replay of ``base``,
       if any packet is unacknowledged.
   * - cfg
     - 6 cfg cycles after ``rst_cfg_n`` rises
     - a frame whose first word comes then is forwarded or served normally

Each count may be one cycle longer, depending on where the port's edge falls
in the clock period.

Core reset alone
----------------

All buffered lines, held commits, register values (all regions disabled,
``CTRL`` 0, ``TIMEOUT`` back to its reset value, ``STATUS`` 0, ``REPLAYS``
0), the session
and the packet sequence are cleared. Both crossings are emptied and ack events in them are
lost. On the TX side, a packet in progress is closed early: within 8 net
cycles of ``rst_core_n`` falling (not counting cycles with ``tx_tready`` low)
the packer sends a trailer beat whose CRC is the bitwise inverse of the CRC
over the bytes sent before it, so the replica drops the frame. A packet whose
trailer is already on the bus completes unchanged. A packet may still start,
and a trailer go onto the bus, in the first 4 net cycles after ``rst_core_n``
falls. Such a packet is closed early in the same way, and such a trailer
completes unchanged. After that nothing is sent
until software enables the engine again and new lines are captured.

Ring requests that arrive while the core is in reset are answered with BUSY
and are not performed. A request pending when the reset begins is answered
with the result it already had (OK or ERROR) or with BUSY. An OK read
carries the value read before the reset, and whatever the request wrote is
cleared by the reset. The core is
in reset for at least 66 core cycles (58.7 ns at 1.125 GHz, 55.0 ns at
1.2 GHz), and that is long enough for the cfg side to see it, so no
register access is performed twice, whatever the length of the reset pulse
and whatever number of accesses came before it. The ring node itself keeps forwarding frames.

Net reset alone
---------------

``tx_tvalid`` falls at once, and a packet in progress ends without its
remaining beats or a trailer. A frame being received is dropped, both
crossings are emptied and ack events in them are lost. The core keeps its
lines, commits and registers, and capture goes on until the buffer is full.
While the net domain is in reset the scheduler sends nothing and takes no
timeout. When the core sees the net domain leave reset, it replays from
``base`` with the replay flag set and without counting a retry.

Cfg reset alone
---------------

``ring_out_valid`` falls at once, and a frame being sent (forwarded or a
response) ends there. A partial incoming frame is dropped, and frames arriving
during the reset are neither forwarded nor served. A pending access is not
answered. It takes effect only if the core side had already started it
before the reset reached the core domain, and then exactly once. No other
access is performed. The registers keep their values.

Test ports in func mode
=======================

In func mode ``test_mode``, ``scan_en``, ``occ_capture``, ``occ_core_en``
and ``occ_net_en`` are held low, and ``scan_in`` is ignored. ``scan_out`` is
tied low in the RTL and shows the chain outputs once the chains are
stitched. Shift and capture follow the OCC rules in the specification,
section OCC.
