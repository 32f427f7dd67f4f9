.. ============================================================
.. specification.rst    Vizela-DXE block specification
.. ============================================================

========================
Vizela-DXE Specification
========================

1. Design
=========

Vizela-DXE is a four-channel LPDDR4X expectation and compare engine for the
per-site compare ASIC of a memory-component tester, built in the IHP SG13G2
PDK. It watches the command stream that the pattern generator sends to two
dual-channel LPDDR4X-1866 devices, predicts the data that each read must
return, and compares that data with the frames captured from the devices.
Fails are written to a log that the host drains on its own clock, counted in a
per-DQ fail map, and signalled to the pattern generator as a stop request.

The core clock runs at 116.7 MHz (period 8.569 ns), one eighth of the device
clock. One core cycle holds eight device clocks, sixteen data beats and one
BL16 burst of a x16 channel. Each channel checks one command and one 256-bit
burst with its 32 DBI bits in every cycle, which is the full 29.875 Gb/s of an
LPDDR4X-1866 channel.

The timing model follows the per-bank timing-table method of "Improving
Timing-Related Guarantees for Main Memory in Multicore Critical Embedded
Systems" (Section III). Its parameter set is that of Table III of the same
document without bank groups, with tRFCab, tRFCpb, the per-bank refresh
spacing and the refresh interval added. The parameter values are those of
LPDDR4X in JEDEC JESD209-4.

The ports, registers, data formats and the cycle of every effect at the ports
are given in the Vizela-DXE Interface Description and are not repeated here.
A reference such as "Interface Description, section 6.2" points to that
document.

2. Levels and Units
===================

2.1 Levels
----------

The design has two levels. The channel partition ``dxe_channel`` is hardened
once and placed four times, as ``u_ch0`` to ``u_ch3``. The top level
``dxe_top`` holds the four instances, the logic that the channels share, the
fail log and the test logic. The module names also name the sign-off
configuration and the limits of each level.

The size of each level is given in the following table. The estimates were
made before the RTL, and the other counts are of the committed RTL. The
generic count is the yosys ``stat`` count after ``synth -flatten``, in generic
gates before mapping, with the SRAMs and kit cells as black boxes (at the top,
the partitions too). The ORFS count is the yosys ``stat`` count of the ORFS
synthesis (``ABC_AREA``), mapped to SG13G2 cells, with buffers and SRAMs
included.

.. table:: Levels

   =============== ========= =============== ============== ============== ======
   Level           Instances Cells, estimate Cells, generic Cells, ORFS    SRAMs
   =============== ========= =============== ============== ============== ======
   ``dxe_channel`` 4         17,000 each     23,751 each    28,160 each    4 each
   ``dxe_top``     1         11,000 own      13,800 own     not yet run    4
   Total                     79,000          108,800                       20
   =============== ========= =============== ============== ============== ======

The ORFS synthesis of the partition has 5,495 flip-flops and 473,000 um2 of
standard cells, and its 28,160 cells include about 2,300 buffers. Both counts
of the partition are above the estimate and below the ceiling of 34,000 cells
(section 10). The top has 3,616 flip-flops and 76 clock gates of its own.

2.2 Channel Partition
---------------------

The units of the channel partition and their modules are listed in the
following table.

.. list-table:: Channel partition units
   :header-rows: 1
   :widths: 16 30 54

   * - Unit
     - Modules
     - Function
   * - Command path
     - ``dxe_ch_command_path``
     - Sample stage, decode, verdict and the outputs to the data side
       (section 3.2).
   * - Configuration
     - ``dxe_ch_cmd_config``
     - Registers written over the ``cfg_`` bus, their reset values and the
       range check of ``t_rl`` and ``t_dqsck`` writes (section 3.5).
   * - Timing model
     - ``dxe_ch_cmd_constraint``, ``dxe_ch_cmd_timing_table``,
       ``dxe_ch_cmd_timing_entry``, ``dxe_ch_cmd_age``
     - Constraint value of each entry type with the four-activate window, 40
       per-bank entries and one REFAB entry, precharge gating, check and rule
       selection (section 3.2).
   * - Bank state and refresh
     - ``dxe_ch_cmd_bank_state``, ``dxe_ch_cmd_refresh``
     - Open bank bits and open rows, and the overdue counter of each bank.
   * - Shadow
     - ``dxe_ch_data_shadow``
     - Four SRAM wrappers, byte-mask expansion, the BL32 second-half address,
       512 valid bits and the SRAM read data register, which BIST shares
       (section 3.3).
   * - Arrival queue
     - ``dxe_ch_data_arrival_queue``
     - Read stage, data stage, ``AQ_DEPTH`` entries, frame counter, lane
       scheduling and overflow (section 3.3).
   * - Compare lane
     - ``dxe_ch_data_align``, ``dxe_ch_data_compare``
     - Current and previous frame, beat alignment, wrapped order, DBI
       de-inversion and check, XOR, DQ mask and reduction (section 3.4).
   * - Fail record
     - ``dxe_ch_data_fail_record``
     - Merges every event of a cycle into the output registers (section 3.6).
   * - BIST collar
     - ``dxe_ch_data_bist_collar``
     - Drives the BIST ports of the four SRAMs from the ``mbist_`` bus and
       compares their read data locally (section 9.2).

2.3 Top Level
-------------

The units of the top level and their modules are listed in the following
table.

.. list-table:: Top-level units
   :header-rows: 1
   :widths: 16 30 54

   * - Unit
     - Modules
     - Function
   * - Reset distribution
     - ``dxe_top_reset``
     - Synchronizers of the three resets, and two register stages with one
       flip-flop per destination from the ``core_rst_n`` synchronizer to the
       top's logic and every partition (section 5.2).
   * - Configuration decoder
     - ``dxe_top_cfg_decode``
     - Decodes the CFG packets of channel 0 and forwards each write to the
       selected partitions through equal register stages (section 3.5).
   * - Merge
     - ``dxe_top_merge``, ``dxe_top_merge_buffer``,
       ``dxe_top_compare_count``
     - Two-entry buffer per channel, round-robin arbiter, cycle counter, drop
       counters and compared-burst counters (section 3.6).
   * - Fail log
     - ``dxe_top_log_write``, ``dxe_top_log_read``
     - 512 records of 128 bits in four two-port SRAMs, written on
       ``core_clk`` and drained on ``host_clk`` (section 5.3).
   * - Fail map
     - ``dxe_top_fail_map``, ``dxe_top_fmap_line``
     - A sticky bit and a saturating 16-bit count for each of the 64 DQ lines.
   * - Stop-on-fail
     - ``dxe_top_stop``
     - Merges the four ``sof_fail`` bits and drives ``sof_stop`` from a
       register at the west end of the spine (section 3.4).
   * - Memory BIST controller
     - ``dxe_top_bist``
     - March C- test of all 20 SRAMs, with the quiesce handshake and the
       clearing of the log and the shadow valid bits (section 9.2).
   * - Test access port
     - ``dxe_top_tap``, ``dxe_top_tap_bridge``
     - IEEE 1149.1 TAP and its handshakes into the core domain (section 9.3).

2.4 Wrappers
------------

SRAMs, clock cells and synchronizers are instantiated only through the
wrappers in the following table.

.. table:: Wrappers

   ===================== =============================== ===============================================
   Wrapper               Contains                        Use
   ===================== =============================== ===============================================
   ``dxe_sram_shadow``   RM_IHPSG13_1P_512x64_c2_bm_bist shadow quarter, functional and BIST ports
   ``dxe_sram_log``      RM_IHPSG13_2P_512x32_c2_bm_bist log slice, port B clock mux, read data register
   ``dxe_clock_gate``    sg13g2_slgcp_1                  clock gate, test enable on ``scan_mode``
   ``dxe_clock_inv``     sg13g2_inv_4                    inverted ``tck`` for the ``tdo`` register
   ``dxe_clock_mux``     sg13g2_mux2_2                   static clock select of log port B
   ``dxe_sync``          two flip-flops per bit          level synchronizer
   ``dxe_reset_sync``    two flip-flops                  reset synchronizer, bypassed in scan
   ===================== =============================== ===============================================

3. Pipelines
============

3.1 Input Capture and Port Budgets
----------------------------------

Every ``pat_`` and ``frm_`` input bit is captured by a rising-edge register at
edge N, in the sample stage of its partition. The configuration decoder
captures channel 0's pattern stream at the top in the same way.

The port budgets of Interface Description, section 9, count from the mean
arrival of the clock at the registers of the level (Interface Description,
section 2). The clock insertion delay therefore cancels out of every port
path. A pattern input has 8.569 - 3.9 - 0.258 = 4.411 ns from the pin to its
register, and a frame input 4.011 ns. With the minimum input delay of 0 ns,
the input registers need only a small hold repair at the fast corner. A
falling-edge capture register would leave half a period for the same input
delays and fail setup, and none is used. The only falling-edge register of
the design is the ``tdo`` register of the TAP, since ``tdo`` changes on the
falling edge of ``tck``.

The registers on port paths must be clocked close to the mean arrival
(section 10), so no port register has a clock branch of its own.

3.2 Command Path and Timing Table
---------------------------------

The command path is given edge by edge in the following table, for a command
sampled at edge C.

.. list-table:: Command path
   :header-rows: 1
   :widths: 8 12 80

   * - Edge
     - Level
     - Registered at the edge
   * - C
     - partition
     - Sample stage, command time ``8*C + stamp``.
   * - C+1
     - partition
     - Decoded command, rules 1 and 6, effective burst length, constraint
       values with the four-activate window merged, read arrival, DBI enable
       and DQ mask of a read, refresh counters.
   * - C+2
     - partition
     - Timing table with the command, verdict, bank state, and the outputs to
       the data side (``col_``, ``act_``, ``ill_``, ``overdue_``,
       ``refused_``).
   * - C+3
     - partition
     - Fail record output registers, and ``col_second`` of a BL32 command.
   * - C+4
     - top
     - Merge register.
   * - C+5
     - top
     - ``sof_stop`` register.

The timing table holds, for each bank and each command type, the earliest
legal time of the next command in device clocks from the start of the current
core cycle. It has 40 per-bank entries (8 banks and five command types) and
one REFAB entry. A command with stamp s is illegal when s is less than its
entry. Every command, legal or not, raises each entry that it constrains to
the larger of the entry and its constraint value, which is s plus the
parameter, plus the burst time for a column command. Every core cycle each
entry is reduced by 8 and stops at zero. Since the entries count down instead
of holding absolute times, no entry can wrap in a long run. A constraint value
is at most 7 + 16 + 1023 = 1046 device clocks (11 bits), and the reduced entry
is held at 1023 (10 bits).

The update is a loop of one cycle, because a column command can follow in the
next cycle and must be checked against the entries that the command before it
wrote. At edge C+1 the table holds every command up to C-1. In the cycle that
follows, the loop holds only the compare, the bank select, the keep-the-later
choice and the reduction by 8. The verdict of command C is formed beside the
loop from the same entries and registered at C+2, state rules first, then
timing rules, with the lowest code reported. The constraint add sits in the
sample stage, outside the loop, and the verdict never feeds it. Each column
command adds its own burst time (8 device clocks for BL16, 16 for BL32) to
the constraints that it writes.

The four-activate window keeps the remaining time of the last three
activations (ACT or REFPB), the oldest of which bounds the next activation.
The refresh tracking counts core cycles since the last REFPB or REFAB of each
bank against ``ref_limit``.

3.3 Shadow, Read Path and Arrival Queue
---------------------------------------

The shadow holds 8 banks x 64 bursts x 256 bits in four single-port SRAMs.
SRAM q holds the 64-bit quarter q of each burst (beats 4q to 4q+3) at the
address {bank, burst}. A legal WR or MWR writes its burst with the byte mask
expanded to the bit mask of the SRAM, and a legal RD reads its burst. The
shadow is accessed at C+3, after the verdict and in command order, so a read
returns the data of a write sampled one cycle before it. A BL32 command holds
the shadow for two cycles. The timing rules keep the second cycle free,
because a column command in the cycle after a BL32 command is illegal.

Each burst has a valid bit, 512 flip-flops in all, with one clock gate per
bank. An ACT clears the valid bits of its bank, and only an unmasked WR sets
a valid bit. An MWR writes its bytes and leaves the valid bit as it was,
because the bytes that it does not write may still hold the data of the row
that was open before. A read of a burst whose valid bit is clear is not
compared.

The read path of a legal RD sampled at edge C is given in the following
table.

.. list-table:: Read path
   :header-rows: 1
   :widths: 8 92

   * - Edge
     - Registered at the edge
   * - C+2
     - ``col_`` fields from the command side.
   * - C+3
     - SRAM access sampled by the macros, valid bit looked up, read item
       registered.
   * - C+4
     - SRAM read data, in the register beside the macros (access 6.4 ns at
       the slow corner).
   * - C+5
     - Read item with its expected burst, written to a queue entry unless the
       compare lane has already taken it.

The arrival queue holds ``AQ_DEPTH`` entries, each with one clock gate. An
entry holds an expected 256-bit burst with its arrival frame, beat offset,
BL32 half, wrap start, address and unknown flag, and the DBI enable and DQ
mask in force at its read. A read sampled at edge C whose last beat lies in
the frame sampled at edge N holds an entry from C+5 to N+2. A read with
N = C+3 is taken by the lane before it enters the queue.

The covered arrival range follows from these edges. With the first-beat
offset a = A - 16*C of Interface Description, section 6.2, the last frame is
N = C + floor((a + 15) / 16), and at one read per cycle N-C-3 entries are
busy. The queue covers one BL16 read per cycle while N-C-3 is at most
``AQ_DEPTH``, and the read path needs N to be at least C+3. The covered range
is therefore 33 <= a <= ``A_MAX``, with ``A_MAX = 16*(AQ_DEPTH + 3)`` beats.
Within it the queue never fills at one read per cycle, so the overflow event
cannot occur for an accepted configuration.

The longest LPDDR4X-1866 arrival has stamp 7, RL 22 device clocks with read
DBI and tDQSCK of 3.5 ns (7 beats of 0.536 ns), an offset of
2*(7 + 22) + 7 = 65 beats. It has N = C+5 and keeps two entries busy.

``AQ_DEPTH`` is a default of ``dxe_channel``, since the top instantiates the
partition without a parameter override. It was set at the first synthesis to
the depth from 3 to 6 whose partition count comes nearest 17,000, provided
that the depth covers the 65-beat arrival. The count grows with the depth and
lies above 17,000 at every depth, so the depth is 3, which covers arrivals up
to 96 beats. The range and the generic cell count of the partition (section
2.1) at each allowed depth are given in the following table.

.. table:: Arrival queue depth

   ============ ================= ============================
   ``AQ_DEPTH`` ``A_MAX`` (beats) Partition cells, generic
   ============ ================= ============================
   3 (used)     96                23,751
   4            112               24,669
   5            128               25,744
   6            144               26,610
   ============ ================= ============================

3.4 Frame Path and Stop-on-Fail Budget
--------------------------------------

``sof_stop`` must reach the pattern generator at most 8 cycles after the last
beat of a failing burst enters. The frame that holds the last beat is launched
by the capture logic at edge N-1 and sampled at the ``frm_`` inputs at edge N.
The pattern generator captures ``sof_stop`` one edge after its output
register, so that register must load at edge N+6 at the latest. The stages
are given in the following table, and they leave one edge of margin.

.. list-table:: Frame path and stop-on-fail budget
   :header-rows: 1
   :widths: 8 12 80

   * - Edge
     - Level
     - Stage
   * - N-1
     - outside
     - Capture logic launches the frame with the last beat.
   * - N
     - partition
     - Current and previous frame registers.
   * - N+1
     - partition
     - The lane takes the oldest untaken item if it is due, and registers
       288 aligned bits and the 16 frame-valid bits of the beats.
   * - N+2
     - partition
     - Expected burst from the queue head, or from the data stage when the
       queue is empty, in wrapped order. DBI de-inversion, expected DBI and
       XOR registered, entry freed.
   * - N+3
     - partition
     - Mask and reduction, merge with the command-side events, ``fail_`` and
       ``sof_fail`` output registers.
   * - N+4
     - top
     - Merge register at the spine centre.
   * - N+5
     - top
     - ``sof_stop`` register at the west end of the spine.
   * - N+6
     - top
     - Latest edge allowed for the ``sof_stop`` register.
   * - N+7
     - outside
     - Pattern generator captures ``sof_stop`` (limit).

A burst that starts inside a frame straddles two frames, and the alignment
stage takes its beats from both. The second half of a BL32 read runs one edge
later through every stage. The longest path of the partition is estimated at
about 6 ns, from the queue head through the wrap and the DBI bit count to the
XOR register (N+1 to N+2). The 512-to-1 valid-bit lookup is estimated at
about 4 ns.

3.5 Configuration Path
----------------------

The configuration path is given in the following table, for a CFG packet
sampled on channel 0 at edge P.

.. list-table:: Configuration path
   :header-rows: 1
   :widths: 8 12 80

   * - Edge
     - Level
     - Registered at the edge
   * - P
     - top
     - Decoder input register.
   * - P+1
     - top
     - Decoded write, in the spine register.
   * - P+2
     - top
     - One copy of the write for each partition.
   * - P+3
     - partition
     - ``cfg_`` write sampled (edge E of Interface Description, section 8.3).
   * - P+4
     - partition
     - First command checked with the new value.

The effect cycle P+4 holds on all four channels (Interface Description,
section 8.1). Each queue entry keeps the DBI enable and the DQ mask of its
read, so a change never applies to a read in flight. The partition checks a
write to ``t_rl`` or ``t_dqsck`` against the covered range of section 3.3
before it applies it. CFG packets are ignored while BIST holds the channels.

3.6 Fail Records and Merge
--------------------------

A partition forms at most one record per cycle, of 94 bits. The record has a
flag and fields of its own for each event kind, so one record carries every
event of its cycle (Interface Description, section 10).

The top samples the outputs of the four partitions in the merge register at
edge N+4. Each channel has a buffer of two records, and a round-robin arbiter
writes one record per cycle into the log, with the channel number and the
32-bit cycle stamp added. The partitions cannot be stalled. A record that
finds the buffer of its channel full, or that the arbiter takes while the log
is full, is dropped and counted in the drop counter of its channel. Both can
happen in one cycle, and the counter then rises by 2. Records that arrive
during BIST or while the drain side clears the log are dropped and counted in
the same way. The cycle counter keeps running during BIST.

The fail map is updated from ``fail_dq`` of every miscompare record at the
merge register, before any drop. A CLEAR in the same cycle as a fail-map hit
or a drop takes effect, and the hit or the drop is not counted.

4. Memories
===========

The design uses the 20 SRAMs listed in the following table.

.. table:: SRAMs

   ================ =============================== ============= ================ ==========================================
   Use              Macro                           Count         Size (um)        Clocks
   ================ =============================== ============= ================ ==========================================
   Open-row shadow  RM_IHPSG13_1P_512x64_c2_bm_bist 4 per channel 784.48 x 191.34  ``core_clk``
   Fail log         RM_IHPSG13_2P_512x32_c2_bm_bist 4 at the top  685.49 x 219.77  port A ``core_clk``, port B ``host_clk``
   ================ =============================== ============= ================ ==========================================

Both macros have every signal pin on the bottom edge, on Metal2. Their supply
pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) run upright on Metal4, and they
obstruct Metal1 to Metal4, so only Metal5 passes over them. ``A_DLY`` and
``B_DLY`` are tied to 1, as the macro datasheet requires.

The read access of both macros is about 6.4 to 6.9 ns at the slow corner
before derates. That leaves about 1.1 to 1.6 ns of the core period after the
late derate and the setup uncertainty, so the read data of every macro is
registered beside its pins.

The fail log holds 512 words of 128 bits, one 32-bit slice in each macro.
Port A is written on ``core_clk`` and port B is read on ``host_clk``. The
write and read pointers are Gray-coded, 10 bits wide, and cross through
two-stage synchronizers.

In ``mbist`` both ports of every macro are driven through its BIST pins on
``core_clk``. The Liberty views time the read data only from ``A_CLK`` and
``B_CLK``. The shadow macros therefore keep ``A_CLK`` on an ungated
``core_clk`` in every mode, and each log wrapper feeds ``B_CLK`` and
``B_BIST_CLK`` from one clock multiplexer, which selects ``host_clk`` in
``func`` and ``core_clk`` in ``mbist``. The select is held by case analysis in
each mode, and the log read data register sits on the multiplexed clock.

5. Clocks, Resets and Modes
===========================

5.1 Clocks
----------

The clocks are given in the following table. The SDC clock names equal the
port names.

.. table:: Clocks

   ============ ======================== ================ ==================================
   Clock        Period, func and mbist   Period, scan     Source
   ============ ======================== ================ ==================================
   ``core_clk`` 8.569 ns                 40 ns            tester timing generator, device clock / 8
   ``host_clk`` 20 ns                    40 ns            host, asynchronous to ``core_clk``
   ``tck``      40 ns                    40 ns            test controller, asynchronous to both
   ============ ======================== ================ ==================================

Setup uncertainty is 3% of each period (0.258 ns for ``core_clk`` in
``func``), and hold uncertainty is 50 ps. Derates are 5% early and late on
cells and nets. Every clock-domain crossing and every asynchronous input is
bounded by a ``set_max_delay`` of at most 8.5 ns.

5.2 Resets
----------

Each clock domain has its own reset (``core_rst_n``, ``host_rst_n`` and
``trst_n``), asserted asynchronously and released synchronously. The effect of
each reset alone is given in Interface Description, section 13.

``core_rst_n`` is synchronized once, at the top. The released reset reaches
the top's logic and the ``core_rst_n`` pin of every partition through two
``core_clk`` register stages with one flip-flop per destination, kept from
merging in synthesis and timed as ordinary paths, so all five release on one
edge. The release is given edge by edge in the following table, where R is
the first edge at which ``core_rst_n`` is sampled high.

.. table:: Core reset release

   ====== =============================================================
   Edge   Stage
   ====== =============================================================
   R      first synchronizer stage
   R+1    second synchronizer stage
   R+2    first distribution stage, one flip-flop per destination
   R+3    second distribution stage, all five destinations released
   R+4    first command and CFG packet accepted, cycle counter at 0
   ====== =============================================================

``host_rst_n`` and ``trst_n`` each have a synchronizer on their own clock, and
``core_rst_n`` has a second one on ``tck`` for the flip-flops of the TAP
handshake. In scan, ``scan_mode`` bypasses every reset synchronizer, so the
partitions and the top take the resets straight from their pins.

Each side of the fail log is cleared asynchronously only by its own reset. The
reset of the other domain reaches it as a clear request held until the other
side acknowledges it (section 5.3), and acts there as a synchronous clear, so
no pointer goes metastable. A core reset sets the core-side clear request. The
writer runs from the first record after reset and treats the read pointer as
0 until the handshake ends. Until the request reaches the drain side, up to 3
``host_clk`` cycles after ``core_rst_n`` asserts, a word already offered can
still be transferred. A host reset makes the write side clear its pointer and
drop and count every record until the handshake ends. In both cases unread
records are lost, and ``drain_valid`` stays low until both sides are out of
reset.

5.3 Clock-Domain Crossings
--------------------------

Every signal that crosses between ``core_clk``, ``host_clk`` and ``tck`` is
listed with its scheme in the following table.

.. list-table:: Clock-domain crossings
   :header-rows: 1
   :widths: 30 18 52

   * - Signal
     - From, to
     - Scheme
   * - ``core_rst_n``, ``host_rst_n``, ``trst_n``
     - pin, own clock
     - ``dxe_reset_sync`` on the clock of each domain, and for
       ``core_rst_n`` a second one on ``tck``.
   * - Log write pointer
     - ``core_clk``, ``host_clk``
     - 10-bit Gray code through ``dxe_sync``.
   * - Log read pointer
     - ``host_clk``, ``core_clk``
     - 10-bit Gray code through ``dxe_sync``.
   * - Core-side clear request and host acknowledge
     - ``core_clk``, ``host_clk`` and back
     - Four-phase levels, one ``dxe_sync`` each way.
   * - Host-side clear request and core acknowledge
     - ``host_clk``, ``core_clk`` and back
     - Four-phase levels, one ``dxe_sync`` each way. The request is sent
       inverted, so that the reset value of the synchronizer reads as a
       pending request.
   * - Log words
     - ``core_clk``, ``host_clk``
     - Through the log SRAMs, ordered by the Gray pointers.
   * - TAP snapshot, BIST_RUN and CLEAR requests
     - ``tck``, ``core_clk``
     - Toggles through one 3-bit ``dxe_sync``. The instruction and the
       fail-map line are held data, stable while a toggle crosses.
   * - Snapshot acknowledge and the 128-bit snapshot
     - ``core_clk``, ``tck``
     - Toggle through ``dxe_sync``. The snapshot is held data, loaded when the
       acknowledge toggle matches the request.
   * - ``bist_mode``
     - ``core_clk``, log port B clock
     - Static select of the clock multiplexer, switched while both ports are
       idle.

5.4 Modes
---------

The design is timed in three modes, each with its own SDC, as given in the
following table.

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Setting
   * - ``func``
     - The main mode. ``scan_en``, ``scan_mode`` and the BIST enables are 0 by
       case analysis, and the log port B multiplexer selects ``host_clk``.
   * - ``scan_shift``
     - The tester drives ``core_clk`` and ``host_clk`` at 25 MHz.
       ``scan_en`` and ``scan_mode`` are 1, which blocks the functional port
       paths. No chain mixes clocks.
   * - ``mbist``
     - The BIST controller and the collars run on ``core_clk``. The SRAM BIST
       enables are 1 by case analysis, and the log port B multiplexer selects
       ``core_clk``.

6. Floorplan
============

6.1 Partition
-------------

The partition outline is derived in the following table from the SRAM area
and the cell area at 52% utilization, counting cells and macros over the core.
The cell area is the estimate for 17,000 cells after scan, clock tree, repair
buffers, spare cells and decap.

.. table:: Partition outline

   ============================ ============================================= ============================
   Quantity                     Derivation                                    Value
   ============================ ============================================= ============================
   SRAM area                    4 x 784.48 x 191.34 um                        600,410 um2
   Cell area, estimate          17,000 cells at about 30 um2                  510,000 um2
   Core area                    (600,410 + 510,000) / 0.52                    2.135 mm2
   Core outline, 3:2            width sqrt(1.5 x area), height width / 1.5    1.790 x 1.193 mm
   Die outline, planned         core and a 5 um margin on each side           1.80 x 1.20 mm
   Cell area, ORFS synthesis    before scan, clock tree and repair            473,000 um2
   Die outline, final           routed cell area of run 006 at 51.3%          1.992 x 1.331 mm
   ============================ ============================================= ============================

The cell area of the ORFS synthesis is already 93% of the estimate, which
includes scan, clock tree, repair buffers, spare cells and decap. The final
outline is therefore derived again from the measured cell area. The outline
set from the placed area left the routed partition at 55.9%, so from run 008
the die is 1992.00 x 1330.56 um, set from the routed cell area.

The four shadow SRAMs are stacked in one column along the west edge of the
core, in orientation R0, with a keep-out of 10 um on their west, east and
north sides. Each SRAM has its pins toward a channel of 50 um below it, which
opens east. The column is 4 x (191.34 + 50) = 965 um tall and about 805 um
wide with its keep-outs. The logic fills the region east of the column (about
985 um wide) and the strip of about 215 um above it.

The ``pat_`` and ``frm_`` pins (616) lie on the outer edge, which is the north
edge in R0. The write data and write mask (288 pins) lie above the SRAM
column, and the other command fields and the frame pins (328) above the logic,
at a pitch of about 3 um. The other 175 pins lie on the inner edge (south in
R0), within about 190 um centred on the edge, with ``core_clk`` at the
centre. They alternate between Metal2 and Metal4 to leave room for pin access.

The partition is placed R0 in the north row and MX in the south row, so its
outer edge always faces the die edge and its inner edge the spine.

6.2 Top Level
-------------

The top outline is a 3:2 rectangle. The partitions sit 2x2, ``u_ch0`` at the
northwest, ``u_ch1`` at the northeast, ``u_ch2`` at the southwest and
``u_ch3`` at the southeast. A horizontal spine runs between the two rows from
the west edge to the east edge. The vertical channels between the partitions
of a row hold only routing and repeaters.

With partitions of width Wp and height Hp, a spine of height S, a channel of
width c and edge margins mx (east and west) and my (north and south), the die
is 2Wp + c + 2mx wide and 2Hp + S + 2my high. A 3:2 die with 3:2 partitions
(Wp = 1.5Hp) requires c + 2mx = 1.5S + 3my, so the east and west margins
follow from S, c and my alone. The values are derived in the following
table.

.. table:: Top outline

   ================ ================================================== ============================
   Quantity         Derivation                                         Value
   ================ ================================================== ============================
   Wp x Hp          partition die (section 6.1)                        1.80 x 1.20 mm
   S                log SRAM 0.22 mm, keep-out 0.02 mm, logic band     0.40 mm
                    0.16 mm
   c                channel limit                                      0.04 mm
   my               pin stubs and the edge supply straps               0.04 mm
   mx               (1.5 x 0.40 + 3 x 0.04 - 0.04) / 2                 0.34 mm
   Die              2 x 1.80 + 0.04 + 0.68 by 2 x 1.20 + 0.40 + 0.08   4.32 x 2.88 mm
   Wp x Hp, final   partition die from run 008 (section 6.1)           1.992 x 1.331 mm
   Die, final       1.5 x height by 2 x 1.33056 + 0.40 + 0.08          4.712 x 3.141 mm
   mx, final        (4.712 - 2 x 1.992 - 0.04) / 2                     0.344 mm
   ================ ================================================== ============================

The final die is 4711.68 x 3141.12 um. The flow snaps every origin to the
site and row grid and sets the east column back to the site below, so the
channel between the partitions of a row is 39.84 um. Up to run 017 the east
column was rounded to the nearest site, which made the channel 40.32 um.

The planned positions of the partitions and the log SRAMs are given in the
following table, in die coordinates.

.. table:: Top placement

   ============ =========== ================ ================
   Instance     Orientation x (mm)           y (mm)
   ============ =========== ================ ================
   ``u_ch0``    R0          0.340 to 2.140   1.640 to 2.840
   ``u_ch1``    R0          2.180 to 3.980   1.640 to 2.840
   ``u_ch2``    MX          0.340 to 2.140   0.040 to 1.240
   ``u_ch3``    MX          2.180 to 3.980   0.040 to 1.240
   Log SRAM 0   R0          0.437 to 1.123   1.400 to 1.620
   Log SRAM 1   R0          1.357 to 2.043   1.400 to 1.620
   Log SRAM 2   R0          2.277 to 2.963   1.400 to 1.620
   Log SRAM 3   R0          3.197 to 3.883   1.400 to 1.620
   ============ =========== ================ ================

The positions as built by the floorplan stage after run 017 are given in the
following table, as lower-left and upper-right corners in die coordinates.
Run 017 had ``u_ch1`` and ``u_ch3`` one site further east (x = 2376.00 um)
and ``u_log3`` at x = 3537.12 um.

.. table:: Top placement as built

   ================== =========== ===================== =====================
   Instance           Orientation Lower left, um        Upper right, um
   ================== =========== ===================== =====================
   ``u_ch0``          R0          343.68, 1769.04       2335.68, 3099.60
   ``u_ch1``          R0          2375.52, 1769.04      4367.52, 3099.60
   ``u_ch2``          MX          343.68, 41.58         2335.68, 1372.14
   ``u_ch3``          MX          2375.52, 41.58        4367.52, 1372.14
   ``u_log0.u_macro`` R0          489.12, 1515.78       1174.61, 1735.55
   ``u_log1.u_macro`` R0          1504.80, 1515.78      2190.29, 1735.55
   ``u_log2.u_macro`` R0          2520.96, 1515.78      3206.45, 1735.55
   ``u_log3.u_macro`` R0          3536.64, 1515.78      4222.13, 1735.55
   ================== =========== ===================== =====================

The spine holds the four log SRAMs as single macros along its north side,
with their pins facing south toward the logic band. The plan put them 20 um
below the north row. As built they are placed 30 um below it and then snapped
to the row grid, which leaves 33.49 um. A continuous row of four macros would
be 2.74 mm long and would cover the spine centre and the inner-edge pins of
one north partition, and nothing crosses a macro north to south below Metal5.
The macros are therefore spread with gaps centred on the inner-edge pins of
the west and east partitions and on the mouth of the north channel.

In the plan the gap centres lay at x = 1.24, 2.16 and 3.08 mm, 0.92 mm apart,
which less one macro width gave gaps of 235 um. After a 20 um keep-out on each
side, such a gap left 195 um, about 400 tracks on each of Metal2 and Metal4
for the 175 inner-edge nets of a partition and its clock branch. On the final
partitions the gap centres are half a partition width plus half the 40 um
channel apart (1016 um), which less one macro width (685.49 um) gives gaps of
about 330 um. The gaps as built are given in the following table.

.. table:: Log SRAM gaps as built

   ================ ===================== =========== ===========================
   Gap              Edges, x (um)         Width       Centred on
   ================ ===================== =========== ===========================
   log 0 to log 1   1174.61 to 1504.80    330.19 um   west partitions' pins
                                                      (x = 1339.68 um)
   log 1 to log 2   2190.29 to 2520.96    330.67 um   channel mouth
                                                      (x = 2355.60 um)
   log 2 to log 3   3206.45 to 3536.64    330.19 um   east partitions' pins
                                                      (x = 3371.52 um)
   ================ ===================== =========== ===========================

Rows stop 4.8 um beside each macro, and a gap of 330 um holds about 690
tracks on each of Metal2 and Metal4. The end macros leave 489.12 um at the
west end of the spine and 489.55 um at the east end.

The merge and the configuration decoder sit at the spine centre. Channel 0's
command word is routed from the north edge down the north channel to the
decoder. The ``sof_stop`` stage and the test logic sit at the west end of the
spine, and the drain logic at the east end. The clock trunk and the TopMetal1
supply columns use the east and west margins.

6.3 Routing Layers
------------------

The partition routes signals on Metal1 to Metal5 and uses TopMetal1 for its
grid. The top routes signals on Metal1 to Metal5 and adds TopMetal2 to its
grid. No signal is routed above Metal5 at either level.

7. Clock Distribution
=====================

``core_clk`` enters on the west edge at the southwest corner. A buffered trunk
runs north through the west margin to the west end of the spine, and east
along the spine to its centre. From there a balanced tree reaches the four
partition clock pins at the centres of the inner edges, each about 1.02 mm
east or west of the spine centre as built (0.92 mm in the plan), and the spine
logic. The top's tree takes the internal insertion delay of each partition
from its timing view.

The insertion delay must be at most 5.1 ns and the skew at most 0.8 ns to
every flip-flop, partitions included. The planned split is given in the
following table.

.. table:: Clock insertion and skew

   ================================================= ===================== ============================
   Segment                                           Insertion delay       Skew
   ================================================= ===================== ============================
   clock port to the four partition clock pins       at most 2.5 ns        0.20 ns between the pins
   partition clock pin to its flip-flops             at most 2.0 ns        0.35 ns
   top flip-flops against partition flip-flops                             0.25 ns
   whole block                                       at most 4.5 ns        0.80 ns
   ================================================= ===================== ============================

The ``sof_stop`` register is clocked from the spine tree like every other
register of the top. Its output budget counts from the mean clock arrival
(section 3.1), which leaves 8.569 - 3.4 - 0.258 = 4.911 ns from its own clock
edge for the clock-to-output delay and the route to the west edge. The path
from the merge register at the spine centre to the ``sof_stop`` register
crosses about 2 mm in one cycle.

``host_clk`` also enters at the southwest corner and runs along the spine to
the drain logic and the port B multiplexers of the log macros. ``tck`` enters
on the west edge and stays at the west end of the spine.

8. Power Grid
=============

The supply rails are ``VDD`` and ``VSS``. The SRAM pins ``VDD!`` and
``VDDARRAY!`` connect to ``VDD``, and ``VSS!`` to ``VSS``.

The partition grid has Metal1 rails along the cell rows and upright TopMetal1
straps over the whole partition, which are its supply pins. Metal5 straps
cross the SRAMs' Metal4 supply pins and join TopMetal1.

The top grid has TopMetal2 straps that run east to west over the whole die and
meet the TopMetal1 pins of the partitions. TopMetal1 straps run north to south
in the spine, the channels and the east and west margins. The top's own cells
and the log SRAMs get Metal1 rails and Metal5 straps as in the partition.
Supply enters from the chip grid through three TopMetal2 taps per rail on the
north edge and three on the south edge. The taps of each edge sit in the west
margin, at the channel and in the east margin, where the TopMetal1 columns
start. The margin taps lie midway between the core edge and the partitions,
and the middle tap on the core's centre line, which falls in the channel. As
built they are at x = 186.96, 2355.84 and 4524.48 um (about 0.17, 2.16 and
4.15 mm in the plan). Run 017, with the east partitions one site further east,
had its east taps at x = 4524.72 um.

The static IR-drop limit of 2% per rail applies at 1.25 times the power of the
workload, which is four channels of back-to-back random reads and writes. The
drops of the two levels add, so the limit is shared between them as given in
the following table. Static drop scales with current, so 1.6% at workload
power is 2.0% at 1.25 times that power.

.. table:: IR-drop split

   =================================================== ================ ======================
   Level                                               Workload power   1.25 x workload power
   =================================================== ================ ======================
   ``dxe_channel``, from its TopMetal1 pins             0.6% (7.2 mV)    0.75%
   ``dxe_top``, from the taps to the partition pins     1.0% (12.0 mV)   1.25%
   Sum                                                 1.6% (19.2 mV)   2.0% (24 mV)
   =================================================== ================ ======================

The top takes the larger share because it carries the current of all four
partitions from the die edges to their pins, over up to half the die height.

9. Test
=======

9.1 Scan
--------

Scan flip-flops are inserted in the flow. Each partition has eight chains and
the top has eight, six on ``core_clk`` and two on ``host_clk``. The chains are
connected to the top-level scan ports as given in the following table.

.. table:: Scan chains

   ========================= ========================== ============
   Top ports                 Chains                     Clock
   ========================= ========================== ============
   ``scan_in[7:0]``          ``u_ch0``, chains 0 to 7   ``core_clk``
   ``scan_in[15:8]``         ``u_ch1``, chains 0 to 7   ``core_clk``
   ``scan_in[23:16]``        ``u_ch2``, chains 0 to 7   ``core_clk``
   ``scan_in[31:24]``        ``u_ch3``, chains 0 to 7   ``core_clk``
   ``scan_in[37:32]``        top, chains 0 to 5         ``core_clk``
   ``scan_in[39:38]``        top, chains 6 and 7        ``host_clk``
   ========================= ========================== ============

``scan_out`` bits follow the same numbering, so bits 8K to 8K+7 belong to
partition K. The chains of one level and clock are balanced in length at scan
insertion. No chain ends on the first stage of a synchronizer. The TAP is not
scanned, and with it the ``tdo`` register, the only falling-edge register of
the design. Clock gates are sg13g2_slgcp_1 behind ``dxe_clock_gate``, with the
test enable on ``scan_mode``. ``scan_mode`` is held high through shift and
capture, so every gated register is clocked in scan.

9.2 Memory BIST
---------------

The BIST controller at the top runs a March C- test of all 20 SRAMs in
parallel (Interface Description, section 12). It reaches each partition over
the ``mbist_`` bus, which has a register stage at the top and one at the
partition pins. The collar in each partition writes the background to all 64
bits, compares the read data locally against the expected background on
``mbist_data``, and keeps a sticky fail bit for each SRAM. The log SRAMs are
compared at the top.

The test runs only on a quiet engine. The sequence is given in the following
table, with the core cycles of each step.

.. list-table:: BIST sequence
   :header-rows: 1
   :widths: 6 80 14

   * - Step
     - Action
     - Cycles
   * - 1
     - Hold the channels (``mbist_hold``), which clears every shadow valid
       bit, stop the drain and pulse ``mbist_clear``. Wait for the
       drain-stopped acknowledge and an empty merge.
     - 32 or more
   * - 2
     - Switch ``bist_mode``, which moves log port B to ``core_clk``.
     - 4
   * - 3
     - Raise the SRAM BIST enable.
     - 4
   * - 4
     - March C-, 10 operations per word on 512 words, one per cycle on all
       20 macros at once.
     - 5,120
   * - 5
     - Let the last reads settle and latch the results.
     - 16
   * - 6
     - Drop the SRAM BIST enable.
     - 4
   * - 7
     - Switch ``bist_mode`` back to ``host_clk``.
     - 4
   * - 8
     - Issue the clear of the log write pointer. Eight cycles later, release
       the channels and the drain together and set ``done``.
     - 8
   * - Total
     -
     - 5,192

The idle steps give every macro at least two idle cycles on each side of a
change of its BIST enable or of its port B clock. The log write side drops
records until the drain is released, so the channels are released with it.
Banks that fell overdue during BIST are then reported and logged like any
other record. If ``host_clk`` stops while ``host_rst_n`` is high, BIST waits
in step 1 with ``busy`` set.

Memory BIST and the TAP must pass in simulation on the final netlist.

9.3 Test Access Port
--------------------

The TAP follows IEEE 1149.1 with the instructions of Interface Description,
section 11. It has no boundary-scan register. It starts BIST and reads its
result, the fail map and the status counters through the handshakes of
section 5.3.

The update registers load on the rising ``tck`` edge that leaves Update-IR or
Update-DR. A read snapshot is ready at most 3 ``tck`` cycles after that edge,
and a write acts about 4 core cycles after it. The TAP also behaves as
follows.

- BIST_RUN and CLEAR capture 0, and FMAP_SEL captures the current line.
- A read register captured before its snapshot is ready reads 0.
- ``tdo`` is 0 outside the Shift states.
- Bit 19+j of BIST_STATUS is log macro ``u_logj``, which holds bits
  [32j+31:32j] of the log word.
- The log occupancy in STATUS is the write side's view of the log.

10. Budgets
===========

The budgets that the implementation must meet are collected in the following
table. Timing is judged at the slow corner (1.08 V, 125 C) with 5% OCV, and
hold also at the fast corner.

.. list-table:: Budgets
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Budget
   * - Core clock
     - 8.569 ns, setup uncertainty 0.258 ns, hold uncertainty 50 ps
   * - Pattern stream input delay
     - 0 to 3.9 ns
   * - Captured frame input delay
     - 0 to 4.3 ns
   * - ``sof_stop`` output delay
     - 0 to 3.4 ns
   * - Drain ports
     - input and output delay 0 to 9 ns on ``host_clk``
   * - Other ports
     - 40% of their clock period outside the block
   * - Port budget reference
     - mean clock arrival at the registers of the level, every register on a
       port path within 3% of the period or 500 ps of it (levels with SRAMs)
   * - Crossings and asynchronous inputs
     - ``set_max_delay`` of at most 8.5 ns
   * - Clock insertion and skew
     - at most 5.1 ns and 0.8 ns to every flip-flop (section 7)
   * - Timing after global placement
     - worst setup slack no worse than -0.43 ns (5% of the period) at the
       slow corner, with scan, clock gates, derates and uncertainty
   * - Stop-on-fail
     - ``sof_stop`` register loaded at edge N+6 at the latest, N+5 in the
       design
   * - Throughput
     - one command and one 256-bit burst per cycle per channel, 29.875 Gb/s,
       at least 29.87 Gb/s on the lowest channel of the workload
   * - Synthesized cells
     - at most 34,000 per partition and 22,000 at the top, twice the estimate
   * - Utilization
     - 52% in the partition, cells and macros over the core
   * - Channels between partitions
     - at most 40 um
   * - Static IR drop
     - 0.6% in a partition and 1.0% at the top at workload power, 2.0% in
       all at 1.25 times that power
   * - Spare cells
     - groups of at least 1.5% of the instances, every cell within 150 um of
       a group
   * - Decap
     - at least 3% of the standard-cell area
   * - Final GDS
     - filled within the density windows, with no antenna, DRC or LVS error
