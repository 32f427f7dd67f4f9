=====================================
Run 001: First Synthesis and AQ_DEPTH
=====================================

1. Purpose
==========

The first synthesis of both levels at full size counts the cells, sets the
arrival queue depth ``AQ_DEPTH`` and corrects the planned size where the
count is off.

2. Runs
=======

The channel partition was synthesized by ``make channel-synth`` (ORFS,
``ABC_AREA = 1``, ``REMOVE_ABC_BUFFERS = 1``) at commit 73728c9, and the top
by ``make top-synth`` with the partition as a black box at commit 5128f0d.
The following table gives the counts from the flow's ``synth_stat.txt``.
Logic cells exclude buffers, tie cells and macros, as the specification's
size limit counts them.

.. table:: First synthesis

   ============= ======== ============ ====== =========== =========== =========
   Level         Cells    Logic cells  Flops  Estimate    Ceiling     Area um2
   ============= ======== ============ ====== =========== =========== =========
   dxe_channel   28,160   25,840       5,495  17,000      34,000      473,000
   dxe_top       14,502   13,647       3,616  11,000      22,000      --
   ============= ======== ============ ====== =========== =========== =========

The partition area excludes its four SRAMs (600,408 um2). The sign-off size
check (``signoff run ... --only size``) passes at both levels, with its own
counts of 25,840 logic cells for the partition and 13,608 for the top, which
leaves out a few cells more than the table does.

3. Arrival Queue Depth
======================

A read sampled at edge C holds a queue entry from edge C+5 to edge N+2,
where N is the edge that samples its last frame, so at one read per cycle
N-C-3 entries are busy. The LPDDR4X-1866 worst case (``t_rl`` 22,
``t_dqsck`` 7 beats, stamp 7) arrives at beat 65, which keeps two entries
busy. The generic yosys count of the partition rises with the depth, as the
following table shows, so the depth nearest 17,000 cells is the smallest
that the range allows.

.. table:: Partition size against AQ_DEPTH (generic yosys count)

   ======== ======== ============
   AQ_DEPTH Cells    A_MAX, beats
   ======== ======== ============
   3        23,751   96
   4        24,669   112
   5        25,744   128
   6        26,610   144
   ======== ======== ============

``AQ_DEPTH`` is set to 3. It covers arrivals from 33 to 96 beats at one read
per cycle.

4. Corrected Size
=================

With the depth at its smallest, the partition is 25,840 logic cells against
the planned 17,000, and the top 13,647 against 11,000. Both are within the
specification's ceilings. The partition's excess comes from three places:
every flip-flop in the kit has a reset pin, so the 5,495 flip-flops are
the largest single share; the timing table holds 41 entries with a rule code
each and their update logic, about half of the command side; and the write
data is carried through four register stages of 288 bits to meet the shadow
at the verdict. The planned partition size is corrected to 26,000 cells and
the top's to 13,700, with no function added or removed. The partition
outline follows from the placed area (run 002).
