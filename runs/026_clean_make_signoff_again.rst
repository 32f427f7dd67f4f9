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
move, run to its end.

2. The Run
==========

The run was started at 04:36. The checkout stays at 8a51376 throughout.
This record is written while the run is in progress; its results are
not yet given here.
