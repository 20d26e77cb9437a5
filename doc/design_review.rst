==========================
Tabouret-LRE design review
==========================

The plan was reviewed against the requirements before design work started.
Each finding is a fault shown with a concrete failing case. Findings R1 to R18
came from the review of the first plan, and S1 to S5 from a second review of
the refined plan. A serious finding breaks function, a target or sign-off,
and a minor one costs margin or fails only in a corner case. Each fix is in
the specification, and the table is kept current as the tests and runs that
cover the findings land. Where a status says that a run fails with the fix
removed, the run was tried on a copy of the RTL without that fix.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 27 21 12

   * - Id
     - Severity
     - Failing case
     - Fix in the design
     - Test or run
     - Status
   * - R1
     - serious
     - With the scan-side enable synchronized on scan_clk, two slow edges
       still reach the registers after ``scan_en`` falls, and if the tester
       stops scan_clk the gate stays open and no capture pulse arrives.
     - The scan-side gate is enabled straight from ``test_mode`` and
       ``scan_en``, which change only while scan_clk is low. Break-before-make
       is on the functional side only, and the OCC gates have their test pin
       tied low.
     - OCC simulation of each OCC over a whole pattern
     - closed: both OCC simulations pass over a whole pattern at eight
       phases, and the two faulty OCCs fail as they must
   * - R2
     - serious
     - Case analysis set on the OCC's select flops does not pass a clock
       gate's latch, so both clocks reach all registers and scan_clk is
       timed against clk_core with edges 222 ps apart.
     - Each mode's sign-off SDC sets case analysis 0 on the output pin of
       the gate that is off, with a comment.
     - early sign-off run in all three modes on the first netlist, with a
       check for two clocks on one register
     - closed: constrained and exceptions pass in all three modes (r02), and
       scan_clk meets clk_core only on bounded port paths
   * - R3
     - serious
     - With the mode SDCs in the flow, a gate whose enable is held constant
       passes no edge in the timer, so the tree and repair skip the clk_core
       registers in func and all shift paths.
     - The flow times one merged SDC with the mode pins free and the two
       clocks at each OCC physically exclusive. The mode SDCs serve sign-off
       only.
     - clock tree run (unclocked check with the flow SDC), sign-off run
       (shift hold at FF)
     - closed: the tree step builds and repairs every domain with the flow
       constraints, and shift hold at FF is +3.3 ps (r02)
   * - R4
     - serious
     - The OCC takes 95 to 125 ps, and an RVT tree from the northeast corner
       to the southwest corner comes to 381 to 419 ps against 350.
     - The OCC is budgeted at 80 to 95 ps, the port buffer, OCC and tree use
       LVT or SLVT cells, and the trunk is designed.
     - clock tree run with the insertion-delay script at SS for clk_core and
       clk_net
     - closed: clk_core insertion 296.8 ps at SS, an estimate (r02), with the
       tree builder's tree below the OCC. The designed trunk was tried in r05,
       reached the west strip later than that tree, and was taken out of the
       design
   * - R5
     - serious
     - At 350 ps of latency a west output has 33.5 ps left after
       clock-to-output, and an RVT scan flop with a BUFx2 port buffer misses
       by 2 to 17 ps before any wire.
     - West port flops and buffers are LVT or SLVT, and the west-edge
       latency stays under 330 ps.
     - clock tree run (SS setup to the west outputs in func and capture),
       sign-off run
     - closed: worst setup in func and capture at SS is +9.4 ps, west ports
       included (r02)
   * - R6
     - serious
     - An 8-entry TX crossing refilled only below one packet starves during a
       16-line capture burst. The next header starts 4 to 7 beats late, and
       dropping ``sn_ready`` in the read cycle frees the port four cycles too
       late.
     - The crossing has 12 entries of a line with its descriptor, the header
       is built on the net side, the scheduler reads in each port cycle that
       capture leaves free (known four cycles ahead), and ``sn_ready`` drops
       for a cycle below eight entries.
     - bench run workload (idle beats between packets, both throughput
       figures), pipeline model
     - closed: 4.000 lines per 10 cycles and 1.000 line per cycle
   * - R7
     - serious
     - With one lowest-region match, a commit line inside another region's
       range is captured as data and not held, and a region nested in
       another gets no lines, so its commit leaves before its lines are
       acknowledged.
     - Range and commit-line matches are separate, a write matching both is
       captured and held, and an enable whose range overlaps an enabled
       region is refused.
     - bench run regions, the bench's check that each release follows the
       acknowledgement of its region's earlier lines, message model with two
       regions
     - closed: the run passes, and removing the range and commit split was
       not tried
   * - R8
     - serious
     - After a core reset alone the packet sequence restarts at 0, so a stale
       ACK(40) retires new packets, or the replica drops them as duplicates
       until the retry limit, and a commit can be released for lines the
       replica threw away.
     - A 16-bit session number, written by software and cleared by a core
       reset, is in each header, ACK and NAK. An ACK or NAK outside the
       session or the window is dropped.
     - message model with a core reset and ACKs still in the channel, bench
       run resets (core reset with a delayed ACK)
     - closed: the run fails with the session compare removed, and the
       message model finds no stale retirement
   * - R9
     - serious
     - After an odd number of register accesses, a reset of one side of the
       bridge leaves the toggles unequal, and the core performs a write that
       no ring request asked for, such as re-enabling a cleared region.
     - The bridge synchronizers have no reset, the side out of reset copies
       the synchronized toggle of the side in reset, and ring accesses get
       BUSY while the core is in reset.
     - bench run bridge (cfg alone and core alone after odd and even numbers
       of accesses, reading back all region registers)
     - closed: the run fails with the toggle copy removed
   * - R10
     - serious
     - The block was given the whole 3% IR drop, but the NIC top's drop to
       the block's pins adds to it.
     - The block is designed to 1.5% per rail, and the project's sign-off
       configuration holds the measured drop to that as a goal.
     - sign-off run (IR drop at 1.5%)
     - closed: 0.992% worst (VSS) and 0.970% (VDD) in run r03, under the
       1.5% goal, after the grid's M7 landings and channel straps
   * - R11
     - serious
     - The macro band, front end and net strip came to 205 to 217 um against
       a 200 um core, and the ``clk_net`` pin fell beside a macro.
     - The west strip is about 45 um, the macro pairs span about x = 47 to
       160 um, the tables sit north of the pairs, and a 40 um east strip runs
       full height beside ``clk_net``.
     - floorplan run with the floorplan check, placement run
     - closed: the floorplan check and check_placement pass (r01)
   * - R12
     - minor
     - A handshake output with a synchronous reset still completes one
       transfer at the first edge after its reset asserts.
     - Each handshake output is ANDed with the asynchronously asserted
       internal reset.
     - bench run resets (reset edges mid-cycle, with a check that no
       handshake completes in reset)
     - closed: the run fails with the reset gating removed
   * - R13
     - minor
     - A commit waiting behind a stalled head while more than 32,768 of its
       region's lines are acknowledged sees the 16-bit compare wrap and
       waits forever.
     - Each entry has a sticky reached bit, compared every cycle, and
       ``cm_valid`` is held until the handshake.
     - bench run commitwrap (``cm_ready`` held low over 32,768 acknowledged
       lines)
     - closed: the run fails with the sticky bit removed
   * - R14
     - minor
     - The slot is chosen at E2 and written at E4, so the scheduler could
       read a new line's order-table entry before it is written.
     - Unsent lines are counted from the written-slot pointer, which
       advances at E4.
     - bench run oneline, pipeline model
     - closed: the run checks the header of one line after idle, and the
       pipeline model finds no early read
   * - R15
     - minor
     - 256 lines hold 819 ns of stream, so the sustained rate depends on how
       fast the replica acknowledges.
     - The rate is specified for acknowledgements within 700 ns.
     - bench run workload at 700 ns (must pass) and 1,000 ns (recorded)
     - closed: 4.000 at 700 ns, 2.959 recorded at 1,000 ns
   * - R16
     - minor
     - Only M6 runs east-west over the macros, and the 522 bus wires would
       take 62% of it.
     - The buses are split between M6 over the macros and the band north of
       them, and the macro straps keep clear of that path.
     - global route run (congestion per layer over the macro band)
     - closed: M6 is the busiest layer at 36%, and the overflow left after
       repair is within real capacity (r02)
   * - R17
     - minor
     - Input hold at FF needs 240 to 290 ps of added delay, not 200, the
       stock cell list bars the HB delay cells, and hold cells were
       under-counted.
     - The budget and cell estimate are restated, and the HB delay cells
       are allowed.
     - route run (hold repair at FF, inserted cells counted by type)
     - closed: about 9,000 delay cells, more than the 7,000 estimated, and
       hold met at FF (r02)
   * - R18
     - minor
     - The plan quoted the wrong size ceiling.
     - The planned size is locked at 100,000 cells, so synthesis may hold up
       to 150,000 logic cells.
     - synthesis run (size check)
     - closed: 44,012 logic cells of the 100,000 planned (r02)
   * - S1
     - serious
     - Two enabled regions whose commit words lie in one 64-byte line get
       both commits in one write, and only the lower region's is held, so
       the other commit is lost.
     - An enable is refused when its commit word shares a line with an
       enabled region's commit word.
     - bench run regions (enable with a commit word in another region's
       commit line refused)
     - closed: the run fails with the commit-line check removed
   * - S2
     - serious
     - One lost packet draws a NAK(n) for each packet behind it, and each
       NAK counts a retry and restarts the replay, so the retry limit is used
       up and the scheduler stops.
     - While a replay started by NAK(n) is outstanding, further NAK(n) are
       ignored until packet n is acknowledged or times out.
     - bench run loss (one lost packet followed by repeated NAKs), message
       model
     - closed: the run fails with the NAK filter removed (four replays of one
       packet), and the message model confirms the rule
   * - S3
     - serious
     - A core reset shorter than the 30 ns the cfg side needs to see it
       resets the core's toggle before the cfg side copies it, so the bridge
       repeats its last access.
     - The core's internal reset is stretched by 64 core cycles, so it lasts
       at least 58.7 ns whatever the pulse.
     - bench run bridge (one-cycle core reset after odd and even numbers of
       accesses)
     - closed: the run fails with no stretch, after a one-cycle core reset
   * - S4
     - serious
     - With the scan-side gate open whenever a domain's OCC enable is low,
       the domain that is not selected captures on scan_clk, which capture
       sign-off (both OCCs enabled) never times.
     - The scan-side gate follows ``test_mode & scan_en`` alone, so a domain
       that is not selected gets no clock during capture.
     - OCC simulation (no edge on the unselected domain), sign-off run in
       capture mode
     - closed: the OCC simulations pass, and the bench's capture requests let
       exactly two beats through per request
   * - S5
     - serious
     - The scan-side gate opens at once while the functional gate closes
       only after its synchronizer, so a scan_clk edge soon after the change
       is ORed with functional pulses and gives a narrow pulse.
     - The tester keeps scan_clk low for 8 functional cycles after any change
       that opens the scan-side gate, and raises ``scan_en`` no sooner than
       16 functional cycles after ``occ_capture``.
     - OCC simulation with the rules at their limits and a case that breaks
       them (must fail)
     - closed: the OCC simulations pass with the rules at their minimum over
       a phase sweep

Changes after the first full pass
=================================

A review of the landed files after run r04 led to these changes of the
design and its flow. Fixes to the documents alone are not listed.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Change
     - Reason
     - Run
   * - The designed ``clk_core`` trunk is taken out of the specification.
     - The worst setup paths are west-port inputs, whose hold delay cells
       follow the clock's arrival at the west port flops. The trunk brought
       the clock there 7 to 10 ps later than the tree builder's tree.
     - r05
   * - A post-route ECO stage reads the routed database, repairs what misses
       on extracted wires at SS and FF, and is what sign-off reads.
     - A routed block needs a scripted last repair that leaves the rest of
       the layout in place. Its netlist is proved equal to the RTL.
     - r05 baseline (nothing to repair)
   * - The bench times snoop acceptance to the order-table write and the
       commit check on every transfer and commit.
     - The two figures that the specification fixes (four core cycles and
       one core cycle) had no check.
     - bench, four-state runs

Changes for release 1.1
=======================

Release 1.1 recovers the hold delay cells that no real check needs and
routes without global-route overflow. The RTL, the outline, the port
budgets and every limit stay as in release 1.0. Each row names the cause
that the reports of the 1.0 layout showed, and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Change
     - Reason
     - Run
   * - Shift mode takes no check on paths from the west, east and north
       inputs, and the flow gives them no scan_clk budget. The scan shift
       simulation drives random values on every functional input in every
       shift cycle.
     - With ``scan_en`` high a scan flop takes SI, but the kit's scan flop
       has D-pin checks without a condition, so the shift mode timed hold
       on D pins that capture nothing. The worst hold path of 1.0 was one
       of them (``sn_data[279]`` at FF, +5.9 ps in shift against +46.7 ps
       in func), and every west and east input carried about 40 ps of
       delay at FF for it.
     - trials before r08, record run r09
   * - The SRAM hold margin of the flow drops from 50 ps to a 5 ps guard
       band, 10% of the Liberty's 50 ps hold, as the typical-only view's
       delays are derated.
     - The flow asked 50 ps of hold on top of the macros' own 50 ps with
       no written basis, and the ``wd_in`` pins kept about 71 ps of hold
       slack at FF after repair.
     - r09
   * - Hold repair mends only the ends that miss, and the global route and
       route stages first take out the delay cells that every path through
       them can spare.
     - The router's hold repair padded ends that met their margin, and the
       clock tree stage's estimate put its trees later than the routed
       ones, so west inputs kept up to 87 ps of hold slack at FF and their
       setup at SS paid two to three times that.
     - r09
   * - The flow times the west inputs with 80 ps and the west outputs with
       60 ps of setup in hand.
     - Release 1.1 asks for 80 ps of setup at SS on the west interface;
       repair keeps to the flow's own budgets.
     - r09
   * - Placement is routability-driven, aiming at 85% of the routing
       capacity, and global route keeps 15% of M6 for the detailed router
       where it kept 25%.
     - The 1.0 overflow lay over the packer's logic in the east strip, at
       up to 71% cell density in a 10 um tile, and over line buffer 0,
       where the write data of line buffers 1 to 3 crosses on M6, the only
       horizontal layer above the macro.
     - r09

ECO 1 review
============

The plan of ECO 1 (the replay count register of release 1.2) was reviewed
before its RTL patch was written, by a reviewer who saw only the requirements
and the plan. Findings E1 to E12 follow, with the fix that the plan and the
ECO stage took.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - E1
     - serious
     - The plan counted a replay when the scheduler's retry-bump flag fell.
       After NAK(7), a net reset that ends before packet 7 is set up, or an
       ACK(9) that acknowledges everything first, also lowers the flag, so
       each would count a replay that the interface specification says is
       not counted.
     - The count pulse is the set-up strobe while the bump flag stands and
       the retry limit is not passed.
     - bench run replays (patched bench), equivalence of the ECO netlist
       with the patched RTL
   * - E2
     - serious
     - Stitching before placement left "nearest" undefined, and 32 counter
       flops next to the read-data flops would all join one or two chains,
       breaking the 16 equal chains (to within one flop).
     - The flops are placed first and then shared out, two or three to each
       chain, shortest chains first. Chain 0 holds only clk_net flops, so its
       flop joins at the head behind a lockup latch clocked like it. The new
       lengths and inversions are in the rewritten chain file.
     - floorplan check on the ECO layout (chains), scan shift simulation of
       the ECO netlist
   * - E3
     - serious
     - A clock leaf chosen by distance could be behind another gate than
       the one that the new netlist gives the flop.
     - Each new flop takes a leaf of the tree below the cell pin that drives
       its clock in the new netlist (``u_occ_core.u_or/Y``), found by name.
     - equivalence of the ECO netlist (clocks), sign-off frozen clock_tree
   * - E4
     - serious
     - Up to 32 new sinks on the one leaf nearest the register file would
       double its load, and the frozen tree allows no new clock buffer.
     - A leaf takes at most three new sinks.
     - sign-off clocks and electrical, clock tree check on the ECO layout
   * - E5
     - serious
     - The routed database is full of fill, so locked start cells leave no
       free site, and taking all fill out could count as cells removed.
     - Only the fill within a few microns of each new cell is taken out, and
       the gaps are filled again at the end. Sign-off's frozen check does
       not count fill.
     - sign-off frozen (placement) and goals
   * - E6
     - serious
     - The new read mux is built differently by synthesis, so far fewer
       gates are shared than the plan's 80 assumed, which endangers the
       cell and net bounds.
     - The estimate was taken again from the patch report before the first
       ECO run (1,028 cells added), and gates are also reused where a net
       of the database has the same function over 4,096 random patterns,
       which the equivalence proof then confirms.
     - patch report, sign-off frozen figures and goals
   * - E7
     - serious
     - With a registered count pulse, "counted in the set-up cycle" and a
       clearing write decoded in the next cycle gave a different outcome
       from the plan's, and no outcome for a read in that cycle.
     - The count cycle is the cycle after the set-up, and both same-cycle
       rows and a window at the ports are given against it.
     - bench run replays, unit bench of the counters
   * - E8
     - serious
     - New loads on the scheduler's tight nets (+26.8 ps at SS in 1.1) and
       repair that resizes start cells would move their neighbours.
     - Start cells are locked and kept from resizing during repair, and a
       frozen net with less than 60 ps of setup slack feeds its new loads
       through a buffer beside its driver.
     - sign-off slack, frozen placement (no cell moved)
   * - E9
     - minor
     - A new cell under existing wires can leave shorts or unreachable pins.
     - Every net whose pins changed is routed again, and the router's own
       repair reroutes neighbours it must. Sign-off checks routing and DRC.
     - sign-off routing, drc, lvs
   * - E10
     - minor
     - A NAK and a timeout that start replays in the same cycle leave the
       field open.
     - The NAK wins, and the interface specification says so.
     - equivalence (RTL behaviour), bench run replays
   * - E11
     - serious
     - The plan named no equivalence reference, no limits and no views.
     - The configuration includes the block's limits unchanged, names the
       patched copy as its design, and make builds every hand-off view of
       1.2.
     - make signoff on both configurations
   * - E12
     - minor
     - No model change and no reset or first-access tests were named, and a
       port run cannot reach saturation.
     - The bench patch changes the reference model and adds the reset and
       first-access cases, and a unit bench deposits counts near 0xFFFF.
     - bench run replays, tests/unit/replays
   * - V1
     - serious
     - Found by the ECO's bench, not by the review, and present in release
       1.1. During the replay of NAK(150), NAK(153) reaches the scheduler
       in the idle cycle in which it sets up the next packet of that
       replay (156). The entry step reads the entry at the old cursor, the
       request does not abort it, and packet 153 is resent only by the
       timeout, about 1.9 us later. REPLAYS counted the replay anyway.
     - The scheduler's idle state loads its restart flag from the request,
       so the step is dropped and the replay starts again from packet 153.
       The RTL patch carries the fix, and ``u_scheduler.restart_q`` is a
       changed register of the ECO.
     - bench run replays (four sweep points failed on the 1.1 scheduler),
       bench run loss, equivalence of the ECO netlist

Speed grade review
==================

The plan of the 1.2 GHz grade (release 1.3) was read by one reviewer who had
no part in it, against the requirements, the locked limits and the project
as released in 1.2. Findings S0 to S8 follow. The first step of the grade
(the bench at both core periods and the trial layout r13) closes S0, S1,
S3, S5 and S8, and measures what S2 and S4 need. The rest belong to the
grade's implementation.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - S0
     - serious
     - At clk_core 833.333 ps, bench run replays of release 1.2 failed six
       times, because its timeout meets took their leads in ns while the
       timeout period follows the core period. Locked as it was, the bench
       could not have been mended.
     - Every wait of the bench patch follows the core period, by the rules
       in its README, before the bench is locked.
     - All 13 runs at 0.888889 and 0.833333 ns (both configurations and
       ``make bench-periods``), replays at 0.80 ns, ``lre_1200``'s bench in
       CI
   * - S1
     - serious
     - The flow keeps 440 ps on the west inputs and 420 ps on the west
       outputs. At 833.3 ps these are misses that repair cannot close, and
       repair would churn there ahead of the real core paths.
     - The constraints of each grade are derived by period, and the flow's
       west delays stand at the 360 ps budget; a few ps are kept in hand
       only in the post-route ECO.
     - Trial r13, with the flow's and the mode's west slack side by side
   * - S2
     - serious
     - An earlier clock at the west output flops, counted against the mean,
       gains nothing against a budget counted from the pin. Only a lower
       absolute arrival helps, and pushing the other sinks later costs
       insertion and skew.
     - Margin from the data side: only the 70 west output flops may be
       sized and given a faster threshold, and the west-edge latency is
       capped at about 277 ps in the budget and the clock-tree check.
     - Trial r13 measured 308 to 319 ps at those flops after global route
       and -56.1 ps on ``sn_ready``; the cap and its check come with the
       grade
   * - S3
     - serious
     - Once the lock moved on, ``make signoff`` at 6e342fa, 0aaa437 or
       64277ee beside the lock fails its lock check, though the README told
       the reader to run it.
     - The README says that an earlier release is rebuilt at its commit in
       a clone with no lock beside it, and that r07, r10 and r12 stand as
       their sign-off.
     - Run r14, the instructions tried for release 1.2
   * - S4
     - serious
     - Separate power targets at 1.2 and 1.125 GHz on one layout can
       disagree: a layout that meets the second can miss the first once
       scaled.
     - One budget for the layout, from the trial's split into what scales
       with clk_core and what does not.
     - Trial r13, power section
   * - S5
     - serious
     - The OCC simulation ran the core OCC only at 888.889 ps.
     - The core OCC and both of its failing cases run at 833.333 ps as
       well, in ``make signoff``.
     - ``make occ-sim``, 7 cases
   * - S6
     - minor
     - Re-pipelining the scheduler changes the pipeline that the Murphi
       pipeline model describes.
     - The model is updated and ``make model`` run before the scheduler's
       RTL changes.
     - Release 1.3 changes neither how the scheduler reads protocol state
       nor how it writes it: the count reads the states that the scheduler
       already acts on and writes only the statistics counters, and the
       other changes are register copies and a compare tree. The models
       stand unchanged and were not run again.
   * - S7
     - minor
     - Mutants stand at 27 of 30, and one or two survivors in changed RTL
       would drop the score below 85% while the bench is locked.
     - A survivor that drops the score below the bar is listed with its
       reason and missing test, and gets the test when the lock is lifted.
     - Mutant run of each landing
   * - S8
     - minor
     - CI grows by a second configuration's bench.
     - CI time is measured alone after the change, and a check that it runs
       twice is trimmed.
     - CI time in the README
   * - V2
     - serious
     - Found by the amended bench at 0.80 ns, and present in release 1.2.
       NAK(21) sets up packet 21 for its replay and ``REPLAYS`` counts it,
       but an ACK(23) taken in the next cycle makes packet 21 stale while
       the scheduler is in READY, so the scheduler returns to IDLE and
       nothing is resent. The interface specification counts a replay when
       the first packet that it resends is set up, and not one that resends
       nothing. The read after it returns 0x00000009 for 0x00000008. The
       window is one core cycle wide, and the bench meets it only at 0.80
       ns, where eight core cycles are exactly five net cycles.
     - Mended in release 1.3: the set-up only arms the count, and the count
       is taken when the scheduler starts to read the first packet that the
       replay resends. Release 1.2 keeps the miss.
     - ``make bench-periods`` (replays at 0.80 ns); ``tests/unit/stale_replay``
       sweeps the ACK over the window at both grade periods (fails 26 and 15
       of 624 trials on the RTL of 1.2, passes on 1.3's)

Review of the grade's plan
--------------------------

Before the grade's RTL and layout changes, its plan in the specification
(section Speed grade 1.2 GHz) and the interface specification were read by
one reviewer who had no part in them, against the requirements and the plan
alone. Findings G1 to G9 follow. Where a finding needed a figure, it was
measured on the database of trial r13 with the grade's func constraints
after global route.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - G1
     - serious
     - The 277 ps west-edge cap leaves out the 5% late derate. With the
       clock at 277 ps, 70 ps of flop and 80 ps of gate and port buffer,
       the derated arrival is 1.05 times 427, 448.4 ps, against 448.3 ps.
       The 21 ps said to be kept for routing is the derate itself.
     - The cap is derived with the derate: 448.3 / 1.05 = 427.0 ps for
       clock and data together, less the data path as laid out, less the
       margin kept for routing and extraction. The figure is set in the
       tree settings from the routed data path and checked by the clock
       tree check.
     - Clock tree check with the cap, seen to fail once; west outputs of
       ``lre_1200`` in sign-off
   * - G2
     - serious
     - The core reset's release is a timed path to the reset gates of
       ``sn_ready`` and ``cm_valid``, and it starts at the reset
       synchronizer, which no cap covers and which drives every synchronous
       reset of the core. Measured in r13: ``u_rst_core.sync_q[1]`` to
       ``sn_ready`` at -35.4 ps (clock at 318.5 ps, 60.5 ps clock to
       output, 103 ps of four cells).
     - A port copy of the core reset: a flop that equals ``core_rst_n`` in
       every cycle (asynchronous assert from the port, the same next state
       as the synchronizer and stretch counter), placed at the west edge
       under the cap, and driving only the handshake outputs' reset gates.
     - ``lre_1200`` setup on the west outputs; bench run resets at both
       periods; equivalence of the netlist with the RTL
   * - G3
     - serious
     - The cap moves the capture edge of the port-only copies earlier, and
       the copies' D logic is the commit release and the buffer-level logic
       of the one-cycle checks. In r13 the paths into ``ready_q`` and
       ``out_valid_q`` had +29.5 ps and +68.0 ps at a clock of 308 to
       319 ps, so 40 ps less clock would leave ``ready_q`` about -10 ps.
     - The cap is set no lower than the copies' D paths allow, and
       the flow repairs both sides of each copy together. The commit check
       stays in one cycle.
     - ``lre_1200`` setup at SS into the copies and from them to the ports
   * - G4
     - minor
     - The plan said the cap lowers the FF capture clock of the west
       inputs, but it covers only the 70 output flops. The inputs keep
       their 175 to 186 ps at FF and their delay cells, at +11.9 ps of setup
       in r13 before detailed routing.
     - The claim is dropped from the specification. The inputs are watched
       in every run record, flow and sign-off side by side.
     - ``lre_1200`` setup on the west inputs; hold cells by the cell check
   * - G5
     - minor
     - The 1.2 GHz power bound is looser than its own rule: 71.8 times
       (1 + 0.0667 times 0.61) is 74.72 mW, not 74.8 mW.
     - ``lre_1200`` holds its power to 74.7 mW as a goal, tighter than the
       plan's figure.
     - ``lre_1200`` power in sign-off
   * - G6
     - serious
     - The interface specification excluded a replay from ``REPLAYS`` only
       when it was replaced before its first packet was set up, so a NAK
       whose set-up packet goes stale in the next cycle and resends nothing
       was counted by the text, against the rule that only a replay that
       resends a packet counts.
     - The exclusions are written in terms of a packet being resent, and
       the stale case is listed.
     - ``tests/unit/stale_replay``; bench replays at 0.80 ns
   * - G7
     - serious
     - No outcome was given for an ACK that meets the replay's first packet
       one or two cycles after its set-up, though what leaves on TX and in
       ``REPLAYS`` depends on that one cycle.
     - A row in the interface specification's table of meeting requests
       gives both outcomes.
     - ``tests/unit/stale_replay`` sweeps the ACK over the window at both
       periods
   * - G8
     - minor
     - Figures that verification needs (the timeout, the core reset's
       length, the replay example) were given in ns at 1.125 GHz only, the
       same class of fault as S0.
     - They are given in core cycles, with both grades' times.
     - Bench runs timeouts and resets at both periods
   * - G9
     - minor
     - The port-only copies have the same next state as their originals,
       so synthesis could merge them and the buffer on the port path would
       return.
     - Synthesis keeps registers, and the copies are checked in the
       synthesized netlist. The OCC runs at both periods already (S5).
     - Count of the copies in the netlist; equivalence

Status in release 1.3
---------------------

The grade's implementation (runs r16 to r22) closes S2 (west outputs
positive at both grades, west-edge latency under its cap and checked by the
clock tree check, which fails its bad case), S6 (no model change needed,
see its row), V2, and G1 to G9 as their rows give. G2's port copy first
read the synchronizer's first stage in its next state, which broke the
crossing check's rule that a first stage feeds one flop (run r20). It is
now cleared by the second stage and takes its next state from the second
stage and the stretch counter, and the crossing check passes (runs r21 and
r22). S4 is met, narrowly: 71.76 mW at 1.125 GHz and 74.69 mW at 1.2 GHz in
sign-off (run r22). The 0.34 mW that run r20 drew over run r21 sat in the
clk_core tree, where the tree builder had put 979 buffers against 885; at
equal sink density it had split the same sinks into about 11% more leaves
(run r26). S7
came true: the grade's RTL leaves the locked bench at 24 of 30 mutants. The
extra testbench (``tests/extra`` of release 1.3) catches two of the six survivors, which
brings both configurations to 26 of 30 outside a release, but sign-off
counts an extra bench at no release, so the mutant bar is not met at a
release. ``tests/extra/README.rst`` names the test that each of the four
other survivors lacks. A third attempt ran each of the locked bench's 13
runs at seeds 1 to 16 and both core periods against each survivor (run
r24, 2,496 runs) and caught none, so S7 stays open as its row foresaw: the
miss is listed in the bench's pending list with its figure and cause, and
each survivor gets its test when the bench lock is lifted. Release 1.3.1
closes S7 (T1 below).

Review of release 1.3.1
-----------------------

The plan of release 1.3.1 was reviewed against the requirements and the
runs of release 1.3. Findings T1 to T5 follow, with their status in 1.3.1.

.. list-table::
   :header-rows: 1
   :widths: 5 8 26 24 19 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - T1
     - serious
     - The release run of 1.3 (r25) fails at both grades on mutants alone,
       24 of 30 against 26. The locked bench cannot reach mutants 11 and 29
       of the grade's region compare, and the extra bench that catches them
       counts at no release. All three attempts ran the locked bench, so
       none could add a test.
     - The lock of the bench is lifted after the grade's release. The main
       bench takes the region enable checks, and survivors 6, 8, 21 and 26
       get a test where a port shows them.
     - ``--release`` of both configurations, mutants by the main bench
       alone
     - Closed in the bench. The regions run now checks enables over the
       whole line address and catches mutants 11 and 29, the ring run takes
       the second-write and reset sweeps, and the resets run the net-reset
       rounds, so each configuration keeps twelve runs and the extra bench
       is gone. The main bench alone catches 26 of 30 and 20 of 20 in both
       configurations. Survivors 6, 8, 21 and 26 have no port that shows
       them (rows M6 to M26). The release run r28 passes at both grades.
   * - T2
     - minor
     - The specification said that the in-flight entry's packet sequence
       checks the entry against the window, but only assertions read it.
       Mutant 26 inverts one of its bits and survives, because the mutant
       build leaves assertions out.
     - The specification says that no logic reads the field and that it
       serves the assertions of the scheduler and retire unit.
     - Specification, section Scheduler, in-flight table and retire;
       survivor list
     - Closed. A copy of the RTL with mutant 26 put in by hand fails the
       scheduler's assertion 800 times in the four-state workload run and
       130 times in oneline. Both runs still printed ``BENCH PASS`` and
       passed, so the four-state runs now also fail on the simulator's exit
       status and its ERROR lines.
   * - T3
     - minor
     - The Liberty models carried func arcs only, so the top could time its
       scan chains and at-speed capture through the block only from the
       flat netlist and SPEF.
     - Shift and capture Liberty at SS and FF of the one layout, checked
       like the func pair.
     - ``[[rebuilt]]`` in both configurations; ``make check-views``
     - Closed (run r27). All four differ from func and ship, and one set of
       six models serves both grades (``make check-grade-views``).
   * - T4
     - minor, stands
     - Power is met by 0.04 and 0.015 mW, while the tree builder's
       clustering moves clk_core tree power by about 0.4 mW between
       near-equal placements (r26), and shift hold at FF has 0.9 ps. Both
       repeat exactly at a fixed thread count.
     - None in 1.3.1, which keeps the layout. A later power change starts
       from these figures.
     - Power and hold of each release run
     - Stands. The layout is r22's byte for byte, and run r28 found r22's
       figures again.
   * - T5
     - minor
     - The two latencies that the architecture fixes are asserted only in
       four-state runs, because the Verilator build leaves the probes out.
       ``make signoff`` ran three of those runs, and the whole four-state
       bench last ran at c75d752, before the grade changed the front end
       and the commit gate.
     - The four-state bench at both grade periods becomes an own step of
       ``make signoff``, and the README gives the worst of each figure.
     - ``make bench-latencies`` in the release run
     - Closed. ``make bench-latencies`` runs all 13 tests at 888.889 and
       833.333 ps. The worst is 4 core cycles from snoop acceptance to the
       order-table write and 1 core cycle for the commit check, reached in
       12 of the 12 runs that time any (ring captures nothing), at both
       periods (run r28).
   * - M6
     - none
     - Survivor 6: the ack crossing's core side is ready as soon as a clear
       ends, so after a net reset the core takes ACK events up to 15 core
       cycles sooner.
     - None needed.
     - None can show it
     - Stands. The interface specification (sections ACK and NAK
       processing, Net reset alone) bounds neither the time from an
       accepted frame to the commit that it releases nor the order of that
       commit against the replay that the net reset starts, so the same
       commits and packets leave, at most in another order between the
       commit channel and the TX port.
   * - M8
     - none
     - Survivor 8: the bridge loads its held write data in every cfg cycle,
       not only when a request is handed over.
     - None needed.
     - None can show it
     - Stands. By the ring protocol the node changes its write data only
       while it collects a request and when read data returns, and a
       request for this node that arrives while one is open is forwarded,
       not collected, so the held data is still the open request's own
       when the core copies it.
   * - M21
     - none
     - Survivor 21: the first stage of the in-flight port owner resets to
       the wrong value.
     - None needed.
     - None can show it
     - Stands. The wrong owner reaches the last stage for one cycle, two
       core cycles after a core reset ends, when by the reset state the
       engine is disabled and the buffer empty, so the scheduler is idle
       and no in-flight read is taken back.
   * - M26
     - none
     - Survivor 26: bit 14 of the in-flight entry is written inverted.
     - None needed.
     - T2
     - Stands in sign-off, whose mutant build leaves assertions out. The bit
       is in the packet sequence field, which only assertions read (T2),
       and the four-state runs catch it through them.

Review of release 1.4
---------------------

The plan of release 1.4 (clock gating and spare cells) was reviewed before
the RTL. Findings P1 to P4 follow, with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 8 26 24 19 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status in 1.4
   * - P1
     - serious, in part
     - The locked bench of 1.3.1 meets the mutant bar exactly, so any new
       survivor in the gated RTL would fail the release.
     - The gate replaces the hold multiplexers, so a stuck-open enable
       corrupts stored lines. The mutant check runs on the new RTL before
       layout.
     - Mutant checks of ``lre`` and ``lre_1200`` on c31e258; run r31
     - Closed: 26 of 30 and 20 of 20 in both, the same four survivors.
   * - P2
     - serious
     - Gating the commit gate's entries in the west strip would add a
       stage in front of the one-cycle commit check and raise the west
       port flops over their 277 ps cap.
     - The commit gate and region table stay ungated. The gates hang on a
       tap of the built tree, so the gated registers land in the domain's
       spread.
     - Run r30 (trial), run r31 (clock and gate reports)
     - Closed: west edge 253.3 ps, insertion 305.0 ps, spread 54.2 ps at
       SS, commit check and west paths met at 1.2 GHz (setup +23.8 ps).
   * - P3
     - minor
     - Removing the hold multiplexers raises the SLVT share.
     - SLVT share watched.
     - Run r30 stage reports
     - Closed: 4.7% of cells at global route, against 28%.
   * - P4
     - minor
     - Each entry spreads over the whole crossing, so clustering from the
       core net's density would put about 1,470 leaves on the gated nets,
       and chains by location would join gated subtrees at every link.
     - Clustering per net from its own density, gates fixed at the
       crossing's centre, chains walk each gate's flops as a group.
     - Run r30 (trials A to E)
     - Closed: 72 to 84 tree buffers a gated net, SI hold cells in the
       crossing 61 against 5,128.

Review of release 1.4.1
-----------------------

The plan of release 1.4.1 (a metal-only change on release 1.4's layout) was
reviewed against release 1.4's RTL, floorplan check, ECO 1's run record and
the sign-off command's frozen check before the change was written. Findings
E1 to E4 follow, with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 8 26 24 19 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status in 1.4.1
   * - E1
     - serious
     - A ``[frozen]`` table that lists M1 fails on any change that
       connects a pin: the spare's open output gains a V1 via whose M1 pad
       counts as new on M1, and the via that ``u_tie_0`` loses counts as
       gone.
     - The table keeps placement, base layers, pins, pin order and outline
       and lists no metal layer. The masks up to M1 are not claimed as
       reused, and the run record lists the shapes that differ per GDS
       layer.
     - ``frozen`` of ``lre_eco2`` and ``lre_eco2_1200`` in the release
       run; ``make eco2-layers`` in its record
     - Closed: frozen passes with 0 cells added, removed, resized or moved
       and 68 nets routed again; M1 to M7 and V1 to V6 differ, no placed
       cell other than a via (run r34; run r35 at the release).
   * - E2
     - serious
     - Taking the change from a diff against a resynthesized netlist hands
       the ECO stage hundreds of gates (ECO 1's diff gave 913 new cells)
       against 384 logic spares.
     - The change is written by hand on 1.4's netlist, 28 gates and one
       flop, each naming the net that it taps or cuts. The patched RTL's
       synthesis is only the reference for equivalence.
     - The ECO stage's list of spares; ``equiv`` and ``rtl`` of both ECO
       configurations; ``make eco2-equivalence``
     - Closed: 29 spares listed, the ECO netlist proven equal to the
       patched RTL (run r34; run r35 at the release).
   * - E3
     - serious
     - The floorplan check of the final layout expects version 0x02 from
       the tie cells' masters, fails a version tie that drives nothing and
       fails every reconnected spare, so 1.4.1 would fail on the plan's own
       steps.
     - The check of 1.4.1 takes the ECO stage's list of reconnected spares
       and version 0x03, read from the wiring, with ``u_tie_0`` unloaded.
       The check of release 1.4 is unchanged, and the 1.4.1 variant fails
       on a spare outside the list.
     - ``make eco2-check-floorplan`` in the release run, and the bad cases
       ``floorplan_eco2_*`` of its self-test
     - Closed. The variant also found that bit 0 feeds a second pin through
       a tie copy made by placement's tie repair (``_47709_ A3``), which
       the stage now moves too.
   * - E4
     - minor
     - ``TIMEOUT`` = 1 is taken but times a packet out 65 to 128 core
       cycles after it is sent, far inside the 700 ns round trip, so the
       engine still stops at the retry limit.
     - Only 0 is refused, since a wider bound would break the bench's short
       timeout tests. The interface specification says that a timeout
       shorter than the round trip ends the same way.
     - Interface specification, Timeout write refused
     - Closed in the specification.

Review of release 1.4.2
-----------------------

Two faults of release 1.4.1 against the interface specification were found
after its release, and release 1.4.2 repairs both in a new layout. Each has
a bench run that fails on 1.4.1's RTL and passes on 1.4.2's, and hand
mutants of the repair that the bench catches (``make repair-mutants``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 26 24 19 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status in 1.4.2
   * - F1
     - serious
     - ``TIMEOUT`` = 0xFFFF never times a packet out, because the age is a
       16-bit difference of the time base and the send time. A larger
       age wraps back to a small one, so a check that comes late (behind a
       replay or a MAC stall) also misses a large ``TIMEOUT``.
     - A 17-bit time base and send time, and a sweep that sets an aged
       flag per in-flight entry once its age reaches 2^16 units
       (specification, Scheduler, in-flight table and retire).
     - Bench run ``longtimeout`` (``make bench-long``): 0xFFFF, 0xFFFE,
       and a timeout due behind a MAC stall of 8.65 million core cycles
     - Closed: at 888.889 ps the replay comes 4,194,267 core cycles after
       the header at 0xFFFF (window 4,194,176 to 4,194,368), and 60 core
       cycles after the stall ends; 4,194,283 and 63 at 833.333 ps (runs
       r38 and r39).
   * - F2
     - serious
     - A core reset while the MAC holds ``tx_tready`` low for longer than
       the core's internal reset does not close the packet in progress:
       the packer acts on the reset only when its pipeline moves, a queued
       trailer keeps its good CRC, and a prepared header starts a packet
       from the emptied crossing.
     - The packer closes the packet in the first cycle in which it sees
       the reset, in the prepare register and both output slots, and a
       sticky flag holds it until the packet is closed (specification,
       Packer and ack receiver).
     - Bench run ``resets``: 31 core resets with the MAC holding a beat, of
       1 to 5 core cycles and with stalls of 0 to 600 net cycles, four of
       them with the engine enabled again during the stall, and 60 resets
       swept across the start of a packet with ``tx_tready`` high
     - Closed: each cut packet ends with the inverted CRC by the third
       net cycle with ``tx_tready`` high, a trailer already on the bus
       keeps its good CRC, and nothing follows before new lines (runs
       r38 and r39).

Review of release 1.4.3
-----------------------

One fault of release 1.4.2 against the interface specification was found
after its release, and release 1.4.3 repairs it in a new layout. The bench
rounds that show it fail on 1.4.2's RTL and pass on 1.4.3's.

.. list-table::
   :header-rows: 1
   :widths: 5 8 26 24 19 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status in 1.4.3
   * - F3
     - serious
     - A second core reset while the MAC still holds a beat of the packet
       that the first reset closed inverts that packet's queued trailer
       back to its good CRC, because the abort flag has cleared with the
       trailer still in an output slot. A cut packet whose inverted trailer
       was pushed after the first reset becomes a truncated frame with a
       valid CRC in the same way.
     - The abort flag clears only once both output slots are empty, so a
       second reset finds no packet in progress (specification, Packer and
       ack receiver).
     - Bench run ``resets``: 110 rounds of two core resets in one MAC
       stall, the last line beat, the header or a line beat held, one-line
       and four-line packets, the second reset swept over 0 to 150 net
       cycles after the core has left the first
     - Closed: every round ends with the inverted CRC and nothing after it
       (run r40).
