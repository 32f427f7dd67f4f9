======================================================================
Run 016: Top with Shift Reset Repair, Host Chain Ends and a Routed ECO
======================================================================

1. Cause
========

The top of run 014 left these misses at sign-off (record 014):

- ``scan_shift`` recovery -3.248 ns on 3,247 endpoints and setup
  -2.338 ns into ``u_ch3/core_rst_n``. With ``scan_mode`` at 1 each reset
  port drives its tree directly under the 8.5 ns bound, from the core
  registers' mean clock arrival. The flow reads the func constraints, in
  which ``scan_mode`` is 0, so no stage had timed these paths, and the
  tree took 7.2 ns through ``sg13g2_buf_1`` and ``sg13g2_nand2_1`` stages.
- ``mbist`` setup -4.170 ns from ``scan_in[38]``: host chain 6 began on
  a register behind a log macro's port B clock mux, which ``mbist`` clocks
  on ``core_clk``.
- func setup -0.735 ns after the eco stage, whose repair had met setup on
  its own parasitics. The partition's close stage of run 015 showed why
  (record 015): a net that the repair splits or moves loses its extracted
  parasitics and is timed without a wire.
- two antenna nets after the eco stage's single antenna round.

2. Changes
==========

Flow (commits cb6fa62, c240a9d, 7c6a1c9):

- Stitch: the host chains begin and end on registers that stay on
  ``host_clk`` in every mode. Chain 6 now begins on
  ``u_reset.u_host_sync.sync_stage2``.
- A setup repair with ``scan_mode`` and ``scan_en`` at 1 after the func and
  mbist passes, at the tree, on the global route and in the eco stage.
- Eco stage: the placement estimate, scaled as the extraction is, for the
  nets that the repair changes; up to three antenna rounds; the routed
  partition's obstructions laid over the top for its routes (below); every
  net routed globally again after the repair. One repair round.
- Every stage on 8 threads (4 up to run 014).

The partition of run 015 was building when the top was started, so the
stages from synthesis to the route read the partition's views after its
tree (``make channel-cts-views``, ``TOP_CHANNEL_VIEWS=build/dxe_channel/cts_views``),
and the eco stage and those after it read its routed views (``make -o ...
top-backend TOP_CHANNEL_VIEWS=build/dxe_channel/final_views``). The two
differ in two ways:

- the insertion delay (``max_clock_tree_path``, slow) is 2.136 ns in the
  tree's views and 1.877 ns in the routed ones, so at sign-off the
  partitions' registers take their clock 0.26 ns earlier than the top's
  tree planned. The eco stage's extraction read hold -0.287 ns (slow) and
  -0.231 ns (fast) before its repair;
- the routed abstract blocks the partition's west edge from 6.095 um, where
  the earlier one began at 10.08 um. The route stage had put 21 wire
  segments in that strip, the ``core_clk`` trunk on Metal4 among them, and
  the partition's own wires lie there (``col_wdata[1]`` and
  ``col_wdata[2]`` on Metal4 at 9.6 and 6.72 um). The eco stage laid the
  strip over each partition as 24 top obstructions and routed every net
  again.

3. Results
==========

The stages up to the route ran from 13:53 to 16:23 at 8 threads: place
641 s, tree 278 s, route about 8,000 s (two full detailed routes, the
second after 75 antenna nets; the stage's own stamp was lost when its
make was stopped to run the eco stage on the routed views).

.. table:: Top stages up to the route, run 016

   ======================================= ==================================
   Figure                                  Run 016
   ======================================= ==================================
   host chains, first registers            ``u_reset.u_host_sync.sync_stage2``
                                           and ``u_log_read.drain_data[82]``;
                                           128 registers on core_clk in mbist
   spares and decap at placement           2.14% in 121 groups, reach
                                           129.5 um; decap 3.96%
   tree, slow: top flops                   3.287 to 3.695 ns (spread 0.408)
   tree, slow: partition registers         3.356 to 3.569 ns (tree's views)
   shift reset repair at the tree          -2.420 to -0.083 ns (3,143
                                           endpoints to 15; 162 cells
                                           resized, 9 buffers)
   global route, after repair              setup -1.436 ns with scan_en 0
                                           and with scan_mode 1; hold
                                           +0.109 ns slow, -0.005 ns fast
   partition input diodes                  200 (2,464 inputs driven by port
                                           buffers)
   route: DRC markers, antenna nets        0, 4
   ======================================= ==================================

The shift repair cleared the reset trees on the placement's parasitics;
after it the worst path with ``scan_mode`` at 1 was a func path. The worst
path on the global route's estimate was ``u_log_write.log_data[72]``
(-0.873 ns less its 0.3 ns margin after the func pass).

The first eco attempt (commit c240a9d) read, on the routed views and the
route stage's extraction, setup -4.331 ns with ``scan_en`` free (-0.980 ns
with it at 0) and hold -0.287 ns slow and -0.231 ns fast, the latter from
the 0.26 ns earlier partition clock. It repaired 5,092 nets, routed every
net globally again and then in detail from scratch (0 markers, 24 antenna
nets to 0 in two rounds). Its own extraction then read setup -14.748 ns and
hold -2.248 ns slow and -1.858 ns fast: the new global route had sent nets
of the spine round the partitions through the die's south margin. In the
worst path ``place8095`` (``sg13g2_buf_1``) drove 1.420 pF on ``net8094``,
whose two pins lie 300 um apart in the spine, through guides from y =
14.4 um to 1,519 um. That database (kept as ``eco_fullgr.odb``) was set
aside.

The eco stage was run again at 17:45 with the route stage's guides kept
and the obstructions held only in the detailed route (commit b6f37d1).
Marking the 31 nets whose guides cross the obstructions for the
incremental global route, by taking a pin off and on, had left their
guides unchanged in a trial. The repair was the same (5,092 nets), and the
detailed route from the guides did not converge:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 26071.
   [INFO DRT-0199]   Number of violations = 9029.
   [INFO DRT-0199]   Number of violations = 8496.
   Viol/Layer      Metal2 Metal3 Metal4 Metal5
   Metal Spacing     1756     72    174    249
   Short             2743   1835    224   1442

The shorts lie on every layer, not in the strips alone. Run 014's eco
stage rerouted 2,287 nets from the same kind of guides and converged; here
the hold repair of the 0.26 ns earlier partition clock (669 endpoints)
added the difference, and the incremental global route's guides overflow
in the spine, which the first attempt's full global route had relieved
only by detours. The attempt was stopped in its fourth iteration.

4. Sign-off
===========

No sign-off check was run on this top, which has no final database.

5. Open
=======

- A top built throughout on the routed partition's views, the flow's own
  order (``make signoff``), whose tree then takes the routed insertion delay
  and whose abstract needs no obstructions. It was started in
  ``build/dxe_top_final`` at 18:33 and was in its first stages when this
  record was written; then finish, GDS and a whole ``signoff run`` of the
  top, with the kit's main DRC rules (``extra_rules = false``).
- Starting the top from the partition's views after its tree saved about
  an hour but cost the eco stage: a top started early needs an abstract
  that blocks what the partition's route will use (its whole outline on
  the routing layers but at the pins), or the partition routed first.
- The func path through ``u_log_write.log_data`` and the TAP bridge's
  line select, which the global route's estimate reads short.
