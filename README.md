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

![Routed top level, run 017](runs/dxe_top_route.png)

**Status: not signed off.** Both levels have filled GDS and a whole
sign-off run. The partition of run 018 adds clock repeaters for the spare
flip-flops far from their tree buffers and signs off `SIGNOFF OPEN`: 27
checks pass, setup +0.059 ns and hold +0.024 ns in every mode, clock slew
81.8 ps; its one open item is the global TopMetal2 density, the top's
layer. The top of run 017, built throughout on the routed views of
partition run 015, had its first whole run: `SIGNOFF FAIL`, 24 checks
passing, the DRC failing on 6 rules found there first (fill spacing at the
western partitions' edges, met since by the partition's fill keep-out;
TopVia1 spacing in the spine; and off-grid pins inside the kit's SRAMs, a
`tool:` item) and the clocks check only on a
pending row that no longer failed. Its misses are setup in
func (-0.524 ns, the TAP bridge's fail-map line select), in mbist
(-1.180 ns, the log macros' port B reads) and in scan_shift (reset
recovery -0.648 ns, from -3.248 ns in run 014), the load on 8 log macro
data outputs, and the open partition inside (levels, LVS inside). Hold is
met in every mode and corner. The next top is built on partition 018's
views. RTL is frozen at commit efc3289 (section "RTL freeze").

## Targets and measured results

Each figure names the run that made it; the run records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 116.7 MHz (8.569 ns) | constrained at 8.569 ns in every mode | SDC, sign-off `sdc` check |
| Throughput per channel | 29.87 Gb/s or more | 29.875 Gb/s, every channel | sign-off bench, 006 |
| Partition size | 34,000 cells at most (17,000 estimate) | 25,920 logic cells, 40,784 placed with buffers, spares, decap and ties | 018 |
| Top size | 22,000 cells at most (11,000 estimate) | 13,608 logic cells (sign-off size check) | 001 |
| Partition utilization | 52%, outline 3:2 | 51.3% routed (sign-off), 52.2% (own check, run 015), 1992.00 x 1330.56 um | 018, 015 |
| Partition setup, hold | 0 ns or better, every mode and corner | setup +0.059 ns, hold +0.024 ns (sign-off, every mode and corner); run 015: +0.060 ns and +0.021 ns | 018 |
| Partition clock insertion, skew | 2.0 ns, 0.35 ns | 1.953 ns, 0.312 ns (slow, sign-off figures); clock slew 81.8 ps (run 015: 150.7 ps on a far spare flip-flop, a miss) | 018 |
| Top placed setup slack | -0.43 ns or better (slow corner) | 0.00 ns (worst path +0.44 ns) | 003 |
| Top setup, hold | 0 ns or better, every mode and corner | hold met in every mode and corner (+0.037 ns); setup: func -0.524 ns (TAP bridge line select), mbist -1.180 ns (log macros' port B reads), scan_shift reset recovery -0.648 ns and setup -0.416 ns (sign-off, run 017); run 014: func -0.735 ns, mbist -4.170 ns, scan_shift recovery -3.248 ns | 017 |
| Top outline | 3:2, channels 40 um or less | 4711.68 x 3141.12 um, 40 um channels, 81.6% with macros (sign-off) | 017 |
| Insertion and skew to every flop | 5.1 ns, 0.8 ns | flat across both final levels (own check): insertion 4.982 ns, skew 0.872 ns at the slow corner, a miss (top registers 4.40 to 4.98 ns, partition registers 4.11 to 4.49 ns); 2.656 ns and 0.373 ns at the fast corner | 017 with 015, own check |
| Spare cells | 1.5% of instances, 150 um reach | partition 2.59%, reach 135.9 um (015); top 1.88%, reach 311.3 um at (333, 338), a miss (017; run 014: 569.6 um) | 015, 017, own check |
| Decap | 3% of cell area | partition 3.31% (015), top 3.12% (017), final databases | 015, 017, own check |
| Static IR drop | 2% at 1.25 x workload power | both final levels at 1.25x (own check): VDD 1.114%, VSS 2.142%, a miss (run 014: 1.584%); sign-off at the workload: partition 0.116% (018), top 0.750% (017, within its 1% share) | 018, 017, own check |
| Power | | partition 75.96 mW at the workload (018); top 323.49 mW with each partition at run 015's 75.92 mW (017) | 018, 017 |
| DRC, LVS, antenna | zero errors | partition: LVS, routing and antenna clean, DRC clean but for the global TopMetal2 density (the top's layer) (018); top: routing and antenna clean, LVS of the top clean (the partition inside counts once its own run passes; it is OPEN), DRC on the main rules: 6 rules broken (fill spacing at the western partitions' edges, met since with the partition's fill keep-out, `--only drc`; TopVia1 spacing; off-grid pins inside the kit's SRAMs, a `tool:` item) | 018, 017 |
| Coverage | 90% lines and branches | top 99.6% lines, 98.4% branches; partition 100% | bench, 008 |
| Mutants | 26 of 30, 14 of 20 control | top 28 of 30 and 19 of 20 (010); partition 30 of 30 and 20 of 20, with the stuck-cell SRAM models (008, 011) | bench, 010, 011 |
| Memory BIST and TAP | pass in simulation on the final netlist | pass on both final netlists (own check, `check-bist-tap`); sign-off's gate-level benches, tap_bist with stuck SRAM cells included, pass on the top's final netlist (24 of 24) | 017 with 015, own check |
| Scan shift | every chain shifts | partition: 8 of 8 chains, 5,515 of 5,515 flip-flops (own check, 015); top with the partitions: 40 chains, 25,504 of 25,504 flip-flops (own check, `check-scan-shift-top`, 017 with 015); runs 011 and 013 stopped chains 0, 1, 3 and 5 at spare flip-flops with their reset tied low | 015, 017, own check |

## Sign-off

The sign-off of this project is the installed `signoff` command (version
1.6d), configured in `signoff/dxe_channel.toml` and `signoff/dxe_top.toml`.
It is a tool that this project needs, and only `SIGNOFF PASS` at both
levels signs the design off. The specification's limits are in
`signoff/*.limits.toml` and are not edited. Each miss of a whole run stands
in `signoff/pending` with its figure and reason. The partition's whole
runs are recorded in runs 006, 008, 011, 013, 015 and 018. Run 018's
verdict is `SIGNOFF OPEN`, its one open item the TopMetal2 density. The
top's first whole run (run 017, 107 minutes at `-j 8`) read `SIGNOFF
FAIL`: its DRC, run there for the first time, broke 6 rules, and its
clocks check failed only on a pending row that no longer failed; the rows
now stand as that run found them. The top's configuration runs
the kit's main DRC rules without the extra ones (`[decks] extra_rules =
false`), as the release bars do over 10,000 cells: the extra deck alone
ran for two hours at 14 GB on run 012's GDS. The partition's runs keep the
extra rules. The levels check reads the partition's whole run named by
`-D channel_signoff=FOLDER` (default `build/signoff/dxe_channel`, where
`make channel-signoff` and `make signoff` write it).

One item is the command's own (`tool:` in `signoff/pending`): at the top,
the DRC reads the kit's 512x64 SRAMs inside the partitions as drawn
layout, where the partition's run takes them as the kit's black boxes, and
all 16,384 off-grid markers of `metal1_pin_Offgrid` lie inside those 16
macros (read from the marker file against the placements, record 017).
`make check-drc-macros` stands in for it (doc/verification.rst, section
5.12) and passes on run 017; its bad case fails.

The project's own short checks cover what the command does not measure,
each with a bad case that must fail (doc/verification.rst, section 5):
`make checks` runs the four-state simulation, memory BIST through the TAP
and the scan shift through every chain; `make checks-layout` runs flat
timing across both levels, clock insertion and skew to every flip-flop,
utilization, spare cells and decap, and the static IR drop of both levels
at 1.25 times the workload power. `make channel-check` holds the placed
partition to its floorplan and scan targets. `make signoff` builds both
levels to GDS from a clean checkout and runs the command and all of these.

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

- Top on partition run 018's views: the partition is rebuilt in
  `build/dxe_channel` from this commit (its close stage adds the spare
  clock repeaters), then the top throughout, with the fixes below.
- Top DRC (run 017, main rules): TV1.b, pairs of TopVia1 cuts 0.18 um
  apart in the power grid beside u_log3's macro, apparently from two via
  arrays at one crossing, not yet traced to the grid stage. The fill
  spacing rules (M2Fil.c to M4Fil.c, TM1Fil.c) at the western partitions'
  edges are met from commit b5067c2, whose partition fill keeps 7 um from
  the outline: the DRC of run 017's layout with the rebuilt partition GDS
  (`--only drc`) found none of them (record 017).
- Top mbist: the log macros' port B reads (-1.180 ns). The tree's copy of
  each port B clock mux is fed from the end of a delay chain, so port B
  takes core_clk 0.7 ns after the `b_dout` registers, and the SRAM takes
  6.94 ns from clock to `B_DOUT` at the slow corner; `B_DOUT` also carries
  up to 80 fF against the SRAM's 64 fF.
- Top func: the TAP bridge's fail-map line select into its snapshot
  (-0.524 ns), through `sg13g2_buf_1` fanout stages and a hold delay cell.
- Top scan_shift: reset recovery -0.648 ns (1,646 endpoints) and setup
  -0.416 ns into `u_ch1/core_rst_n`, under the 8.5 ns bound. The reset's
  input delay is set against a register's clock pin (`at_mean_arrival`),
  and the bound keeps that pin's clock arrival despite
  `-ignore_clock_latency`, so the tree has about 4.3 ns of the 8.5.
- Own checks on run 017 with partition 015: flat skew 0.872 ns at the slow
  corner (0.8 allowed), static IR on VSS 2.142% (2% allowed), top spare
  reach 311.3 um at (333, 338), flat hold -0.116 ns at the input ports
  into the partitions (the flat session's input delay reference lies
  inside another partition).
- Sign-off TM2.c at the partition: the global TopMetal2 density belongs to
  the top's grid and is met only at the top.
