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

![Placed top level](runs/dxe_top_place.png)

**Status: not signed off.** The partition's second pass (run 008) is routed
to filled GDS with a buffer at every SRAM pin and the outline of 1992.00 x
1330.56 um. Its whole sign-off run passes setup and hold in every mode,
LVS, gate-level simulation and IR; what fails stands in `signoff/pending`:
one port buffer's load, 1.6% over its limit, and the global TopMetal2
density that belongs to the top. The top is detailed-routed with the views
of the partition's first pass (run 006); its eco, GDS and whole sign-off
run are open (run 009). Rebuilt on the partition of run 008, the top is
placed and has its clock tree (run 010). RTL is frozen at commit efc3289 (section "RTL
freeze").

## Targets and measured results

Each figure names the run that made it; the run records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 116.7 MHz (8.569 ns) | constrained at 8.569 ns in every mode | SDC, sign-off `sdc` check |
| Throughput per channel | 29.87 Gb/s or more | 29.875 Gb/s, every channel | sign-off bench, 006 |
| Partition size | 34,000 cells at most (17,000 estimate) | 25,920 logic cells, 40,328 placed with buffers, spares, decap and ties | 008 |
| Top size | 22,000 cells at most (11,000 estimate) | 13,608 logic cells (sign-off size check) | 001 |
| Partition utilization | 52%, outline 3:2 | 48.2% placed, 51.1% routed, 1992.00 x 1330.56 um (run 006: 55.9% on 1916.64 x 1277.64 um) | 008 |
| Partition setup, hold | 0 ns or better, every mode and corner | setup +0.098 ns, hold +0.048 ns (sign-off, every mode and corner) | 008 |
| Partition clock insertion, skew | 2.0 ns, 0.35 ns | 1.969 ns, 0.371 ns (slow, sign-off figures): skew over the plan | 008 |
| Top placed setup slack | -0.43 ns or better (slow corner) | 0.00 ns (worst path +0.44 ns) | 003 |
| Top outline | 3:2, channels 40 um or less | 4711.68 x 3141.12 um, 40 um channels | 010 |
| Insertion and skew to every flop | 5.1 ns, 0.8 ns | top tree 3.551 ns insertion, 0.482 ns spread of the top's flip-flops and partition registers at their views' maximum path (after the tree, estimate); partition skew 0.371 ns (sign-off) comes on top; flat check not run on final data | 010, 008 |
| Spare cells | 1.5% of instances, 150 um reach | 2.59%, 130.2 um (partition, final); 1.7%, 125 um (top, placed) | 008, own check |
| Decap | 3% of cell area | 3.31% (partition, final); 3.18% (top, placed) | 008, own check |
| Static IR drop | 2% at 1.25 x workload power | partition alone 0.10% at workload (sign-off, 008); both levels 1.26% VDD, 1.07% VSS at 1.25x (estimate on placed data, 006 era) | 008, own check |
| Power | | partition 75.3 mW at the workload | 008 |
| DRC, LVS, antenna | zero errors | partition: LVS, routing and antenna clean; DRC clean but for the global TopMetal2 density, the top's layer; top: route stage with no DRC marker and 5 nets over the antenna ratio | 008, 009 |
| Coverage | 90% lines and branches | top 99.6% lines, 98.4% branches; partition 100% | bench, 008 |
| Mutants | 26 of 30, 14 of 20 control | top 28 of 30 and 19 of 20; partition 30 of 30 and 20 of 20, with the stuck-cell SRAM models | bench, 008 |
| Memory BIST and TAP | pass in simulation on the final netlist | pass on RTL and on the placed netlists | `make check-bist-tap` |

## Sign-off

The sign-off of this project is the installed `signoff` command (version
1.6d), configured in `signoff/dxe_channel.toml` and `signoff/dxe_top.toml`.
It is a tool that this project needs, and only `SIGNOFF PASS` at both
levels signs the design off. The specification's limits are in
`signoff/*.limits.toml` and are not edited. Each miss of a whole run stands
in `signoff/pending` with its figure and reason. The partition's whole
runs are recorded in runs 006 and 008; the top's whole run has not been
made.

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

- Top: route the rebuild on the partition of run 008 (run 010, placed and
  clock-treed), then eco, finish, GDS, views and the top's whole sign-off
  run. The eco stage
  of run 009 did not complete: its detailed route hung in the router's
  first guide-tile iteration on the last 90 violations, and stopped at
  that iteration with DRT-1231 (pins without an access point near the hold
  buffers and diodes). `scan_en` reaches the top's flip-flops through a
  chain of repair buffers, 1,232 outer partition inputs have no row for an
  antenna diode, and five nets were over the antenna ratio after the route
  stage.
- Partition: the port buffer of `pat_stamp[1]` drives 304.8 fF against
  300 fF at the slow corner, to be resized by an ECO stage; the clock skew
  of 0.371 ns is over the plan's 0.35 ns.
- Own layout checks across both levels (flat timing, clock insertion and
  skew to every flip-flop, IR of both levels) have run only on placed and
  clock-tree data (estimates). The partition's physical check passes on
  its final database (run 008).
- Sign-off TM2.c at the partition: the global TopMetal2 density belongs to
  the top's grid and is met only at the top.
