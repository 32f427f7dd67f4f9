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

**Status: not signed off.** The partition is routed to filled GDS and has had
its whole sign-off run, which ends FAIL on setup (-0.120 ns on six
endpoints), on SRAM pin slew and load, and on one density rule that belongs
to the top (run 006, `signoff/pending`). The top is placed with the routed
partition's views; its tree, routing and GDS are in progress (run 007).
RTL is frozen at commit efc3289 (section "RTL freeze").

## Targets and measured results

Each figure names the run that made it; the run records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 116.7 MHz (8.569 ns) | constrained at 8.569 ns in every mode | SDC, sign-off `sdc` check |
| Throughput per channel | 29.87 Gb/s or more | 29.875 Gb/s, every channel | sign-off bench, 006 |
| Partition size | 34,000 cells at most (17,000 estimate) | 25,920 logic cells | 006 |
| Top size | 22,000 cells at most (11,000 estimate) | 13,608 logic cells (sign-off size check) | 001 |
| Partition utilization | 52%, outline 3:2 | 52.3% placed, 55.9% routed, 1916.64 x 1277.64 um | 005, 006 |
| Partition setup, hold | 0 ns or better, every mode and corner | setup -0.120 ns (slow, func and mbist), hold +0.063 ns (fast) | 006 |
| Partition clock insertion, skew | 2.0 ns, 0.35 ns | 1.995 ns, 0.358 ns (slow, sign-off figures) | 006 |
| Top placed setup slack | -0.43 ns or better (slow corner) | 0.00 ns (worst path +0.44 ns) | 003 |
| Top outline | 3:2, channels 40 um or less | 4552.92 x 3035.28 um, 40 um channels | 003 |
| Insertion and skew to every flop | 5.1 ns, 0.8 ns | partitions 0.33 to 0.34 ns spread each; top tree not measured yet | own check, estimate |
| Spare cells | 1.5% of instances, 150 um reach | 2.8%, 135 um (partition); 1.7%, 125 um (top, placed) | 005, own check |
| Decap | 3% of cell area | 3.0% placed, 2.55% after the tree (partition, fails); 3.18% (top, placed) | 005, own check |
| Static IR drop | 2% at 1.25 x workload power | partition alone 0.11% at workload (sign-off); both levels 1.26% VDD, 1.07% VSS at 1.25x (estimate on placed data) | 006, own check |
| Power | | partition 76.7 mW at the workload | 006 |
| DRC, LVS, antenna | zero errors | partition: LVS, routing and antenna clean; DRC clean but for the global TopMetal2 density, the top's layer | 006 |
| Coverage | 90% lines and branches | top 99.6% lines, 98.4% branches; partition 100% | bench, 006 |
| Mutants | 26 of 30, 14 of 20 control | top 27 of 30 and 19 of 20; partition 29 of 30 and 20 of 20 | bench, 006 |
| Memory BIST and TAP | pass in simulation on the final netlist | pass on RTL and on the placed netlists | `make check-bist-tap` |

## Sign-off

The sign-off of this project is the installed `signoff` command (version
1.6d), configured in `signoff/dxe_channel.toml` and `signoff/dxe_top.toml`.
It is a tool that this project needs, and only `SIGNOFF PASS` at both
levels signs the design off. The specification's limits are in
`signoff/*.limits.toml` and are not edited. Each miss of a whole run stands
in `signoff/pending` with its figure and reason. The partition's first
whole runs are recorded in run 006; the top's whole run has not been made.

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
`runs/`. The outline is not yet final: the routed partition stands at 55.9%
utilization against 52 +- 2%, and the next pass takes it to about 1.99 x
1.33 mm (doc/constraints.rst, section 4.1).

## Building

The tools are those installed on the build machine: `signoff`, OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys, Verilator, Icarus Verilog 13,
KLayout, Rumur (for `make model` only) and the IHP SG13G2 PDK (`PDK_ROOT`).

| Command | Result |
|---|---|
| `make channel-place` | partition: synthesis, floorplan, scan, power grid, placement |
| `make channel` | the placed partition, its checks, picture and views |
| `make top-png` | top: synthesis with the partition views, floorplan, grid, placement, picture |
| `make channel-backend` | partition: clock tree, routing, routed repairs, fill, GDS, routed views, picture |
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

- Partition SRAM pins: every SRAM signal pin gets its own buffer in the
  channel beside it at the floorplan stage, for the Liberty slew and load
  limits that sign-off fails (run 006). This needs a new placement.
- Partition outline: about 1.99 x 1.33 mm, so that the routed utilization
  meets 52 +- 2% (55.9% now), together with decap topped up to 3% after the
  tree and spare groups that reach the cells in the SRAM channels.
- Partition setup: the arrival queue's read select reaches the compare
  through a chain of eight `sg13g2_buf_1` from timing-driven placement
  (-0.120 ns at sign-off); to be rebuilt as a tree at placement.
- Top: detailed routing did not complete; eco, finish, GDS, views and the
  top's whole sign-off run have not been run (run 007). `scan_en` needs its
  own buffer tree in func, the partitions' frame and pattern inputs miss
  hold at the fast corner by up to 0.054 ns, and 1,232 outer partition
  inputs have no row for an antenna diode.
- Own layout checks have run only on placed and clock-tree data (estimates);
  they are to be run on both final levels by `make signoff`.
- The stuck-cell SRAM models catch two more mutants but are not named in
  the sign-off configurations until they are tried on a netlist.
