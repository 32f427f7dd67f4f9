===================================================
Run 008: Partition SRAM Pin Buffers and New Outline
===================================================

1. Cause
========

Run 006 left four partition items open: the SRAM pins broke their Liberty
limits (slew up to 1.79 ns against 0.595 ns at ``A_BIST_DIN`` and ``A_BM``,
107 fF against 64 fF on ``A_DOUT``), the routed utilization was 55.9%
against 52 +- 2%, decap had fallen to 2.5% after the tree and repairs, and
cells that repair had put into the SRAM channels lay 870 um from the
nearest spare group. The pins failed because the channels held no cell, so
each SRAM pin was driven from, or drove, a buffer at the channel's mouth up
to 0.8 mm away.

2. Fix
======

- Every SRAM signal pin gets its own buffer in the floorplan stage, FIRM in
  the three rows below the SRAM's pin edge, as near the pin as the rows
  allow: ``sg13g2_buf_2`` for the inputs and ``sg13g2_buf_4`` for
  ``A_DOUT``, 1,124 in all. The net between buffer and pin is dont_touch.
- Each channel holds four spare groups of its own, FIRM on the fifth row
  below the SRAM, placed in the floorplan stage.
- The hard blockages over the column leave out exactly the footprints of
  those cells (1,097 rectangles).
- The outline is 1992.00 x 1330.56 um (was 1916.64 x 1277.64), and the
  channels are 20 rows high (were 18).
- The route stage tops decap up to 3.4% of the cell area before global
  routing.
- The eco stage is gone. The close stage, on the extraction scaled as
  sign-off scales it, starts from the routed database, so the back end
  holds one routed repair stage instead of two.

The build ran in ``build/dxe_channel_b`` (``make channel-backend
CHANNEL_BUILD=build/dxe_channel_b``), so that the top's run 009 kept the
views and GDS of run 006 in ``build/dxe_channel``.

3. Failed Attempts
==================

The attempts that failed on the way are given in the following table.

.. table:: Failed attempts

   ======================================== ================================================
   Attempt                                  Outcome
   ======================================== ================================================
   pin and feed buffers dont_touch          timing-driven placement stopped, RSZ-3006 (a
                                            buffer wanted ahead of ``sram_feed_91/A``)
   spare cells FIRM under the hard blockage DPL-0004, 1,364 cells out of their rows
   soft blockage over the channel rows      142 write-data port buffers legalized into the
                                            top channel; global route overflow 4,367 over
                                            the SRAMs (all vertical, capacity 0)
   spare flip-flops sized as placed         the scan stage swaps them for the wider
                                            ``sg13g2_sdfrbpq_1``, which then overlapped the
                                            tie cells and the blockage (DPL-0005, DPL-0004)
   close stage extracting in its session    DRT-1010, non-orthogonal Metal2 wires on 15 SRAM
                                            pin nets: the close stage now reads a database
                                            and SPEF written apart (``route_names.tcl``)
   ======================================== ================================================

4. Results
==========

The stage figures are given in the following table, from the flow's
reports at 8 threads.

.. table:: Partition stages, run 008

   =========== ======== =================================================================
   Stage       Time     Result
   =========== ======== =================================================================
   place       836 s    WNS -0.005 ns, spare reach 134.9 um, decap 3.0%, trial global
                        route overflow 118 (1,255 in run 005), 48.2% placed
   cts         118 s    mean arrival 2.057 ns slow, spread 0.425 ns, hold +0.059 ns
   route       2,791 s  decap topped up by 687 cells to 3.4%, no global overflow
                        (Metal2 34%, Metal3 39%), detailed route 16,798 to 0 violations,
                        one antenna round, no DRC marker, 51.1% utilization
   close       3,774 s  repair on the scaled extraction: setup -1.315 to -0.006 ns
                        (register paths and the ``scan_en`` bound), fast hold
                        +0.031 to +0.048 ns; 232 nets routed again, three antenna
                        rounds, no DRC marker or antenna violation
   finish      99 s     filler cells, final SPEF
   gds         347 s    cell and SRAM layouts, metal and active fill
   =========== ======== =================================================================

5. Whole Sign-off
=================

``signoff run signoff/dxe_channel.toml -D build=build/dxe_channel_b -j 6
--out build/signoff_channel_b`` ran on the final database and GDS. It
passed 25 checks, and its verdict is FAIL on two that the project's files
caused: ``slack`` failed only because the two setup rows of run 006 were
still in ``signoff/pending`` with nothing failing under them (they are
removed), and ``record`` because ``runs/signoff.csv`` held the figures of
run 006. The csv was then renewed from this database by ``--only
placement,routing,slack,record --record``. The results are given in the
following table.

.. table:: Whole sign-off of the partition, run 008

   ============ ======== ===============================================================
   Check        Verdict  Figure
   ============ ======== ===============================================================
   slack        PASS     setup +0.098 ns, hold +0.048 ns, every mode and corner (run
                         006: setup -0.120 ns); FAIL only on the stale pending rows
   electrical   OPEN     one pin: the port buffer of ``pat_stamp[1]`` (``input14445``,
                         ``sg13g2_buf_1``) drives 304.8 fF at the slow corner, 300 fF
                         allowed. No SRAM pin fails (run 006: slew up to 1.79 ns,
                         load up to 107 fF).
   drc          OPEN     TM2.c only, the global TopMetal2 density of the top's layer
   record       FAIL     figures of run 006; renewed after the run
   lvs, routing PASS     no open, short or rule violation; SRAMs as black boxes
   gatesim      PASS     24 of 24 runs, with the stuck-cell SRAM models and
                         ``+sram_faults`` in ``tap_bist``
   mutants      PASS     30 of 30, and 20 of 20 in control logic
   ir, power    PASS     75.3 mW at the workload, 1.245 mV (0.10%) static drop
   clocks       PASS     mean arrival 1.969 ns (slow), skew 0.371 ns, clock slew
                         111 ps
   others       PASS     design, bench, coverage, size, equiv, rtl, structure,
                         crossings, placement (51.1% utilization), macros, grid,
                         antenna, corners, parasitics, sdc, constrained, exceptions
   ============ ======== ===============================================================

The project's physical check (``scripts/check_physical.tcl``) on the final
database passes: outline 1.4971:1, utilization 52.0% by its count, spare
cells 2.59% of 40,328 instances with every cell within 130.2 um of a group,
and decap 3.31% of the cell area. The flat checks across both levels were
not run, because the top is still built on the partition of run 006.

6. Open
=======

- The port buffer of ``pat_stamp[1]`` needs resizing in an ECO stage.
- The clock skew of 0.371 ns is over the 0.35 ns of the plan, and the tree
  reads 0.425 ns of register spread at the slow corner after the tree. The
  mean insertion (1.969 ns) is within 2.0 ns.
- The top is to be rebuilt with these views.
