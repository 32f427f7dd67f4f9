# ============================================================
# dxe_top_mbist.sdc    Memory BIST mode constraints, dxe_top
# ============================================================

set top_mode mbist
source [file join [file dirname [info script]] dxe_top_modes.tcl]
