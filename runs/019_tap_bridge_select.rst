==========================================
Run 019: TAP Bridge Line Select Registered
==========================================

1. Cause
========

The top's sign-off run 017 missed func setup at the slow corner by
-0.524 ns on 32 endpoints, all of them bits of ``u_tap_bridge.snapshot``.
The worst path, from the run's ``timing/func/slow_1p08V_125C/setup.rpt``
(clock tree buffers left out):

.. code-block:: text

   Startpoint: u_tap_bridge.fmap_line[2]$_DFFE_PN0P_
   Endpoint: u_tap_bridge.snapshot[11]$_DFF_PN0_
      6  211.1870  0.5635  0.7635   5.4124 v u_tap_bridge.fmap_line[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
      5  155.3584  0.9816  0.8204   7.1617 ^ fanout15357/X (sg13g2_buf_1)
      8   87.3325  0.5565  0.7980   7.9597 ^ fanout15356/X (sg13g2_buf_1)
      1  131.0748  0.9319  0.8211  11.8538 ^ _11873_/Y (sg13g2_a21oi_2)
      1    5.6068  0.0701  0.7031  13.1328 v hold15095/X (sg13g2_dlygate4sd3_1)
                                    -0.5237   slack (VIOLATED)

The bridge loaded ``fmap_line`` on the edge that set ``snap_pending``, and
the snapshot on the next edge through the gate ``u_snapshot_gate``. The
64:1 fail-map line select (``read_line`` to ``read_value`` in
``dxe_top_fail_map``) and the snapshot's case mux therefore shared one
cycle. From the line register's output to the snapshot's D pin the path
took 7.72 ns, of which 0.70 ns is a hold delay cell on ``snapshot[11]``.
The line register drives the select of all 64 lines, and the repair
spread it through ``sg13g2_buf_1`` fanout stages with slews up to 0.98 ns.

2. Change
=========

``rtl/dxe_top_tap_bridge.v`` registers the selected line in
``fmap_selected`` (17 bits) on the ungated ``core_clk``. It loads every
cycle, so the line select has a full cycle into a plain register. A new
register ``snap_load`` follows ``snap_pending`` by one edge and drives
both the snapshot gate's enable and the toggle of ``snap_ack``, so the
acknowledge still toggles on the edge that loads the snapshot, and FMAP_READ
takes the snapshot from ``fmap_selected``. The other read registers pass
through the same case mux as before, sampled one edge later. Reset values,
the gate's test enable (``scan_mode``) and the TAP side are unchanged.

The following table gives the snapshot's timing in core edges, counted
from the edge at which the synchronized request is first seen (the
request event).

.. table:: Snapshot timing in core edges after the request event

   ================================= ============ ===========
   Step                              Before       After
   ================================= ============ ===========
   ``snap_pending``, ``fmap_line``   1            1
   ``fmap_selected``                 --           2
   ``snapshot`` and ``snap_ack``     2            3
   ================================= ============ ===========

In the bench ``dxe_bist_tap_tb`` with a probe added outside the
repository, the acknowledge toggled at most 5 core edges after the TAP's
request toggle (4 before), and the read snapshot was ready 2 to 3 ``tck``
edges after the Update (2 before), over 316 requests. With ``tck`` at
40 ns the acknowledge toggles at most 6 core cycles (51.4 ns) after the
request even with one extra cycle in the request's synchronizer, so the
specification's limit of 3 ``tck`` cycles and the six cycles in
Run-Test/Idle of the Interface Description still hold, and no document
was changed.

3. Checks
=========

The checks were run on the RTL of this change, pinned to three cores.

.. table:: Checks on the RTL

   ==================================================== ==========================
   Check                                                Result
   ==================================================== ==========================
   ``scripts/check_bist_tap``                           pass
   ``scripts/check_bist_tap --bad``                     fails, as it must (shadow
                                                        SRAM 2 of channel 1)
   ``scripts/check_bist_tap --all-lines``               pass, all 64 lines read
   ``scripts/check_xprop``                              pass
   ``scripts/check_xprop --bad``                        fails, as it must
   sign-off ``bench``                                   pass, 17 of 17
   sign-off ``coverage``                                pass
   sign-off ``mutants``                                 pass, 28 of 30 and 19 of
                                                        20 (as in run 017)
   sign-off ``rtl``                                     fails, against run 017's
                                                        netlist (below)
   ==================================================== ==========================

The sign-off checks ran as ``signoff run signoff/dxe_top.toml --only
bench,coverage,mutants,rtl -j 3`` (verdict ``SIGNOFF FAIL`` on ``rtl``
alone). The ``rtl`` check compares the RTL with the final netlist of the
last top build, which predates this change, and reads:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 426 s
           fail registers: 129 of 3602 registers' next states differ from the RTL: u_tap_bridge.snap_ack, u_tap_bridge.snapshot[0], ...
           note: 18 registers of the RTL have no partner: u_tap_bridge.fmap_selected[0], ...

The differing registers are exactly ``snap_ack`` and the 128 snapshot
bits, and the 18 new ones are ``fmap_selected`` and ``snap_load``, so the
check is expected to pass once the top is rebuilt. The mutant draw is that of run
017, and none of its mutants lies in the new registers. Its survivors are
the three known ones (``u_log_write.host_clear_ack`` reset,
``u_bist.address[4]``, ``u_ch1.u_arrival_queue.take``).

4. Open
=======

The timing of the new structure is not known: the top has not been
synthesized, placed or routed with it, so the func setup figure of run
017 stands until the next top run. The scan shift checks and the gate-level
benches were not run, since they need a new netlist.
