================================
Vizela-DXE Interface Description
================================

1. Overview
===========

Vizela-DXE checks the traffic of four LPDDR4X channels. For each channel it
receives the command stream that the pattern generator sends to the device,
predicts the data that each read must return, and compares it with the data
captured from the device. Fails are written to a log that the host drains on
its own clock, counted in a per-DQ fail map, and signalled on ``sof_stop``.

The block is built as one top level, ``dxe_top``, holding four instances of
the channel partition ``dxe_channel`` (``u_ch0`` to ``u_ch3``). This document
gives every port and register of both levels, the cycle at which each input
is sampled and each output changes, and the outcome wherever two requests
meet on one address or resource.

All times in the command stream are in device clocks. One core clock cycle
(``core_clk``, 116.7 MHz, 8.569 ns) holds exactly eight device clocks and
sixteen data beats.

2. Clocks and Cycle Numbering
=============================

The block has three clocks, asynchronous to each other.

.. table:: Clocks

   ========== ======== =========================================
   Clock      Period   Use
   ========== ======== =========================================
   core_clk   8.569 ns commands, frames, compare, log write, BIST
   host_clk   20 ns    fail log drain
   tck        40 ns    test access port
   ========== ======== =========================================

Core edges are numbered by the order of the rising edges of ``core_clk``. An
input "sampled at edge N" is captured by a rising-edge register at edge N and
must meet the input budget of section 9 against that edge. The budgets count
from the mean arrival of the clock at the block's registers, so the clock
insertion delay inside the block does not enter them. A testbench changes the
inputs right after a rising edge.

The command sampled at edge C has the time ``8*C + stamp`` device clocks,
where ``stamp`` is ``pat_stamp`` (0 to 7). The frame sampled at edge F holds
the sixteen beats of device clocks ``8*F`` to ``8*F+7`` on the same time base.

3. Top-Level Ports
==================

The top-level ports are listed in the following table. ``chK_`` stands for
``ch0_`` to ``ch3_``, one set for each channel.

.. table:: dxe_top ports

   ===================== ===== ===== ========= ==================================
   Port                  Dir   Width Clock     Function
   ===================== ===== ===== ========= ==================================
   core_clk              in    1               core clock
   host_clk              in    1               drain clock
   core_rst_n            in    1     async     core domain reset, active low
   host_rst_n            in    1     async     host domain reset, active low
   chK_pat_valid         in    1     core_clk  a command is present
   chK_pat_cmd           in    4     core_clk  command code (table 5)
   chK_pat_stamp         in    3     core_clk  device clock of the command
   chK_pat_bank          in    3     core_clk  bank address BA[2:0]
   chK_pat_row           in    17    core_clk  row address R[16:0], ACT only
   chK_pat_col           in    10    core_clk  column address C[9:0]
   chK_pat_bl32          in    1     core_clk  burst length 32 on the fly
   chK_pat_wdata         in    256   core_clk  write data, beat j in [16j+15:16j]
   chK_pat_wmask         in    32    core_clk  write byte mask, 1 = not written
   chK_frm_data          in    256   core_clk  captured DQ, beat j in [16j+15:16j]
   chK_frm_dbi           in    32    core_clk  captured DBI, beat j in [2j+1:2j]
   chK_frm_valid         in    1     core_clk  the frame holds captured data
   drain_valid           out   1     host_clk  a log record is offered
   drain_data            out   128   host_clk  the offered record (section 7)
   drain_ready           in    1     host_clk  the host takes the record
   sof_stop              out   1     core_clk  stop request to the pattern generator
   tck                   in    1               test clock
   tms                   in    1     tck       test mode select
   tdi                   in    1     tck       test data in
   tdo                   out   1     tck       test data out, changes on falling tck
   trst_n                in    1     async     test reset, active low
   scan_en               in    1     static    scan shift enable
   scan_mode             in    1     static    scan test mode
   scan_in               in    40    core_clk  scan chain inputs
   scan_out              out   40    core_clk  scan chain outputs
   ===================== ===== ===== ========= ==================================

``scan_en`` and ``scan_mode`` must be low in functional operation and in
memory BIST. Bit 0 of a data beat is DQ0 of the channel. DBI bit ``2j`` covers
DQ[7:0] of beat j and bit ``2j+1`` covers DQ[15:8], and the write mask bits
of ``pat_wmask`` are ordered the same way.

4. Partition Ports
==================

Each ``dxe_channel`` instance has the ports in the following table. The
``pat_`` and ``frm_`` ports carry the channel's top-level ports of the same
names unchanged.

.. table:: dxe_channel ports

   ============== ===== ===== ====================================================
   Port           Dir   Width Function
   ============== ===== ===== ====================================================
   core_clk       in    1     core clock
   core_rst_n     in    1     reset, already synchronized to core_clk by the top
   pat_*          in    327   command stream, as at the top
   frm_*          in    289   captured frames, as at the top
   cfg_we         in    1     configuration write strobe
   cfg_addr       in    5     register address (table 8)
   cfg_data       in    16    register data
   fail_valid     out   1     a fail record is present
   fail_record    out   94    the record (table 10)
   fail_dq        out   16    DQ lines that failed in the record's miscompare
   fail_compared  out   1     one expected burst was compared in this cycle
   sof_fail       out   1     the record requests a stop
   mbist_hold     in    1     quiesce the channel for BIST
   mbist_en       in    1     SRAM BIST enable
   mbist_men      in    1     BIST memory enable
   mbist_wen      in    1     BIST write enable
   mbist_ren      in    1     BIST read enable
   mbist_addr     in    9     BIST word address
   mbist_data     in    1     BIST background, copied to all 64 data bits
   mbist_clear    in    1     clear the sticky BIST fail bits
   mbist_fail     out   4     sticky BIST fail, one bit per shadow SRAM
   scan_en        in    1     scan shift enable
   scan_mode      in    1     scan test mode
   scan_in        in    8     scan chain inputs
   scan_out       out   8     scan chain outputs
   ============== ===== ===== ====================================================

A ``cfg_`` write sampled at partition edge E applies to every command sampled
at ``pat_`` from edge E+1. ``fail_valid``, ``fail_record``, ``fail_dq``,
``fail_compared`` and ``sof_fail`` change together, one register stage after
the compare (section 6.6). ``fail_record`` and ``fail_dq`` are zero while
``fail_valid`` is low.

A command or frame sampled at an edge at which ``mbist_hold`` is high is
ignored, and every command sampled earlier takes full effect and gives its
record. A burst whose last frame was sampled earlier is compared as usual,
with its record and ``fail_compared``. A ``cfg_`` write applies or is refused
whatever ``mbist_hold`` is, but a refused write sampled at an edge at which
``mbist_hold`` is high gives no record.

5. Command Stream
=================

5.1 Command Codes
-----------------

A command is present when ``pat_valid`` is high. The command codes are given
in the following table.

.. table:: Command codes

   ==== ====== ===================================================
   Code Name   Meaning
   ==== ====== ===================================================
   0    NOP    no operation
   1    ACT    activate ``pat_row`` in ``pat_bank``
   2    RD     read burst at ``pat_bank``, ``pat_col``
   3    WR     write burst, every byte written
   4    MWR    masked write burst, ``pat_wmask`` selects the bytes
   5    PRE    precharge ``pat_bank``
   6    PREA   precharge all banks
   7    REFPB  per-bank refresh of ``pat_bank``
   8    REFAB  all-bank refresh
   9    CFG    configuration packet, channel 0 only (section 8.1)
   ==== ====== ===================================================

Codes 10 to 15 are illegal (rule 1). CFG has no effect on the model of any
channel, and the top decodes it from channel 0 only.

5.2 Burst Length and Addresses
------------------------------

A column command (RD, WR, MWR) has burst length 32 when ``bl_fixed32`` is
set, or when ``bl_otf`` is set and ``pat_bl32`` is high (table 8); otherwise
it has burst length 16. Its burst time BT is 8 device clocks for BL16
and 16 for BL32.

The shadow holds bursts of 256 bits. The stored burst address of a BL16
command is ``{bank, C[9:4]}``. A BL32 command covers the pair
``{bank, C[9:5], 0}`` and ``{bank, C[9:5], 1}``.

A read may start inside a burst. ``C[1:0]`` must be zero for a read (rule 6).
The read returns its beats in the wrapped order of the device: returned beat i
of a BL16 read is stored beat ``(4*C[3:2] + i) mod 16``. A BL32 read returns
first the 16 beats of stored half ``C[4]``, then those of the other half, each
half in the same wrapped order ``(4*C[3:2] + i) mod 16``.

A write must start at a burst boundary: ``C[3:0]`` must be zero, and for BL32
``C[4]`` must be zero too (rule 6). A BL16 write takes its 16 beats from
``pat_wdata`` and ``pat_wmask`` of its own cycle. A BL32 write takes the first
16 beats from its own cycle and the second 16 from the next cycle, whatever
command that cycle carries.

5.3 Timing Rules
----------------

Every command updates the timing model, whether it is legal or not, so the
checks after a flagged command assume that it was carried out. The model holds
an entry for each bank and each of ACT, RD, WR (with MWR), PRE (with PREA) and
REFPB, and one REFAB entry for the channel. An entry holds the earliest legal
time of its commands and the rule that set it. Every command raises each entry
that it constrains to the later of its old value and the command's own time
plus the distance of the rule. A command is illegal when its time is earlier
than its entry, and the entry's rule is reported. REFAB is checked against the
channel entry, which every rule that holds REFAB on any bank raises. The rules
are given in the following table, with their codes. The parameters are
registers of table 8, in device clocks.

.. table:: Timing rules

   ==== =============== ============== =========== =====================
   Code From            To             Scope       Minimum distance
   ==== =============== ============== =========== =====================
   7    ACT             ACT, REFPB     other bank  t_rrd
   7    REFPB           ACT            other bank  t_rrd
   8    ACT, REFPB      ACT, REFPB     5th in row  t_faw from the 1st
   9    PRE, PREA       ACT            same bank   t_rp (PREA: t_rpab)
   10   ACT             RD, WR, MWR    same bank   t_rcd
   11   ACT             PRE, PREA      same bank   t_ras
   12   RD              RD             channel     BT + t_ccd
   12   WR, MWR         WR, MWR        channel     BT + t_ccd
   13   RD              WR, MWR        channel     BT + t_rtw
   14   WR, MWR         RD             channel     BT + t_wtr
   15   RD              PRE, PREA      same bank   BT + t_rtp
   16   WR, MWR         PRE, PREA      same bank   BT + t_wr
   17   REFPB           any            same bank   t_rfcpb
   18   REFAB           any            channel     t_rfcab
   19   REFPB           REFPB          channel     t_pbr2pbr
   9    PRE, PREA       REFPB, REFAB   same bank   t_rp (PREA: t_rpab)
   ==== =============== ============== =========== =====================

BT is the burst time of the earlier command. ACT and REFPB are both
activations. Rule 8 counts every activation, legal or not, and is kept in the
ACT and REFPB entries: each activation raises the ACT and REFPB entries of
every bank to the time of the third activation before it plus the ``t_faw``
in force when that earlier activation was sampled. At the reset values no
two legal activations are closer than ``t_rrd``, and ``4*t_rrd`` exceeds
``t_faw``, so rule 8 is reported only after a flagged activation or with the
timing registers changed. The bank state rules are given in the following
table. They are checked before the timing rules, and the lowest code is
reported.

.. table:: State rules

   ==== =====================================================
   Code Rule
   ==== =====================================================
   1    the command code is not supported on this channel
   2    ACT to a bank that is open
   3    RD, WR or MWR to a bank that is closed
   4    REFPB to a bank that is open
   5    REFAB while any bank is open
   6    column address not allowed for the command (5.2)
   ==== =====================================================

PRE to a closed bank is legal and has no effect on the bank state or the
timing model. PREA acts only on the banks that it closes, for its checks and
for the constraints it writes, so a PREA with every bank closed has no effect.
When a PREA is early for several banks, the rule of the lowest-numbered early
bank is reported, and ``il_bank`` is the PREA's own bank field. Every
command, legal or not, updates the bank state: ACT opens the bank at
``pat_row``, PRE closes it and PREA closes every bank. After reset every bank
is closed and no constraint is pending.

When two rules set an entry to the same time in one command, the lower code
is kept (``t_rrd`` against ``t_faw`` gives 7, ``t_faw`` against ``t_rfcpb``
or ``t_pbr2pbr`` after a REFPB gives 8, ``t_rfcpb`` against ``t_pbr2pbr`` on
the same bank gives 17). Between commands, an entry takes the rule of a new
constraint only when that constraint ends strictly later. Entries count up to
1023 device clocks from the start of the current core cycle, so a constraint
that ends more than 1,031 device clocks after its command's cycle start is
shortened to that bound. A change of ``t_faw`` applies to the windows that
start at activations sampled after it.

A refresh is overdue when a bank has had no REFPB to it and no REFAB for
``ref_limit`` core cycles. Every REFPB and REFAB counts, legal or not, and the
count runs from reset, also while BIST holds the channel. The report of a bank
is due in the record after edge S + ``ref_limit`` + 3, where S is the edge at
which its last REFPB or REFAB was sampled, or R+2 after reset (section 13). A
``ref_limit`` of 0 acts as 1. A write of ``ref_limit`` counts for the records
from four edges after the edge E at which the partition samples it. Overdue
banks are reported one per cycle, lowest first, each once until its next
refresh. A bank refreshed while its report waits is still reported.

A report waits in a cycle whose record carries an illegal command, since both
use the ``il_bank`` field. It also waits while BIST holds the channel: a
report that would be in the record after edge T waits when ``mbist_hold`` is
sampled high at edge T-2.

5.4 Same-Address and Same-Resource Cases
-----------------------------------------

The cases where two requests meet are settled as follows.

- A read returns the data of every legal write to its burst that was sampled
  before it, including a write in the cycle just before.
- A column command in the cycle after a BL32 command breaks rule 12, 13 or 14.
  It is flagged and has no effect on the shadow, and its read is not compared.
- An illegal RD, WR or MWR has no effect on the shadow or the arrival queue.
- An ACT, legal or not, marks every burst of its bank as unknown. An ACT in
  the cycle after a BL32 write to its bank (rule 2) also leaves the write's
  second half unknown.

6. Channel Behaviour
====================

6.1 Open-Row Shadow
-------------------

The shadow holds 8 banks x 64 bursts x 256 bits, with a valid bit for each
burst. A legal WR writes the whole burst and sets its valid bit. A legal MWR
writes the bytes whose mask bit is 0 and leaves the valid bit as it was, since
the other bytes of the row are not known. ACT clears the valid bits of its
bank. A read of a burst whose valid bit is clear is not compared.

6.2 Read Arrival
----------------

A legal RD sampled at edge C with stamp s expects its first returned beat at
beat ``A = 16*C + 2*(s + t_rl) + t_dqsck`` of the frame time base, so in the
frame sampled at edge ``floor(A/16)``, at beat position ``A mod 16``.
Returned beat i is at beat ``A + i``. A burst that starts at a position other
than 0 straddles two frames. The second half of a BL32 read starts at
``A + 16``.

6.3 Arrival Queue
-----------------

The arrival queue holds the expected bursts of reads in flight. It has
``AQ_DEPTH`` entries (3 in this design). Each BL16 read takes one entry and
each BL32 read two, one for each half. An entry holds the DBI enable and DQ
mask in force when its read was sampled, so a configuration change never
applies to reads already issued. A read sampled at edge C whose last frame is
sampled at edge N holds an entry from edge C+5 to edge N+2, and one with
N = C+3 is compared without entering the queue, so at one read per cycle
N-C-3 entries are busy. The queue therefore covers one read per cycle up to
the longest arrival A_MAX of section 8.3, and a configuration beyond it is
refused. A read that finds the queue full is lost and reported as a queue
overflow, which the range check of section 8.3 makes unreachable.

A read of a burst whose valid bit is clear (an unknown burst) keeps its place
in read order and its queue entry, but is not compared, gives no record and
gives no ``fail_compared`` pulse. Each half of a BL32 read is judged on its
own. Bursts are compared in read order, one per frame edge. If a latency
change makes a later read's data arrive in or before an earlier read's last
frame, the later burst is compared at the next free edge against the frames
present then.

6.4 Compare
-----------

For each expected burst and each returned beat, the captured beat is compared
with the expected beat on every DQ line that is not masked by ``dq_mask``.
With read DBI enabled, a captured byte whose DBI bit is high is inverted
before the compare, and the DBI bit itself must equal 1 exactly when the
expected byte has more than four bits set. The DBI bit of a byte is not
checked when all eight of its lines are masked. Every beat that lies in a
frame with ``frm_valid`` low fails on every unmasked line, its DBI bits are
not checked, and the record sets ``mc_nodata``. With every DQ line masked,
such a beat does not fail. A wrong DBI bit fails its beat in ``mc_beats`` and
sets its byte in ``mc_dbi``, but is not a DQ line fail by itself.

A burst fails when any beat fails. Its record gives the failing beats
(``mc_beats``), the failing DQ lines (``mc_dq``, also on ``fail_dq``), and the
bytes with a wrong DBI bit (``mc_dbi``).

6.5 Fail Record
---------------

One record is formed in each cycle that has at least one event: a miscompare,
an illegal command, a queue overflow, a refused configuration write or an
overdue refresh. Events of the same cycle share one record, each with its own
flag and fields. ``sof_fail`` is high with the record when ``stop_en`` is set.
A record uses the ``stop_en`` in force in the cycle before it, so a write of
``control`` sampled at partition edge E governs the records from edge E+2.

6.6 Stop-on-Fail Latency
------------------------

Let N be the edge at which the frame holding the last beat of a failing burst
is sampled. ``fail_valid`` is high after edge N+3, the top samples it at edge
N+4, and ``sof_stop`` is high after edge N+5 for one cycle. An illegal
command sampled at edge C gives its record after edge C+3 and ``sof_stop``
after edge C+5.

7. Fail Log and Drain
=====================

The top merges the records of the four channels into a log of 512 words of
128 bits. Each channel has a buffer of two records, and a round-robin arbiter
writes one record per cycle. A record that finds its channel's buffer full,
or that the arbiter takes while the log is full, is dropped and counted in
that channel's drop counter. Records of one channel stay in order; records of
different channels sampled in the same cycle are written in round-robin
order.

The log word is given in the following table.

.. table:: Log word on drain_data

   ========= =====================================================
   Bits      Field
   ========= =====================================================
   [127:126] channel number
   [125:94]  stamp: value of the cycle counter at the edge the top
             sampled the record
   [93:0]    the channel's fail record (table 10)
   ========= =====================================================

The log holds 512 records in its SRAMs, and the drain side holds up to three
more that it has read ahead, so up to 515 records are kept before a full log
drops. The cycle counter is 32 bits wide, is 0 at edge R+4 (section 13), and
counts every core cycle.

``drain_valid`` and ``drain_data`` are registered on ``host_clk``. A word is
transferred at each rising edge of ``host_clk`` with both ``drain_valid`` and
``drain_ready`` high. ``drain_data`` holds while ``drain_valid`` is high and
``drain_ready`` low.

8. Configuration
================

8.1 Configuration Packets
-------------------------

A CFG command on channel 0 carries one register write, in the fields given in
the following table.

.. table:: CFG packet fields

   ==================== ===================================================
   Field                Meaning
   ==================== ===================================================
   ch0_pat_wdata[15:0]  register data
   ch0_pat_wdata[20:16] register address (table 8)
   ch0_pat_wdata[27:24] channel select, bit K selects channel K
   ==================== ===================================================

A packet sampled at edge P applies to the commands of every selected channel
sampled from edge P+4. The commands sampled at edges up to P+3 are checked
with the old value.

8.2 Register Map
----------------

The registers of each channel are given in the following table. Times are in
device clocks unless stated. Bits above the width read as zero and are
ignored on write. A write to an address not in the table is ignored.

.. table:: Channel registers

   ==== ========== ===== ======= ===============================================
   Addr Name       Width Reset   Meaning
   ==== ========== ===== ======= ===============================================
   0x00 t_rcd      10    17      ACT to RD, WR, MWR, same bank
   0x01 t_rp       10    17      PRE to ACT or refresh, same bank
   0x02 t_rpab     10    20      PREA to ACT or refresh
   0x03 t_ras      10    40      ACT to PRE, same bank
   0x04 t_rrd      10    10      ACT to ACT or REFPB, either order, other bank
   0x05 t_faw      10    38      four-activate window, ACT and REFPB
   0x06 t_ccd      10    0       column to column, beyond the burst time
   0x07 t_rtw      10    18      RD to WR, beyond the burst time
   0x08 t_wtr      10    21      WR to RD, beyond the burst time
   0x09 t_rtp      10    0       RD to PRE, beyond the burst time
   0x0a t_wr       10    28      WR to PRE, beyond the burst time
   0x0b t_rfcab    10    262     REFAB to any command
   0x0c t_rfcpb    10    131     REFPB to any command, same bank
   0x0d t_pbr2pbr  10    84      REFPB to REFPB
   0x0e t_rl       6     22      read latency
   0x0f t_dqsck    4     0       DQS delay, in beats (half device clocks)
   0x10 ref_limit  16    4100    core cycles allowed without a refresh
   0x11 control    4     0x7     [0] dbi_en, [1] stop_en, [2] bl_otf,
                                 [3] bl_fixed32
   0x12 dq_mask    16    0       1 = DQ line not compared
   ==== ========== ===== ======= ===============================================

The reset values are those of LPDDR4X-1866 (JEDEC JESD209-4) with read DBI
enabled.

8.3 Refused Writes
------------------

A write to ``t_rl`` or ``t_dqsck`` is refused when the new arrival range is
outside what the pipeline and the arrival queue cover at one read per cycle.
Covered are ``33 <= 2*t_rl + t_dqsck`` and ``2*(7 + t_rl) + t_dqsck <=
A_MAX``, in beats, with ``A_MAX = 16*(AQ_DEPTH + 3)``, which is 96 at
``AQ_DEPTH`` 3. The LPDDR4X-1866 worst case (``t_rl`` 22, ``t_dqsck`` 7,
stamp 7) arrives at 65. A refused write leaves the register unchanged and
gives a record with ``ev_cfg_refused`` and the register address after edge
E+2, where E is the edge at which the partition samples the ``cfg_`` write
(P+3 for a packet sampled at P).

9. Port Timing
==============

The input and output budgets at the top ports are given in the following
table. They count from the mean arrival of the named clock at the block's
registers (section 2).

.. table:: Port budgets

   ================== ========== ===================================
   Ports              Clock      Budget
   ================== ========== ===================================
   chK_pat_*          core_clk   input delay 0 to 3.9 ns
   chK_frm_*          core_clk   input delay 0 to 4.3 ns
   sof_stop           core_clk   output delay 0 to 3.4 ns
   drain_*            host_clk   input and output delay 0 to 9 ns
   other ports        their own  40% of their clock period
   ================== ========== ===================================

10. Fail Record
===============

The fail record of a channel has the fields in the following table. A field
that does not belong to an event of the record is zero.

.. table:: Fail record

   ======= ================== ==============================================
   Bits    Field              Meaning
   ======= ================== ==============================================
   [0]     ev_miscompare      a compared burst failed
   [1]     ev_illegal         a command broke a rule
   [2]     ev_overflow        a read found the arrival queue full
   [3]     ev_cfg_refused     a configuration write was refused
   [4]     ev_refresh_overdue a bank's refresh is overdue
   [7:5]   mc_bank            bank of the failing read
   [24:8]  mc_row             open row of that bank at the read
   [30:25] mc_burst           stored burst address C[9:4] of the failing half
   [31]    mc_half            0 = first returned half, 1 = second (BL32)
   [32]    mc_bl32            the read was BL32
   [48:33] mc_beats           returned beats that failed
   [64:49] mc_dq              DQ lines that failed
   [66:65] mc_dbi             bytes with a wrong DBI bit
   [67]    mc_nodata          a frame of the burst had frm_valid low
   [71:68] il_op              command code of the illegal command
   [74:72] il_bank            its ``pat_bank``; for an overdue refresh, the bank
   [79:75] il_rule            rule code (section 5.3)
   [82:80] il_stamp           its stamp
   [88:83] il_burst           its C[9:4]
   [93:89] rf_addr            address of the refused write
   ======= ================== ==============================================

An overflow record carries the queue-overflow flag and no other field of its
own.

11. Test Access Port
====================

The test access port follows the IEEE 1149.1 state machine with a 4-bit
instruction register, which captures 0101. ``trst_n`` and five TCK cycles with
``tms`` high both reset it, selecting IDCODE. After ``trst_n`` rises, the TAP
stays in Test-Logic-Reset for the first two rising ``tck`` edges, so ``tms``
must be held high for them. There is no boundary-scan register. The
instructions are given in the following table; unlisted codes select BYPASS.

.. table:: TAP instructions

   ==== ============ ====== ===== =============================================
   Code Name         Access Width Data register
   ==== ============ ====== ===== =============================================
   0x1  IDCODE       read   32    0x1D4E0001
   0x2  BIST_RUN     write  1     Update-DR with 1 starts memory BIST
   0x3  BIST_STATUS  read   23    [0] busy, [1] done, [2] pass,
                                  [18:3] shadow SRAM fail, bit 3+4*K+M for
                                  SRAM M of channel K, [22:19] log SRAM fail
   0x4  FMAP_SEL     write  6     fail-map line, 16*K + DQ
   0x5  FMAP_READ    read   17    [15:0] fail count, [16] sticky fail bit
   0x6  STATUS       read   74    [16*K+15:16*K] drop counter of channel K,
                                  [73:64] log occupancy (0 to 512)
   0x7  CLEAR        write  1     Update-DR with 1 clears the fail map and
                                  the drop counters
   0x8  COMPARED     read   128   [32*K+31:32*K] bursts compared by channel K
   0xf  BYPASS       -      1     bypass
   ==== ============ ====== ===== =============================================

BIST_RUN and CLEAR capture 0, FMAP_SEL captures the selected line, and
``tdo`` is 0 outside the Shift states. BIST_STATUS reads 0 from a core reset
until BIST starts. BIST_STATUS bit 19+J is the log SRAM that holds bits
[32J+31:32J] of the log word. The STATUS occupancy is the write side's count
of the log.

Read registers are copied from the core domain after each Update-IR and each
Update-DR. A read register captured before its copy is ready reads 0. The host must keep at least six TCK cycles in Run-Test/Idle
between an Update and the next Capture-DR of a read register. A write takes
effect in the core domain within eight core cycles of its Update-DR.

The fail map holds, for each of the 64 DQ lines (16 per channel), a sticky
fail bit and a count of miscompare records in which the line failed, which
stops at 0xffff. It counts every record that the top samples, including
records that are later dropped. The drop counters stop at 0xffff, and a drop
counter can rise by 2 in one cycle (a full buffer and a full log). A CLEAR
that takes effect in the same cycle as a fail-map hit or a drop wins. Records
that reach the top while BIST runs or while the log is cleared after a host
reset are dropped and counted. The compared-burst
counters wrap.

12. Memory BIST
===============

BIST_RUN starts a March C- test of all 20 SRAMs: ⇑(w0); ⇑(r0,w1); ⇑(r1,w0);
⇓(r0,w1); ⇓(r1,w0); ⇑(r0), with all-zero and all-one backgrounds. A BIST_RUN
write while BIST runs is ignored. While BIST runs, the channels ignore
commands and frames (section 4), overdue reports wait (section 5.3), and the
drain offers no word. A word offered when BIST starts is withdrawn:
``drain_valid`` falls without a transfer. Each macro is idle for one cycle
before and after its BIST enable changes.

When BIST ends, the log is empty and every shadow valid bit is clear. The
timing model and bank state are kept, and the pattern must precharge all
banks before further reads. The channels are released only when the log
takes records again, so the reports of banks that fell overdue during BIST
are given after it and logged like any other record. BIST_STATUS gives done,
pass and a fail bit for each SRAM. BIST takes less than 6,000 core cycles.

13. Resets
==========

Each clock domain has its own reset, asserted asynchronously and released
synchronously inside the block. The effect of each reset alone is given in
the following table.

.. table:: Resets

   =========== ===========================================================
   Reset       Effect
   =========== ===========================================================
   core_rst_n  Resets the channels, the merge, the fail map, the drop and
               compared counters, the cycle counter, the BIST controller and
               the log write side. The log is emptied and unread records are
               lost. ``drain_valid`` falls on a ``host_clk`` edge and stays
               low until the core side is out of reset and the log has a new
               record.
   host_rst_n  Resets the drain side. The log is emptied and unread records
               are lost. Records that reach the log while the core side
               clears it are dropped and counted.
   trst_n      Resets the test access port only. A BIST run continues.
   =========== ===========================================================

Let R be the first ``core_clk`` edge at which ``core_rst_n`` is sampled high.
The first command and the first CFG packet accepted are those sampled at edge
R+4; earlier inputs are ignored. No port accepts a transfer while the logic
behind it is in reset: ``drain_valid`` is low while ``host_rst_n`` is low,
and ``tdo`` shifts nothing while ``trst_n`` is low. A core reset reaches the
drain side through a synchronizer, so ``drain_valid`` falls within three
``host_clk`` cycles after ``core_rst_n`` is asserted. A word taken in those
cycles is a complete record written before the reset.
