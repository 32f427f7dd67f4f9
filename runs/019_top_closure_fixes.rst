=========================================
Run 019: Top Timing, Clock and Grid Fixes
=========================================

1. Cause
========

The top of run 017 signed off ``SIGNOFF FAIL`` (record 017). Its misses,
each read from that run's reports, were the cause of one change here:

- func setup -0.524 ns on 32 bits of ``u_tap_bridge.snapshot``, through the
  64:1 fail-map line select, ``sg13g2_buf_1`` fanout stages and a 0.70 ns
  hold delay cell in one cycle (record 019_tap_bridge_select);
- mbist setup -1.180 ns on the log macros' port B reads into
  ``u_logN.b_dout``: port B took ``core_clk`` 0.7 ns after those registers,
  the SRAM's clock to ``B_DOUT`` is 6.94 ns at the slow corner, and the
  read data crossed 1.6 ns of repeaters; ``B_DOUT`` carried up to 80 fF
  against 64 fF;
- scan_shift recovery -0.648 ns (1,646 endpoints) and setup -0.416 ns into
  ``u_ch1/core_rst_n``, with the 8.5 ns reset bound applied in shift;
- DRC rule TV1.b, ten markers beside ``u_log3``: the log grid's Metal5
  stripes, drawn over the macro boundary, put a TopVia1 array 0.18 um
  from the top grid's Metal1 stack on a TopMetal1 strap that straddled the
  macro edge;
- own checks: flat skew 0.872 ns at the slow corner (top flops 4.40 to
  4.98 ns, partition registers 4.11 to 4.49 ns), spare reach 311.3 um at
  (333, 338), IR on VSS 2.142% at 1.25 times the workload, and flat input
  hold -0.116 ns.

2. Changes
==========

The following table gives each change and its commit.

.. table:: Changes of run 019

   ================================== ================================================ =========
   Item                               Change                                           Commit
   ================================== ================================================ =========
   TAP line select                    ``fmap_selected`` registered on the ungated      9a9042f
                                      clock, snapshot and acknowledge one edge later
   Log port B clock                   a mux of its own beside each macro for           314f9c3
                                      ``B_CLK`` and ``B_BIST_CLK``, fed from the
                                      ``core_clk`` tree 1.0 ns ahead of the BIST
                                      registers' mean; delay after each mux counted
                                      from A0
   ``B_DOUT`` load                    a ``sg13g2_buf_4`` 10 um below each pin          314f9c3
   Scan shift resets                  ``core_rst_n`` and ``host_rst_n`` held high by   9a9042f
                                      case analysis in ``scan_shift``
   TV1.b                              log grid over its supply pins only               9a9042f
                                      (``-grid_over_pg_pins``)
   Flat skew                          repeaters ahead of each partition clock pin      829d31c
                                      until its latest registers lie 0.15 ns after
                                      the top flops' mean
   Spare reach                        groups seeded along every row every 40 um as     9a9042f,
                                      well as at the logic; logic groups hold all      d16cd66
                                      eight gate kinds
   Channel                            east partitions set back a site, 39.84 um        d16cd66
   Extraction                         via resistances of the technology LEF (the       031584d
                                      databases keep a tenth); partition views from
                                      their own extraction, scaled by corner
   ================================== ================================================ =========

A first attempt moved the 128 ``b_dout`` registers to their macro pins
after global placement. Their outputs feed both the drain and the BIST, so
the nets' length doubled (318,499 um of half-perimeter against 154,888),
the spine below the macros congested, and the global route sent nets
through the die's south margin (4.92 mm of wire against 3.05 in run 017,
setup -20.35 ns on a 301 fF net). The incremental global route after
repair then stopped with GRT-0232. The registers were left to the placer,
and the pins got buffers instead. The partition clock pins were first to
be set 0.35 ns late, which was cut to 0.15 ns before the tree stage ran,
since the pattern and frame inputs get no hold repair (sign-off 017:
+0.095 ns at the fast corner).

3. Results
==========

The top was built with ``make -o channel-views top-backend
TOP_CHANNEL_VIEWS=build/dxe_channel/final_views`` at 8 threads, on the
routed views of partition run 018 (commit 314f9c3 and the two fixes to the
tree stage after it). Stage times: place 314 s, tree 429 s, global route
836 s, detailed route 2,890 s, eco 11,464 s, finish 113 s, GDS 899 s. The
eco stage's detailed route spent about 45 minutes in one worker at 90% of
an iteration with 28 violations before it converged to none.

.. table:: Top stage figures, runs 017 and 019 (each stage's own)

   ======================================= ======================== ========================
   Figure                                  Run 017                  Run 019
   ======================================= ======================== ========================
   global route overflow                   0                        0
   global route wire length                3,045,456 um             3,149,424 um
   global route, after repair, setup       +0.344 ns                -0.159 ns
   with ``scan_en`` 0
   eco, extraction before repair, setup    -1.336 ns                -0.440 ns
   with ``scan_en`` 0
   eco, after its round, setup with        -0.524 ns                -0.025 ns
   ``scan_en`` 0
   eco, after its round, hold fast         +0.037 ns                -0.106 ns
   edge-port hold misses before repair,    0                        65
   fast (first 1,000 paths)
   detailed route markers, antenna nets    0, 1                     0, 2
   spare cells at placement                484 (2.14%), 121 groups  1,548 (6.59%), 266 groups
   ======================================= ======================== ========================

The tree stage fed each macro's own port B mux from a ``core_clk`` tree net
about 1.0 ns ahead of the BIST registers' mean of 3.776 ns (estimate at
the tree), with 0.17 to 0.19 ns after the mux, and the wrapper's mux that
keeps the ``b_dout`` registers 0.5 to 0.8 ns before them. The partition
clock pins each got two or three ``sg13g2_buf_8`` repeaters.

The final database's clock report (flow extraction, unscaled) puts the top
flops at 3.922 to 4.482 ns and the partitions' latest registers at 4.222
to 4.460 ns at the slow corner.

The hold misses left are on the pattern and frame inputs into the
partitions at the fast corner, which the flow leaves unrepaired because the
one row beside each partition's outer edge holds their port buffers. They
come from the partition clock pins set 0.15 ns after the top flops' mean
for the flat skew: in run 017 the same inputs had +0.095 ns at sign-off.

4. Sign-off
===========

A DRC run on the layout of this run's route stage (the same grid, fill and
partition GDS; ``build/dxe_top_019r``, ``signoff run signoff/dxe_top.toml
-D build=build/dxe_top_019r --only drc -j 4``, 4,144 s) read:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 4144 s
           fail pending/rule/TV1.b: nothing fails under the pending row dxe_top:drc:rule/TV1.b: remove the row
           note: black boxes, not checked inside: dxe_channel (passed in build/signoff/dxe_channel/report.json)
           note: nothing fails under the pending row dxe_top:drc:rule/metal1_pin_Offgrid in signoff 1.6d: remove the row if its fault is mended

So TV1.b is met with the log grid over its pins only, and with the
partition's whole run passing on the same GDS the partitions are black
boxes at the top, which ends the off-grid markers inside the kit's SRAMs.
Both pending rows are removed. The whole top sign-off of this run was not
made in this session (it takes about 107 minutes); the timing checks alone
were started on the final database and are given in section 5 where they
finished.

5. Timing at Sign-off
=====================

The sign-off's timing checks on the final database (``signoff run
signoff/dxe_top.toml --only slack,electrical,clocks -j 8``, into
``build/signoff_top_019_timing``) read 56 of 60 slack items passing:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.001748 ns, ch0_frm_dbi[18] to u_ch0/frm_dbi[18]; 3 of 10180 endpoints miss
   fail hold/scan_shift/fast_1p32V_m40C: -0.001748 ns, ch0_frm_dbi[18] to u_ch0/frm_dbi[18]; 3 of 10171 endpoints miss
   fail setup/mbist/slow_1p08V_125C: -0.064524 ns, u_log1.u_macro/B_DOUT[30] to u_log1.b_dout[30]$_DFF_P_/D; 2 of 10211 endpoints miss
   fail hold/mbist/fast_1p32V_m40C: -0.000363 ns, u_tap.snap_line[1]$_DFFE_PN0P_/Q to u_tap.dr[1]$_DFF_PN0_/D; 1 of 10024 endpoints miss
   FAIL  electrical   28 of 29 items passed
           fail pending/*: nothing fails under the pending row dxe_top:electrical: remove the row

The following table compares the misses with run 017.

.. table:: Sign-off timing, runs 017 and 019

   ===================================== ======================= ==========================
   Item                                  Run 017                 Run 019
   ===================================== ======================= ==========================
   func setup, slow                      -0.524 ns (32 ends)     met
   mbist setup, slow                     -1.180 ns (81 ends)     -0.065 ns (2 ends)
   scan_shift recovery and setup, slow   -0.648 ns (1,646 ends)  met
   hold, fast (worst mode)               +0.037 ns               -0.002 ns (3 ends)
   electrical                            8 B_DOUT loads over     met (row removed)
                                         64 fF
   ===================================== ======================= ==========================

The worst mbist read (``u_log1``) has port B clocked 0.38 ns ahead of its
``b_dout`` register (3.85 against 4.23 ns), 6.94 ns from ``B_CLK`` to
``B_DOUT`` and 1.37 ns from the pin buffer to the register: the 1.0 ns
aimed at the tree stage shrank after routing, and the register still lies
far from the macro. The hold misses are the cost of the partition clock
pins' 0.15 ns delay on unrepaired input nets. Both stand in
``signoff/pending``.

The clocks check passed 30 of 33 items and failed clock slew at the
typical corner in every mode: 256.4 ps against 150 ps on 13 ``tck``
register pins of ``u_tap`` (worst ``u_tap.bist_run_req``), where one
``tck`` leaf buffer drives TAP registers far apart (run 017: 123.8 ps). It
stands in ``signoff/pending`` too.

The own checks run on this database with partition 018: the clock tree
check passes at the slow corner (insertion 4.908 ns, skew 0.731 ns, top
flops 4.258 to 4.908 ns, partition registers 4.176 to 4.762 ns; run 017:
0.872 ns), and the physical check passes at both levels (top spares 1,548
of 26,737 instances, 5.79%, reach 129.1 um; decap 3.05%; run 017: reach
311.3 um). The top's scan shift check passes through all 40 chains
and 25,522 of 25,522 scan flip-flops (``make check-scan-shift-top`` on both
final databases). Flat timing, IR and the netlist BIST runs were not run on
it.

6. Open
=======

- Whole top sign-off on this database (``signoff run signoff/dxe_top.toml
  -j 8 --record --out build/signoff/dxe_top``), with the pending file as
  committed (slack only; levels, LVS inside, electrical, TV1.b and the
  off-grid rows removed on the evidence above).
- mbist read into ``b_dout``: clock port B earlier at the final tree, or
  place the ``b_dout`` registers nearer the macro without moving their
  loads (for example a placement region along the macro's pin edge wide
  enough for their fanout).
- Input hold at the fast corner: slower port buffers on the few tight
  pattern and frame nets, or a smaller partition clock delay.
- Clock slew on the ``tck`` leaf at ``u_tap`` (256.4 ps, 13 pins).
- Own checks on this database: flat timing, IR, BIST on the netlists.
