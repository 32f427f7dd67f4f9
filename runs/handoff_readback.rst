========================================
Hand-off Views of Partition 018, Top 021
========================================

1. Views
========

The hand-off views of release 1.0 were written by ``make handoff
HANDOFF_THREADS=4`` in a clean checkout of commit 3d7a9c0, whose
``build/`` linked to the build folder of run 021. Its first steps, ``make
channel-backend`` and ``make top-backend``, found every stage of both
levels up to date (their content keys matched), so the views come from
the final databases of partition run 018 (rebuilt unchanged in runs 020
and 021) and top run 021. The views and their read-back took about 14
minutes. Up to run 017 the views had been written with ``make
handoff-views`` from databases that stood in other folders; the first
edition of this record gave those figures. The following table lists
what each level received.

.. table:: Hand-off views of each level

   ===================== ====================================================
   File                  Contents
   ===================== ====================================================
   ``LEVEL.gds``         copy of the level's filled ``6_final.gds``
   ``LEVEL.lef``         abstract (``write_abstract_lef -bloat_occupied_layers``)
   ``LEVEL_CORNER.lib``  timing model at slow, typ and fast, one session each
   ``LEVEL.v``           netlist without fill, decap and tap cells
   ``LEVEL.cdl``         LVS netlist with VDD and VSS, every cell included
   ``LEVEL_CORNER.spef`` parasitics at slow, typ and fast
   ``LEVEL_MODE.sdc``    constraints of func, scan_shift and mbist, resolved
   ``readback.txt``      read-back report
   ===================== ====================================================

The timing models are written from the func constraints with
``::timing_view`` set, which leaves the clock ports undriven. The top's
constraints had no such switch, so ``sdc/dxe_top_modes.tcl`` leaves
out the ``sg13g2_buf_8`` driver of ``core_clk``, ``host_clk`` and ``tck``
when it is set. The top's models and netlist read the partition's
hand-off views, and top run 021 was built on the final views of the same
partition.

The parasitics follow the sign-off extraction. The kit's nominal rules
are run once, and each corner's file carries the capacitance scale in
its unit line (``*C_UNIT 1.12 PF`` at slow, ``0.88`` at fast). The
database holds the cut resistances of the platform's ``setRC.tcl``
(2 ohm for Via1 to Via4), a tenth of those in the kit's technology LEF
(20 ohm), so every cut is set to the LEF's value before extraction, as
sign-off does. The SDC files are written by ``write_sdc`` after the
sign-off files of each mode are read on the slow extraction, so every
port budget names the register clock pin that it counts from.

2. Read-back
============

Each view was read into fresh OpenROAD sessions: the level's LEF after
the kit's, its three Liberty models, and its LVS netlist against the
kit's CDL subcircuits (and the partition's at the top). The Verilog
netlist was then linked with the cells' LEF and Liberty, the partition's
views included at the top, once for each mode with that mode's SDC, and
with all three SPEF files in func. The following table gives the counts
from ``readback.txt``.

.. table:: Read-back of partition run 018 and top run 021

   ================================== ================= =================
   Item                               dxe_channel (018) dxe_top (021)
   ================================== ================= =================
   LEF macro size, um                 1992.00 x 1330.56 4711.68 x 3141.12
   LEF signal pins, obstructions      791, 6            2686, 7
   Liberty pins (with VDD, VSS)       793               2688
   Liberty arc sets, arcs (each)      1451, 2900        5197, 10390
   Liberty setup, hold checks         662, 662          2511, 2507
   Liberty clock-to-output arc sets   125               171
   CDL instances, cells               144,930, 55       208,084, 57
   Netlist instances                  40,788            26,692
   Netlist macros                     4 SRAM 512x64     4 SRAM 512x32,
                                                        4 dxe_channel
   Clocks in every mode's SDC         core_clk          core_clk, host_clk,
                                                        tck
   Drivers without parasitics         1,580 unloaded    1,952 unloaded
   Setup slack, slow (func)           +0.059 ns         +0.154 ns
   Setup slack, typ (func)            +2.532 ns         +2.046 ns
   Hold slack, fast (func)            +0.037 ns         +0.061 ns
   ================================== ================= =================

Every LEF, Liberty, Verilog, SDC and SPEF file was read with no warning,
both netlists linked with no missing cell, and every driver that has a
load is annotated. The drivers without parasitics are clock tree dummy
loads and spare cells, whose outputs drive no net. The slow setup slack
and the fast hold slack of the top are those of sign-off (release run of
top 021: +0.154 ns and +0.061 ns in func); the typical setup slack is
+2.046 ns here and +2.022 ns in sign-off, which reads the partitions'
final views and the typical SRAM view of its own choosing, and this
difference was not traced. The partition's slow setup slack is that of
sign-off (+0.059 ns); its fast hold slack reads +0.037 ns here against
sign-off's +0.024 ns in func, as in the first edition, and that
difference was not traced either. The write of each LVS netlist gave 144 warnings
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
