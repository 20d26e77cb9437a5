=============================================
r38: release 1.4.2 candidate, recorded run
=============================================

Run r38 built the layout of commit 013fcdf (the packer without the
unreachable branches that run r37 found, and the checked entry's aged flag
registered) at 8 threads in ``/var/cache/rtl15-build``, and then ran ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the working tree of commit
9fab287, whose RTL, constraints and layout scripts are 013fcdf's. The
recorded run took 48.5 minutes. All 24 own steps passed, and both
configurations ended in ``SIGNOFF PASS`` (29 passed each). The figures were
written to ``runs/signoff.csv``.

Layout
======

At placement of commit 3e30d05 the latest ``clk_core`` path with the flow's
constraints of the 1.2 GHz grade (+19.9 ps) ran from the checked packet's
sequence through the 256-way select of the aged flags into the timeout step
and the replay cursor. Commit 013fcdf registers that flag while the entry is
read. Its placement then showed one endpoint at -7.2 ps, the commit gate's
``word_q[27]`` behind a long wire, which the tree stage's repair took up
(+6.5 ps after the trees, +5.0 ps on global routes, +13.2 ps after the
post-route ECO, with no overflow and no router violation). The latest
routed endpoints are the commit gate's ``out_valid_q`` (+13.2 ps) and the
scheduler's state (+15.3 ps), with the flow's constraints.

Figures
=======

============================================ =============== ===============
Figure                                       r31 (1.4)       r38 (1.4.2)
============================================ =============== ===============
synthesized cells (flow)                     38,949          39,866
placed cells, 480 spare cells included       50,362          51,176
power at 1.125 GHz, 1.2 GHz                  59.43, 61.52    60.06, 62.22
setup at SS, 1.125 GHz, 1.2 GHz              +79.4, +23.8    +75.4, +19.8
hold, worst (FF)                             +2.9            +3.1
static IR drop, worst rail                   0.975, 1.011%   0.977, 1.012%
clk_core registers, latest, spread at SS     13,230, 305.0,  13,518, 294.7,
                                             54.2            58.2
west-edge latest arrival at SS               253.3           239.0
DRC, router violations                       0, 0            0, 0
mutants, coverage                            26/30, 20/20;   26/30, 20/20;
                                             99.91, 99.40%   99.92, 99.44%
============================================ =============== ===============

The clock figures come from ``build/flow/12_eco.clock_slow.rpt``. The power
split puts 0.33 mW of register clock power at 1.125 GHz into the 256 aged
flags. The release 1.4 column is run r31's (``runs/r31-record-1.4.rst``).
The SLVT share is 4.4% of cells and the layout holds 4,545 hold delay cells
(``check-cells``, against bounds of 28% and 7,000).

Sign-off's drawn survivors are 6, 8, 21 and 26, as in release 1.4. The
bench catches 19 of 19 hand mutants of the repairs and of the ``TIMEOUT``
refusal (``make repair-mutants``), and the long timeout run passes at both
grade periods. Nothing was skipped. The release run from a clean checkout
had not been made when this was written.
