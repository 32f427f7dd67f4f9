# ============================================================
# check_floorplan_bad.tcl    Wrong targets the checker must reject
# ============================================================

set utilization_target 40.0
set scan_chains        7
