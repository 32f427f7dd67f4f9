==================================================
Run 013: Partition Close Stage Without Mirroring
==================================================

1. Cause
========

Run 011 left three misses in the partition (record 011, section 5): setup
-0.196 ns on eight BIST background paths into the shadow SRAMs'
``A_BIST_DIN``, seven ``pat_`` input nets over the antenna ratio on
Metal5, and a hold buffer 194.3 um from the nearest spare group by the
north edge (own physical check). All three arise after the route stage,
in the close stage (``flow/dxe_channel/route_close.tcl``), which repaired
once on the scaled extraction, called ``optimize_mirroring`` on the routed
cells, rerouted the changed nets, and ran three antenna rounds of one
iteration each. At the top, ``optimize_mirroring`` on a routed database had
flipped 10,289 cells (run 010).

2. Changes
==========

The close stage was changed in two steps, each run from the routed
database of run 011, copied with its stage keys so that only the close
stage and those after it ran again:

- Build ``build/dxe_channel_d`` (commit bffa646): no mirroring; a second
  repair round where the new extraction still misses setup or hold,
  extracted in a session of its own, since the extraction drops the
  router's patches from the database in memory; antenna rounds of three
  iterations, up to four.
- Build ``build/dxe_channel_e`` (commit d1fc4a6): as d, and before the
  first repair round each cell beyond 0.9 of the spare reach from every
  group gets a group of its own, without the flip-flop, whose clock would
  join the built tree.

The partition's abstract (``final_views/dxe_channel.lef``) of build d is
identical to that of run 011, so the top of run 014, built on run 011's
views, takes the GDS of this run unchanged at the edges.

3. Results
==========

.. table:: Close stage, runs 013 and 011

   ============================== ===================== =====================
   Figure                         Run 013, build d      Run 011
   ============================== ===================== =====================
   close stage                    1,487 s               3,140 s
   setup, slow, before repair     -1.385 ns             -1.385 ns
   setup, slow, after             +0.031 ns             -0.196 ns
   hold, slow and fast, after     +0.201 ns, +0.041 ns  +0.202 ns, +0.023 ns
   repair rounds                  1                     1
   nets rerouted                  336                   336
   antenna nets after the rounds  0 (28, 6, 0)          7
   DRC markers                    0                     0
   ============================== ===================== =====================

The repair was the same as run 011's (336 nets); without mirroring its
result held through the route, and one round met setup on the stage's own
scaled extraction, so no second round ran. The antenna rounds with three
iterations cleared every net by the third. Finish took 103 s, the GDS
292 s and the views 64 s.

The own physical check (``scripts/check_physical.tcl`` on build d's
``6_final.odb``) still failed spare reach: 194.3 um at (683, 1298), the
hold buffer ``hold16499`` of the tree stage, 32 um below the north edge.
On build d's named database, build e's spare step added one group there,
and the flow's reach (cell origins) fell to 128.0 um after a trial
legalization in a scratch session.

Build e was worse on every count, and its change was reverted (commit
4776ea5); the partition of record is build d:

.. table:: Builds d and e

   ============================== ===================== =====================
   Figure                         Build d               Build e
   ============================== ===================== =====================
   close stage                    1,487 s               2,368 s
   setup, slow, first round       +0.031 ns             -0.029 ns
   setup, slow, after             +0.031 ns (1 round)   -0.011 ns (2 rounds)
   nets rerouted                  336                   400
   antenna nets after             0                     0
   own check, spare reach         194.3 um at (683,     216.2 um at (668,
                                  1298)                 1317)
   ============================== ===================== =====================

In the repair round's legalization the new group was moved away from the
crowded north edge, and later cells stood farther from any group; the
added cells also cost setup, which the second round did not recover.
Spare reach by the north edge stays a miss of the partition's own check.

4. Sign-off
===========

The whole run on build d took 42 minutes at ``-j 4`` (``signoff run
signoff/dxe_channel.toml -D build=build/dxe_channel_d -j 4 --record --out
build/signoff_channel_d``). Its verdict was ``SIGNOFF OPEN``: 27 checks
passed, and the one open check is DRC, whose only rule is TopMetal2
density (TM2.c), the top's layer, listed in ``signoff/pending``. A first
whole run, stopped after its timing, had read the same slack; it was
restarted once the pending rows for the repaired slack and antenna misses
were removed, since sign-off fails a pending row under which nothing
fails.

.. table:: Partition sign-off, runs 013 and 011

   ============================== ======================= =======================
   Figure                         Run 013 (build d)       Run 011
   ============================== ======================= =======================
   verdict                        OPEN (DRC: TM2.c only)  FAIL
   setup, slow, func and mbist    +0.031 ns               -0.196 ns (8 endpoints)
   hold, fast                     +0.047 ns               +0.023 ns
   scan_shift setup, hold         +19.46 ns, +0.047 ns    +19.49 ns, +0.023 ns
   antenna                        none                    7 nets over
   clock arrival, slow            1.961 ns                1.961 ns
   clock skew (sign-off figure)   0.391 ns                0.383 ns
   port register skew, slow       0.160 ns                0.162 ns
   utilization                    51.28%                  51.28%
   placed cells                   40,638                  40,646
   wire length                    3.123 m                 3.093 m
   power at the workload          75.86 mW                75.71 mW
   static IR drop                 0.112%                  0.117%
   ============================== ======================= =======================

The figures were written to ``runs/signoff.csv`` by ``--record``. The
own physical check fails spare reach alone (194.3 um, section 3).
