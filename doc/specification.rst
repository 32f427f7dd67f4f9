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
made before the RTL. Values shown as *set at the first synthesis*, here and
below, are entered from that run.

.. table:: Levels

   =============== ========= =============== ============================ =========================================
   Level           Instances Cells, estimate Cells, synthesized           SRAMs
   =============== ========= =============== ============================ =========================================
   ``dxe_channel`` 4         17,000 each     *set at the first synthesis* 4 x RM_IHPSG13_1P_512x64_c2_bm_bist each
   ``dxe_top``     1         11,000 own      *set at the first synthesis* 4 x RM_IHPSG13_2P_512x32_c2_bm_bist
   Total                     79,000          *set at the first synthesis* 20
   =============== ========= =============== ============================ =========================================

2.2 Channel Partition
---------------------

The units of the channel partition are listed in the following table. Each
unit is one module in its own file.

.. list-table:: Channel partition units
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Input capture
     - Falling-edge registers at the ``pat_`` and ``frm_`` pins, followed by
       the rising-edge input registers (section 3.1).
   * - Command decoder
     - Registers one command per cycle with its stamp, forms the command time
       in device clocks and selects the burst time of a column command.
   * - Timing model
     - Per-bank timing table for ACT, RD, WR, PRE, REFPB and REFAB, the
       channel-wide limits, the open row of each bank and the refresh
       tracking. Flags every illegal command and predicts the arrival of each
       read (section 3.2).
   * - Shadow
     - Open-row shadow of 8 banks x 64 bursts x 256 bits in four SRAMs, with a
       valid bit for each burst (section 3.3).
   * - Arrival queue
     - ``AQ_DEPTH`` expected bursts of reads in flight (section 3.3).
   * - Compare lane
     - Aligns each expected burst to the captured frames at beat granularity
       and applies BL16 or BL32, the wrapped beat order, read DBI and the DQ
       mask (section 3.4).
   * - Fail record
     - Forms the 94-bit record of each cycle with an event and raises the stop
       request (section 3.6).
   * - Configuration
     - Registers written over the ``cfg_`` bus, and the range check of
       ``t_rl`` and ``t_dqsck`` writes (section 3.5).
   * - BIST collar
     - Drives the BIST ports of the four SRAMs from the ``mbist_`` bus and
       compares their read data locally (section 9.2).

2.3 Top Level
-------------

The units of the top level are listed in the following table.

.. list-table:: Top-level units
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Configuration decoder
     - Captures channel 0's pattern stream with falling-edge registers,
       decodes CFG packets and forwards each write to the selected partitions
       through equal register stages (section 3.5).
   * - Reset distribution
     - One synchronizer for ``core_rst_n`` and equal register stages to the
       top's logic and every partition, and the synchronizer of
       ``host_rst_n`` (section 5.2).
   * - Merge
     - Two-entry buffer per channel, round-robin arbiter, cycle counter, drop
       counters and compared-burst counters (section 3.6).
   * - Fail log
     - 512 records of 128 bits in four two-port SRAMs, written on
       ``core_clk`` and drained on ``host_clk`` with Gray-coded pointers.
   * - Fail map
     - A sticky bit and a saturating 16-bit count for each of the 64 DQ lines.
   * - Stop-on-fail
     - Merges the four ``sof_fail`` bits and drives ``sof_stop`` from a
       register at the west end of the spine (section 3.4).
   * - Memory BIST controller
     - March C- test of all 20 SRAMs, with the quiesce handshake and the
       clearing of the log and the shadow valid bits (section 9.2).
   * - Test access port
     - IEEE 1149.1 TAP with handshakes into the core domain (section 9.3).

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
   ``dxe_clock_gate``    sg13g2_slgcp_1                  clock gate with test enable
   ``dxe_clock_inv``     sg13g2_inv_4                    clock of the falling-edge capture registers
   ``dxe_clock_mux``     sg13g2_mux2_2                   static clock select of log port B
   ``dxe_sync``          two flip-flops per bit          level synchronizer
   ``dxe_reset_sync``    two flip-flops                  reset synchronizer, bypassed in scan
   ===================== =============================== ===============================================

3. Pipelines
============

3.1 Input Capture
-----------------

Every ``pat_`` and ``frm_`` input bit is captured by a falling-edge register
at the partition pin, and then by the rising-edge input register at edge N.
The top's configuration decoder captures its channel 0 inputs in the same way.
With a minimum input delay of 0 ns and about 4.5 ns of clock insertion, a
rising-edge register at the pin would need about 5 ns of hold delay on each of
about 2,500 input bits. The falling-edge register is clocked half a period
earlier, which cuts the hold need to about 0.5 ns and adds no latency
(Interface Description, section 2).

3.2 Command Path and Timing Table
---------------------------------

The command path is given edge by edge in the following table, for a command
sampled at edge C.

.. table:: Command path

   ====== ========= ==================================================================
   Edge   Level     Stage
   ====== ========= ==================================================================
   C      partition input register, command time 8*C + stamp
   C+1    partition decode, burst time, constraint sums, arrival of a read
   C+2    partition timing-table update and legality compare
   C+3    partition state and timing verdict, fail record output registers
   C+4    top       merge register
   C+5    top       ``sof_stop`` register
   ====== ========= ==================================================================

The timing table holds, for each bank and each command type, the number of
device clocks from the start of the current core cycle during which that
command is illegal. Every core cycle each entry is reduced by 8 and stops at
zero. A command with stamp s is illegal when s is less than its entry. Every
command, legal or not, raises each entry that it constrains to the larger of
the entry and s plus the constraint. Since the entries count down instead of
holding absolute times, no entry can wrap in a long run. The largest value is
7 + 16 + 1023 = 1046 device clocks, so an entry has 11 bits.

The channel-wide limits are held in the same form. The four-activate window
keeps the remaining time of the last four ACT commands, and the read-to-write,
write-to-read and column-to-column distances are channel entries. The refresh
tracking counts core cycles since the last REFPB or REFAB of each bank against
``ref_limit``.

The update is a loop of one cycle, because a column command can follow in the
next cycle and must be checked against the entries that the command before it
wrote. The sums of stamp, parameter and burst time are formed at C+1, outside
the loop, so the loop holds only the bank select, the compare, the
keep-the-later choice and the reduction by 8. Each column command adds its own
burst time (8 device clocks for BL16, 16 for BL32) to the constraints that it
writes. The legality verdict is registered after the loop and never feeds it.

3.3 Shadow and Arrival Queue
----------------------------

The shadow holds 8 banks x 64 bursts x 256 bits in four single-port SRAMs.
SRAM q holds the 64-bit quarter q of each burst (beats 4q to 4q+3) at the
address {bank, burst}. A legal WR or MWR writes its burst with the byte mask
expanded to the bit mask of the SRAM, and a legal RD reads its burst. The
shadow is accessed after the legality verdict and in command order, so a read
returns the data of a write sampled one cycle before it. A BL32 command holds
the shadow for two cycles. The timing rules keep the second cycle free,
because a column command in the cycle after a BL32 command is illegal.

Each burst has a valid bit, 512 flip-flops in all. An ACT clears the valid
bits of its bank, and only an unmasked WR sets a valid bit. An MWR writes its
bytes and leaves the valid bit as it was, because the bytes that it does not
write may still hold the data of the row that was open before. A read of a
burst whose valid bit is clear is not compared.

The arrival queue holds ``AQ_DEPTH`` entries. Each entry holds an expected
256-bit burst with its arrival frame, beat offset, BL32 half, wrap start,
address and unknown flag, and the DBI enable and DQ mask in force at its read.
An entry is written when the shadow data returns and is freed when the compare
stage takes the last beat of its burst. At one read per cycle, the number of
entries in use equals the number of cycles that an entry is held, which grows
with the arrival offset A - 16*C of Interface Description, section 6.2.

``AQ_DEPTH`` is a default of ``dxe_channel``, since the top instantiates the
partition without a parameter override. It is set at the first synthesis to
the depth from 3 to 6 whose partition cell count comes nearest 17,000,
provided that this depth covers one BL16 read per cycle at the longest
LPDDR4X-1866 arrival. That arrival has stamp 7, RL 22 device clocks with read
DBI, and tDQSCK of 3.5 ns (7 beats of 0.536 ns), which is an offset of
2*(7 + 22) + 7 = 65 beats. If the nearest depth does not cover it, the
smallest depth that does is taken and the cell estimate is corrected.

The depth and the longest covered offset ``A_MAX`` of Interface Description,
section 8.3, are given in the following table.

.. table:: Arrival queue

   ============ ===============================================================
   Quantity     Value
   ============ ===============================================================
   ``AQ_DEPTH`` *set at the first synthesis* (3 to 6)
   ``A_MAX``    *set at the first synthesis* with ``AQ_DEPTH``, at least 65 beats
   ============ ===============================================================

3.4 Frame Path and Stop-on-Fail Budget
--------------------------------------

``sof_stop`` must reach the pattern generator at most 8 cycles after the last
beat of a failing burst enters. The frame that holds the last beat is launched
by the capture logic at edge N-1 and sampled at the ``frm_`` inputs at edge N.
The pattern generator captures ``sof_stop`` one edge after its output
register, so that register must load at edge N+6 at the latest. The planned
stages are given in the following table, and they leave one edge of margin.

.. table:: Frame path and stop-on-fail budget

   ====== ========= ===================================================================
   Edge   Level     Stage
   ====== ========= ===================================================================
   N-1    outside   capture logic launches the frame with the last beat
   N      partition frame input register, current and previous frame kept
   N+1    partition beat alignment over the previous and current frame, 288 bits
   N+2    partition DBI de-inversion, wrapped order of the expected burst, XOR compare
   N+3    partition mask and reduce, ``fail_`` and ``sof_fail`` output registers
   N+4    top       merge register at the spine centre
   N+5    top       ``sof_stop`` register at the west end of the spine
   N+6    top       latest edge allowed for the ``sof_stop`` register
   N+7    outside   pattern generator captures ``sof_stop`` (limit)
   ====== ========= ===================================================================

The compare takes the expected burst from the queue entry whose last beat lies
in frame N. A burst that starts inside a frame straddles two frames, and the
alignment stage takes its beats from both. The path from the merge register at
the spine centre to the ``sof_stop`` register crosses about 2 mm and is
budgeted with the clock skew of section 7.

3.5 Configuration Path
----------------------

The configuration decoder at the spine centre decodes the CFG packets of
channel 0. A packet sampled at edge P reaches the ``cfg_`` pins of every
selected partition at edge P+3 through an equal number of register stages,
and a partition applies a write sampled at edge E to the commands sampled from
E+1. The effect cycle is therefore P+4 on all four channels (Interface
Description, section 8.1). Each queue entry keeps the DBI enable and the DQ
mask of its read, so a change never applies to a read in flight. The
partition checks a write to ``t_rl`` or ``t_dqsck`` against the covered range
before it applies it.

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
is full, is dropped and counted in the drop counter of its channel. The fail
map is updated from ``fail_dq`` of every miscompare record at the merge
register, before any drop.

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
the top's logic and the ``core_rst_n`` pin of every partition through the
same number of ``core_clk`` register stages, timed as ordinary paths, so all
five release on one edge. The number of stages sets the first accepted command
and CFG packet of Interface Description, section 13.

Each side of the fail log is cleared asynchronously only by its own reset. The
reset of the other domain reaches it through a synchronizer as a level that is
held until the other side acknowledges it, and acts there as a synchronous
clear. A reset of either domain therefore empties the log without a
metastable pointer, and ``drain_valid`` falls on a ``host_clk`` edge. Unread
records are lost, and ``drain_valid`` stays low until both sides are out of
reset.

In scan, ``scan_mode`` bypasses every reset synchronizer, so the resets come
straight from their pins.

5.3 Modes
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
   Cell area, synthesized       from the first synthesis                      *set at the first synthesis*
   Die outline, from synthesis  same derivation                               *set at the first synthesis*
   ============================ ============================================= ============================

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
   Die, synthesized same derivation                                    *set at the first synthesis*
   ================ ================================================== ============================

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

The spine holds the four log SRAMs as single macros along its north side, 20
um below the north row, with their pins facing south toward the logic band. A
continuous row of four macros would be 2.74 mm long and would cover the spine
centre and the inner-edge pins of one north partition, and nothing crosses a
macro north to south below Metal5. The macros are therefore spread with gaps
centred on x = 1.24 and 3.08 mm (the inner-edge pins of ``u_ch0`` and
``u_ch1``) and on x = 2.16 mm (the mouth of the north channel). Gap centres
0.92 mm apart, less one macro width, give gaps of 235 um. After a 20 um
keep-out on each side, a gap leaves 195 um, about 400 tracks on each of Metal2
and Metal4 for the 175 inner-edge nets of a partition and its clock branch.
The two end macros leave 0.437 mm at each end of the spine.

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
partition clock pins, each about 0.92 mm away at the centre of an inner edge,
and the spine logic. The top's tree takes the internal insertion delay of each
partition from its timing view.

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
   ``sof_stop`` register, early branch               at most 3.7 ns        every other flip-flop within
                                                                           0.8 ns of it
   ================================================= ===================== ============================

The early branch is needed because the output budget of ``sof_stop`` counted
from the clock port is 8.569 - 3.4 - 0.258 = 4.911 ns, while the derated
insertion of the other flip-flops is about 4.25 to 4.5 ns. The branch is taken
from the trunk where it passes the west end of the spine. At 3.7 ns, or 3.9 ns
with the late derate, it leaves about 1 ns for the clock-to-output delay and
the output path. The path from the merge register to the ``sof_stop`` register
is budgeted with the full skew, at 8.569 - 0.258 - 0.8 = 7.5 ns before
derates.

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
north edge and three on the south edge. The taps of each edge sit at the west
margin, the channel and the east margin (x of about 0.17, 2.16 and 4.15 mm),
where the TopMetal1 columns start.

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

   ========================= ========================== ============ ===============================
   Top ports                 Chains                     Clock        Length
   ========================= ========================== ============ ===============================
   ``scan_in[7:0]``          ``u_ch0``, chains 0 to 7   ``core_clk`` *set at the first synthesis*
   ``scan_in[15:8]``         ``u_ch1``, chains 0 to 7   ``core_clk`` *set at the first synthesis*
   ``scan_in[23:16]``        ``u_ch2``, chains 0 to 7   ``core_clk`` *set at the first synthesis*
   ``scan_in[31:24]``        ``u_ch3``, chains 0 to 7   ``core_clk`` *set at the first synthesis*
   ``scan_in[37:32]``        top, chains 0 to 5         ``core_clk`` *set at the first synthesis*
   ``scan_in[39:38]``        top, chains 6 and 7        ``host_clk`` *set at the first synthesis*
   ========================= ========================== ============ ===============================

``scan_out`` bits follow the same numbering. The chains of one level and clock
are balanced in length. The falling-edge capture registers sit at the head of
their chains, ahead of every rising-edge register, so that a bit moves one
place per shift cycle. No chain ends on the first stage of a synchronizer. The
TAP is not scanned. Clock gates are sg13g2_slgcp_1 behind ``dxe_clock_gate``,
with the test enable driven by ``scan_en``, so every gated register shifts.

9.2 Memory BIST
---------------

The BIST controller at the top runs a March C- test of all 20 SRAMs in
parallel (Interface Description, section 12). It reaches each partition over
the ``mbist_`` bus, which has a register stage at the partition pins. The
collar in each partition writes the background to all 64 bits, compares the
read data locally and keeps a sticky fail bit for each SRAM. The log SRAMs are
compared at the top.

The test runs only on a quiet engine. On entry the controller stops the
channels (``mbist_hold``), the log writer and the drain through a synchronized
request and acknowledge, and keeps every macro idle for one cycle before and
after its BIST enable changes, as the macro datasheets require. On exit it
clears both log pointers and every shadow valid bit. March C- takes 10
operations per word, 5,120 cycles for 512 words, which with the handshakes and
idle cycles stays below the 6,000 cycles given there.

Memory BIST and the TAP must pass in simulation on the final netlist.

9.3 Test Access Port
--------------------

The TAP follows IEEE 1149.1 with the instructions of Interface Description,
section 11. It has no boundary-scan register. It starts BIST and reads its
result, the fail map and the status counters through request and acknowledge
handshakes into the core domain.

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
   * - Crossings and asynchronous inputs
     - ``set_max_delay`` of at most 8.5 ns
   * - Clock insertion and skew
     - at most 5.1 ns and 0.8 ns to every flip-flop (section 7)
   * - Timing after global placement
     - worst setup slack no worse than -0.43 ns (5% of the period) at the
       slow corner, with scan, clock gates, derates and uncertainty
   * - Stop-on-fail
     - ``sof_stop`` register loaded at edge N+6 at the latest, planned N+5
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
