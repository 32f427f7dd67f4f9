.. ============================================================
.. integration.rst    Integration notes for the chip team
.. ============================================================

=============================
Vizela-DXE Integration Notes
=============================

1. Block
========

Vizela-DXE is delivered as one hard block, ``dxe_top``, which contains the
four channel partitions ``u_ch0`` to ``u_ch3``. The chip sees only the ports
of ``dxe_top`` (Interface Description, section 3), its supply taps and its
outline. The planned outline is 4.32 x 2.88 mm (Vizela-DXE Specification,
section 6.2). Sizes and positions in these notes are planned values until the
first placed top is built, and the delivered LEF is authoritative.

The block uses every routing layer up to TopMetal2. Signals use Metal1 to
Metal5, and the supply grid uses TopMetal1 and TopMetal2. The chip must route
nothing over the block and reaches it only at its pins and supply taps.

2. Views Delivered
==================

The views are built by the repository's Makefile from a clean checkout, for
``dxe_top`` and for ``dxe_channel``. They are listed in the following table.

.. list-table:: Views
   :header-rows: 1
   :widths: 20 16 64

   * - View
     - Format
     - Content
   * - Layout
     - GDS
     - Final layout with fill. The top's GDS contains the four partitions.
   * - Abstract
     - LEF
     - Outline, pins, routing obstructions and the supply taps.
   * - Timing model
     - Liberty
     - One file per corner: slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
       fast (1.32 V, -40 C).
   * - Netlist
     - Verilog
     - Final netlist, for gate-level simulation.
   * - LVS netlist
     - SPICE
     - The netlist that the layout was compared with.
   * - Parasitics
     - SPEF
     - Extracted from the final layout, one file per corner.
   * - Constraints
     - SDC
     - One file per mode: ``func``, ``scan_shift`` and ``mbist``.
   * - Spare-cell map
     - text
     - Position and contents of every spare-cell group.
   * - IR results
     - report
     - Static drop on each rail at the workload power.
   * - BIST simulation
     - log
     - March C- and TAP simulation on the final netlist.

For RTL simulation of the chip, the block is simulated from its RTL with the
PDK's SRAM models (``sg13g2_sram``) and standard-cell models, since the
wrappers instantiate kit cells.

3. Instantiation
================

The chip instantiates ``dxe_top`` once, with no parameter. The partitions need
no instance of their own at the chip level. ``AQ_DEPTH`` is a module default
of ``dxe_channel`` and must not be overridden, because the hardened partition
is built with it.

The abstract is drawn in orientation R0, with the clock and reset pins at the
southwest corner. The block should be placed with that corner toward the
timing generator. In a mirrored placement every pin moves with its edge. MX,
for example, puts channels 0 and 1 on the south side.

4. Clocks
=========

The clocks and their sources are given in the following table. They are
asynchronous to each other.

.. table:: Clocks

   ============ ========================================== ================================ ======================
   Clock        Source                                     Frequency                        Pin
   ============ ========================================== ================================ ======================
   ``core_clk`` tester timing generator, device clock / 8  116.7 MHz, 25 MHz in scan shift  west edge, southwest
   ``host_clk`` host                                       50 MHz, 25 MHz in scan shift     west edge, southwest
   ``tck``      test controller                            up to 25 MHz                     west edge
   ============ ========================================== ================================ ======================

The pattern streams, the captured frames and ``sof_stop`` are timed against
``core_clk`` with the budgets of Interface Description, section 9. These
budgets count from the mean arrival of ``core_clk`` at the block's registers,
not from its clock pin, and every register on these paths is rising-edge. The
chip must therefore launch the inputs and capture ``sof_stop`` against the
clock as it arrives inside the block, which is the clock pin plus the block's
insertion delay of at most 5.1 ns. The block's Liberty model gives the
resulting arcs at the clock pin.

The block needs no device clock, because every command carries its device
clock as a stamp. Memory BIST runs on ``core_clk`` at 116.7 MHz.

5. Resets
=========

Each clock domain has its own active-low reset, asserted asynchronously and
released synchronously inside the block. The effect of each reset alone is
given in Interface Description, section 13. A reset of one domain can be
applied at any time while the other domain runs.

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
     - Release ``core_rst_n`` and ``host_rst_n``, in either order. Let R be
       the first ``core_clk`` edge at which ``core_rst_n`` is sampled high.
   * - 4
     - Send the first command or CFG packet at edge R+4 or later
       (Interface Description, section 13). Earlier inputs are ignored.
   * - 5
     - Release ``trst_n`` at any time. Five TCK cycles with ``tms`` high also
       reset the TAP.

After reset every bank is closed in the model and no timing constraint is
pending. ``drain_valid`` stays low until both domains are out of reset and the
log holds a record. When ``core_rst_n`` asserts during a drain, ``drain_valid``
falls within 3 ``host_clk`` cycles, and a word offered before it falls can
still be taken.

6. Supply
=========

The block has two rails, ``VDD`` (1.20 V nominal) and ``VSS``. Each rail
enters through three TopMetal2 taps on the north edge and three on the south
edge. On each edge the taps sit at x of about 0.17, 2.16 and 4.15 mm from the
west edge, with a ``VDD`` tap and a ``VSS`` tap side by side at each position.
The chip grid must connect every tap.

The static IR-drop budget of the block, 2% at 1.25 times the workload power,
counts from the taps inward. The drop of the chip grid up to the taps is
outside it and must be budgeted by the chip.

7. Pins
=======

The side of each group of pins is given in the following table.

.. table:: Pin sides

   ======================= ===============================================================
   Edge                    Ports
   ======================= ===============================================================
   north, west half        ``ch0_pat_*``, ``ch0_frm_*``
   north, east half        ``ch1_pat_*``, ``ch1_frm_*``
   south, west half        ``ch2_pat_*``, ``ch2_frm_*``
   south, east half        ``ch3_pat_*``, ``ch3_frm_*``
   east                    ``drain_valid``, ``drain_data``, ``drain_ready``
   west                    ``sof_stop``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``,
                           ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
   west, southwest corner  ``core_clk``, ``host_clk``, ``core_rst_n``, ``host_rst_n``
   ======================= ===============================================================

The pattern and frame pins of each channel lie over the outer edge of its
partition, 40 um from it, so each input net is a short stub from the die edge
to the partition pin.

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
     - Write ``t_rl`` and ``t_dqsck`` in an order that keeps every
       intermediate pair inside the covered range. A write outside it is
       refused, leaves the register as it was and gives a record with
       ``ev_cfg_refused`` (Interface Description, section 8.3).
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

9. Memory BIST
==============

Memory BIST is run through the TAP with the steps in the following table. It
tests all 20 SRAMs with March C- and takes 5,192 core cycles from its start
(44.5 us at 116.7 MHz, about 1,110 TCK cycles at 25 MHz).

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
     - Load instruction BIST_STATUS (0x3), keep six TCK cycles in
       Run-Test/Idle, then capture and shift out its 23 bits. Repeat until
       ``done`` is 1.
   * - 5
     - Read ``pass`` and the fail bit of each SRAM (Interface Description,
       section 11).
   * - 6
     - Precharge every bank before the next read. The log is empty and every
       shadow valid bit is clear, so no burst is compared until it is
       written again.

10. Known Limitations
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
