=======================
Run 003: Top Placement
=======================

1. Result
=========

``make top-png`` at commit 7230e23, with the partition's abstract and timing
views written from the placed partition of run 002, places the top. The
figures are given in the following table, at the slow corner with ideal
clocks, 5% derates and the specification's uncertainties.

.. table:: Placed top

   ============================== =================================
   Figure                         Value
   ============================== =================================
   Die                            4552.92 x 3035.28 um (3:2)
   Partitions                     1916.64 x 1277.64 um, 40 um channel
   Spine, margins                 400 um, 339.82 um east and west
   Standard-cell instances        19,436, 357,275 um2
   Worst setup slack              0.00 ns (worst path +0.44 ns)
   Hold before the clock tree     -0.63 ns, not repaired here
   Spare cells                    350 in 70 groups (1.8%), 128 um reach
   Decap                          891 cells, 3.17% of cell area
   Global route overflow          8,652 (Metal5 4,374, Metal3 2,997)
   Placement run time, 4 threads  about 12 minutes
   ============================== =================================

An earlier run on an abstract of the planned 1800 x 1200 um outline gave a
4320 x 2880 um die and the same overflow pattern; the die follows the
partition's real size through the 3:2 equation of the specification.

2. Congestion
=============

The global route overflow sits at the spine centre. Of the 7,752 congested
gcells, 5,000 lie between x = 1.5 and 3.5 mm and y = 1.0 and 2.0 mm, where
the merge, the fail map (64 lines of 17 bits with their counters) and the
four channels' 112-bit fail buses meet between the middle log SRAMs. Some
nets there are routed across the partitions' edges, where the abstract
leaves no capacity. The planned fix is to spread the fail map by channel
along the spine, each part beside the gap that its channel's pins face, and
to keep the channel 0 command word for the configuration decoder in the
north channel. It is judged at the next global route.

3. Not Checked
==============

Clock tree, routing, the top's IR drop with the real grid and the whole
sign-off run were not run. The supply taps for the sign-off's power sources
are those the floorplan wrote to ``reports/supply_taps.txt``.
