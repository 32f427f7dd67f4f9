# ============================================================
# dxe_top.toml    Top-level sign-off configuration
# ============================================================

include  = "signoff/dxe_top.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/dxe_top/synth.v"
odb   = "build/dxe_top/6_final.odb"
gds   = "build/dxe_top/6_final.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/dxe_top_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["sdc/dxe_top_scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["sdc/dxe_top_mbist.sdc"]

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "dxe_channel"
lef  = "build/dxe_channel/views/dxe_channel.lef"
gds  = "build/dxe_channel/6_final.gds"
lib  = { slow = "build/dxe_channel/views/dxe_channel_slow.lib", typical = "build/dxe_channel/views/dxe_channel_typ.lib", fast = "build/dxe_channel/views/dxe_channel_fast.lib" }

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
