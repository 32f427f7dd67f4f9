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

![Routed top level, run 014](runs/dxe_top_route.png)

**Status: not signed off.** The partition of run 015, rebuilt with spare
flip-flops that shift in their scan chains and a close stage that
estimates the nets its repair changes, passes 26 sign-off checks with
setup +0.060 ns and hold +0.021 ns in every mode, and misses the clock
slew limit on one spare flip-flop's clock pin by 0.7 ps; its other open
item is the global TopMetal2 density, the top's layer (`SIGNOFF OPEN`). The top of run 016
adds a setup repair of the reset trees as scan_shift times them and host
chains that stay on host_clk in mbist, and was routed on the partition's
views after its tree. Its eco stage on the routed views failed twice:
a full global route detoured the spine's nets (setup -14.7 ns), and the
route stage's guides did not converge in the detailed route (8,496
violations), so run 016 has no final database. The next top is built
throughout on the routed views. The last top with sign-off figures is run 014 (func
setup -0.735 ns, mbist -4.17 ns, scan_shift reset recovery -3.25 ns, DRC
not run). No whole top run has been made. RTL is frozen at commit efc3289 (section "RTL freeze").

## Targets and measured results

Each figure names the run that made it; the run records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 116.7 MHz (8.569 ns) | constrained at 8.569 ns in every mode | SDC, sign-off `sdc` check |
| Throughput per channel | 29.87 Gb/s or more | 29.875 Gb/s, every channel | sign-off bench, 006 |
| Partition size | 34,000 cells at most (17,000 estimate) | 25,920 logic cells, 40,778 placed with buffers, spares, decap and ties | 015 |
| Top size | 22,000 cells at most (11,000 estimate) | 13,608 logic cells (sign-off size check) | 001 |
| Partition utilization | 52%, outline 3:2 | 51.3% routed (sign-off), 52.2% (own check), 1992.00 x 1330.56 um | 015 |
| Partition setup, hold | 0 ns or better, every mode and corner | setup +0.060 ns, hold +0.021 ns (sign-off, every mode and corner); run 013: +0.031 ns and +0.047 ns | 015 |
| Partition clock insertion, skew | 2.0 ns, 0.35 ns | 1.953 ns, 0.307 ns (slow, sign-off figures); clock slew 150.7 ps on one spare flip-flop's clock pin against 150 ps, a miss | 015 |
| Top placed setup slack | -0.43 ns or better (slow corner) | 0.00 ns (worst path +0.44 ns) | 003 |
| Top setup, hold | 0 ns or better, every mode and corner | hold met in every mode and corner; setup: func -0.735 ns (TAP bridge snapshot), mbist -4.170 ns (`scan_in[38]` into a register that mbist clocks on core_clk) and -1.03 ns on the log macros' reads, scan_shift reset recovery -3.248 ns under the 8.5 ns bound (sign-off, routed top of run 014); run 012: func -0.755 ns, mbist setup -9.372 ns and hold -2.973 ns | 014 |
| Top outline | 3:2, channels 40 um or less | 4711.68 x 3141.12 um, 40 um channels, 81.6% with macros | 014 |
| Insertion and skew to every flop | 5.1 ns, 0.8 ns | flat across both final levels (own check): insertion 4.387 ns, skew 0.967 ns at the slow corner, a miss (top registers up to 4.39 ns, partition registers from 3.42 ns); 2.228 ns and 0.464 ns at the fast corner | 014 with 013, own check |
| Spare cells | 1.5% of instances, 150 um reach | partition 2.59%, reach 135.9 um (015; run 013: 194.3 um, a miss); top 1.85%, reach 569.6 um at the core_clk root repeater in the west margin: a miss (014; run 010: 1.39%, 1,470 um) | 015, 014, own check |
| Decap | 3% of cell area | partition 3.31% (015), top 3.14% (014), final databases | 015, 014, own check |
| Static IR drop | 2% at 1.25 x workload power | both final levels at 1.25x (own check): VDD 1.166%, VSS 1.584%; sign-off at the workload: partition 0.116% (015), top 0.608% VDD and 0.734% VSS (014, within its 1% share) | 015, 014, own check |
| Power | | partition 75.92 mW at the workload (015); top 323.4 mW with each partition at run 013's 75.86 mW (014) | 015, 014 |
| DRC, LVS, antenna | zero errors | partition: LVS and routing clean, DRC clean but for the global TopMetal2 density (the top's layer), no antenna net (015, as 013); top: routing clean, LVS of the top clean (the partition inside counts once its own run passes; it is OPEN), 2 nets over the antenna ratio (014); the top's DRC has not been run | 015, 014 |
| Coverage | 90% lines and branches | top 99.6% lines, 98.4% branches; partition 100% | bench, 008 |
| Mutants | 26 of 30, 14 of 20 control | top 28 of 30 and 19 of 20 (010); partition 30 of 30 and 20 of 20, with the stuck-cell SRAM models (008, 011) | bench, 010, 011 |
| Memory BIST and TAP | pass in simulation on the final netlist | pass on both final netlists (own check, `check-bist-tap`); sign-off's gate-level benches, tap_bist with stuck SRAM cells included, pass on the top's final netlist (24 of 24) | 014 with 013, own check |
| Scan shift | every chain shifts | partition: 8 of 8 chains, 5,515 of 5,515 flip-flops on the final database (own check, 015); runs 011 and 013 stopped chains 0, 1, 3 and 5 at spare flip-flops with their reset tied low | 015, own check |

## Sign-off

The sign-off of this project is the installed `signoff` command (version
1.6d), configured in `signoff/dxe_channel.toml` and `signoff/dxe_top.toml`.
It is a tool that this project needs, and only `SIGNOFF PASS` at both
levels signs the design off. The specification's limits are in
`signoff/*.limits.toml` and are not edited. Each miss of a whole run stands
in `signoff/pending` with its figure and reason. The partition's whole
runs are recorded in runs 006, 008, 011, 013 and 015. Run 015's verdict
is `SIGNOFF OPEN`, with two open items: one clock pin's slew (150.7 ps
against 150) and the TopMetal2 density (its first whole run read `SIGNOFF
FAIL`, since the slew's pending row was added after it began). The
top's checks were run in parts on its routed database and GDS of run 014,
all but DRC; no whole top run has been made. The top's configuration runs
the kit's main DRC rules without the extra ones (`[decks] extra_rules =
false`), as the release bars do over 10,000 cells: the extra deck alone
ran for two hours at 14 GB on run 012's GDS. The partition's runs keep the
extra rules.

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
its core under cells and macros in run 014.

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

- Top: build it throughout on the routed partition's views, then finish,
  GDS and a whole `signoff run`. Run
  016, routed on the views after the partition's tree, could not be
  closed on the routed ones (record 016).
- Top: DRC of a final GDS, now on the main rules, for which the command
  gives 20 minutes on a 3 x 3 mm die.
- Top: scan_shift reset recovery (run 014: -3.25 ns, 3,247 endpoints).
  From run 016 a setup repair with `scan_mode` at 1 times these paths;
  at the tree it took them from -2.42 to -0.08 ns. The reset's input delay
  is set against a register's clock pin (`at_mean_arrival`), and the bound
  keeps that pin's clock arrival (4.18 ns in run 014) despite
  `-ignore_clock_latency`, so the tree has about 4.3 ns of the 8.5.
- Top: mbist setup from `scan_in[38]` (run 014: -4.17 ns). From run 016
  the host chains begin and end on registers that stay on `host_clk`.
  Then the log macros' `B_DOUT` reads (-1.03 ns).
- Top: func setup (run 014: -0.735 ns, TAP bridge snapshot; run 016's
  global route: `u_log_write.log_data`). The eco stage now estimates the
  nets that its repair changes from placement, which matched the
  extraction within 3% on the partition's longest nets (run 015), where
  the global route read 31% low on nets over 1.2 mm.
- Partition: clock slew 150.7 ps on `spare_1004_11/CLK` (run 015, 150
  allowed), a spare in an SRAM channel about 810 um from its tree buffer;
  the partition's tree stage has no repeater for far sinks as the top's
  has.
- Top: slew on the SRAM BIST enables (1.089 ns against 1.0), load on 14
  eco repeaters, clock slew 169 ps on 4 TAP pins, 2 antenna nets (run 014).
- Top spare reach: 569.6 um at the core_clk root repeater in the west
  margin (run 014).
- Skew to every flop, flat: 0.967 ns at the slow corner, the top's
  registers up to 1 ns later than the partitions' (run 014 with 013).
- Flat hold at the fast corner: -0.030 ns into the partitions' command
  path (`u_ch3/u_command_path.sample_row`), which sign-off, reading the
  partitions by their views, does not see (run 014 with 013).
- Sign-off TM2.c at the partition: the global TopMetal2 density belongs to
  the top's grid and is met only at the top.
