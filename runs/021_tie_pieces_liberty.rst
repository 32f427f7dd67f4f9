=====================================================
Run 021: Spare Ties Extracted Whole, Flat Liberty
=====================================================

1. Cause
========

Run 020 (record 020) left one sign-off item and two own-check misses:

- sign-off parasitics on the top: 4 of 26,685 nets extracted in pieces,
  all tie nets of spare groups (``spare_46_low``, ``spare_171_low``,
  ``spare_175_low``, ``spare_183_low``), LVS of the same layout clean;
- flat timing setup -0.223 ns in func and mbist at the slow corner inside
  ``u_ch2`` (``u_arrival_queue.head_sel[0]`` to
  ``u_align.lane_data[175]``), a path that the partition's sign-off times
  at +0.064 ns;
- flat timing hold -0.004 ns at the fast corner into ``u_ch1``'s
  configuration ``write_addr[0]``.

2. Tie nets in pieces
=====================

The sign-off extraction (OpenRCX through ``extract_parasitics``) takes
8 seconds on the top's final database, so it was run on its own with the
same cut resistances and rules. It gave the same four nets, read with a
new script that joins each net's nodes through its resistors
(``flow/common/spef_pieces.py``). In ``spare_175_low``:

.. code-block:: text

   net spare_175_low pieces 2
     piece 1 driver: spare_175_0/A1 spare_175_0/A0 spare_175_0/S spare_175_3/B
                     spare_175_3/A spare_175_1/A2 spare_175_1/A1 spare_175_1/B1
                     spare_175_tie/L_LO
     piece 2: spare_175_2/B1 spare_175_2/A1 spare_175_2/A2

The router writes each wire segment of a net as a path of its own; the
extractor first orders them into a tree from the driver. After that
ordering, ``spare_175_low``'s wire held a second root path that starts at
``spare_175_2/A2`` (an ``sg13g2_o21ai_1``), whose Metal2 branch ends at
(331.20, 2095.80) um, on the point where the tree's own Metal2 segments
from the south and the east, a Via1 and a Via2 meet. The shapes overlap
there, and LVS joins them; the ordering does not, so the o21ai's three
inputs form a piece without a resistor to the tie. In the other three nets
the detached piece also starts at a spare cell's pin (an o21ai in three, a
piece of five cells in ``spare_46_low``).

Trials on run 020's databases:

.. table:: Trials on the tie nets

   =============================================== ================================
   Trial                                           Nets in pieces
   =============================================== ================================
   extraction as sign-off runs it                  4
   wires marked unordered, then extracted          4
   each wire decoded into a graph and written back 4
   the four wires removed and routed again in      4 (the router gave the same
   their surroundings (163 s)                      wires)
   each detached piece on a tie cell of its own,   0, with 0 DRC markers
   placed beside its cells, both nets routed
   =============================================== ================================

Before the fix, the last repair stage (``eco_final``) of run 020 had routed
all 272 tie nets again, which turned 2 such nets into 4 (record 020).

3. Flat timing against sign-off
===============================

The partition's sign-off session (its Liberty, database, SPEF and
``func`` SDC, as sign-off's timing script reads them) reported the path
at +0.064 ns; the flat session on the same SPEF data gave each net 3 to 7%
more load (``head_sel[0]``'s Q: 0.079 pF against 0.074 pF). The flat
session read the kit's standard-cell Liberty (``libs.ref``, revision
0.1.4), and sign-off and the flow read the flow platform's copy (revision
0.1.3). With the kit's revision in the partition's sign-off session the
same path read -0.231 ns, with the flat session's loads. The SRAM views
that sign-off reads are byte for byte the kit's (it mends the platform's
1P ``max_capacitance`` of "6.4e-14" to 0.064).

The flat session and the IR check's typical Liberty now read the standard
cells that sign-off reads. The difference between the two revisions
stands as a weakness of the sign-off basis: the design is signed off on
the platform's revision 0.1.3, and the kit's newer 0.1.4 times this
partition path 0.29 ns slower (section 6).

4. Changes
==========

.. table:: Changes of run 021

   ================================== ================================================ =========
   Item                               Change                                           Commit
   ================================== ================================================ =========
   Tie pieces                         ``eco_final`` writes its database after the      3c1db1a,
                                      ECO route, extracts it in a session of its own   7090f0b,
                                      and lists nets in pieces; each piece without     next
                                      the driver gets a tie cell of its own (a new
                                      ``spare_GROUP_tie_N`` beside its cells, the
                                      pins on ``spare_GROUP_low_N``), routed; again
                                      until none is in pieces (3 rounds at most),
                                      then the antenna rounds and one more check
   Check of the pieces                ``flow/common/spef_pieces.py``, bad case         3c1db1a
                                      ``tests/cases/spef_split_net.spef`` in CI
                                      (``make check-spef-pieces-bad``)
   Flat Liberty                       standard cells from the flow platform, as        fbcf15f
                                      sign-off reads them; the IR check's typical
                                      Liberty too
   ================================== ================================================ =========

The first run 021 placed the tie rounds after the antenna rounds. The tie
round's route then left 2 nets over the antenna ratio (816 against 200 on
``u_cfg_decode.packet_data[10]``'s net), so the order was changed and the
stage run again.

5. Results
==========

The top was built again from the eco stage of run 020 with ``make -o
channel-views top-backend TOP_CHANNEL_VIEWS=build/dxe_channel/final_views``
at 8 threads: ``eco_final`` 1,210 s (three antenna rounds included),
finish 88 s, GDS 520 s. The stage's own figures:

.. code-block:: text

   before   setup slow  -0.328 with scan_en 0,  -0.328 with scan_mode 1; hold slow   0.221, fast   0.054
   after    setup slow   0.154 with scan_en 0,   0.154 with scan_mode 1; hold slow   0.232, fast   0.061
   nets routed again             342
   tie pieces tied apart           4
   drc markers                     0
   antenna nets before             2
   antenna violations              0

   extraction pieces, round 1: 26685 nets, 4 in pieces, 4 pieces without the driver
   spare_46_tie_1 drives 11 pins of spare_46_low, now spare_46_low_1
   spare_171_tie_1 drives 3 pins of spare_171_low, now spare_171_low_1
   spare_175_tie_1 drives 3 pins of spare_175_low, now spare_175_low_1
   spare_183_tie_1 drives 3 pins of spare_183_low, now spare_183_low_1
   extraction pieces, round 2: 26689 nets, 0 in pieces, 0 pieces without the driver
   extraction pieces, round last: 26689 nets, 0 in pieces, 0 pieces without the driver

Sign-off's parasitics check alone (``--only parasitics``) then passed, 3
of 3 items. The sign-off runs were:

.. code-block:: sh

   signoff run signoff/dxe_channel.toml --release -j 6 --out build/signoff_release/dxe_channel
   signoff run signoff/dxe_top.toml --release -j 6 \
     -D channel_signoff=build/signoff_release/dxe_channel --out build/signoff_release/dxe_top
   make signoff    # clean checkout of 3d7a9c0, build/ linked to this run's build folder

.. table:: Sign-off runs of release 1.0

   ============================ ================================================
   Run                          Verdict
   ============================ ================================================
   partition, release           ``SIGNOFF PASS``, 30 checks
   top, release                 ``SIGNOFF PASS``, 31 checks; DRC 2,067 s, LVS
                                1,204 s
   ``make signoff``, clean      partition ``SIGNOFF PASS`` (30 checks), top
   checkout                     ``SIGNOFF PASS`` (31 checks); every stage up to
                                date by its content key, none rebuilt
   ============================ ================================================

The top's release run read setup +0.154 ns (func and mbist, slow corner,
``u_log_write.log_data[57]``), hold +0.061 ns (fast corner,
``u_tap.dr[1]``), worst recovery +0.641 ns, clock latency 4.223 ns, skew
0.641 ns, clock slew 141.3 ps, power 324.82 mW, IR 0.753% on VSS and
0.658% on VDD, 0 DRC violations. Its record check passed against run 020's
row of ``runs/signoff.csv`` (within 2%), so that row was not written again.
A release run takes figures from the record and cannot write it
(``--release --record`` stops with ``SIGNOFF ERROR``).

6. Own checks
=============

In the clean checkout's ``make signoff`` (``make checks checks-layout
check-scan-shift-top`` on the final databases and netlists, then
``check-bist-tap-netlist`` and its bad cases):

.. table:: Own checks on run 021

   ============================== ================================================ =========
   Check                          Result                                           Verdict
   ============================== ================================================ =========
   flat timing, slow              setup +0.066 ns in func and mbist, +0.813 ns in  PASS
                                  scan_shift; hold +0.176 ns
   flat timing, fast              setup +2.596 ns; hold +0.030 ns (func,           PASS
                                  scan_shift), +0.031 ns (mbist)
   clock tree                     slow: insertion 4.768 ns, skew 0.747 ns; fast:   PASS
                                  2.230 ns, 0.359 ns
   physical                       partition 2.59%, reach 135.9 um, decap 3.31%,    PASS
                                  utilization 52.2%; top 5.83%, reach 127.6 um,
                                  decap 3.06%
   static IR at 1.25x             VDD 15.67 mV (1.306%: top 12.60, partition       PASS
                                  3.07), VSS 17.64 mV (1.470%: 14.50, 3.14)
   scan shift                     partition 8 chains, 5,515 of 5,515; top 40       PASS
                                  chains, 25,522 of 25,522
   four-state, BIST through TAP   both final netlists                              PASS
   BIST and TAP, netlists         pass; stuck-cell runs fail on exactly their      PASS
                                  SRAMs
   bad cases                      each fails as it must                            PASS
   ============================== ================================================ =========

The clock tree and IR figures differ from run 020's (4.812 and 0.754 ns;
VDD 1.317%, VSS 1.481%) because these checks now read the Liberty that
sign-off reads (section 3).

The flat sessions were also run on run 021 with the kit's Liberty
revision 0.1.4 in a copy of the scripts outside the repository. They gave
run 020's figures: setup -0.223 ns (TNS -11.559 ns) in func and mbist at
the slow corner, +0.691 ns in scan_shift, hold +0.127 ns; at the fast
corner setup +2.597 ns and hold -0.004 ns in every mode.

7. Open
=======

- The design is signed off on the platform's Liberty revision 0.1.3. With
  the kit's revision 0.1.4 the figures of section 6's last paragraph stand
  as misses; no repair was made for them.
- The extractor's cause for the pieces is not known; ``eco_final`` repairs
  them by ties and stops if they remain after three rounds.
- ``make signoff`` from an empty ``build/`` was not run for release 1.0;
  run 020 built both levels from an empty ``build/``, with the
  ``eco_final`` stage of that time.
