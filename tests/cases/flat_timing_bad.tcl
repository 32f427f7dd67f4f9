# ============================================================
# flat_timing_bad.tcl    Partition u_ch2 read without its SPEF
# ============================================================

set spef_instances {u_ch0 u_ch1 u_ch3}
