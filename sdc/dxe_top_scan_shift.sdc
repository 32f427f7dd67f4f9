# ============================================================
# dxe_top_scan_shift.sdc    Scan shift mode constraints, dxe_top
# ============================================================

set top_mode scan_shift
source [file join [file dirname [info script]] dxe_top_modes.tcl]
