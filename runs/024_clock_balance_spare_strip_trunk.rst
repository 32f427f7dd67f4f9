==================================================================
Run 024: Partition Clock Balance and Spare Strip, Top Clock Trunk
==================================================================

1. Changes
==========

Run 023 signed off at both levels but missed two own checks: the clock
insertion and skew to every flip-flop (5.159 ns and 1.046 ns at the slow
corner, against 5.1 and 0.8 ns) and the partition's spare reach (371.3
um, against 150 um). The RTL and the constraints are those of run 023;
three flow changes were made.

- Partition clock tree (commit 2463e4d). The tree builder places its
  buffers over the blocked SRAM column, and the legalizer after the
  tree moved them by up to 870 um. In a trial on run 023's placement,
  the registers behind the arrival queue's read gate took their clock
  0.2 ns earlier after that legalization than before it. The tree is
  now legalized first. Then each leaf net whose registers arrive more
  than 0.1 ns before the mean (slow corner, placement parasitics) gets an
  ``sg13g2_buf_8`` ahead of its registers, one a round, until it lies
  within 0.1 ns. The trial of the stage on run 023's placement read a
  register spread of 0.241 ns, against 0.554 ns in run 023.
- Partition spare groups (commit 2463e4d). The strip above the SRAM
  column is blocked until routing, and hold repair then puts delay cells
  there behind the write-data pins of the north edge, where run 023 had
  no group within 370 um. Six groups now stand on the strip's middle
  row, one every 150 um.
- Top clock trunk (commit 1020d1a). ``core_clk`` enters at the die's
  southwest corner, and no top wire crosses a partition, so the trunk to
  the tree's fork runs about 3.5 mm through the west channel and along
  the spine. The builder left it as two repeaters, the second driving
  about 3.4 mm round ``u_ch2``: extracted, that stage took 0.785 ns in run
  023 (1,655 ohm and 0.446 pF in the SPEF). The first repeater now stands
  beside the port, two more are added along the route, about 1.15 mm
  apart, and the last stays at the fork. A trial on run 023's placed top
  read every flop's insertion at 4.048 ns at global route, against 4.209
  ns, and the top flops' spread at 0.306 ns against 0.292 ns.

A fourth change was met on the way (commit f85b2d1, section 2).

2. Partition
============

The partition was built with ``make channel channel-backend`` at 8
threads, from the floorplan on; synthesis was kept from run 023, since
its inputs had not changed (stage key). The stage times and the slack
that each stage read are given in the following table.

.. table:: Partition stages, run 024

   ============ ======== ==================================================
   Stage        Time     Result
   ============ ======== ==================================================
   placement    339 s    setup -0.027 ns (goal -0.43 ns)
   clock tree   160 s    register spread 0.339 ns slow (run 023: 0.554
                         ns), 89 balance buffers in 4 rounds; setup
                         -0.163 ns, hold +0.052 ns fast
   route        1,361 s  0 overflow, 0 DRC markers, 29 antenna nets
   close        1,787 s  setup -1.374 to -0.042 ns (round 1) to +0.031 ns
                         (round 2); hold fast -0.001 to +0.019 ns; 909
                         nets rerouted, 0 markers, 0 antenna nets
   guard        777 s    setup -0.059 to +0.003 ns, hold fast +0.050 to
                         +0.051 ns; 541 nets rerouted, 0 markers
   finish, GDS  163 s
   ============ ======== ==================================================

The guard stage stopped twice before it passed. Its session chose
another port-budget reference register than the close stage and read
setup -0.059 ns on ``scan_en`` into the scan enable tree, where the close
stage had read +0.031 ns on the same extraction. ``repair_timing``
estimated +0.004 ns for the nets it touched, and the extraction after the
reroute read -0.012 ns; calling it again changed nothing, since its
estimate already met. Each ``sg13g2_buf_1`` on a path from ``scan_en`` or
``scan_mode`` under the 0.05 ns margin now becomes an ``sg13g2_buf_2``
(three buffers in this run); those ports have no hold check (commit
f85b2d1). The scan enable ports are held by case analysis in every
sign-off mode, so these paths are the flow's own bound.

The close stage of this run was built by the committed flow in one
attempt, so the weakness of run 023's close database (a copied attempt)
no longer applies to the partition.

The partition's sign-off runs and its own checks are given in the
following table. Sign-off read the register skew at 0.442 ns (run 023:
0.547 ns) and the mean register arrival at 2.090 ns at the slow corner.

.. list-table:: Partition sign-off and own checks, run 024
   :header-rows: 1
   :widths: 50 50

   * - Run or check
     - Result
   * - ``signoff run signoff/dxe_channel.toml --record -j 3 --out
       build/signoff/dxe_channel``
     - ``SIGNOFF PASS``, 29 checks; wrote the partition's rows of
       ``runs/signoff.csv``
   * - ``signoff run signoff/dxe_channel.toml --release -j 4 --out
       build/signoff_release/dxe_channel``
     - ``SIGNOFF PASS``, 30 checks: setup +0.045 ns, hold +0.020 ns, 77.47
       mW, IR 0.104% (VSS) and 0.105% (VDD), 25,270 cells, clock slew 98.1
       ps
   * - ``make check-physical`` (partition)
     - pass: spare reach 139.2 um, 1,068 spares of 41,020 (2.60%), 89
       groups, decap 3.30%, utilization 52.7%
   * - ``make check-scan-shift``
     - pass: 8 chains, 5,529 of 5,529 flip-flops (six more than run 023:
       the strip groups' spare flip-flops)
   * - kit antenna deck read strictly, partition GDS, at 1 thread
     - largest ratio 200.3, on two gates, under the 220 that may stand

3. Top
======

The top was built with ``make top-backend
TOP_CHANNEL_VIEWS=build/dxe_channel/final_views`` at 8 threads, on the
partition's final views of this run. The session that started it
stopped in the eco_final stage; the next session ran the stage again
from the saved eco database (stage key), and that run of it is the one
given here. The stage times and results are given in the following
table.

.. table:: Top stages, run 024

   ============ ======== ==================================================
   Stage        Time     Result
   ============ ======== ==================================================
   placement    222 s    spares 1,544 in 270 groups, farthest cell 124.3 um
   clock tree   133 s    every flop's insertion 4.071 ns, top flops'
                         spread 0.423 ns (estimate); 5 partition pin
                         repeaters
   global route 474 s    0 overflow
   route        1,737 s  0 DRC markers, 2 antenna nets
   eco          5,255 s  setup -0.288 ns (``scan_en`` low) before; 6
                         repeaters ahead of the partition clock pins (1,
                         0, 3, 2), pins 2.059 to 2.380 ns before and within
                         0.05 ns of the latest after; DPL-0036 twice,
                         passed on the third attempt; 948 nets rerouted;
                         after: setup -0.311 ns, hold fast +0.012 ns
   eco_final    2,266 s  setup -0.311 to +0.075 ns, hold fast +0.003 ns;
                         14 edge port buffers made delay cells; 468 nets
                         rerouted, 0 markers, 0 antenna nets
   eco_slew     269 s    1 pin over its slew limit moved (below); setup
                         +0.079 ns, 0 markers, 0 antenna nets
   finish, GDS  598 s
   ============ ======== ==================================================

The first release run on the eco_final database failed one check,
electrical: ``wire14126/A`` took 2.868 ns of slew at the slow corner
against its limit of 2.507 ns, in every mode. ``wire14126`` feeds the
clones of four clock gates of ``u_merge`` that the repair stages put at x
1,470 to 1,697 um, from a ``scan_mode`` branch driven at x 3,315 um. The
router took that branch round ``u_ch1`` along the die's north edge: 6.8 mm
of wire, 0.80 pF and 4.0 kohm in the SPEF. ``repair_design`` in the
eco_final stage saw the slew on the extraction and left it, since it
sizes on its own estimate of the wire (a trial on the eco database gave
the same). A larger driver does not mend it (``sg13g2_buf_16``: 2.26 ns,
in a trial on the extraction).

The new eco_slew stage (commit 0a40a14) reads the eco_final extraction,
lists every pin over its slew or capacitance limit, and moves a load
over its slew limit to the net of its buffer tree whose driver stands
nearest it. Here ``wire14126/A`` went to the net of ``fanout14007``,
150 um away. The two nets were routed again and the stage's own
extraction read no pin over a limit::

   slew pins before                1
     wire14126/A (2.8682 ns) moved from net14116 to net13998, driven by fanout14007 150.06 um away
   slew pins after                 0
   capacitance after               0
   after    setup slow   0.079 with scan_en 0,   0.079 with scan_mode 1; hold slow   0.218, fast   0.003

The final clock report (``build/dxe_top/reports/final_clock.txt``) gives
the partition clock pins at 2.051 to 2.374 ns, the top flops at 4.074 to
4.619 ns and the log SRAMs' ``A_CLK`` at 4.608 to 4.866 ns at the slow
corner.

4. Sign-off
===========

The top's sign-off runs read the partition's release run of this run
(``build/signoff_release/dxe_channel``). They are given in the following
table.

.. list-table:: Top sign-off, run 024
   :header-rows: 1
   :widths: 50 50

   * - Run
     - Result
   * - ``signoff run signoff/dxe_top.toml --record --only
       bench,size,placement,routing,power,slack,exceptions -j 3 -D
       channel_signoff=build/signoff_release/dxe_channel --out
       build/signoff_024_record/dxe_top``
     - 7 checks passed; wrote the top's rows of ``runs/signoff.csv``
   * - ``signoff run signoff/dxe_top.toml --release -j 6 -D
       channel_signoff=build/signoff_release/dxe_channel --out
       build/signoff_024/dxe_top``
     - ``SIGNOFF PASS``, 31 checks: setup +0.079 ns (func and mbist,
       slow), hold +0.062 ns (fast), 331.04 mW, IR 0.763% (VSS) and 0.651%
       (VDD), LVS 208,912 instances, DRC clean

The worst setup path runs from ``u_log_write.read_pointer[2]`` to
``u_merge.drop_total[16]``, the worst hold path from
``u_merge.drop_total[54]`` to ``u_tap_bridge.snapshot[58]`` (scan data
input).

5. Own Checks
=============

The own checks ran on both final databases and netlists of this run.
Every bad case failed as it must. The results are given in the
following table.

.. table:: Own checks, run 024

   =============================== ======================================= ========
   Check                           Figure                                  Result
   =============================== ======================================= ========
   four-state simulation           both final netlists                     pass
   memory BIST through the TAP     RTL and both final netlists             pass
   scan shift, partition           8 chains, 5,529 of 5,529 flip-flops     pass
   scan shift, top                 25,577 of 25,577 flip-flops             pass
   flat timing, slow               setup +0.049 ns (func, mbist), +0.444   pass
                                   ns (scan_shift), hold +0.209 ns
   flat timing, fast               setup +2.547 ns, hold +0.049 ns         pass
   clock insertion, skew, slow     5.022 ns and 0.694 ns                   pass
   clock insertion, skew, fast     2.324 ns and 0.297 ns                   pass
   physical, partition             spares 2.60%, reach 139.2 um, decap     pass
                                   3.30%, utilization 52.7%
   physical, top                   spares 5.62% (1,544 of 27,454), reach   pass
                                   127.1 um, decap 3.01%
   static IR at 1.25 x workload    VDD 1.264%, VSS 1.461% (both levels)    pass
   BIST and TAP, netlist runs      pass; three stuck-cell cases fail on    pass
                                   exactly their SRAMs
   =============================== ======================================= ========

Flat across both levels, the latest flip-flop takes its clock at 5.022
ns (``u_fail_map.g_line[13]``) and the earliest at 4.328 ns (a read data
register of ``u_ch0``'s shadow SRAM). The partitions' registers spread
over 0.468 ns and their earliest registers lie within 0.08 ns of each other, so
the top's own flops set the spread (0.617 ns among them).

6. Not Done
===========

Run 024 was built stage by stage, with stages kept by their keys from
the session before. It is not the clean ``make signoff`` run that signs
the design off.

A ``make signoff`` in a fresh clone, with a build folder empty at its
start, rebuilt the partition with the same reports and sign-off figures
as this run (``SIGNOFF PASS``, setup +0.045 ns, hold +0.020 ns). Its top
matched this run's reports up to the eco stage's input (the same
``before`` and ``decision`` lines), but the eco stage's round read setup
-3.143 ns against -3.119 ns here (``scan_en`` free), and the eco_final
stage started from -0.296 ns against -0.311 ns. The top's eco stage does
not repeat exactly at 8 threads; the cause was not found.

That clean run did not finish. Its eco_final stage's detailed route
came down to 88 violations in four optimization iterations (3,590, 479,
363, 104, 88), then stayed in the fifth iteration (guides tiles) on one
thread for over 1 hour 35 minutes with no progress in its log, and was
stopped. Run 024's own eco_final route converged with 0 markers. So the
committed flow has not yet built a signed-off top from an empty folder,
and the design has no clean ``make signoff`` verdict.
