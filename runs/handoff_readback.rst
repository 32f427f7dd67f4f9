========================================
Hand-off Views of Partition 018, Top 017
========================================

1. Views
========

The hand-off views of both levels were written by the scripts of
``flow/handoff/`` from the final databases that stand in the build
folder: partition run 018 (``build/dxe_channel``) and top run 017
(``build/dxe_top_final``). No stage of the flow was run. The command was:

.. code-block:: sh

   taskset -c 13,14 make handoff-views HANDOFF_TOP_BUILD=build/dxe_top_final \
     HANDOFF_OUT=build/handoff_test HANDOFF_THREADS=2

It took about 10 minutes on two cores. The following table lists what
each level received.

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
constraints had no such switch, so ``sdc/dxe_top_modes.tcl`` now leaves
out the ``sg13g2_buf_8`` driver of ``core_clk``, ``host_clk`` and ``tck``
when it is set. The top's models and netlist read the partition's
hand-off views of run 018, although top run 017 was built on the views
of partition run 015. The pins of the two agree, and ``make handoff``
builds the top on the partition that it hands off.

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

.. table:: Read-back of partition run 018 and top run 017

   ================================== ================= =================
   Item                               dxe_channel (018) dxe_top (017)
   ================================== ================= =================
   LEF macro size, um                 1992.00 x 1330.56 4711.68 x 3141.12
   LEF signal pins, obstructions      791, 6            2686, 7
   Liberty pins (with VDD, VSS)       793               2688
   Liberty arc sets, arcs (each)      1451, 2900        5197, 10390
   Liberty setup, hold checks         662, 662          2511, 2507
   Liberty clock-to-output arc sets   125               171
   CDL instances, cells               144,930, 55       207,371, 56
   Netlist instances                  40,788            25,789
   Netlist macros                     4 SRAM 512x64     4 SRAM 512x32,
                                                        4 dxe_channel
   Clocks in every mode's SDC         core_clk          core_clk, host_clk,
                                                        tck
   Drivers without parasitics         1,580 unloaded    893 unloaded
   Setup slack, slow (func)           +0.059 ns         -0.524 ns
   Setup slack, typ (func)            +2.532 ns         +2.135 ns
   Hold slack, fast (func)            +0.037 ns         +0.037 ns
   ================================== ================= =================

Every LEF, Liberty, Verilog, SDC and SPEF file was read with no warning,
both netlists linked with no missing cell, and every driver that has a
load is annotated. The drivers without parasitics are clock tree dummy
loads and spare cells, whose outputs drive no net. The slow setup slack
of both levels is that of sign-off (partition run 018 +0.059 ns, top run
017 in func -0.524 ns). The write of each LVS netlist gave 144 warnings
(``ODB-0284``), one for each inner subcircuit of the SRAM's CDL, which
has no master in the database.

The read-back fails on a view that it cannot read, on a LEF pin missing
from a Liberty model, on a cell of the LVS netlist without a
subcircuit, and on a loaded driver without parasitics. A copy of the
partition's views with one fast model removed and one ``sg13g2_inv_1``
of the CDL renamed ``sg13g2_inv_9`` failed with both faults:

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
``make handoff`` itself, which rebuilds both levels first, was not run.
