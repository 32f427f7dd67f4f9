# ============================================================
# dxe_top_func.sdc    Functional mode constraints, dxe_top
# ============================================================

set top_mode func
source [file join [file dirname [info script]] dxe_top_modes.tcl]
