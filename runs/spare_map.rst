==============
Spare-Cell Map
==============

The spare cells of both levels stand in groups spread over the rows.
The partition ``dxe_channel`` places 72 groups over its open rows and 16
in the channels below its shadow SRAMs, each of 12 spare cells and 4 tie
cells. The top ``dxe_top`` seeds its groups at its logic cells, so that
every cell lies within 130 um of a seed at placement, each of 4 spare
cells and 1 tie cell. The figures below were made by ``make spare-map``
on partition run 018 (``build/dxe_channel/6_final.odb``) and on top run
017 (``build/dxe_top_final/6_final.odb``), which was built on partition
run 015. They will be made again on the final runs.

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

.. table:: Spare cells, partition run 018 and top run 017

   ========================= ======================== ========================
   Figure                    dxe_channel, run 018     dxe_top, run 017
   ========================= ======================== ========================
   groups                    88                       121
   spare cells               1,056                    484
   instances                 40,784                   25,781
   share (1.5% or more)      2.59%                    1.88%
   reach (150 um at most)    135.9 um                 311.3 um, a miss
   farthest cell             see below                ``wire13975``
   its place, um             (1835.0, 818.4)          (332.9, 338.3)
   nearest group             29                       74
   ========================= ======================== ========================

The partition's farthest cell is
``u_command_path.col_wdata[78]$_DFF_P__2576``. Two cells of the top lie
beyond 150 um: ``wire13975`` (311.3 um) and ``portbuf_50711353`` at
(492.2, 3105.3), 150.1 um from group 94. Both are buffers of the
margins, added by the repair and port buffering after the groups were
seeded. The top's placement now also seeds groups along the rows every
40 um, which this run predates.

Every group of a level holds the same cells, except that the flip-flop
of the partition's 16 SRAM channel groups was made a scan flip-flop by
the scan stage, which runs after the floorplan that places them:

.. table:: Cells of one group

   ============= ================================================ ====================
   Level         Spare cells                                      Tie cells
   ============= ================================================ ====================
   dxe_channel   ``inv_2`` (2), ``nand2_1`` (2), ``nor2_1`` (2),  ``tielo`` (3),
                 ``a21oi_1``, ``o21ai_1``, ``mux2_1``,            ``tiehi`` (1)
                 ``xor2_1``, ``buf_4``, ``dfrbpq_1``
                 (``sdfrbpq_1`` in groups 1000 to 1015)
   dxe_top       ``nand2_1``, ``nor2_1``, ``inv_1``, ``buf_1``    ``tielo`` (1)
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
   dxe_top       0      3311.6    1515.4    4      1
   dxe_top       74     400.1     34.4      4      1
   dxe_top       120    332.1     1842.0    4      1
   ============= ====== ========= ========= ====== =====

3. Pictures
===========

In each picture the die is drawn with its macros in tan, standard
cells in grey, the area within 150 um of a group's place in pale green
and each group's place as a dark red dot. Cells beyond 150 um are red,
and the farthest cell is crossed in blue.

.. figure:: spare_map_dxe_channel.png

   Partition ``dxe_channel``, run 018, 1992.00 x 1330.56 um. The four
   shadow SRAMs are on the west side.

.. figure:: spare_map_dxe_top.png

   Top ``dxe_top``, run 017, 4711.68 x 3141.12 um. The four partition
   instances and the four log SRAMs are the macros. The blue cross in
   the southwest is ``wire13975``.

4. Not Covered
==============

The map reads the databases only. Whether a spare can be reached by
routing for an ECO is not assessed, and the counts of the final runs
are still to be made.
