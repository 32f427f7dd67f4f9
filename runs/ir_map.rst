==================
Static IR Drop Map
==================

The supply grid of each level was analysed for static IR drop at 1.25
times the power of the peak workload, on both rails. The partition
``dxe_channel`` takes its supply from the top's TopMetal2 straps where
they cross its TopMetal1 pins, and the top ``dxe_top`` from three
TopMetal2 taps per rail on each of its north and south edges. The drops
of the two levels add, so the specification's 2% of 1.2 V (24.0 mV) is
judged on their sum. The figures below were made on the final databases
of run 020 (``build/dxe_channel``, partition run 018 rebuilt, and
``build/dxe_top``). Top run 017's figures are kept for comparison.

1. Method
=========

The analysis is the project's own check ``scripts/check_ir.tcl``
(``make check-ir``), which gives each instance 1.25 times its power
under the workload record ``build/checks/activity/workload.saif``, reads
the extracted parasitics and sets the grid's resistances from the tech
LEF. Each partition instance of the top draws the power of the
partition's own analysis. ``flow/reports/ir_map.py`` (``make ir-map``)
reads the check's report and node voltages and the level's sign-off
``report.json``, and writes ``build/reports/LEVEL/ir_map.txt`` and
``ir_map.png``. It analyses nothing again.

The sessions were run as follows, at 2 threads:

.. code-block:: text

   make check-ir CHECK_BUILD=build/probe_reports CHECK_THREADS=2 \
     CHECK_TOP_BUILD=build/dxe_top_final CHECK_CHANNEL_BUILD=build/dxe_channel_015 \
     CHECK_ACTIVITY=build/checks/activity/workload.saif
   LEVEL=dxe_channel ODB=build/dxe_channel/6_final.odb ... openroad scripts/check_ir.tcl

The last command is the partition session of ``check-ir`` alone, with
the target's other inputs, on run 018, because the target always goes
on to the top.

2. Results
==========

The check's drop of each rail is the worst of the analysis, to three
significant figures. The place is that of the worst node in the check's
voltage file. The sign-off figure is the ``ir`` check of the sign-off
command at the workload itself, with its own limit for the level.

.. table:: Static IR drop at 1.25 times the workload power

   ============ ==== ===== ================ ======================================= ====================================
   Level        Run  Rail  Drop at 1.25x    Worst node, um                          Sign-off at the workload
   ============ ==== ===== ================ ======================================= ====================================
   dxe_channel  020  VDD   3.10 mV, 0.258%  ``FILLER_340_2693`` (1302.96, 1300.32)  1.35 mV, 0.113% (limit 0.6%) at
                                                                                    ``clkbuf_leaf_149_core_clk_regs``
                                                                                    (1309.2, 1299.81)
   dxe_channel  020  VSS   3.17 mV, 0.264%  ``FILLER_340_2492`` (1206.72, 1296.54)  1.39 mV, 0.116% (limit 0.6%) at
                                                                                    ``input14308`` (1190.85, 1296.33)
   dxe_top      020  VDD   12.70 mV, 1.058% ``delaybuf_102_core_clk``               7.90 mV, 0.658% (limit 1%) at
                                            (2770.32, 1492.59)                      ``delaybuf_102_core_clk``
                                                                                    (2770.32, 1492.59)
   dxe_top      020  VSS   14.60 mV, 1.217% ``hold14515`` (2827.40, 1496.67)        9.04 mV, 0.753% (limit 1%) at
                                                                                    ``hold14515`` (2827.4, 1496.67)
   dxe_top      017  VDD   11.40 mV, 0.950% ``FILLER_386_3832`` (1869.84, 1493.10)  7.31 mV, 0.609% (limit 1%) at
                                                                                    ``hold14192`` (1872.2, 1492.78)
   dxe_top      017  VSS   14.50 mV, 1.208% ``delaybuf_171_core_clk``               9.00 mV, 0.750% (limit 1%) at
                                            (1856.40, 1496.49)                      ``delaybuf_171_core_clk``
                                                                                    (1856.4, 1496.49)
   ============ ==== ===== ================ ======================================= ====================================

The sign-off figures of run 020 are read from
``build/signoff/dxe_channel/report.json`` and
``build/signoff/dxe_top/report.json``, whose runs were made on the same
databases; those of run 017 from its whole run in ``build/signoff_top``. The check finds about 2.3 times the sign-off's
drop at the partition and 1.6 times at the top, more than the 1.25
times of the power. At the partition the sign-off holds every TopMetal1
supply pin at the supply over its whole shape, where the check feeds
the pins only at the straps' crossings, every 32 um; how much of the
difference comes from this was not traced.

The check judges the sum of the top's drop and the partition's inside
it against the specification's limit:

.. table:: Both levels together at 1.25 times, run 020

   ===== ========= =============== ================ ========== ======
   Rail  Top, mV   Partition, mV   Sum              Limit      Result
   ===== ========= =============== ================ ========== ======
   VDD   12.70     3.10            15.80 mV, 1.317% 24.0 mV    pass
   VSS   14.60     3.17            17.77 mV, 1.481% 24.0 mV    pass
   ===== ========= =============== ================ ========== ======

The power analysed was 97.07 mW for the partition (77.66 mW at the
workload) and 414.90 mW for the top (331.92 mW at the workload). The
worst drop of the top on both rails lies in the spine at about
(2800, 1495), the same place as the sign-off's.

3. Pictures
===========

Each picture shows VDD on the left and VSS on the right. Each pixel has
the colour of the largest drop among the nodes inside it, from no drop
(blue) to the level's worst (red), on one scale for both rails. Grey
pixels hold no node, which covers the macros, and the worst node of
each rail is crossed in black.

.. figure:: ir_map_dxe_channel.png

   Partition ``dxe_channel``, run 024, scale 0 to 2.87 mV. The four
   shadow SRAMs are on the west side.

.. figure:: ir_map_dxe_top.png

   Top ``dxe_top``, run 024, scale 0 to 14.65 mV. The partitions and the
   log SRAMs are grey. The drop of the partitions' own grids is in the
   partition's map, not here.

4. Not Covered
==============

The drop is static only.

5. Run 021
==========

``make ir-map`` ran again in the clean checkout's ``make signoff`` of
release 1.0. The IR check now reads the standard-cell Liberty that
sign-off reads (flow platform, revision 0.1.3), so the analysed power and
the drops moved a little from run 020's.

.. table:: Static IR drop at 1.25 times the workload power, run 021

   ============ ===== ================ ======================================= ================================
   Level        Rail  Drop at 1.25x    Worst node, um                          Sign-off at the workload
   ============ ===== ================ ======================================= ================================
   dxe_channel  VDD   3.07 mV, 0.256%  ``FILLER_340_2693`` (1302.96, 1300.32)  1.35 mV, 0.113%
   dxe_channel  VSS   3.14 mV, 0.262%  ``FILLER_340_2492`` (1206.72, 1296.54)  1.39 mV, 0.116%
   dxe_top      VDD   12.60 mV, 1.050% ``delaybuf_102_core_clk``               7.90 mV, 0.658%
                                       (2770.32, 1492.59)
   dxe_top      VSS   14.50 mV, 1.208% ``hold14515`` (2827.40, 1496.67)        9.03 mV, 0.753%
   ============ ===== ================ ======================================= ================================

Together, as the check judges them: VDD 15.67 mV (1.306%) and VSS 17.64 mV
(1.470%) against 24.0 mV (2%). The top's power at the workload was 329.07
mW in the check (411.34 mW analysed) against sign-off's 324.82 mW. The
top's picture of run 021 has since been replaced.

6. Run 022
==========

``make ir-map`` ran again on top run 022 (record 022) and gave run 021's
figures: top VDD 12.60 mV and VSS 14.50 mV at 1.25 times the workload
power, partition VDD 3.07 mV and VSS 3.14 mV, together 15.67 mV (1.306%)
and 17.64 mV (1.470%). Sign-off's release run of record 022 read 0.753%
on VSS and 0.658% on VDD at the workload. The pictures of run 022 were not
made.

7. Run 024
==========

``make ir-map`` ran on the final databases of partition and top run 024,
after ``check-ir`` on the same databases, with the release runs of record
024 as the sign-off figures. The pictures of section 3 are from this run.
The figures are given in the following table.

.. table:: Static IR drop at 1.25 times the workload power, run 024

   ============ ===== ================ ======================================= ================================
   Level        Rail  Drop at 1.25x    Worst node, um                          Sign-off at the workload
   ============ ===== ================ ======================================= ================================
   dxe_channel  VDD   2.87 mV, 0.239%  ``hold16235`` (1302.92, 1308.19)        1.26 mV, 0.105%
   dxe_channel  VSS   2.83 mV, 0.236%  ``FILLER_82_4107`` (1981.68, 321.30)    1.25 mV, 0.104%
   dxe_top      VDD   12.30 mV, 1.025% ``delaybuf_162_core_clk``               7.81 mV, 0.651%
                                       (1753.68, 1500.15)
   dxe_top      VSS   14.70 mV, 1.225% ``FILLER_387_3615`` (1765.92, 1496.88)  9.16 mV, 0.763%
   ============ ===== ================ ======================================= ================================

Together, as the check judges them: VDD 15.17 mV (1.264%) and VSS 17.53 mV
(1.461%) against 24.0 mV (2%). The top's power at the workload was 335.54
mW in the check (419.43 mW analysed) against sign-off's 331.04 mW.
