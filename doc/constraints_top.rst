=========================================
Vizela-DXE Top-Level Constraints and Flow
=========================================

1. Top-Level Design
===================

``dxe_top`` holds the four channel partitions ``u_ch0`` to ``u_ch3`` as
hardened macros, the four fail log SRAMs (RM_IHPSG13_2P_512x32_c2_bm_bist)
and its own logic, planned at about 11,000 cells. The partitions are timed at the top
by their Liberty views and placed from their abstract LEF. The top is built
by ORFS up to synthesis and by its own OpenROAD stages from the floorplan to
placement.

2. Clocks
=========

The three clocks are named after their ports and are asynchronous to each
other. Their periods and uncertainties are given in the following table. The
setup uncertainty is 3% of the functional period (rounded up for
``core_clk``) and 1.2 ns in scan shift. The hold uncertainty is 0.05 ns for
every clock.

.. table:: Clocks

   ========== ======== ============== ============== ================ ============
   Clock      Port     Period, func   Period,        Setup            Setup
                       and mbist      scan_shift     uncertainty,     uncertainty,
                                                     func and mbist   scan_shift
   ========== ======== ============== ============== ================ ============
   core_clk   core_clk 8.569 ns       40 ns          0.258 ns         1.2 ns
   host_clk   host_clk 20 ns          40 ns          0.6 ns           1.2 ns
   tck        tck      40 ns          40 ns          1.2 ns           1.2 ns
   ========== ======== ============== ============== ================ ============

Clocks are ideal until the clock tree is built. The constraints can be read
again after the tree with ``::clock_tree_built`` set to 1, which makes every
clock propagated and moves the port budgets to the mean clock arrival at the
registers (section 4).

3. Modes
========

Each mode has its own SDC file, and the three share one file of common
constraints. ``func`` is the main mode and is also the mode the flow reads.
The case analysis of each mode is given in the following table.

.. table:: Case analysis by mode

   ============ ========== ========== ==================== ====================================
   Mode         scan_en    scan_mode  Log clock mux select Purpose
   ============ ========== ========== ==================== ====================================
   func         0 (free)   0          0 (host_clk)         functional operation
   mbist        0 (free)   0          1 (core_clk)         memory BIST at the core clock
   scan_shift   1          1          0 (host_clk)         scan shift at 25 MHz, with
                                                           ``core_rst_n`` and ``host_rst_n`` at 1
   ============ ========== ========== ==================== ====================================

The log clock mux select is the ``S`` pin of the sg13g2_mux2_2 cell in the
``dxe_clock_mux`` of each ``dxe_sram_log`` wrapper, which feeds ``B_CLK`` and
``B_BIST_CLK`` of its macro. The pins are found by the wrapper's instance
names. ``scan_en`` is low in functional operation and in memory BIST. The
flow reads ``func`` with ``scan_en`` free (the bracket in the table), so that
the shift paths are timed at the core period and get hold repair; sign-off's
``func`` and ``mbist`` modes add ``sdc/dxe_top_scan_off.sdc``, which holds
it at 0, as the partition's constraints do in those modes. Left free there,
``scan_en`` read 1.5 ns short at the top's host_clk flip-flops, which the
crossing bound of 8.5 ns times from the port's budget (run 007, tree
database). In ``scan_shift`` the flip-flops take their
scan input, and the functional paths from the ports into the registers are
blocked.

4. Port Budgets
===============

Every input and output delay is set against the mean clock arrival at the
registers of its clock, through ``at_mean_arrival`` of the sign-off tool's
SDC procedures. Before the tree this is the ideal clock edge. Every minimum delay
is 0. The maximum delays are given in the following table.

.. table:: Maximum port delays

   ======================================== ========= ============ ============
   Ports                                    Clock     func, mbist  scan_shift
   ======================================== ========= ============ ============
   ``ch*_pat_*`` inputs                     core_clk  3.9 ns       16 ns
   ``ch*_frm_*`` inputs                     core_clk  4.3 ns       16 ns
   ``sof_stop`` output                      core_clk  3.4 ns       16 ns
   ``drain_ready`` input                    host_clk  9.0 ns       16 ns
   ``drain_valid``, ``drain_data`` outputs  host_clk  9.0 ns       16 ns
   ``tms``, ``tdi`` inputs                  tck       16 ns        16 ns
   ``tdo`` output                           tck       16 ns        16 ns
   ``scan_in[37:0]``, ``scan_out[37:0]``    core_clk  3.43 ns      16 ns
   ``scan_in[39:38]``, ``scan_out[39:38]``  host_clk  8.0 ns       16 ns
   ``scan_en``, ``scan_mode`` inputs        core_clk  3.43 ns      16 ns
   ``core_rst_n``                           core_clk  0            0
   ``host_rst_n``                           host_clk  0            0
   ``trst_n``                               tck       0            0
   ======================================== ========= ============ ============

Ports without a budget of their own get 40% of their clock's period. Scan
bits 0 to 31 carry the partition chains (bits 8K to 8K+7 to partition K) and
bits 32 to 37 the top's core_clk chains, so they are timed on ``core_clk``.
Bits 38 and 39 carry the top's two ``host_clk`` chains and are timed on
``host_clk``. In ``mbist`` the registers of these chains behind the log
macros' port B clock muxes run on ``core_clk``, so a host budget of 8 ns
alone exceeds the 8.5 ns ``host_clk`` to ``core_clk`` bound on the paths
into them (run 012: -4.65 ns from ``scan_in[38]``). A smaller budget in
``mbist`` (0 ns, or the core chains' on ``core_clk``) was tried in run 014 and
failed sign-off's ``sdc`` check, which holds every port to 40% of its
clock's period, so the budget stands. From run 015 the host chains begin
and end on registers that stay on ``host_clk`` in every mode (section 8).
``tdo`` is launched on the falling edge of ``tck`` and captured
outside on the rising edge, which leaves 4 ns less the setup uncertainty
from the falling edge to the port. The resets have no budget of their own,
because each is bounded from the port by a maximum delay (section 5) in
func and mbist. In ``scan_shift``, ``scan_mode`` takes ``core_rst_n`` and
``host_rst_n`` past their synchronizers straight to about 3,300 registers.
The tester holds both resets high from the start of a load to the end of
its unload, as the scan shift simulation does, and may pulse them only in
capture cycles with ``scan_en`` low, which no mode here times. The
``scan_shift`` constraints therefore hold them at 1 by case analysis, and
the reset trees carry no transition in shift. Up to run 017 the 8.5 ns
bound was applied in ``scan_shift`` too. It timed the whole reset tree
from a port arrival at the registers' mean clock arrival, which left the
tree about 4.3 ns (run 017: recovery -0.648 ns at 1,646 registers, setup
-0.416 ns into ``u_ch1/core_rst_n``). Two other forms were tried on run
012's database and set aside: a shift budget of 16 ns with no bound failed
recovery by 16.6 ns at the ``tck`` registers that ``core_rst_n`` also
resets, under the ``core_clk`` to ``tck`` bound, and no budget with no
bound failed sign-off's ``sdc`` check, which wants 40% of the period on
every port without a bound.

Every input except the clocks is driven by sg13g2_buf_4 and the clock ports
by sg13g2_buf_8. Every output drives 20 fF. Cell and net delays are derated
by 0.95 early and 1.05 late.

5. Exceptions
=============

Each exception is written with its reason directly above it in the SDC. No
clock groups are used, so every crossing keeps a bound. The exceptions are
listed in the following table.

.. table:: Timing exceptions

   ============================ =========================== ==========================================
   Paths                        Exception                   Reason
   ============================ =========================== ==========================================
   from ``core_rst_n``          max delay 8.5 ns, no hold   asserted asynchronously, released through
                                                            the core reset synchronizer
   from ``host_rst_n``          max delay 8.5 ns, no hold   asserted asynchronously, released through
                                                            the host reset synchronizer
   from ``trst_n``              max delay 8.5 ns, no hold   asserted asynchronously, released while
                                                            ``tck`` is stopped
   ``core_clk`` to ``host_clk`` max delay 8.5 ns, no hold   Gray-coded write pointer and reset
                                                            handshake, two-stage synchronizers
   ``host_clk`` to ``core_clk`` max delay 8.5 ns, no hold   Gray-coded read pointer and reset
                                                            handshake, two-stage synchronizers
   ``core_clk`` to ``tck``      max delay 8.5 ns, no hold   TAP read registers, copied after an update
                                                            and stable for six TCK cycles
   ``tck`` to ``core_clk``      max delay 8.5 ns, no hold   TAP requests, two-stage synchronizers
   log macros' ``B_MEN``,       checks disabled (mbist)     in memory BIST the macros take port B
   ``B_REN``, ``B_ADDR``                                    from their BIST pins and ignore these,
                                                            and the drain is stopped
   log clock mux select         case analysis               section 3
   ``scan_en``, ``scan_mode``   case analysis               section 3
   ``core_rst_n``,              case analysis (scan_shift)  held high by the tester through shift,
   ``host_rst_n``                                           section 4
   ============================ =========================== ==========================================

Every maximum delay is set with ``-ignore_clock_latency``, so it bounds the
data path alone, before and after the clock tree.

In ``mbist`` the log macros' setup and hold checks of ``B_MEN``, ``B_REN``
and ``B_ADDR`` against ``B_CLK`` are disabled (``set_disable_timing``), since
each macro then takes port B from its BIST pins. A false path there would
leave the ``host_clk`` to ``core_clk`` crossing without a bound, and the
8.5 ns bound cannot hold from ``drain_ready``, whose 9 ns host budget alone
exceeds it: up to run 012 these paths missed by up to 9.37 ns in ``mbist``.

6. Floorplan
============

6.1 Outline
-----------

The partitions sit 2x2 around a horizontal spine. With partitions of width
Wp and height Hp, a spine of height S, a channel c between the partitions of
a row and margins mx and my at the die edges, the die is 2Wp + c + 2mx wide
and 2Hp + S + 2my high. A 3:2 outline then needs c + 2mx = 1.5S + 3my. The
flow takes Wp and Hp from the partition's abstract, fixes S, c and my, and
derives mx. The sizes for the planned partition, and as built on the final
partition of run 008, are given in the following table.

.. table:: Outline

   ============================ ================ ==================================
   Quantity                     Planned          As built
   ============================ ================ ==================================
   Partition, Wp x Hp           1800 x 1200 um   1992.00 x 1330.56 um
   Spine, S                     400 um           400 um, 396.90 um between the rows
   Channel, c                   40 um            39.84 um
   North and south margin, my   40 um            41.52 um north, 41.58 um south
   East and west margin, mx     340 um           343.84 um, 343.68 um west and
                                                 344.16 um east after snapping
   Die                          4320 x 2880 um   4711.68 x 3141.12 um
   Core                         30 um inside     30.24 um inside, 33.96 um at the
                                the die          north edge
   ============================ ================ ==================================

The core stops about 30 um inside the die edge. The supply ring lies in that
strip. Partition and macro origins are placed on the site and row grid, which
moves them by less than one row from the derived figures. The east column is
set back to the site below rather than the nearest one, so that the channel
stays within 40 um. Up to run 017 it was rounded to the nearest site, which
placed ``u_ch1`` and ``u_ch3`` at x = 2376.00 um and made the channel 40.32 um.

6.2 Macros
----------

``u_ch0`` (northwest) and ``u_ch1`` (northeast) are placed R0, and ``u_ch2``
(southwest) and ``u_ch3`` (southeast) MX, so the outer edge of every
partition, with its ``pat_`` and ``frm_`` pins, faces the die edge and its
inner edge faces the spine.

The four log macros are single macros along the north side of the spine, 30 um
below the north partitions before snapping to the row grid (33.49 um as
built), with their pins facing south into the logic band. Gaps between them
are centred on the west and east partitions' inner-edge pins and on the
channel mouth (x = 1.340, 2.356 and 3.372 mm), so no net of a partition has to
pass a macro, which blocks Metal1 to Metal4. The gap centres are 1016 um apart,
so for a 685.49 um macro the gaps are about 330 um wide (330.19 um at the
partitions' pins and 330.67 um at the channel mouth after snapping to the site
grid). Log word bits 32k to 32k+31 are in macro k, counted from the west.
Rows are cut 4.8 um beside every macro and 7.56 um above and below it, and a
placement blockage 12 um deep keeps cells off the log macros' pin edge. That
cut leaves no row between the north partitions' outer edge and the core's
edge, so from run 014 one row is made back over each partition's width, one
row off its outer edge (north and south), for the pattern and frame port
buffers (section 6.3).

The merge and the configuration decoder are placed at the spine centre by
the placer, the drain logic at the east end and the stop-on-fail stage and
test logic at the west end, drawn there by their ports. No regions or fences
are used. A soft blockage over each channel between the partitions of a row
keeps logic out of it, while repair buffers may still be placed there.

6.3 Pins
--------

Each channel's pattern and frame ports are placed at the die edge straight
above the partition pin they drive (Metal2, north edge for channels 0 and 1,
south edge for channels 2 and 3). From run 014 each of these 2,464 ports
drives its partition pin through a top buffer (sg13g2_buf_1, ``portbuf_N``)
in the row beside the partition's outer edge, which the buffers fill to
about 59% (616 buffers of 1.92 um over 1992 um); a port that also feeds top
logic (the configuration decode) has all its loads behind that buffer. The
remaining ports are on Metal3 as given in the following table.

.. table:: Pin sides

   ===== ===================================== ==============================================
   Edge  Position                              Ports
   ===== ===================================== ==============================================
   west  40 to 80 um from the south corner     ``core_clk``, ``host_clk``, ``core_rst_n``,
                                               ``host_rst_n``
   west  spine centre                          ``sof_stop``
   west  above the spine centre                ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
   west  lower half of the spine               ``scan_en``, ``scan_mode``, ``scan_in``,
                                               ``scan_out``
   east  along the spine                       ``drain_ready``, ``drain_valid``, ``drain_data``
   ===== ===================================== ==============================================

7. Power Grid
=============

The top's grid is built for VDD and VSS, each with the straps in the
following table.

.. table:: Grid layers

   ============ ============ ======== ======== =======================================
   Layer        Direction    Width    Pitch    Use
   ============ ============ ======== ======== =======================================
   Metal1       east-west    0.44 um  rows     cell rails
   Metal5       east-west    2 um     24 um    over the log macros, to their Metal4
                                               pins
   TopMetal1    north-south  9 um     30 um    spine, channels and margins
   TopMetal2    east-west    10 um    32 um    whole die, over the partitions
   ring         both         10 um             TopMetal2 north and south, TopMetal1
                                               east and west
   ============ ============ ======== ======== =======================================

TopMetal1 is left out over the partitions, whose TopMetal1 straps are their
supply pins. The top's TopMetal2 crosses those straps and is joined to them by
vias alone. The stacks from the Metal1 rails to TopMetal1 are at most two cuts
wide, so that most Metal2 and Metal4 tracks under a strap stay free.
TopMetal1 carries the current from the north and south taps to the
partitions and the spine and sets the drop, so its pitch is the densest that
keeps TopMetal1 within its 70% density limit next to the ring.

Supply enters at three TopMetal2 taps a rail on each of the north and south
ring sides: in the west and east margins and at the channel mouth, where
TopMetal1 runs south from the ring. Each tap is a supply pin of the top, and
their coordinates are written to ``build/dxe_top/reports/supply_taps.txt`` for
the sign-off configuration. The static drop budget of the top is 1.0% of
1.2 V at workload power.

8. Scan, Spares and Decap
=========================

The top's flip-flops are swapped for their scan equivalents before the power
grid is built, except those clocked by ``tck`` (the test access port and its
reset synchronizers). After global placement
they are stitched by location into the chains in the following table.

.. table:: Top-level scan chains

   ========= ============= ========== ================================================
   Chains    Scan bits     Clock      Order
   ========= ============= ========== ================================================
   0 to 5    32 to 37      core_clk   by x band, falling-edge flip-flops first
   6, 7      38, 39        host_clk   by x band, falling-edge flip-flops first
   ========= ============= ========== ================================================

A chain never mixes clocks and never ends on a synchronizer's first stage.
The host chains begin and end on registers that stay on ``host_clk`` in
``mbist``: the 128 registers behind the log macros' port B clock muxes run
on ``core_clk`` there, and one at the head of chain 6 put the 8 ns host
budget of ``scan_in[38]`` under the 8.5 ns crossing bound (run 014,
-4.17 ns). Such a register, or a synchronizer's first stage at a chain's
end, trades places with the nearest ordinary register of its edge. The
partition chains pass through, bits 8K to 8K+7 to partition K.

Spare-cell groups of eight kinds of gate, with their inputs tied low, are
seeded after global placement so that every cell lies within 130 um of a seed,
and the stage fails if any cell ends more than 150 um from a group's centre
after legalization. The groups hold 1.9% of the top's instances at
placement, and decap cells (sg13g2_decap_8) of 4.0% of the standard-cell
area are spread beside the logic before detailed placement; the tree, the
repairs and the antenna cells add to both counts later (run 010 ended at
1.39% spares and 2.46% decap from 1.6% and 3.2% at placement), and the
targets of 1.5% and 3% hold at the end. The groups contain no flip-flop,
because a spare flip-flop with a tied clock would be an unclocked register.

9. Flow
=======

The stages are run from the checkout root by ``make``, and each stage is redone
only when the content of its inputs changes. The stages are given in the
following table.

.. table:: Flow stages

   ============== ================= ================================================
   Target         Database          Content
   ============== ================= ================================================
   top-synth      synth.v           ORFS synthesis, partitions and log macros as
                                    black boxes
   top-floorplan  floorplan.odb     outline, macros, rows, pins, ABC buffers removed
   top-scan       scan.odb          scan flip-flop swap
   top-pdn        pdn.odb           ring, straps, macro connections, supply taps
   top-place      placed.odb        global placement, scan stitching, port
                                    buffers, repair, decap, spares, detailed
                                    placement
   top-png        dxe_top.png       placement picture
   top-cts        cts.odb           clock trees, tree mending (below), repair of
                                    slew, load, setup and hold
   top-route-     route_global.odb  antenna cells at the partitions, global route,
   global                           repair on it, antenna cells at log macro
                                    inputs driven from 50 um or more away,
                                    antenna repair
   top-route      route.odb         detailed route from the saved global route,
                                    antenna round, extraction
   top-eco        eco.odb           repair on the scaled extraction, then an ECO
                                    route of the nets at new, moved or resized
                                    cells (a full route from the guides where
                                    partition obstructions are laid), antenna
                                    rounds
   top-eco-final  eco_final.odb     a last repair round on the eco stage's
                                    extraction, ECO route of the changed nets
   top-eco-slew   eco_slew.odb      loads over their slew limit moved within
                                    their buffer tree, changed nets routed
   top-antenna    antenna.odb       diodes at gates whose metal joins the
                                    driver only through a higher metal
                                    (``antenna_layers.py``), up to three
                                    rounds, router antenna round
   top-finish     6_final.odb       fill cells, final netlist, DEF, SPEF, reports
   top-gds        6_final.gds       GDS with the partitions' and macros' layouts
   ============== ================= ================================================

After the tree builder, the tree stage mends what sign-off found in runs
010 and 012: it joins the open inputs of the builder's copies of clock
gates and muxes, splits any tree buffer over a fanout of 8, puts repeaters
on the branch of any sink more than 450 um from the driver of an upper tree
net, gives the registers of a ``tck`` tree net that lie more than 250 um
from its driver (where one lies beyond 500 um) a buffer of their own for
each group within 150 um, with repeaters on the way (from run 020), delays the partition clock pins until their latest registers
lie 0.15 ns after the top flops' mean, and gives each log macro's port B
a clock mux of its own beside it, fed (``core_clk`` side) from the tree
buffer whose arrival puts port B 1.6 ns ahead of the BIST registers' mean
(1.0 ns in run 019), or from the earliest tree buffer within 700 um where
none is in time, removing the delay chain that the builder had put
there. Every
``repair_design`` runs with ``scan_mode`` freed of its case analysis and with
slew and load margins of 50% and 20%. Setup and hold are repaired as func
times them and then as mbist does, with the port B muxes held at 1 and the
port B control checks disabled for that pass (section 5). From run 015 setup
is also repaired with ``scan_mode`` and ``scan_en`` at 1, after the tree, on
the global route and in the eco stage. That pass sees the reset trees as
``scan_shift`` times them, from the ports past the synchronizers under the
8.5 ns bound, which the func constraints hide. The eco stage repeats its
antenna round up to three times while a net stays over the ratio.

The antenna stage reads the routed database layer by layer, as the
strict antenna check (``make check-antenna-strict``) reads the GDS: a
layer's metal counts against the gates that the metal up to that layer
joins, unless that metal also joins an output pin or a diode, and a
gate's ratio is the sum over the layers. ``antenna_layers.py`` reads the
routed wires, the gate and diffusion areas of the LEF, the metal behind
each log SRAM input that its LEF states, and each partition's routed net
behind its pins. Every gate of the top at a ratio of 175 or more gets an
``sg13g2_antennanp`` beside it (a log SRAM input, in the first row below
the macro's keep-out); the router routes the changed nets and moves some
others, so the stage reads and repairs up to three times. Gates inside a
partition are listed and left. The stage stops on no reading; the strict
check on the GDS judges.

The eco stage sets a placement estimate, scaled by 1.12 and 0.88 as the
extraction is, before it reads the route stage's SPEF, so that the nets
that its repair splits or moves are timed with a wire. A second repair
round on the stage's own extraction is a setting of the stage.

From run 020 the eco stage routes as an ECO on the routed database, as
long as it lays no partition obstruction: the cells that its repair
leaves as they were are locked through the detailed placement, only the
nets at new, moved, flipped or resized cells lose their wires, and a pin
left without an access point (DRT-1231) has its net's wires removed too
before the route runs again. Run 019's eco stage removed every signal
wire and routed from the guides; it took 11,464 s.

The eco and eco_final stages make each detailed placement of their new and
resized cells in an OpenROAD session of its own (``placement_session.tcl``
and ``dpl_fresh.tcl``): a placement that followed a failed one in the same
session came out in two ways from the same cells (record 026). The
eco_final stage holds from ``repair_design`` the nets that are over the
Liberty fanout limit of 8 only by their antenna diodes, which sign-off's
fanout check leaves aside; buffered, two of them put buffers into the
crowded corner southeast of ``u_log2``, where the stage's route then did
not converge (record 026).

The pattern and frame inputs get no hold buffers, since the one row
beside each partition's outer edge holds their port buffers. From run
020, the global route and eco stages make a port buffer
``sg13g2_dlygate4sd2_1`` (3.84 um against 1.92) where its input's hold at
the fast corner is under the stage's margin, as long as its setup at the
slow corner keeps 0.5 ns; sign-off run 019 missed that hold by 0.002 ns
on 3 inputs. The timing-driven placement leaves those ports' nets
unbuffered (they are dont_touch through it), so that each meets its own
port buffer.

Every stage must read the routed partition's views. Run 016 placed and
routed the top on the views written after the partition's tree (``make
channel-cts-views``) and then ran the eco stage on the routed ones. Their
abstract blocks the partition's west edge from 6.095 um, where the earlier
one began at 10.08 um, and their insertion delay is 0.26 ns shorter. The
eco stage lays the part of the routed abstract's obstructions that the
database's abstract leaves open over each partition for its detailed route
and removes it afterwards, but the repair of the resulting hold misses
overflowed the spine and the route did not converge (record 016). In a
build on the routed views throughout, the stage lays no obstruction.

Every stage runs on twelve threads (four up to run 014, eight from run 015
to run 027). A run repeated exactly at eight threads, the eco stage only from
commit ef2651e on (record 026); at twelve threads that has not been run twice. Timing at placement uses the slow corner, the derates and
uncertainties above and the partitions' slow Liberty view. Signals route on Metal1 to Metal5. The global
route at placement, which gives the congestion report, plans Metal2 to Metal5
and leaves Metal1 to pin access.
The flow stops with an error on a constraint name that matches nothing, an
unconstrained endpoint, an illegal macro placement or an unconnected supply
pin. Reports are written to ``build/dxe_top/reports``.
