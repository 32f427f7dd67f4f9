=======================================================
Run 005: BIST Background Copies and Early SRAM Clock
=======================================================

1. Cause
========

Run 002 left two kinds of failing paths in the partition. The BIST write
background register drove the 256 BIST data pins of the four SRAMs through a
chain of ``sg13g2_buf_1`` stages along the 1.2 mm column (-0.357 ns placed).
After the first clock tree of this session the read path from each SRAM to
its data register failed instead, by 0.203 ns at the slow corner:

.. code-block:: text

   1.854 ^ u_shadow.g_quarter[0].u_sram.u_macro/A_CLK
   8.899 ^ u_shadow.g_quarter[0].u_sram.u_macro/A_DOUT[12]   (7.045 ns, 0.135 pF)
  10.229 ^ u_shadow.read_data[12]$_DFF_P_/D
  -0.203   slack (VIOLATED)

The SRAM pins lie on the bottom edge, up to 0.8 mm from the logic, so every
read data net carries about 0.14 pF. The tree had delayed the SRAM clock
pins to the registers' mean arrival with a chain of eight delay buffers,
while the paths into the SRAMs had at least 2.7 ns to spare.

2. Fix
======

- RTL (``rtl/dxe_ch_data_bist_collar.v``): one background register for each
  SRAM, in a module of its own (``dxe_ch_data_bist_background``) that
  synthesis keeps apart (``SYNTH_KEEP_MODULES``), since Yosys merges equal
  registers, with or without a ``keep`` attribute on the register.
- Clock tree (``flow/dxe_channel/cts.tcl``): after the tree is built, the
  SRAM clock pins leave the delay chain and hang on the net ahead of it,
  through a trunk buffer and one ``sg13g2_buf_16`` at each SRAM's channel
  mouth. The SRAMs are then clocked about 0.85 ns before the registers.

3. Result
=========

Placement ran once with the RTL change (``make channel-place`` at 8 threads,
923 s), and the clock tree with both changes. The figures are given in the
following table, at the slow corner unless noted.

.. table:: Before and after

   ================================== ================ ================
   Figure                             Before           After
   ================================== ================ ================
   Placed WNS, ideal clocks           -0.126 ns        -0.234 ns
   Placed worst path                  BIST background  SRAM read data
   WNS after the tree                 -0.203 ns        -0.001 ns
   TNS after the tree                 -10.55 ns        -0.001 ns
   Hold after the tree, fast          -0.009 ns        +0.068 ns
   SRAM ``A_CLK`` arrival             1.854 ns         about 1.2 ns
   SRAM clock pin slew                0.264 ns         0.13 ns
   Worst setup into an SRAM           2.69 ns          1.95 ns
   Register arrival, mean / spread    2.031 / 0.342 ns 2.043 / 0.346 ns
   Global route overflow at placement 1,233            1,255
   ================================== ================ ================

The "before" placement is the one of this session without the RTL change;
its -0.126 ns already came from a placement that happened to put the single
background register nearer the column. The two endpoints left after the
tree are the flow SDC's ``scan_en`` bound, which no sign-off mode times
(run 002, section 2).

4. Not Checked
==============

The skew of 0.346 ns is within 4 ps of the 0.35 ns split. The early SRAM
clock is judged here with placement parasitics; routed figures are in the
back-end record.
