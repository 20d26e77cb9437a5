===========================================
r22: release candidate of 1.3, both grades
===========================================

Run r22 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
clone of commit 5f85e02. It took 66.5 minutes. Every one of the 18 own
steps passed, and both configurations ended in SIGNOFF PASS::

    SIGNOFF PASS lre: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS lre_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

Change from r21
===============

Run r21 left one M6 edge west of line buffer 0 one track over the capacity
that the flow leaves to the global router. The flow now takes 10% off M6
in place of 15% (commit f85cd6e). Global route ends with no overflow::

    M6              732218        194558           26.57%             0 /  0 /  0
    Total          4220413        911239           21.59%             0 /  0 /  0

The detailed route and the ECO stage end with 0 violations, and DRC and LVS
pass. The tree stage is unchanged, so the clk_core tree keeps its 885
buffers.

Results
=======

============================== ================= =================
Figure                         lre, 1.125 GHz    lre_1200, 1.2 GHz
============================== ================= =================
setup at SS, func and capture  +104.5 ps         +48.9 ps
setup at SS, shift             +541.4 ps         +485.8 ps
hold at SS / FF                +27.7 / +0.9 ps   +27.7 / +0.9 ps
west out, sign-off / flow      +119.1 / +122.5   +63.6 / +67.0
west in, flow                  +106.6 ps         +51.0 ps
IR drop, VDD / VSS             0.974% / 0.994%   1.003% / 1.030%
power of the workload          71.76 mW (71.8)   74.69 mW (74.7)
============================== ================= =================

The worst setup end at both grades is ``u_frontend.port_valid_q`` to
``ready_q``, inside the block. The worst hold is a scan shift path at FF,
``scan_in[2]`` to ``u_tx_cross.line_q[11][477]`` (+0.9 ps), and the worst
functional hold a west input at FF, ``sn_data[27]`` (+6.8 ps). The clock
tree check reads clk_core 283.2 ps of insertion and 31.7 ps of skew at SS,
clk_net 157.5 and 8.8 ps, and 262.0 ps at the west output flops against the
277 ps cap. SLVT is 3.1% of the cells, with 4,748 HB hold delay cells among
57,494 placed cells (45,593 from synthesis). ``make power-split`` gives
7.67 mW for the clk_core tree and 17.90 mW for its registers at 1.125 GHz,
as in r21. Mutants: 26 of 30 in both configurations with the extra bench,
80% by the locked bench alone.

Not run or weak
===============

- The power margins are 0.04 mW at 1.125 GHz and 0.015 mW at 1.2 GHz.
  Taking 10% off M6 in place of 15% cost 0.04 mW of wiring against r21.
- The shift hold at FF has 0.9 ps left.
- The release bar on mutants is not met by the locked bench (24 of 30).
