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

**Status: not signed off.** Both levels are placed at full size on their
designed floorplans. Clock tree, routing, GDS and the whole sign-off run of
every level are open (section "Open items").

## Targets and measured results

Each figure names the run that made it; the run records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 116.7 MHz (8.569 ns) | constrained at 8.569 ns in every mode | SDC, `signoff --early` |
| Throughput per channel | 29.87 Gb/s or more | 29.875 Gb/s, every channel | bench `workload` at 742d938 |
| Partition size | 34,000 cells at most (17,000 estimate) | 25,840 logic cells (sign-off size check) | 001 |
| Top size | 22,000 cells at most (11,000 estimate) | 13,608 logic cells (sign-off size check) | 001 |
| Partition utilization | 52%, outline 3:2 | 51.9%, 1916.64 x 1277.64 um | 002 |
| Partition placed setup slack | -0.43 ns or better (slow corner) | -0.357 ns | 002 |
| Top placed setup slack | -0.43 ns or better (slow corner) | 0.00 ns (worst path +0.44 ns) | 003 |
| Top outline | 3:2, channels 40 um or less | 4552.92 x 3035.28 um, 40 um channels | 003 |
| Partition clock insertion, skew | 2.0 ns, 0.35 ns | 2.03 ns mean, 0.28 ns spread (slow corner, first tree, not yet routed) | 004 |
| Insertion and skew to every flop | 5.1 ns, 0.8 ns | not measured yet | |
| Spare cells | 1.5% of instances, 150 um reach | 2.8%, 136 um (partition); 1.8%, 128 um (top) | 002, 003 |
| Decap | 3% of cell area | 3.0% (partition); 3.17% (top) | 002, 003 |
| Static IR drop | 2% at 1.25 x workload power | not measured yet | |
| DRC, LVS, antenna, density | zero errors, fill in windows | not run yet | |
| Coverage | 90% lines and branches | 99.6% lines, 98.4% branches | bench at 742d938 |
| Mutants | 26 of 30, 14 of 20 control | top 27 of 30 and 19 of 20; partition 29 of 30 and 20 of 20 | bench at fc9b8e4 |
| Memory BIST and TAP | pass in simulation on the final netlist | pass on RTL and on the placed netlists | `make check-bist-tap` |

## Sign-off

The sign-off of this project is the installed `signoff` command (version
1.6d), configured in `signoff/dxe_channel.toml` and `signoff/dxe_top.toml`.
The specification's limits are in `signoff/*.limits.toml` and are not
edited. Only `SIGNOFF PASS` at both levels signs the design off. So far
the function checks (lock, design, bench, mutants) and the early checks of
both levels have been run, and they pass; no whole run has been made yet.
Each miss of the first whole run will stand in `signoff/pending` with its
figure.

The project's own short checks cover what the command does not measure:
`make checks` runs the four-state simulation, memory BIST through the TAP
and the scan shift through every chain, each with a bad case that must
fail (doc/verification.rst, section 5). `make channel-check` holds the
placed partition to its floorplan and scan targets.

## Building

The tools are those installed on the build machine: `signoff`, OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys, Verilator, Icarus Verilog 13,
KLayout, Rumur (for `make model` only) and the IHP SG13G2 PDK (`PDK_ROOT`).

| Command | Result |
|---|---|
| `make channel-place` | partition: synthesis, floorplan, scan, power grid, placement |
| `make channel` | the placed partition, its checks, picture and views |
| `make top-png` | top: synthesis with the partition views, floorplan, grid, placement, picture |
| `make checks` | the project's own simulations and their bad cases |
| `make model` | the Murphi models of the command protocol and the table pipeline |
| `bash .ci/run` | what CI runs |

Every stage writes a database under `build/` and is redone only when the
content of its inputs changes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file, SRAM and clock-cell wrappers |
| `tb/`, `model/` | testbench, reference model, Murphi models |
| `sdc/` | constraints by level and mode (`func`, `scan_shift`, `mbist`) |
| `flow/` | synthesis settings and the Tcl stages of both levels |
| `signoff/` | sign-off configurations, limits and pending items |
| `doc/` | specification, interface, constraints, verification, review, integration notes |
| `runs/` | run table, run records and layout pictures |
| `scripts/`, `tests/` | own checks and their test cases |

## Open items

- Partition back end: the clock tree and a global route without overflow
  are made (run 004); detailed routing, fill, GDS and views are scripted
  but not yet run to the end. Then the top, and the whole sign-off run of
  each level in every mode.
- The top's global route overflows at the spine centre (run 003).
- The placed partition's worst path is the BIST background register that
  drives 256 SRAM pins (run 002).
- Flat timing across the hierarchy, insertion and skew to every flip-flop,
  static IR drop across both levels.
- RTL freeze is not declared.
