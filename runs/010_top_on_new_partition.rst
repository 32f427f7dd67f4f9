================================================
Run 010: Top Rebuilt on the Partition of Run 008
================================================

1. Flow
=======

The top was rebuilt from synthesis in ``build/dxe_top_b`` on the routed
views and GDS of run 008, at 4 threads, with ``make -o channel-views
top-route TOP_BUILD=build/dxe_top_b
TOP_CHANNEL_VIEWS=build/dxe_channel_b/final_views
TOP_CHANNEL_GDS=build/dxe_channel_b/6_final.gds``. No top script changed
for it. Placement and the tree are done; the route stage was still
running when this record was written.

2. Results
==========

The floorplan follows the larger partition. The figures are given in the
following table, from the stage reports, with run 007 (partitions of run
006) beside them.

.. table:: Top on the partition of run 008

   ================================= ===================== =====================
   Figure                            Run 010               Run 007
   ================================= ===================== =====================
   die                               4711.68 x 3141.12 um  4552.92 x 3035.28 um
   cells outside the macros          11.7% of the core     12.4%
   placement trial global route      no overflow           no overflow
   spare cells, farthest cell        1.73%, 129.4 um       1.61%, 129.2 um
   decap                             3.17% of cell area    3.17%
   tree insertion, every flip-flop   3.551 ns (slow)       3.758 ns
   spread of the top's flip-flops    0.482 ns (slow)       0.392 ns
   setup after the tree (flow SDC)   -1.453 ns             -1.518 ns
   fast hold after the tree          -0.136 ns             -0.054 ns
   ================================= ===================== =====================

Every setup miss after the tree is ``scan_en`` into scan enables, which
the flow's func constraints leave free and sign-off holds at 0. The hold
misses are the partitions' frame inputs (``ch1_frm_data``), as in run 007:
their nets run from the die edge to the partitions' outer pins, where no
row holds a hold buffer. The spread of the top's flip-flops grew by 90 ps
over run 007 and is to be read again on the routed database.
