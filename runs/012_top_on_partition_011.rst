=============================================
Run 012: Top on the Partition of Run 011
=============================================

1. Flow
=======

The top was built from synthesis in ``build/dxe_top_c`` on the routed
views and GDS of run 011, at 4 threads, with ``make -o channel-views
top-backend TOP_BUILD=build/dxe_top_c
TOP_CHANNEL_VIEWS=build/dxe_channel_c/final_views
TOP_CHANNEL_GDS=build/dxe_channel_c/6_final.gds``. The tree stage repairs
setup with ``scan_en`` held at 0, and the route stage repairs slew and
load, setup (``scan_en`` at 0, margin 0.3 ns) and hold (margin 0.12 ns) on
the global route, ahead of the detailed route (run 010, sections 3 and 4).

2. Results
==========

The stage times were: place 385 s, tree 145 s, route 7,210 s. The
figures are given in the following table, from the stage reports.

.. table:: Top on the partition of run 011

   ======================================= ==================================
   Figure                                  Run 012
   ======================================= ==================================
   fast hold after the tree                +0.022 ns (run 010: -0.136 ns)
   global route, before repair             hold -0.382 ns slow, -0.128 ns fast
   global route, after repair              hold +0.138 ns slow, +0.023 ns fast;
                                           setup +0.065 ns with ``scan_en`` 0
   repair on the global route              15 buffers and 10 cells resized
                                           (slew, load), 387 hold buffers
   detailed route                          no violation left, 8 nets over
                                           the antenna ratio
   extraction, scaled as sign-off scales   setup -1.095 ns with ``scan_en``
                                           0; hold -0.146 ns slow, -0.132 ns
                                           fast off the edge ports
   ======================================= ==================================

The partitions' frame and pattern inputs meet hold after the tree, since
the partition now counts its input paths from 0 ns: the edge-port misses
of run 010 are gone. The global route's estimate, however, read the
setup and hold figures more than 1 ns and 0.15 ns better than the
extraction did, so the eco stage repairs again and routes every signal
net again from the guides. It was running when this record was written.

3. Known Faults
===============

- The tree builder clones a clock gate or clock mux that drives both
  macros and registers. The tree of run 010 left one copy's A1 input
  open (``clone_1_u_log1.u_b_clk_mux``), which the sign-off of run 010
  found (structure, equiv, rtl and the ``tap_bist`` gate-level run). This
  tree (21 copied nets) was built before the tree stage learnt to join
  such inputs, so this run is to be taken again from the tree stage.
- The gap between the global route's estimate and the extraction is to be
  read net by net before the next run, rather than covered by margins.
