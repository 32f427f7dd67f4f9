.. ============================================================
.. design_review.rst    Plan review findings and their coverage
.. ============================================================

========================
Vizela-DXE Design Review
========================

1. Review
=========

Before design work, the plan was reviewed against the requirements alone.
Each finding is a concrete case worked step by step through the plan, or a
budget recomputed, that shows a fault with a failing case. The plan was fixed
for every finding, and the fixes are part of the Vizela-DXE Specification.
Rows 1 to 11 are the findings of that review. Rows 12 to 17 came from a second
reading of the fixed plan. Rows 15 and 17 were found not to hold when the RTL
was written, because the port budgets count from the mean clock arrival at the
registers (Vizela-DXE Specification, section 3.1). Their fixes were withdrawn.

Tests are runs of the top-level testbench, selected with ``+test=NAME``, and
runs are flow or sign-off runs. The status column says "passes" where every
covering test passes on the RTL (bench at commit fc9b8e4), and names the
run that covers a finding where a layout run is needed. A later change of the
architecture is reviewed in the same way and added to this table.

2. Findings
===========

The findings are listed in the following table.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 4 24 7 26 15 14 10

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Tests
     - Runs
     - Status
   * - 1
     - Arrival queue sized by cell count alone. Back-to-back BL16 reads with
       read DBI (RL 22) and tDQSCK of 3.5 ns keep five or six entries busy,
       so a depth of 3 or 4 overflows on a legal pattern, stops the pattern
       and misses the full rate.
     - high
     - An entry is written when the shadow data returns (C+5) and freed when
       the compare takes it (N+2), so N-C-3 entries are busy at one read per
       cycle. ``AQ_DEPTH`` is 3, which covers arrivals from 33 to 96 beats.
       The LPDDR4X-1866 worst case of 65 beats keeps two entries busy. A
       write beyond the range is refused.
     - ``queue`` (1866 latency and the longest covered latency at one read
       per cycle, one beat beyond refused)
     -
     - passes
   * - 2
     - One burst time for BL16 and BL32. In the sequence RD BL16 at 0, RD
       BL16 at 8, RD BL32 at 16 and RD BL16 at 24 device clocks, the last
       read is illegal because the BL32 burst holds the bus for 16 clocks.
       One tCCD of 8 passes it, and one of 16 flags the legal second read.
       Turnarounds and read or write to precharge fail the same way.
     - high
     - Each column command adds its own burst time (8 or 16) to every
       constraint that it writes, selected before the one-cycle loop.
     - ``timing_rules``
     -
     - passes
   * - 3
     - Log SRAM row blocks the spine. Four 685 um macros in a row are 2.74 mm
       long and cover the spine centre and the inner-edge pins of one
       partition. Nothing crosses a macro north to south below Metal5, so
       about 220 nets and a clock branch would detour by up to 1.5 mm.
     - high
     - Four single macros with gaps of at least 200 um centred on x = 1.24,
       2.16 and 3.08 mm.
     -
     - top placement and global route (no overflow at the gaps, partition
       clock pin latencies within the skew split)
     - passes: no overflow at the gaps from run 010 on (global route of
       runs 017, 019 and 020; run 021 reuses run 020's global route),
       partition clock pins within 0.07 ns of each other at the slow
       corner (run 019, tree stage)
   * - 4
     - Reset of one domain corrupts the log pointers. A core reset during a
       drain sets the write pointer to 0 with six Gray bits changing at once,
       so the host drains 424 old records again and the writer sees the log
       full too early. A host reset alone lets the writer overwrite unread
       records.
     - high
     - A reset of either domain empties the log, ``drain_valid`` stays low
       until both sides are out of reset, and the specification states that
       unread records are lost.
     - ``reset_core``, ``reset_host`` (each reset alone in mid-drain, then
       an access in the first cycle after it ends)
     -
     - passes
   * - 5
     - Log port B timed from the wrong clock in ``mbist``. The Liberty view
       times ``B_DOUT`` only from ``B_CLK``, so a BIST read through
       ``B_BIST_CLK`` on ``core_clk`` is never timed and shows as a
       host-to-core crossing, with about 1.3 ns left after the 6.8 to 7.2 ns
       access.
     - medium
     - The wrapper feeds ``B_CLK`` and ``B_BIST_CLK`` from one clock
       multiplexer (``host_clk`` in ``func``, ``core_clk`` in ``mbist``,
       select held by case analysis), the read data is registered beside each
       macro, and the shadow macros keep ``A_CLK`` on an ungated
       ``core_clk``.
     - ``tap_bist``
     - mbist-mode timing at the slow corner, BIST simulation on the
       final netlist
     - passes: test passes; BIST on the final netlists passes and fails
       on stuck cells (top 020 with partition 018); mbist timing met at
       sign-off from run 020, with the worst port B read into a
       ``b_dout`` register at +0.289 ns (``u_log1.b_dout[15]``, slow
       corner, release run of top 021); run 017 had missed it by -1.180
       ns
   * - 6
     - Entering or leaving ``mbist`` during traffic. The macros forbid any
       access one cycle before and after a BIST enable change. BIST started
       while records wait and the drain runs passes BIST data out as records,
       leaves the log pointers over the March data and leaves shadow valid
       bits set, so the first later read gives a false miscompare and a stop.
     - medium
     - The controller stops the channels, the log writer and the drain with a
       synchronized request and acknowledge, keeps the idle cycles, and on
       exit clears the log and every shadow valid bit.
     - ``tap_bist`` (BIST started through the TAP in mid-traffic with
       records waiting, then traffic resumed with no false fail)
     -
     - passes
   * - 7
     - Five reset synchronizers release on different edges. With
       ``core_rst_n`` synchronized at the top and in each partition, 1 ns of
       arrival difference splits the release across an edge in about one
       reset in eight. The first CFG packet or ACT is lost on one side and a
       later legal read is flagged. RTL simulation cannot show it.
     - medium
     - One synchronizer at the top, then equal register stages to the top's
       logic and every partition, timed as ordinary paths.
     - ``reset_core`` (first command and first CFG packet after reset)
     - reset distribution timing in every mode
     - passes: reset paths met in func and mbist at sign-off (run 021,
       worst recovery +0.641 ns at the slow corner, into
       ``u_merge.g_channel[3].u_buffer``; run 017: +4.31 ns), and held by
       the tester in scan_shift from run 019
   * - 8
     - Configuration writes against reads in flight. When a read at cycle C
       with read DBI on is followed by a CFG packet at C+1 that turns DBI
       off, the read is compared under the new setting and every inverted
       byte miscompares. A packet that changes RL can also reach a partition
       after a read that follows it.
     - medium
     - Each queue entry keeps the DBI enable and DQ mask of its read, and one
       effect cycle (P+4) holds for all four channels.
     - ``config`` (reads at P+3 and P+4 around a change of DBI, mask and
       latency, on channel 0 and on another channel)
     -
     - passes
   * - 9
     - Records lost without a count. Two channels failing in every cycle give
       two records a cycle against one log write, and the partitions cannot
       be stalled. The two-entry buffers overflow in four cycles and about a
       third of the records are lost with no count. The 128-bit word also had
       no room for the channel number and the stamp.
     - medium
     - The partition record has at most 94 bits, the top adds the channel and
       a 32-bit stamp, and each channel has a drop counter.
     - ``log`` (two and four channels failing in every cycle, with the
       drained records and the drop counts adding up to the fails sent)
     -
     - passes
   * - 10
     - Limits looser than intended. A cell limit of twice the estimate with
       the default size ratio of 1.5 lets a partition reach three times its
       estimate. A throughput goal of 29.85 Gb/s passes a channel that loses
       one burst in 1,200.
     - medium
     - Size ratio 1.0, so the ceiling is twice the estimate, and a goal of
       29.87 Gb/s against the full 29.875 Gb/s.
     - ``workload`` (throughput of the lowest channel)
     - size check at sign-off
     - passes: 29.875 Gb/s; size 25,840 and 13,608 logic cells
       (``--only size``)
   * - 11
     - Stop-on-fail edge count. The frame with the last beat is launched at
       edge N-1 and the pattern generator captures ``sof_stop`` one edge
       after its register, so a register loaded at N+7 gives nine cycles.
     - low
     - The latest edge is N+6, and the planned N+5 leaves one edge of margin.
     - ``compare`` (assertion on the edge count for BL16, BL32 and a
       straddling burst, on every channel)
     -
     - passes
   * - 12
     - Masked write marks a burst valid. After ACT of a new row, a masked
       write of one byte sets the single valid bit of its burst while 31
       bytes still hold the data of the old row, so the next read of that
       burst fails falsely.
     - high
     - Only an unmasked WR sets the valid bit. MWR writes its bytes and
       leaves the bit as it was (Interface Description, section 6.1).
     - ``shadow``
     -
     - passes
   * - 13
     - Reset of one domain clears running logic of the other. The core reset
       clearing the read side (read pointer, ``drain_valid``), or the host
       reset clearing the write side (full flag, drop counters),
       asynchronously while the other clock runs can leave those registers
       metastable.
     - high
     - Each side is cleared asynchronously only by its own reset. The other
       domain's reset arrives through a synchronizer as a level held until
       acknowledged and acts as a synchronous clear. ``drain_valid`` falls on
       a ``host_clk`` edge.
     - ``reset_core``, ``reset_host``
     - crossing check at sign-off
     - passes: sign-off crossings check at both levels (top run 021,
       partition run 018 and its rebuilds in runs 020 and 021)
   * - 14
     - Absolute times wrap. A timing table of absolute device-clock times
       wraps in a long run, and an old entry then looks like a future time,
       so a legal command is flagged.
     - high
     - Entries hold the device clocks remaining, reduced by 8 each core cycle
       and stopped at zero. The channel-wide limits are held the same way.
     - ``refresh`` (long run)
     -
     - passes
   * - 15
     - No time left for the ``sof_stop`` output. From the clock port,
       8.569 - 3.4 - 0.258 = 4.911 ns must hold the clock insertion, the
       clock-to-output delay and the output path, while the planned
       insertion is about 4.25 to 4.5 ns after derates.
     - none
     - Does not hold under the budget convention. The output budget counts
       from the mean clock arrival at the registers, so the ``sof_stop``
       register has 4.911 ns from its own clock edge for the clock-to-output
       delay and the output path. An early clock branch would also move a
       port register further from the mean arrival than the specification
       allows (3% of the period or 500 ps). No change.
     -
     - sign-off timing of the output path at the slow corner (setup) and
       the fast corner (hold), with propagated clocks
     - holds: ``sof_stop`` setup +3.306 ns at the slow corner and hold
       +0.406 ns at the fast corner (sign-off, release run of top 021, both
       trees built; run 017: +3.608 and +0.327 ns)
   * - 16
     - Two fail events in one cycle. An illegal command and a miscompare
       that leave the partition in the same cycle would share one record,
       and one of them would be lost without a count.
     - medium
     - The 94-bit record has separate flags and fields for every event kind,
       so one record carries every event of its cycle (Interface
       Description, section 10).
     - ``random``, ``timing_rules``, ``compare``
     -
     - passes
   * - 17
     - Hold on every pattern and frame input. A minimum input delay of 0 ns
       against about 4.5 ns of clock insertion needs about 5 ns of hold delay
       on each of about 2,500 input bits, thousands of delay cells.
     - none
     - Does not hold under the budget convention. The input budgets count
       from the mean clock arrival at the registers, so the insertion
       cancels out and the rising-edge input registers need only a small
       hold repair. A falling-edge register would leave half a period for an
       input delay of 3.9 or 4.3 ns and fail setup. The falling-edge capture
       was dropped.
     -
     - sign-off timing of the input paths at the slow corner (setup) and
       the fast corner (hold), with propagated clocks, at both levels
     - holds: pattern and frame inputs met setup by +1.140 ns at the slow
       corner (``ch2_pat_wdata[4]``) and hold by +0.087 ns at the fast
       corner (``ch1_frm_dbi[18]``) (sign-off, release run of top 021, both
       trees built; run 017: +1.187 and +0.095 ns), and the partition's own
       inputs at its run 018
