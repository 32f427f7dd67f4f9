# ============================================================
# settings.tcl    Channel partition floorplan and flow targets
# ============================================================

# ------------------------------------------------------------
# Outline
# ------------------------------------------------------------

set die_width             1992.00
set die_height            1330.56
set core_margin           {10.08 11.34}
set utilization_target      52.0
set utilization_tolerance    2.0

# ------------------------------------------------------------
# Shadow SRAMs
# ------------------------------------------------------------

set sram_master           RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_count            4
set sram_orientation      R0
set sram_channel_rows     20
set sram_pin_rows          3
set sram_spare_row         4
set sram_halo             10.0
set column_corridor       60.0

# ------------------------------------------------------------
# Pins and layers
# ------------------------------------------------------------

set outer_pins            {pat_* frm_*}
set inner_pin_pitch       0.96
set inner_pin_layers      {Metal4 Metal2}
set pin_layer             Metal4
set signal_layers         {Metal2 Metal5}
set supply_pin_layer      TopMetal1
set layer_adjustments     {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# ------------------------------------------------------------
# Placement and test
# ------------------------------------------------------------

set place_density         0.60
set scan_chains           8
set spare_pitch           200.0
set spare_reach           150.0
set strip_spare_pitch     150.0
set spare_fraction        0.015
set decap_fraction        0.03
set decap_route_fraction  0.034
set setup_goal           -0.43
set dont_use_cells        {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
