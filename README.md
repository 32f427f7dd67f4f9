# Vizela-DXE

Vizela-DXE is a four-channel LPDDR4X expectation and compare engine for the
per-site compare ASIC of a memory-component tester, in the IHP SG13G2 kit at
116.7 MHz. It watches the command stream that the pattern generator sends to
two dual-channel LPDDR4X devices, predicts what each channel must return from
a per-bank timing model and an open-row shadow, and compares each captured
256-bit burst with it, at the full 29.9 Gb/s of LPDDR4X-1866 per channel.
Fails go to a 512-record log drained on a host clock, to a per-DQ fail map
and to a stop-on-fail output.

The design has two levels: the channel partition `dxe_channel` (four shadow
SRAMs of 512x64), hardened once and placed four times, and the top
`dxe_top` (four log SRAMs of 512x32, memory BIST and an IEEE 1149.1 test
access port).

![Routed top level, run 023](runs/dxe_top_route.png)

**Status: not signed off.** The design is signed off when one `make
signoff` run from a clean checkout gives `SIGNOFF PASS` at both levels and
every own check passes; no such run exists yet. The last layout of both
levels is run 023, which carries the three RTL repairs of commit ba1112a
and is timed with the kit's standard-cell Liberty, revision 0.1.4, at
every corner. Its partition and top read `SIGNOFF PASS` in their release
runs (setup +0.051 and +0.002 ns, hold +0.021 and +0.059 ns), but three
own-check targets are missed and stand in `signoff/pending`: clock
insertion and skew to every flip-flop at the slow corner (5.159 ns and
1.046 ns against 5.1 and 0.8 ns) and the partition's spare reach (371.3
um against 150 um). Run 023 was not a clean `make signoff` run either
(see Known weaknesses). The flow has changed since (the partition's clock
tree and spare groups, the top's clock trunk and repair stages); with it
the partition reads `SIGNOFF PASS` again in run 024 and meets its spare
reach (139.2 um), and run 024's top has not yet reached its final
database. Release 1.1 (below) is the last release and predates the
repairs.

## Targets and measured results

Each figure names the run that made it; the run records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 116.7 MHz (8.569 ns) | constrained at 8.569 ns in every mode | SDC, sign-off `sdc` check |
| Throughput per channel | 29.87 Gb/s or more | 29.875 Gb/s, every channel | sign-off bench, 023 |
| Partition size | 34,000 cells at most (17,000 estimate) | 25,270 logic cells, 40,721 placed with buffers, spares, decap and ties | 023 |
| Top size | 22,000 cells at most (11,000 estimate) | 13,668 logic cells, 27,519 placed with buffers, spares, decap, ties and diodes | 023 |
| Partition utilization | 52%, outline 3:2 | 52.4% (own check), 1992.00 x 1330.56 um | 023 |
| Partition setup, hold | 0 ns or better, every mode and corner | setup +0.051 ns, hold +0.021 ns (sign-off release run, every mode and corner) | 023 |
| Partition clock skew | 0.35 ns | 0.554 ns spread at the slow corner after the partition's tree, 0.574 ns flat (own check); a miss (run 018: 0.312 ns); clock slew 111.6 ps, port register skew 0.132 ns (sign-off) | 023 |
| Top setup, hold | 0 ns or better, every mode and corner | setup +0.002 ns, hold +0.059 ns (sign-off, every mode and corner) | 023 |
| Top outline | 3:2, channels 40 um or less | 4711.68 x 3141.12 um (aspect 1.500), 39.84 um channels | 019 to 023 |
| Insertion and skew to every flop | 5.1 ns, 0.8 ns | flat across both final levels (own check): 5.159 ns and 1.046 ns at the slow corner, a miss; 2.500 ns and 0.511 ns at the fast corner (run 022: 4.766 ns, 0.744 ns) | 023, own check |
| Spare cells | 1.5% of instances, 150 um reach | partition 2.56%, reach 371.3 um, a miss (run 018: 135.9 um); top 5.68% (1,564 of 27,519), reach 141.3 um | 023, own check |
| Decap | 3% of cell area | partition 3.30%, top 3.02%, final databases | 023, own check |
| Static IR drop | 2% at 1.25 x workload power | both final levels at 1.25x (own check): VDD 1.204%, VSS 1.504%; sign-off at the workload: partition 0.127% (VSS), 0.104% (VDD); top 0.761% on VSS, 0.623% on VDD, within its 1% share | 023 |
| Power | | partition 77.11 mW at the workload; top 329.43 mW (sign-off) with each partition at 77.11 mW | 023 |
| DRC, LVS, antenna | zero errors | partition: DRC, LVS, parasitics, routing and antenna clean (release run); top: DRC, LVS (209,050 instances), parasitics, routing and antenna clean, both in their release runs; the top reads the partitions and its SRAMs as black boxes, the partition its SRAMs | 023 |
| Coverage | 90% lines and branches | top 99.61% lines, 98.45% branches; partition 100% | bench, e32c8bd |
| Mutants | 26 of 30, 14 of 20 control | top 28 of 30 and 20 of 20; partition 30 of 30 and 20 of 20 | bench, e32c8bd, 023 |
| Memory BIST and TAP | pass in simulation on the final netlist | pass on both final netlists of run 023 (own check, `check-bist-tap-netlist`), and the three stuck-cell runs fail on exactly their SRAMs; sign-off's gate-level benches pass on both final netlists (24 of 24) | 023, own check |
| Scan shift | every chain shifts | partition: 8 of 8 chains, 5,523 of 5,523 flip-flops; top with the partitions: 25,553 of 25,553 flip-flops (own checks) | 023, own check |

## Sign-off

The sign-off of this project is the installed `signoff` command (version
1.6d), configured in `signoff/dxe_channel.toml` and `signoff/dxe_top.toml`.
It is a tool that this project needs, and only `SIGNOFF PASS` at both
levels signs the design off. The specification's limits are in
`signoff/*.limits.toml` and are not edited. A miss of a whole run stands
in `signoff/pending` with its figure and reason, and so does each miss
of an own check, under the key of its make target; the file now holds
the three own-check misses of run 023. No item is the command's own. The top's configuration runs the kit's
main DRC rules without the extra ones (`[decks] extra_rules = false`), as
the release bars do over 10,000 cells: the extra deck alone ran for two
hours at 14 GB on run 012's GDS. The partition's whole runs keep the
extra rules. The levels check reads the partition's run named by `-D
channel_signoff=FOLDER` (default `build/signoff/dxe_channel`, where `make
channel-signoff` and `make signoff` write it).

The sign-off runs of run 023 are given in the following table (record
023, section 5). The partition's run must be in `build/signoff/dxe_channel`
or be named with `-D channel_signoff`, where the top's levels check reads
it.

| Run | Command | Verdict |
|---|---|---|
| partition, record | `signoff run signoff/dxe_channel.toml --record -j 4 --out build/signoff/dxe_channel` | `SIGNOFF PASS`, 29 checks; wrote the partition's rows of `runs/signoff.csv` |
| partition, release | `signoff run signoff/dxe_channel.toml --release -j 4 --out build/signoff_release/dxe_channel` | `SIGNOFF PASS`, 30 checks |
| top, record | `signoff run signoff/dxe_top.toml --record --only bench,size,placement,routing,power,slack,exceptions -j 5 -D channel_signoff=build/signoff_release/dxe_channel --out build/signoff_023_record/dxe_top` | 7 checks passed; wrote the top's rows of `runs/signoff.csv` |
| top, release | `signoff run signoff/dxe_top.toml --release -j 6 -D channel_signoff=build/signoff_release/dxe_channel --out build/signoff_023/dxe_top` | `SIGNOFF PASS`, 31 checks |

The build cache was empty at the start of run 023, so both levels were
built from synthesis with `make channel-backend` and `make top-backend
TOP_CHANNEL_VIEWS=build/dxe_channel/final_views` at 8 threads. The
partition's close stage was not run to its end in the run of record:
its database is the second-round database of an attempt that then
stopped, which the committed stage writes alike (record 023, section 2).
Both levels were not built again from an empty folder in a clean
checkout after the repairs.

The project's own short checks cover what the command does not measure,
each with a bad case that must fail (doc/verification.rst, section 5):
`make checks` runs the four-state simulation, memory BIST through the TAP
and the scan shift through every chain; `make checks-layout` runs flat
timing across both levels, clock insertion and skew to every flip-flop,
utilization, spare cells and decap, and the static IR drop of both levels
at 1.25 times the workload power. `make channel-check` holds the placed
partition to its floorplan and scan targets, and `make
check-spef-pieces-bad` the top's check of nets extracted in pieces. On
run 023's databases (doc/verification.rst, section 5.15):

- flat timing across both levels, every mode: setup +0.002 ns at the slow
  corner (func and mbist; scan_shift +0.341 ns), hold +0.220 ns slow and
  +0.035 ns fast; passes;
- clock insertion and skew to every flip-flop: 5.159 ns and 1.046 ns at
  the slow corner, against 5.1 and 0.8 ns, fails; 2.500 ns and 0.511 ns
  at the fast corner, passes;
- physical: partition 2.56% spares, reach 371.3 um against 150 um, fails,
  decap 3.30%, utilization 52.4%; top 5.68% spares (1,564 of 27,519),
  reach 141.3 um, decap 3.02%, passes;
- static IR at 1.25 times the workload power: VDD 1.204%, VSS 1.504% of
  1.20 V (top and partition added); passes;
- scan shift: partition 8 chains, 5,523 of 5,523 flip-flops; top with the
  partitions 25,553 of 25,553; passes;
- four-state simulation and memory BIST through the TAP on both final
  netlists pass, and the netlist BIST and TAP runs with the stuck-cell
  cases fail on exactly their SRAMs;
- every bad case fails as it must.

## RTL freeze

The RTL was frozen at commit efc3289, the last change then being one BIST
background register for each shadow SRAM (run 005). Two changes have come
since, each with a reason from a failing test: the TAP bridge's registered
line select (record 019_tap_bridge_select) and the three repairs of commit
ba1112a (record 023): the channels released together with the log drain
after BIST, every event decided once where the channel takes it, and REFPB
counted as a bank activation for `t_rrd` and `t_faw`. The partition's
outline is set at 1992.00 x 1330.56 um (doc/constraints.rst, section 4.1).
The top's outline follows from it: 4711.68 x 3141.12 um from run 010 on.

## Building

The tools are those installed on the build machine: `signoff`, OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys, Verilator, Icarus Verilog 13,
KLayout, Rumur (for `make model` only) and the IHP SG13G2 PDK (`PDK_ROOT`).

| Command | Result |
|---|---|
| `make channel-place` | partition: synthesis, floorplan, scan, power grid, placement |
| `make channel` | the placed partition, its checks, picture and views |
| `make top-png` | top: synthesis with the partition views, floorplan, grid, placement, picture |
| `make channel-backend` | partition: clock tree, routing, routed repair, fill, GDS, routed views, picture |
| `make channel-cts-views` | partition views after its clock tree, for a top started while the partition routes |
| `make top-backend` | top: clock tree, routing, repair, fill, GDS, picture |
| `make checks` | the project's own simulations and their bad cases |
| `make checks-layout` | the project's own layout checks and their bad cases |
| `make signoff` | both levels to GDS, the sign-off command at each, and every own check |
| `make handoff` | both levels' final databases, then their hand-off views (GDS, LEF, Liberty at three corners, Verilog, CDL, SPEF, SDC by mode and corner) and their read-back, in `build/handoff/` |
| `make check-bist-tap-netlist` | memory BIST and TAP on both routed netlists, with the stuck-cell runs that must fail (`-bad`) |
| `make spare-map`, `make ir-map` | spare-cell map and IR map of both levels, from the final databases and `check-ir` |
| `make model` | the Murphi models of the command protocol and the table pipeline |
| `bash .ci/run` | what CI runs |

Every stage writes a database under `build/` and is redone only when the
content of its inputs changes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file (the BIST background copy sits beside its user), SRAM and clock-cell wrappers |
| `tb/`, `model/` | testbench, reference model, Murphi models |
| `sdc/` | constraints by level and mode (`func`, `scan_shift`, `mbist`) |
| `flow/` | synthesis settings and the Tcl stages of both levels |
| `signoff/` | sign-off configurations, limits and pending items |
| `doc/` | specification, interface, constraints, verification, review, integration notes |
| `runs/` | run table, run records and layout pictures |
| `scripts/`, `tests/` | own checks and their test cases |

## Release 1.1

Release 1.1 is commit fc456ff with the records that follow it, and predates run 023. Every ECO and metal-change step of this project is a stage of the flow (`eco`, `eco_final` and the partition's `close` and `guard`), and each runs on the new layout; no patch or script tied to an earlier layout is kept. It differs
from release 1.0 (commit 3d7a9c0) in the top's last repair stage, which
now counts the top's wires into the partition's inputs against a gate
(record 022), and in the hand-off constraints, written for each mode and
corner. It contains:

- the RTL of both levels, frozen at efc3289 with the TAP bridge's
  registered line select (record 019_tap_bridge_select);
- the constraints of the three modes at both levels, with each exception's
  reason (`sdc/`, doc/constraints.rst, doc/constraints_top.rst);
- the flow that rebuilds both levels to GDS from these files (`make
  channel-backend`, `make top-backend`) and the hand-off views (`make
  handoff`: GDS, LEF, Liberty at three corners, Verilog, CDL, SPEF at
  three corners, SDC of each mode at each corner, read back;
  runs/handoff_readback.rst);
- the layouts of partition run 018 (rebuilt with equal figures in runs 020
  to 022) and top run 022, each reading `SIGNOFF PASS` in a release run;
- the own checks and their bad cases, the spare-cell map
  (runs/spare_map.rst), the IR map (runs/ir_map.rst) and the BIST and TAP
  runs on the final netlists (runs/bist_netlist.rst);
- the integration notes (doc/integration.rst) and the run records
  (`runs/`).

Verdicts: `dxe_channel` `SIGNOFF PASS` (30 checks, release run of record
021); `dxe_top` `SIGNOFF PASS` (31 checks, release run of record 022).

## Known weaknesses

- Clock insertion and skew to every flip-flop (run 023). Flat across both
  final levels at the slow corner, the latest flip-flop takes its clock
  at 5.159 ns (a gated fail-map line of the top) and the spread is 1.046
  ns, against 5.1 and 0.8 ns. The partition's own tree spreads its
  registers over 0.554 ns (0.312 ns in run 018), and the top's fail-map
  lines came out 0.3 ns later than its tree stage read. Sign-off's clock
  checks, which hold port register skew and slew, pass. A new partition
  tree is needed; it was not built in this run.
- Spare reach in the partition (run 023). A hold cell and its diode near
  the partition's upper edge at (506, 1283) um stand 371.3 um from the
  nearest of the 87 spare groups, against 150 um; in run 018 the farthest
  cell was 135.9 um away. The groups are set by the floorplan, so only a
  new partition layout can mend it.
- Thin top setup (run 023). The top meets setup by 1.6 ps at the slow
  corner, on `u_merge.g_channel[1].u_buffer.fill[1]` to
  `u_log_write.log_data[89]`.

- Reports at power-up BIST. BIST is longer than the reset `ref_limit` of
  4,100 cycles, so at power-up, with no refresh sent, every bank of every
  channel falls overdue during it, and the four channels report their 32
  banks together right after the release. The log takes one record a
  cycle and each channel buffers two, so about half are dropped and
  counted (17 of 32 in `check-bist-tap` on the RTL, drop counters 4, 4, 4
  and 5). A CFG packet that raises `ref_limit` above the length of BIST
  before BIST_RUN avoids it (Integration Notes, section 9.4); that advice
  was not simulated.
- Records at the BIST hold. The records of events taken in the two cycles
  before the hold reach the top after its log write side has stopped, so
  they are always dropped and counted there; their contents are checked
  only against the reference model (doc/verification.rst, section 4).
- Antennas inside the log SRAMs. The kit's antenna deck, read strictly
  (a diode counts only on the layers that already join it), marked two
  gates inside `u_log2`'s SRAM above its address pins at ratios of 245.0
  and 232.1 on run 022's GDS, and five more SRAM gates at 206.8 to 215.3,
  against 200. The SRAM alone reads under 200 in the same deck, so the
  top's short wires at those pins add the rest; the SRAM's LEF gate area
  does not describe these gates, and the top's antenna repair does not
  count them. No repair was made. On run 023 the deck was run on the
  partition's GDS only (one gate at 201.4, under the 220 that may stand).
  Sign-off's antenna check passes at both levels.
- Spare tie nets. The extractor that sign-off runs orders each net's wires
  into a tree and left four spare tie nets in pieces where several wires
  and vias meet at one point; the last repair stage now gives each such
  piece a tie cell of its own and checks the extraction again (record
  021). The cause inside the extractor is not known, so a later route can
  meet it again; the stage then repairs it or stops.
- Mutants: the top's draw leaves survivors 2 and 16 of 30 (sign-off
  mutants check, 93.3% against 26 of 30; control 20 of 20). Traced with a
  bench copy that compared every output with the unmutated design,
  neither changed a port in the 12 runs at two seeds, so no stronger test
  was written (doc/verification.rst, section 4). Mutant 2 shows only with
  `core_clk` stopped through a core reset and `host_clk` at 60 ns, outside
  the specification.
- Protocol cases. The case files in `tests/cases/*.txt` that the protocol
  models document lists are not read by any make target or bench; they
  were replayed by hand through the command path on the RTL of commit
  ba1112a.
- Run 023's partition close stage. Its database is the second-round
  database of an attempt that stopped in a third round, taken as the
  output of the committed two-round stage, which writes the same design
  (record 023, section 2). Both levels were not built again from an empty
  folder after commit ba1112a.
