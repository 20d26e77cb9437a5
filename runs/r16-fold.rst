=============================================
r16: bench of the folded RTL at both periods
=============================================

ECO 1 was folded into ``rtl/`` at commit 625fe4f, and the bench and model
became release 1.2's as amended in 89a6583. Before any change of the grade,
the function groups of both configurations ran on the folded RTL at commit
e05dbd6, which had also moved the constraints to one file set per grade::

    signoff run signoff/lre.toml --only lock,design,bench,coverage,mutants -j 4
    signoff run signoff/lre_1200.toml --only lock,design,bench,coverage,mutants -j 4

Both pass, with the figures of run r15 (the same RTL as a patched copy).
Between them the two configurations run all 13 bench runs, ``commitwrap`` at
888.889 ps only and ``ack1000`` at 833.333 ps only.

.. list-table::
   :header-rows: 1

   * - Group
     - ``lre`` (888.889 ps)
     - ``lre_1200`` (833.333 ps)
   * - lock, design
     - 3 of 3, 14 of 14
     - 3 of 3, 14 of 14
   * - bench
     - 18 of 18
     - 18 of 18
   * - coverage
     - pass, 3 of 3
     - pass, 3 of 3
   * - mutants
     - 27 of 30, control 20 of 20
     - 27 of 30
   * - throughput
     - 4.0 lines per 10 net cycles, 1.0 line per core cycle
     - the same, and 2.968 in ``ack1000``

The three survivors are those of r15: mutant 6 (``ack_crossing`` settle
count), 8 (``reg_bridge`` write-data hold) and 26 (scheduler in-flight write
data bit 14). The early run of ``lre_1200`` on an older placed database
(release 1.1's 7_place.def) passed lock, placement, exceptions, constrained
and sdc with the new mode files, so the grade files source and resolve as
intended.

Not run here: ``make bench-periods`` (replays at 0.80 ns still fails on V2
until the count is mended) and every layout check.
