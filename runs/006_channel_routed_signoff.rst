=================================================
Run 006: Partition Routed, First Whole Sign-off
=================================================

1. Flow
=======

``make channel-backend`` took the placement of run 005 through the tree,
routing, two routed repair stages, fill and GDS at 8 threads. The stage
figures are given in the following table, from the flow's reports.

.. table:: Partition back-end stages

   =========== ======== =========================================================
   Stage       Time     Result
   =========== ======== =========================================================
   cts         232 s    mean arrival 2.043 ns slow, spread 0.346 ns, hold +0.068
   route       3,116 s  no global overflow (Metal2 39%, Metal3 45%), 152 diodes,
                        one antenna round after detailed route, no DRC marker
   eco         3,812 s  258 buffers for SRAM pin loads, 255 hold buffers,
                        2,226 nets routed again, no DRC marker or antenna
   close       3,946 s  repair on capacitance x1.12 (slow) and x0.88 (fast),
                        483 nets routed again, no DRC marker or antenna
   finish      114 s    filler cells, nets named like instances renamed, SPEF
   gds         672 s    cell and SRAM layouts, metal and active fill
   =========== ======== =========================================================

The detailed router needed four iterations from 17,083 violations in the
route stage, and each repair stage started again from about 22,000 in its
first iteration, so a repair stage costs about as much as the route.

2. First Whole Sign-off
=======================

``signoff run signoff/dxe_channel.toml -j 4 --out build/signoff_channel_1``
ran on the database of the eco stage (before the close stage existed) at
commit c4d0ce3. It failed four checks and passed the other 25; the
results are given in the following table.

.. table:: First whole sign-off of the partition

   ============ ======== ===============================================================
   Check        Verdict  Figure
   ============ ======== ===============================================================
   slack        FAIL     setup -0.333 ns at slow (func and mbist), 43 endpoints, TNS
                         -4.647 ns; hold +0.063 ns at fast
   electrical   FAIL     SRAM pins only: slew up to 0.888 ns on ``A_BM`` (0.595 ns
                         limit), load up to 111 fF on ``A_DOUT`` (64 fF limit)
   drc          FAIL     density only: M2Fil.h (three 800 um windows), M3.j (global
                         Metal3 34.8%), TM2.c (no TopMetal2 in the partition)
   record       ERROR    no row in ``runs/signoff.csv`` yet
   lvs, routing PASS     no open, short or rule violation; SRAMs as black boxes
   gatesim      PASS     24 of 24 runs on the synthesised and final netlists
   ir, power    PASS     76.7 mW at the workload, 1.38 mV (0.11%) static drop
   others       PASS     equiv, rtl, structure, crossings, clocks, sdc, exceptions,
                         bench, coverage (100%), mutants (29 of 30, 20 of 20)
   ============ ======== ===============================================================

The worst setup path is the arrival queue's read select, which reaches
its loads through a chain of eight ``sg13g2_buf_1`` placed by timing-driven
global placement (3.4 ns), and the sign-off scales the kit's nominal
extraction by 1.12 at the slow corner, where the eco stage had read
-0.012 ns on the nominal one. The close stage therefore repairs on SPEFs
whose unit line carries that scaling; it ended at -0.120 ns (TNS -0.29 ns)
on the scaled extraction.

The SRAM pin limits fail because the channels under the SRAMs carry no
cells until routing, so the first buffer of an SRAM output, or the last
of an input, stands at the channel mouth up to 0.8 mm from the pin. The
repair stages place buffers in the channels only where the estimate sees
the load, which is a small share. The fix is a buffer for every SRAM pin,
placed in the channel beside the pin at the floorplan stage, and needs a
new placement.

The Metal2 windows that fail lie over the logic east of the column, where
the fill raster, common to the whole die, missed the narrow gaps between
wires. The fill now takes its origin from each free polygon, and its
spacing is the rule's 0.42 um. TopMetal2 belongs to the top, whose grid
crosses the partition on it, so the partition cannot meet TM2.c alone.

3. Not Checked
==============

The partition's utilization after the tree is 55.9% (sign-off figure),
against 52% planned; the outline is to grow at RTL freeze. Decap is 2.55%
of the standard-cell area after the tree and repairs, against 3% (own
check, estimate on the tree database); the decap is inserted at placement
only.

4. Second Whole Sign-off
========================

``signoff run signoff/dxe_channel.toml -j 6 --record`` ran on the database
of the close stage with the new fill, into ``build/signoff/dxe_channel``.
Its setup miss is -0.120 ns on 6 endpoints (TNS -0.290 ns), the same
figure that the close stage read on its scaled extraction, and hold is
+0.063 ns at the fast corner. The SRAM pin limits still fail (slew up to
1.79 ns on ``A_BIST_DIN`` of the top SRAM, load up to 107 fF on
``A_DOUT``). Every other check but drc passes, gatesim and lvs included,
and the density rules of the first run are met. The fill, however, stood
0.41 um from the wires (keep-out 0.2 um plus half of its own 0.42 um
spacing), against the 0.42 um of MxFil.c, which the old 0.5 um spacing had
met. The DRC results are given in the following table.

.. table:: DRC of the partition, second whole run

   ========= ================================================ ==========
   Rule      Result                                           Count
   ========= ================================================ ==========
   M2Fil.c   Metal2 fill closer than 0.42 um to Metal2         68,008
   M3Fil.c   Metal3 fill closer than 0.42 um to Metal3         80,576
   M4Fil.c   Metal4 fill closer than 0.42 um to Metal4         56,669
   M5Fil.c   Metal5 fill closer than 0.42 um to Metal5         78,378
   TM2.c     no TopMetal2 in the partition (the top's layer)   1
   ========= ================================================ ==========

The fill keep-out is now 0.25 um, which gives 0.46 um. The GDS was written
again with it, and ``signoff run signoff/dxe_channel.toml --only drc
--out build/signoff_channel_drc`` (3,110 s at 8 jobs) found only TM2.c,
which stays in ``signoff/pending``. Metal2 and Metal3 stand at 39.9% and
38.6% globally, and the worst 800 um Metal2 window at 27.6% (own measure
with KLayout on the same GDS).

The own physical check on the final database (``scripts/check_physical.tcl``)
gives the figures in the following table.

.. table:: Own physical check, final partition

   ================ ================================ ==========
   Item             Figure                           Verdict
   ================ ================================ ==========
   outline          1916.64 x 1277.64 um, 1.5001:1   PASS
   utilization      56.7%, target 52 +- 2%           FAIL
   spare share      1,020 of 41,023 cells, 2.49%     PASS
   spare reach      870.6 um, at (14, 66)            FAIL
   decap            2.51% of the cell area           FAIL
   ================ ================================ ==========

The spare reach fails on cells that the route and repair stages put in the
SRAM channels (diodes and pin buffers), where no spare group stands,
because the column was blocked when the groups were placed.
