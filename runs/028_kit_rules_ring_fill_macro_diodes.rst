==========================================================
Run 028: Ring Spacing, Partition Fill and Log Macro Diodes
==========================================================

1. Purpose
==========

A full-chip run of the kit's decks on the GDS that commit f62d470 builds
(the top of run 027) found faults that sign-off does not show, since the
top's sign-off runs the main deck without the extra rules and without the
recommended ones:

.. table:: Faults in the top's GDS of run 027

   ============ ===================================== ===========================================
   Rule         Places (um)                           Cause
   ============ ===================================== ===========================================
   M1Fil.a1     (3.600, 3138.805), (2336.740,         top Metal1 fill rectangles cut at the die
                704.970), (2374.160, 2443.770)        margin and at the partitions' keep-out
   M2Fil.c,     (4359.100, 3012.665); (4359.080,      partition fill in the 10 um strip along
   M3Fil.c      2284.639), (4359.290, 2955.340)       the partition's east edge that its
                                                      abstract leaves open to the top's router
   TM2.bR       (2355.84, 15.24), (2355.84, 3122.16)  ring rails 12 um wide and 2 um apart on
                                                      the north and south sides
   antenna      ``u_log2.u_macro`` ``A_ADDR[6]`` 249, the SRAM's own wire behind its pins,
   (strict      ``B_ADDR[6]`` 240, ``A_ADDR[8]`` 226  which its LEF does not state
   deck)        on Metal4, against 200
   ============ ===================================== ===========================================

The M2Fil.c and M3Fil.c places lie 8.7 um inside the north-east
partition's east edge, between the edge of the routed abstract's
obstruction (10.08 um in) and the partition fill's 7 um keep-out. The GDS
of run 027 no longer exists, so the pairs were not looked at one by one.

Run 028 rebuilds both levels with the fixes, on a new build machine, from
commit 7246ad4 (partition back end from f62d470's stage scripts, which
the fixes do not touch before its GDS stage).

2. Changes
==========

- ``flow/dxe_top/pdn.tcl``: ring rails 10 um wide and 5 um apart (TM2.bR),
  2 um from the core as before. The VSS taps move to y = 23.24 and
  3114.16 um, and ``signoff/dxe_top.toml`` takes its sources from
  ``supply_taps.txt`` (east taps at x = 4524.48 um).
- ``flow/dxe_channel/gds.py``: the routing fill of each layer stays 0.5 um
  inside that layer's obstruction in the routed abstract, which the GDS
  stage now reads. Run 028's abstract leaves 5.135 um open on the west
  side and 10.08 um on the east side; the fill now ends at x = 1981.185 um
  (Metal3), 0.74 um inside the obstruction.
- ``flow/dxe_top/gds.py``: Metal1 fill keeps whole rectangles only.
- ``flow/dxe_top/route_global.tcl``: after the repairs on the global
  route, a ``sg13g2_antennanp`` below every input of every log SRAM, in
  the first row past the 12 um keep-out, then detailed placement and an
  incremental global route. 1,248 diodes (312 inputs a macro).
- ``flow/dxe_top/route_global.tcl`` after this run: a diode only where
  the input's driver stands 50 um or more away (section 4).
- ``flow/dxe_top/eco.tcl``: the nets over the fanout limit only by their
  diodes are held out of ``repair_design`` there too, as in eco_final.
- ``flow/dxe_top/top.mk``: the top runs on 12 threads (section 3).
- Own checks ``check-kit-rules`` and ``check-antenna-strict``
  (doc/verification.rst, section 5.17).

3. Partition
============

``make channel-backend`` on the new machine. The partition's stages are
those of run 026; only its GDS stage changed. Its first GDS stage failed
because the make had read the old recipe, which passes no abstract, and
the next ``make channel-backend`` ran it alone.

.. table:: Partition stages, run 028

   ============ ======== ====================================
   Stage        Time     Run 026
   ============ ======== ====================================
   place        489 s    296 s
   cts          247 s    130 s
   route        2,091 s  1,426 s
   close        2,585 s  1,984 s
   guard        1,251 s  1,033 s
   finish       91 s     67 s
   final views  118 s    85 s
   gds          144 s    111 s
   ============ ======== ====================================

The stages ran 1.2 to 1.9 times as long as in run 026; the place and
route stages shared the machine with a trial of the top and with the own
checks' work. ``signoff run signoff/dxe_channel.toml -j 3`` read
``SIGNOFF PASS`` (30 checks; setup +0.0446 ns, hold +0.0201 ns,
77.469 mW), the figures of runs 024 to 026.

.. table:: Own checks on the partition's GDS, run 028

   ========================== ====================================================== =======
   Check                      Result                                                 Minutes
   ========================== ====================================================== =======
   ``check-kit-rules``        no marker: 30 filler rules and 39 main-deck rules      17.5
                              over the die, 41 windows of the extra deck
   ``check-antenna-strict``   largest ratio 200.3 on Metal3, at
                              ``u_compare.diff_lines[99]`` pin SCD, a note under
                              220                                                    14.9
   ========================== ====================================================== =======

4. Top
======

``make top-backend TOP_CHANNEL_VIEWS=build/dxe_channel/final_views`` at
12 threads, from commit 7246ad4.

.. table:: Top stages, run 028

   ============ ======== ================================================
   Stage        Time     Result
   ============ ======== ================================================
   place        329 s
   cts          308 s
   route_global 864 s    200 diodes at partition inputs, 866 at gates
                         that partitions drive, 1,248 at log SRAM
                         inputs; no overflow
   route        4,719 s  0 violations after 9 iterations, 53 antenna
                         nets, 75 diodes, second route to 0 violations
   eco          stopped  setup -0.840 ns on the scaled extraction before
                         its first round, 24 nets held from
                         ``repair_design``; its full route stood at 270,
                         203, 195, 148, 124 violations after iterations 5
                         to 9, the last taking 15 minutes on one thread
   ============ ======== ================================================

The eco stage's route violations lay along ``u_log2``'s pin edge: of the
270 markers after its fifth iteration, 239 stood between y = 1496 and
1520 um, from the diode row (about 1500 um) to the macro's edge
(1515.6 um), at both ends of the macro (x = 2500 to 2600 and 3100 to
3300 um), most on Metal5 (122), then Metal2 (54), Metal3 (48) and Metal4
(46). The stage was stopped there.

Each log SRAM input has a gate area of 0.2 um2 and the macro's own wire a
ratio of 72.5 (``ANTENNAMAXAREACAR``), which leaves about 100 um of the
top's wire under the limit of 200. Commit 59e1fca therefore puts the
diode only at inputs whose driver stands 50 um or more away (Manhattan):
527 of the 1,248 inputs on the route stage's database, 721 being driven
from nearer. The top was started again from route_global with it. That
stage took 798 s and placed 527 diodes at log SRAM inputs (721 inputs
driven from within 50 um), the partition diodes as before; the run's
route stage had not ended when this record was written.

The route stage took three times as long as run 026's (1,567 s at 8
threads). Its first detailed route took 40 minutes in 9 iterations, three
of them guides-tiles iterations at 38, 37 and 37 violations of about 5
minutes each on about one thread; the second, after the antenna round,
took 35 minutes in 7 iterations, two of them at 14 violations (15 and 10
minutes). Where those violations stood was not read.

5. Check on the route stage's layout
====================================

The eco stage would not end in this session, so the route stage's
database was taken through ``flow/dxe_top/finish.tcl`` and
``flow/dxe_top/gds.py`` in a folder of its own (``build/preview_top``,
3 threads), with the partition's GDS of this run, and the two new checks
ran on that GDS. It is not the layout that the flow signs off: the eco
stages add repair cells and route some nets again. Its timing was that
of the route stage (setup -2.843 ns, on ``scan_en`` paths that sign-off
holds at 0; hold -0.133 ns at the fast corner).

.. table:: Own checks on the route stage's top GDS, run 028

   ========================== =========================================================== =======
   Check                      Result                                                      Minutes
   ========================== =========================================================== =======
   ``check-kit-rules``        PASS, no marker: 30 filler rules and 9 main-deck tables     51.0
                              (``TM2.bR`` among them) over the die, 73 windows of the
                              extra deck in 49 clips (1.26 mm2)
   ``check-antenna-strict``   FAIL: 5 nets over 220, 4 notes from 200 to 220, no log      41.9
                              SRAM input among them
   ========================== =========================================================== =======

The nets over 220 are given in the following table. The check names a
net by the nearest input pin of the instance that holds the gate.

.. table:: Strict antenna failures on the route stage's layout

   ====== ======== ===================== ==========================================================
   Ratio  Layer    Gate at (um)          Gate and net
   ====== ======== ===================== ==========================================================
   622.1  Metal4   (1858.205, 1471.440)  ``place10136/A``, net ``net10136``: one ``sg13g2_buf_1``
                                         driving another 963 um away, no diode
   306.6  Metal3   (2919.765, 1754.880)  ``u_fail_map.hit[31]`` SCD
   292.8  Metal3   (2155.845, 1490.375)  ``u_fail_map.g_line[9]`` line gate SCE, net ``net13994``
   274.6  Metal3   (2158.725, 1486.560)  ``u_fail_map.g_line[13]`` line gate GATE
   226.8  Metal3   (3431.725, 1399.400)  ``hold15819/A``
   ====== ======== ===================== ==========================================================

None of the three log SRAM nets of run 027 is over 200 any more, and no
other SRAM input is. The route of ``net10136`` was read from the database:
from the gate at x = 1858 um it runs on Metal2 and Metal3, with short
Metal4 jogs, to x = 2502 um, and reaches the driver at x = 2822 um only
through Metal5 pieces between x = 2502 and 2652 um. Up to Metal4 the
gate's side holds no diffusion, so about 640 um of lower metal counts
against one ``sg13g2_buf_1`` input. The five nets pass the router's ``check_antennas``,
which counts a driver's diffusion on every layer once the net reaches
it; in the strict deck a driver or diode protects only the layers at and
above the one that joins it. On the GDS of run 027, after the eco stages,
the same deck read no net over 220 but the three SRAM nets, so the eco
stages' routes may clear these or move them; the flow has no repair that counts diodes by layer. The
largest ratio of the partition inside the top is its own 200.3 (a note).

The south-west corner of the ring on TopMetal1 and TopMetal2 is
``dxe_top_ring_corner_028.png``.

6. Not done
===========

- The top's eco, eco_final, eco_slew, finish and GDS stages, its
  sign-off and the own checks on its final databases did not run to their
  end in this session.
- No ``make signoff`` from a clean checkout has ended on the current flow.
- The channel's first sign-off run of this session was overwritten by a
  second one started by mistake (``make -n signoff`` runs the lines that
  hold ``$(MAKE)``); it was stopped, and the partition's sign-off was run
  again at 3 threads: ``SIGNOFF PASS``, 30 checks, with the same figures.
