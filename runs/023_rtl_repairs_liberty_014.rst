==============================================================
Run 023: RTL Repairs, Kit Liberty 0.1.4, Both Levels Rebuilt
==============================================================

1. Changes
==========

Three faults of the RTL were repaired (commit ba1112a), each with a
directed test that fails on the RTL before it (commit e32c8bd,
doc/verification.rst, section 3).

- ``dxe_top_bist`` released the channels' hold with the log clear, eight
  cycles before ``drain_stop`` fell. The reports of banks that fell
  overdue during BIST reached the log write side while it still dropped
  every record. The hold now falls in the cycle that lowers
  ``drain_stop``.
- The partition took commands and overdue reports with the registered
  hold, and its record stage gated every event with the same hold one or
  two stages later, so an event taken just before the hold rose lost its
  record, uncounted. Each event is now decided once, where it is taken.
- ``dxe_ch_cmd_constraint`` never checked a REFPB against an ACT of another
  bank. ACT and REFPB now hold each other by ``t_rrd`` (rule 7), and REFPB
  enters the four-activate window (rule 8).

The specification's limits now time the standard cells with the kit's own
Liberty, revision 0.1.4, at every corner. The flow, the hand-off views and
the own checks read the same files from commit 4e29069 on; the platform's
copy (revision 0.1.3) is no longer read. The machine's build cache was
empty at the start, so both levels were built from synthesis.

2. Partition
============

The partition was built with ``make channel-backend`` at 8 threads. The
stage times and the slack that each stage read are given in the following
table.

.. table:: Partition stages, run 023

   ============ ======== ==================================================
   Stage        Time     Result
   ============ ======== ==================================================
   synthesis    28 s     27,692 cells with the 4 SRAMs (before buffering)
   placement    355 s    setup -0.181 ns, all on ``scan_en`` into spare
                         flip-flops (goal -0.43 ns)
   clock tree   107 s    setup -0.453 ns, again ``scan_en`` paths; hold
                         -0.052 ns fast, +0.072 ns slow
   route        1,230 s  0 overflow, 0 DRC markers, 17 antenna nets
   close        895 s    setup -1.457 to -0.171 ns (round 1) to +0.029 ns
                         (round 2); hold fast -0.057 to +0.008 ns
   guard        247 s    hold fast +0.008 to +0.029 ns, setup +0.029 ns,
                         1 buffer, 16 nets rerouted, 0 markers
   ============ ======== ==================================================

The close stage stopped twice before it finished.

- Its second round's incremental global route ended over capacity
  (GRT-0116). The routed wires already fill some tiles past the global
  router's capacity, so that route now runs with ``-allow_congestion`` and
  leaves the few tiles to the detailed router, which finished with no
  marker (commit 2873191).
- The partition's first sign-off run read one hold miss at the fast
  corner, ``pat_wdata[60]`` into ``u_command_path.sample_wdata[60]`` at
  -0.6 ps in each mode, where the close stage's own extraction read +8.0
  ps. Sign-off picks the port budgets' reference register at each corner,
  and the flow's constraints cannot follow it exactly. A third round
  inside the close stage stopped in ``repair_design`` (RSZ-0074), on a
  global tree that the second round's route had left short of its pins.

A guard stage now follows the close in a session of its own (commit
8572b41). It puts one ``sg13g2_buf_1`` ahead of each endpoint whose hold
the extraction reads under 20 ps, routes the touched nets again and adds
a diode beside each gate that ``check_antennas`` lists. Three first
versions failed: ``repair_timing -hold`` judged the net by estimate and
left it at +8 ps extracted while reading +52 ps itself, and both a fresh
global route and ``repair_antennas`` rewrote every guide over capacity,
which the detailed router refused (DRT-0352).

The close stage's database of this run is the second-round database of
the attempt that stopped in the third round, copied to
``5_close.odb`` with the stage key of the committed two-round stage. That
stage writes the same design: rounds 1 and 2 read the same figures to
the picosecond in three attempts. A build from an empty folder with the
committed flow was not run in this session.

3. Early Top Trials
===================

While the partition routed, the top was run to its global route at 4
threads from the partition's placed views and then from its views after
the clock tree, in a build folder of its own. Neither is a result.

- With the placed views, whose clock has no latency, the tree stage
  stopped after 5,242 hold buffers (RSZ-0060). The top's tree balances to
  the latency that the views give, so these views cannot serve it.
- With the views after the clock tree, the first timing on the global
  route read hold -1.99 ns slow. One clock net, from
  ``delaybuf_95_core_clk`` to ``clkbuf_leaf_18_core_clk`` 396 um away,
  carried 0.837 pF on the global route, and that leaf took its clock 2.16
  ns late. The hold repair then put fourteen delay cells on a BIST
  counter path, which missed setup by 3.39 ns. The run on the final views
  did not meet this (section 4).

4. Top
======

The top was built with ``make top-backend
TOP_CHANNEL_VIEWS=build/dxe_channel/final_views`` at 8 threads on the
guarded partition's views. The stage times and slacks are given in the
following table. Setup figures with ``scan_en`` free include the shift
paths that sign-off holds by case analysis.

.. table:: Top stages, run 023

   ============== ======== ================================================
   Stage          Time     Result
   ============== ======== ================================================
   placement      200 s    81.1% of the core under cells and macros
   clock tree     121 s    insertion 3.751 ns, spread 0.336 ns with the
                           partitions (slow)
   global route   412 s    after repair: setup +0.136 ns with ``scan_en``
                           low, hold +0.271 ns slow, +0.120 ns fast
   route          1,629 s  0 markers
   eco            4,530 s  extracted before: setup -1.377 ns with
                           ``scan_en`` low, hold -0.026 ns fast; after one
                           round: hold +0.054 ns fast, 821 nets rerouted,
                           29 antenna nets repaired, 0 markers
   eco_final      995 s    setup -0.242 to +0.002 ns, hold fast +0.059 ns,
                           389 nets rerouted, 2 tie pieces tied apart,
                           9 antenna nets repaired, 0 markers
   finish, GDS    543 s
   ============== ======== ================================================

The eco stage stopped once in its detailed placement (DPL-0036): a new
port-side buffer, ``portbuf_118611814``, found no gap among the locked
cells of the full row beside a partition. The stage now frees the locked
cells within 20 um and three rows of each cell that the placer names and
places again (commit 85c7c70), which freed 17 cells.

5. Sign-off
===========

Both levels were signed off with the limits that name the kit's Liberty
0.1.4 at every corner. The runs are given in the following table.

.. list-table:: Sign-off runs, run 023
   :header-rows: 1
   :widths: 40 34 26

   * - Run
     - Folder
     - Verdict
   * - partition, ``--record``, -j 4
     - ``build/signoff/dxe_channel``
     - ``SIGNOFF PASS``, 29 checks
   * - partition, ``--release``, -j 4
     - ``build/signoff_release/dxe_channel``
     - ``SIGNOFF PASS``, 30 checks
   * - top, ``--record --only bench,size,placement,routing,power,slack,exceptions``, -j 5
     - ``build/signoff_023_record/dxe_top``
     - 7 passed, 15 figures written
   * - top, ``--release``, -j 6
     - ``build/signoff_023/dxe_top``
     - ``SIGNOFF PASS``, 31 checks

The main figures against release 1.1 are given in the following table.

.. table:: Sign-off figures, release 1.1 and run 023

   ============================ ====================== ======================
   Figure                       Release 1.1            Run 023
   ============================ ====================== ======================
   partition setup, hold        +0.059, +0.024 ns      +0.051, +0.021 ns
   partition power (workload)   75.96 mW               77.11 mW
   partition cells (size check) --                     25,270
   partition IR, VSS and VDD    0.116%                 0.127%, 0.104%
   top setup, hold              +0.135, +0.061 ns      +0.002, +0.059 ns
   top power (workload)         324.82 mW              329.43 mW
   top cells (size check)       13,553                 13,668
   top wire length              --                     2,749,800 um
   top IR, VSS and VDD          0.753%, 0.658%         0.761%, 0.623%
   top LVS instances            --                     209,050
   ============================ ====================== ======================

The top's worst setup path, ``u_merge.g_channel[1].u_buffer.fill[1]`` to
``u_log_write.log_data[89]`` in func and mbist at the slow corner, meets
by 1.6 ps. The stage's own extraction read +2 ps there.

6. Own Checks and Hand-off
==========================

The own checks ran on the final databases of both levels, with the
results of doc/verification.rst, section 5.15. Flat timing passes in
every mode and corner, as do the four-state simulation, memory BIST
through the TAP on the RTL and on both netlists, the scan shift, the top's
physical check and the static IR drop (VDD 1.204%, VSS 1.504% at 1.25
times the workload). Two checks fail, and every bad case failed as it
must.

- Clock insertion and skew to every flip-flop at the slow corner: 5.159
  ns and 1.046 ns, against 5.1 and 0.8 ns. The partition's registers
  spread over 0.574 ns, and the latest flip-flops are the top's gated
  fail-map line 49.
- The partition's spare reach: 371.3 um, against 150 um, at a hold cell
  and its diode near the partition's upper edge.

Neither was repaired. Each needs a new partition layout, which did not
fit in this run. ``make checks`` stopped at the first failing check, so
the remaining layout checks were run with ``make -k`` and the activity
and IR checks after them.

The hand-off views of both levels were written and read back (``make
handoff``); every slack equals the release runs' (runs/handoff_readback.rst,
section 2.2). The kit's antenna deck, read strictly, was run on the
partition's GDS only, at 2 threads: one gate reads 201.4, under the 220
that may stand. The spare-cell map and IR map records (runs/spare_map.rst,
runs/ir_map.rst) were not made again for run 023.
