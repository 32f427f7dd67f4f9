# ============================================================
# dxe_channel.limits.toml    Channel partition sign-off limits
# ============================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 34000                  # twice the 17,000-cell estimate

[limits]
size_ratio  = 1.0              # the ceiling is the figure above
ir_drop_pct = 0.6              # partition share of 1.6% at workload power, 2% at 1.25 times

[timing]
max_delay_ns = 8.5             # asynchronous inputs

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

# ------------------------------------------------------------
# Layout
# ------------------------------------------------------------

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Fill density is judged in the top's GDS, which holds the four
# partitions as drawn: TopMetal2 over a partition is the top's layer.

# ------------------------------------------------------------
# Outline, frozen with the RTL
# ------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 2651000               # 1992.00 x 1330.56 um, 52% utilization

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.49                  # 3:2
max    = 1.51
