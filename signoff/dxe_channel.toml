# ============================================================
# dxe_channel.toml    Channel partition sign-off configuration
# ============================================================

include = "signoff/dxe_channel.limits.toml"
design  = "designs/dxe_channel.json"

[files]
synth = "build/dxe_channel/1_synth.v"
odb   = "build/dxe_channel/6_final.odb"
gds   = "build/dxe_channel/6_final.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/dxe_channel_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["sdc/dxe_channel_scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["sdc/dxe_channel_mbist.sdc"]

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the log SRAMs of the top, for the top's testbench in which the partition
# is tested where it stands
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ------------------------------------------------------------
# Test logic added in the flow
# ------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after floorplan"

# ------------------------------------------------------------
# Power
# ------------------------------------------------------------

# the mixed read and write phase of the workload run
[power]
workload = "test=workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"
