===========================================
Run 007: Top Spine Congestion and Back End
===========================================

1. Cause
========

Run 003 left a global route overflow of 8,652 at the spine centre. The same
placement, rebuilt at the start of this run on the partition's placed
views, gave 8,487 (Metal5 4,340, Metal3 2,726). Of its 7,565 congested
gcells, 5,969 had no capacity at all, because the router had pushed wires
into the partitions' obstructions beside the spine once the spine itself
was full. A count of the nets that cross vertical cuts through the spine showed
two causes.

- The placer split the merge. The buffers of channels 1 and 3 and half of
  the 4:1 record mux sat at the east partition gap (x = 3.1 to 3.4 mm), the
  rest at the west gap (x = 1.4 mm), so about 250 mux nets ran 1.8 mm
  across the centre. The fail map was scattered along the spine as well.
- The spine had little horizontal capacity for them. The log macros block
  Metal1 to Metal4 over 220 of the spine's 397 um, and the placement's
  global route adjustments (0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5,
  those of a dense block) took half of Metal3 as well. A gcell row under a
  macro offered about 14 horizontal tracks, one in the logic band about 23.

2. Fix
======

Placement guidance was tried first and is not used. The attempts are given
in the following table, at the slow corner with ideal clocks. All but the
first and the last used views written from the partition's clock tree
database.

.. table:: Placement attempts

   ========================================== ========= ========= =========================
   Placement                                  Overflow  WNS, ns   Outcome
   ========================================== ========= ========= =========================
   free, run 003 adjustments, placed views    8,487     -0.04     merge split
   inclusive regions for merge, fail map,     --        -7.1      other cells kept out,
   test logic and drain                                           DPL-0017
   five groups seeded, fail map at the gaps   --        -2.83     fail map read mux to the
                                                                  TAP snapshot
   five groups seeded, fail map at west end   42,351    -0.82     merge packed by name
   merge flip-flops seeded at the centre      28,122    -0.817    all records through the
                                                                  centre
   the same, global route at 0.3/0.15/0/0     959       --        global route only
   free, 0.3/0.15/0/0, routed views           0         0.00      used
   ========================================== ========= ========= =========================

The regions failed in the placer. Its utilization check subtracts the cut
rows of the whole core (143,287 um2) from each region's area, which gave
GPL-0301 on the test region and negative utilizations with GPL-0307 on the
small ones. The timing-driven pass then stopped with RSZ-2008 on the reset
net, and every cell outside a group was kept out of the regions, so the
merge's unnamed logic went to the margins (7,933 repair buffers) and
legalization failed inside a region. Seeding the merge's flip-flops at the
centre kept the merge together but sent all four channels' records and the
log data through the centre, which raised the overflow. Spreading the fail
map over the partition gaps stretched its 64:1 read mux, which feeds the
TAP snapshot register in one cycle, along 2 mm of the spine.

The fix is the layer adjustment. The top now uses 0.3, 0.15, 0 and 0 on
Metal2 to Metal5 from placement to routing (``set_route_adjustments`` in
``flow/dxe_top/setup.tcl``). The cells outside the macros fill 12.4% of
the core, so the detailed router needs little of the reserve that a dense
block keeps for pin access. With the free placement the global route ends
with no overflow, at 8.7% usage and 2.71 m of wire. The partitions' clock
pins get a latency of minus their views' maximum clock tree path before
the tree (2.039 ns at the slow corner), so that ideal-clock timing sees the
partitions' registers in step with the top's.

.. code-block:: text

   Total          3614326        314285            8.70%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2712679 um

3. Clock Tree
=============

The first tree, with the platform's mean clock wire (2.5 ohm/um) and a
buffer every 150 um, put the top's flip-flops at 4.66 to 5.29 ns, over the
5.1 ns limit, because the trunk to the partitions' clock pins alone took
2.6 to 3.1 ns. The tree is now estimated with Metal5's resistance, its nets
route on Metal4 and Metal5, and its buffers stand 300 um apart. The tree
builder reads each partition's insertion delay from the view and drives the
partition pins that much early. The arrivals are given in the following
table, from ``reports/cts_clock.txt`` with placement parasitics.

.. table:: core_clk arrival after the tree

   ============================= =============== ===============
   Sinks                         Slow, ns        Fast, ns
   ============================= =============== ===============
   Top flip-flops (2,999)        3.366 to 3.758  1.596 to 1.814
   Partition clock pins          1.348 to 1.526  0.725 to 0.899
   Partition registers, pin plus 3.387 to 3.565  1.656 to 1.830
   the view's maximum path
   Log macro ``A_CLK``           3.644 to 3.889  1.734 to 1.836
   ============================= =============== ===============

The insertion delay is 3.76 ns against the 5.1 ns limit. The spread of the
top's flip-flops and the partitions' registers at their maximum path is
0.392 ns at the slow corner. The partition's own register spread (0.346 ns,
run 005) comes on top, which gives an estimate of about 0.74 ns against the
0.8 ns limit. The view's minimum path (0.985 ns) is that of the partition's
early SRAM clocks and is left out.

After repair, at the slow corner, setup reads -1.518 ns (TNS -620 ns over
445 endpoints) and hold +0.070 ns, and at the fast corner hold reads
-0.054 ns (TNS -6.58 ns). Every failing setup endpoint is the scan enable
pin of a top flip-flop, from the ``scan_en`` port. The func constraints
leave ``scan_en`` free, with 3.43 ns of input delay, and its repair buffer
tree to 3,449 flip-flops along the whole spine takes the rest of the period.
The hold misses are the partitions' frame and pattern inputs, whose nets
run from the die edge to the outer pins with no row beside them. They get
no hold buffers (698 of the first tree's 2,972 could not be legalized), and
their hold rests on the partition registers leading the top's mean arrival,
which ``u_ch1`` misses by about 0.1 ns at the fast corner.

4. Routing
==========

The route stage places an ``sg13g2_antennanp`` beside each partition input
and beside each gate that a partition drives. The north row's outer pins
face the core's edge across the rows cut beside the partitions. The first
attempt legalized their diodes hundreds of um away, and the global route
then overflowed by 29,031, all on pattern and frame nets above the north
partitions. Pins without a row within 10 um now get no diode.

.. code-block:: text

   antenna cells: 1432 at partition inputs (1232 inputs without a row beside them), 837 at gates driven by partitions
   Total          3614326        340900            9.43%             0 /  0 /  0
   [INFO GRT-0015] Inserted 98 diodes.
   [INFO GRT-0012] Found 0 antenna violations.

The global route of the stage ends with no overflow, and the router's
antenna repair left no violation after three rounds (98 diodes, one
jumper). Timing on global route parasitics reads -1.450 ns setup and
-0.093 ns hold at the slow corner and -0.075 ns hold at the fast one.

Detailed routing did not run in the stage, which stopped on DRT-0509
(``-bottom_routing_layer`` is no longer accepted), and the flags were
removed. The detailed router then ran from ``route_global.odb`` in a
scratch session at four threads and was stopped at the end of the
session, 90% into its second iteration. Its figures are given in the
following table.

.. table:: Detailed route when stopped

   ================================ ==========================
   Figure                           Value
   ================================ ==========================
   Pin access                       about 4 minutes
   Iteration 0                      15,710 violations, 13:47
   Iteration 1 at 90%               7,168 violations, 10:06
   Wire after iteration 0           2.51 m (Metal3 1.01 m,
                                    Metal5 0.76 m)
   ================================ ==========================

Of the violations after iteration 0, 8,884 were shorts, 4,721 of them on
Metal5, and 3,481 metal spacing. The count was falling, but whether the
router converges, and where the Metal5 shorts lie, was not seen.

The crossings check ran on the clock tree database through a scratch copy
of ``signoff/dxe_top.toml`` whose ``files.odb`` named ``cts.odb``, since no
final database exists. With the twelve ``[[crossing]]`` entries added in
this run it passed 16 of 16 items. The four static entries rest on their
written reasons, as the check prints.

5. Run Times
============

The stages ran at four threads with the routed partition's final views.
Their run times are given in the following table.

.. table:: Stage run times

   ========== ======== ==========================================
   Stage      Time     Note
   ========== ======== ==========================================
   synthesis  21 s
   floorplan  3 s
   scan       3 s
   pdn        25 s
   place      418 s    with the congestion global route
   cts        186 s
   route      about    antenna cells, pin access and global
              6 min    route, stopped at the detailed route
   ========== ======== ==========================================

6. Not Checked
==============

The eco, finish and GDS stages, the route picture and every sign-off group
but crossings were not run, so no routed figure, DRC count, antenna count
on routed wires, extracted slack or filled GDS is recorded here. The
scripts of those stages (``eco.tcl``, ``finish.tcl``, ``gds.py``,
``route_image.tcl``) have not run yet. The 1,232 outer partition inputs
of the north row have no diode beside them until a row is kept between
the north partitions and the core's edge. The skew of the partitions'
registers is an estimate from their views and run 005, and the flat
clock check was not run. The ``scan_en`` setup miss and the fast-corner
hold miss of ``u_ch1``'s inputs stand open.
