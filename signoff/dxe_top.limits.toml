# ============================================================
# dxe_top.limits.toml    Top-level sign-off limits
# ============================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 22000                  # twice the 11,000-cell estimate

[limits]
size_ratio  = 1.0              # the ceiling is the figure above
ir_drop_pct = 1.0              # top share of 1.6% at workload power, 2% at 1.25 times

[timing]
max_delay_ns = 8.5             # crossings and asynchronous inputs

# ------------------------------------------------------------
# Corners
# ------------------------------------------------------------

# Standard cells are timed with the kit's own Liberty, revision 0.1.4,
# at every corner; the flow platform's copy is revision 0.1.3.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib  = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib  = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib  = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func", "mbist"]
period_ns      = 8.569         # 116.7 MHz
uncertainty_ns = [0.05, 0.258]

[[timing.clock]]
name           = "core_clk"
modes          = ["scan_shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name           = "host_clk"
modes          = ["func", "mbist"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = "host_clk"
modes          = ["scan_shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name           = "tck"
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ------------------------------------------------------------
# Ports
# ------------------------------------------------------------

[[timing.port]]
name     = ["ch*_pat_*"]
modes    = ["func", "mbist"]
input_ns = [0.0, 3.9]

[[timing.port]]
name     = ["ch*_frm_*"]
modes    = ["func", "mbist"]
input_ns = [0.0, 4.3]

[[timing.port]]
name      = ["sof_*"]
modes     = ["func", "mbist"]
output_ns = [0.0, 3.4]

[[timing.port]]
name      = ["drain_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name   = ["core_clk", "host_clk", "tck"]
driver = "sg13g2_buf_8"

[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 40.0]       # test and reset ports, and every port in scan_shift
output_pct = [0.0, 40.0]
driver     = "sg13g2_buf_4"
load_ff    = 20.0

# ------------------------------------------------------------
# Layout
# ------------------------------------------------------------

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# ------------------------------------------------------------
# Goals
# ------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 14800000              # 4711.68 x 3141.12 um, from the partitions' outline

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.49                  # 3:2
max    = 1.51

[[goal]]
figure = "bench_channel_gbps"  # lowest channel over the back-to-back read window
min    = 29.87                 # 256 bits in 8.569 ns is 29.875 Gb/s
