==============
Spare-Cell Map
==============

The spare cells of both levels stand in groups spread over the rows.
The partition ``dxe_channel`` places 72 groups over its open rows and 16
in the channels below its shadow SRAMs, each of 12 spare cells and 4 tie
cells. The top ``dxe_top`` seeds its groups at its logic cells and along
every row. A group at the logic holds 8 spare cells and a group along a
row 4 of those 8 kinds in turn, each with 1 tie cell. The figures below were
made by ``make spare-map`` on the final databases of run 020
(``build/dxe_channel/6_final.odb``, partition run 018 rebuilt, and
``build/dxe_top/6_final.odb``). Run 017's top figures are kept for
comparison.

1. Method
=========

``flow/reports/spare_map.tcl`` reads one final database and writes
``build/reports/LEVEL/spare_map.txt`` and ``spare_map.png``. A group is
every instance named ``spare_GROUP_INDEX`` with its tie cells
(``spare_GROUP_tie_INDEX`` and ``spare_GROUP_tie_high`` in the partition,
``spare_GROUP_tie`` at the top), and its place is the mean of its cells'
centres. The tie cells count as instances but not as spares. The
instances are the standard cells without fill and decap, as
``check_physical`` counts them. The reach of a cell is the distance from
its centre to the nearest group's place.

2. Results
==========

The specification asks for spares of at least 1.5% of the instances and
every cell within 150 um of a group. The two levels gave:

.. table:: Spare cells, run 020 (top run 017 for comparison)

   ========================= ===================== ===================== =====================
   Figure                    dxe_channel, run 020  dxe_top, run 020      dxe_top, run 017
   ========================= ===================== ===================== =====================
   groups                    88                    272                   121
   spare cells               1,056                 1,556                 484
   instances                 40,784                26,675                25,781
   share (1.5% or more)      2.59%                 5.83%                 1.88%
   reach (150 um at most)    135.9 um              127.6 um              311.3 um, a miss
   farthest cell             see below             ``hold15484``         ``wire13975``
   its place, um             (1835.0, 818.4)       (2197.7, 1619.7)      (332.9, 338.3)
   nearest group             29                    1                     74
   ========================= ===================== ===================== =====================

The partition's farthest cell is
``u_command_path.col_wdata[78]$_DFF_P__2576``. No cell of either level of
run 020 lies beyond 150 um. In run 017 two cells of the top did, both
buffers of the margins added after the groups were seeded, which led to
the groups along the rows (run 019).

Every group of the partition holds the same cells, except that the
flip-flop of its 16 SRAM channel groups was made a scan flip-flop by the
scan stage, which runs after the floorplan that places them. The top's
groups at the logic hold the eight kinds below, and those along the rows
four of them in turn:

.. table:: Cells of one group

   ============= ================================================ ====================
   Level         Spare cells                                      Tie cells
   ============= ================================================ ====================
   dxe_channel   ``inv_2`` (2), ``nand2_1`` (2), ``nor2_1`` (2),  ``tielo`` (3),
                 ``a21oi_1``, ``o21ai_1``, ``mux2_1``,            ``tiehi`` (1)
                 ``xor2_1``, ``buf_4``, ``dfrbpq_1``
                 (``sdfrbpq_1`` in groups 1000 to 1015)
   dxe_top       ``nand2_1``, ``nor2_1``, ``inv_1``, ``buf_1``,   ``tielo`` (1)
                 ``a21oi_1``, ``o21ai_1``, ``mux2_1``, ``xor2_1``
   ============= ================================================ ====================

The masters carry the kit's ``sg13g2_`` prefix. Each ``spare_map.txt``
lists every group; a few rows of each are:

.. table:: Groups, excerpt

   ============= ====== ========= ========= ====== =====
   Level         Group  x, um     y, um     Spares Ties
   ============= ====== ========= ========= ====== =====
   dxe_channel   0      931.8     109.9     12     4
   dxe_channel   29     1932.7    912.9     12     4
   dxe_channel   1000   132.8     58.6      12     4
   dxe_channel   1015   731.8     863.7     12     4
   dxe_top       0      3290.4    1521.0    8      1
   dxe_top       120    290.6     103.2     4      1
   dxe_top       271    4512.7    3071.2    4      1
   ============= ====== ========= ========= ====== =====

3. Pictures
===========

In each picture the die is drawn with its macros in tan, standard
cells in grey, the area within 150 um of a group's place in pale green
and each group's place as a dark red dot. Cells beyond 150 um are red,
and the farthest cell is crossed in blue.

.. figure:: spare_map_dxe_channel.png

   Partition ``dxe_channel``, run 024, 1992.00 x 1330.56 um. The four
   shadow SRAMs are on the west side.

.. figure:: spare_map_dxe_top.png

   Top ``dxe_top``, run 024, 4711.68 x 3141.12 um. The four partition
   instances and the four log SRAMs are the macros.

4. Not Covered
==============

The map reads the databases only. Whether a spare can be reached by
routing for an ECO is not assessed.

5. Run 021
==========

``make spare-map`` ran again in the clean checkout's ``make signoff`` of
release 1.0, on partition run 018 (as rebuilt) and top run 021. The
partition's map is unchanged (1,056 spares of 40,784 instances, 2.59%, 88
groups, reach 135.9 um). The top's counts are those of run 020 (1,556
spares of 26,684 instances, 5.83%, 272 groups, reach 127.6 um); four of
its groups (46, 171, 175 and 183) have a second tie cell,
``spare_GROUP_tie_1``, which the last repair stage added so that the
extraction takes each tie net whole (record 021). The top's picture above
is run 021's.

6. Run 022
==========

``make spare-map`` ran again on top run 022, whose last repair stage had
run again with antenna diodes on six nets (record 022). The top's map is
unchanged apart from the instance count: 1,556 spares of 26,688
instances (5.83%), 272 groups, reach 127.6 um. The pictures above were
not made again.

6. Run 024
==========

``make spare-map`` ran on the final databases of partition and top run
024; the pictures of section 3 are from this run. The partition adds six
groups on the strip above its SRAM column (89 in all). The figures are
given in the following table.

.. table:: Spare cells, run 024

   ========================= ========================= =========================
   Figure                    dxe_channel               dxe_top
   ========================= ========================= =========================
   groups                    89                        270
   spare cells, instances    1,068 of 41,020 (2.60%)   1,544 of 27,454 (5.62%)
   reach (150 um at most)    139.2 um                  127.1 um
   farthest cell             ``clkbuf_6_27_0_core_clk  ``place8326``
                             _regs``
   its place, um             (1832.4, 1014.9)          (3190.3, 1498.8)
   nearest group             34                        0
   ========================= ========================= =========================

No cell of either level lies beyond 150 um.
