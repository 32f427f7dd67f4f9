=========================================
Memory BIST and TAP on the Final Netlists
=========================================

1. Design Under Test
====================

The memory BIST of ``dxe_top`` runs March C- on all 20 SRAMs at once: the
16 shadow SRAMs of 512x64 inside the four ``dxe_channel`` instances and
the four log SRAMs of 512x32 at the top. It is started and read through
the test access port. The testbench ``tb/dxe_bist_tap_tb.v``
(doc/verification.rst, section 5.2) drives the clocks, the resets and the
TAP pins, holds the pattern and frame ports idle and ties ``scan_mode``
and ``scan_en`` low. It reads the result as ``BIST_STATUS`` through the
TAP: bit 2 is the pass bit, bits 3 to 18 the shadow SRAMs' fail bits and
bits 19 to 22 the log SRAMs'.

The runs used the routed netlists given in the following table. The
top's netlist holds ``dxe_channel`` as a block, and its four instances
were linked with the partition's final netlist.

.. table:: Netlists

   ============ ===== ================================= ======= ==========
   Level        Run   Netlist                           Cells   Flip-flops
   ============ ===== ================================= ======= ==========
   dxe_channel  020   ``build/dxe_channel/6_final.v``   144,926 5,587
   dxe_top      020   ``build/dxe_top/6_final.v``       208,000 3,634
   ============ ===== ================================= ======= ==========

The cell counts include fill and decap cells (the top's rounded). Both
netlists are those of run 020, in which partition run 018 was rebuilt
with equal sign-off figures and the top was built on its views. The runs
were first made on top run 017 with partition run 018, with the same
results and cycle counts.

2. Simulation Set-up
====================

The simulations are zero-delay gate-level runs in Icarus Verilog 13. The
standard cells come from the kit's Verilog models as shipped with the
flow (``platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v``), in a copy whose
flip-flop and latch outputs change 100 ps after the clock. Without that
delay a flip-flop behind a deeper clock buffer chain takes its
neighbour's new value. The SRAMs are the kit's behavioural models, or
one of the project's stuck-cell models from ``tests/cases`` in the
failing runs.

The stuck-cell models of both macros (``sram_1p_512x64_stuck_cells.v``,
``sram_2p_512x32_stuck_cells.v``) are armed by ``+sram_faults`` and read
a stuck 1 at address 511 in the first BIST session in the SRAMs of their
``STUCK_SET`` (``20'h56969``): shadow SRAMs 0 and 3 of channels 0 and 2,
shadow SRAMs 1 and 2 of channels 1 and 3, and log SRAMs 0 and 2. The
log model reads the fault through port B. The shadow case
``sram_shadow_stuck_bit.v`` holds read data bit 37 at 1 in shadow SRAM 2
of channel 1. A failing run passes the check only when ``BIST_STATUS``
names exactly those SRAMs.

``scripts/check_bist_tap`` compiles a counter beside the testbench under
a common top. It counts the core cycles with any macro's BIST enable
high, the BIST operations of each macro, and the tck cycles of the TAP
session, following the TAP state from ``tms``. The SRAM instances are
found from the netlists' own instance names. The targets are in
``scripts/bist_netlist.mk``, which the runs read alone, with a work
folder of their own:

.. code-block:: text

   make -j3 -f scripts/bist_netlist.mk check-bist-tap-netlist check-bist-tap-netlist-bad \
     CHECK_TOP_BUILD=build/dxe_top_final CHECK_CHANNEL_BUILD=build/dxe_channel \
     BIST_NETLIST_WORK=build/probe_bist/net018

Included from the Makefile, the targets take the work folder
``build/checks/bist_tap_netlist``.

3. Results
==========

The results of the gate-level runs are given in the following table.
Every run compiled in about 35 s and simulated 80.2 us, three at a time
on three cores. Each ``-bad`` target passed, because the bench failed
BIST on exactly the SRAMs with stuck cells and on nothing else.

.. table:: Gate-level runs, run 020 (wall times of the run 017 pair)

   ======================================= ================== ========================== ======= =========
   Target                                  SRAM models        SRAMs failed by BIST       Bench   Wall time
   ======================================= ================== ========================== ======= =========
   check-bist-tap-netlist                  kit                none                       PASS    8.5 min
   check-bist-tap-netlist-bad-shadow_bit   shadow stuck bit   shadow 2 of channel 1      FAIL    8.5 min
   check-bist-tap-netlist-bad-shadow_cells 512x64 stuck cells 8 shadow SRAMs (section 2) FAIL    8.5 min
   check-bist-tap-netlist-bad-log_cells    512x32 stuck cells log 0 and log 2            FAIL    8.8 min
   ======================================= ================== ========================== ======= =========

The passing run with partition run 015's netlist also passed, with the
same cycle counts, in 8.8 min.

The cycle counts, the same in every run, are given in the following
table. They agree with those of the RTL.

.. table:: Cycle counts

   ======================================================== =============
   Count                                                    Value
   ======================================================== =============
   core cycles with a BIST enable high                      5,141
   BIST operations on each of the 20 SRAMs                  5,120
   core cycles from ``BIST_RUN`` to the read of the done    5,367
   bit (in polls of 214 core cycles)
   ``BIST_STATUS`` polls                                    25
   tck cycles from ``BIST_RUN`` to the last poll            1,152
   tck cycles of the TAP session, ``trst_n`` to the verdict 2,005
   tck cycles in Shift-IR and Shift-DR                      1,114
   IR scans, DR scans                                       46, 47
   ======================================================== =============

March C- takes 10 operations on each of 512 addresses, so 5,120. The 21
further cycles of enable are the controller's settling and switching.
The TAP session includes the wait, in Run-Test/Idle, for the overdue
refresh reports that the bench drains and counts after BIST.

The passing run on the final netlists reads:

.. code-block:: text

   BIST_TAP IDCODE after reset 1d4e0001
   BIST_TAP BYPASS shifted 0a5 to 14a
   BIST_TAP BIST_STATUS 00000000000000000000110 after 25 polls, 5367 core cycles after BIST_RUN (a poll takes 214)
   BIST_TAP STATUS drops 5 5 5 5, occupancy 0
   BIST_TAP drained records 3 3 3 3
   BIST_TAP PASS
   check_bist_tap: PASS

The run with stuck cells in the shadow SRAMs reads:

.. code-block:: text

   BIST_TAP BIST_STATUS 00000110100101101001010 after 25 polls, 5367 core cycles after BIST_RUN (a poll takes 214)
   BIST_TAP fault: BIST did not pass (core edge 6281)
   BIST_TAP fail bit: shadow SRAM 0 of channel 0
   BIST_TAP fail bit: shadow SRAM 3 of channel 0
   BIST_TAP fail bit: shadow SRAM 1 of channel 1
   BIST_TAP fail bit: shadow SRAM 2 of channel 1
   BIST_TAP fail bit: shadow SRAM 0 of channel 2
   BIST_TAP fail bit: shadow SRAM 3 of channel 2
   BIST_TAP fail bit: shadow SRAM 1 of channel 3
   BIST_TAP fail bit: shadow SRAM 2 of channel 3
   BIST_TAP FAIL: 2 faults
   check_bist_tap --bad --case shadow_cells: PASS (BIST failed exactly the SRAMs with stuck cells in sram_1p_512x64_stuck_cells.v, as it must)

The run with stuck cells in the log SRAMs reads:

.. code-block:: text

   BIST_TAP BIST_STATUS 01010000000000000000010 after 25 polls, 5367 core cycles after BIST_RUN (a poll takes 214)
   BIST_TAP fault: BIST did not pass (core edge 6281)
   BIST_TAP fail bit: log SRAM 0
   BIST_TAP fail bit: log SRAM 2
   BIST_TAP FAIL: 2 faults
   check_bist_tap --bad --case log_cells: PASS (BIST failed exactly the SRAMs with stuck cells in sram_2p_512x32_stuck_cells.v, as it must)

The RTL modes of the check were run again with the new script, at 13 s
each: ``check_bist_tap`` passes, and each of the three bad cases fails
BIST on exactly its SRAMs, with the same cycle counts as the netlists.

4. Not Covered
==============

- The partition was simulated only inside the top, as its four
  instances, because the TAP and the BIST controller are at the top.
- The runs are zero-delay. Timing in the mbist mode is left to static
  timing, which sign-off meets in run 020 (record 020).
- The stuck-cell models' second session (stuck 0 at address 0 in the
  other SRAMs) is not reached, because the bench runs BIST once.
- Only the first and last fail map line of each channel was read
  (``--all-lines`` reads all 64).

Run 021
=======

The clean checkout's ``make signoff`` of release 1.0 ran
``check-bist-tap-netlist`` and its three bad cases on the final netlists
of partition run 018 (as rebuilt) and top run 021. The passing run gave
the same counts as run 020 (BIST enable high for 5,141 core cycles, 5,120
BIST operations on each of 20 SRAMs; 2,005 ``tck`` cycles after
``trst_n``, 46 IR and 47 DR scans, 1,152 ``tck`` cycles from ``BIST_RUN``
to the last of 25 ``BIST_STATUS`` reads), and each stuck-cell run failed
on exactly its SRAMs (``shadow_bit``, ``shadow_cells``, ``log_cells``).

Run 022
=======

``check-bist-tap-netlist`` and its three bad cases ran again on the final
netlists of partition run 018 and top run 022 (record 022), with the same
counts as run 021 (BIST enable high for 5,141 core cycles, 5,120 BIST
operations on each of 20 SRAMs; 2,005 ``tck`` cycles after ``trst_n``,
1,152 ``tck`` cycles from ``BIST_RUN`` to the last of 25 ``BIST_STATUS``
reads), and each stuck-cell run failed on exactly its SRAMs.
