=============================
Run 009: Top Detailed Routing
=============================

1. Flow
=======

The top of run 007 (placement, tree and global route on the routed
partition views of run 006) was taken through detailed routing, the eco
stage and the finish at 4 threads, with ``make -o channel-views
top-backend TOP_CHANNEL_VIEWS=build/dxe_channel/final_views``. The
``-o channel-views`` keeps make from rebuilding the partition of run 006
in ``build/dxe_channel``, whose flow scripts had changed for run 008.

2. Detailed Route
=================

The route stage took 4,192 s. The detailed router went from 14,756
violations in its first iteration to none in its seventh. The antenna check
then found 72 nets over their ratio. The repair added 169 diodes, and the
second detailed route went from 5,528 violations to none in five
iterations. Five nets are still over the antenna ratio, among them
``drop_count[32]`` and ``fmap_clear``, and the stage ends with no DRC
marker.

.. code-block:: text

   violations by iteration   14756 3938 3778 36 3 3 0 | 5528 372 253 14 0
   [INFO ANT-0002] Found 72 net violations.
   [INFO GRT-0015] Inserted 169 diodes.
   [INFO ANT-0002] Found 5 net violations.

In run 007 a trial was stopped at 7,168 violations in its second
iteration, and the stage itself ended with the session after its second
iteration (3,938). The same tree database converged here unchanged.

3. Eco
======

The eco stage repairs on the route stage's SPEF with capacitance scaled as
sign-off scales it (x1.12 slow, x0.88 fast). Its figures are given in the
following table.

.. table:: Top eco repair

   ============================== =================================================
   Step                           Result
   ============================== =================================================
   before repair                  setup -2.092 ns (slow), hold -0.174 ns (slow),
                                  -0.148 ns (fast)
   repair_design                  34 buffers, 1 cell resized on 95 nets
   setup repair                   -1.973 ns left, all on ``scan_en`` into scan
                                  enables, which sign-off holds at 0 in ``func``
   hold repair                    466 buffers, worst +0.049 ns against the 0.06 ns
                                  margin
   ============================== =================================================

Three attempts at the stage's detailed route failed, as given in the
following table.

.. table:: Eco detailed route attempts

   ======================================== ================================================
   Attempt                                  Outcome
   ======================================== ================================================
   extraction in the stage before the route DRT-1010, a non-orthogonal Metal3 wire on
                                            ``scan_out[22]`` at the die edge
   full route                               19,035 violations to 90 in five iterations,
                                            then the fifth iteration (the first on guide
                                            tiles) ran over 40 minutes with no end
   ``-droute_end_iter 5``                   the same iteration was still run, and hung
   ``-droute_end_iter 4``, antennas         DRT-1231: 22 pins without an access point
   repaired on the global route first       (scan inputs of flip-flops and cell outputs,
                                            on nets that the repair left alone); with
                                            those 22 nets' wires destroyed, the second
                                            call stopped on 7 more
   ======================================== ================================================

The stage now stops the router after iterations 0 to 4, counts what is
left, and repairs antennas on the global route ahead of it, since each
later call routes every net again (about 45 minutes). It destroys the
wires of nets whose pins have no access point and routes once more, as
after the third attempt, but that did not end the DRT-1231 stops.

4. Open
=======

The eco stage has not completed, so the top has no final database, GDS,
views or sign-off run, and the project's flat checks across both levels
were not run. The pins without access point lie where the hold repair put
466 buffers and the antenna repair its diodes; the next attempt is to
legalize those cells with padding, or to repair hold before the route
stage instead of after it. The top is also to be rebuilt with the
partition of run 008, whose outline is larger, so the eco of this run
would in any case be superseded.
