.. ============================================================
.. integration.rst    Integration notes for the chip team
.. ============================================================

============================
Vizela-DXE Integration Notes
============================

1. Block
========

Vizela-DXE is delivered as one hard block, ``dxe_top``, of 4711.68 x
3141.12 um. It contains the four channel partitions ``u_ch0`` to ``u_ch3``
(each a hardened ``dxe_channel`` of 1992.00 x 1330.56 um), the four fail log
SRAMs and the top's own logic. The chip sees only the ports of ``dxe_top``
(Interface Description, section 3), its twelve supply taps and its outline.

The chip instantiates ``dxe_top`` once, with no parameter. The partitions
need no instance of their own at the chip level. ``AQ_DEPTH`` is a module
default of ``dxe_channel`` and must not be overridden, because the hardened
partition is built with it.

Signals inside the block route on Metal1 to Metal5. The supply grid uses
TopMetal1 and TopMetal2, and TopMetal2 covers the whole die. The chip must
route nothing over the block and reaches it only at its pins and supply taps.

Figures in these notes come from run 024 at both levels unless another
run is named. Run 024 carries the RTL of the three repairs of run 023,
with a new partition clock tree and spare groups and new top repair
stages, timed with the kit's standard-cell Liberty (revision 0.1.4) at
every corner; the top was built on the partition's final views of the
same run (record 024). Both levels' release runs on run 024 read
``SIGNOFF PASS``, and section 12 lists what stays open.

2. Hand-off Views
=================

``make handoff`` builds both levels' final databases and writes the views of
each level to ``build/handoff/dxe_top/`` and ``build/handoff/dxe_channel/``,
then reads each view back. The views of ``dxe_top`` are listed in the
following table.

.. list-table:: Views of dxe_top
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - Format
     - Content
   * - ``dxe_top.gds``
     - GDS
     - final layout with fill, the partitions' and SRAMs' layouts included
   * - ``dxe_top.lef``
     - LEF
     - abstract: outline, pins, supply taps and obstructions
   * - ``dxe_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Liberty
     - timing model at 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C
   * - ``dxe_top.v``
     - Verilog
     - final netlist without fill and decap, for gate-level simulation
   * - ``dxe_top.cdl``
     - CDL
     - LVS netlist with fill and decap
   * - ``dxe_top_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - SPEF
     - extracted parasitics, capacitance scaled for each corner
   * - ``dxe_top_func_slow.sdc`` and the other eight
     - SDC
     - constraints of each mode (func, scan_shift, mbist) at each corner
       (slow, typ, fast), section 5.4

For RTL simulation of the chip, the block is simulated from its RTL with the
PDK's SRAM models (``sg13g2_sram``) and standard-cell models, since the
wrappers instantiate kit cells.

3. Floorplan
============

3.1 Partitions
--------------

The four partitions sit 2x2 around a horizontal spine that runs from the west
edge to the east edge. Each partition's outer edge, which holds its pattern
and frame pins, faces the die edge, and its inner edge, with the clock, reset,
configuration, fail and test pins, faces the spine. The abstract of every
partition is drawn in R0 with the outer edge north, so the north row is placed
R0 and the south row MX. The placements are given in the following table
(``build/dxe_top/reports/floorplan.txt``, run 024).

.. table:: Partition placements

   ========== ========= ===================== ===================== =============
   Instance   Position  Lower left, um        Upper right, um       Orientation
   ========== ========= ===================== ===================== =============
   ``u_ch0``  northwest 343.68, 1769.04       2335.68, 3099.60      R0
   ``u_ch1``  northeast 2375.52, 1769.04      4367.52, 3099.60      R0
   ``u_ch2``  southwest 343.68, 41.58         2335.68, 1372.14      MX
   ``u_ch3``  southeast 2375.52, 41.58        4367.52, 1372.14      MX
   ========== ========= ===================== ===================== =============

MX mirrors a partition about its horizontal axis, so its pins keep their x
positions and its inner edge becomes its north edge. The resulting spaces are
given in the following table.

.. table:: Spaces between the partitions and the die edge

   ============================================ ===========
   Space                                        Size
   ============================================ ===========
   spine, between the rows                      396.90 um
   channel, between the partitions of a row     39.84 um
   west margin                                  343.68 um
   east margin                                  344.16 um
   north margin                                 41.52 um
   south margin                                 41.58 um
   ============================================ ===========

The die follows from the partition's abstract. Its height is twice the
partition height plus a spine of 400 um and two margins of 40 um, and its
width is 1.5 times the height. The flow snaps every origin to the site and row
grid, which moves it by less than one row or site from these figures.

3.2 Log SRAMs
-------------

The four log SRAMs (RM_IHPSG13_2P_512x32_c2_bm_bist, 685.49 x 219.77 um) lie
in R0 along the north side of the spine, about 33 um below the north partitions,
with their pins facing south into the spine's logic band. Log word bits
[32k+31:32k] are held in ``u_logk``. The placements are given in the
following table.

.. table:: Log SRAM placements

   ================== ===================== =====================
   Instance           Lower left, um        Upper right, um
   ================== ===================== =====================
   ``u_log0.u_macro`` 489.12, 1515.78       1174.61, 1735.55
   ``u_log1.u_macro`` 1504.80, 1515.78      2190.29, 1735.55
   ``u_log2.u_macro`` 2520.96, 1515.78      3206.45, 1735.55
   ``u_log3.u_macro`` 3536.64, 1515.78      4222.13, 1735.55
   ================== ===================== =====================

The gaps of about 330 um between the macros are centred on the inner-edge pins
of the west and east partitions (x = 1339.68 and 3371.52 um) and on the
channel mouth (x = 2355.60 um), so no partition net has to pass a macro, which
blocks Metal1 to Metal4.

4. Pins
=======

4.1 Sides
---------

Every signal pin of ``dxe_top`` is a rectangle of 0.26 x 1.0 um at the die
edge. The side of each group is given in the following table.

.. table:: Pin sides

   ======================= ======== ===================================================
   Side                    Layer    Ports
   ======================= ======== ===================================================
   north, west half        Metal2   ``ch0_pat_*``, ``ch0_frm_*``
   north, east half        Metal2   ``ch1_pat_*``, ``ch1_frm_*``
   south, west half        Metal2   ``ch2_pat_*``, ``ch2_frm_*``
   south, east half        Metal2   ``ch3_pat_*``, ``ch3_frm_*``
   west, southwest corner  Metal3   ``core_clk``, ``host_clk``, ``core_rst_n``,
                                    ``host_rst_n``
   west, spine             Metal3   ``scan_en``, ``scan_mode``, ``scan_in``,
                                    ``scan_out``, ``sof_stop``, ``tck``, ``tms``,
                                    ``tdi``, ``tdo``, ``trst_n``
   east, spine             Metal3   ``drain_ready``, ``drain_valid``, ``drain_data``
   ======================= ======== ===================================================

The positions in the following sections are those of run 024's final DEF.
The floorplan stage derives them from the partition's abstract and the
outline.

4.2 Pattern and Frame Pins
--------------------------

Each pattern and frame pin lies at the die edge straight above (or, in the
south row, below) the partition pin that it feeds, and drives it through one
top cell in the rows beside the partition's outer edge. The cell is a buffer
(``sg13g2_buf_1``, ``_2`` or ``_4``), except on 28 ports whose fast hold
was short and which take a delay cell (``sg13g2_dlygate4sd2_1``) in run
024. These are ``frm_data[228]``, ``frm_data[255]`` and ``pat_wmask[24]``
of every channel, ``pat_bl32`` and ``pat_wmask[15]`` of channels 0, 1 and
3, ``pat_col[4]`` and ``pat_wdata`` bits 178, 239 and 252 of channels 1
and 3, and ``pat_stamp[1]`` and ``pat_wdata[57]`` of channel 1. In run
024, 34 of the ``ch0_pat_wdata`` buffers lie in the west margin beside
the partition's northwest corner.
The order within each group is ascending bit number from west to east.
The groups of channel 0 are given in the following table. Channel 1 lies
2031.84 um further east, and channels 2 and 3 take the x positions of
channels 0 and 1 on the south edge.

.. table:: Pattern and frame pins of channel 0, north edge

   ================== ===== ===================== ========
   Group              Count x, um                 Pitch
   ================== ===== ===================== ========
   ``ch0_pat_wdata``  256   401.76 to 1013.76     2.40 um
   ``ch0_pat_wmask``  32    1016.16 to 1090.56    2.40 um
   ``ch0_pat_bank``   3     1187.52 to 1194.24    3.36 um
   ``ch0_pat_bl32``   1     1197.60
   ``ch0_pat_cmd``    4     1200.96 to 1211.04    3.36 um
   ``ch0_pat_col``    10    1214.40 to 1244.64    3.36 um
   ``ch0_pat_row``    17    1248.00 to 1301.76    3.36 um
   ``ch0_pat_stamp``  3     1305.12 to 1311.84    3.36 um
   ``ch0_pat_valid``  1     1315.20
   ``ch0_frm_data``   256   1318.56 to 2175.36    3.36 um
   ``ch0_frm_dbi``    32    2178.72 to 2282.88    3.36 um
   ``ch0_frm_valid``  1     2286.24
   ================== ===== ===================== ========

Each channel has 616 pins (327 pattern, 289 frame), 2,464 in all. The write
data and mask lie above the partition's SRAM column and the command and frame
pins above its logic.

4.3 West and East Pins
----------------------

The west and east pins are given in the following table, in their order from
south to north. The positions are heights above the die's south edge. Pins
of one group are spread evenly and snapped to a 0.42 um grid, so the pitch
is a mean.

.. table:: West and east pins

   ====== ================================= ===== ===================== ========
   Side   Ports, south to north             Count y, um                 Pitch
   ====== ================================= ===== ===================== ========
   west   ``core_clk``, ``host_clk``,       4     44.94 to 75.18        10.08 um
          ``core_rst_n``, ``host_rst_n``
   west   ``scan_en``, ``scan_mode``        2     1383.06, 1385.58
   west   ``scan_in[0]`` to ``[39]``        40    1387.68 to 1472.52    2.2 um
   west   ``scan_out[0]`` to ``[39]``       40    1474.62 to 1559.46    2.2 um
   west   ``sof_stop``                      1     1570.80
   west   ``tck``, ``tms``, ``tdi``,        5     1583.40 to 1607.76    6.1 um
          ``tdo``, ``trst_n``
   east   ``drain_ready``, ``drain_valid``  2     1383.48, 1386.42
   east   ``drain_data[0]`` to ``[127]``    128   1389.36 to 1757.70    2.9 um
   ====== ================================= ===== ===================== ========

Every port meets exactly one top cell, a buffer or a delay cell. The delay
cells of the west and east ports are ``sg13g2_dlygate4sd3_1`` on
``scan_in[35:32]`` and ``drain_ready``. Twenty-two ports also meet an
antenna diode in run 024: 12 bits of ``ch0_pat_wdata``, six bits of
``ch1_pat_wdata``, ``ch1_pat_wmask[15]`` and ``[24]``, ``ch1_pat_stamp[1]``
and ``tdi``. The clock ports are constrained as driven by ``sg13g2_buf_8``,
the other inputs by ``sg13g2_buf_4``, and every output as driving 20 fF.

4.4 Partition Pins
------------------

Inside the block, each partition has 616 pins on its outer edge and 175 on its
inner edge. They are given in the following table, with the order from west
to east, which MX keeps.

.. table:: Partition pins

   ===== ============ ===== ===========================================================
   Edge  Layer        Count Order, west to east
   ===== ============ ===== ===========================================================
   outer Metal4       288   ``pat_wdata[0]`` to ``[255]``, ``pat_wmask[0]`` to ``[31]``,
                            above the SRAM column
   outer Metal4       328   ``pat_bank``, ``pat_bl32``, ``pat_cmd``, ``pat_col``,
                            ``pat_row``, ``pat_stamp``, ``pat_valid``, ``frm_data``,
                            ``frm_dbi``, ``frm_valid``, above the logic
   inner Metal4 and   61    ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``,
         Metal2             ``mbist_*``, ``cfg_*``, ``core_rst_n``
   inner Metal4       1     ``core_clk``, at the centre of the edge
   inner Metal4 and   113   ``sof_fail``, ``fail_valid``, ``fail_compared``,
         Metal2             ``fail_dq``, ``fail_record``
   ===== ============ ===== ===========================================================

The inner pins alternate between Metal4 and Metal2 at a pitch of 0.96 um, so
the row spans 168 um, centred on ``core_clk`` at x = 996.00 um from the
partition's west edge. The ``core_clk`` pin of ``u_ch0`` and ``u_ch2`` lies at
x = 1339.68 um and that of ``u_ch1`` and ``u_ch3`` at x = 3371.52 um.

5. Clocks
=========

5.1 Clocks and Modes
--------------------

The three clocks are asynchronous to each other. They are given in the
following table.

.. table:: Clocks

   ============ ========================================== ============== ============== ===================
   Clock        Source                                     func, mbist    scan_shift     Pin
   ============ ========================================== ============== ============== ===================
   ``core_clk`` tester timing generator, device clock / 8  8.569 ns       40 ns          west, southwest
   ``host_clk`` host                                       20 ns          40 ns          west, southwest
   ``tck``      test controller                            40 ns          40 ns          west, spine
   ============ ========================================== ============== ============== ===================

The block needs no device clock, because every command carries its device
clock as a stamp. Memory BIST runs on ``core_clk`` at 116.7 MHz. ``scan_en``
and ``scan_mode`` must be low in functional operation and in memory BIST.

5.2 Clock Entry
---------------

``core_clk`` enters on the west edge 44.94 um above the southwest corner. The
top's tree carries it to the four partition clock pins at the centres of
their inner edges, to the top's own registers and to port A of the log SRAMs.
The farthest sink, ``u_ch1/core_clk``, lies about 5.1 mm from the port along
the routing directions. Each partition takes ``core_clk`` at its one clock pin
and has a tree of its own. The top's tree reads each partition's internal
insertion delay from its Liberty view. The tree stage then adds repeaters
ahead of each partition clock pin until the partition's latest registers lie
0.15 ns after the mean arrival at the top's flip-flops (five repeaters in
run 024, one ahead of ``u_ch0``, two each ahead of ``u_ch1`` and ``u_ch3``
and none ahead of ``u_ch2``). After routing, the repair stage times the
four pins on the extraction and adds repeaters ahead of each pin that
arrives more than 0.05 ns before the latest, one for each 0.10 ns of the
gap (six in run 024, of which one, none, three and two are ahead of
``u_ch0`` to ``u_ch3``). In run 024 the four pins have 2, 2, 3 and 4
``sg13g2_buf_8`` repeaters ahead of them in all.

``host_clk`` enters beside ``core_clk`` and runs to the drain logic at the
east end of the spine and to the port B clock multiplexers of the log SRAMs.
In ``mbist`` those multiplexers switch port B to ``core_clk``. ``tck`` enters
at the west end of the spine and stays there.

5.3 Insertion Delay
-------------------

The insertion delay of ``core_clk`` must be at most 5.1 ns and its skew at
most 0.8 ns to every flip-flop, partitions included, at the slow corner. The
figures at each level are given in the following table, at the slow corner
unless stated. The own check (``make check-clock-tree``) times both levels'
final netlists and parasitics flat, with the 5% late derate.

.. list-table:: Clock insertion delay of core_clk
   :header-rows: 1
   :widths: 36 12 34 18

   * - Segment
     - Plan or limit
     - Measured
     - Run
   * - port to the four partition clock pins
     - 2.5 ns, 0.20 ns between the pins
     - 2.051 to 2.374 ns, fast 1.056 to 1.260 ns
     - 024, final clock report
   * - partition clock pin to its flip-flops
     - 2.0 ns, skew 0.35 ns
     - mean 2.090 ns, skew 0.442 ns
     - 024, sign-off
   * - port to the top's flip-flops
     -
     - 4.074 to 4.619 ns, mean 4.333 ns, fast 1.933 to 2.200 ns
     - 024, final clock report
   * - port to the partitions' flip-flops
     -
     - 4.283 to 4.606 ns, as the partitions' timing views give it
     - 024, final clock report
   * - port to the log SRAMs' ``A_CLK``
     -
     - 4.608 to 4.866 ns, fast 2.167 to 2.364 ns
     - 024, final clock report
   * - port to every flip-flop
     - 5.1 ns, skew 0.8 ns
     - 5.022 ns, skew 0.694 ns, both met; fast 2.324 ns and 0.297 ns
     - 024, own check

The final clock report reads each partition's registers through its
timing view, so it does not show the spread inside the partition. The
partition's own skew in run 024 (0.442 ns) is above the plan's 0.35 ns,
where run 018 read 0.312 ns. Flat across both levels in run 024, each
partition's registers spread over 0.468 ns at the slow corner, and the
top's gated fail-map lines take their clock last (5.022 ns at
``u_fail_map.g_line[13]``). The last row meets both its limits.

The skew missed the limit in run 017 (0.872 ns), because the top's
flip-flops lay up to 0.5 ns later than the partitions'. The partition clock
pin repeaters of section 5.2 were added for it.

5.4 Port Budgets
----------------

Every input and output budget of ``dxe_top`` counts from the mean arrival of
its clock at the block's registers, not from the clock pin. In the SDC each
delay is set against the register whose clock arrives nearest that mean
(``at_mean_arrival`` of the sign-off tool's SDC procedures), taken over the top's
own registers (3,016 on ``core_clk``, 445 on ``host_clk`` and 172 on ``tck``
in run 024). The register is chosen at each corner, and at the three corners
it is not the same register (run 024, sign-off), so the hand-off gives one
SDC file for each mode and corner, each naming the register that sign-off
chose there (run 024, runs/handoff_readback.rst, section 2.3).
Before the clock tree is built the reference is the ideal clock edge. Every
register on the port paths is rising-edge, except ``tdo``, which is launched on
the falling edge of ``tck``. The budgets are given in the following table.

.. table:: Port budgets

   ========================================= ========== ================ ============
   Ports                                     Clock      func, mbist      scan_shift
   ========================================= ========== ================ ============
   ``ch*_pat_*`` inputs                      core_clk   0 to 3.9 ns      0 to 16 ns
   ``ch*_frm_*`` inputs                      core_clk   0 to 4.3 ns      0 to 16 ns
   ``sof_stop`` output                       core_clk   0 to 3.4 ns      0 to 16 ns
   ``drain_*`` inputs and outputs            host_clk   0 to 9.0 ns      0 to 16 ns
   ``scan_in[37:0]``, ``scan_out[37:0]``     core_clk   0 to 3.43 ns     0 to 16 ns
   ``scan_in[39:38]``, ``scan_out[39:38]``   host_clk   0 to 8.0 ns      0 to 16 ns
   ``scan_en``, ``scan_mode``                core_clk   0 to 3.43 ns     0 to 16 ns
   ``tms``, ``tdi``, ``tdo``                 tck        0 to 16 ns       0 to 16 ns
   ========================================= ========== ================ ============

The resets have no budget of their own. Each is bounded from its port by a
maximum delay of 8.5 ns in ``func`` and ``mbist`` (section 6.1).

Referred to the clock pin, every budget moves later by the mean arrival L of
its clock. An input budget of 0 to D means that the input may change from L to
L + D after an edge at the clock pin. An output budget of 0 to D means that
the output changes no earlier than L after the edge at the clock pin that
launches it, and settles no later than L + T - D after that edge, where T is
the period. The chip must therefore launch the inputs and capture
``sof_stop`` against the clock as it arrives inside the block. The mean
arrivals at sign-off are given in the following table (run 024, ``func``).

.. table:: Mean clock arrival at the top's registers

   ============ ========= ========= =========
   Clock        Slow      Typical   Fast
   ============ ========= ========= =========
   ``core_clk`` 4.436 ns  2.905 ns  2.055 ns
   ``host_clk`` 2.968 ns  1.991 ns  1.416 ns
   ``tck``      1.806 ns  1.200 ns  0.848 ns
   ============ ========= ========= =========

At the slow corner, for example, a pattern input may change from 4.436 to
8.336 ns after an edge at the ``core_clk`` pin, and ``sof_stop`` settles
within 9.605 ns of the edge that launches it. The block's Liberty model gives
the resulting arcs at the clock pins, and the hand-off SDC of each mode
states the reference pin of each delay.


6. Resets
=========

6.1 Synchronizers
-----------------

Each clock domain has its own active-low reset, asserted asynchronously and
released synchronously inside the block (``rtl/dxe_top_reset.v``). Each
synchronizer is a ``dxe_reset_sync`` of two flip-flops, which are cleared
asynchronously by the reset pin and shift a 1 in on their clock. The
synchronizers are given in the following table.

.. table:: Reset synchronizers

   ============================ ============ ============ ==================================
   Instance                     Reset in     Clock        Resets
   ============================ ============ ============ ==================================
   ``u_reset.u_core_sync``      core_rst_n   core_clk     the top's core logic and the four
                                                          partitions, through two more stages
   ``u_reset.u_host_sync``      host_rst_n   host_clk     the drain side of the fail log
   ``u_reset.u_tap_sync``       trst_n       tck          the TAP state machine and registers
   ``u_reset.u_link_sync``      core_rst_n   tck          the TAP side of the core handshakes
   ============================ ============ ============ ==================================

The core reset passes two further ``core_clk`` stages after its synchronizer,
with one flip-flop per destination (the top and each partition), kept apart in
synthesis and timed as ordinary paths, so all five destinations release on
one edge. The partitions have no synchronizer of their own. The TAP side of
the core handshakes follows ``core_rst_n``, not ``trst_n``, so that a TAP
reset never makes a request toggle that the core would take as a command.

The release is given edge by edge in the following table, where R is the
first ``core_clk`` edge at which ``core_rst_n`` is sampled high.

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

The effect of each reset alone is given in Interface Description, section 13.
A reset of one domain can be applied at any time while the other domain runs.
Each reset is bounded from its port by a maximum delay of 8.5 ns, without a
hold check, in ``func`` and ``mbist``.

6.2 Power-Up Sequence
---------------------

The power-up sequence is given in the following table.

.. list-table:: Power-up reset sequence
   :header-rows: 1
   :widths: 6 94

   * - Step
     - Action
   * - 1
     - Hold ``core_rst_n``, ``host_rst_n`` and ``trst_n`` low.
   * - 2
     - Start ``core_clk`` and ``host_clk``. Both should run while either
       reset is asserted, so that the clear of the fail log completes on both
       sides within the reset.
   * - 3
     - Release ``core_rst_n`` and ``host_rst_n``, in either order.
   * - 4
     - Send the first command or CFG packet at edge R+4 or later. Earlier
       inputs are ignored.
   * - 5
     - Release ``trst_n`` at any time. After ``trst_n`` rises, the TAP stays
       in Test-Logic-Reset for the first two rising ``tck`` edges, so ``tms``
       must be held high for them. Five TCK cycles with ``tms`` high also
       reset the TAP.

After reset every bank is closed in the model and no timing constraint is
pending. ``drain_valid`` stays low until both domains are out of reset and the
log holds a record. When ``core_rst_n`` asserts during a drain, ``drain_valid``
falls within 3 ``host_clk`` cycles, and a word offered before it falls can
still be taken.

6.3 Resets in Scan
------------------

With ``scan_mode`` high every synchronizer and the two core distribution
stages are bypassed, so the registers take ``core_rst_n``, ``host_rst_n`` and
``trst_n`` straight from their pins. The tester must hold ``core_rst_n`` and
``host_rst_n`` high from the start of a load to the end of its unload. It may
pulse them only in capture cycles with ``scan_en`` low, which no mode times.
The ``scan_shift`` constraints hold both resets at 1 by case analysis.

7. Power
========

7.1 Rails and Supply Taps
-------------------------

The block has two rails, ``VDD`` (1.20 V nominal) and ``VSS``. The SRAM pins
``VDD!`` and ``VDDARRAY!`` are on ``VDD`` and ``VSS!`` on ``VSS``. Supply
enters through three TopMetal2 taps per rail on each of the north and south
sides of the supply ring, in the west and east margins and at the mouth of the
channel between the partitions. Each tap is a supply pin of 10 x 10 um on the
ring. The chip grid must connect every tap. The tap centres are given in the
following table (``build/dxe_top/reports/supply_taps.txt``, run 028).

.. table:: Supply taps, TopMetal2

   ====== ====== ============================ ==========
   Rail   Side   x, um                        y, um
   ====== ====== ============================ ==========
   VDD    south  186.96, 2355.84, 4524.48     8.24
   VSS    south  186.96, 2355.84, 4524.48     23.24
   VSS    north  186.96, 2355.84, 4524.48     3114.16
   VDD    north  186.96, 2355.84, 4524.48     3129.16
   ====== ====== ============================ ==========

The ring is 10 um wide on TopMetal1 and TopMetal2, with 5 um between the rails
(the kit's TM2.bR spacing beside a wide line) and 2 um from the core, ``VDD`` outside and ``VSS`` inside. The block draws
331.04 mW at the workload and the typical corner in run 024, with each
partition at the 77.47 mW of its own release run. That is about 276 mA per
rail at 1.20 V, and 345 mA at 1.25 times that power.

7.2 Grid Layers
---------------

The top's grid (``flow/dxe_top/pdn.tcl``) is given in the following table.
TopMetal1 carries the current from the north and south taps through the
margins, the channels and the spine, and TopMetal2 carries it east to west
over the partitions.

.. table:: Top grid

   ============ ============ ======== ======== ============================================
   Layer        Direction    Width    Pitch    Extent
   ============ ============ ======== ======== ============================================
   Metal1       east-west    0.44 um  rows     the top's cell rows
   Metal5       east-west    2 um     24 um    over each log SRAM's supply pins only
   TopMetal1    north-south  9 um     30 um    spine, channels and margins, left out over
                                               the partitions
   TopMetal2    east-west    10 um    32 um    whole die
   ring         both         10 um             TopMetal2 north and south, TopMetal1 east
                                               and west
   ============ ============ ======== ======== ============================================

The stacks from the Metal1 rails to TopMetal1 are at most two cuts wide. The
log SRAMs' Metal4 supply pins join the Metal5 straps, and those join
TopMetal1. Each partition's TopMetal1 straps are its supply pins, and the
top's TopMetal2 straps cross them and join them by vias alone.

The partition's grid (``flow/dxe_channel/pdn.tcl``) is given in the following
table.

.. table:: Partition grid

   ============ ============ ======== ======== ============================================
   Layer        Direction    Width    Pitch    Extent
   ============ ============ ======== ======== ============================================
   Metal1       east-west    0.44 um  rows     the partition's cell rows
   Metal5       east-west    2 um     20 um    over each shadow SRAM
   TopMetal1    north-south  2.2 um   75.6 um  whole partition, its supply pins
   ============ ============ ======== ======== ============================================

Metal5 runs parallel to the rails and would cut their stacks to TopMetal1, so
it carries no straps over the partition's cells.

7.3 IR Drop
-----------

The static IR-drop limit is 2% per rail at 1.25 times the workload power,
counted from the taps inward. The drops of the two levels add, so the limit is
shared between them as given in the following table (``ir_drop_pct`` in
``signoff/*.limits.toml``). The drop of the chip grid up to the taps is
outside this budget and must be budgeted by the chip.

.. table:: IR-drop shares and sign-off figures

   =============================================== ============== ============== ============ =====
   Level                                           Share at       Share at 1.25  Sign-off,    Run
                                                   workload       x workload     worst rail
   =============================================== ============== ============== ============ =====
   ``dxe_top``, from the taps to partition pins    1.0%           1.25%          0.763%       024
   ``dxe_channel``, from its TopMetal1 pins        0.6%           0.75%          0.105%       024
   Sum                                             1.6%           2.0%           0.868%
   =============================================== ============== ============== ============ =====

Both sign-off figures are estimates, because the SRAMs enter the analysis by
their abstracts, with their current at their supply pins, and the top draws
each partition as its abstract with the power of its own run. The top's
worst rail was VSS, and its VDD drop was 0.651%. The partition's worst rail
was VDD (1.26 mV), and its VSS drop was 0.104%.

The own check (``make check-ir``) analyses both levels at 1.25 times the
workload power and adds the worst drop of each. On run 024 it read VDD
15.17 mV (1.264%) and VSS 17.53 mV (1.461%), of which the partition's share
was 2.87 and 2.83 mV. The check reads the grid resistances of the kit's technology LEF.

8. Configuration after Reset
============================

After reset every channel register holds the LPDDR4X-1866 value of Interface
Description, section 8.2, with read DBI and stop-on-fail enabled and BL16 with
on-the-fly BL32. The pattern generator configures the block with CFG packets
on channel 0, in the following sequence.

.. list-table:: Configuration sequence
   :header-rows: 1
   :widths: 6 94

   * - Step
     - Action
   * - 1
     - From edge R+4, send one CFG packet on channel 0 (command code 9) for
       each register whose value differs from its reset value, with bit K of
       the channel select set for every channel K that takes the write. The
       writes usually needed are the DQS delay ``t_dqsck`` measured for each
       device and the DQ mask.
   * - 2
     - Write ``t_rl`` and ``t_dqsck`` so that every intermediate pair stays
       inside the covered range, with a third write to an intermediate value
       where neither order does. A write outside it is refused, leaves the
       register as it was and gives a record with ``ev_cfg_refused``
       (Interface Description, section 8.3).
   * - 3
     - Start the traffic of each channel at edge P+4 or later, where P is the
       edge of the last packet. Commands sampled before P+4 are checked with
       the old values.
   * - 4
     - Drain the log on ``host_clk`` with ``drain_valid`` and
       ``drain_ready`` (Interface Description, section 7).
   * - 5
     - Between test runs, clear the fail map and the drop counters with the
       TAP instruction CLEAR, and read the counters with STATUS and COMPARED.

A configuration packet can also be sent in the middle of traffic. It applies
to the commands from P+4 on, and reads already issued keep the DBI enable and
DQ mask of their own cycle. Note that a CFG packet in the cycle after a BL32
write on channel 0 also supplies the second half of the write data (Interface
Description, section 5.2), so a packet should not follow a BL32 write there.

9. Test
=======

9.1 Scan Chains
---------------

The block has 40 scan chains, eight in each partition and eight of the top's
own. Each chain has its own ``scan_in`` and ``scan_out`` bit, and a chain never
mixes clocks. The chains are given in the following table.

.. table:: Scan chains

   ========================== ============================ ============ ============== =========
   Ports                      Chains                       Clock        Flip-flops     Run
   ========================== ============================ ============ ============== =========
   ``scan_in/out[7:0]``       ``u_ch0``, chains 0 to 7     ``core_clk`` 691 to 692     024
   ``scan_in/out[15:8]``      ``u_ch1``, chains 0 to 7     ``core_clk`` 691 to 692     024
   ``scan_in/out[23:16]``     ``u_ch2``, chains 0 to 7     ``core_clk`` 691 to 692     024
   ``scan_in/out[31:24]``     ``u_ch3``, chains 0 to 7     ``core_clk`` 691 to 692     024
   ``scan_in/out[37:32]``     top, chains 0 to 5           ``core_clk`` 502 to 503     024
   ``scan_in/out[39:38]``     top, chains 6 and 7          ``host_clk`` 222 to 223     024
   ========================== ============================ ============ ============== =========

The chains hold 25,577 scan flip-flops, 5,529 in each partition and 3,461 at
the top (run 024, the partition's and the top's chain reports). The own
checks ``check-scan-shift`` and ``check-scan-shift-top`` passed on the final
databases of run 024, with every chain as long as its report gives it.
The TAP and the two synchronizers on ``tck`` are not scanned. The top's
chains are stitched by location after placement, so their lengths change with
each top run.

9.2 Scan Protocol
-----------------

Shift is run with ``scan_mode`` and ``scan_en`` high, and ``core_clk`` and
``host_clk`` pulsed together at 25 MHz. ``scan_mode`` is held high through
shift and capture. It holds every clock gate (sg13g2_slgcp_1 behind
``dxe_clock_gate``) open and bypasses the reset synchronizers, and the resets
are held high as given in section 6.3. A load takes as many shift cycles as
the longest chain, 692 in run 024. The shift check holds every reset high,
shifts a pattern through each chain and compares its length with the flow's
chain report.

9.3 Test Access Port
--------------------

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction
register, which captures 0101. ``trst_n`` and five ``tck`` cycles with ``tms``
high both reset it and select IDCODE. ``tdo`` changes on the falling edge of
``tck`` and is 0 outside the Shift states. There is no boundary-scan register.
The instructions are given in the following table. Unlisted codes select
BYPASS.

.. table:: TAP instructions

   ==== ============ ====== ===== =============================================
   Code Name         Access Width Data register
   ==== ============ ====== ===== =============================================
   0x1  IDCODE       read   32    0x1D4E0001
   0x2  BIST_RUN     write  1     Update-DR with 1 starts memory BIST
   0x3  BIST_STATUS  read   23    [0] busy, [1] done, [2] pass,
                                  [18:3] shadow SRAM fail, bit 3+4K+M for
                                  SRAM M of channel K, [22:19] log SRAM fail
   0x4  FMAP_SEL     write  6     fail-map line, 16K + DQ
   0x5  FMAP_READ    read   17    [15:0] fail count, [16] sticky fail bit
   0x6  STATUS       read   74    [16K+15:16K] drop counter of channel K,
                                  [73:64] log occupancy (0 to 512)
   0x7  CLEAR        write  1     Update-DR with 1 clears the fail map and
                                  the drop counters
   0x8  COMPARED     read   128   [32K+31:32K] bursts compared by channel K
   0xf  BYPASS       none   1     bypass
   ==== ============ ====== ===== =============================================

Read registers are copied from the core domain after each Update-IR and each
Update-DR. A read register captured before its copy is ready reads 0, so the
controller must keep at least six ``tck`` cycles in Run-Test/Idle between an
Update and the next Capture-DR of a read register. A write takes effect in the
core domain within eight core cycles of its Update-DR.

9.4 Memory BIST through the TAP
-------------------------------

Memory BIST tests all 20 SRAMs with March C- and takes 5,192 core cycles from
its start (44.5 us at 116.7 MHz, about 1,110 ``tck`` cycles at 25 MHz). It is
run with the steps in the following table.

.. list-table:: BIST sequence
   :header-rows: 1
   :widths: 6 94

   * - Step
     - Action
   * - 1
     - Drain the log if its records are needed, because BIST empties it.
       ``core_clk`` and ``host_clk`` must run, because the drain is stopped
       by a handshake on ``host_clk``. If ``host_clk`` stops while
       ``host_rst_n`` is high, BIST waits at its start with ``busy`` set.
   * - 2
     - Load instruction BIST_RUN (0x2), shift a 1 into its data register and
       pass Update-DR. BIST starts within eight core cycles. The channels
       then ignore commands and frames.
   * - 3
     - Wait at least 6,000 core cycles.
   * - 4
     - Load instruction BIST_STATUS (0x3), keep six ``tck`` cycles in
       Run-Test/Idle, then capture and shift out its 23 bits. Repeat until
       ``done`` is 1, with six cycles in Run-Test/Idle after each Update-DR.
   * - 5
     - Read ``pass`` and the fail bit of each SRAM (section 9.3).
   * - 6
     - Precharge every bank before the next read. BIST releases the channels
       and the drain together when it sets ``done``, eight cycles after it
       issues the clear of the log write pointer. The log is then empty and
       every shadow valid bit is clear, so no burst is compared until it is
       written again.

The sequence is the one that the own check ``check-bist-tap`` drives on the
final netlists. It passed on the final netlists of run 024 at both levels,
with ``done`` read 5,367 core cycles after BIST_RUN, and its bad case, a
stuck bit in shadow SRAM 2 of channel 1, failed on exactly that SRAM.

Banks that fell overdue during BIST are reported after it and logged like any
other record. BIST is longer than the reset ``ref_limit`` of 4,100 cycles, so
at power-up, with no refresh sent, the four channels report all 32 banks
together right after BIST, one bank per channel and cycle. These reports meet
one log write per cycle and a buffer of two records per channel, so about
half of them are dropped and counted (17 of 32 in the own check
``check-bist-tap`` on run 024, drop counters 4, 4, 4 and 5). A CFG packet
that raises ``ref_limit`` above the length of BIST before BIST_RUN keeps
the banks from falling overdue during it.

10. Spare Cells and Metal-Only ECO
==================================

10.1 Spare Cells
----------------

Spare-cell groups are placed at both levels, with their inputs tied low and
every cell within 150 um of a group's centre. Their cells are named
``spare_GROUP_INDEX``, with their tie cells ``spare_GROUP_tie*``, and every
spare but a flip-flop is dont_touch. The groups are given in the following
table.

.. list-table:: Spare-cell groups
   :header-rows: 1
   :widths: 14 40 30 16

   * - Level
     - Group
     - Figures
     - Run
   * - ``dxe_channel``
     - two inverters, two NAND2, two NOR2, AOI21, OAI21, MUX2, XOR2, buffer
       and a flip-flop on ``core_clk`` with its reset tied high
       (``flow/common/spare_cells.tcl``)
     - 89 groups, 1,068 cells, 2.60% of 41,020 instances (run 024, final
       DEF), reach 139.2 um (own check)
     - 024
   * - ``dxe_top``
     - NAND2, NOR2, inverter, buffer, MUX2, AOI21, OAI21 and XOR2 in a
       group at the logic, four of them in turn in a group along the rows,
       and no flip-flop (``flow/dxe_top/place.tcl``)
     - 270 groups (116 of eight cells, 154 of four), 1,544 cells, 5.62% of
       27,454 instances (run 024, final DEF), reach 127.1 um (own check)
     - 024

The partition's groups stand on a 200 um grid over its rows, with a group
added wherever a cell lies more than 135 um from the grid, four groups in
each SRAM channel, and six on the middle row of the strip above the SRAM
column, one every 150 um. The 22 flip-flops of the SRAM channel and strip
groups are scan flip-flops on the chains, and the other 67 are plain
flip-flops (run 024). The top's groups are seeded at its logic so that
every cell lies within 130 um of a seed. They are also seeded every 40 um
along the rows, for the tree, port and repair buffers in the margins that
run 017's groups did not reach. The groups are read from the final DEF by
their names, and the instances are the standard cells without fill and
decap. In run 024 the partition's
farthest cell, at (1832, 1015) um, lies 139.2 um from a group, and the
top's, at (3190, 1499) um, lies 127.1 um from one, so both meet the 150 um
target. Decap cells make 3.30% of the partition's cell area and 3.01% of
the top's (own check, run 024).

10.2 Metal-Only ECO
-------------------

A metal-only ECO changes the netlist by connecting spare cells that are
already placed, and changes only the routing layers and their vias. Every
cell, filler and decap keeps its place, so the base layers stay as taped out.
No metal-only ECO has been made on either level, and the steps below have not
been run. They use the flow's own session and scripts on a copy of the final
database.

.. list-table:: Metal-only ECO on dxe_top
   :header-rows: 1
   :widths: 6 94

   * - Step
     - Action
   * - 1
     - Make the same change in the RTL and record its reason in ``runs/``,
       as the RTL freeze requires. Sign-off's ``equiv`` and ``rtl`` checks
       compare the final netlist with the RTL.
   * - 2
     - Copy the final build folder of the top to a folder of its own, and
       open its ``6_final.odb`` in OpenROAD with ``TOP_BUILD`` naming the
       copy and ``TOP_CHANNEL_VIEWS`` the partition's final views: ``source
       flow/dxe_top/setup.tcl``, ``read_backend_stage 6_final``, ``set
       ::clock_tree_built 1`` and ``read_top_sdc``.
   * - 3
     - Choose the nearest group with the gates needed. ``spare_centres`` and
       ``spare_reach`` in ``flow/common/spare_cells.tcl`` give the groups'
       centres.
   * - 4
     - Start an incremental global route (``global_route
       -start_incremental``). Lift the dont_touch of the chosen cells,
       disconnect their inputs from the tie net and connect them and their
       outputs to the logic nets with the OpenDB calls that the flow uses
       (``dbITerm disconnect`` and ``connect``). Run no placement,
       ``repair_design``, ``repair_timing`` or ``repair_antennas``, because
       each of them adds or moves cells.
   * - 5
     - End the global route (``global_route -end_incremental``) and run
       ``detailed_route``. If the route does not converge, remove every
       signal wire and route again from the guides, as the eco stage does.
       That is still a metal-only change, but it changes the mask of every
       routing layer.
   * - 6
     - ``check_antennas`` must find no net. A violation is mended by routing
       the net up to a higher layer near its gate, since a diode is a cell.
   * - 7
     - Run ``check_placement``, ``check_supplies 0`` and
       ``design_is_routed``, then write the database, DEF and netlist and
       extract the SPEF as ``flow/dxe_top/finish.tcl`` does, writing the
       database before the extraction.
   * - 8
     - Write the GDS with ``flow/dxe_top/gds.py`` and the arguments of the
       ``top-gds`` recipe in ``flow/dxe_top/top.mk``, which refills the
       spine, channels and margins.
   * - 9
     - Compare the base layers of the old and new GDS in KLayout (Activ,
       GatPoly, Cont, the implants and NWell). Their XOR must be empty.
   * - 10
     - Run the whole sign-off on the copy (``signoff run
       signoff/dxe_top.toml -D build=FOLDER``) and the own checks with
       ``CHECK_TOP_FINAL``, ``CHECK_TOP_NETLIST`` and the SPEF variables
       naming the copy, then record the run.

An ECO inside the partition follows the same steps on the partition's final
database, in a session opened as its stages open theirs
(``flow/common/session.tcl`` and ``flow/dxe_channel/settings.tcl``), and
changes all four instances.
The partition's final views and GDS are then written again, and the top's GDS
is assembled with the new partition GDS. The top's routing stays while the
partition's abstract is unchanged, but the top is timed and signed off again
with the new timing views. A spare flip-flop of an SRAM channel or strip
group is on a scan chain, so using it changes that chain. The 67 plain
spare flip-flops are used instead.

11. Known Limitations
=====================

The block has the following limitations.

- Unread log records are lost on a reset of either domain and at BIST.
- Records are dropped when the buffer of a channel or the log is full. The
  drop counters count them and stop at 0xffff.
- A burst is compared only after an unmasked WR to it since the last ACT of
  its bank. A burst written only by masked writes is not compared.
- Read arrivals ``2*(stamp + t_rl) + t_dqsck`` are covered from 33 to 96
  beats, the range of the arrival queue depth of 3 (Vizela-DXE
  Specification, section 3.3). A ``t_rl`` or ``t_dqsck`` write outside it is
  refused. The LPDDR4X-1866 worst case arrives at 65 beats.
- The block is configured only through CFG packets on channel 0, with one
  register write per packet.
- The log stamp wraps after 2^32 core cycles, about 36.8 s at 116.7 MHz. The
  compared-burst counters wrap as well.
- An overdue refresh is reported once per bank until the next refresh of that
  bank.
- The TAP has no boundary-scan register.

12. Open Items
==============

The design is not signed off: no ``make signoff`` run from a clean
checkout has yet given ``SIGNOFF PASS`` at both levels with every own
check passing in one run. The layout of record is run 024, built stage
by stage. Its partition's release run reads ``SIGNOFF PASS`` (30
checks), with setup +0.045 ns at the slow corner, hold +0.020 ns at the
fast corner and 77.47 mW at the workload; its top's release run reads
``SIGNOFF PASS`` (31 checks), with setup +0.079 ns, hold +0.062 ns and
331.04 mW. Sign-off and the flow read the kit's standard-cell Liberty,
revision 0.1.4, at every corner, and every own check passes on run 024,
so ``signoff/pending`` holds no row. The current flow builds a top that
differs from run 024's in its eco stages (run 027, ``SIGNOFF PASS`` with
setup +0.153 ns and hold +0.063 ns, every own check passing; record
027), and run 028's flow changes its ring, fill and diodes (record 028).
The items that stay open are given in the following table.

.. list-table:: Open items
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Figure and run
     - State
   * - Clean build
     - run 024 was built stage by stage over two sessions, with stages
       kept by their input keys
     - run 025 rebuilt run 024's layout from a clean checkout and passed
       every step, but not in one run (record 025); run 026, from a
       clean checkout, hung in the top's eco_final route (record 026);
       the flow since ef2651e was run from the eco database on only
       (run 027, record 027)
   * - Thin top setup
     - +0.079 ns at the slow corner on ``u_log_write.read_pointer[2]``
       into ``u_merge.drop_total[16]``, hold +0.062 ns at the fast corner
       (sign-off, run 024)
     - met; a chip-level derate or a later ECO near this path has little
       margin
   * - Kit rules outside sign-off
     - on the top's GDS that commit f62d470 builds, the kit's extra and
       recommended rules break ``M1Fil.a1``, ``M2Fil.c``, ``M3Fil.c``
       and ``TM2.bR`` (2 markers on the ring), which the top's sign-off
       does not run
     - fixed in the flow (commit e60c712); ``make check-kit-rules`` found
       no marker on run 028's partition and on a GDS of run 028's top
       route stage; no final top of that flow yet (record 028)
   * - Antennas at the log SRAMs and long top nets
     - the kit's antenna deck, with a diode counted only on the layers that
       join it, reads 249, 240 and 226 on three ``u_log2`` SRAM address
       nets of the top that commit f62d470 builds, against 200; on run
       028's route stage, with a diode at every SRAM input, no SRAM net
       is over 200, but five top nets are over 220 (622.1 at most), and
       the eco stage's route stalled at u_log2's lower corners with
       1,248 and with 527 SRAM diodes, and slowed there without them
       before it ended clean (runs 028, 029)
     - sign-off's antenna check passes; since commits 4563408 and
       29f6537 the top's antenna stage reads the routed database layer by
       layer and places diodes at gates and SRAM inputs that reach 175,
       and no SRAM diode is placed before the global route; no GDS of
       that flow has been checked yet (record 029)
   * - Spare tie nets
     - the extractor left four tie nets in pieces in run 020; the top's
       last repair stage gives such a piece a tie of its own (three in
       run 024)
     - the extractor's cause is not known; an ECO that routes tie nets
       again must run the same check (``flow/common/spef_pieces.py``)
