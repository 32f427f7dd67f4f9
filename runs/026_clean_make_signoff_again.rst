========================================
Run 026: One Uninterrupted make signoff
========================================

1. Purpose
==========

Run 026 is a ``make signoff`` in a fresh clone of commit 8a51376, with
its ``build`` link pointing to an empty folder, at 8 threads. Run 025
rebuilt run 024's layout and passed every step, but its checkout was
moved four times during the run and the session's stop ended it before
its last four steps, which were run afterwards by their own targets
(record 025, section 6). Run 026 is the same command with no checkout
move.

2. The Run
==========

The run was started at 04:36; the checkout stayed at 8a51376. The
partition rebuilt as in run 025: its final DEF and netlist are the same
as run 025's apart from their date lines, and its sign-off read
``SIGNOFF PASS`` (29 checks; setup +0.045 ns, hold +0.020 ns, 77.47 mW).

The top's stages up to the eco stage took the times given in the
following table.

.. table:: Top stages, run 026

   ============ ======== ==================================================
   Stage        Time     Result
   ============ ======== ==================================================
   placement    279 s
   clock tree   184 s
   global route 511 s
   route        1,567 s
   eco          7,013 s  second detailed placement left ``spare_63_7``
                         without a place; then as the clean run of record
                         024
   eco_final    --       route at 3,590, 479, 363, 104 and 88 violations
                         after iterations 0 to 4, then iteration 5 on one
                         thread with no progress
   ============ ======== ==================================================

The eco stage's log is the same as that of the clean run of record 024
line for line, apart from times and memory, and its database holds the
same cells at the same places and the same nets; its SPEF is the same
apart from the date line. Run 024 and run 025 took the other way out of
the second placement (section 3). The eco_final stage on this database
repeated the hang studied in record 025, section 2.

At 09:15, about 20 minutes into iteration 5 and before the stage's 45-minute
watchdog had fired, a process kill meant for a trial run beside it
also matched the eco_final stage's script of run 026 and ended it; the
make went on to the sign-off and own checks of a top without a final
database, and was stopped at 09:16. Run 026 ends there: the top was not
laid out, and there is no top sign-off of this run. The watchdog itself
was therefore not seen to end a stage.

3. Where the eco Placement Departs
==================================

The eco stage places the cells that its repair added or resized with
the other cells locked; where the placer leaves a cell without a place
(DPL-0036), the locked cells near it are freed and it places again. The
first placement repeats; the second, which follows a failed one in the
same session, does not. On run 024's route database (the same as run
025's and run 026's), the second placement was seen seven times in
sessions that had made the first:

.. list-table:: Second eco placement in the session of the first
   :header-rows: 1
   :widths: 50 50

   * - Run
     - Cells left without a place
   * - run 024, run 025
     - ``portbuf_103312202``, ``portbuf_103412203``
   * - clean run of record 024, run 026
     - ``spare_63_7``
   * - stage copy that lists every cell, three runs (3 and 4 threads)
     - ``spare_63_7`` twice, the two port buffers once

The runs' logs are the same up to the second placement, and the three
stage copies held the same cells before it (the same SHA-256 of every
instance's place, orientation, master and status). The database was
saved at that point, and three new OpenROAD sessions each
read it and placed it: all three came out with ``spare_63_7`` and the
same places for every cell. The third placement, made the same way in
two new sessions from the database after the second, came out alike in
both and the same as in the sessions that had placed three times. The
first placement made in a new session from a database saved before it
came out as in the stage.

Since commit ef2651e the eco and eco_final stages make each of these
placements in a session of its own (``placement_session.tcl``): the
block is written, placed by ``dpl_fresh.tcl`` in a new session, and the
place and orientation of every placed cell are read back and checked.
A test of the procedure on the saved databases gave the same SHA-256
after the second and the third placement as the new sessions above.
The eco stage of the current flow therefore takes the way of the clean
run of record 024 and run 026; its stage was not run whole
(record 027).

4. The eco_final Hang
=====================

All 88 violations lie at ``u_log2``'s southeast corner (record 025,
section 2). On the saved database before the stage's route, the stage's
repair had put four new cells into the 180 x 140 um round of that
corner: ``fanout16090`` and ``fanout16091`` (``sg13g2_buf_1``),
``wire16096`` and ``rebuffer16105`` (``sg13g2_buf_8``). The two fanout
buffers drive nets whose other loads are mostly antenna diodes: the net
of ``fanout16090`` has six ``sg13g2_antennanp`` and two gates. On the
eco database, 9 nets have more than the Liberty fanout limit of 8 loads
only when their diodes are counted; sign-off's fanout check leaves
diodes aside. ``repair_design`` found 4 fanout violations there.

Two trials of the stage were run on the eco database of the clean run
of record 024 (the same as run 026's), at 6 threads:

.. table:: eco_final trials on the eco database of run 026

   ======================================== ===================================
   Change                                   Violations after each iteration
   ======================================== ===================================
   none (clean run of record 024, run 026,  3,590, 479, 363, 104, 88, then no
   8 threads)                               end
   a placement blockage over x 3,120 to     2,469, 225, 171, 25, 24, 24; the
   3,300 um, y 1,420 to 1,515 um during     violations moved north of the
   the stage's placement                    blockage, into the mouth of the
                                            channel east of the SRAM; stopped
                                            in iteration 6
   the 9 nets held (``set_dont_touch``)     2,216, 173, 132, 28, 22, 18, 18,
   through ``repair_design``                0
   ======================================== ===================================

With the nets held, ``repair_design`` found 1 fanout violation and
inserted 11 buffers (15 without), two new cells came into the corner
(``wire16094``, ``rebuffer16101``), and the whole stage ended: 439 nets
routed again, 3 tie pieces tied apart, 0 markers, 0 antenna violations,
setup +0.150 ns at the slow corner and hold +0.003 ns at the fast corner
on the stage's own extraction (run 024's stage: +0.075 ns and +0.003
ns). The blockage was not taken into the flow. The held nets are in the
flow since commit ef2651e (eco_final only; the eco stage's repair is
unchanged).

The corner is crowded from the route stage on. In run 024's route
database the 180 x 140 um round holds 84 hold delay cells and 42
``sg13g2_buf_16``; 19 of these are delay buffers that the tree put
ahead of ``A_CLK`` of ``u_log3`` (15) and ``u_log2`` (4), and others
are tree buffers of the TAP snapshot clock. Of the 104 delay cells
there in run 024's final database, 40 stand on chains into ``u_log2``'s
``A_DIN`` pins. The SRAM's port A hold time is 0.338 ns at the fast
corner, and the tree clocks the four log SRAMs' ``A_CLK`` after the top
flops' mean (4.09 to 4.19 ns against 3.82 ns at the slow corner, run
024's tree), through 25 or more delay buffers each (26 for
``u_log2``). The port A inputs have 2.47 ns of setup slack or more at
the slow corner (route database of run 024), except ``u_log0``'s
``A_BIST_DIN[0]`` (0.35 ns). Clocking port A ahead of the flops would
take most of those delay cells and buffers out of the corner; it
changes the top from its clock tree on and was not tried.

5. Not Done
===========

- Run 026 ended without a top layout: its eco_final stage hung as in
  the clean run of record 024, and was ended by a stray process kill
  before its watchdog fired (section 2). The design is not signed off.
- The flow since ef2651e (session placements, held diode nets) was run
  from the eco database on: record 027. No ``make signoff`` from a clean
  checkout has run it.
- The crowding at ``u_log2``'s southeast corner (port A hold chains and
  clock delay buffers) was not addressed (section 4).
