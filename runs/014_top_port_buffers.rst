=====================================================
Run 014: Top with Port Buffers and Mended Clock Tree
=====================================================

1. Cause
========

The top of run 012 (on the partition of run 011) failed sign-off in these
classes, each read from its reports before this run:

- Structure, equiv, rtl and gate-level ``tap_bist``: the tree builder's
  copy of ``u_log1``'s port B clock mux had no A1 input (record 012).
- Electrical: 2,613 ports met a partition pin or a register with no top
  buffer. No row lay between the north partitions' outer edge and the
  core's edge (the rows are cut 7.56 um around every block), and the
  south row lay two rows off. Slew on 111 pins, worst ``scan_mode`` into
  the log read clock gates' ``SCE`` at 7.5 ns in ``scan_shift`` and
  ``mbist``: the flow reads the func constraints, which hold ``scan_mode``
  at 0, so its repair gave that net no slew. Fanout 32 on the roots of
  small gated trees, each a single tree buffer.
- Clock slew: ``u_reset.stage2_ch1`` hung on an upper tree net 1,357 um
  from its driver (499 ps at the typical corner, against 150 ps).
- ``mbist`` hold -2.97 ns into the log macros' ``B_BIST_ADDR``: the tree
  builder fed each port B clock mux's ``core_clk`` input (A1) from the end
  of a 16-buffer delay chain, so in memory BIST port B took its clock at
  about 7.3 ns, 3.5 ns after the BIST bus registers (3.75 ns).
- func setup -0.755 ns into ``u_log_write.log_data``: ``sg13g2_buf_1``
  repeaters from placement drove 146 and 320 fF at slews of 0.9 and 2.0
  ns, under the 2.5 ns limit, so repair left them.
- Constraints: ``scan_shift`` recovery -4.18 ns under the 8.5 ns reset
  bound, which also held in shift; ``mbist`` setup -9.37 ns from
  ``drain_ready`` into the log macros' ``B_MEN``, which the macros ignore
  in memory BIST, with the 9 ns host budget inside the 8.5 ns crossing
  bound.

2. Changes
==========

Flow (commit bffa646):

- Floorplan: a row one row off each partition's outer edge, over the
  partition's width.
- Place: a ``sg13g2_buf_1`` for each of the 2,464 pattern and frame
  ports, placed beside its partition pin (30 of them also feed the
  configuration decode, whose loads go behind the same buffer);
  ``buffer_ports`` on every other port but the clocks, and a buffer
  apart for ``scan_en`` and ``scan_mode``, which it passed over; the stage
  fails if a port meets anything but one buffer. Spares 1.9% and decap
  4.0% at placement.
- Every ``repair_design``: ``scan_mode`` freed of its case analysis, slew
  margin 50% and load margin 20%.
- Tree: buffers over fanout 8 split in order of x; repeaters every 500 um
  or so for sinks over 450 um from an upper tree net's driver; each port B
  clock mux copy fed from the ``core_clk`` tree buffer within 400 um
  (else 700 um) whose arrival is latest while port B still takes its
  clock 0.25 ns before the BIST registers' mean; the delay chain left
  without loads removed; hold then repaired as ``mbist`` times it too.
- Route and eco: setup and hold repaired as ``mbist`` times them after
  func (port B muxes at 1, ``scan_en`` at 0, the port B control checks
  disabled, all set back afterwards).

Constraints (commits bffa646 to 4feca87), read by sign-off; the flow
reads only the func branch, which did not change:

- ``scan_shift``: the resets carry no budget and no maximum delay, and
  are timed for recovery and removal at the shift period.
- ``mbist``: the log macros' checks of ``B_MEN``, ``B_REN`` and ``B_ADDR``
  disabled; the host chains' scan ports carry no budget.

The top was built from synthesis in ``build/dxe_top_d`` on the routed
views of run 011, at 4 threads (``make -o channel-views top-backend
TOP_BUILD=build/dxe_top_d TOP_CHANNEL_VIEWS=build/dxe_channel_c/final_views``).
The partition of run 013 (build d) has the same abstract, and its GDS and
views are the ones signed off with this top.

3. Results
==========

The stage times were: place 395 s, tree 205 s, route 4,396 s (run 012:
7,210 s), eco 3,564 s (6,274 s), finish 114 s, GDS 1,057 s on the
partition GDS of run 013.

.. table:: Top stages, run 014

   ======================================= ==================================
   Figure                                  Run 014
   ======================================= ==================================
   port buffers                            2,464 pattern and frame (30 also
                                           feed the configuration decode),
                                           the rest by ``buffer_ports``;
                                           ``scan_en`` and ``scan_mode`` apart
   spares and decap at placement           2.13% in 120 groups, reach
                                           129.6 um; decap 3.96%
   tree: split buffers, far-sink repeaters 24 buffers, 6 repeaters
   tree: port B mux feed                   A1 from 4.96 to 5.09 ns moved to
                                           2.16 to 2.51 ns; 82 delay buffers
                                           left without load removed
   tree: top flops, slow                   3.122 to 3.484 ns (spread 0.362;
                                           run 012: 0.663)
   hold buffers after the tree             821
   global route, after repair              setup +0.045 ns with ``scan_en`` 0;
                                           hold +0.136 ns slow, +0.052 ns fast
   partition input diodes                  200 (2,464 inputs driven by port
                                           buffers need none; none left bare)
   extraction after the route, scaled      setup -1.629 ns with ``scan_en`` 0
   eco                                     2,287 nets rerouted from the guides,
                                           0 DRC markers; 35 antenna nets
                                           before its round, 2 after; hold
                                           +0.105 ns slow, +0.046 ns fast
   ======================================= ==================================

The global route's estimate again read setup far better than the
extraction (+0.045 against -1.629 ns). The worst extracted path has a
``sg13g2_nor3_1`` driving 128 fF at a slew of 2.47 ns and a
``sg13g2_buf_1`` driving 218 fF at 1.38 ns, loads that the estimate put
well under the margins of ``repair_design``; the eco stage repaired them on
the extraction. The flow's stages ran with the SDC of commits bffa646 to
4feca87, whose changes lie in the ``scan_shift`` and ``mbist`` branches;
the flow reads only the func branch, which is the same in every commit.

4. Sign-off
===========

The checks but DRC were run in parts on the final database and GDS, with
``-D build=build/dxe_top_d -D channel=build/dxe_channel_d -D
views=build/dxe_channel_d/final_views`` (``--out`` ``build/signoff_top_d_timing``,
``_rest``, ``_slack``, ``_lvs``). The top's DRC was not run on this GDS:
on run 012's GDS it was still running after two and a half hours (section 5).

.. table:: Top sign-off by check, runs 014 and 012

   ============== ========================================= =========================================
   Check          Run 014                                   Run 012
   ============== ========================================= =========================================
   structure,     pass (the clock mux copy's A1 is joined)  miss: clone mux with A1 open
   equiv, rtl,
   gatesim
   electrical     every port buffered, fanout within 8;     2,613 bare ports, slew on 111 pins
                  slew on 4 pins (``u_log3`` BIST enables   (7.5 ns), load on 60, fanout 32 on 8
                  1.089 ns against the SRAM's 1.0), load on
                  14 (worst 367 fF of 300, a repeater of
                  the eco's repair)
   clocks         typical slew 169 ps on 4 ``u_tap`` pins   498.7 ps on 6 pins
                  (150 allowed)
   antenna        2 nets (worst 826 on Metal3 into          5 nets (worst 709.7)
                  ``u_cfg_decode.cfg_data[12]``)
   func setup     -0.735 ns, 26 endpoints (``u_tap_bridge`` -0.755 ns, 44 endpoints
                  line select into its snapshot)
   hold           met in every mode and corner              mbist -2.973 ns (22 endpoints)
   mbist setup    -4.170 ns, ``scan_in[38]`` into a port B  -9.372 ns (``drain_ready`` into
                  side register's SCD; -1.03 ns on the      ``B_MEN``)
                  ``B_DOUT`` reads (58 endpoints)
   scan_shift     recovery -3.248 ns, 3,247 endpoints under recovery -4.180 ns
                  the 8.5 ns reset bound; setup -2.338 ns
                  ``core_rst_n`` into ``u_ch3``
   sdc,           pass                                      pass
   constrained,
   exceptions
   power, IR      pass                                      pass
   ============== ========================================= =========================================

The LVS part compares the top clean but for the partition inside, which
counts once the partition's own whole run passes; run 013's is OPEN (DRC:
TopMetal2 density), which also leaves the ``levels`` check open. Power is
323.4 mW with each partition at its own run's 75.86 mW, and the static drop
0.608% on VDD and 0.734% on VSS, within the top's 1% share. The first
``rest`` part ran before run 013's whole run had ended, read the partitions
without power (19.9 mW) and failed the four rows of ``signoff/pending`` that
the mended tree had cleared; it was run again (``_rest2``) once they were
removed. The timing part first ran with the easier shift and mbist budgets
of commits e28bd5c and 4feca87, which sign-off's ``sdc`` check failed; the
slack, sdc, constrained and exceptions checks were run again
(``_slack``) with the budgets of commit e81472f, whose figures the table
gives.

5. Own checks on the final data
===============================

On run 013's partition and this top (``CHECK_BUILD=build/checks_d``):

.. table:: Own checks, runs 013 and 014

   ===================== ===================================================
   Check                 Result
   ===================== ===================================================
   check-physical        partition: spare reach 194.3 um fails, the rest
                         passes; top: spares 1.85%, decap 3.14% pass, reach
                         569.6 um at ``wire13371`` (the ``core_clk`` root
                         repeater in the west margin) fails
   check-flat-timing     slow: func setup -0.550 ns, mbist -0.967 ns,
                         scan_shift +0.313 ns, hold +0.095 ns; fast: setup
                         +2.464 ns, hold -0.030 ns (TNS -0.228 ns) into
                         ``u_ch3/u_command_path.sample_row[15]``
   check-clock-tree      slow: insertion 4.387 ns passes, skew 0.967 ns
                         fails (top registers up to 4.387 ns, partition
                         registers from 3.420 ns); fast: 2.228 ns and
                         0.464 ns pass
   check-activity,       VDD 13.99 mV (1.166%), VSS 19.01 mV (1.584%) at
   check-ir              1.25 times the workload power, within 2%: passes
   check-xprop           final netlists: passes; its bad case fails
   check-bist-tap        final netlists: passes
   ===================== ===================================================

The flat sessions read each level's ``6_final.spef`` unscaled, where
sign-off scales the capacitance by 1.12 at the slow corner; their setup
figures are therefore not sign-off's.

6. Open
=======

- DRC of the top on this GDS. The whole run of the top on run 012's
  database (``build/signoff_top_c_whole``, ``-j 4``) had run the kit's
  decks for over two and a half hours when this was written, one of them
  alone over two hours at 14 GB.
- The setup misses of section 4, the scan_shift reset tree first, which
  the flow does not repair (README, open items). In sign-off's report of
  the worst reset path, ``core_rst_n`` arrives at 4.196 ns: its input delay
  of 0 is set against the clock pin of ``u_merge.g_channel[2].u_buffer.read_slot``
  (``at_mean_arrival``), whose 4.178 ns of clock arrival the 8.5 ns bound
  keeps despite ``-ignore_clock_latency``; the tree itself took 7.19 ns,
  through ``sg13g2_buf_1`` and ``sg13g2_nand2_1`` stages at slews of 0.4 to
  1.1 ns.
