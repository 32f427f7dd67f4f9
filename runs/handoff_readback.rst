========================================
Hand-off Views of Partition 018, Top 022
========================================

1. Views
========

The hand-off views of release 1.0 were first written by ``make handoff
HANDOFF_THREADS=4`` in a clean checkout of commit 3d7a9c0, whose
``build/`` linked to the build folder of run 021. Its first steps, ``make
channel-backend`` and ``make top-backend``, found every stage of both
levels up to date (their content keys matched), so the views come from
the final databases of partition run 018 (rebuilt unchanged in runs 020
and 021) and top run 021. The views and their read-back took about 14
minutes. This edition's views were written by ``make handoff-views
HANDOFF_THREADS=3`` after the constraint files were split by corner
(section 2.1), first on the same databases and then on top run 022, whose
last repair stage had run again (record 022). Each of the two took about
10 minutes. The following table lists what each level received.

.. table:: Hand-off views of each level

   ========================= ================================================
   File                      Contents
   ========================= ================================================
   ``LEVEL.gds``             copy of the level's filled ``6_final.gds``
   ``LEVEL.lef``             abstract (``write_abstract_lef -bloat_occupied_layers``)
   ``LEVEL_CORNER.lib``      timing model at slow, typ and fast, one session each
   ``LEVEL.v``               netlist without fill, decap and tap cells
   ``LEVEL.cdl``             LVS netlist with VDD and VSS, every cell included
   ``LEVEL_CORNER.spef``     parasitics at slow, typ and fast
   ``LEVEL_MODE_CORNER.sdc`` constraints of func, scan_shift and mbist at each
                             corner, resolved
   ``readback.txt``          read-back report
   ========================= ================================================

The timing models are written from the func constraints with
``::timing_view`` set, which leaves the clock ports undriven. The top's
constraints had no such switch, so ``sdc/dxe_top_modes.tcl`` leaves
out the ``sg13g2_buf_8`` driver of ``core_clk``, ``host_clk`` and ``tck``
when it is set. The top's models and netlist read the partition's
hand-off views, and top runs 021 and 022 were built on the final views
of the same partition.

The parasitics follow the sign-off extraction. The kit's nominal rules
are run once, and each corner's file carries the capacitance scale in
its unit line (``*C_UNIT 1.12 PF`` at slow, ``0.88`` at fast). The
database holds the cut resistances of the platform's ``setRC.tcl``
(2 ohm for Via1 to Via4), a tenth of those in the kit's technology LEF
(20 ohm), so every cut is set to the LEF's value before extraction, as
sign-off does. The SDC files are written by ``write_sdc``, in one session
for each mode and corner, after the sign-off files of the mode are read
on that corner's extraction. Every port budget then names the register
clock pin that it counts from, and that pin is the one that sign-off
chose at the same corner (section 2.1).

2. Read-back
============

Each view was read into fresh OpenROAD sessions: the level's LEF after
the kit's, its three Liberty models, and its LVS netlist against the
kit's CDL subcircuits (and the partition's at the top). The Verilog
netlist was then linked with the cells' LEF and Liberty, the partition's
views included at the top, once for each mode and corner, with that
mode's and corner's SDC and the corner's SPEF. The following table gives the counts
from ``readback.txt``.

.. table:: Read-back of partition run 018 and top run 022

   ================================== ================= =================
   Item                               dxe_channel (018) dxe_top (022)
   ================================== ================= =================
   LEF macro size, um                 1992.00 x 1330.56 4711.68 x 3141.12
   LEF signal pins, obstructions      791, 6            2686, 7
   Liberty pins (with VDD, VSS)       793               2688
   Liberty arc sets, arcs (each)      1451, 2900        5197, 10390
   Liberty setup, hold checks         662, 662          2511, 2507
   Liberty clock-to-output arc sets   125               171
   CDL instances, cells               144,930, 55       208,085, 57
   Netlist instances                  40,788            26,696
   Netlist macros                     4 SRAM 512x64     4 SRAM 512x32,
                                                        4 dxe_channel
   Clocks in every mode's SDC         core_clk          core_clk, host_clk,
                                                        tck
   Drivers without parasitics         1,580 unloaded    1,952 unloaded
   ================================== ================= =================

Every LEF, Liberty, Verilog, SDC and SPEF file was read with no warning,
both netlists linked with no missing cell, and every driver that has a
load is annotated. The drivers without parasitics are clock tree dummy
loads and spare cells, whose outputs drive no net. The write of each LVS netlist gave 144 warnings
(``ODB-0284``), one for each inner subcircuit of the SRAM's CDL, which
has no master in the database.

The read-back fails on a view that it cannot read, on a LEF pin missing
from a Liberty model, on a cell of the LVS netlist without a
subcircuit, and on a loaded driver without parasitics. A copy of the
partition's views with one fast model removed and one ``sg13g2_inv_1``
of the CDL renamed ``sg13g2_inv_9`` failed with both faults (first
edition, on the views of partition run 018):

.. code-block:: text

   FAIL  Liberty dxe_channel_fast.lib: cannot read file build/handoff_test/bad_channel/dxe_channel_fast.lib.
   FAIL  dxe_channel.cdl: 1 cells without a subcircuit, first sg13g2_inv_9

2.1 Constraints by Corner
-------------------------

The port budgets count from the register clock pin nearest the mean
clock arrival, which the sign-off command's SDC procedure (``at_mean_arrival``) chooses in each session.
Sign-off times one corner a session, so it chooses a pin at each corner.
In the partition's func mode the pin is ``u_command_path.col_wdata[93]``
at the slow corner, ``u_align.lane_data[230]`` at the typical corner and
``u_command_path.u_timing_table.g_type[2].g_bank[4].u_entry.earliest[7]``
at the fast corner. Up to the first edition of this record, each mode had
one SDC file written on the slow extraction, and its read-back loaded
all three corners. Every corner then counted from the slow corner's pin.
At the fast corner that pin's clock arrives 12 ps after sign-off's, so
the worst input hold path (``pat_wdata[155]`` into
``u_command_path.sample_wdata[155]``) read +0.037 ns against sign-off's
+0.024 ns. The top's typical setup read +2.046 ns against +2.022 ns and
equals sign-off's with the files split by corner, so it is taken to have
had the same cause; its paths were not compared one by one. The hand-off now writes one SDC file for each mode
and corner, and reads each back in a session with that corner alone.

The following table compares the worst slack of each read-back session
(``readback.txt`` of run 022) with the worst slack of the release run's
``sta.tsv`` for the same mode and corner (partition 018, release run of
record 021, and top 022, release run of record 022).
Every figure equals sign-off's to the picosecond. The first read-back with
the files split by corner, on top run 021's views, equalled that run's
release figures in the same way (setup +0.154 ns at the slow corner).

.. table:: Worst slack of the read-back against sign-off, ns

   ========== ====== ============= ============= ============= =============
   Mode       Corner dxe_channel   dxe_channel   dxe_top       dxe_top
                     setup         hold          setup         hold
   ========== ====== ============= ============= ============= =============
   func       slow   +0.059        +0.176        +0.135        +0.233
   func       typ    +2.537        +0.094        +2.022        +0.130
   func       fast   +2.883        +0.024        +2.596        +0.061
   scan_shift slow   +19.016       +0.176        +0.813        +0.233
   scan_shift typ    +20.472       +0.094        +2.461        +0.130
   scan_shift fast   +21.307       +0.024        +2.596        +0.061
   mbist      slow   +0.059        +0.176        +0.135        +0.233
   mbist      typ    +2.537        +0.094        +2.024        +0.130
   mbist      fast   +2.883        +0.024        +2.596        +0.061
   ========== ====== ============= ============= ============= =============

The hold figures include the reset's removal checks, as sign-off's do.

2.2 Run 023
-----------

The hand-off of run 023 (``make handoff`` on partition and top run 023,
with the kit's Liberty 0.1.4) was read back in the same way. Every figure
equals the worst of sign-off's setup, recovery and output setup items, and
of its hold, removal and output hold items, in the release runs of record
023, to the picosecond. The figures are given in the following table.

.. table:: Worst slack of the read-back of run 023, ns

   ========== ====== ============= ============= ============= =============
   Mode       Corner dxe_channel   dxe_channel   dxe_top       dxe_top
                     setup         hold          setup         hold
   ========== ====== ============= ============= ============= =============
   func       slow   +0.051        +0.214        +0.002        +0.241
   func       typ    +2.097        +0.100        +2.110        +0.127
   func       fast   +2.818        +0.021        +2.440        +0.059
   scan_shift slow   +18.188       +0.214        +0.341        +0.241
   scan_shift typ    +20.013       +0.100        +2.287        +0.127
   scan_shift fast   +21.068       +0.021        +2.440        +0.059
   mbist      slow   +0.051        +0.214        +0.002        +0.241
   mbist      typ    +2.097        +0.100        +2.106        +0.127
   mbist      fast   +2.818        +0.021        +2.440        +0.059
   ========== ====== ============= ============= ============= =============

2.3 Run 024
-----------

The hand-off of run 024 (``make handoff`` on partition and top run 024)
was read back in the same way, with no FAIL line at either level. The
figures are given in the following table. Those of the top in every mode
at the slow and fast corners and in func at the typical corner, and the
partition's func setup at the slow corner and hold at the fast corner,
were compared with the release runs of record 024 and equal the worst of
sign-off's setup, recovery and output setup items, or of its hold,
removal and output hold items, to the picosecond. The other figures were
not compared.

.. table:: Worst slack of the read-back of run 024, ns

   ========== ====== ============= ============= ============= =============
   Mode       Corner dxe_channel   dxe_channel   dxe_top       dxe_top
                     setup         hold          setup         hold
   ========== ====== ============= ============= ============= =============
   func       slow   +0.045        +0.209        +0.079        +0.290
   func       typ    +2.209        +0.096        +2.120        +0.134
   func       fast   +2.842        +0.020        +2.547        +0.062
   scan_shift slow   +18.332       +0.209        +0.444        +0.290
   scan_shift typ    +20.126       +0.096        +2.418        +0.134
   scan_shift fast   +21.153       +0.020        +2.547        +0.062
   mbist      slow   +0.045        +0.209        +0.079        +0.290
   mbist      typ    +2.209        +0.096        +2.127        +0.134
   mbist      fast   +2.842        +0.020        +2.547        +0.062
   ========== ====== ============= ============= ============= =============

The top's netlist links 27,454 standard cells, four partitions and four
log SRAMs, and its LVS netlist holds 208,912 instances, the count that
sign-off's LVS compared.

3. Not Checked
==============

The GDS files are copies and were not read back. The LVS netlists were
checked only for their cell references and supply ports, and no LVS was
run against them. The SPEF unit lines of 1.12 and 0.88 pF are read by
OpenSTA, and a reader that takes only whole units would need the values
scaled. ``write_sdc`` keeps the constraints but not the comments that
give each exception its reason. The source files in ``sdc/`` keep them.
``make handoff`` ran from a clean checkout but on a build folder whose
stages were up to date; from an empty ``build/`` it would first rebuild
both levels (about 53 minutes and 2 hours 20 minutes, run 020).
