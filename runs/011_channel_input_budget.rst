=====================================================
Run 011: Partition with Pattern and Frame Inputs at 0 ns
=====================================================

1. Cause
========

After the top's tree in run 010, the partitions' frame inputs missed hold
by up to 0.136 ns at the fast corner (``ch1_frm_data[18]`` into ``u_ch1``,
on the partition's views of run 008). The path has no top cell: the port
sits at the die edge 40 um from the partition's outer pin, and the wire
adds 5 ps. The partition had been closed with a least input delay of
0.1 ns on ``pat_*`` and ``frm_*``, for a top port buffer that the top does
not have (doc/constraints.rst, section 2.2). The top's limit for these
ports is 0 ns, so the partition now takes 0 ns as its least input delay,
in ``sdc/dxe_channel_ports.sdc`` and in ``signoff/dxe_channel.toml``.

Sign-off of the routed top of run 010 (on the partition of run 008) later
read this path at +0.036 ns (``ch0_frm_data[18]``, fast corner), against
-0.136 ns after the tree and -0.010 ns in the eco stage's own timing; the
difference was not read apart. The same run failed the top's electrical check on
2,613 pattern and frame ports with no top buffer, so the top still needs
those buffers; with the 0 ns budget the partition holds either way.

2. Flow
=======

The partition was built from synthesis in ``build/dxe_channel_c`` at 8
threads with ``make channel-backend CHANNEL_BUILD=build/dxe_channel_c``;
no flow script changed. The stage times are given in the following
table, with run 008 beside them.

.. table:: Stage times

   =========== ========= =========
   Stage       Run 011   Run 008
   =========== ========= =========
   place       648 s     836 s
   cts         143 s     118 s
   route       2,531 s   2,791 s
   close       3,140 s   3,774 s
   finish      91 s      99 s
   gds         264 s     347 s
   final views 68 s      100 s
   =========== ========= =========

The tree stage inserted 629 hold buffers (run 008: 323). The close stage,
on the extraction scaled as sign-off scales it, took setup from -1.385 to
-0.196 ns and rerouted 336 nets; its three antenna rounds left 7 nets.

3. Sign-off
===========

The whole run took 45 minutes at ``-j 5`` (``signoff run
signoff/dxe_channel.toml -D build=build/dxe_channel_c -j 5 --out
build/signoff_channel_c``). Its verdict was FAIL, with 24 checks passed.
The figures are given in the following table, from the run's
``report.json``, with run 008 beside them.

.. table:: Partition sign-off, runs 011 and 008

   ============================== ======================= =======================
   Figure                         Run 011                 Run 008
   ============================== ======================= =======================
   setup, slow, func and mbist    -0.196 ns (8 endpoints) +0.098 ns
   hold, fast                     +0.023 ns               +0.048 ns
   scan_shift setup, hold         +19.49 ns, +0.023 ns    +19.45 ns, +0.048 ns
   antenna                        7 nets over             none
   electrical                     every pin within limits ``pat_stamp[1]`` buffer
                                                          304.8 fF of 300
   clock arrival, slow            1.961 ns                1.969 ns
   clock skew (sign-off figure)   0.383 ns                0.371 ns
   port register skew, slow       0.162 ns                0.166 ns
   utilization                    51.28%                  51.08%
   placed cells                   40,646                  40,328
   wire length                    3.093 m                 3.082 m
   power at the workload          75.71 mW                75.32 mW
   static IR drop                 0.117%                  0.104%
   LVS, routing, gatesim, mutants pass                    pass
   DRC                            TopMetal2 density only  TopMetal2 density only
   ============================== ======================= =======================

The setup misses are eight paths from the BIST background registers to
the shadow SRAMs' ``A_BIST_DIN`` pins, through their fixed pin buffers:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.19627 ns (at least 0),
     u_bist_collar.g_background[2].u_background/q$_DFF_P_/Q to
     u_shadow.g_quarter[2].u_sram.u_macro/A_BIST_DIN[1];
     8 of 11893 endpoints miss, by 1.551 ns in all

The antenna misses are ``pat_`` inputs whose wire from the partition pin to
its port buffer runs on Metal5 (``pat_wmask[6]`` at ``input14688/A``, ratio
335.71 against 200). The ``pat_stamp[1]`` load of run 008 is gone, and its
pending row with it. The record check failed on the setup figure, since
``runs/signoff.csv`` holds run 008's.

The project's physical check (``scripts/check_physical.tcl`` on
``6_final.odb``) fails one item of five: a cell at (683, 1298), 32 um
below the partition's north edge, lies 194.3 um from the nearest spare
group, against 150 um (run 008: 130.2 um). Utilization 52.2%, spares 2.57%
of instances, decap 3.31% of cell area pass.

4. Stricter antenna deck
========================

The kit's antenna deck with diodes not counted (the stricter copy that the
sign-off command's notes give) was run on the GDS of run 008 in 19
minutes at 2 threads. It marks one net, at a cumulative ratio of 200.7
from Metal1 to Metal3 (Metal2 136.8). It was not run on run 011's GDS.

5. Open
=======

- Setup on the eight BIST background paths, and the seven ``pat_``
  antennas, by an ECO stage on the routed partition or by the next
  rebuild.
- Spare reach along the north edge (194.3 um), where the input paths'
  hold buffers now stand.
- The close stage calls ``optimize_mirroring`` on the routed database and
  then reroutes only nets at moved or resized cells, as the top's eco
  stage did before it stopped on pins without access point (run 010).
  The partition's router has mended those nets so far (LVS and routing
  pass), but the stage is to stop mirroring in the next rebuild.
