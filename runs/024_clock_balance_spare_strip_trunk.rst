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

.. table:: Partition sign-off and own checks, run 024

   ============================================ ===============================
   Run or check                                 Result
   ============================================ ===============================
   ``signoff run signoff/dxe_channel.toml``     ``SIGNOFF PASS``, 29 checks;
   ``--record -j 3 --out                        wrote the partition's rows of
   build/signoff/dxe_channel``                  ``runs/signoff.csv``
   ``signoff run signoff/dxe_channel.toml``     ``SIGNOFF PASS``, 30 checks:
   ``--release -j 4 --out                       setup +0.045 ns, hold +0.020
   build/signoff_release/dxe_channel``          ns, 77.47 mW, IR 0.104% (VSS)
                                                and 0.105% (VDD), 25,270 cells,
                                                clock slew 98.1 ps
   ``make check-physical`` (partition)          pass: spare reach 139.2 um,
                                                1,068 spares of 41,020
                                                (2.60%), 89 groups, decap
                                                3.30%, utilization 52.7%
   ``make check-scan-shift``                    pass: 8 chains, 5,529 of 5,529
                                                flip-flops (six more than run
                                                023: the strip groups' spare
                                                flip-flops)
   kit antenna deck read strictly, partition    largest ratio 200.3, on two
   GDS, at 1 thread                             gates, under the 220 that may
                                                stand
   ============================================ ===============================

3. Top (not finished)
=====================

The top was built with ``make top-backend
TOP_CHANNEL_VIEWS=build/dxe_channel/final_views`` at 8 threads. The clock
tree stage read every flop's insertion at 4.071 ns and the top flops'
spread at 0.423 ns on its estimate. On the routed database (route stage,
1,737 s) the flat clock check read insertion 5.031 ns (pass) and skew
1.042 ns (fail), with the partition clock pins 0.32 ns apart; the eco
stage now balances those pins (commit c5c26a7; 1, 0, 3 and 2 repeaters).
After its round the eco stage read setup -0.311 ns with ``scan_en`` low
and hold +0.012 ns fast. The eco_final stage stopped in DPL-0036 and was
started again with the retry of commit 9c0c583; the session ended before
it finished. The top of run 024 is not signed off, and no own check ran
on its final database. The top of record stays run 023 (its sign-off of
run 023 used run 023's partition).
