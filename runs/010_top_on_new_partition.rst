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
for the placement and the tree. The route and eco stages were then
changed as sections 3 and 4 give, and the top was taken to GDS in
``build/dxe_top_b`` with ``make -o channel-views -o top-route -o top-cts
top-backend`` and the same variables (the ``-o`` options keep make from
redoing stages whose scripts changed after they ran).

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

3. Route Stage
==============

The route stage now repairs on the global route before the detailed route:
``repair_design``, then hold with a margin of 0.12 ns, the pattern and
frame nets left out as after the tree. It inserted 20 buffers for slew,
capacitance and fanout and 316 hold buffers. Every hold path off the edge
ports then read +0.12 ns or better; the edge ports kept -0.177 ns at the
fast corner (``ch1_frm_data``, section 2). The stage took 4,655 s. The
detailed router went from 7,872 violations to none in seven iterations,
after two antenna rounds (84 nets, 149 diodes), and 9 nets were left over
the antenna ratio (up to 861).

.. code-block:: text

   fast  hold_worst_slack_ns     -0.177     before the repair
   after repair_design and hold repair (margin 0.12 ns)
   slow  hold_worst_slack_ns      0.188
   fast  hold_worst_slack_ns     -0.177     (edge ports only)
   violations by iteration   7872 574 451 16 10 10 0

4. Eco Stage
============

On the route stage's extraction, scaled as sign-off scales it, the eco
stage read three kinds of miss:

.. code-block:: text

   before   setup slow  -2.004  hold slow  -0.002  hold fast  -0.112
   decision setup slow  -1.948 with scan_en 0; hold misses off the edge
            ports: slow -0.002, fast -0.112; edge-port hold misses: fast 26

- Setup, with ``scan_en`` held at 0 as sign-off holds it in ``func``:
  -1.948 ns from ``u_merge.g_channel[0].u_buffer.fill[1]`` to
  ``u_log_write.log_data[82]``. The path crosses the spine on weak
  drivers: a ``nor2_2`` drives 0.258 pF (1.28 ns), a ``buf_1`` 0.315 pF
  (1.47 ns) and a ``nor3_2`` 0.226 pF (1.94 ns). Liberty's limits
  (0.3 pF, 2.5 ns) let ``repair_design`` pass them, and in the flow's own
  timing, with ``scan_en`` free, ``scan_en`` hid the path (-1.28 ns on
  the global route). The repair resized 55 cells and swapped pins on 26,
  to +0.015 ns.
- Hold off the edge ports: -0.112 ns (``scan_in[32]`` to its first
  flip-flop) and -0.046 ns (``u_ch3`` outputs into ``u_merge``). The
  repair inserted 136 buffers; -0.012 ns was left on ``u_ch0/frm_data[18]``.
- Hold on the edge ports, which the repair leaves alone (26 paths at the
  fast corner).

The stage's first two attempts at the route stopped with DRT-1231, as in
run 009. The cause was ``optimize_mirroring`` after the repair: it
flipped 10,289 routed cells, and the stage rerouted only nets at moved or
resized cells, so those cells' wires missed their pins. Without the
mirroring, 1,042 nets were to be routed again, but the incremental route
still stopped on one new pin without access point at each attempt, and
its third attempt began with 253,878 violations. The stage now removes
every signal wire and routes again from the guides: 18,256 violations to
none in nine iterations, in about 45 minutes. A third antenna round then
found 32 nets (56 diodes), and its route went from 38 violations to 1 by
the sixth iteration.

The tree and route stages now repair setup with ``scan_en`` held at 0, and
the route stage repairs setup on the global route too, so that the path
above is met before the detailed route (run 012).

5. Finish, GDS and Sign-off
===========================

The eco stage took 5,539 s and ended with no DRC marker and 5 nets over
the antenna ratio (its own timing, scan_en free: hold -0.010 ns fast). The
finish took 113 s. The GDS stage's own fill of the top was still on its
first metal layer after an hour at one thread; with a raster for each
free polygon, as the partition's fill has, the stage then wrote the GDS
in 14 minutes (249.6 MB, no error). The top's DRC was not run, as its
length (the partition's takes 42 minutes at ``-j 6``, on a sixth of the
top's area) would have outrun the session. The top's sign-off was run on the final
database in two parts, both at ``-j 6``, with ``-D build=build/dxe_top_b
-D channel=build/dxe_channel_b -D views=build/dxe_channel_b/final_views``:
the layout and timing checks (21 minutes, ``--out
build/signoff_top_b_timing``) and the function, logic, power and project
checks (10 minutes, ``--out build/signoff_top_b_rest``), and LVS once the
GDS existed (18 minutes at ``-j 4``, ``--out build/signoff_top_b_lvs``).
None is a whole run: each ends SIGNOFF FAIL with checks not run. Their results are given in
the following table.

.. table:: Top sign-off, run 010

   =========== ====== =======================================================
   Check       Result Figure
   =========== ====== =======================================================
   lock,       pass
   design,
   size
   bench,      pass   lines 99.6%, branches 98.4%; mutants 28 of 30, 19 of 20
   coverage,
   mutants
   crossings   pass   16 of 16
   power       pass   320.7 mW at the workload (partitions at 75.32 mW each)
   ir          pass   0.695% VDD, 0.788% VSS (1% allowed)
   placement,  pass   utilization 81.5% of the core, partitions included
   macros,
   grid,
   routing
   corners,    pass
   parasitics,
   sdc,
   constrained,
   exceptions
   structure   fail   ``clone_1_u_log1.u_b_clk_mux.u_cell`` A1 open
   equiv, rtl  fail   ``u_log1.u_macro/B_CLK`` and ``B_BIST_CLK`` differ
   gatesim     fail   23 of 24: ``tap_bist`` with stuck cells on the final
                      netlist
   slack       fail   func setup -0.856 ns; mbist setup -9.238 ns, hold
                      -2.700 ns; scan_shift recovery -3.596 ns, setup
                      -2.024 ns; func hold +0.036 ns
   electrical  fail   2,613 ports with no top buffer; slew on 117 pins, load
                      on 61, fanout 32 on 7 gated clock roots
   clocks      fail   slew 176 ps on 3 pins (150 allowed); port registers
                      within 0.43 ns of the mean arrival (0.5 allowed)
   antenna     fail   5 nets, worst 506.5
   levels      fail   the partition's run 008 ended FAIL
   record      error  no ``dxe_top`` row in ``runs/signoff.csv``
   lvs         error  the top compares clean (203,649 instances, 24,429
                      nets, 2,688 ports, no open or short); the partition
                      inside counts as clean only after its own whole run
                      passes on the same GDS
   drc         --     not run
   =========== ====== =======================================================

The structure, equiv, rtl and gatesim misses have one cause. The tree
builder copies a clock gate or clock mux that drives both macros and
registers, one copy for each kind (21 copied nets). The copy of u_log1's
port B clock mux came without its A1 input:

.. code-block:: text

   sg13g2_mux2_2 \clone_1_u_log1.u_b_clk_mux.u_cell  (.A0(delaynet_41_host_clk),
      .S(net11525),
      .X(\clonenet_1_u_log1.b_clk ));

The tree stage now checks each copy's inputs against its original's and
joins what is missing. Each miss stands in ``signoff/pending``.

6. Own Layout Checks on the Final Data
======================================

The project's layout checks were run on the final databases, netlists and
extractions of both levels (partition of run 008, top of run 010), with
``make -k check-physical check-flat-timing check-clock-tree
CHECK_CHANNEL_BUILD=build/dxe_channel_b CHECK_TOP_BUILD=build/dxe_top_b
CHECK_BUILD=build/checks_b``. The flat sessions read the nominal
extraction of each level at both corners. The static IR check, which
needs the workload run on both final netlists, was not run. The results
are given in the following table.

.. table:: Own checks across both levels, runs 008 and 010

   ============================ ====== ==================================================
   Check                        Result Figure
   ============================ ====== ==================================================
   physical, partition          pass   utilization 52.0%, spares 2.59% within 130.2 um,
                                       decap 3.31%
   physical, top                fail   spares 1.39% of instances (1.5), a cell at
                                       (4319, 32) 1,470 um from a spare group, decap
                                       2.46% of cell area (3.0)
   flat timing, func            fail   setup -0.649 ns (slow, merge drop count); hold
                                       -0.139 ns slow, -0.175 ns fast, at the
                                       partitions' frame input registers
                                       (``u_ch*/u_align.current_data``)
   flat timing, scan_shift      fail   setup -3.537 ns (slow); hold as in func
   flat timing, mbist           fail   32 unconstrained endpoints (log read data);
                                       setup -8.763 ns, hold -2.784 ns into the log
                                       macros' port B
   clock tree, slow             fail   insertion 4.647 ns (5.1); skew 0.919 ns (0.8):
                                       partition flip-flops at 3.94 to 4.00 ns mean,
                                       the top's at 4.31 ns with a spread of 0.71 ns
   clock tree, fast             pass   insertion 2.359 ns, skew 0.375 ns
   ============================ ====== ==================================================

Flat, the top's own flip-flops are clocked about 0.33 ns later on average
than the partitions' at the slow corner, and the partitions' frame input
registers miss hold by up to 0.18 ns, which sign-off, reading the
partitions by their views, did not show (+0.036 ns). The partition of run
011, which counts those inputs from 0 ns, has about 0.1 ns more delay on
them; the top's tree is to clock its own flip-flops no later than the
partitions'.

7. Stricter Antenna Deck on the Top's GDS
=========================================

The kit's antenna deck with diodes not counted (the stricter copy that
the sign-off command's notes give) was run on the top's GDS in 37 minutes
at 2 threads. It marks 24 gates (48 gate polygons, 214 items over the
cumulative layers): 12 over a ratio of 220, the worst 508.1 at
(3780, 1482), which is sign-off's worst antenna net (506.5, section 5).
Inside the partition cell it marks only the one net that it marks in the
partition's own GDS (200.7, run 011, section 4). None of the partitions'
pattern and frame inputs is marked, so the 1,232 north partition inputs
that have no diode beside them (run 007) break no antenna rule.
