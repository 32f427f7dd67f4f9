==========================================================================
Run 022: Partition Input Antennas, Hand-off Constraints by Corner, Rebuild
==========================================================================

1. Stricter Antenna Deck on Release 1.0
=======================================

The sign-off antenna check runs the kit's deck, which raises a net's limit
once any diode is on it, even one that only a higher metal joins. The
stricter copy of the deck, made from the kit's ``antenna.drc`` with the
substitutions that the sign-off command's notes give (a diode counts only
on the layers at which it is already joined), was run on the GDS files of
release 1.0 with KLayout 0.30.8 at 2 threads: the partition's (run 018) in 8
minutes and the top's (run 021) in 24 minutes. The partition's GDS has one
gate over 200, the top's 10. The marked gates are given in the following
table.

.. table:: Gates marked by the stricter deck, run 021

   ===================================== ============ ==========================
   Gate (driving net at the top)         Worst ratio  Place
   ===================================== ============ ==========================
   ``u_ch1`` ``hold15876`` (scan_in[0])  510.8        partition input, Metal4
   ``u_ch1`` ``hold16187`` (scan_in[2])  453.5        partition input, Metal4
   ``u_log2`` SRAM, near ``A_ADDR[5]``   245.0        inside the SRAM, Metal3
   ``u_log2`` SRAM, near ``A_ADDR[6]``   232.1        inside the SRAM, Metal3
   ``u_log3`` SRAM                       215.3        inside the SRAM, Metal3
   ``u_log0`` SRAM, three gates          206.8 to     inside the SRAM, Metal3
                                         212.1
   ``u_log2`` SRAM, third gate           208.4        inside the SRAM, Metal3
   ``u_ch2`` ``sram_pin_690``            200.6        inside the partition
   ===================================== ============ ==========================

The notes allow a ratio up to 220 to stand. The two partition inputs are
far over it. Each is a hold cell (``sg13g2_dlygate4sd3_1``, gate area
0.1092 um2) that the partition puts at its ``scan_in`` pins, fed at the top
by a long Metal4 wire. The partition's abstract carries no antenna values,
so OpenROAD's antenna check at the top counted that wire against no gate,
and the top's repair never saw it. A census of the partition's 666 input
pins shows that each drives one of ``sg13g2_dlygate4sd3_1`` (361, 23 of
them with a diode), ``sg13g2_buf_1`` (261, 185 with a diode),
``sg13g2_buf_2``, ``sg13g2_buf_8`` or ``sg13g2_buf_16``.

The SRAM of 512x32 alone has no gate over 200 in the same deck (20 s on
the kit's GDS). The marked SRAM gates lie 52 um inside the macro, above
its address pins, so the top's short wires at those pins add the rest.
OpenROAD counts those wires against the LEF's gate area of 0.20085 um2
and reads 2.6 at Metal3, so its repair cannot see them either.

2. Gate Area at the Partition's Inputs
======================================

The last repair stage (``eco_final``) now gives every input of the
partition's abstract a gate area of 0.1092 um2 before its antenna rounds,
the smallest gate that the partition puts at a port. The count is
therefore strict for inputs that drive a buffer or already have a diode.
On run 021's routed database the check then named four nets at the
partition's pins (``u_ch1`` ``scan_in[0]`` 392.9 and ``scan_in[2]`` 447.8,
``u_ch3`` ``mbist_men`` 302.1 and ``cfg_data[12]`` 243.5). The stage was
run again on the eco stage of run 021 with ``make top-backend
TOP_CHANNEL_VIEWS=build/dxe_channel/final_views`` at 8 threads:
``eco_final`` 1,269 s, finish 70 s, GDS about 8 minutes. Its figures,
against run 021's:

.. code-block:: text

   run 021  after    setup slow   0.154 with scan_en 0,   0.154 with scan_mode 1; hold slow   0.232, fast   0.061
            antenna nets before             2
   run 022  after    setup slow   0.135 with scan_en 0,   0.135 with scan_mode 1; hold slow   0.233, fast   0.061
            nets routed again             342
            tie pieces tied apart           4
            drc markers                     0
            antenna nets before             6
            antenna violations              0

The six nets of the first check were the four partition inputs and the two
``u_cfg_decode`` nets that the tie round's route leaves over the ratio, as
in run 021 (816.5 and 823.9). The three antenna rounds inserted 6, 1 and
2 diodes and left no net. Setup lost 19 ps to the nets that the rounds
routed again.

3. Stricter Deck on Run 022
===========================

The same deck on run 022's GDS (24 minutes at 2 threads) no longer marks
either ``u_ch1`` input. It marks the seven SRAM gates and the partition's
``sram_pin_690`` of table 1 with the same ratios, since the rounds routed
none of their nets again. Two SRAM gates of ``u_log2`` stay above 220
(245.0 and 232.1). They are listed as open; the SRAM's LEF gate area does
not describe the gates that the deck finds, so the top's antenna repair
cannot count them, and no repair was tried.

4. Hand-off Constraints by Corner
=================================

The hand-off read-back of release 1.0 differed from sign-off in two
figures (partition fast hold +0.037 ns against +0.024 ns, top typical
setup +2.046 ns against +2.022 ns). The port budgets count from the
register nearest the mean clock arrival, which the sign-off command's SDC procedure (``at_mean_arrival``)
chooses in each session, and sign-off times each corner in a session of
its own. At the partition's fast corner it chose
``u_command_path.u_timing_table.g_type[2].g_bank[4].u_entry.earliest[7]``,
whose clock arrives 12 ps before that of the slow corner's choice,
``u_command_path.col_wdata[93]``. The hand-off had written one SDC file
for each mode on the slow extraction. It now writes one for each mode and
corner, and reads each back with that corner alone. On the views of
partition 018 and of top run 021, and again of top run 022, all 18 worst
slacks of the read-back equal those of the release runs
(runs/handoff_readback.rst, section 2.1).

5. Surviving Mutants
====================

The top's three survivors (2, 16 and control 92) were traced with a copy
of the bench that ran the unmutated design beside the mutated one and
compared every output at each falling clock edge. No output differed in
the 12 runs at seeds 1 and 2 with any of them on, so no test was added
(doc/verification.rst, section 4). The bench already has the 12 runs that
the sign-off command allows. The release run of section 6 drew the same
mutants with the same verdicts.

6. Sign-off of Run 022
======================

The top of run 022 was signed off on the partition's release run of
record 021, since the partition did not change:

.. code-block:: sh

   signoff run signoff/dxe_top.toml --release -j 5 \
     -D channel_signoff=build/signoff_release/dxe_channel --out build/signoff_022/dxe_top
   signoff run signoff/dxe_top.toml --record -j 4 \
     -D channel_signoff=build/signoff_release/dxe_channel --out build/signoff_022_record/dxe_top

The release run read ``SIGNOFF PASS`` with 31 checks in 34 minutes (DRC
2,062 s, antenna 89 s), and the record run ``SIGNOFF PASS`` with 30
checks, writing the top's rows of ``runs/signoff.csv``. The figures of
the release run against run 021's are given in the following table.

.. table:: Top sign-off, runs 021 and 022

   ============================== ============ ============
   Figure                         Run 021      Run 022
   ============================== ============ ============
   setup, slow (func, mbist)      +0.154 ns    +0.135 ns
   hold, fast                     +0.061 ns    +0.061 ns
   typical setup (func)           +2.022 ns    +2.022 ns
   scan_shift setup, slow         +0.813 ns    +0.813 ns
   clock latency, skew            4.223, 0.641 4.223, 0.644
                                  ns           ns
   clock slew                     141.3 ps     141.3 ps
   power                          324.82 mW    324.82 mW
   IR, VSS and VDD                0.753%,      0.753%,
                                  0.658%       0.658%
   placed cells                   26,684       26,688
   wire length                    2,714,460 um 2,713,579 um
   DRC violations                 0            0
   ============================== ============ ============

The own checks ran on run 022's databases as ``make signoff`` runs them
(``make checks checks-layout check-scan-shift-top``, then
``check-bist-tap-netlist`` with its bad cases and the two maps) and all
passed, with their bad cases failing as they must. Flat timing read setup
+0.066 ns and hold +0.176 ns at the slow corner and +0.030 ns at the fast
one, as in run 021. Clock insertion and skew to every flip-flop read
4.766 ns and 0.744 ns at the slow corner (run 021: 4.768 ns and 0.747
ns). The spare, decap, IR and scan shift figures equal run 021's.

7. Rebuild from an Empty Build Folder
=====================================

Both levels were built again from a clean clone whose ``build/`` linked
to an empty folder, at 8 threads, with the steps of ``make signoff`` run
as follows. The top's build began once the partition's final views
existed, with the partition's sign-off beside it, and the top's sign-off
ran beside the own checks. The clone was at commit 0e440b8 (the last of release 1.0)
until the top's build started, and was brought to commit fc456ff while
the top's route stage ran, before its ``eco_final`` stage (the change of
section 2). The partition's route was stopped once ten minutes in, by a mistake in the
script that ran the steps, and started again; the times below are those
of the complete stages.

.. code-block:: sh

   make channel-backend
   signoff run signoff/dxe_channel.toml -j 5 &
   make top-backend TOP_CHANNEL_VIEWS=build/dxe_channel/final_views
   signoff run signoff/dxe_top.toml -j 6 &
   make checks checks-layout check-scan-shift-top CHECK_CHANNEL_ODB=... CHECK_TOP_ODB=... \
     XPROP_NETLIST=... BIST_TAP_NETLIST=...
   make check-bist-tap-netlist check-bist-tap-netlist-bad
   make spare-map ir-map
   make handoff-views HANDOFF_THREADS=3

.. table:: Stage times from an empty build folder, 8 threads

   ============================== ============================================
   Level                          Stages
   ============================== ============================================
   ``dxe_channel``, 54 minutes    synthesis 31 s, floorplan, scan and grid
                                  8 s, placement 315 s, tree 72 s, route
                                  1,120 s, close 1,412 s, finish 69 s, GDS
                                  138 s, views 97 s
   ``dxe_top``, 2 hours 15        synthesis 14 s, floorplan, scan and grid
   minutes                        19 s, placement 223 s, tree 179 s, global
                                  route 599 s, route 1,949 s, eco 3,165 s,
                                  ``eco_final`` 1,349 s, finish 86 s, GDS
                                  about 8 minutes
   ============================== ============================================

Every result equals that of the cached build. The partition's final
netlist, abstract and three timing views are the same byte for byte, and
its GDS differs only in 208 date records. The
top's route and ``eco_final`` extractions are the same apart from their
date lines, its final netlist is the same byte for byte, its GDS differs
only in date records, and its ``eco_final`` summary is the same. The
hand-off views written from the rebuilt databases are the same as those
of section 4, GDS dates aside, and so is their read-back report.

The partition's sign-off read ``SIGNOFF PASS`` with 30 checks (25
minutes) and the top's ``SIGNOFF PASS`` with 31 (38 minutes, DRC 2,279
s), each with the figures of its release run (top setup +0.135 ns, hold
+0.061 ns, power 324.82 mW). The own checks printed the same lines and
figures as on the cached build (section 6), every check passing and
every bad case failing as it must.

8. Not Checked
==============

- The stricter antenna deck is not one of the project's checks; it was
  run by hand, with the command line from the sign-off command's notes,
  and its two remaining marks above 220 inside ``u_log2``'s SRAM were
  not repaired.
- The rebuild's steps were run by a script rather than by ``make signoff``
  itself, so that independent steps could run side by side. The steps and
  their arguments are those of the ``signoff`` target.
- The kit's standard-cell Liberty revision 0.1.4 was not timed on run 022
  (record 021 gives run 021's figures with it).
