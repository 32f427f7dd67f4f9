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

![Routed top level, run 010](runs/dxe_top_route.png)

**Status: not signed off.** The partition's third pass (run 011) counts
its pattern and frame inputs from 0 ns, the top port's own budget, since
the top has no cell on those paths; it is routed to filled GDS, and its
whole sign-off run passes hold, LVS, gate-level simulation and IR, and
misses setup on eight BIST background paths (-0.196 ns) and the antenna
ratio on seven input nets. The top on the partition of run 008 (run 010)
is routed, repaired and written to filled GDS; its sign-off checks, run in
parts and all but DRC, list every class of miss in
`signoff/pending`: a clock mux copy that the tree builder left with an
open input, setup and hold into the log macros' port B in `mbist` and
reset recovery in `scan_shift` (not yet read apart), func setup on one
merge path, the missing top buffers at 2,613 pattern and frame ports,
slew and load at the top, and five antenna nets. The top on the partition of run 011 (run
012) is also routed, repaired and written to GDS; it meets hold in func
at every corner, and its sign-off checks but DRC show the same kinds of
miss as run 010. The top's DRC has not been run. RTL is frozen at commit efc3289 (section "RTL
freeze").

## Targets and measured results

Each figure names the run that made it; the run records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 116.7 MHz (8.569 ns) | constrained at 8.569 ns in every mode | SDC, sign-off `sdc` check |
| Throughput per channel | 29.87 Gb/s or more | 29.875 Gb/s, every channel | sign-off bench, 006 |
| Partition size | 34,000 cells at most (17,000 estimate) | 25,920 logic cells, 40,328 placed with buffers, spares, decap and ties | 008 |
| Top size | 22,000 cells at most (11,000 estimate) | 13,608 logic cells (sign-off size check) | 001 |
| Partition utilization | 52%, outline 3:2 | 51.3% routed (sign-off), 52.2% (own check), 1992.00 x 1330.56 um; run 008: 48.2% placed, 51.1% routed | 011, 008 |
| Partition setup, hold | 0 ns or better, every mode and corner | setup -0.196 ns (8 BIST background paths, func and mbist), hold +0.023 ns, with pattern and frame inputs from 0 ns; run 008: +0.098 ns and +0.048 ns with those inputs from 0.1 ns | 011, 008 |
| Partition clock insertion, skew | 2.0 ns, 0.35 ns | 1.961 ns, 0.383 ns (slow, sign-off figures): skew over the plan | 011 |
| Top placed setup slack | -0.43 ns or better (slow corner) | 0.00 ns (worst path +0.44 ns) | 003 |
| Top setup, hold | 0 ns or better, every mode and corner | func setup -0.856 ns; mbist setup -9.238 ns and hold -2.700 ns into the log macros' port B; scan_shift recovery -3.596 ns on core_rst_n (sign-off, routed top of run 010); func hold met | 010 |
| Top outline | 3:2, channels 40 um or less | 4711.68 x 3141.12 um, 40 um channels | 010 |
| Insertion and skew to every flop | 5.1 ns, 0.8 ns | flat across both final levels (own check): insertion 4.647 ns, skew 0.919 ns at the slow corner, a miss (the top's flip-flops 0.33 ns later than the partitions'); 2.359 ns and 0.375 ns at the fast corner | 010 with 008, own check |
| Spare cells | 1.5% of instances, 150 um reach | partition 2.57%, reach 194.3 um by the north edge: a miss (run 011; run 008: 2.59%, 130.2 um); top 1.39%, reach 1,470 um: a miss (final database of run 010) | 011, 010, own check |
| Decap | 3% of cell area | partition 3.31% (final); top 2.46% (final): a miss | 011, 010, own check |
| Static IR drop | 2% at 1.25 x workload power | sign-off at the workload: partition 0.117% (011), top 0.695% VDD and 0.788% VSS from the six supply taps a rail (routed top of 010, within its 1% share); both levels at 1.25x by the own check: 1.26% VDD, 1.07% VSS (estimate on placed data, 006 era) | 011, 010, own check |
| Power | | partition 75.7 mW at the workload (011); top 320.7 mW with each partition at its own run's 75.3 mW (010) | 011, 010 |
| DRC, LVS, antenna | zero errors | partition: LVS and routing clean, DRC clean but for the global TopMetal2 density (the top's layer), 7 nets over the antenna ratio (011; run 008 had none); top: routing clean, LVS of the top clean (no open or short; the partition inside counts only after its own run passes), 5 nets over the antenna ratio; the top's DRC not run | 011, 010 |
| Coverage | 90% lines and branches | top 99.6% lines, 98.4% branches; partition 100% | bench, 008 |
| Mutants | 26 of 30, 14 of 20 control | top 28 of 30 and 19 of 20 (010); partition 30 of 30 and 20 of 20, with the stuck-cell SRAM models (008, 011) | bench, 010, 011 |
| Memory BIST and TAP | pass in simulation on the final netlist | pass on RTL and on the placed netlists (own check); sign-off's gate-level tap_bist fails on the top's final netlist of run 010, through a clock mux copy with an open input | `make check-bist-tap`, 010 |

## Sign-off

The sign-off of this project is the installed `signoff` command (version
1.6d), configured in `signoff/dxe_channel.toml` and `signoff/dxe_top.toml`.
It is a tool that this project needs, and only `SIGNOFF PASS` at both
levels signs the design off. The specification's limits are in
`signoff/*.limits.toml` and are not edited. Each miss of a whole run stands
in `signoff/pending` with its figure and reason. The partition's whole
runs are recorded in runs 006, 008 and 011. The top's checks were run on
its routed database and GDS of run 010 in three parts, without DRC, so
the top's whole run has not been made.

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
outline follows from it and is set when the top is rebuilt with the
partition of run 008.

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
| `make top-backend` | top: clock tree, routing, repair, fill, GDS, picture |
| `make checks` | the project's own simulations and their bad cases |
| `make checks-layout` | the project's own layout checks and their bad cases |
| `make signoff` | both levels to GDS, the sign-off command at each, and every own check |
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

- Top: rebuild from the tree stage, which now joins the open inputs of
  the tree builder's clock gate and mux copies (the cause of the
  structure, equiv, rtl and gate-level misses of run 010), on the
  partition of run 011 (run 012 was routed before this fix).
- Top: rows and a buffer for each of the 2,613 pattern and frame ports
  (sign-off electrical); slew and load at the top (117 and 61 pins), and
  the gated clock roots of the log read path with a fanout of 32. The
  stricter antenna deck marks none of the partitions' inputs (run 010,
  section 7).
- Top: the mbist paths into the log macros' port B (setup -9.2 ns, hold
  -2.7 ns) and the scan_shift recovery on core_rst_n (-3.6 ns), to be
  read as constraints first; func setup -0.856 ns on the merge drop count.
- Top: the global route's estimate read setup over 1 ns better than the
  extraction (run 012); compare the two net by net before adding margin.
- Top: DRC of the top, apart because of its length, and one whole top
  run with `--record`.
- Partition: setup on eight BIST background paths (-0.196 ns), seven
  `pat_` input antennas, spare reach by the north edge (194.3 um), and the
  routed repair stage's mirroring (run 011, section 5).
- Own layout checks on the final data of runs 008 and 010 (run 010,
  section 6): flat hold at the partitions' frame input registers (-0.18
  ns), skew 0.919 ns at the slow corner with the top's flip-flops late,
  the top's spares (1.39%, 1,470 um) and decap (2.46%); the IR check of
  both levels on the final netlists was not run.
- Sign-off TM2.c at the partition: the global TopMetal2 density belongs to
  the top's grid and is met only at the top.
