=======================================
Vizela-DXE Command Side Protocol Models
=======================================

1. Models
=========

The command side of a channel is checked by two Murphi models. The first
takes the command rules of the Vizela-DXE Interface Description (section 5)
as a protocol between the pattern generator and the device, and holds the
engine's timing checker against it. The second follows the timing table and
the open-row shadow cycle by cycle, with the entries in the relative form
that the RTL stores, and holds them against a reference in absolute time.
Both are explored exhaustively by Rumur at the sizes given below.

``make model`` translates each model with Rumur (two threads), compiles the
verifier with ``-O2 -mcx16`` and runs it in ``build/model``. A model fails
on any error that its verifier reports and on a run longer than five
minutes. The runs are not part of CI.

The models and their sizes are listed in the following table.

.. table:: Models

   ===================== ========================================== ===========================================
   Model                 Checks                                     Size
   ===================== ========================================== ===========================================
   command_protocol.m    checker against the command rules          2 banks, any command at any device clock
   table_pipeline.m      table and shadow pipeline against          2 banks, 2 bursts per bank, one command
                         an absolute-time reference                 per core cycle of 2 device clocks
   ===================== ========================================== ===========================================

The timing parameters are scaled down so that every rule can meet every
other one within a few clocks. They are given in the following table, in
device clocks.

.. table:: Parameters

   ============== ============ ================ ==============
   Parameter      Reset value  command_protocol table_pipeline
   ============== ============ ================ ==============
   t_rcd          17           2                2
   t_rp           17           2                2
   t_rpab         20           3                3
   t_ras          40           3                3
   t_rrd          10           2                3
   t_faw          38           7                8
   t_ccd          0            0                0
   t_rtw          18           1                1
   t_wtr          21           1                0
   t_rtp          0            0                0
   t_wr           28           1                1
   t_rfcab        262          4                4
   t_rfcpb        131          3                3
   t_pbr2pbr      84           2                2
   BT, BL16/BL32  8/16         2/4              2/4
   Clocks/cycle   8            1                2
   ============== ============ ================ ==============

With one command per clock, 2 is the least t_rrd that the next command can
break, and t_faw must exceed four activations plus the command that meets
the window, so it is 7 in the first model. In the second, 8 is the least
t_faw that a fifth activation one cycle after the fourth can break, t_rrd
of 3 is broken across a cycle boundary from either stamp and ties t_rfcpb,
and t_wtr of 0 lets a read follow a write in the next cycle.

2. Command Protocol Model
=========================

2.1 Structure
-------------

The pattern generator puts one command on a one-place bus in each device
clock, or none. Every command code of section 5.1 except NOP and CFG is
offered to each bank, BL16 and BL32, with an allowed or a disallowed column
(rule 6), and codes 10 to 15 as one unsupported code. The checker takes the
command, forms its verdict and rule, and passes both on to the device.

The checker holds the engine's state: for each bank an entry for ACT, RD,
WR, PRE and REFPB, one REFAB entry for the channel, each with the device
clocks remaining and the rule that set it, the expiries of the last three
activations (ACT or REFPB) for the four-activate window, and the bank
states. Entries count down every device clock and stop at zero, where their
rule is dropped.

The device holds the rules in another form. It keeps, for each class of
earlier command, the clocks since the latest one (ACT, closing PRE, closing
PREA, RD and WR by burst length, REFPB by bank, REFAB, and the last four
activations), and judges a command against every rule of the timing rules
table (section 5.3) over that whole history, legal commands and illegal
ones.

2.2 Checks
----------

When the device takes a command and its verdict, the command must be
flagged exactly when a state rule or a timing rule is broken. A state rule
must be reported as the lowest broken one. A timing rule must be one that
binds, which means that no broken rule ends later. Otherwise the device
stops the run with "checker accepted a command that a rule forbids",
"checker flagged a command that every rule allows", or one of the two
rule errors. The checker and the device must also agree on every bank
state, every state must reach one with no command pending and every bank
closed, and no state may deadlock.

3. Table Pipeline Model
=======================

3.1 Structure
-------------

Each step of the model is one core clock edge. The pattern generator offers
one command or none, with a stamp of 0 or 1. The stages are given in the
following table. There is no stall and no bypass.

.. table:: Stages

   ========== ============================================================
   Stage      Action
   ========== ============================================================
   Loop       Reads the entry and the bank state for the check, then
              moves every entry and the window to the next cycle start
              (less 2, held at 0) and raises them to stamp plus distance.
   Verdict    Forms legal and rule from the registered entry, stamp and
              state rule. Passes on only an ACT or a legal column command.
   Shadow     Two cycles after the loop, reads or writes the first burst
              of a legal column command, or clears the valid bits of the
              ACT's bank.
   Second     One cycle later, reads or writes the second burst of a
              BL32 command.
   ========== ============================================================

The verdict stage reads only what the loop registered and never feeds the
loop, so the model evaluates it in the same step. The shadow holds, for
each burst, a valid bit and its data. A BL16 command goes to burst 0, a
BL32 write covers bursts 0 and 1, and a BL32 read starts at either.

3.2 Reference
-------------

The reference judges each command when it is sampled. It keeps absolute
device-clock times of the latest command of each class and computes the
earliest legal time and its rule from them. On a tie the rule written
first is kept, as the table does. Times that no rule can reach any more are
forgotten, and all times move back by one cycle at each edge once the clock
has passed its limit, which changes no comparison. The reference shadow
takes every write and ACT in the order sampled, with both halves of a BL32
burst at once.

Data is abstracted to one bit per burst. Each write carries data that
differs from what the reference holds for the burst, so a read that misses
any one earlier write sees the wrong value. Data that has settled in the shadow and in the
reference, with no command on its way to the burst, is left undefined in
both.

3.3 Checks
----------

At the verdict the legal flag and the rule must equal the reference. At the
shadow a read must find the valid bit, and the data if valid, that the
reference held when the read was sampled, and a masked write the valid
bit. Only one burst may be accessed per cycle. A column command in the
cycle after a BL32 column command must be illegal. Every entry must stay
within 0 to 7, the range that stamp plus the longest distance leaves after
one cycle. The bank states must agree, and no state may deadlock.

4. Results
==========

The following table gives the last runs of ``make model`` (Rumur
2025.02.02, GCC 12.4, two threads). Run time is the verifier's own figure.

.. table:: Runs

   ================= ========= ========== ============ ========= ========
   Model             State     States     Rules fired  Run time  Result
   ================= ========= ========== ============ ========= ========
   command_protocol  224 bits  3,833,074  5,432,815    82 s      pass
   table_pipeline    360 bits  425,692    17,453,372   165 s     pass
   ================= ========= ========== ============ ========= ========

Over the last four runs the run times were 79 to 82 s and 159 to 165 s, and
``make model`` took 4.3 minutes with translation and compilation.

The liveness check takes about half of the first model's run. The second
model has no liveness property, because Rumur's liveness pass on an earlier
version of it proved about 800 states a second against some 945,000. Its
pipeline has no wait condition, and the deadlock check of every state
stands in its place.

Each model was also run with a fault put in a copy of it, to show that its
checks catch the kind of error they are meant for. The copies are not kept.

.. table:: Seeded faults

   ================= ============================================= =================================================
   Model             Fault                                         Error reported
   ================= ============================================= =================================================
   command_protocol  WR to RD distance from the later burst time   checker reported a timing rule that does not bind
   command_protocol  entry overwritten instead of keep-the-later   checker accepted a command that a rule forbids
   command_protocol  REFPB not an activation                       checker accepted a command that a rule forbids
   command_protocol  REFPB outside the four-activate window        checker reported a timing rule that does not bind
   table_pipeline    raise without the stamp                       verdict differs from the reference
   table_pipeline    four-activate fold from the second slot       reported rule differs from the reference
   table_pipeline    reads one stage ahead of writes               read sees another valid bit than the reference
   table_pipeline    REFPB not an activation                       verdict differs from the reference
   table_pipeline    ACT does not hold REFPB of another bank       verdict differs from the reference
   table_pipeline    t_rrd also between two REFPBs                 verdict differs from the reference
   table_pipeline    window not raised into the REFPB entries      verdict differs from the reference
   table_pipeline    window raised after t_rfcpb by a REFPB        reported rule differs from the reference
   ================= ============================================= =================================================

5. Findings
===========

The checker of the first model was first written as the interface
description reads, and the pipeline model was run with both orders of a
second half and an ACT in one cycle. Their counterexamples are given below,
in model clocks, with B0 and B1 for the two banks. Each led to a decision of
section 6, after which both models pass.

5.1 Precharge of a Closed Bank
------------------------------

The description states that a PRE to a closed bank is legal and has no
effect, while every command is checked and updates the table. Read the
second way, the checker flagged legal commands.

- After PRE B1 at 0 with every bank closed, ACT B1 at 1 was flagged with
  rule 9 from a t_rp that the PRE had started.
- After REFPB B1 at 0, PRE B1 at 1 was flagged with rule 17.
- After RD B0 at 1 to the closed bank (rule 3), PRE B0 at 2 was flagged
  with rule 15.

5.2 Four-Activate Window Against the Entries
--------------------------------------------

The window was first checked on its own, after the ACT entry.

- After ACT B1 at 0, ACT B0 at 1 (rule 7), ACT B1 at 2 (rule 2), ACT B0 at
  3 (rule 2) and PRE B1 at 4 (rule 11), ACT B1 at 5 was reported with rule
  9, which ends at 6, while rule 8 ends at 7.

5.3 Banks of PREA and REFAB
---------------------------

The description does not say which entries a command for all banks is
checked against. The first version took the entry of ``pat_bank``.

- After ACT B1 at 0, a PREA at 1 naming B0 was accepted, although B1 is
  inside t_ras.
- With a REFAB entry in each bank, after REFPB B1 at 0 a REFAB at 1 naming
  B0 was accepted, although B1 is inside t_rfcpb.

5.4 ACT in the Cycle of a Second Half
-------------------------------------

An ACT to a bank can only follow a BL32 command to it in the next cycle as
an illegal command (rule 2), but it still clears the bank's valid bits, in
the cycle where the second half reaches the shadow.

- The sequence ACT B1 in cycle 0, BL32 WR B1 in cycle 1, ACT B1 in cycle 2
  and BL32 RD B1 from burst 1 in cycle 3 was run with the second half's
  valid bit set after the clear. The read found burst 1 valid, although
  the ACT was sampled after the write.
- The sequence ACT B1 in cycle 0, BL16 WR B1 to burst 0 in cycle 1, BL32
  RD B1 from burst 1 in cycle 2 and ACT B1 in cycle 3 was run with the
  clear ahead of the read's second half. The read found burst 0 unknown,
  although it was written before the read.

6. Decisions
============

The following decisions close the findings and the gaps met while the
models were written. Both models hold them.

- A PRE to a closed bank is no operation. It is not checked and changes no
  entry. PREA acts only on the open banks, and with every bank closed it is
  no operation.
- ACT and REFPB are both bank activations. An activation holds an ACT to
  another bank by t_rrd (rule 7), and an ACT holds a REFPB to another bank
  by t_rrd as well. A REFPB after a REFPB is held by t_pbr2pbr (rule 19)
  and not by t_rrd, and an ACT after a REFPB to its own bank by t_rfcpb
  (rule 17) and not by t_rrd.
- Every activation, legal or not, counts in the four-activate window, and
  rule 8 is kept in the ACT and REFPB entries. Each activation raises the
  ACT and REFPB entries of every bank to the time of the third activation
  before it plus t_faw, so a fifth activation inside t_faw of the first of
  four is flagged with rule 8 unless a later rule binds.
- PREA is checked against the PRE entries of the banks that it closes. The
  lowest-numbered bank whose entry is early gives the rule, which keeps the
  verdict a priority pick rather than a compare of eight entries. The models
  have symmetric banks and cannot express a lowest bank, so their checker
  reports the latest entry and the device accepts any rule that binds on one
  of the banks that PREA closes, which covers both choices. REFAB is
  checked against one entry for the channel, which every rule that holds
  REFAB on any bank raises.
- An entry takes a new rule only when the new time is strictly later. A
  command raises its entries in increasing rule order, so on a tie the rule
  written first, or the lower code of one command, is reported.
- An illegal command takes full effect, so the checks after it assume that
  it was executed. For example ACT, an illegal PRE and an ACT t_rp later
  pass, because the rule set has no ACT to ACT rule for one bank.
- Reads and writes reach the shadow in the same stage after the loop, and
  the second half of a BL32 command one cycle later. A legal column command
  never meets a second half, because rules 12, 13 and 14 flag every column
  command in the cycle after a BL32 one, so no stall and no bypass is
  needed.
- In a cycle where a second half and an ACT of the same bank meet, the
  second half goes first. A read's second half sees the valid bits before
  the clear, and the ACT leaves a write's second half unknown.
- An entry holds at most 1023 clocks from the next cycle start, in 10 bits.
  A constraint can end 7 + 16 + 1023 = 1046 clocks after its command's
  cycle start (BL32 with t_wr, t_rtw or t_wtr at 1023). One that ends more
  than 1,031 clocks after it is shortened to that bound, as the Vizela-DXE
  Interface Description states in section 5.3, so at such settings a
  command up to 15 clocks early is accepted. The window needs at most 1022
  and is never shortened.

7. What the Models Leave Out
============================

The models cover the timing checks, the bank state and the shadow's valid
bits and order. They leave out the following:

- the refresh overdue report (``ref_limit``), configuration writes and the
  cycle in which they take effect, and the CFG, NOP and row fields
- the arrival queue, the compare lane, read DBI, the wrapped beat order, the
  fail record and stop-on-fail
- reset, memory BIST and the clearing of the valid bits when BIST ends
- more than two banks and more than one parameter set, which the directed
  cases of section 8 partly make up for
- the shortening of a constraint to the entry's range, because the models'
  entries hold every distance. The entry width case of section 8 covers it.
- in the pipeline model, rules 1 and 6, which the decoder settles before
  the loop, and BL32 masked writes, which were cut to keep the run under
  five minutes. A BL32 masked write differs from a BL32 write only in
  leaving the valid bits alone, which the BL16 case covers.

8. Directed Cases
=================

Each counterexample is written for the testbench in ``tests/cases`` at the
engine's scale, with the reset values unless a ``config`` line sets a
register before the first command. A line gives the cycle, stamp, command,
bank, column ``C[9:0]``, burst length, and the expected verdict and rule.
The last field tells whether a read's bursts are compared, first returned
half first. The cases are listed in the following table.

.. table:: Directed cases

   ==================================== ========= ============================================
   File                                 Finding   Expected outcome
   ==================================== ========= ============================================
   precharge_closed_then_act.txt        5.1       ACT after PRE to a closed bank is legal
   precharge_closed_in_refresh.txt      5.1       PRE to a refreshing closed bank is legal
   precharge_all_closed_then_act.txt    5.1       ACT after PREA with all banks closed
   faw_binding_rule.txt                 5.2       fifth ACT reports rule 8, not 7
   precharge_all_other_bank.txt         5.3       PREA flagged by another bank, rule 11
   precharge_all_binding_rule.txt       5.3       PREA reports the lowest early bank, 11
   refresh_all_after_refpb.txt          5.3       REFAB flagged by another bank, rule 17
   act_after_bl32_write.txt             5.4       read after the ACT compares no half
   act_after_bl32_read.txt              5.4       read before the ACT compares half 0
   refresh_rule_tie.txt                 6         tie of rules 17 and 19 reports 17
   refpb_after_act_other_bank.txt       6         REFPB inside t_rrd of an ACT, rule 7
   act_after_refpb_other_bank.txt       6         ACT inside t_rrd of a REFPB, rule 7
   refpb_pair_no_rrd.txt                6         REFPB after REFPB inside t_rrd is legal
   faw_refpb_in_window.txt              6         REFPB counts in the window, rule 8
   faw_fifth_refpb.txt                  6         REFPB as the fifth activation, rule 8
   refpb_then_act_window_tie.txt        6         tie of rules 8 and 17 reports 8
   entry_width_write_to_precharge.txt   6         WR holds PRE 1,031 clocks from its cycle
   ==================================== ========= ============================================

The PRE cases of 5.1 and the REFAB case of 5.3 repeat model traces, and
the t_rrd, REFPB pair and tie cases of activations follow traces of the
seeded faults of section 4. The four-activate cases use five banks,
because with one command per cycle the window cannot meet the other rules
on two banks at the reset values. The other cases are worked by hand from
the decisions, with the registers that their ``config`` lines set.
