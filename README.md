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

![Routed top level, run 020](runs/dxe_top_route.png)

**Status: not signed off.** Both levels were rebuilt from the committed
files on a new machine (run 020, commit 0a2b2ce and the README after it).
The partition reproduced run 018 exactly and signs off: its whole run
reads `SIGNOFF PASS`, 29 checks, and a release run (`--release`) reads
`SIGNOFF PASS`, 30 checks. The top of run 020 reads `SIGNOFF OPEN` in its whole
sign-off run on its final database: 29 checks pass, among them DRC, LVS,
levels, IR and timing (setup +0.154 ns, hold +0.061 ns in every mode and
corner, clock slew met), and the parasitics check is the one open item.
It finds 4 of 26,685 nets, all tie nets of spare groups, extracted in
pieces while LVS is clean; the row stands in `signoff/pending` and its
cause is not found. Run 019's misses (mbist read -0.065 ns, fast input
hold -0.002 ns, `tck` slew 256.4 ps) are closed (record 020). Among the
own checks, flat timing misses setup by 0.223 ns on one path inside
`u_ch2` that the partition's own sign-off times at +0.064 ns, and hold by
0.004 ns at the fast corner into `u_ch1` (see Sign-off). Release 1.0 is
not made, since the top is not signed off.
RTL is frozen at commit efc3289, with one change since, the TAP bridge's
registered line select (record 019_tap_bridge_select).

## Targets and measured results

Each figure names the run that made it; the run records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 116.7 MHz (8.569 ns) | constrained at 8.569 ns in every mode | SDC, sign-off `sdc` check |
| Throughput per channel | 29.87 Gb/s or more | 29.875 Gb/s, every channel | sign-off bench, 006 |
| Partition size | 34,000 cells at most (17,000 estimate) | 25,920 logic cells, 40,784 placed with buffers, spares, decap and ties | 018 |
| Top size | 22,000 cells at most (11,000 estimate) | 13,608 logic cells (sign-off size check) | 001 |
| Partition utilization | 52%, outline 3:2 | 51.3% routed (sign-off), 52.2% (own check, run 015), 1992.00 x 1330.56 um | 018, 015 |
| Partition setup, hold | 0 ns or better, every mode and corner | setup +0.059 ns, hold +0.024 ns (sign-off, every mode and corner; run 018, and run 020's rebuild with equal figures) | 018, 020 |
| Partition clock insertion, skew | 2.0 ns, 0.35 ns | 1.953 ns, 0.312 ns (slow, sign-off figures); clock slew 81.8 ps (run 015: 150.7 ps on a far spare flip-flop, a miss) | 018 |
| Top placed setup slack | -0.43 ns or better (slow corner) | 0.00 ns (worst path +0.44 ns) | 003 |
| Top setup, hold | 0 ns or better, every mode and corner | sign-off timing checks on the final database: setup +0.153 ns, hold +0.061 ns, every mode and corner (run 020); run 019: mbist -0.065 ns, fast hold -0.002 ns; run 017: func -0.524 ns, mbist -1.180 ns, scan_shift recovery -0.648 ns | 020 |
| Top outline | 3:2, channels 40 um or less | 4711.68 x 3141.12 um (aspect 1.500, 14,800,000 um2 allowed), 39.84 um channels from run 019 (40.32 um up to run 017) | 019, 020 |
| Insertion and skew to every flop | 5.1 ns, 0.8 ns | flat across both final levels (own check, slow corner): insertion 4.812 ns, skew 0.754 ns (run 020); run 019: 4.908 and 0.731 ns; run 017: 0.872 ns, a miss | 020 with 018, own check |
| Spare cells | 1.5% of instances, 150 um reach | partition 2.59%, reach 135.9 um (018); top 5.83% (1,556 of 26,675), reach 127.6 um (020; run 017: 311.3 um, a miss) | 018, 020, own check |
| Decap | 3% of cell area | partition 3.31% (018), top 3.06% (020), final databases | 018, 020, own check |
| Static IR drop | 2% at 1.25 x workload power | both final levels at 1.25x (own check, run 020): VDD 1.317%, VSS 1.481%; run 017: VSS 2.142%, a miss; sign-off at the workload: partition 0.116% (018), top 0.753% on VSS, 0.658% on VDD (020, within its 1% share) | 018, 020, own check |
| Power | | partition 75.96 mW at the workload (018, 020); top 324.82 mW (sign-off) with each partition at 75.96 mW (020) | 018, 020 |
| DRC, LVS, antenna | zero errors | partition: DRC, LVS, routing and antenna clean (sign-off PASS, 018 and its rebuild in 020); top: LVS clean with the partitions and SRAMs as black boxes, routing and antenna clean, DRC clean on the main rules, parasitics open on 4 spare tie nets (020) | 018, 020 |
| Coverage | 90% lines and branches | top 99.6% lines, 98.4% branches; partition 100% | bench, 008 |
| Mutants | 26 of 30, 14 of 20 control | top 28 of 30 and 19 of 20 (010); partition 30 of 30 and 20 of 20, with the stuck-cell SRAM models (008, 011) | bench, 010, 011 |
| Memory BIST and TAP | pass in simulation on the final netlist | pass on both final netlists of run 020 (own check, `check-bist-tap-netlist`), and the three stuck-cell runs fail on exactly their SRAMs; sign-off's gate-level benches pass on the top's final netlist (24 of 24, 020) | 020, own check |
| Scan shift | every chain shifts | partition: 8 of 8 chains, 5,515 of 5,515 flip-flops (own check, 020 on 018's rebuild); top with the partitions: 40 chains, 25,522 of 25,522 flip-flops (own check, `check-scan-shift-top`, 020); runs 011 and 013 stopped chains 0, 1, 3 and 5 at spare flip-flops with their reset tied low | 020, own check |

## Sign-off

The sign-off of this project is the installed `signoff` command (version
1.6d), configured in `signoff/dxe_channel.toml` and `signoff/dxe_top.toml`.
It is a tool that this project needs, and only `SIGNOFF PASS` at both
levels signs the design off. The specification's limits are in
`signoff/*.limits.toml` and are not edited. Each miss of a whole run stands
in `signoff/pending` with its figure and reason. The partition's whole
runs are recorded in runs 006, 008, 011, 013, 015, 018 and 020; runs 018
and 020 (the same layout, rebuilt) read `SIGNOFF PASS`. The top's whole
runs are recorded in runs 017 (`SIGNOFF FAIL`, its DRC broke 6 rules) and
020 (`SIGNOFF OPEN`, 29 checks passing, parasitics open). The top's configuration runs
the kit's main DRC rules without the extra ones (`[decks] extra_rules =
false`), as the release bars do over 10,000 cells: the extra deck alone
ran for two hours at 14 GB on run 012's GDS. The partition's runs keep the
extra rules. The levels check reads the partition's whole run named by
`-D channel_signoff=FOLDER` (default `build/signoff/dxe_channel`, where
`make channel-signoff` and `make signoff` write it).

No item is the command's own. Up to run 017 the top's DRC read the kit's
SRAMs inside the partitions as drawn layout and found off-grid pins there;
once the partition's whole run passed on its GDS (run 018), the top takes
the partitions as black boxes, and that row and the own check that stood
in for it are removed (record 019).

The project's own short checks cover what the command does not measure,
each with a bad case that must fail (doc/verification.rst, section 5):
`make checks` runs the four-state simulation, memory BIST through the TAP
and the scan shift through every chain; `make checks-layout` runs flat
timing across both levels, clock insertion and skew to every flip-flop,
utilization, spare cells and decap, and the static IR drop of both levels
at 1.25 times the workload power. `make channel-check` holds the placed
partition to its floorplan and scan targets. `make signoff` builds both
levels to GDS from a clean checkout and runs the command and all of these.
On run 020's databases every own check passes but flat timing, which
misses setup by 0.223 ns in func and mbist at the slow corner on one path
inside `u_ch2` (`u_arrival_queue.head_sel[0]` to `u_align.lane_data[175]`)
and hold by 0.004 ns at the fast corner into `u_ch1`'s configuration
`write_addr[0]`.
The partition's own sign-off times that path at +0.064 ns; in the flat
session its data path is 0.25 ns slower, with 3 to 6% more load on each
net, and the cause is not yet found (record 020). From a clean checkout on
this machine the partition took 53 minutes to GDS and the top about 2
hours 20 minutes (run 020).

## RTL freeze

The RTL is frozen at commit efc3289, the last change being one BIST
background register for each shadow SRAM (run 005). A later RTL change
needs a reason from a report, a review or a failing test, recorded in
`runs/`. The partition's outline is set at 1992.00 x 1330.56 um (51.1%
routed utilization, run 008; doc/constraints.rst, section 4.1). The top's
outline follows from it: 4711.68 x 3141.12 um from run 010 on, 81.6% of
its core under cells and macros in runs 014 and 017.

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
| `make handoff` | both levels' final databases, then their hand-off views (GDS, LEF, Liberty at three corners, Verilog, CDL, SPEF, SDC by mode) and their read-back, in `build/handoff/` |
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

## Open items

In the order they are to be taken:

- Whole top sign-off of run 019 (`signoff run signoff/dxe_top.toml -j 8
  --record --out build/signoff/dxe_top`, about 107 minutes), with
  `signoff/pending` as committed: the slack and clocks rows stand.
- Top mbist read into `b_dout` (-0.065 ns, 2 endpoints): port B is clocked
  0.38 ns ahead of the register after routing (1.0 ns aimed at the tree),
  and the register lies 1.37 ns of wire from the macro's pin buffer.
- Top hold at the fast corner (-0.002 ns, 3 pattern and frame inputs into
  `u_ch0`): the partition clock pins are 0.15 ns late for the flat skew and
  these nets get no hold repair; slower port buffers on the tight nets.
- Top clock slew on the `tck` leaf at `u_tap` (256.4 ps, 13 pins).
- Own checks on run 019 with partition 018: flat skew (0.731 ns) and the
  physical check (top spare reach 129.1 um) pass, and the scan shift through
  all 40 chains (25,522 flip-flops); flat timing, IR and the netlist BIST
  runs are still to be run on this database. The flat
  timing check now credits the reference pin's shared clock path (doc
  verification, section 5.5).
- Release 1.0 follows a whole `SIGNOFF PASS` at both levels and `make
  signoff` from a clean checkout.
