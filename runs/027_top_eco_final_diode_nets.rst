==================================================
Run 027: Top eco_final with the Held Diode Nets
==================================================

1. Purpose
==========

Run 027 takes the top from the eco database on with the flow of commit
ab5c6d8: each detailed placement of the eco stages in a session of its
own, and the nets over the fanout limit only by their antenna diodes
held out of eco_final's ``repair_design`` (record 026, sections 3 and
4). It is a development run in a clone of ab5c6d8, not a ``make
signoff`` from a clean checkout.

2. Inputs
=========

- Partition: run 025's build folder (the same final DEF, netlist and
  SPEF as runs 024 and 026), with its sign-off report.
- Top up to the eco stage: the build folder of the clean run of record
  024, whose eco database is the same as run 026's (record 026, section
  2). The eco stage of ab5c6d8 was not run. Its placements, made in
  sessions of their own on run 024's route database, came out as the
  clean run's (the same SHA-256 of every instance after each of the
  three placements; record 026, section 3); the rest of the stage
  repeated in that run and in run 026.
- Stages eco_final, eco_slew, finish, GDS and the routed picture were
  run by their stage commands as ``make top-backend`` gives them, at 8
  threads, since ``make`` would have run the eco stage again.

3. Stages
=========

.. table:: Top stages, run 027

   ============ ======== ==================================================
   Stage        Time     Result
   ============ ======== ==================================================
   eco_final    2,459 s  9 nets held from ``repair_design``; route 2,216,
                         173, 132, 28, 22, 18, 18, 0 violations; 439 nets
                         routed again, 0 markers, 0 antenna violations;
                         setup +0.150 ns (slow), hold +0.003 ns (fast) on
                         the stage's extraction
   eco_slew     208 s    ``wire14126/A`` moved to ``net13998`` (as in run
                         024); setup +0.142 ns
   finish       81 s
   ============ ======== ==================================================

The eco_final route gave the same violation counts at 8 threads as the
trial at 6 threads (record 026, section 4), and the same stage summary.

The final top holds the same cells and nets as run 024's apart from the
eco_final stage's repair; it is not run 024's layout. Its routed picture
is ``dxe_top_route_027.png`` (written by the route picture stage and
reduced as the run table describes).

4. Sign-off
===========

``signoff run signoff/dxe_top.toml -j 8`` in the clone read ``SIGNOFF
PASS`` (30 checks; the lock check had no source beside the clone and
was not applicable):

- setup +0.153 ns at the slow corner (run 024: +0.079 ns), hold +0.063
  ns at the fast corner, 38,381 timed endpoints;
- 331.03 mW at the workload;
- IR 0.763% (VSS) and 0.651% (VDD) of the supply, limit 1%;
- LVS: 208,903 instances, 29,483 nets and 2,688 ports compared, no open
  or short; DRC clean; the mutants' survivors 2 and 16 as before.

The partition's sign-off is run 025's (``SIGNOFF PASS``, 29 checks).

5. Own Checks
=============

The own checks ran on run 027's final databases and netlists (the
partition's from run 025) with the commands that ``make signoff`` runs
beside the top's sign-off, from 10:08 to 11:20; both make commands
exited 0, and every bad case failed as it must:

- four-state simulation of both netlists; memory BIST through the TAP on
  the RTL and on both netlists, and the stuck-cell cases
  ``shadow_bit``, ``shadow_cells`` and ``log_cells``, each failing on
  exactly its SRAMs;
- scan shift: partition 5,529 of 5,529 flip-flops, top with the
  partitions 25,577 of 25,577;
- flat timing in every mode: setup +0.049 ns (func, slow), hold +0.047
  ns (func, fast);
- clock insertion and skew to every flip-flop: 5.020 ns and 0.700 ns at
  the slow corner, 2.318 ns and 0.292 ns at the fast corner (targets 5.1
  ns and 0.8 ns);
- physical: spare reach 139.2 um (partition) and 127.1 um (top), target
  150 um; decap 3.30% and 3.01%;
- static IR at 1.25 times the workload: VDD 15.17 mV (1.264%), VSS 17.53
  mV (1.461%), limit 2%;
- the spare and IR maps were written.

6. Not Done
===========

- Run 027 is not a clean build: the top's stages up to the eco stage
  came from the clean run of record 024, and the eco stage of the
  current flow was not run whole. A ``make signoff`` from a clean
  checkout of the current flow is the next run.
- Its layout is not the layout of record, which stays run 024; the
  README's figures name run 024.
- The crowded corner southeast of ``u_log2`` remains (record 026,
  section 4); the eco_final route ended there after eight iterations.
