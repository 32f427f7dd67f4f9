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

![Routed top level, run 024](runs/dxe_top_route.png)

**Status: not signed off.** The design is signed off when one `make
signoff` run from a clean checkout gives `SIGNOFF PASS` at both levels and
every own check passes; no such run has ended on the current flow. The
top's GDS of the layout of record breaks kit rules that the top's
sign-off does not run (Known weaknesses, "Kit rules outside sign-off").
Run 028 rebuilt the partition with the flow that fixes them (`SIGNOFF
PASS`, 30 checks) and took the top to its route stage (record 028). On a
GDS made from that route stage the own kit-rule check found no marker,
and the strict antenna check found no log SRAM net over the limit but
failed five nets of the top's own wiring (622.1 at most). The flow's new
antenna stage reads the routed top layer by layer as that check does and
places diodes where it needs them (record 029). With diodes at the log
SRAM inputs before the global route, the eco stage's detailed route
stalled twice at u_log2's lower corners; rebuilt from its global route
without them, it slowed there too but ended clean after 28 iterations,
and the top's later stages had not run when run 029 was recorded
(record 029; the corners are crowded, see Known weaknesses). Run
026, a `make signoff` from a clean checkout of commit 8a51376, rebuilt the
partition (`SIGNOFF PASS`) and hung in the top's eco_final route (record
026). Since commit ef2651e the eco stages make each detailed placement in
a session of its own, so that the eco stage repeats, and eco_final holds
the nets over the fanout limit only by their antenna diodes out of its
repair. Run 027 took the top from run 026's eco database through that
flow and read `SIGNOFF PASS` (30 checks; setup +0.153 ns, hold +0.063 ns,
331.03 mW), and every own check passed on it (record 027); it is a
development run, not a clean build. The layout of record stays run 024
of both levels, built from the RTL of commit ba1112a (the three RTL
repairs) and timed with the kit's standard-cell Liberty, revision 0.1.4,
at every corner: both levels read `SIGNOFF PASS` in their release runs
(partition 30 checks, setup +0.045 ns, hold +0.020 ns; top 31 checks,
setup +0.079 ns, hold +0.062 ns), and every own check passes on it
(record 024, doc/verification.rst, section 5.16), so `signoff/pending`
holds no row. Run 025 rebuilt run 024's layout from a clean checkout and
passed every step, but not in one run (record 025); the current flow's
eco stage takes run 026's way and so builds run 027's top, not run
024's. Release 1.1 (below) is the last release and predates the
repairs.

## Targets and measured results

Each figure names the run that made it; the run records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 116.7 MHz (8.569 ns) | constrained at 8.569 ns in every mode | SDC, sign-off `sdc` check |
| Throughput per channel | 29.87 Gb/s or more | 29.875 Gb/s, every channel | sign-off bench, 024 |
| Partition size | 34,000 cells at most (17,000 estimate) | 25,270 logic cells, 41,020 placed with buffers, spares, decap and ties | 024 |
| Top size | 22,000 cells at most (11,000 estimate) | 13,668 logic cells, 27,454 placed with buffers, spares, decap, ties and diodes | 024 |
| Partition utilization | 52%, outline 3:2 | 52.7% (own check), 1992.00 x 1330.56 um | 024 |
| Partition setup, hold | 0 ns or better, every mode and corner | setup +0.045 ns, hold +0.020 ns (sign-off release run, every mode and corner) | 024 |
| Partition clock skew | 0.35 ns | 0.339 ns spread at the slow corner after the partition's tree; 0.442 ns at sign-off and 0.468 ns flat (own check) on the routed partition, a miss of the plan; clock slew 98.1 ps, port register skew 0.238 ns (sign-off) | 024 |
| Top setup, hold | 0 ns or better, every mode and corner | setup +0.079 ns, hold +0.062 ns (sign-off, every mode and corner) | 024 |
| Top outline | 3:2, channels 40 um or less | 4711.68 x 3141.12 um (aspect 1.500), 39.84 um channels | 019 to 024 |
| Insertion and skew to every flop | 5.1 ns, 0.8 ns | flat across both final levels (own check): 5.022 ns and 0.694 ns at the slow corner, 2.324 ns and 0.297 ns at the fast corner | 024, own check |
| Spare cells | 1.5% of instances, 150 um reach | partition 2.60% (1,068 of 41,020), reach 139.2 um; top 5.62% (1,544 of 27,454), reach 127.1 um | 024, own check |
| Decap | 3% of cell area | partition 3.30%, top 3.01%, final databases | 024, own check |
| Static IR drop | 2% at 1.25 x workload power | both final levels at 1.25x (own check): VDD 1.264%, VSS 1.461%; sign-off at the workload: partition 0.104% (VSS), 0.105% (VDD); top 0.763% on VSS, 0.651% on VDD, within its 1% share | 024 |
| Power | | partition 77.47 mW at the workload; top 331.04 mW (sign-off) with each partition at 77.47 mW | 024 |
| DRC, LVS, antenna | zero errors | partition: DRC, LVS, parasitics, routing and antenna clean (release run); top: DRC, LVS (208,912 instances), parasitics, routing and antenna clean, both in their release runs; the top reads the partitions and its SRAMs as black boxes, the partition its SRAMs. Not met on the top's GDS for the kit rules outside sign-off: M1Fil.a1, M2Fil.c, M3Fil.c, TM2.bR and three strict antenna ratios of 226 to 249 on the top that commit f62d470 builds; the partition passes both own checks (run 028) | 024, 027, 028 |
| Coverage | 90% lines and branches | top 99.61% lines, 98.45% branches; partition 100% | bench, e32c8bd |
| Mutants | 26 of 30, 14 of 20 control | top 28 of 30 and 20 of 20; partition 30 of 30 and 20 of 20 | bench, e32c8bd, 024 |
| Memory BIST and TAP | pass in simulation on the final netlist | pass on both final netlists of run 024 (own check, `check-bist-tap-netlist`), and the three stuck-cell runs fail on exactly their SRAMs; sign-off's gate-level benches pass on both final netlists (24 of 24) | 024, own check |
| Scan shift | every chain shifts | partition: 8 of 8 chains, 5,529 of 5,529 flip-flops; top with the partitions: 25,577 of 25,577 flip-flops (own checks) | 024, own check |

## Sign-off

The sign-off of this project is the installed `signoff` command (version
1.6d), configured in `signoff/dxe_channel.toml` and `signoff/dxe_top.toml`.
It is a tool that this project needs, and only `SIGNOFF PASS` at both
levels signs the design off. The specification's limits are in
`signoff/*.limits.toml` and are not edited. A miss of a whole run stands
in `signoff/pending` with its figure and reason, and so does each miss
of an own check, under the key of its make target; the file now holds
no row. No item is the command's own. The top's configuration runs the kit's
main DRC rules without the extra ones (`[decks] extra_rules = false`), as
the release bars do over 10,000 cells: the extra deck alone ran for two
hours at 14 GB on run 012's GDS. The partition's whole runs keep the
extra rules. Neither level's sign-off reports the kit's recommended
rules (such as `TM2.bR`) or antenna ratios with a diode counted only from
the layer that joins it; `make check-kit-rules` and `make
check-antenna-strict` stand in for those at both levels, and a miss of
theirs is listed under Known weaknesses. The levels check reads the partition's run named by `-D
channel_signoff=FOLDER` (default `build/signoff/dxe_channel`, where `make
channel-signoff` and `make signoff` write it).

The sign-off runs of run 024 are given in the following table (record
024, sections 2 and 4). The partition's run must be in `build/signoff/dxe_channel`
or be named with `-D channel_signoff`, where the top's levels check reads
it.

| Run | Command | Verdict |
|---|---|---|
| partition, record | `signoff run signoff/dxe_channel.toml --record -j 3 --out build/signoff/dxe_channel` | `SIGNOFF PASS`, 29 checks; wrote the partition's rows of `runs/signoff.csv` |
| partition, release | `signoff run signoff/dxe_channel.toml --release -j 4 --out build/signoff_release/dxe_channel` | `SIGNOFF PASS`, 30 checks |
| top, record | `signoff run signoff/dxe_top.toml --record --only bench,size,placement,routing,power,slack,exceptions -j 3 -D channel_signoff=build/signoff_release/dxe_channel --out build/signoff_024_record/dxe_top` | 7 checks passed; wrote the top's rows of `runs/signoff.csv` |
| top, release | `signoff run signoff/dxe_top.toml --release -j 6 -D channel_signoff=build/signoff_release/dxe_channel --out build/signoff_024/dxe_top` | `SIGNOFF PASS`, 31 checks |

Run 024 was built with `make channel channel-backend` and `make
top-backend TOP_CHANNEL_VIEWS=build/dxe_channel/final_views` at 8
threads, each stage kept or redone by the content of its inputs; the
partition's synthesis was kept from run 023. The top's eco_final stage
was started again in a second session from the saved eco database, and
the eco_slew stage was added after the first top release run failed its
electrical check (record 024, section 3).

The project's own short checks cover what the command does not measure,
each with a bad case that must fail (doc/verification.rst, section 5):
`make checks` runs the four-state simulation, memory BIST through the TAP
and the scan shift through every chain; `make checks-layout` runs flat
timing across both levels, clock insertion and skew to every flip-flop,
utilization, spare cells and decap, and the static IR drop of both levels
at 1.25 times the workload power. `make channel-check` holds the placed
partition to its floorplan and scan targets, and `make
check-spef-pieces-bad` the top's check of nets extracted in pieces.
`make check-kit-rules` runs the kit's DRC rules that sign-off leaves out at the top: filler and recommended rules over each level's final GDS, and the extra deck on windows at the die's and macros' edges.
`make check-antenna-strict` runs a copy of the kit's antenna deck that counts a diode only from the layer that joins it, and fails a ratio over 220.
`make check-antenna-layers-bad` holds the top's antenna stage's reading of the routed database (the same count, layer by layer) to a routed case whose gates it must flag or pass.
On run 024's databases (doc/verification.rst, section 5.16):

- flat timing across both levels, every mode: setup +0.049 ns at the slow
  corner (func and mbist; scan_shift +0.444 ns), hold +0.209 ns slow and
  +0.049 ns fast; passes;
- clock insertion and skew to every flip-flop: 5.022 ns and 0.694 ns at
  the slow corner, 2.324 ns and 0.297 ns at the fast corner; passes;
- physical: partition 2.60% spares, reach 139.2 um, decap 3.30%,
  utilization 52.7%; top 5.62% spares (1,544 of 27,454), reach 127.1 um,
  decap 3.01%; passes;
- static IR at 1.25 times the workload power: VDD 1.264%, VSS 1.461% of
  1.20 V (top and partition added); passes;
- scan shift: partition 8 chains, 5,529 of 5,529 flip-flops; top with the
  partitions 25,577 of 25,577; passes;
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
| `make check-bench-faults` | the top's testbench with each RTL fault of `tests/cases/bench_*.patch`, where its run must fail, and without, where it must pass |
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

Release 1.1 is commit fc456ff with the records that follow it, and predates run 023. Every ECO and metal-change step of this project is a stage of the flow (`eco`, `eco_final`, `eco_slew` and the partition's `close` and `guard`), and each runs on the new layout; no patch or script tied to an earlier layout is kept. It differs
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

- Thin top setup (run 024). The top meets setup by 0.079 ns at the slow
  corner, on `u_log_write.read_pointer[2]` to `u_merge.drop_total[16]`,
  and fast hold by 0.062 ns.
- Partition clock skew (run 024). The partition's registers spread over
  0.442 ns at sign-off (0.468 ns flat), above the plan's 0.35 ns; the
  tree stage read 0.339 ns on its estimate. The limits that sign-off and
  the own check hold pass.
- Routes round a partition. No top wire crosses a partition, so a top
  net between the spine's ends can be routed round one, as a
  `scan_mode` branch was in run 024 (6.8 mm). The eco_slew stage mends
  such a net only where a load exceeds its slew limit and a net of the
  same buffer tree lies near it; any other case stops the stage.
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
- Kit rules outside sign-off. The top's sign-off runs the kit's main deck
  without the extra rules and without the recommended ones. Run on the
  top's GDS that commit f62d470 builds (run 027's top; run 024's has the
  same ring and fill code), the kit's decks break these rules:
  `dxe_top:drc:rule/M1Fil.a1` (Metal1 fill under 1 um wide, at the die
  margin and the partitions' keep-out), `dxe_top:drc:rule/M2Fil.c` and
  `dxe_top:drc:rule/M3Fil.c` (partition fill within 0.42 um of top
  wiring, in the strip along a partition's east edge that its abstract
  leaves open), and `dxe_top:drc:rule/TM2.bR` (2 markers, the ring's
  TopMetal2 rails 2 um apart). The flow fixes them since commit e60c712,
  and `make check-kit-rules` found no marker on the partition of run 028
  and on a GDS of run 028's top route stage (record 028); no final top
  of that flow exists yet.
- Antennas at the log SRAMs. The strict antenna deck (a diode counts only
  on the layers that already join it) read `u_log2.u_macro/A_ADDR[6]`
  249, `B_ADDR[6]` 240 and `A_ADDR[8]` 226 against 200 on the top that
  commit f62d470 builds: the SRAM's own wire behind each pin takes up to
  41% of the ratio, and its LEF does not state it. Commit e60c712 put a
  diode at every log SRAM input, and on run 028's route stage no SRAM net
  was over 200, but the eco stage's route then stalled at u_log2's lower
  corners, with those 1,248 diodes, with 527, and without them (runs 028
  and 029).
  The same check failed five nets of the top's own wiring there (622.1
  on Metal4 at `place10136/A`, and 226.8 to 306.6 on Metal3), which the
  router's antenna check passes. Since commit 4563408 the top's antenna
  stage reads the routed database layer by layer, with each log SRAM
  input's own wire from its LEF and the partitions' nets behind their
  pins, and places a diode at every gate of the top that reaches 175; on
  run 028's route database it read the five gates within 4 of the strict
  deck, and a trial of the stage there left no gate of the top at 175 or
  more (record 029, section 3). Since commit 29f6537 the log SRAM inputs
  get their diodes only from that stage. No GDS of this flow has been
  through the strict check yet. Gates inside the partitions reach 185
  through the top's wire (a trial reading, under the limit), and the
  stage cannot place diodes there. Sign-off's antenna check passes at
  both levels.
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
- The flow no longer rebuilds run 024's layout. The top's eco stage came
  out of its second detailed placement, which followed a failed one in
  the same session, in two ways from the same cells; run 024 and run 025
  took one, the clean run of record 024 and run 026 the other. Since
  commit ef2651e each placement runs in a session of its own and takes
  the second way every time (record 026, section 3).
- The crowded corner southeast of `u_log2`. At the route stage the
  180 x 140 um round there holds 84 hold delay cells and 42
  `sg13g2_buf_16`, 19 of them delay buffers ahead of the log SRAMs'
  `A_CLK`: the tree clocks port A after the top flops' mean, and its hold
  time is 0.338 ns at the fast corner. On the eco database that the flow
  builds, the eco_final route hung there at 88 violations (clean run of
  record 024, run 026); holding the nets over the fanout limit only by
  their antenna diodes out of `repair_design` (commit ef2651e) made it
  end clean (record 026, section 4; record 027). Clocking port A ahead
  of the flops would remove the cause; it was not tried. The eco_final
  stage stops after 45 minutes in one route. In run 029 the eco stage's
  own route stalled at both lower corners of `u_log2` (124 violations
  after eleven iterations with 527 log SRAM diodes, stopped); without
  them it reached 135 after twelve and ended clean after 28, about 1 h
  45 min, mostly on one thread there; on its route database the
  south-east corner holds cells on 67% of its area. Soft placement
  blockages over the corners moved the logic out but took the global
  route's timing from -2.6 to -10.7 ns setup and from +0.18 to -2.18 ns
  hold before repair, and were not taken (record 029, sections 5 and 6).
- No clean build of the current flow. Run 024 was built stage by stage
  over two sessions. Run 025, from a clean checkout, rebuilt the same
  layout and passed every step, but not as one uninterrupted run: its
  checkout was moved four times before the top's eco stage, and its
  last four steps ran after the session's stop (record 025, sections 4
  and 6). Run 027 ran the current flow's top from the eco database on
  only, in a development clone (record 027).
