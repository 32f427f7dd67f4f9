# ============================================================
# pdn.tcl    Channel partition power grid
# ============================================================

source flow/common/session.tcl
source $::env(SETTINGS)
set build $::env(BUILD)

read_libraries $sram_master
read_db $build/2_scan.odb

# ------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------
# Core grid
# ------------------------------------------------------------

# TopMetal1 straps are the partition's supply pins. The top joins
# them from TopMetal2. Metal5 runs parallel to the rails and would
# cut their via stacks to TopMetal1, so it carries straps only over
# the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -pitch 7.56  -offset 0 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.20 -pitch 75.6  -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------

# Metal5 crosses the upright Metal4 supply pins of each SRAM. VDD!
# covers only the lower 39 um and VDDARRAY! the rest, so the pitch
# puts two VDD straps over each.
define_pdn_grid -macro -name sram -cells $sram_master -halo 2.0 -grid_over_boundary
add_pdn_stripe  -grid sram -layer Metal5 -width 2.00 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------
# Checks and database
# ------------------------------------------------------------

check_supplies
check_grid
write_db $build/2_pdn.odb
