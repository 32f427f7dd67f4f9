.. ============================================================
.. constraints.rst    Channel partition constraints and floorplan
.. ============================================================

========================================
Vizela-DXE Channel Partition Constraints
========================================

1. Channel Partition Clocks and Modes
=====================================

The channel partition ``dxe_channel`` is timed on one clock, ``core_clk``,
which enters at the centre of its inner edge. Every register of the
partition, including the SRAM ports and the BIST collar, is clocked by it on
the rising edge. The partition has no falling-edge register, since ``pat_``
and ``frm_`` are captured at the pins by rising-edge registers (Interface
Description, section 2).

The partition is constrained in three modes, each with its own SDC, and the
flow uses a fourth file of its own. The following table lists them.

.. table:: Partition modes

   ============== ================================== ======== ================= ================
   Mode           SDC                                Period   Setup uncertainty Hold uncertainty
   ============== ================================== ======== ================= ================
   ``func``       ``sdc/dxe_channel_func.sdc``       8.569 ns 0.258 ns          0.05 ns
   ``mbist``      ``sdc/dxe_channel_mbist.sdc``      8.569 ns 0.258 ns          0.05 ns
   ``scan_shift`` ``sdc/dxe_channel_scan_shift.sdc`` 40 ns    1.2 ns            0.05 ns
   flow           ``sdc/dxe_channel_flow.sdc``       8.569 ns 0.258 ns          0.05 ns
   ============== ================================== ======== ================= ================

The clock, its uncertainty and the derates are set in
``sdc/dxe_channel_clocks.sdc``, and the drivers, loads and port budgets in
``sdc/dxe_channel_ports.sdc``. Each mode file sets the period, sources the
clock file, applies its case analysis and then sources the port file, so that
the port budgets are measured with the mode's constants in force. Derates are
0.95 early and 1.05 late on cells and nets. The clock port is driven by
sg13g2_buf_8, every other input by sg13g2_buf_4, and every output drives
20 fF.

Once the clock tree is built, the flow sets ``::clock_tree_built`` to 1 and
sources the SDC again. The clock is then propagated and every port budget is
measured from the register nearest the mean clock arrival (``at_mean_arrival``
of the sign-off tool's ``sdc.tcl``). Before the tree the same budgets count
from the ideal clock edge.

2. Channel Partition Port Budgets
=================================

2.1 Reference
-------------

Every partition budget counts from the mean arrival of ``core_clk`` at the
partition's registers, as the top-level budgets of the Interface Description
(section 9) count from the mean arrival at the block's registers. The top
balances its own registers and the partitions' registers to one insertion
delay, within 0.25 ns, so both levels share the same reference edge and the
insertion split of the Specification (section 7) does not enter the budgets.

2.2 Pattern and Frame Inputs
----------------------------

The ``pat_`` and ``frm_`` ports pass through the top without a register. A
bit runs from the top port over about 40 um of top wire to the partition's
outer edge, which faces the die edge in both orientations, and the
partition's own port buffer is the first cell on it. That share is taken as
0.5 ns at most and 0 ns at least. The partition's input delay is the top
port's budget plus that share.

Up to run 008 the least share was taken as 0.1 ns, for a top port buffer.
The top of run 010 has none on these ports: no row lies beside the north
partitions' outer pins. Its tree stage then read the partitions' frame
inputs 0.136 ns short of hold at the fast corner, on the partition's views
and the flow's port reference, and the least share is 0 ns from run 011
on, so that the partition holds with or without a top buffer. Sign-off of
the routed top of run 010 read that path at +0.036 ns, and failed the top's
electrical check on 2,613 ports with no top buffer, among them all 2,464
pattern and frame ports, so the top is still to buffer these ports. From
run 014 it does: each such port drives the partition pin through a top
buffer a few um from the pin, which only adds delay to the share, so the least share of 0 ns stays a safe bound and the
greatest (0.5 ns) holds the buffer and its short wire. The comment in
``sdc/dxe_channel_ports.sdc`` still reads that no top cell lies between; it
is to be brought in line at the partition's next full rebuild, since any
change of that file restarts the partition from synthesis.

.. table:: Pattern and frame input delay

   ========= =============== ============= ===================== ========================
   Ports     Top port budget Top share     Partition input delay Left inside, slow corner
   ========= =============== ============= ===================== ========================
   ``pat_*`` 0 to 3.9 ns     0 to 0.5 ns   0 to 4.4 ns           3.91 ns
   ``frm_*`` 0 to 4.3 ns     0 to 0.5 ns   0 to 4.8 ns           3.51 ns
   ========= =============== ============= ===================== ========================

The last column is the period less the input delay and the setup uncertainty
(8.569 - 4.4 - 0.258 and 8.569 - 4.8 - 0.258). It holds the input buffer, the
wire to the input register and its setup time.

2.3 Register-to-Register Ports
------------------------------

Every other port meets a register at the top. ``cfg_`` and ``mbist_`` inputs
are registered at the top and again at the partition pins, and the released
``core_rst_n`` comes from the last of the top's equal reset stages.
``fail_`` and ``sof_fail`` are output registers at edge N+3 and are sampled by
the merge register at the spine centre at N+4. ``mbist_fail`` is sampled by the
BIST controller. For each of these full-cycle paths the top keeps 40% of the
period, as for the other top ports (Interface Description, section 9), and the
partition gets the rest.

.. table:: Register-to-register port budgets

   ======================================== ========= ========== ==========
   Ports                                    Direction Delay, min Delay, max
   ======================================== ========= ========== ==========
   ``core_rst_n``, ``cfg_*``, ``mbist_*``   in        0 ns       0.4 T
   ``fail_*``, ``sof_fail``, ``mbist_fail`` out       0 ns       0.4 T
   ``scan_in``, ``scan_en``, ``scan_mode``  in        0 ns       0.4 T
   ``scan_out``                             out       0 ns       0.4 T
   ======================================== ========= ========== ==========

With T = 8.569 ns the maximum is 3.428 ns, and in ``scan_shift`` (T = 40 ns)
it is 16 ns. The top's 3.428 ns for ``sof_fail`` and ``fail_`` hold the route
of about 1.1 mm from the inner-edge pins to the spine centre with its
repeaters, the merge logic, the setup time and the 0.25 ns of skew between
the two levels. The minimum of 0 ns asks the partition to meet hold with no
help from the top.

2.4 Asynchronous Inputs
-----------------------

The partition has no asynchronous input. ``core_rst_n`` is released
synchronously by the top and is timed as an ordinary input, with recovery and
removal checks at every register. ``scan_en`` and ``scan_mode`` are static in
every sign-off mode and are held there by case analysis.

3. Channel Partition Exceptions
===============================

The exceptions are listed in the following table, each with its mode and
reason. The same reason stands in a comment above each line of the SDC. No
path is declared false as a whole.

.. list-table:: Partition exceptions
   :header-rows: 1
   :widths: 40 14 46

   * - Exception
     - Modes
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en`` and ``scan_mode``
     - func, mbist
     - Scan is off in functional operation and in BIST (Interface
       Description, section 3).
   * - ``set_case_analysis 0`` on ``mbist_en``
     - func
     - BIST is off in functional operation. Its paths are timed in
       ``mbist``.
   * - ``set_case_analysis 1`` on ``scan_en`` and ``scan_mode``
     - scan_shift
     - Shift selects the scan data pin of every flip-flop, which blocks the
       functional port paths, and test mode holds the clock gates open.
   * - ``set_max_delay 8.5 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``scan_en`` and ``scan_mode``
     - flow only
     - Both are static in every sign-off mode. The flow leaves them free,
       so that repair sees the shift paths, and bounds them as static
       inputs.

``mbist`` differs from ``func`` only in leaving ``mbist_en`` free, so that
the SRAMs' BIST pins are timed against ``A_BIST_CLK`` from the collar
registers.

4. Channel Partition Floorplan
==============================

4.1 Outline
-----------

The outline follows from the synthesized cell area, its growth up to the
placed database and the SRAM area, at 52% utilization of the core by cells
and macros. The derivation is given in the following table, with the growth
as measured at placement.

.. table:: Partition outline

   ===================== ========================================== ================
   Quantity              Derivation                                 Value
   ===================== ========================================== ================
   SRAM area             4 x 784.48 x 191.34 um                     600,410 um2
   Cells, synthesized    25,842 cells without the synthesis buffers 449,440 um2
   Scan                  5,495 flip-flops at 14.52 um2 more each    79,770 um2
   Tie cells             one for each tied pin, 4,270 at 7.26 um2   30,990 um2
   Repair at placement   port, feed, fanout and timing buffers      41,840 um2
   Spare cells and decap 85 groups, and 3% of the cell area         33,350 um2
   Cells, placed         sum of the five above                      635,530 um2
   Core area             (600,410 + 635,530) / 0.52                 2.377 mm2
   Die outline, 3:2      core and margins of 10.08 and 11.34 um     1.917 x 1.278 mm
   ===================== ========================================== ================

Every flip-flop has a reset pin, so each register without a reset gets a tie
cell for it. The planned outline was 1.80 x 1.20 mm, from an estimate of
510,000 um2 of cells.

The measured utilization is given in the following table. The tree, hold
repair and the routed repairs added about 13% to the placed cell area,
against the 8% allowed for above, so the routed partition of run 006 stood
at 55.9%, outside 52 +- 2%. From run 008 the outline is 1992.00 x 1330.56 um:
the routed cell area of run 006 (about 995,000 um2), with the SRAM pin
buffers (about 15,000 um2) and the decap top-up (about 5,000 um2), comes to
51.3% of it.

.. table:: Measured partition utilization

   ================ ===================== ============ ===========
   Database         Outline               Utilization  Run
   ================ ===================== ============ ===========
   placed           1916.64 x 1277.64 um  52.3%        005
   routed           1916.64 x 1277.64 um  55.9%        006
   placed           1992.00 x 1330.56 um  48.2%        008
   routed           1992.00 x 1330.56 um  51.1%        008
   ================ ===================== ============ ===========

4.2 SRAM Column
---------------

The four shadow SRAMs are stacked in one column along the west edge of the
core in orientation R0, the quarter with the lowest data bits at the bottom.
Each SRAM has its pins on its bottom edge, facing a routing channel below it
that opens east.

Nothing below Metal5 crosses an SRAM, and Metal5 runs east to west, so a net
cannot cross the column from one channel to another. A hard placement
blockage therefore covers the column, its channels and the strip above it,
and ends 60 um east of the column. That corridor carries the channels' nets
north and south to the logic. Each channel carries only its own SRAM's nets,
which enter from the east, and the strip carries the write data from its
pins to the input registers east of the column. In a first placement
with cells in the channels and the strip, the placer put the buffers of the
shared address and enable nets in one channel and drove the other SRAMs
across the column, and global routing left about 11,000 overflows on Metal4
over the SRAMs. A fence that kept only the write data registers in the strip
made the placer diverge.

Every net that reaches more than one SRAM (address, enables and the BIST
inputs) gets one buffer for each SRAM in the floorplan stage, 104 in all, so
that no net spans two channels. Timing repair inside global placement
rebuffers some of these nets and joins SRAMs again, so they are split once
more after global placement, with each buffer at the mouth of its channel.
Later repair removes no buffer.

Each SRAM has about 164 distinct nets at its pins. A channel of 68 um
(18 rows) gives about 220 horizontal tracks on Metal3 and Metal5 after the
global-route adjustments, where 50 um would give about 160. From run 008 the
channel is 75.6 um (20 rows), for the pin buffers below.

The SRAM pins' Liberty limits, 0.595 ns of slew at every input and 64 fF
of load on ``A_DOUT``, cannot be met by a wire from the channel's mouth,
about 400 um on average and up to 800 um: run 006 read up to 1.79 ns at
``A_BIST_DIN`` and ``A_BM`` and 107 fF on ``A_DOUT``. From run 008 every
signal pin of an SRAM, clock pins and tied pins aside, gets its own buffer in
the floorplan stage (``buffer_macro_pins`` in ``flow/common/macro_feeds.tcl``):
``sg13g2_buf_2`` driving each input, ``sg13g2_buf_4`` on each output. The
buffers stand FIRM in the three rows nearest the SRAM's pin edge, each as
near its pin as the rows allow, 1,124 in all. The net between a buffer and
its pin is dont_touch, so that repair can neither remove the buffer nor
buffer that net again. A dont_touch buffer would stop timing-driven
placement with RSZ-3006 where it wants a buffer ahead of the buffer's input.

The hard blockages leave out exactly the footprints of the pin buffers and
of the channel's spare groups (section 4.5), 1,097 rectangles in all. The
legalizer counts a fixed cell under a hard blockage as out of its rows, and
moves other cells into a soft one: a trial with soft blockages over these
rows drew 142 of the write data's port buffers into the top channel, and
global routing then overflowed by 4,367 over the SRAMs.

The logic lies east of the column, on a region of about 1.05 x 1.25 mm.

4.3 Pins
--------

The ``pat_`` and ``frm_`` pins lie on the outer edge, which is north in R0.
The write data and write mask (288 pins) lie above the SRAM column, and the
command fields and frames (328 pins) above the logic. The other 175 pins lie
on the inner edge, centred on ``core_clk`` at the middle of the edge, at a
pitch of 0.96 um and alternating between Metal4 and Metal2. The scan, BIST,
configuration and reset pins are west of the clock, and the fail outputs
east of it. The row spans 168 um, within the gap in the top's log SRAM row.

4.4 Layers and Power Grid
-------------------------

Signals route on Metal2 to Metal5, with Metal1 for cell pins. Tracks lie on
the cells' pin grid, 0.48 um in x and 0.42 um in y on Metal1 to Metal5. The
global-route capacity is reduced by 0.65 on Metal2, 0.5 on Metal3 and 0.15 on
Metal4 and Metal5.

The grid has Metal1 rails along the rows and upright TopMetal1 straps (2.2 um
wide, 75.6 um pitch) over the whole partition, which are its supply pins. The
top joins them from TopMetal2. Metal5 straps (2 um wide, 20 um pitch) lie over
each SRAM and cross its upright Metal4 pins ``VDD!``, ``VDDARRAY!`` and
``VSS!``. Metal5 runs parallel to the rails and would cut their via stacks to
TopMetal1, so it carries no straps over the cells.

4.5 Spare Cells and Decap
-------------------------

Spare-cell groups stand on a 200 um grid over the rows, with a group added
wherever a cell lies more than 135 um from the grid, so that every cell lies
within 150 um of a group. The SRAM pin buffers stand in the blocked
channels, so from run 008 each channel holds four groups of its own, placed
FIRM in the floorplan stage on the fifth row below its SRAM, one every
200 um along it and numbered from 1000. Their flip-flops become scan
flip-flops in the scan stage, so each group leaves room for the wider scan
cell. A group holds two inverters, two NAND2, two NOR2,
an AOI21, an OAI21, a multiplexer, an XOR2, a buffer and a flip-flop, with
their inputs tied low at most eight to a tie cell. Every spare cell but the
flip-flop is dont_touch. The flip-flop is clocked by ``core_clk``, so that it
stays a constrained register, and its reset is tied high by a tie cell of
its own. The channel groups' flip-flops join the scan chains, where up to
run 013 a reset tied low held them at 0 and stopped chains 0, 1, 3 and 5. Decap cells fill a share of every gap in the
rows after detailed placement, until they reach 3% of the cell area, and are
dont_touch. The tree and repair grow the cell area, which took decap from 3%
to 2.5% in run 006, so from run 008 the route stage tops decap up to 3.4%
before global routing, above the target by the growth that the routed
repair still brings.

4.6 Clock Tree
--------------

The tree is built by ``clock_tree_synthesis`` from ``sg13g2_buf_4``,
``sg13g2_buf_8`` and ``sg13g2_buf_16``, with leaf clusters of at most eight
sinks and a buffer every 100 um, because Liberty's fanout limit of 8 binds
clock nets too. The SRAM clock pins do not take the registers' mean
arrival. The read path from an SRAM to its data register carries about
0.14 pF of wire from the SRAM's bottom edge to the logic and has the least
slack in the partition, while the paths into the SRAMs have about 2 ns to
spare, so the SRAMs are clocked about 0.85 ns early. After the tree is
built, their clock pins leave the delay chain that the tree builder puts
ahead of them and hang on the net before it, through a trunk buffer and one
``sg13g2_buf_16`` at each SRAM's channel mouth (run 005). On the outline of
run 008, sign-off reads a mean register arrival of 1.969 ns and a skew of
0.371 ns at the slow corner, the skew over the plan's 0.35 ns.

5. Channel Partition Flow
=========================

5.1 Stages
----------

The flow is run by ``make``, which redoes a stage when the content of its
inputs changes. The stages are given in the following table.

.. table:: Partition flow stages

   ======================= =================== ====================================================================
   Target                  Database            Content
   ======================= =================== ====================================================================
   ``channel-synth``       ``1_synth.odb``     ORFS synthesis, mapped at the slow corner
   ``channel-floorplan``   ``2_floorplan.odb`` tie cells, outline, SRAM column, channels, feed buffers, pins
   ``channel-scan``        ``2_scan.odb``      scan flip-flops, ahead of the grid
   ``channel-pdn``         ``2_pdn.odb``       power grid
   ``channel-place``       ``3_place.odb``     placement, scan chains, spare cells, repair, decap
   ``channel-check``                           floorplan and scan targets, and the bad case
   ``channel-png``                             picture of the placed partition
   ``channel-views``       ``views/``          abstract LEF, Liberty at slow, typical and fast
   ``channel-early``                           early sign-off run on the placed database
   ``channel-cts``         ``4_cts.odb``       clock tree, early SRAM clock, setup and hold repair
   ``channel-route``       ``5_route.odb``     decap top-up, global route, antenna diodes, detailed route, SPEF
   ``channel-close``       ``5_close.odb``     repair on the scaled extraction, incremental route
   ``channel-finish``      ``6_final.odb``     filler cells, DEF, final SPEF and timing
   ``channel-gds``         ``6_final.gds``     GDS with cell and SRAM layouts, metal and active fill
   ``channel-final-views`` ``final_views/``    routed abstract LEF, Liberty at slow, typical and fast
   ======================= =================== ====================================================================

Every OpenROAD session runs on 8 threads. The scan flip-flops are swapped
before the grid is built, because ``scan_replace`` fails on IHP once the grid
exists. The eight chains are stitched after global placement, in a serpentine
order over bands of four rows, and are balanced in length. Falling-edge
flip-flops, if any, would form chains of their own, and a synchronizer's first
stage is always followed by its second.

5.2 Checks
----------

Every stage through placement stops with an error on any of the following:

- a warning while the SDC is read, such as a name that matches nothing
- an unclean ``check_setup``, or an output port or register input in the
  unconstrained path group of ``report_checks``
- a macro outside the core, off the manufacturing or site grid, or
  overlapping another, and an unclean ``check_placement``
- a supply pin that is not on its supply net, and a failing
  ``check_power_grid``
- too few spare cells, a cell more than 150 um from a group, or decap under
  3% of the cell area

``scripts/check_floorplan.tcl`` then holds the placed database to the targets
of ``flow/dxe_channel/settings.tcl``: utilization, SRAM count, orientation,
column and keep-outs, pin sides, signal and supply pin layers, and the scan
chains (count, coverage, one clock edge each, no synchronizer tail).
``make channel-check`` also runs it with ``tests/cases/check_floorplan_bad.tcl``,
which asks for 40% utilization and seven chains, and passes only if both
targets fail.
