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
extraction did, so the eco stage repaired again and routed every signal
net again from the guides (6,274 s in all): no DRC marker, hold +0.132 ns
slow and +0.026 ns fast on its own scaled extraction, edge ports
included, and 5 nets over the antenna ratio after a third antenna round
(50 nets before it). The finish took 97 s, and the GDS stage, with the
new fill, wrote the GDS without error.

3. Sign-off
===========

The checks but DRC were run on the final database in parts, as for run
010, with ``-D build=build/dxe_top_c -D channel=build/dxe_channel_c -D
views=build/dxe_channel_c/final_views`` (``--out``
``build/signoff_top_c_timing``, ``build/signoff_top_c_rest``,
``build/signoff_top_c_lvs``). The misses are of the same kinds as in run
010, and the rows of ``signoff/pending`` hold them:

.. code-block:: text

   setup/func/slow        -0.755 ns  u_merge.g_channel[0].u_buffer.fill[1] to
                                     u_log_write.log_data[16], 44 endpoints
   recovery/scan_shift    -4.180 ns  host_rst_n to u_log_read.drain_data[100]
   setup/mbist/slow       -9.372 ns  drain_ready to u_log0.u_macro/B_MEN
   hold/mbist/slow        -2.973 ns  u_bist.bus_addr[6] to u_log2 B_BIST_ADDR[6]
   hold/func              met at every corner
   electrical             slew on 111 pins, load on 60, fanout 32 on 8
   antenna                5 nets, worst 709.7 (scan_mode at _20615_/S)
   structure, equiv, rtl  clone_1_u_log1.u_b_clk_mux A1 open, as in run 010
   gatesim                tap_bist with stuck cells fails on the final netlist
   ir                     0.658% VDD, 0.789% VSS; power 321.5 mW
   clocks                 slew 498.7 ps on 6 pins (worst u_reset.stage2_ch1)
   lvs                    the top clean: 204,065 instances, 24,455 nets,
                          no open or short; the partition inside not yet
                          shown clean by its own run

4. Known Faults
===============

- The tree builder clones a clock gate or clock mux that drives both
  macros and registers. The tree of run 010 left one copy's A1 input
  open (``clone_1_u_log1.u_b_clk_mux``), which the sign-off of run 010
  found (structure, equiv, rtl and the ``tap_bist`` gate-level run). This
  tree (21 copied nets) was built before the tree stage learnt to join
  such inputs, so this run is to be taken again from the tree stage.
- The gap between the global route's estimate and the extraction is to be
  read net by net before the next run, rather than covered by margins.
