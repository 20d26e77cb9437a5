=======================================
r02: first sign-off of the routed block
=======================================

The flow took the four-region netlist from commit 52c232b through the trees,
global and detailed routing, fill and the GDS merge in about eight minutes on
eight threads. The whole sign-off run then took 24 minutes. Timing closed in
every mode at both corners on extracted wires, and the failures were in the
netlist that the sign-off tool reads, in the DRC deck and in the benches.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - slack, clocks, electrical, constrained, exceptions, corners
     - pass
     - worst setup +9.4 ps (func and capture, SS), worst hold +3.3 ps (shift, FF)
   * - placement, grid, macros, routing, lvs
     - pass
     - 0 router violations, 524,970 um of signal wire
   * - rtl, structure, crossings, equiv, power, ir, gatesim (final)
     - could not run
     - each SRAM clock buffer and its output net had one name
       (``u_inflight_table.u_macro_clock``), which the netlist reader refuses
   * - parasitics
     - fail
     - the same six SRAM clock nets, read under the clashing names
   * - drc
     - fail
     - 59 markers of M7.W.2 (an M7 shape wider than 640 nm in x), where the M6
       to M9 via stacks of the grid land on M7
   * - sdc
     - fail
     - ``uncertainty/shift``: the locked limits give the functional clocks no
       shift mode (listed as open)
   * - bench, coverage, gatesim (synthesized)
     - fail
     - the bench still expected region counts to restart on a new enable,
       which the specification no longer says
   * - mutants
     - could not run
     - the bench failed on the RTL as Yosys reads it (below)

The mutant check runs the bench on the RTL as Yosys reads it, and there the
workload released a commit of region 0 at 56 of its 64 lines. The scheduler
wrote each line's region into the in-flight entry with a variable-offset part
select, which Yosys writes out as a negative-offset select, and Verilator then
put every region into the first field. Commit 48be777 writes the field with
constant selects. Commits 3ce6d2e and 3c97192 give the SRAM clock nets and the
scan enable nets names of their own, and the grid is being reworked for the
M7 rule.

.. list-table::
   :header-rows: 1

   * - figure
     - r02
   * - placed cells (taps and fill aside)
     - 60,404
   * - utilization
     - 58.2%
   * - core
     - 214.11 x 139.86 um
   * - die
     - 222.75 x 148.50 um (33,078 um2)
   * - clk_core mean arrival at SS
     - 269 ps
   * - SLVT share
     - 2.8%

Not judged in this run: IR drop and power (no netlist), coverage and mutants.
