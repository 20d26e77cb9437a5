=============
Murphi models
=============

The replication protocol and the core pipeline are checked with two small
Murphi models. The message model (``models/replication.m``) follows packets,
acknowledgements and held commits between the engine and one replica over a
lossy network. The pipeline model (``models/pipeline.m``) follows the capture,
port, scheduler, retire and commit-gate registers one core cycle at a time.
Both are cut down to the smallest sizes at which requests still collide, and
each runs in a few minutes.

``make model`` builds and runs both. It fails when a model finds an error,
runs past 300 s or cannot be built, and a missing checker counts as a failure.
The checker is rumur, from the Debian package ``rumur``, which the make
fragment expects to be installed. The generated C is compiled with
``cc -O2 -mcx16`` and runs on 4 threads, and the logs stay in
``build/model``. ``make model-mutants`` runs each model again with one rule of
the design taken out (the list is in ``models/mutants.txt``) and passes only
if every mutant is caught with the expected message.

Message model
=============

The engine captures lines of two regions into a three-line buffer and holds
up to two commit writes. The scheduler sends packets of one or two lines and
replays from the oldest unacknowledged packet on NAK or timeout (go-back-N).
It keeps a retry count per packet, stops when the limit is passed, and
applies the NAK hold: once NAK(n) has started a replay, further NAK(n) are
ignored until packet n is acknowledged or times out. A held commit leaves once
every earlier line of its region is acknowledged.

Each direction has a channel that can lose any message and deliver the rest
in any order. The replica takes only the expected packet of its session and
answers ACK(n). A packet ahead of the expected one draws NAK(expected), and a
duplicate draws ACK(expected - 1). Both replica kinds are start states. One
sends a NAK once per gap, and the other sends one for every out-of-order
packet. Software enables the engine with session 1, and one core reset
followed by session 2 can happen at any point, with messages of session 1
still in the channels.

========================== ================= =========================
Item                       Design            Model
========================== ================= =========================
packet sequence            16 bits           modulo 8
line buffer                256 lines         3 lines
lines per packet           up to 4           up to 2
held commits               16                2
regions                    8                 2
retry limit                4 at reset        1
sessions                   16-bit number     2, so one core reset
channel to the replica     network           3 packets
channel back               network           2 acknowledgements
========================== ================= =========================

Modulo 8 is the smallest packet sequence that keeps three packets in flight
apart from stale messages, given the lifetime rule below.

How the model is built
----------------------

Packet numbers are kept relative to the oldest unacknowledged packet and line
counts relative to each region's acknowledged count. The rules compare them
only by difference, so this removes the absolute offsets from the state but
keeps every wrap of the packet sequence. The count of a region's lines does
not wrap here. That wrap, and the sticky reached bit that guards against it,
are checked in the pipeline model.

A packet on the wire carries only its session and sequence. When the replica
accepts a packet it reads the packet's lines from the engine's buffer, which
holds them unchanged until the packet is retired, and the model asserts that
the engine still holds that packet.

The timeout (1.82 us at reset) is far longer than a round trip, so in the
model it fires only when the channels hold nothing of the current session.

A message lives in the network for a bounded time. The model bounds it by dropping
any message of the session numbered x - 4 when the engine starts packet x.
Without some such bound no sequence modulus is safe, because a delayed
message would be taken for a newer one with the same number.

After a core reset the old session's messages keep their places in the
channels but carry number 0, and the replica answers each of them with ACK(0)
until it sees the new session. No rule compares numbers of different
sessions, so nothing is lost by this, and the state stays small.

What it checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Property
     - Check
   * - a commit is released only when the replica holds every earlier line
       of its region (R7)
     - each held commit counts the earlier lines that the replica lacks, and
       the count must be 0 when its reached bit is set
   * - the replica applies lines in order, without gaps or duplicates
     - each applied line must carry the next sequence of its region
   * - an acknowledgement never retires packets that the replica does not
       hold, a stale one from the old session included (R8)
     - every ACK or NAK that the engine takes must come from the replica's
       current session and cover only packets it has accepted
   * - the NAK hold keeps one fault from using up the retry limit (S2)
     - no run with at most one channel fault passes the retry limit, where
       a fault is a loss, an overflow, an expiry or a message overtaking an
       older one of the same session
   * - no message arrives that its receiver cannot place
     - a packet from beyond the send window or older than its lifetime is
       an error
   * - no deadlock
     - in the last session, a state without held commits and a state with
       an empty buffer stay reachable from every state, unless the engine
       has stopped (liveness)

The liveness properties are checked in the last session only, because
before it a core reset trivially empties everything. The last session's
states include those of the first, renumbered.

What it leaves out
------------------

The model has no net reset, no ``CTRL.enable`` = 0 and no region
programming or enable checks. Frames with a bad CRC and events dropped at a
full ack crossing are covered as channel losses. Send times are not modelled,
only the timeout rule above.

Pipeline model
==============

Each rule firing is one edge of the core clock. Its parameters are the host
write (none, a line, a commit word, or both, of either region), ``cm_ready``,
a pop by the net side and an ack event. Every register takes its next value
from the values before the edge.

A write accepted at E0 is matched at E1. At E2 it claims a slot and the next
sequence of its region, and a commit word enters the commit gate with its
``need``. At E3 the write is staged beside the macros, and at E4 the buffer
and order table sample it and the written pointer moves. The staging register
is the single port. A capture write always takes it, and in any other cycle
the scheduler may stage a read while the TX crossing has room. Room counts
the crossing level as seen from the core plus the reads already staged or
returning.

The scheduler forms a packet of min(2, unsent) lines, counting from the
written pointer, and writes its in-flight entry when the last line returns.
A replay resends packets from the oldest onward with the composition recorded
in their in-flight entries. Retire reads one in-flight entry per cycle in the
cycles the scheduler leaves the in-flight port, frees its lines and advances
each region's acknowledged count by that packet's lines. Every cycle each
commit-gate entry compares its region's count with its ``need`` and sets its
sticky reached bit, and the head leaves through the ``cm_valid`` register.

The core sees the crossing level two cycles after each pop. When the level
falls below the refill level, ``sn_ready`` drops for one cycle. Otherwise
``sn_ready`` is high when the buffer and the commit queue have room for every
write in E0 and E1 and one more. A write in E0 is not matched yet, so it
counts as a line and as a commit.

========================== ================= =========================
Item                       Design            Model
========================== ================= =========================
buffer slots               256               3
lines per packet           up to 4           up to 2
in-flight table            256 entries       3 entries
region sequence            16 bits           modulo 7
commit queue               16                2
TX crossing                12 entries        3 entries
refill level               8                 2
regions                    8                 2
========================== ================= =========================

Modulo 7 is the smallest region sequence at which an entry still waiting for
up to three lines is told apart from one whose lines are all acknowledged.
With four slots the model ran past its time limit, so it uses three, which
still fills the buffer, the crossing and the commit queue.

How the model is built
----------------------

Line pointers are kept relative to the oldest unacknowledged line and packet
numbers relative to the oldest unacknowledged packet. On each retire they are
renumbered, and the slot and in-flight arrays are rotated with them.

For each slot the model keeps the line that claimed it at E2 and the line
whose data the macros hold since its E4 write. A scheduler read is checked
against the data actually in the slot when it is sampled.

Ack events are abstract. ACK(n) may arrive for any packet whose lines have
all been read into the crossing, even before the net side sends it, and
NAK(0) stands for both a NAK of the oldest packet and a timeout. A NAK(n)
beyond the oldest packet appears as ACK(n - 1) followed by NAK(0). Retry
counts are left to the message model.

For deadlock a bounded progress check stands in place of a liveness property,
because the liveness pass alone took longer than the time limit. From every
state a rule runs a drain cycle by cycle, with the host idle, ``cm_ready``
high, the net side popping and every complete packet acknowledged, and the
pipeline must be empty within 60 cycles.

What it checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Property
     - Check
   * - the scheduler never reads an order-table entry before it is written
       (R14)
     - a read of a slot claimed by the line must find that line's data
   * - no slot is reused before its line is freed and read for the last time
     - a read must find the line it asks for, a capture write must go to the
       slot its line claimed, and an accepted line must find a free slot
   * - no accepted write is dropped
     - an accepted commit must find a queue entry, and the in-flight table
       must not overrun
   * - the TX crossing never overflows
     - no crossing write while the level seen from the core is full
   * - a commit is released only after every earlier line of its region is
       acknowledged
     - each entry counts its unacknowledged earlier lines, which must be 0 at
       the handshake
   * - the sticky bit keeps a waiting entry from being overtaken by a wrap
       (R13)
     - the reached bit must be set one cycle after the last line is
       acknowledged, and stay set
   * - no deadlock
     - the drain above

What it leaves out
------------------

The front end's address compare is not modelled (writes arrive as region
matches), and neither are region and engine enables, the net reset, retry
counts, send times and the timeout counter. The net side pops one entry at a
time, without the packer's rule that a packet starts only when all its
entries are present. The ack crossing is one event deep.

Results
=======

The runs below are on 4 threads.

=========== ============ ============ ========
Model       States       Time         Result
=========== ============ ============ ========
message     7,629,452    109 to 123 s no error
pipeline    3,745,263    185 to 192 s no error
=========== ============ ============ ========

The mutants take about nine minutes in all, most of it for the timeout and
sticky-bit mutants, whose errors lie deep in the state space.

Each mutant takes one rule out and must be caught:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Model
     - Rule taken out
     - Caught by
   * - message
     - NAK hold
     - retry limit passed after a single channel fault (S2)
   * - message
     - session check on ACK and NAK
     - acknowledged packet not held by the replica (R8)
   * - message
     - commit reached one line early
     - commit reached before the replica holds its lines
   * - message
     - message lifetime
     - packet from beyond the send window
   * - message
     - timeout
     - held commits drain (liveness)
   * - pipeline
     - scheduler counts lines still in E0 and E1
     - order-table entry read before it is written (R14)
   * - pipeline
     - hold on slots a replay still has to read
     - slot overwritten before the scheduler read it
   * - pipeline
     - sticky reached bit
     - reached bit not set one cycle after the lines were acknowledged (R13)
   * - pipeline
     - commit waits for no earlier line
     - commit released before its lines were acknowledged
   * - pipeline
     - writes in E0 and E1 in the ``sn_ready`` count
     - accepted line finds no free slot
   * - pipeline
     - reads in flight in the crossing room
     - TX crossing written while full
   * - pipeline
     - retire never gets the in-flight port
     - pipeline does not drain

Findings and decisions
======================

**A replay can read a slot that has already been reused.** This is the one
case where the pipeline fails as the specification first described it. After NAK(0) the replay of
packet 0 waits for room in a full TX crossing. ACK(0) then frees the packet's
slot, a new line claims it and writes it at E4, and the replay reads the new
line's data. Packets already written toward the MAC are still sent after an
acknowledgement, so the replay cannot simply be dropped. The fix is that
slots from the first line the scheduler still has to read stay taken, and
the ``sn_ready`` count includes them. The capture unit's buffer count already
keeps the slots from the scheduler's hold position on. The case is written
up in ``tests/cases/replay_read_after_ack.txt``.

**R14 has a cycle of margin.** A line's own write takes the port in the cycle
after its claim at E2, and capture wins the port, so even a scheduler that
counted from the claim would read the slot only after the E4 write. It fails
only if lines still in E0 or E1 are counted. The written pointer stays.

**The NAK hold is needed and enough.** With three packets in flight and the
first lost, a replica that sends one NAK per out-of-order packet sends NAK(0)
twice, and without the hold the second one passes a retry limit of 1. With
the hold, no run with a single fault stops the engine, for either replica
kind. The case is in ``tests/cases/nak_repeat_after_one_loss.txt``.

**A stale ACK after a core reset is dropped by its session.** Without the
session check, ACK(0) of session 1, delayed in the network, retires packet 0
of session 2 before the replica holds it. The case is in
``tests/cases/stale_ack_after_core_reset.txt``.

The models rest on these assumptions about the replica and the network, which
belong in the integration notes:

- A frame must not arrive more than 32,768 packet sequence numbers after it
  was sent (about 0.4 ms at four lines per ten network cycles). The replica
  takes a packet as ahead of the expected one when the difference modulo
  2^16 is below 2^15.
- The replica answers a duplicate with ACK(expected - 1). Otherwise a lost ACK
  is recovered only by timeouts, each of which counts a retry.
- Software gives each new session a number that the replica sees as newer,
  and the replica never goes back to an older session. A replica that
  returned to an old session would expect packet 0 of the new one again and
  apply its lines twice.
- ``TIMEOUT`` is longer than the round trip to the replica, or retries are
  counted with no fault at all.

Where the specification leaves a choice open, the models take these, and the RTL should
match them or the models be changed with it:

- A commit word enters the commit gate at E2, together with its ``need``.
- A packet's in-flight entry is written when its last line returns from the
  buffer read, with the region of each line from the order table.
- Retire reads the in-flight table only in cycles the scheduler leaves the
  port.
- A packet whose first line has entered the crossing is always completed,
  even if it is acknowledged meanwhile.
- A replay whose next packet has been acknowledged in the meantime moves on to
  the oldest unacknowledged packet.
