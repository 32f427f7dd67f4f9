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

Memory BIST can only fail on an SRAM model that fails. The models
``tests/cases/sram_1p_512x64_stuck_cells.v`` and
``tests/cases/sram_2p_512x32_stuck_cells.v`` behave as the kit's models of
the two macros, and in a run with ``+sram_faults`` they read one stuck cell in
chosen SRAMs during the first two BIST sessions (``tap_bist`` in section 3).
Both sign-off configurations name them as the macros' models, and the
``tap_bist`` run carries ``+sram_faults``. A session opens at a rising edge
of ``A_BIST_EN`` only after at least 64 BIST accesses in the one before, so
that an enable pulse from a random start, cut short by reset, takes no
session; counted at every edge, it made the channel's gate-level run from
seed 1 read the address-0 faults in the wrong SRAMs. The bench cannot plant the fault itself, since the design
check refuses a ``bind`` into the kit's models as reaching inside the design,
and the kit's models are read before the bench's files.

The directed cases of the BIST hold start BIST at a planned edge. The bench
shifts a 1 into BIST_RUN and leaves it in Pause-DR, then passes Update-DR
on a ``tck`` edge that lies at least 1 ns from every core edge, so that the
first edge at which the channels are held (H, section 2) is known in
advance. The other BIST starts are plain TAP writes.

The checks made in every run are given in the following table.

.. table:: Checks

   ================== ==========================================================
   Output             Check
   ================== ==========================================================
   ``sof_stop``       every cycle, against the model's stop edges and the
                      values that a directed case demands, and 0 while
                      ``core_rst_n`` is low
   drained words      each word against the next record of its channel: every
                      field, the rule code and the stamp. Where a directed
                      case names a record for an edge, it must be drained
                      with the fields given, and where the case forbids
                      one, no word of that edge may be drained.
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
a refused write (P+6) and of an overdue report (after edge
S + ``ref_limit`` + 3, with S the edge of the bank's last REFPB or REFAB, or
R+2 after reset), the stop edge after each of them, the effect edge P+4 of a configuration
packet and the first accepted edge R+4 after a core reset. The cycle counter
of the stamps is 0 at R+4. An ACT and a REFPB are both bank activations for
``t_rrd`` (rule 7, except between two REFPBs) and for the four-activate window
(rule 8), and where two rules bind at the same clock the lower code is
reported.

The model holds the channels for memory BIST from edge H, five edges after
the first core edge that follows the Update-DR of BIST_RUN, for the 5,192
cycles of the run. Commands and frames sampled from H to H+5191 are ignored,
the arrival queue is emptied and every shadow burst becomes unknown, while
the timing table, the bank state and the refresh counts are kept. Every event
taken before H gives its record, and overdue reports wait from H-1. From H-1
to H+5190 configuration packets are ignored and every record that reaches the
log write side is dropped and counted.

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
   drops in the merge                in the runs that can drop, a drained word may skip
                                     records of its channel, and the skipped records must
                                     equal the drop counter; elsewhere no record may be
                                     missing
   log capacity when full            the first 512 to 516 records are kept, since words
                                     read ahead by the drain side have left the log
   records at a core reset           may be drained or lost, but after the third
                                     ``host_clk`` edge of the reset no old word may be
                                     drained
   records at BIST                   a record in the log at H-1 may be drained or lost,
                                     since BIST empties the log. A record that reaches the
                                     log write side from H-1 to H+5190 is lost and must be
                                     in the drop counter, and none may be drained while BIST
                                     runs. Where BIST is started by a plain TAP write,
                                     every record waiting at the start may be drained or
                                     lost.
   start of the BIST hold            the RTL's delay of five edges to H is checked
                                     exactly, where the Interface Description allows up
                                     to eight core cycles
   ``pat_wmask`` bit order           bit 2j covers DQ[7:0] of beat j and bit 2j+1
                                     DQ[15:8], as for ``frm_dbi``
   ``t_faw`` changed in a window     the window of each activation (ACT or REFPB) ends at
                                     its own time plus the ``t_faw`` in force when it was
                                     sampled
   bursts compared at BIST start     a burst compared before H counts in COMPARED and the
                                     fail map and gives its record, and one due at H or
                                     later is not compared. At a planned start the count
                                     is checked exactly. Where BIST is started by a plain
                                     TAP write, the count may exceed the model's by the
                                     reads in flight (at most 8), and the model then takes
                                     the value read.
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
       the core cycle after the ACT of its bank, on every bank. REFPB as an
       activation: ACT then REFPB and REFPB then ACT inside ``t_rrd``, a
       REFPB as the fifth activation in ``t_faw``, five REFPBs, an ACT or
       REFPB after an activation of its own bank in the window, and the ties
       of ``t_rrd`` with ``t_faw``, ``t_faw`` with ``t_pbr2pbr`` and ``t_faw``
       with ``t_rfcpb``.
     - 2, 16
     - Each probe gives the rule code intended in the model. The word
       drained for a broken probe carries its rule, bank, stamp and burst,
       and a met probe gives no word.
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
       R+4 a CFG packet, two ACTs and an illegal command. Before the second
       reset COMPARED is read with one instruction scan and two data scans,
       and after it four clean reads a channel are compared.
     - 4, 7, 13
     - The R+3 command is ignored, the packet and the ACTs take effect,
       ``drain_valid`` is low from the third ``host_clk`` edge to the new
       record, which is the first word drained, and the counters and fail map
       read 0. COMPARED then reads 4 on every channel.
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
       Pause-DR and scans that shift nothing. With ``+sram_faults``, two BIST
       runs on the stuck-cell models, first with a cell stuck at 1 at
       address 511 in the SRAMs of fail bits 0x56969, then with a cell stuck
       at 0 at address 0 in the other ten. Counts of 1 to 4 on every one of
       the 64 fail-map lines, then a failing read on one channel at a time
       beside clean reads on the other three, drops, and CLEAR. BIST started
       through the TAP in mid-traffic with records waiting and the drain
       running, ``trst_n`` during BIST, a CFG packet during BIST, then reads
       without precharge and traffic after PREA. Channel 2's banks refreshed
       300 cycles apart, with ``ref_limit`` set so that they fall overdue
       1,500 to 3,600 cycles into a BIST started at a planned edge, and a
       REFAB at the release.
     - 5, 6
     - IDCODE 0x1D4E0001. Each stuck-cell run ends done, without pass, with
       a fail bit for exactly the SRAMs that have a stuck cell. The BIST in
       mid-traffic shows busy and then 110 (done, pass, no SRAM fail) within
       6,000 cycles, so every fail bit set before has cleared. No word during
       BIST, log empty after it, reads after it not compared, no false fail,
       and ``t_rcd`` unchanged by the ignored packet. All eight overdue
       reports are drained, sampled at H+5195 to H+5202 with ``sof_stop``
       after each, and every drop counter reads 0.
   * - ``shadow``
     - MWR to an unwritten burst, MWR over a full write, a read in the next
       legal cycle after a write, a BL32 write whose second half comes under
       an ACT of another bank, an illegal write after a read, ACT of one bank
       beside another, an ACT in the cycle after a BL32 write to its bank,
       and an illegal ACT to an open bank. Then a BIST started at a planned
       edge, with an illegal ACT at H-2 on channel 0 and at H-1 on channel 1,
       and on every channel a failing burst compared at H-1, another due at
       H and an ACT to bank 5 at H.
     - 6, 12
     - Reads of bursts not fully written since ACT are not compared, merged
       data compares clean, and injected fails on valid bursts are reported.
       Around the hold, the records of H-2 and H-1 are formed and dropped
       (drop counters 2, 1, 1 and 1), ``sof_stop`` reads 1, 1 and 0 after
       H+3 to H+5, and COMPARED and the fail map count the burst of H-1
       alone. After the release bank 5 is closed (RD gives rule 3), and on
       channels 0 and 1 bank 3 holds the row of the illegal ACT before the
       hold.
   * - ``refresh``
     - REFPB to an open bank and REFAB with a bank open, overdue reports one
       bank at a time and again after a refresh, then a run of 150,000
       device clocks of REFAB, ACT, PRE and REFPB at their earliest times and
       one clock early. Then on channel 0 a REFAB 70 edges before a BIST
       started at a planned edge, with ``ref_limit`` 62, so that banks 0 to 7
       fall due at H-8 to H-1.
     - 6, 14
     - The rules hold past 2^17 device clocks, each overdue bank is reported
       once per refresh, and bank 7 falls overdue once in the long run. Bank
       6's report, taken at H-2, gives ``sof_stop`` after H+3 and is dropped,
       bank 7's report waits and is drained after the release (sampled at
       H+5195), and the drop counter reads exactly 5.
   * - ``random``
     - 3,000 cycles of random legal and illegal commands on four channels,
       BL16 and BL32, wrapped starts, masked writes, random faults, and CFG
       packets that change the mask, DBI, ``t_ccd``, ``t_wtr`` and ``t_rcd``.
     - 16
     - Every drained record matches the model, in order per channel, and the
       drop counters account for every record not drained.

4. Results
==========

The sign-off command's bench, coverage and mutant checks (``signoff run
--only lock,design,bench,coverage,mutants``) were run with Verilator 5.046 on
commit e32c8bd, for ``dxe_top`` and for the ``dxe_channel`` partition, which is
tested where it stands as ``u_ch0`` to ``u_ch3``. Both configurations name the
stuck-cell SRAM models, and ``tap_bist`` runs with ``+sram_faults``. The rows
of commit efc3289 come from further runs of that commit's bench binary and
were not repeated. The results are given in the following table.

.. table:: Results

   ==================== ============================================== =======
   Check                Result                                         Commit
   ==================== ============================================== =======
   bench, top           12 of 12 runs pass, 3.7 s of simulation        e32c8bd
   bench, partition     12 of 12 runs pass, 5.6 s of simulation        e32c8bd
   ``channel_gbps``     29.875 on every channel (goal 29.87)           e32c8bd
   coverage, top        99.61 % of lines (1,022 of 1,026) and 98.45 %  e32c8bd
                        of branches (509 of 517)
   coverage, partition  100 % of 496 lines and of 237 branches         e32c8bd
   mutants, top         28 of 30 caught, and 20 of 20 in control logic e32c8bd
   mutants, partition   30 of 30 caught, and 20 of 20 in control logic e32c8bd
   random seeds         ``random`` with seeds 1 to 30 passes           efc3289
   other core periods   7.5, 10 and 12.3 ns pass for ``workload``,     efc3289
                        ``compare``, ``config``, ``queue`` and
                        ``random``
   start values         all 12 runs pass from all-one and from random  efc3289
                        start values (``+verilator+rand+reset+1`` and
                        ``+2``)
   stuck-cell check     ``tap_bist`` with ``+sram_faults`` on the       efc3289
                        kit's models fails at the first BIST, as it
                        must
   ==================== ============================================== =======

The lines not covered are the default state of the BIST controller and the
saturation of a drop counter, which needs 65,536 drops. The branches not
covered are those two and the reset bypasses of ``scan_mode``.

On the RTL before commit ba1112a, ``timing_rules``, ``refresh``, ``shadow``
and ``tap_bist`` each fail in their cases of the BIST hold or of REFPB as an
activation, first at a ``sof_stop`` check. ``random`` passes on that RTL as
well, because its stimulus takes legal times from the model.

On the kit's fault-free SRAM models no BIST fail bit ever sets, so two
mutants survive there: the partition's ``u_bist_collar.clear`` and the top's
``u_ch3.u_bist_collar.bist_men``, each stuck at 0. The stuck-cell run of
``tap_bist`` catches both, which is why the configurations name the
stuck-cell models. Control mutant 92, in which the arrival queue of channel 1
takes a burst while the BIST hold is high, is caught by ``shadow``, where a
failing burst due at H must be neither compared nor counted.

The surviving mutants are given in the following table, with the reason that
no port check catches them.

.. table:: Surviving mutants

   ================================ =============================================
   Mutant                           Reason
   ================================ =============================================
   top, ``host_clear_ack`` of the   The register follows the request that the
   log write side without reset     core reset sets, so it is set at the first
                                    ``core_clk`` edge in reset, and the reset
                                    synchronizer keeps the core in reset for at
                                    least two edges. Until then
                                    ``core_clear_req``, which is reset, already
                                    holds the drain side blocked, so no port
                                    changes.
   top, BIST address bit 4 held at  It changes the BIST address only while the
   0 in the wait before the March   controller waits between BIST enable and the
   (``dxe_top_bist``)               first March operation. No SRAM is enabled
                                    then, and the address is set to 0 when the
                                    March starts, so no model, faulty or not,
                                    can show it.
   ================================ =============================================

Both survivors (mutant 2, ``host_clear_ack``, and mutant 16, BIST address
bit 4) were traced on the RTL of run 022. A copy of the bench, not kept in
the repository, placed the unmutated design beside the mutated one and
compared every output at each falling clock edge. All 12 runs at seeds 1 and
2 with each mutant on, and with none, passed, and no output differed. No
stronger test was written, because no port that the specification defines
changes under these mutants. A new run could not have been added in any
case, since the bench already has the 12 runs that the sign-off command
allows.

One case outside the specification shows mutant 2. With ``core_clk``
stopped low through a core reset and a host reset inside it, the register
keeps its old value until the clock restarts, and the drain side finishes
its handshake about two core cycles later. With ``host_clk`` at 20, 30
and 40 ns ``drain_valid`` still rose at the same time as without the
mutant, and at 60 ns it rose one ``host_clk`` cycle later. The
specification sets ``host_clk`` at 20 ns and bounds neither a stopped
``core_clk`` nor the time from a reset to the first ``drain_valid``, so
the bench does not test it.

``reset_core`` leaves three TAP updates before its second reset, so that
the snapshot acknowledge is 1 when the reset comes, and reads COMPARED after
clean reads that follow it. ``tap_bist`` fails one channel at a time beside
clean reads on the other three and reads line 9 of each channel. ``make
check-bench-faults`` applies each of two one-line faults to a copy of the RTL
and bench under ``build/checks/bench_faults``: the TAP bridge's snapshot
acknowledge left out of the core reset
(``tests/cases/bench_snap_ack_no_reset.patch``) and channel 3's fail-map lines
gated by channel 2's miscompare flag
(``tests/cases/bench_fail_map_wrong_channel.patch``). It builds the bench in
Verilator and passes only when the run named for the fault fails, after the
unpatched bench has passed the same runs. It exits with 2 when a patch does
not apply, the bench does not build or a run prints nothing, and CI runs it.
With the faults ``reset_core`` reads COMPARED 0 against the model's 4 and
``tap_bist`` reads line 57 as 4 against 5. The two cases add 0.7 s to the
5.1 s of simulation that the 12 runs take.

The known gaps of the bench are given in the following table.

.. table:: Known gaps

   ============================ =================================================
   Gap                          Consequence
   ============================ =================================================
   records of events taken      The log write side stops at H-1, so these
   just before the BIST hold    records are always dropped at the top. Their
                                contents are checked against the model only.
                                At the ports the checks are the exact
                                ``sof_stop`` edge, the drop counters, COMPARED
                                and the fail map.
   start of the BIST hold       The delay to H was measured on the RTL. A
                                design that met the Interface Description's
                                bound with another delay would fail the planned
                                BIST cases.
   length of BIST               The 5,192 cycles assume that the drain
                                acknowledges within the first 32 cycles. No run
                                starts BIST with the host side in reset.
   refresh count after reset    The model counts from R+2 after a core reset,
                                but no run has a report timed from that start.
   protocol case files          The case files of ``tests/cases`` listed by the
                                Vizela-DXE Command Side Protocol Models are
                                read by no make target and no run of the bench.
   ============================ =================================================

The reference model standing in place of the design and gate-level
simulation (the gatesim check) were not run on commit e32c8bd. The
partition is tested only where it stands in the top, through its instances
``u_ch0`` to ``u_ch3``.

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

Four more checks read the layout of both levels: flat timing across the
hierarchy, the clock arrival at every flip-flop, utilization with spare cells
and decap, and static IR drop at 1.25 times the workload power. They run in
OpenSTA 3.1.0 and OpenROAD 26Q2 with three threads (``scripts/check_*.tcl``),
one session for each level, mode or corner. A session ends its report with the
same PASS, FAIL or ERROR line and exit status. The make target takes a
session's word only when the exit status agrees with it, so a crash or a
report cut short counts as ERROR. ``make checks-layout`` runs all four and
their bad cases.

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

5.5 Flat Timing
---------------

The check links ``dxe_top`` from the top's final netlist and the partition's,
with ``u_ch0`` to ``u_ch3`` as instances of ``dxe_channel``. It reads the
top's SPEF, then the partition's SPEF once for each instance (``read_spef
-path``), and then the SDC of one mode. A session is run for each mode
(``func``, ``scan_shift``, ``mbist``) and each corner (slow, fast), with the
Liberty of that corner that sign-off reads and the clocks propagated: the
flow platform's standard cells (revision 0.1.3) and the kit's SRAM views.
Up to run 020 the session read the kit's own standard-cell Liberty
(revision 0.1.4), whose pin capacitances are larger: on run 020 it timed a
path inside ``u_ch2`` at -0.223 ns that the partition's sign-off times at
+0.064 ns, and the partition's sign-off session reading revision 0.1.4
gave -0.231 ns on that path (record 021, section 3). The top's mode constraints serve unchanged, because they name top
ports and top cells only, and the partition's ports become nets inside the
flat design. Case analysis on ``scan_mode`` reaches the partitions through
their ports. The top does not hold ``mbist_en`` as the partition's own
``func`` constraints do, so the BIST paths inside the partitions are timed in
``func`` too, at the same period.

The SDC counts every port budget from ``at_mean_arrival``, the register
whose clock arrives nearest the mean arrival over the registers. Sign-off
takes that mean at the top, where the partitions are timing views and the
SRAMs are macros, so it counts the top's own flip-flops only (2,999 on
``core_clk``, 445 on ``host_clk`` and 172 on ``tck``). In the flat design the
22,364 flip-flops of the partitions and the SRAM clock pins would count too,
and the reference would move into a partition's clock tree. The session
therefore holds those clock pins at 0 by case analysis while the SDC is read,
and releases them before any path is timed. The reference register and the
mean of each clock are printed as figures. A reference inside a partition,
or a clock without one once the tree is built, stops the session with ERROR.

The effect on the top of run 017 with the partition of run 015 at the fast
corner (``func``) is given in the following table. Sign-off's own reference,
``u_merge.g_channel[3].u_buffer.slot1_word[118]``, lies 0.2 ps from the new
one in sign-off's timing of the top (mean 2.238 ns with its own extraction).

.. table:: Port reference of core_clk, runs 017 and 015, fast corner

   ============= ================================================ ======== =========
   Registers     Reference register                               Mean, ns Hold, ns
   ============= ================================================ ======== =========
   all, flat     ``u_ch1/u_shadow.g_bank[3].bank_valid[55]``      2.273    -0.116
   top only      ``u_fail_map.g_line[3].u_line.count[15]``        2.347    -0.045
   ============= ================================================ ======== =========

The session also scales the capacitance of both SPEF files by the corner's
factor, 1.12 at the slow corner and 0.88 at the fast one, as sign-off scales
its nominal extraction. With the scale the worst fast hold of the same pair
reads -0.036 ns (TNS -0.283 ns), at ``u_ch3/u_align.current_dbi[18]``.

OpenSTA removes no clock reconvergence pessimism between a reference pin
and the capturing register, so a port path carries the late and early
difference of the clock path that the two share (0.118 ns up to
``clkbuf_0_core_clk`` on the worst path, from ``ch3_frm_dbi[18]``). The
external register that the reference stands for has no part of that path,
so the check gives each hold path from an input port the late less the early
arrival at the last pin shared by the reference's and the capturing
register's clock paths, as the timer does between two registers. The credit
is reported with the slack before it. On the same pair at the fast corner the
20 port paths below zero got up to 0.138 ns, and the worst hold left was
-0.019 ns on register paths into ``u_tap_bridge.snapshot``, whose line select
was registered after run 017.

The items of a session are given in the following table.

.. table:: Flat timing items

   =================== ======================================================
   Item                Passes when
   =================== ======================================================
   ``constraints``     every register input and output is constrained and
                       ``check_setup`` finds no missing clock, input or
                       output delay, loop or generated clock fault
   ``setup_slack``     the worst setup slack, recovery included, is 0 or more
   ``hold_slack``      the worst hold slack, removal included, is 0 or more
   =================== ======================================================

The worst endpoint of each path group and the number of register clock pins
that ``check_setup -multiple_clock`` lists are printed as figures. That count
is not judged. It holds the fail log's port B registers and macro pins
(132 pins), whose clock multiplexer select is held by case analysis in every
mode, while their paths were timed on one clock only. The ten worst endpoints and three full paths of
each kind go to ``flat_timing/MODE_CORNER_paths.rpt``.

The session stops with ERROR on any warning while the Liberty, netlists, SPEFs
or SDC are read, and on a net that has loads but no parasitics. Outputs that
drive no net, such as those of spare cells and unused SRAM ports, are left
out. Note that OpenSTA reads an internal SPEF node ``NAME:N`` as a pin of an
instance when a net and an instance are both called ``NAME``, and drops the
node. The partition's flow gives the tie nets of its spare groups and its
SRAM feed nets the names of their driving cells (342 nets in the clock tree
database), so a final SPEF of the partition stops this check until those nets
are renamed.

A driver whose net is extracted in pieces is an error too, except a tie cell
of a spare group. The first final database of run 020 had two such tie nets
(``spare_46_low`` and ``spare_175_low``), each joined only through a cell
pin, and the session counts them as ``partial_tie_nets``, since a tie cell
starts no timed path. Sign-off's parasitics check failed the same two nets,
which the top's last repair stage routes again.

The bad case, ``tests/cases/flat_timing_bad.tcl``, reads no SPEF for
``u_ch2``, and the check must stop on drivers without parasitics.

5.6 Clock Insertion and Skew
----------------------------

From the ``func`` session of each corner, the check takes every flip-flop that
``core_clk`` clocks, in the four partitions and at the top. The SRAMs are not
counted. For each flip-flop it takes the late arrival of its active clock edge
(5% late derate included), less the time of the edge at the port. The check
fails when the latest arrival is above 5.1 ns or the latest less the earliest
is above 0.8 ns. It prints the count, minimum, mean, maximum and spread of
each partition instance, of the top's own flip-flops and of all, the three
latest and earliest pins, and writes every pin's arrival to
``clock_tree/CORNER_pins.txt``. The fail log's 128 port B registers, which run
on ``host_clk`` in ``func`` but which ``all_registers -clock core_clk``
also returns, are counted apart. A flip-flop that no clock
reaches stops the check with ERROR.

The bad case, ``tests/cases/clock_tree_bad.tcl``, sets the skew limit to
0.02 ns, and the check must fail on skew.

5.7 Utilization, Spare Cells and Decap
--------------------------------------

The check reads each level's final database in OpenROAD. Spare cells are
found by their names, ``spare_GROUP_INDEX``, which both levels' flows give
them. Their tie cells (``spare_GROUP_tie``, ``spare_GROUP_tie_INDEX`` and
``spare_GROUP_tie_high``) are
counted as ordinary instances. Decap cells are the kit's ``sg13g2_decap_*``
and fill cells its ``sg13g2_fill_*``. The items are given in the following
table.

.. table:: Utilization, spare and decap items

   ==================== =====================================================
   Item                 Passes when
   ==================== =====================================================
   ``outline``          die width over height is 1.5, within 0.01
   ``utilization``      standard cells (decap in, fill out) and macros over
                        the core are 52%, within 2 points, for
                        ``dxe_channel``; the top has no target and is
                        reported
   ``spare_share``      spare cells are at least 1.5% of the standard-cell
                        instances other than fill and decap
   ``spare_reach``      no standard cell has its centre more than 150 um
                        from the centre of the nearest spare group, which is
                        the mean of its cells' centres
   ``decap_share``      decap area is at least 3% of the standard-cell area
                        without decap and fill
   ==================== =====================================================

The standard-cell utilization outside the macros, the areas and the number of
spare groups are printed as figures. Note that the standard-cell area includes
the spare cells, while the partition's flow sizes its decap against the area
without them.

The bad case, ``tests/cases/physical_bad.tcl``, removes from the partition
every spare group that has a cell within 170 um of the logic cell nearest the
core's centre. The check must fail on ``spare_reach``.

5.8 Static IR Drop
------------------

The check analyses VDD and VSS with OpenROAD's ``analyze_power_grid`` at the
typical corner (1.20 V), the partition first and then the top. Each instance
draws 1.25 times its own power at workload activity, which OpenSTA computes
and ``psm::set_inst_power`` hands to the solver. The partition is fed at its
TopMetal1 supply pins, at one point every 32 um along each pin, where the
top's TopMetal2 straps cross them. The top is fed at the six taps a rail in
``reports/supply_taps.txt``, each of which must lie on a supply pin of the
database. At the top each partition instance draws the total of the
partition's own analysis, since its timing view holds no power. The drop of
each rail is the top's worst plus the partition's worst, and it must not
exceed 2% of 1.20 V (24 mV). The partition's share is printed against its
budget of 0.75% at this power.

The activity is a SAIF record of the peak window of the ``workload`` run
(``peak_start_ns`` to ``peak_end_ns``) on the netlists of both levels.
``scripts/workload_activity`` builds the testbench around them in Verilator,
with cell models that Yosys writes from the typical Liberty, its own model of
the clock gate ``sg13g2_slgcp_1`` and the kit's SRAM models, and refuses a run
that does not end with ``BENCH PASS``. Verilator counts transitions from the
start of the trace, so the run is recorded twice, from time 0 to each end of
the window, and ``scripts/saif_window.py`` keeps the difference. The partition
reads the record under ``dut/u_ch0``, and the top under ``dut``. A record
that is missing, or that annotates fewer pins than nine tenths of the
netlist's nets, stops the check with ERROR. Only in an estimate run
(section 5.9) can ``CHECK_ACTIVITY`` be left empty, and the pattern and frame
inputs then make 0.5 transitions a cycle while the other inputs are held.

The bad case, ``tests/cases/ir_bad.tcl``, lowers the limit to 0.05%, and the
top's session must fail on the VDD drop.

5.9 Inputs
----------

The checks read the final files of both levels by default. The make variables
that name them are given in the following table, and a sign-off run's
``OUT/layout/final.v`` and ``OUT/parasitics/CORNER.spef`` can be named in
their place.

.. table:: Layout check inputs

   ============================== ============================================
   Variable                       Default
   ============================== ============================================
   ``CHECK_CHANNEL_FINAL``        ``build/dxe_channel/6_final.odb``
   ``CHECK_TOP_FINAL``            ``build/dxe_top/6_final.odb``
   ``CHECK_CHANNEL_NETLIST``      ``build/dxe_channel/6_final.v``
   ``CHECK_TOP_NETLIST``          ``build/dxe_top/6_final.v``
   ``CHECK_CHANNEL_SPEF_slow``    ``build/dxe_channel/6_final.spef``, also for
                                  ``_fast`` and ``_typ``
   ``CHECK_TOP_SPEF_slow``        ``build/dxe_top/6_final.spef``, also for
                                  ``_fast`` and ``_typ``
   ``CHECK_SUPPLY_TAPS``          ``build/dxe_top/reports/supply_taps.txt``
   ``CHECK_CHANNEL_VIEW``         ``build/dxe_channel/final_views/dxe_channel_typ.lib``
   ``CHECK_ACTIVITY``             ``build/checks/activity/workload.saif``,
                                  which ``make check-activity`` writes
   ``CHECK_CLOCK_TREE_BUILT``     1; 0 times a database without a tree with
                                  ideal clocks
   ============================== ============================================

With ``CHECK_ESTIMATE=1`` the databases stand in for the final files.
``make check-estimates`` writes a netlist of each and a SPEF whose wires are
estimated from the placement (``estimate_parasitics -placement``), in which
the nets that share a name with an instance are renamed. Every figure of such
a run is an estimate, and the IR check says so on its last line.

5.10 Results
------------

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

No routed database of either level existed when the layout checks were
written, so they were run on copies of the databases of the time: the
partition after placement (``3_place.odb``) and after clock tree synthesis
(``4_cts.odb``), and the top after placement (``placed.odb``, built with
the partition's views from its clock tree database), named to make by
``CHECK_CHANNEL_FINAL`` and ``CHECK_TOP_FINAL``. The timing and IR runs were
estimate runs (``make check-estimates`` and the checks with
``CHECK_ESTIMATE=1``), so every timing and IR figure below rests on wires
estimated from the placement. The top had no clock tree, so the flat timing
took its clocks as ideal (``CHECK_CLOCK_TREE_BUILT=0``), while the clock
check propagated them along its untreed clock net. The results are given in
the following table.

.. table:: Layout check results, estimates

   ===================== ================================ ===================================
   Target                Input                            Result
   ===================== ================================ ===================================
   check-physical        placed partition                 fails: decap 2.93% of cell area
                                                          (3%); utilization 52.3%, spares
                                                          2.76%, reach 137.4 um pass
   check-physical        partition after the tree         fails: utilization 56.2% (52 +- 2),
                                                          decap 2.55%; spares 2.56%, reach
                                                          139.2 um pass
   check-physical        placed top                       passes: spares 1.71%, reach
                                                          124.8 um, decap 3.18%, utilization
                                                          80.6% with no target
   check-physical-bad    partition, ten groups removed    fails on reach (235.2 um)
   check-flat-timing     partition after the tree, placed fails in every session, see below
                         top, ideal clocks
   check-flat-timing-bad ``u_ch2`` without SPEF           stops on 39,802 drivers without
                                                          parasitics
   check-clock-tree      partition after the tree, placed fails: the top's clock net has no
                         top                              tree yet (56.0 ns slow)
   check-clock-tree-bad  skew limit 0.02 ns               fails on skew
   check-ir              partition after the tree, placed passes: VDD 15.2 mV (1.26%), VSS
                         top, workload record             12.9 mV (1.07%), limit 24 mV
   check-ir              placed partition and top,        passes: VDD 9.2 mV, VSS 8.5 mV
                         workload record
   check-ir-bad          limit 0.05%                      fails on the VDD drop
   ===================== ================================ ===================================

The worst slack of each flat session is given in the following table. Every
session found every endpoint constrained.

.. table:: Flat timing, estimates with ideal top clocks

   ================ ========= ========= ======================================
   Session          Setup, ns Hold, ns  Worst setup path
   ================ ========= ========= ======================================
   func slow        -1.798    -0.647    ``scan_en`` into the partitions' scan
                                        flip-flops (SCE), which ``func``
                                        leaves free
   scan_shift slow  -1.669    -0.647    bound of 8.5 ns from ``core_rst_n``
                                        to the partitions' reset pins
   mbist slow       -6.770    -0.647    bound of 8.5 ns into a fail log
                                        macro's ``B_MEN``
   func fast        +1.587    -0.263
   scan_shift fast  +2.582    -0.263
   mbist fast       -3.167    -0.263    as mbist slow
   ================ ========= ========= ======================================

Every hold miss is at the fail log macros' inputs (``A_DIN``, ``B_ADDR``),
which the top repairs after its clock tree. Inside each partition the clock
arrivals spread by 0.326 to 0.340 ns at the slow corner and 0.260 to 0.264 ns
at the fast one, which agrees with the partition's own report after its tree
(0.346 and 0.263 ns).

The workload run passed (``BENCH PASS``) on both sets of netlists. From its
record the partition drew 75.2 mW after its clock tree (51.8 mW after
placement), and the top 306.1 mW with its four partitions, before the factor
of 1.25. The partition's share of the drop after its tree was 7.6 mV on VDD
and 7.1 mV on VSS, within its budget of 0.75% (9 mV). With random pattern and
frame data in place of the record, the placed databases drew 75.2 and
330.8 mW, and the VSS drop of 26.9 mV failed. The partition's share of it
(15.1 mV) lay at its east edge, where the last VSS TopMetal1 strap stands
68 um inside the core (the last VDD strap 31 um). The final files are
checked in section 5.11.

5.11 Results on the Final Data
------------------------------

The checks were run on the final databases, netlists and SPEFs of the
partition of run 013 and the top of run 014, with ``CHECK_BUILD=build/checks_d
CHECK_CHANNEL_BUILD=build/dxe_channel_d CHECK_TOP_BUILD=build/dxe_top_d``.
The results are given in the following table (runs/014_top_port_buffers.rst,
section 5, gives the paths).

.. table:: Project check results, final data of runs 013 and 014

   ===================== ===================================================
   Target                Result
   ===================== ===================================================
   check-physical        fails: partition spare reach 194.3 um at (683,
                         1298); top spare reach 569.6 um at the
                         ``core_clk`` root repeater in the west margin;
                         spares 2.57% and 1.85%, decap 3.31% and 3.14%,
                         partition utilization 52.2% pass
   check-flat-timing     fails: slow setup func -0.550 ns, mbist -0.967 ns;
                         fast hold -0.030 ns (TNS -0.228 ns) in func and
                         scan_shift, -0.028 ns in mbist, into the
                         partitions' command path; scan_shift slow passes
   check-clock-tree      slow fails on skew (0.967 ns, insertion 4.387 ns
                         passes); fast passes (2.228 ns, 0.464 ns)
   check-activity,       passes: VDD 13.99 mV (1.166%), VSS 19.01 mV
   check-ir              (1.584%) at 1.25 times the workload power; the
                         partition's share 4.93 and 9.80 mV (VSS 0.817%, over
                         its 0.75% budget, which the check reports and does
                         not judge)
   check-xprop           passes on both final netlists; the bad case fails
   check-bist-tap        passes on both final netlists (memory BIST with
                         stuck cells through the TAP, records drained)
   ===================== ===================================================

The flat sessions read the SPEFs unscaled, where sign-off scales the
capacitance by 1.12 at the slow corner and 0.88 at the fast one.

On the partition of run 015 (``build/dxe_channel``), ``check_physical.tcl``
passed (spares 2.59%, reach 135.9 um, decap 3.31%, utilization 52.2%), and
``make check-scan-shift`` passed on the placed and the final databases,
all eight chains and 5,515 of 5,515 scan flip-flops. On runs 011 and 013
it had failed chains 0, 1, 3 and 5: sixteen spare flip-flops placed at
floorplan, with their reset tied low, had been stitched into them
(doc/constraints.rst, section 4.5). The checks that need the top's final
data were not run on run 016, whose eco stage had not ended.


On the top of run 017 with the partition of run 015 (``build/dxe_top_final``
and ``build/dxe_channel``), ``make checks`` and ``make -k`` of the layout
checks gave the following (record 017, section 4).

.. table:: Project check results, final data of runs 017 and 015

   ===================== ===================================================
   Target                Result
   ===================== ===================================================
   check-xprop,          pass on both final netlists; their bad cases fail
   check-bist-tap
   check-scan-shift      passes on the final partition (8 of 8 chains,
                         5,515 flip-flops) and, with ``-top``, on the top
                         (40 chains, 25,504 flip-flops); the bad case fails
                         after the fix below
   check-flat-timing     fails: slow setup func -0.237 ns, mbist -1.104 ns,
                         scan_shift -1.990 ns; fast hold -0.116 ns into
                         ``u_ch3/u_align.current_dbi[18]`` from its input
                         port
   check-clock-tree      slow fails on skew (0.872 ns, insertion 4.982 ns
                         passes); fast passes (2.656 ns, 0.373 ns)
   check-physical        partition passes; top fails on spare reach
                         (311.3 um at (333, 338)); spares 1.88%, decap 3.12%
   check-ir              fails on VSS (2.142%); VDD 1.114%
   check-drc-macros      passes: 16,384 off-grid markers, each inside a kit
                         SRAM; its bad case fails (removed after run 019,
                         section 5.12)
   ===================== ===================================================

The bad case of the scan shift check, ``tests/cases/scan_links_swapped.tcl``,
followed the first buffer on a flip-flop's output. On the routed partition
chain 2's 128th flip-flop also drives a fanout buffer, so the case stopped
there and could not be built (the check's ERROR). It now searches every
buffer branch, and the check fails it on the placed and the routed
partition.

5.12 DRC Markers Inside the Kit's SRAMs
---------------------------------------

Up to run 017 the top's DRC read the kit's 512x64 SRAMs inside the
partitions as drawn layout, and ``scripts/check_drc_macros`` stood in for
their ``metal1_pin_Offgrid`` markers. Sign-off takes a hardened block as a
black box once an earlier run in which its DRC and LVS passed on the same
GDS is found. The partition's whole run passed on its final GDS (run 018),
and the top's DRC of run 019's layout reads the partitions as black boxes
with no such marker, so the check, its bad case and the pending row were
removed.

5.13 Results on Release 1.0
---------------------------

``make signoff`` in a clean checkout of commit 3d7a9c0 ran every check of
this section on the final databases and netlists of partition run 018
(rebuilt unchanged in runs 020 and 021) and top run 021. Every check
passed and every bad case failed as it must: flat timing setup +0.066 ns
at the slow corner and hold +0.030 ns at the fast one, clock insertion
4.768 ns and skew 0.747 ns, top spares 5.83% with a reach of 127.6 um,
static IR VDD 1.306% and VSS 1.470% at 1.25 times the workload power, the
scan shift through all 40 chains (25,522 flip-flops), and memory BIST and
the TAP on both final netlists with the stuck-cell runs (record 021,
section 6). The check of nets extracted in pieces
(``flow/common/spef_pieces.py``, run by the top's ``eco_final`` stage)
fails its bad case ``tests/cases/spef_split_net.spef`` in ``make
check-spef-pieces-bad``, which CI runs.

5.14 Results on Release 1.1
---------------------------

The checks of this section ran twice on partition run 018 and top run
022: once on the cached build and once on a rebuild from an empty build
folder (record 022, sections 6 and 7). Both printed the same lines.
Every check passed and every bad case failed as it must, with the
figures of section 5.13 except clock insertion and skew to every
flip-flop (4.766 ns and 0.744 ns at the slow corner) and the top's
instance count (1,556 spares of 26,688 instances, 5.83%).

5.15 Results on Run 023
-----------------------

The checks of this section ran on partition run 023 and top run 023, the
layouts of the RTL of commit ba1112a timed with the kit's Liberty 0.1.4.
Two checks miss their targets, and every bad case failed as it must. The
results are given in the following table.

.. table:: Own checks on run 023

   =============================== ======================================= ========
   Check                           Figure                                  Result
   =============================== ======================================= ========
   four-state simulation           both final netlists                     pass
   memory BIST through the TAP     RTL and both final netlists             pass
   scan shift, partition           8 chains, 5,523 of 5,523 flip-flops     pass
   scan shift, top                 25,553 of 25,553 flip-flops             pass
   flat timing, slow               setup +0.002 ns (func, mbist), +0.341   pass
                                   ns (scan_shift), hold +0.220 ns
   flat timing, fast               setup +2.440 ns, hold +0.035 ns         pass
   clock insertion, skew, slow     5.159 ns and 1.046 ns, against 5.1 and  fail
                                   0.8 ns
   clock insertion, skew, fast     2.500 ns and 0.511 ns                   pass
   physical, partition             spares 2.56%, reach 371.3 um against    fail
                                   150 um, decap 3.30%, utilization 52.4%
   physical, top                   spares 5.68% (1,564 of 27,519), reach   pass
                                   141.3 um, decap 3.02%
   static IR at 1.25 x workload    VDD 1.204%, VSS 1.504% (both levels)    pass
   BIST and TAP, netlist runs      pass; three stuck-cell cases fail on    pass
                                   exactly their SRAMs
   =============================== ======================================= ========

The clock misses have two causes. Inside each partition the registers
spread over 0.574 ns at the slow corner (0.554 ns after the partition's
tree, against 0.312 ns in run 018), and the top's gated fail-map lines
take their clock last, at 5.159 ns (``u_fail_map.g_line[49]``), while the
top's tree stage read a spread of 0.336 ns with the partitions. The
partition's farthest cell from a spare group is a hold cell with its
diode at (506, 1283) um, near the partition's upper edge, which the
repair of run 023 put where no spare group reaches. Neither was repaired
in this run; each needs a new partition layout.

5.16 Results on Run 024
-----------------------

The checks of this section ran on partition run 024 and top run 024, the
layouts of the same RTL with the new partition clock tree and spare
groups and the top's new repair stages. Every check passed, and every bad
case failed as it must. The results are given in the following table.

.. table:: Own checks on run 024

   =============================== ======================================= ========
   Check                           Figure                                  Result
   =============================== ======================================= ========
   four-state simulation           both final netlists                     pass
   memory BIST through the TAP     RTL and both final netlists             pass
   scan shift, partition           8 chains, 5,529 of 5,529 flip-flops     pass
   scan shift, top                 25,577 of 25,577 flip-flops             pass
   flat timing, slow               setup +0.049 ns (func, mbist), +0.444   pass
                                   ns (scan_shift), hold +0.209 ns
   flat timing, fast               setup +2.547 ns, hold +0.049 ns         pass
   clock insertion, skew, slow     5.022 ns and 0.694 ns, against 5.1 and  pass
                                   0.8 ns
   clock insertion, skew, fast     2.324 ns and 0.297 ns                   pass
   physical, partition             spares 2.60%, reach 139.2 um, decap     pass
                                   3.30%, utilization 52.7%
   physical, top                   spares 5.62% (1,544 of 27,454), reach   pass
                                   127.1 um, decap 3.01%
   static IR at 1.25 x workload    VDD 1.264%, VSS 1.461% (both levels)    pass
   BIST and TAP, netlist runs      pass; three stuck-cell cases fail on    pass
                                   exactly their SRAMs
   =============================== ======================================= ========

The latest flip-flop takes its clock at 5.022 ns
(``u_fail_map.g_line[13]``) and the earliest at 4.328 ns, a read data
register of ``u_ch0``'s shadow SRAM. Inside each partition the registers
spread over 0.468 ns. The partition's farthest cell from a spare group is
139.2 um away, at (1832, 1015) um.

5.17 Kit Rules and Strict Antennas
----------------------------------

The top's sign-off runs the kit's main DRC deck without the extra deck
(``sg13g2_maximal.drc``), and on a die of this size it reports neither the
filler rules nor the recommended rules. Two checks run these rules on the
final GDS of each level, with fill and the partitions and SRAMs merged in
(``CHECK_CHANNEL_GDS``, ``CHECK_TOP_GDS``), at four threads each. They end
with the same PASS, FAIL or ERROR line as the other checks, and run in
``make signoff`` beside the top's sign-off.

``make check-kit-rules`` makes three runs at each level, given in the
following table. The decks are read from ``$PDK_ROOT``, and the copies that
a run needs are written to its folder under ``build/checks/kit_rules``.

.. table:: Kit rule runs

   ========= ================================================== ==============
   Run       Deck and switches                                  Area
   ========= ================================================== ==============
   filler    copy of ``sg13g2_maximal.drc`` holding its head,   whole die
             the 30 filler rules (``AFil``, ``GFil``,
             ``M1Fil`` to ``M5Fil``, ``TM1Fil``, ``TM2Fil``)
             and the layers that they use; flat
   main      ``ihp-sg13g2.drc``, tables ``activfiller``,        whole die
             ``gatpolyfiller``, ``metalnfiller``,
             ``topmetal1filler``, ``topmetal2filler``,
             ``topmetal2``, ``npnsubstratetie``, ``pad``,
             ``mim``; ``no_recommended=false``,
             ``precheck_drc=false``, the other groups off;
             deep, in the deck's own 500 um tiles over 1 mm2
   windows   ``sg13g2_maximal.drc`` with ``fillerRules=false``, windows
             recommended rules on; deep, one thread a clip,
             four clips at a time
   ========= ================================================== ==============

The rest of the extra deck took over two hours on the whole top, so it runs
on windows of 100 um where top-level fill and wiring meet the partitions
and SRAMs: the die's corners, edge centres and centre, and the corners and
edge centres of every instance in the top cell that is larger than 50 um
each way. Each window is cut from the GDS (``Layout.clip``) with 25 um of
layout round it, more than the 20 um reach of ``LU.a``, and touching clips
are merged up to 0.056 mm2. The cut edges break width, area and enclosure
rules, so a marker counts only when its centre lies inside a window, and the
markers left out are counted in the report. The result file lists the
windows.

The kit's ``TM2.bR`` is the separation of TopMetal2 from its own parts wider
than 5 um, and finds no pair of lines that are both wider than 5 um. The main
run therefore includes a copy of the TopMetal2 table in which the space of
those wide parts among themselves is added to the rule. Every other table is
included from the kit unchanged.

The check fails on any marker and lists each rule with its count and its
first five places. A marker inside a cell that is placed more than once is
counted at every placement and shown at its first. A run that exits with an
error, runs past 120 minutes, ends without the deck's closing line, leaves a
report that cannot be read, or does not declare the rules expected of it
(among them ``M1Fil.a1``, ``M2Fil.c``, ``TM2.bR`` and ``LU.a``) stops the
check with ERROR.

``make check-antenna-strict`` runs a copy of the kit's ``antenna.drc``. The
kit's deck gives each net one diode flag, so a diode or driver that only a
higher metal joins protects the lower metals too. The copy, written with
``sed`` at run time, counts a layer's area only while no diode of more than
0.16 um2 is on the net up to that layer. It runs deep at each level. The
report gives every gate over a cumulative ratio of 200 with the ratio of each
layer, and the check groups the gates of a net by those ratios. A ratio up
to 220 may stand against the deck's limit of 200, so a net above 220 fails
and one from 200 to 220 is listed as a note. Any marker of
``Ant.a``, ``Ant.c``, ``Ant.d``, ``Ant.g``, ``Ant.h`` or ``Ant.i`` fails. The
net is named from the level's database by the instance that holds the gate,
that instance's nearest input pin and its net, and a gate inside a partition
is looked up again in the partition's database. The nearest pin is a guide,
not an extraction. A deck that does not reach ``Ant.i``, or a report that
cannot be read, stops the check with ERROR.

The bad cases are generated at run time by Python scripts with the
``klayout`` module, which write small GDS files under ``build/``, and are
given in the following table.

.. table:: Kit rule and antenna bad cases

   ============================ ========================================== ======================
   Target                       Layout                                     Must fail on exactly
   ============================ ========================================== ======================
   ``check-kit-rules-bad``      Metal1 filler 0.8 um wide; Metal2 filler   ``M1Fil.a1``,
                                0.3 um from Metal2; two TopMetal2 lines    ``M2Fil.c``,
                                10 um wide, 2 um apart over 100 um; a      ``TM2.bR``, ``M3.d``
                                Metal3 island of 0.09 um2
                                (``tests/cases/kit_rules_bad.py``)
   ``check-antenna-strict-bad`` three ``sg13g2_inv_1`` from the kit's      the first two nets;
                                cell GDS, inputs on Metal2 wires of ratio  the third is a note
                                410 without a diode, 410 with an
                                ``sg13g2_antennanp`` joined only through
                                Metal3, and 210
                                (``tests/cases/antenna_strict_bad.py``)
   ============================ ========================================== ======================

The kit's own antenna deck passes the second net of the antenna case.

The top's antenna stage (``flow/dxe_top/antenna.tcl``) places its diodes
from a reading of the routed database that follows the strict copy layer
by layer (``flow/dxe_top/antenna_layers.py``, doc/constraints_top.rst).
``make check-antenna-layers-bad`` builds a routed database of four rows
(``tests/cases/antenna_layers_case.py``): in each, an ``sg13g2_inv_1``
drives another over 500 um of Metal2, a ratio of 413.6 on the gate; in
``row_plain`` the driver joins the wire only through Metal3, in
``row_joined`` on Metal2, and ``row_late`` and ``row_early`` add a diode
beside the gate that joins through Metal3 or on Metal2. The check reads
the database at the stage's flag of 175 and passes only when exactly the
gates of ``row_plain`` and ``row_late`` are flagged, each at 400 to 430
(it reads 414.3 on both). With the reading changed to count any diffusion
on the net for every layer, as the kit's deck does, it flagged no gate and
the check failed; the unchanged reading passes. On run 028's route
database the reading gave the five failing gates within 4 of the strict
deck's ratios on its GDS (record 029, section 3).

The times measured on the partition's final GDS from the current flow
(1992.00 x 1330.56 um) are given in the following table, with the top (4711.68 x
3141.12 um) estimated from them by area, 5.58 times, and the windows by
their number. A test layout of the top, made of the partition's GDS at the
four places of the top's placed database and the four log SRAMs, without
the top's own wiring and fill, was measured too. The machine was shared
with a top route at twelve threads.

.. table:: Run times at four threads, minutes

   =================== =========== ============== ===========
   Run                 Partition   Top, estimate  Test layout
   =================== =========== ============== ===========
   kit rules, filler   0.5         2.8            1.4
   kit rules, main     3.2         17.9           9.1
   kit rules, windows  13.8        24.6           21.5
   kit rules, in all   17.5        45             32.0
   strict antennas     14.9        83             15.2
   =================== =========== ============== ===========

The partition had 41 windows in 18 clips (0.53 mm2), and the test layout 73
in 49 clips (1.29 mm2). The antenna deck reads the four partitions as one
cell, so its time on the top follows the top's own nets more than its area,
and the estimate by area is an upper bound. The kit rules held 2.6 GB at
most on the partition and 4.4 GB on the test layout.

On the partition's GDS the kit rules found no marker: none of the 30 filler
rules over the die, none of the main deck's 39 rules, and none inside the 41
windows (10,332 markers at the clips' cut edges were left out). The strict
antenna deck found one net over 200 and none over 220: 200.3 at Metal3, on
two gates of ``u_compare.diff_lines[99]$_DFF_P_``, whose nearest input pin
``SCD`` is on net ``col_wmask[15]``, so it is a note. Both checks passed.
The top's final GDS of run 028 was not written in the session of the run. On
a GDS made from the top's route stage database (record 028, section 5) the
kit rules found no marker in 51 minutes (73 windows), and the strict antenna
deck failed 5 nets of the top's own wiring, the largest at 622.1, in 41.9
minutes.
