==================================================
Run 025: Clean make signoff, eco_final Route Stall
==================================================

1. Purpose
==========

Run 025 is a ``make signoff`` in a fresh clone of the repository, with
its ``build`` link pointing to an empty folder, at 8 threads. Before it,
the eco_final stage of the clean run of record 024 (section 6 there) was
studied on that run's saved eco database. The flow changes that stand
are in commits 06f7937, 4664d1b and 518ba5d; those of 52f4175 and
2800a1f, a bounded detailed route in the eco and eco_final stages, were
taken back (section 2).

2. The eco_final Route Stall
============================

The eco_final stage was run again on the saved eco database of the
clean run of record 024. Its repair and its detailed route repeated that
run exactly: the route came to 3,590, 479, 363, 104 and 88 violations in
iterations 0 to 4, and then ran iteration 5, a guides-tiles iteration,
on one thread with no progress in its log (22:28 to 22:52, stopped). The
stall therefore follows from the eco database; the eco_final stage
itself repeats.

Every violation that the route left lies in one spot of about 100 x 70
um, at x 3,175 to 3,268 um and y 1,462 to 1,535 um: the southeast corner
of ``u_log2``'s SRAM (x 2,520 to 3,206 um, y 1,515 to 1,735 um), where
the channel between ``u_log2`` and ``u_log3`` meets the spine below them.
In the eco database, the 150 x 120 um round that spot holds 71 hold delay
cells (``sg13g2_dlygate4sd3_1``), 36 ``sg13g2_buf_8``, the SRAM's tie
cells and the BIST's fail registers; 37 of the 88 violations were
Metal5 shorts. The eco stage's own route had its last violations in the
same spot (its report at iteration 10: (3,206.78, 1,503.50) and near).

Four ways of routing again after iteration 4 were tried on a database
saved just before the stage's route, each at 4 or 6 threads with five
iterations a route. None ended; the violations rose with each route:

.. table:: Trials after a bounded route, run 025

   ======================================== ===================================
   Before each further route                Violations after each route
   ======================================== ===================================
   the nets in violation lose their wires   88, 153, 246, 466 (the stage's own
                                            run of commit 2800a1f)
   every net of the cells within 10 um of   88, 317
   a violation loses its wires
   those cells padded by one site a side,   88, then 487 three iterations into
   placed again, their nets unrouted        the second route
   nothing removed                          88, 176
   ======================================== ===================================

So the bounded route of commits 52f4175 and 2800a1f was taken out of
both stages again. The eco stage routes unbounded, as in run 024, where
it ended in both runs that used it. The eco_final stage routes unbounded
too, with a watchdog beside each detailed route that ends the process
after 45 minutes (run 024's whole stage took 38), and it now stops if its
last route left any violation (commit 4664d1b).

The spot is the mouth of a channel between two SRAMs, which the floorplan
leaves open to the placer; the hold repair fills it. A placement
blockage or a lower density there would address the cause; it changes
the top from its placement on and was not tried in this run.

3. Where the eco Stage Departs
==============================

The eco stage's logs of run 024 and of the clean run of record 024 are
the same up to the first detailed placement after the repair, which
failed in both on the same two port buffers. The stage then frees the
36 locked cells near them and places again; that second placement put
424 cells in run 024 and 425 in the clean run, and everything after it
differs.

A copy of the stage (commit 518ba5d) that wrote every instance's place,
orientation, master and status before and after each detailed
placement was run twice at once on run 024's route database, at 3
threads each. Both held the same cells before the second placement
(the same SHA-256 of that list) and came out of it differently: four
port buffers and a spare cell of the die's north buffer row, at x 2,914
to 2,923 um, stood up to 6.2 um apart. The detailed placement that
follows a failed one does not repeat; the first one did, in both.

A change that leaves free, from the first placement on, the locked
cells within 10 to 20 um of each new or resized cell in its row and the
rows beside it (3,715 cells) placed in one attempt, alike in both runs
of the same copy. It moved 942 cells against 377 (largest move 440 um,
against 229), and its stage, run once at 6 threads on run 024's route
database, routed 1,984 nets again against 948; its first detailed route
still had 88 violations after 13 iterations, about 70 minutes in, when it was
stopped. It is not in the flow.

4. The make signoff Run
=======================

The run was started at 22:11 on commit 52f4175. Its checkout was moved
four times while the partition or the top's early stages ran, each time
before any stage whose script changed had started: to 2800a1f at 22:52
(partition close running), and to 06f7937 at 00:03, 4664d1b at 00:17
and 518ba5d at 00:18 (top route running). The partition's scripts and
the top's up to the route stage are the same in all five commits; the
top's eco stage and those after it ran on 518ba5d.

Partition: every stage rebuilt, and the partition's sign-off read
``SIGNOFF PASS`` (29 checks; setup +0.045 ns, hold +0.020 ns, 77.47 mW),
the figures of run 024.

Top: every stage rebuilt. The stage times and results are given in the
following table; each result line is the same as run 024's, and the
eco stage's log is the same as run 024's up to its timing lines.

.. table:: Top stages, run 025

   ============ ======== ==================================================
   Stage        Time     Result
   ============ ======== ==================================================
   placement    395 s    as run 024
   clock tree   179 s    as run 024
   global route 601 s    0 overflow
   route        1,735 s  0 DRC markers
   eco          5,329 s  DPL-0036 twice, passed on the third attempt (as
                         run 024); 948 nets rerouted; round setup -3.119
                         ns (``scan_en`` free), -0.311 ns (``scan_en``
                         low)
   eco_final    2,215 s  setup -0.311 to +0.075 ns, hold fast +0.003 ns; 0
                         markers, 0 antenna nets
   eco_slew     240 s    ``wire14126/A`` moved to ``net13998``; setup
                         +0.079 ns, 0 markers
   finish, GDS  621 s
   ============ ======== ==================================================

The final DEF, Verilog netlist and SPEF of both levels are the same as
run 024's, line for line apart from their date lines. The GDS files
differ in their headers; they were not compared further.

5. Sign-off
===========

``make signoff`` ran each level's sign-off at 8 threads, the partition's
beside the top's back end and the top's beside the own checks. Both
read the figures of run 024's release runs; the lock check, which
compares the specification's limits with their source, had no source
beside the clone and was not applicable, so each level counts one check
fewer than in run 024. The results are given in the following table.

.. list-table:: Sign-off, run 025
   :header-rows: 1
   :widths: 30 70

   * - Level
     - Result
   * - ``dxe_channel``
     - ``SIGNOFF PASS``, 29 checks: setup +0.045 ns, hold +0.020 ns,
       77.47 mW
   * - ``dxe_top``
     - ``SIGNOFF PASS``, 30 checks: setup +0.079 ns, hold +0.062 ns,
       331.04 mW, IR 0.763% (VSS) and 0.651% (VDD), LVS 208,912
       instances, DRC clean

6. Own Checks
=============

The own checks ran on both final databases and netlists of run 025:
four-state simulation of both netlists, memory BIST through the TAP on
the RTL and on both netlists, scan shift of the partition and of the
top, flat timing in every mode at both corners, clock insertion and
skew at both corners, the physical checks of both levels, static IR at
1.25 x the workload at both levels, and the ``shadow_bit`` BIST case
on the netlists. Each passed, and each bad case failed as it must. Their
figures are those of run 024 where printed (slow insertion 5.022 ns,
skew 0.694 ns).

The make did not end. The session's stop, after 03:59, ended it while
the netlist BIST case ``shadow_cells`` ran (started 03:52); the log ends
with that case's command line and gives no exit status. The steps that had
not run were then run by their own make targets in the same checkout
and build folder, from 04:36 to 04:47, with nothing else rebuilt:
``check-bist-tap-netlist-bad-shadow_cells`` and
``check-bist-tap-netlist-bad-log_cells`` (each failed BIST on exactly
the SRAMs with stuck cells, as it must, and so passed), then
``spare-map`` (reach 139.2 um in the partition and 127.1 um at the
top) and ``ir-map`` (level total at 1.25 x the workload: VDD 15.17 mV,
1.264%; VSS 17.53 mV, 1.461%; limit 2%). Both make commands exited 0.

7. Not Done
===========

- Run 025 is not one uninterrupted ``make signoff``: its checkout was
  moved four times before the top's eco stage (section 4), and its last
  four steps ran after the stop, by their own targets. Run 026, a
  ``make signoff`` in a fresh clone of commit 8a51376 with an empty
  build folder and no checkout moves, was started at 04:36 to give that
  run (record 026).
- The eco stage still places differently in some runs (section 3); run
  025 followed run 024, the clean run of record 024 did not. A run that
  departs may stall in the eco_final route at ``u_log2``'s southeast
  corner and then stops after 45 minutes. The cause at that corner, the
  hold repair in the channel mouth, was not addressed.
