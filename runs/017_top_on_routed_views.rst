===========================================================
Run 017: Top Built Throughout on the Routed Partition Views
===========================================================

1. Cause
========

Run 016 placed and routed the top on the partition's views after its tree
and ran its eco stage on the routed views. The two abstracts differ on the
partition's west edge and the two timing views by 0.26 ns of insertion
delay, and the eco stage did not converge (record 016). The flow's own
order reads the routed partition's views in every stage (``make signoff``
passes ``TOP_CHANNEL_VIEWS=build/dxe_channel/final_views``), which this run
follows.

2. Changes
==========

No change to the design or its constraints. The top was built with the
flow of commit b6f37d1 (its flow, constraints and Makefile are the same up
to 611f400) and the routed views of partition run 015:

.. code-block:: text

   make -o channel-views top-backend TOP_BUILD=build/dxe_top_final \
     TOP_CHANNEL_VIEWS=build/dxe_channel/final_views

The stages up to the global route ran on 2026-12-21 from 18:33; the route
stage was cut by the end of that session after it had written
``route_global.odb``. The route stage was then split in two (commit
ddf6b41): ``route_global.tcl`` holds the former stage up to the saved
global route, word for word, and ``route.tcl`` the detailed route from
``route_global.odb``. The detailed route restarted from the saved
database, with ``make -o channel-views -o top-route-global top-backend``,
so that the global route was not redone. A later ``make`` redoes the
global route, whose stamp this run did not write.

3. Results
==========

Stage times at 8 threads: place 430 s, tree 277 s, global route about
1,000 s (from the databases' times), detailed route 2,717 s, eco 5,336 s,
finish 141 s, GDS 1,296 s.

.. table:: Top stage figures, run 017 (each stage's own)

   ======================================= ==================================
   Figure                                  Run 017
   ======================================= ==================================
   tree, after repair                      setup -2.338 ns (``scan_en``
                                           free); hold +0.054 ns slow,
                                           +0.037 ns fast
   global route, after repair              setup +0.344 ns with ``scan_en`` 0,
                                           +0.167 ns with ``scan_mode`` 1;
                                           hold +0.200 ns slow, +0.013 ns
                                           fast
   detailed route                          0 DRC markers after 2 passes,
                                           5 antenna nets
   eco, extraction before repair           setup -1.336 ns with ``scan_en``
                                           0; hold +0.001 ns slow,
                                           -0.042 ns fast
   eco repair                              3,906 nets routed again, 0 DRC
                                           markers, 47 antenna nets to 0
   eco, own extraction after               setup -0.524 ns with ``scan_en``
                                           0, -0.528 ns with ``scan_mode`` 1;
                                           hold +0.133 ns slow, +0.037 ns
                                           fast
   clock, slow: top flops                  4.164 to 4.703 ns (mean 4.401)
   clock, slow: partition registers        4.013 to 4.304 ns
   clock spread with the partitions        0.690 ns slow (limit 0.8)
   ======================================= ==================================

The detailed route took a third of run 016's (2,717 s against about
8,000 s) and the eco stage converged in one repair round (run 016: 8,496
violations, stopped). The eco stage's repair met setup on its placement
estimate (+0.072 ns in func), and its own extraction then read -0.524 ns:
the estimate of the changed nets reads short again on this top. In mbist
its repair stopped at -1.074 ns on ``u_log0.b_dout[9]``, the log macros'
port B reads.

4. Sign-off
===========

The first whole run of the top (``signoff run signoff/dxe_top.toml -D
build=build/dxe_top_final -D channel_signoff=build/signoff_channel -j 8
--record --out build/signoff_top``, 22:08 to 23:55, the kit's main DRC
rules only) read the partition by run 015's views, GDS and sign-off report:

.. code-block:: text

   SIGNOFF FAIL dxe_top (not signed off): 24 passed; failed: drc, clocks;
     open: lvs, slack, electrical, levels

``clocks`` failed only on the pending row of run 014 (TAP clock slew),
which no longer failed: its 33 other items passed, the worst clock slew
123.8 ps on ``u_tap.state[4]``. The row had been left in because the tree
stage had no change for it; the tree of this run met the limit. The
antenna and record rows had been removed before the run, and both checks
passed. The DRC, first run on a top GDS, broke 6 rules with no pending
row:

.. code-block:: text

   FAIL  drc          3 of 9 items passed, 6271 s
     rule/M2Fil.c              8 markers   west strip of u_ch0
     rule/M3Fil.c              6 markers   west strip of u_ch0
     rule/M4Fil.c            110 markers   west strips of u_ch0 and u_ch2
     rule/TM1Fil.c           262 markers   west edges of u_ch0 and u_ch2
     rule/TV1.b               10 markers   spine, (3531.49, 1629.48)
     rule/metal1_pin_Offgrid 16384 markers inside the kit's 512x64 SRAMs

The marker locations were read from ``drc/back.lyrdb`` against the
partitions' placements in the top's DEF and the SRAMs' places in the
partition: every one of the 16,384 off-grid markers (the report's cap)
lies inside one of the 16 shadow SRAMs, 1,024 in each, at vertices 1 nm
off the 5 nm grid. The partition's own run takes those macros as the
kit's black boxes and the top's run does not, so that row's reason starts
with ``tool:``. The fill markers lie along the west edges of the western
partitions: the top's TopMetal1 fill keeps 1 um from the bounding box of
the partition's shapes, which starts about 2 um inside its outline, and
the Metal2 to Metal4 markers lie in the strip from 1 to 6 um inside the
outline, which the routed abstract leaves open to the top's router and
where the partition has fill. The TV1.b markers are pairs of TopVia1 cuts
0.18 um apart, 6 um off the west and east edges of ``u_log3``'s macro
(x 3531.3 and 4228.6 um, y 1606 and 1629 um), in the power grid; they
were not traced to the grid stage.

.. table:: Top sign-off figures, run 017 (run 014 for comparison)

   ============================== ========================= =========================
   Figure                         Run 017                   Run 014
   ============================== ========================= =========================
   func setup, slow               -0.524 ns (32 endpoints)  -0.735 ns (26)
   mbist setup, slow              -1.180 ns (81)            -4.170 ns
   scan_shift recovery, slow      -0.648 ns (1,646)         -3.248 ns (3,247)
   scan_shift setup, slow         -0.416 ns (4)             -2.338 ns
   hold, every mode and corner    +0.037 ns                 met
   electrical                     load on 8 log macro       slew on 4 BIST enables,
                                  B_DOUT pins (79.98 fF     load on 14 pins
                                  of 64)
   clock slew, typical            123.8 ps                  169.0 ps (4 TAP pins)
   clock arrival, slow (mean)     4.569 ns                  --
   power at the workload          323.49 mW                 323.4 mW
   static IR drop                 0.750%                    0.608% VDD, 0.734% VSS
   utilization (sign-off)         81.6%                     81.6%
   LVS                            top clean; partition      top clean; partition
                                  inside open (run 015)     inside open (run 013)
   antenna, routing               clean                     2 nets; clean
   DRC (main rules)               6 rules (above)           not run
   ============================== ========================= =========================

The func miss runs from ``u_tap_bridge.fmap_line[2]`` through
``sg13g2_buf_1`` fanout stages at slews up to 0.98 ns into the 64:1 line
select, and a hold delay cell (``hold15095``, 0.70 ns) sits on it in front
of ``snapshot[11]``. The mbist miss is the log macros' port B read: port B
takes ``core_clk`` at 4.547 ns through the tree's copy of the clock mux
(``clone_1_u_log0.u_b_clk_mux``, fed from the end of a nine-buffer delay
chain), 0.70 ns after the capturing ``u_log0.b_dout`` registers, and the
SRAM's clock to ``B_DOUT`` takes 6.94 ns at the slow corner, then 1.6 ns of
repeaters to the registers. The tree stage had aimed port B 0.25 ns ahead
of the BIST registers' mean.

The own checks on the final netlists and databases (this top with the
partition of run 015; ``make checks``, ``make -k`` of the layout checks):

.. table:: Own checks, run 017 with partition run 015

   ===================== ===================================================
   Check                 Result
   ===================== ===================================================
   check-xprop           pass; its bad case fails
   check-bist-tap        pass; its bad case fails
   check-scan-shift      partition: 8 of 8 chains, 5,515 flip-flops; its
                         bad case fails (after a fix of the case, below);
                         top: 40 chains, 25,504 flip-flops
   check-drc-macros      pass: 16,384 off-grid markers, each inside a kit
                         SRAM; its bad case fails
   check-flat-timing     miss: setup -0.237 ns func, -1.104 ns mbist,
                         -1.990 ns scan_shift (slow); hold -0.116 ns fast
                         into ``u_ch3/u_align.current_dbi[18]``; the bad
                         case fails
   check-clock-tree      insertion 4.982 ns (5.1 allowed); skew 0.872 ns
                         slow, a miss (0.8), 0.373 ns fast; the bad case
                         fails
   check-physical        partition pass; top: spares 1.88%, reach 311.3 um
                         at (333, 338), a miss (run 014: 569.6 um), decap
                         3.12%; the bad case fails
   check-ir              partition pass; both levels at 1.25 times the
                         workload: VDD 1.114%, VSS 2.142%, a miss (2%)
   ===================== ===================================================

The flat hold miss is an input port path, ``ch3_frm_dbi[18]``, whose
input delay the flat session sets against the clock pin of a register
inside ``u_ch1`` at 2.132 ns (``at_mean_arrival`` over every register of
both levels), while the capturing register in ``u_ch3`` takes its clock at
2.443 ns; sign-off, which reads the partitions by their views, sets it
against the top's registers and meets hold. The bad case of the scan shift
check (``tests/cases/scan_links_swapped.tcl``) followed the first buffer
on a flip-flop's output; on the routed partition chain 2's 128th flip-flop
also drives a fanout buffer, so the case stopped at 128 flip-flops and
could not be built. It now searches every buffer branch (commit after
this run) and fails the check as it must on the placed and the routed
partition. ``check-scan-shift-top`` passed on this top: 40 chains, 25,504
of 25,504 scan flip-flops, the partitions' chains taken at their reported
lengths.

5. Open
=======

- The top's DRC: trace TV1.b beside ``u_log3`` in the power grid. The fill
  rules are met since commit b5067c2 (below).
- The mbist read of the log macros: feed the tree's copy of each port B
  clock mux as the original is fed, aim port B ahead of the
  ``b_dout`` registers by the read path's need, and buffer ``B_DOUT`` at
  the macro (its load of up to 80 fF).
- func: the TAP bridge's line select (a faster tree, or a proven
  multicycle path, since the line is held until the next snapshot
  request).
- scan_shift reset recovery (-0.648 ns) under the 8.5 ns bound.
- The next top is built on partition run 018's views (record 018).
- Own checks: flat skew 0.872 ns slow, IR on VSS 2.142%, top spare reach
  311.3 um, flat hold at the input ports.

6. Fill Keep-Out
================

After this run the partition's GDS stage keeps its routing fill 7 um from
the outline (commit b5067c2): the markers of M2Fil.c to M4Fil.c lay in the
strip that the routed abstract leaves to the top's router, where the
partition's fill began at 2.21 um (Metal2 to Metal5) and 3.75 um
(TopMetal1) from the outline, read from the partition's GDS. The
partition's GDS of run 018 was rebuilt with it (fill from 7.21 and
8.75 um), and this run's top GDS was written again from the same DEF with
that partition GDS (``build/dxe_top_017f``, the top's ``gds.py`` by hand).
Its DRC (``signoff run signoff/dxe_top.toml --only drc -D
build=build/dxe_top_017f -D channel=build/dxe_channel -D
views=build/dxe_channel/final_views -j 8``, 6,254 s) broke two rules:

.. code-block:: text

   FAIL  drc          3 of 9 items passed, 6254 s
     fail pending/rule/TM1Fil.c: nothing fails under the pending row dxe_top:drc:rule/TM1Fil.c: remove the row
     (the same for M4Fil.c, M3Fil.c and M2Fil.c)
     fail rule/TV1.b: 10 markers, as in the whole run
     fail rule/metal1_pin_Offgrid: 16384 markers, as in the whole run

The four fill rows were then removed. ``check-drc-macros`` on this run's
marker file passed: every off-grid marker lies inside a kit SRAM. This
layout mixes the top of run 017, built on run 015's views, with the
partition GDS of run 018, whose abstract is the same file; it served the
DRC alone.
