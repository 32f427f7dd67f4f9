# ============================================================
# dxe_top_scan_off.sdc    scan_en held low, func and mbist sign-off
# ============================================================

# scan_en must be low in functional operation and in memory BIST
# (doc/interface.rst, section 3). The flow reads the func constraints
# with scan_en free, so that the shift paths are also timed at the core
# period and get hold repair; sign-off's func and mbist modes add this
# file and time the design as it runs. The shift paths are signed off
# in scan_shift, where scan_en is 1. Like the partition's func and
# mbist constraints, this holds scan_en by case analysis.
set_case_analysis 0 [get_ports scan_en]
