================================================
Run 020: Top tck Tree, Port B Lead and ECO Route
================================================

1. Cause
========

The sign-off timing checks of top run 019 (record 019) left three misses,
each read from that run's reports:

- clock slew 256.4 ps at the typical corner (150 ps allowed) on 13 ``tck``
  register pins of ``u_tap``, worst ``u_tap.bist_run_req``;
- mbist setup -0.065 ns on 2 log read endpoints (``u_log1.u_macro/B_DOUT[30]``
  into ``u_log1.b_dout[30]``), with port B clocked 0.38 ns ahead of the
  register where the tree stage had aimed 1.0 ns;
- hold at the fast corner -0.002 ns on 3 pattern and frame inputs
  (``ch0_frm_dbi[18]`` into ``u_ch0``), which the flow leaves without hold
  buffers, and -0.0004 ns in mbist (``u_tap.snap_line[1]`` to
  ``u_tap.dr[1]``).

Its eco stage took 11,464 s, because it removed every signal wire and
routed the top again from the guides.

The machine of the earlier runs was replaced, so both levels were built
again from the committed files into an empty ``build/``.

2. Partition rebuilt
====================

``make channel-backend`` at 8 threads rebuilt partition run 018 from a clean
checkout in about 53 minutes (place 285 s, tree 66 s, route 1,174 s, close
1,433 s, GDS 98 s). Its whole sign-off (``signoff run
signoff/dxe_channel.toml -j 7 --record``, 25 minutes with DRC 1,523 s) read
``SIGNOFF PASS``, 29 checks, with every figure that it writes to
``runs/signoff.csv`` equal to run 018's (setup +0.059165 ns, hold +0.024495
ns, 40,511 timed endpoints, die 2,650,500 um2, aspect 1.4971). A release
run (``--release --out build/signoff_release/dxe_channel``) read
``SIGNOFF PASS``, 30 checks, without the kit's extra DRC rules, which the
release bars leave out over 10,000 cells. The partition's scan shift check
on the final database passed (8 chains, 5,515 of 5,515 flip-flops), and its
bad case failed as it must.

3. Changes
==========

The following table gives each change and its commit.

.. table:: Changes of run 020

   ================================== ================================================ =========
   Item                               Change                                           Commit
   ================================== ================================================ =========
   ``tck`` slew                       the registers of a ``tck`` tree net more than    8e39c91,
                                      250 um from its driver, where one lies beyond    next
                                      500 um, get a buffer for each group within
                                      150 um, with repeaters every 500 um
   mbist read                         port B aimed 1.6 ns ahead of the BIST            8e39c91
                                      registers' mean (1.0 ns in 019); the earliest
                                      tree buffer within 700 um where none is in time
   Input hold                         a pattern or frame port buffer becomes           8e39c91
                                      ``sg13g2_dlygate4sd2_1`` where its fast hold
                                      is under the stage's margin and setup keeps
                                      0.5 ns (global route and eco stages)
   Eco route                          only the nets at new, moved or resized cells     8e39c91
                                      lose their wires; unchanged cells locked
                                      through the detailed placement; DRT-1231 nets
                                      freed and routed again
   Placement                          pattern and frame port nets dont_touch through   8e39c91
                                      the timing-driven placement
   ================================== ================================================ =========

A development top on the partition's clock-tree views
(``build/dxe_top_dev``) served to judge the changes at the tree and the
global route. There the timing-driven placement had buffered
``ch0_pat_wdata[5]`` (a port that also feeds the configuration decode),
and the port buffer stage stopped, hence the dont_touch. A first tree of
run 020 left ``u_log3``'s port B mux on the builder's delay chain, since
no tree buffer within 700 um arrived 1.6 ns ahead, and it moved one
``core_clk`` register onto buffers of its own; the tree stage was
corrected and run again before the global route.

The eco stage of the first pass met func setup at +0.058 ns on its repair
estimate, and its own extraction then read -0.328 ns on 5 endpoints
(``u_merge.last_grant[0]`` into ``u_log_write.log_data[57]``), as did
sign-off. A last repair stage (``eco_final``, commit 5e6707f) repairs
once more on the eco stage's extraction with a setup margin of 0.15 ns and
routes only the 70 nets that it changes.

4. Results
==========

The top was built with ``make -o channel-views top-backend
TOP_CHANNEL_VIEWS=build/dxe_channel/final_views`` at 8 threads on the
rebuilt partition. Stage times: place 169 s, tree 134 s, global route
636 s, detailed route 2,132 s, eco 3,536 s (run 019: 11,464 s), eco_final
550 s, finish 75 s, GDS 457 s, about 2 hours 8 minutes in all.

.. table:: Top stage figures, runs 019 and 020 (each stage's own)

   ======================================= ======================== ========================
   Figure                                  Run 019                  Run 020
   ======================================= ======================== ========================
   global route overflow                   0                        0
   global route wire length                3,149,424 um             3,214,447 um
   global route, after repair, setup       -0.159 ns                -0.009 ns
   with ``scan_en`` 0
   port buffers made delay cells           --                       72 (global route), 0
                                                                    (eco, eco_final)
   eco, extraction before repair, setup    -0.440 ns                -0.305 ns
   with ``scan_en`` 0
   eco, nets routed again                  every signal net         996
   eco, after its round, setup with        -0.025 ns                -0.328 ns
   ``scan_en`` 0
   eco, after its round, hold fast         -0.106 ns                +0.054 ns
   eco_final, setup with ``scan_en`` 0,    --                       +0.153 ns, +0.061 ns
   hold fast
   detailed route markers, antenna nets    0, 2                     0, 0
   spare cells at placement                1,548 (6.59%), 266       1,556 (6.63%), 272
                                           groups                   groups
   ======================================= ======================== ========================

The tree stage grouped the far registers of six ``tck`` leaf nets (694 to
1,363 um from their buffers) onto 6 buffers and 8 repeaters, and fed each
log macro's port B mux 1.6 ns ahead of the BIST registers' mean of 3.695
ns, except ``u_log3``'s, whose earliest tree buffer within 700 um gave
about 1.4 ns. At the tree, before repair, the worst mbist read into a
``b_dout`` register had +0.82 ns (u_log0), against +0.22 ns in the
development run with 1.0 ns.

Sign-off's timing checks (``--only slack,electrical,clocks``) on the
first pass and on the last repair stage's first database read:

.. table:: Sign-off timing, runs 019 and 020

   ===================================== ======================= ======================= =======================
   Item                                  Run 019                 Run 020, eco stage      Run 020, eco_final
   ===================================== ======================= ======================= =======================
   func setup, slow                      met                     -0.328 ns (5 ends)      met
   mbist setup, slow                     -0.065 ns (2 ends)      -0.328 ns (5 ends,      met
                                                                 same paths)
   scan_shift setup, slow                met                     met                     met
   worst setup, every mode               --                      -0.328 ns               +0.153 ns
   worst hold, every mode and corner     -0.002 ns (3 ends)      +0.054 ns               +0.061 ns
   electrical                            met                     met                     met
   clocks                                slew 256.4 ps on 13     met                     met
                                         ``tck`` pins
   ===================================== ======================= ======================= =======================

Sign-off's parasitics check, in a whole run on the last repair stage's
first database, failed on two tie nets of spare groups (``spare_46_low``
and ``spare_175_low``): the extraction left the piece that holds a spare
cell's tied inputs without a resistor to the tie cell's piece, while LVS of
the same layout was clean. The last repair stage then routed all 272 tie
nets again, and four came out so (``spare_46_low``, ``spare_171_low``,
``spare_175_low``, ``spare_183_low``, ``--only parasitics``). The cause is
not found, and the item stands in ``signoff/pending``. That whole run was
stopped.

The whole top run on the final database (``signoff run
signoff/dxe_top.toml -j 10 --record``, about 50 minutes, DRC 2,212 s) read:

.. code-block:: text

   OPEN  parasitics   0 of 3 items passed, 141 s
   PASS  slack        60 of 60 items passed
   PASS  clocks       33 of 33 items passed
   PASS  ir           2 of 2 items passed (VSS 0.753%, VDD 0.658%, at most 1%)
   PASS  lvs          11 of 11 items passed, 941 s
   PASS  drc          3 of 3 items passed, 2212 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=324.82 setup_slack_ns=0.15399 hold_slack_ns=0.060584 die_aspect=1.5
   SIGNOFF OPEN dxe_top (not signed off): 29 passed; open: parasitics

The final database came from the last repair stage with the tie nets
routed again (setup +0.154 ns against +0.153 ns on its first database).

5. Own checks
=============

The own checks ran on the final databases of both levels (partition run
018 rebuilt, top run 020) with ``make checks-layout``,
``check-scan-shift-top``, ``check-bist-tap-netlist`` and their bad cases.

.. table:: Own checks on run 020

   ============================== ================================================ =========
   Check                          Result                                           Verdict
   ============================== ================================================ =========
   flat timing, slow              setup -0.223 ns in func and mbist (TNS -11.55    FAIL
                                  ns, u_ch2 ``u_arrival_queue.head_sel[0]`` to
                                  ``u_align.lane_data[175]``), +0.691 ns in
                                  scan_shift; hold +0.127 ns
   flat timing, fast              setup +2.596 ns; hold -0.004 ns after the        FAIL
                                  port credit (``u_ch1`` configuration
                                  ``write_addr[0]``), every mode
   clock tree, slow and fast      insertion 4.812 ns, skew 0.754 ns (slow)         PASS
   physical                       partition 2.59%, reach 135.9 um; top 5.83%,      PASS
                                  reach 127.6 um, decap 3.06%                     
   static IR at 1.25x             VDD 1.317%, VSS 1.481% of 1.2 V (top 12.70 and   PASS
                                  14.60 mV, partition 3.10 and 3.17 mV)           
   scan shift                     partition 8 chains, 5,515 flip-flops; top 40     PASS
                                  chains, 25,522 flip-flops
   BIST and TAP, final netlists   pass; stuck-cell runs fail on exactly their      PASS
                                  SRAMs
   ============================== ================================================ =========

Every bad case failed as it must. The flat setup miss lies inside the
partition, whose own sign-off times the same path at +0.064 ns. In the flat
session its data path takes 7.930 ns against 7.682, each net carrying 3 to
6% more load (``head_sel[0]/Q``: 78.6 against 74.0 fF), with the flow's and
with sign-off's extraction of the partition alike; the cause is not found.
The session gave the first final database's two split tie nets an ERROR,
and it now counts partial tie nets apart (``partial_tie_nets``, 4 here),
since a tie cell starts no timed path.
