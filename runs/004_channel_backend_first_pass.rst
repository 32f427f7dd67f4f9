===============================================
Run 004: Channel Partition Back End, First Pass
===============================================

1. Scope
========

The first pass of the partition's back-end stages (``flow/dxe_channel/cts.tcl``,
``route.tcl``, ``finish.tcl``, ``gds.py``, targets in
``flow/dxe_channel/backend.mk``) started from the placed database of 07:17,
one placement before the one recorded in run 002. It reached detailed
routing, which was still running when this session ended, so no routed
database, GDS or sign-off figure is recorded here.

2. Clock Tree
=============

The tree was built with the kit's fanout limit of 8. Before repair the
setup slack read -2.20 ns with the propagated clock and the port budgets
moved to the mean clock arrival; after repair it read -0.444 ns (TNS -47.4
ns over 380 endpoints) and hold +0.067 ns. The register clock arrivals are
given in the following table, from ``reports/4_cts_clock.txt``.

.. table:: Partition clock arrival after the first tree

   ======== ======== ========= ======== ========= =====
   Corner   Min, ns  Mean, ns  Max, ns  Spread    Sinks
   ======== ======== ========= ======== ========= =====
   slow     1.868    2.028     2.147    0.279     5,580
   typical  1.255    1.365     1.502    0.246     5,580
   fast     0.916    0.996     1.131    0.215     5,580
   ======== ======== ========= ======== ========= =====

The spread meets the 0.35 ns split of the specification at every corner.
The mean insertion at the slow corner is 28 ps over the 2.0 ns split.

3. Global Route
===============

With the placement's layer adjustments (0.65, 0.5, 0.15 and 0.15 on Metal2
to Metal5) the routed tree overflowed by about 1,270 at the east ends of
the SRAM channels, where every SRAM net turns into the logic. Lower
adjustments for routing (0.4, 0.3, 0 and 0) give the channels about a third
more horizontal tracks, and the global route then ended with no overflow
(Metal2 37%, Metal3 43% used). Setup at global route read -0.724 ns, in
line with the 0.6 ns that the global route estimate is known to add on this
kit before extraction.

4. Not Checked
==============

Detailed routing, antenna repair after it, fill, GDS, the routed views and
the whole sign-off run of the partition were not completed. The back-end
stages have to be run again from the committed placement of run 002.
