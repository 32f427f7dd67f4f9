.. ============================================================
.. verification.rst    Testbench, reference model and test plan
.. ============================================================

=======================
Vizela-DXE Verification
=======================

1. Testbench
============

The top-level testbench ``dxe_top_tb`` drives ``dxe_top`` (instance ``dut``)
at its ports only and checks it against a reference model written from the
Vizela-DXE Interface Description. The model, ``dxe_model``, has the ports of
``dxe_top`` and sees the same inputs as the design. The bench compares the
design's outputs with what the model allows in every cycle and at the end of
each run. Both are written in SystemVerilog for Verilator (``--binary
--timing``) and use no DPI, no files and no hierarchical access into the
design.

The clocks are generated from ``+period_ns`` for ``core_clk`` (8.569 ns by
default), 20 ns for ``host_clk`` and 40 ns for ``tck``, each starting at its
own phase. At power-up each reset is asserted, released and asserted again,
so that a register whose reset net starts low in a simulation with random
start values still sees the falling edge of its reset. Commands and frames change 1 ns after each rising edge of
``core_clk``, ``drain_ready`` 1 ns after each rising edge of ``host_clk``,
and ``tms`` and ``tdi`` on each falling edge of ``tck``. The outputs are
sampled half a period after the edge that changes them: ``sof_stop`` on the
falling edge of ``core_clk``, ``drain_valid`` and ``drain_data`` on the
falling edge of ``host_clk``, and ``tdo`` on the rising edge of ``tck``.

The frames are built by the bench from the model's expected bursts, as a
device would return them: each returned beat at its arrival position, read
DBI applied when the read had it enabled, and random data for unknown bursts
and empty beat positions. Faults are injected per read as bit flips, DBI bit
flips or a frame with ``frm_valid`` low.

The checks made in every run are given in the following table.

.. table:: Checks

   ================== ==========================================================
   Output             Check
   ================== ==========================================================
   ``sof_stop``       every cycle, against the model's stop edges, and 0 while
                      ``core_rst_n`` is low
   drained words      each word against the next record of its channel: every
                      field, the rule code and the stamp
   ``drain_data``     held while ``drain_valid`` is high and ``drain_ready`` low
   ``drain_valid``    low in host reset, within three ``host_clk`` cycles of a
                      core reset, and while BIST runs
   COMPARED           per channel, equal to the model's count at the end of the
                      run and where a run reads it
   STATUS             drop counters equal to the records lost, occupancy 0 at
                      the end of the run
   ``tdo``            register contents, 0101 at Capture-IR, and 0 outside the
                      Shift states
   ================== ==========================================================

A run prints ``BENCH PASS`` as its last line only when every check passed.
The first miss prints ``BENCH FAIL`` with the run, the edge and the values
seen and expected, and ends the run with ``$error``. A watchdog ends a run
after 5 ms of simulated time.

2. Reference Model
==================

The model holds for each channel the configuration registers, the timing
table with its rule codes, the bank state, the shadow with its valid bits,
the expected bursts in read order and the refresh counts. For each event it
forms the record that the top samples, with the edge of that sample. It is
cycle-accurate where the Interface Description fixes the cycle: the record of
an illegal command (C+4), of a miscompare (N+4, with N the compare edge), of
a refused write (P+6), the stop edge after each of them, the effect edge P+4
of a configuration packet and the first accepted edge R+4 after a core
reset. The cycle counter of the stamps is 0 at R+4.

The model also contains a concrete merge, log, drain, TAP and BIST, so that
it can stand in place of the design. The bench does not take the model's
drain or TAP timing as a reference, since the Interface Description leaves
them free. It checks the drained words against the records of their channel
in order, and the TAP registers against the model's counters while the
channels are idle.

Where the Interface Description leaves the outcome open, the check is made
as given in the following table.

.. table:: Open points and how they are checked

   ================================= ======================================================
   Case                              Check
   ================================= ======================================================
   edge of an overdue record         any edge from k to k+10, where k is the edge at which
                                     the bank has gone ``ref_limit`` cycles without
                                     refresh, and ``sof_stop`` one edge after the drained
                                     stamp
   drops in the merge                in the runs that can drop, a drained word may skip
                                     records of its channel, and the skipped records must
                                     equal the drop counter; elsewhere no record may be
                                     missing
   log capacity when full            the first 512 to 516 records are kept, since words
                                     read ahead by the drain side have left the log
   records at a core reset or BIST   may be drained or lost, but after the third
                                     ``host_clk`` edge of the reset, or once BIST is busy,
                                     no old word may be drained
   ``pat_wmask`` bit order           bit 2j covers DQ[7:0] of beat j and bit 2j+1
                                     DQ[15:8], as for ``frm_dbi``
   ``t_faw`` changed in a window     the window of each ACT ends at its own time plus the
                                     ``t_faw`` in force when it was sampled
   bursts compared at BIST start     the count may exceed the model's by the reads in
                                     flight (at most 8), and the model then takes the
                                     value read
   ================================= ======================================================

3. Runs
=======

A run is selected with ``+test=NAME`` and, for the random run, ``+seed=N``.
The runs are given in the following table, with the rows of the Vizela-DXE
Design Review, section 2, that each answers.

.. list-table:: Runs
   :header-rows: 1
   :widths: 12 44 10 34

   * - Run
     - Covers
     - Review rows
     - Passes when
   * - ``workload``
     - Every bank open on four channels, 192 bursts written per channel, then
       48 blocks of 12 back-to-back random writes and 12 reads (the peak
       workload for power, between the figures ``peak_start_ns`` and
       ``peak_end_ns``), then 1,000 cycles of back-to-back BL16 reads with
       wrapped starts on every channel.
     - 10
     - COMPARED rises by exactly 1,000 on every channel over the read window,
       and ``FIGURE channel_gbps`` (lowest channel, bursts x 256 / (1,000 x
       period)) is 29.875 at 8.569 ns.
   * - ``timing_rules``
     - Every rule of Interface Description section 5.3 broken one device
       clock before its boundary and met at it, on four channels at once,
       with the banks shifted from case to case. BL16 and BL32 on the fly:
       RD16 at 0, RD16 at 8, RD32 at 16, RD16 at 24 (illegal) and at 31
       (illegal) against 32 (legal), with the same for the turnarounds and
       read or write to precharge. Every timing register at a value other
       than its reset value, ``t_faw`` changed inside a window, the rules
       between banks on every bank, state rules 1 to 6 and the lowest code,
       PREA on closed banks and the lowest early bank, both tie rules, a
       constraint shortened to 1,031 clocks, a ``t_faw`` of 200 and a PRE in
       the core cycle after the ACT of its bank, on every bank.
     - 2, 16
     - Each probe gives the rule code intended, in the model and in the
       drained record.
   * - ``compare``
     - BL16 and BL32 reads, wrapped starts C[3:2] = 1 to 3, BL32 with C[4] = 1,
       bursts straddling two frames, read DBI with wrong DBI bits over right
       and wrong data, DQ mask with a fully masked byte, ``frm_valid`` low,
       DBI off, an unwritten burst, and a miscompare sharing a record with an
       illegal command, and a miscompare in each of the eight banks, each
       opened at its own row.
     - 11, 16
     - Every field of every record as injected; ``sof_stop`` low at N+4, high
       at N+5 and low at N+6 for BL16, BL32 and straddling bursts on every
       channel, checked by the bench on its own, and ``mc_row`` equal to
       the row of the bank read.
   * - ``config``
     - A packet and traffic at once, reads at P+3 and P+4 around changes of
       DBI, mask, ``t_rl`` and ``t_dqsck`` on channel 0 with channel 1, 2 or
       3, refused ``t_rl`` writes above and below the covered range, bits
       above the width, unknown addresses, CFG on channel 2, an empty select,
       ``stop_en`` off, fixed burst lengths.
     - 8
     - Old values up to P+3, new ones from P+4, refused records sampled at
       P+6, and no ``sof_stop`` with ``stop_en`` off.
   * - ``queue``
     - Back-to-back reads at stamp 7 with ``t_rl`` 22 and ``t_dqsck`` 7 (65
       beats), BL16 and BL32 at the longest covered arrival (``t_rl`` 41, 96
       beats), one beat beyond each end of the range refused, reads at the
       shortest arrival (33 beats), and ``t_rl`` cut from 40 to 16 in
       mid-stream, so that arrivals overlap.
     - 1
     - Every read compared, no overflow, no record, and at most ``AQ_DEPTH``
       entries busy by the edges of Interface Description section 6.3.
   * - ``log``
     - 600 failing cycles with the drain stopped, then two channels and then
       four channels failing in every cycle (illegal commands and reads with
       no data).
     - 9
     - Occupancy 512 when full, the oldest records kept in order, and on every
       channel the drained records plus the drop counter equal the records
       formed.
   * - ``reset_core``
     - Core reset alone in mid-traffic with a slow drain and again with a
       fast drain, commands during reset, an illegal command at R+3, then at
       R+4 a CFG packet, two ACTs and an illegal command.
     - 4, 7, 13
     - The R+3 command is ignored, the packet and the ACTs take effect,
       ``drain_valid`` is low from the third ``host_clk`` edge to the new
       record, which is the first word drained, and the counters and fail map
       read 0.
   * - ``reset_host``
     - Host reset alone in mid-drain with clean reads running and one record
       formed during the reset, ``drain_ready`` high from the first cycle
       after the release; then a core reset inside a host reset, and a host
       reset inside a core reset.
     - 4, 13
     - No word from before the reset, the record formed during it either
       drained or counted, then new records drained in order.
   * - ``tap_bist``
     - IDCODE after reset, BYPASS, an unlisted code, ``trst_n`` and the TMS
       reset, the length of every data register, scans through Pause-IR and
       Pause-DR and scans that shift nothing; counts of 1 to 4 on every
       one of the 64 fail-map lines, drops, and CLEAR; BIST started through
       the TAP in mid-traffic
       with records waiting and the drain running, ``trst_n`` during BIST, a
       CFG packet during BIST, then reads without precharge and traffic after
       PREA.
     - 5, 6
     - IDCODE 0x1D4E0001, BIST status busy and then 110 (done, pass, no SRAM
       fail) within 6,000 cycles, no word during BIST, log empty after it,
       reads after it not compared, no false fail, and ``t_rcd`` unchanged by
       the ignored packet.
   * - ``shadow``
     - MWR to an unwritten burst, MWR over a full write, a read in the next
       legal cycle after a write, a BL32 write whose second half comes under
       an ACT of another bank, an illegal write after a read, ACT of one bank
       beside another, an ACT in the cycle after a BL32 write to its bank,
       and an illegal ACT to an open bank.
     - 12
     - Reads of bursts not fully written since ACT are not compared, merged
       data compares clean, and injected fails on valid bursts are reported.
   * - ``refresh``
     - REFPB to an open bank and REFAB with a bank open, overdue reports one
       bank at a time and again after a refresh, then a run of 150,000
       device clocks of REFAB, ACT, PRE and REFPB at their earliest times and
       one clock early.
     - 14
     - The rules hold past 2^17 device clocks, each overdue bank is reported
       once per refresh, and bank 7 falls overdue once in the long run.
   * - ``random``
     - 3,000 cycles of random legal and illegal commands on four channels,
       BL16 and BL32, wrapped starts, masked writes, random faults, and CFG
       packets that change the mask, DBI, ``t_ccd``, ``t_wtr`` and ``t_rcd``.
     - 16
     - Every drained record matches the model, in order per channel, and the
       drop counters account for every record not drained.

4. Results
==========

The runs were made with Verilator 5.046 against the RTL of this checkout,
through the sign-off command's bench, coverage and mutant checks of
``dxe_top``, its mutant check of the ``dxe_channel`` partition, and against the model standing in place of the design. The
results are given in the following table.

.. table:: Results

   ==================== =========================================================
   Check                Result
   ==================== =========================================================
   bench                12 of 12 runs pass, 5.5 s of processor time in all
   ``channel_gbps``     29.875 on every channel (goal 29.87)
   coverage             99.6 % of lines and 98.4 % of branches
   mutants, top         27 of 30 caught, and 19 of 20 in control logic
   mutants, partition   29 of 30 caught, and 20 of 20 in control logic
   random seeds         seeds 1 to 30 pass
   other core periods   7.5, 10 and 12.3 ns pass for five runs
   start values         runs from all-one and from random start values pass
   model as design      12 of 12 runs pass
   ==================== =========================================================

The lines not covered are the reset bypass of ``scan_mode``, the default
state of the BIST controller and the saturation of a drop counter, which
needs 65,536 drops.

The surviving mutants that are left are given in the following table, with
the reason that no port check catches them.

.. table:: Surviving mutants

   ================================ =============================================
   Mutant                           Reason
   ================================ =============================================
   BIST address bit 4 held at 0     A March C- test of a fault-free memory passes
                                    with aliased addresses, and the bench cannot
                                    plant a memory fault.
   BIST memory enable of one        BIST still passes with fault-free SRAM
   channel held at 0                models, and the bench cannot plant a memory
                                    fault.
   clear of the sticky BIST fail    The fail bits never set with fault-free SRAM
   bits held inactive               models, so there is nothing to clear.
   arrival queue hold held          It lets the channel compare a burst already
   inactive                         in flight in the first cycle of the BIST
                                    hold, which the open point on bursts compared
                                    at BIST start allows.
   no reset of the acknowledge of   It only delays the acknowledge to the drain
   the host's log clear             side until the core reset ends, and the drain
                                    latency is not specified.
   ================================ =============================================

Gate-level simulation of the runs on the synthesized and the final netlist
has not been run, since neither netlist exists yet. The partition is tested
only where it stands in the top, through its instance ``u_ch0`` to ``u_ch3``.

5. Project Checks
=================

Three short simulations cover what the sign-off command does not judge: a
four-state run in which no control output may be unknown, memory BIST driven
through the test access port, and a scan shift through every chain. Each runs
in Icarus Verilog 13 (``iverilog -g2012``) on the RTL or on netlists, with the
kit's cell models and the behavioural models of both SRAM macros, and ends
with one line giving PASS, FAIL or ERROR. A fault exits with 1. A check that
cannot run (a missing tool, file, report or netlist, a parse failure or a
time-out) exits with 2. Each check has a bad case that it must fail, run by
the make target of the same name with ``-bad`` appended.

5.1 Four-State Simulation
-------------------------

The testbench ``dxe_xprop_tb`` holds every input unknown for 25 ns, then
asserts the three resets, and judges the outputs from three ``tck`` cycles
later. It runs 3,000 core cycles of traffic on all four channels: ACT, BL16
and BL32 writes and masked writes, reads of written, masked-only and
never-written bursts with wrapped starts, PRE, REFPB, a REFAB that breaks
``t_rfcab`` in every fourth round, and CFG packets on channel 0, one of them
refused. Valid frames carry random data, so most compared bursts fail and the
log fills and drops. The core reset is asserted alone in mid-traffic and the
host reset alone later. The TAP reads every read register throughout, with
one ``trst_n`` pulse. The SRAMs start with unknown contents.

The inputs that carry X are given in the following table.

.. table:: Unknown inputs

   ========================= ================================================
   Input                     Unknown while
   ========================= ================================================
   every ``pat_`` field      ``pat_valid`` is low
   ``pat_row``               the command is not ACT
   ``pat_wdata``             the cycle is not a write, the second half of a
                             BL32 write or a CFG packet, and outside the
                             packet fields of a CFG packet
   ``pat_wmask``             the cycle is not an MWR or the second half of a
                             BL32 MWR
   ``frm_data``, ``frm_dbi`` ``frm_valid`` is low
   ``tdi``                   the next rising ``tck`` is not in a Shift state
   ``scan_in``               always
   ========================= ================================================

The outputs are judged as given in the following table. The run fails on any
unknown or floating value, and when an output was never judged.

.. table:: Judged outputs

   =============== =========================================================
   Output          Judged at
   =============== =========================================================
   ``sof_stop``    every rising edge of ``core_clk``
   ``drain_valid`` every rising edge of ``host_clk``
   ``drain_data``  every rising edge of ``host_clk`` with ``drain_valid`` high
   ``tdo``         every rising edge of ``tck`` in Shift-DR or Shift-IR
   =============== =========================================================

The bad case removes the reset of the channel ``control`` register in a copy
of the RTL, and ``sof_stop`` must become unknown.

5.2 Memory BIST Through the TAP
-------------------------------

The testbench ``dxe_bist_tap_tb`` drives only the clocks, the resets and the
TAP pins, and holds the pattern and frame ports idle. Its steps are given in
the following table.

.. table:: BIST steps

   ============================== =============================================
   Step                           Passes when
   ============================== =============================================
   IDCODE after the TMS reset,    0x1D4E0001 both times, 0101 at every
   then selected                  Capture-IR
   BYPASS, 9 bits                 0x0a5 returns as 0x14a
   BIST_RUN, then BIST_STATUS     busy seen, done within 6,000 core cycles plus
   polled                         two polls, pass set and all 20 fail bits clear
   FMAP_SEL and FMAP_READ of the  count and sticky bit 0
   first and last line of each
   channel
   STATUS, after every bank has   occupancy 0, and on each channel the drained
   become overdue                 reports plus the drop counter equal 8
   ============================== =============================================

No refresh command is sent, so every bank becomes overdue 4,100 cycles after
reset. The count runs during BIST and the reports wait for its end, so they
are the only records of the run, and every drained word must be an overdue
refresh report. Of the 32 reports that arrive after BIST, 20 are dropped,
because they reach the merge together.

The bad case replaces the model of the 512x64 macro by one whose read data
bit 37 is stuck at 1 in shadow SRAM 2 of channel 1, and BIST must report a
fail on exactly that macro.

5.3 Scan Shift
--------------

The check writes the netlist from the placed database, holds ``scan_mode``,
``scan_en`` and every reset high, and clocks ``core_clk`` and ``host_clk``
together at 25 MHz. Each chain takes its own pattern of runs of 1 to 20 equal
bits for twice the longest reported chain plus 32 cycles, so that a pattern
of its length plus a margin of 16 comes out whole. The length of a chain is
the shortest delay at which its output repeats its own input with no unknown
bit. The check fails when a chain's pattern is not seen at its own output,
when a length differs from the flow's chain report, when the number of
chains is not 8 (40 at the top), or when the chains do not hold every scan
flip-flop of the netlist.

At the top, each partition is simulated as shift registers of the lengths in
its chain report, because the partition's own netlist is shifted by the
partition run.

The bad case swaps the scan inputs of the 100th and 300th flip-flops of chain
2 before the netlist is written, so chain 2 becomes 200 flip-flops shorter.

5.4 Netlists and Models
-----------------------

The kit's cell models give Q with no delay, so in Icarus a flip-flop behind a
deeper clock buffer chain takes its neighbour's new value. The checks compile
a copy of the models in which every flip-flop and latch output has a delay of
100 ps. Icarus 12 leaves the delayed signals of the models' timing checks
undriven, so its cells never clock, and the checks refuse it. A net that
shares its name with an instance of the same module is renamed in the checks'
copy of a netlist, since Icarus rejects it.

The four-state and BIST checks take netlist files, or a file that lists them,
in place of the RTL (``XPROP_NETLIST`` and ``BIST_TAP_NETLIST`` in make).

5.5 Results
-----------

The results of the runs made so far are given in the following table. The
netlist runs used the placed databases of both levels, before clock tree
synthesis.

.. table:: Project check results

   ==================== ===================================== ========= ========
   Target               Input                                 Result    Time
   ==================== ===================================== ========= ========
   check-xprop          RTL                                   pass      16 s
   check-xprop-bad      RTL, control register without reset   fails     11 s
   check-bist-tap       RTL                                   pass      13 s
   check-bist-tap-bad   RTL, stuck bit                        fails     13 s
   check-scan-shift     placed partition                      pass      41 s
   check-scan-shift-bad placed partition, links swapped       fails     42 s
   check-scan-shift-top placed top, partitions as registers   pass      28 s
   check-xprop          placed top and partition netlists     pass      7.5 min
   check-bist-tap       placed top and partition netlists     pass      7.3 min
   ==================== ===================================== ========= ========

The final netlists have not been simulated yet, and the bad cases were run on
the RTL and the placed partition only.
