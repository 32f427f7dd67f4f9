====================================
Run 002: Channel Partition Placement
====================================

1. Result
=========

``make channel-place`` at commit 8bc0638 places the partition on its
designed floorplan. The figures are given in the following table, from the
flow's reports at the slow corner (1.08 V, 125 C) with ideal clocks, scan
flip-flops, clock gates, 5% derates and 0.258 ns of setup uncertainty.

.. table:: Placed partition

   ============================== ==============================
   Figure                         Value
   ============================== ==============================
   Die                            1916.64 x 1277.64 um (3:2)
   Utilization, cells and macros  51.9% (target 52 +- 2%)
   Instances                      36,428
   Worst setup slack              -0.357 ns (goal -0.43 ns)
   Total negative slack           -6.47 ns, 48 endpoints
   Scan chains                    8, 686 and 7 x 687 flip-flops
   Spare cells                    1,020 in 85 groups (2.8%), 136 um reach
   Decap                          2,148 cells, 3.0% of cell area
   Global route overflow          1,303 (Metal3 632, Metal2 312)
   Run time at 6 threads          synthesis 62 s, placement 1,104 s
   ============================== ==============================

The floorplan check (``make channel-check``) passes every target:
utilization, SRAM count, orientation and column, keep-outs, pin sides,
signal and supply layers, eight chains holding all 5,495 scan flip-flops,
and chain order. It fails its bad case, as it must.

2. Worst Paths
==============

The three groups of failing endpoints are given in the following table.

.. table:: Failing endpoint groups

   ==================================== ====================================== ========
   Start                                End                                    Slack
   ==================================== ====================================== ========
   ``u_bist_collar.background``         BIST data pins of the shadow SRAMs     -0.357 ns
   ``scan_en``                          scan enable of the input registers     -0.062 ns
   ==================================== ====================================== ========

The first is a single flip-flop that drives the 64 BIST data pins of each
of the four SRAMs, which sit along 1.2 mm of the west column, so the path is
a buffer tree of 256 loads ending at a macro pin with a large setup time.
The fix is one background register for each SRAM, placed beside its macro;
it is an RTL change of the BIST collar and waits for the next synthesis.

The second is an artifact of the flow's own SDC, which leaves ``scan_en``
free so that the shift paths get hold repair, and bounds it by the 8.5 ns
asynchronous limit with an input delay of 40% of the period. The sign-off
modes hold ``scan_en`` constant in ``func`` and ``mbist`` and time it at
40 ns in ``scan_shift``.

3. Not Checked
==============

Clock tree, routing and every sign-off check that needs a routed database
were not run on this placement. The global route overflow is judged in the
back-end run.
