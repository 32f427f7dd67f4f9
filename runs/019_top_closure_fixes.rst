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
