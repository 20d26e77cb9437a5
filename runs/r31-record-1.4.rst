============================================
r31: release 1.4 candidate, recorded run
============================================

Run r31 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the working
tree of commit 0931c80 (build folder ``/var/cache/rtl14-build``), 44.8
minutes. Both configurations ended in ``SIGNOFF PASS`` (29 passed each),
and the figures were written to ``runs/signoff.csv``. It is not the release
run, which had not been made then; run r32 is
(``runs/r32-release-1.4.rst``).

Two of the 22 own steps failed, both on scripts that named release 1.3.1's
files: ``unit-tests`` (the replay-count test did not compile the version tie
cells) and ``power-bad-cases`` (its partial activity file dropped instance
names starting with ``_0``, which the new netlist no longer has, so the bad
case passed). Both were mended in commit cabe87b and seen to pass and to
fail as meant alone, on the same build; the whole run was not repeated.

============================================ =============== ===============
Figure                                       r22 (1.3.1)     r31
============================================ =============== ===============
synthesized cells                            45,593          38,949
placed cells, 480 spare cells included       57,494          50,362
power at 1.125 GHz, 1.2 GHz                  71.76, 74.69    59.43, 61.52
setup at SS, 1.125 GHz, 1.2 GHz              +104.5, +48.9   +79.4, +23.8
hold, worst (FF)                             +0.9            +2.9
static IR drop, worst rail                   0.994, 1.030%   0.975, 1.011%
clk_core insertion, spread at SS (extracted) 274.8, 11.0     305.0, 54.2
west-edge latency at SS with late derate     271.5           253.3
DRC                                          0               0
mutants, coverage                            26/30, 20/20    26/30, 20/20;
                                                             99.91, 99.40%
============================================ =============== ===============

The clock figures come from ``build/flow/12_eco.clock_slow.rpt``. The gate
reports timed all twelve gates in six mode files at SS and FF.
