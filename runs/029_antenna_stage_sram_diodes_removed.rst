=========================================================
Run 029: Antenna Stage by Layer, Log SRAM Diodes Removed
=========================================================

1. Purpose
==========

Run 028 left two things open on the top (record 028, sections 4 to 6):
the strict antenna deck failed five nets of the top's own wiring on a
GDS of the route stage, which no flow stage repaired, and the eco
stage's detailed route had not ended with 1,248 diodes below the log
SRAMs' pin edges. Run 029 adds a flow stage that reads the routed top
layer by layer and places diodes where that reading needs them,
continues the top of run 028 (527 log SRAM diodes) from its saved
global route, and, when the eco stage's route stalled again, starts
the top again from the global route without the log SRAM diodes.

2. Changes
==========

- ``flow/dxe_top/antenna_layers.py`` (new): reads a routed database and
  sums each gate's antenna ratio layer by layer, as the strict copy of
  the kit's antenna deck does on the GDS: the metal of a layer counts
  against the gates that the metal up to that layer joins, unless that
  metal also joins an output pin or a diode. It reads the routed wires,
  the gate and diffusion areas of the LEF, the metal behind each log
  SRAM input that the macro's LEF states (``ANTENNAPARTIALMETALAREA``),
  and each partition's routed net behind its pins (from the partition's
  routed database). It runs in ``openroad -python``, in about 10
  seconds on the top.
- ``flow/dxe_top/antenna.tcl`` (new stage ``top-antenna``, between
  eco_slew and finish): reads the eco_slew database with the script,
  places an ``sg13g2_antennanp`` beside every gate of the top at a ratio
  of 175 or more (a log SRAM input: in the first row below the macro's
  12 um keep-out), routes, and reads again, up to three rounds; then the
  router's own antenna check and repair, and a last reading as the
  database is written. Gates inside a partition are listed and left.
  The stage does not stop on what is left; ``make
  check-antenna-strict`` judges the GDS.
- ``flow/dxe_top/finish.tcl`` reads ``antenna.odb``; ``top.mk`` passes
  the partition's routed database (``TOP_CHANNEL_ODB``, default
  ``build/dxe_channel/6_final.odb``) to the stage as an input.
- ``flow/dxe_top/route_global.tcl`` (commit 29f6537): no diodes at log
  SRAM inputs before the global route (section 4).

3. The Layer Reading against the Strict Deck
============================================

On run 028's route database, from which the GDS of record 028, section
5 was made, the script (with the partition's routed database of run
028) gave these ratios beside the strict deck's on that GDS:

.. table:: Layer reading and strict deck, run 028 route stage

   ====================================================== ========= ===========
   Gate                                                   Script    Strict deck
   ====================================================== ========= ===========
   ``place10136/A``                                       626.1     622.1
   ``u_fail_map.hit[31]`` SCD                             308.0     306.6
   ``u_fail_map.g_line[9]`` line gate                     292.8     292.8
   ``u_fail_map.g_line[13]`` line gate GATE               274.6     274.6
   ``hold15819/A``                                        227.6     226.8
   ``place9125/A``                                        215.7     215.5
   ``place9121/A``                                        214.1     214.6
   ``place10368/A``                                       200.4     200.6
   ====================================================== ========= ===========

The deck's check names a gate by the nearest input pin of its instance;
for ``g_line[9]`` it named pin SCE, where the script reads the ratio on
pin GATE. ``hold15819/A`` sits on a net driven by a partition output:
without the partition's own wire behind the pin the script read 177.1,
with it 227.6. The script reads bends of a wire twice (its segments
overlap there), so it reads a little high; none of the eight differs by
more than 4.

The stage was tried on that database in a folder of its own, at 3
threads (``openroad -threads 3``, with a form of the stage script that
commit 4563408 completed: the same rounds, without the last reading,
which the second pass below had): 75 gates at 175 or more before, 24 after the first round (59
diodes), 20 after the second (6), 18 after the third (2), 0 routing
markers after each route, then one net of the router's own antenna
check, repaired. A second pass of the stage over its own result placed
one diode more and left 16 gates at 175 to 185, all inside the
partitions (``u_chN/wire11180/A`` 185.0, ``hold17098/A`` 183.7,
``wire11177/A`` 178.0, ``hold17138/A`` 175.0 in each copy). Each round's
route also moved other nets: ``place8301/A`` on ``u_log1.b_dout_raw[31]``
came to 598.5 after the first round from under 150 before, and got its
diode in the second. The trial's layout was not taken to a GDS.

4. Top with 527 Log SRAM Diodes
===============================

``make top-backend TOP_CHANNEL_VIEWS=build/dxe_channel/final_views`` at
12 threads, from run 028's saved global route (527 diodes at log SRAM
inputs, commit 59e1fca):

.. table:: Top stages, run 029 (first top)

   ============ ========== ================================================
   Stage        Time       Result
   ============ ========== ================================================
   route        2,306 s    0 violations
   eco          stopped    setup -0.425 ns (``scan_en`` 0), hold -0.093 ns
                           (fast) on the scaled extraction before its
                           round; 21 nets held from ``repair_design``;
                           838 nets routed again; route 14,187, 2,584,
                           2,296, 410, 305, 215, 211, 209, 192, 168, 124,
                           124 violations after iterations 0 to 11
   ============ ========== ================================================

Iterations 10 and 11 took 19 and about 20 minutes, on one thread. Of the
215 markers after iteration 5, 191 were shorts and 24 spacing; all lay
at u_log2's two lower corners (x = 2500 to 2600 um and 3100 to 3300 um,
y = 1480 to 1560 um; the macro's lower edge is at y = 1515.78 um), on
Metal5 (86), Metal2 (52), Metal4 (42) and Metal3 (35). 25 of the 357 net references in those markers were nets
with a log SRAM diode, and 30 nets at u_log2's own pins; the rest were
logic nets through the same corners. Run 028's eco stage with 1,248
diodes had stalled in the same place (124 violations after iteration
9). Run 026's eco stage, without log SRAM diodes, ended its route; its
eco_final route stalled at u_log2's south-east corner, which run 027
cleared by holding the nets over the fanout limit only by their diodes
out of ``repair_design`` (records 026 and 027).
The stage was stopped after iteration 11, and commit 29f6537 removes
the diodes from the global route stage; the antenna stage gives a log
SRAM input a diode where the layer reading, with the macro's own wire,
reaches 175.

5. Top without Log SRAM Diodes
==============================

``make top-backend TOP_CHANNEL_VIEWS=build/dxe_channel/final_views`` at
12 threads, from commit 29f6537, from the global route stage on.

.. table:: Top stages, run 029 (second top)

   ============ ========== ================================================
   Stage        Time       Result
   ============ ========== ================================================
   route_global 739 s      200 diodes at partition inputs, 866 at gates
                           that partitions drive, none at log SRAM
                           inputs; no overflow; setup -2.978 ns (slow,
                           on ``scan_en`` paths), hold +0.036 ns (fast)
                           after its repairs, as with the SRAM diodes
   route        2,161 s    0 violations; 41 antenna nets, 61 diodes,
                           second route to 0 violations; 2 antenna nets
                           left for the eco stage
   eco          running    setup -0.288 ns (``scan_en`` 0), hold
                           -0.103 ns (fast) on the scaled extraction
                           before its round; 942 nets routed again;
                           route 14,411, 3,024, 2,615, 631, 430, 375,
                           324, 253, 243, 194, 151, 135, 48, 48, 6
                           violations after iterations 0 to 14, then 4
                           to 10, and 0 after iteration 27; 21 antenna
                           nets, 38 diodes, and a second route (88
                           violations after its iteration 3) running
                           when this record was written
   ============ ========== ================================================

Without the log SRAM diodes the eco stage's route slowed at the same
two corners of u_log2: all 375 markers after iteration 5 lay at
x = 2500 to 2600 um and 3100 to 3300 um, y = 1460 to 1560 um. Iterations
9 to 11 took 13, 19 and 8 minutes on one thread. It then fell to 48 and
6, and ended clean after iteration 27, about 1 h 45 min after it began
(at 124 violations after iteration 11, the route with 527 diodes had
been stopped). The diodes were therefore not the whole cause. On the route stage's database, the cells in
the south-east corner (x = 3100 to 3320 um, y = 1440 to 1515 um) cover
67% of its area (560 cells: 157 buffers, 63 scan flip-flops, 53 hold
delay cells); the channels between the log SRAMs hold logic at 61% to
65% of their area, and the band below u_log2 at 52%. u_log2's lower
corners are the mouths of the channels on each side of it, where the
macro's 376 pins along its lower edge also come out. Of the net
references in the markers after iteration 5, 604 were nets that the
route stage had routed, 69 nets at log SRAM pins, 42 nets that the eco
repair made, 27 the supplies and 6 clock nets. Runs 024 and 026 ended
this stage's route in the same floorplan, at 8 threads; run 026's
eco_final route stalled at the south-east corner. The corners are
therefore near the limit of what the router clears, and which run
passes depends on the repair's cells and on the route.

6. Trial: Soft Blockages at the Corners
=======================================

A trial in a folder of its own put a soft placement blockage of 120 x
120 um centred on each lower corner of each log SRAM (8 in all) into the
power grid stage's database, and ran the place, tree, global route,
route and eco scripts from it at 12 threads. Placement came out with
cells on 17% of the area round u_log2's south-east corner (x = 3150 to
3300 um, y = 1440 to 1560 um; 43% in the flow's run, both on the placed
databases) and 11% round its south-west corner (x = 2450 to 2600 um;
36%); the channels between u_log1 and u_log2 and between u_log2 and
u_log3 at 47% and 37% (56% and 54%), and the band below the SRAMs (y =
1372 to 1516 um) at 41% (37%). The
global route's demand rose from 366,229 to 426,498 tracks (16%), and
its timing before repair read setup -10.652 ns and hold -2.183 ns (slow)
and -1.884 ns (fast), against -2.620, +0.182 and +0.016 ns in the flow's
run. Its setup repair reached -0.29 ns against a margin of 0.3 ns, and
its hold repair had 2,633 endpoints to mend; the global route stage had
run for over 50 minutes when this record was written (the flow's took
12); it was stopped there after 74 minutes, in its hold repair.
Blocking the corners so moves the congestion into timing; the trial is
not taken into the flow.

7. Not Done
===========

- The top's eco stage of the second top had not ended when this record
  was written (its first route had ended clean, its antenna round's
  route was running), and no final top of the current flow exists: no top
  sign-off, no GDS for the kit rule and strict antenna checks, and the
  antenna stage has run only as the trial of section 3.
- The partition was not rebuilt; its sign-off is run 028's.
- The 12-thread top has not been run twice with the same inputs, so its
  repeatability at that thread count is not shown.
- No fix of the crowded corners of u_log2 is in the flow.
