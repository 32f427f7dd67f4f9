# ============================================================
# dxe_channel.toml    Channel partition sign-off configuration
# ============================================================

include = "signoff/dxe_channel.limits.toml"
design  = "designs/dxe_channel.json"

# The build folder; another run's is named with -D build=FOLDER.
[vars]
build = "build/dxe_channel"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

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
# Port budgets, derived from the top's in doc/constraints.rst
# ------------------------------------------------------------

# The same budgets hold in scan_shift, where they are tighter than 40% of
# the shift period and the functional paths are blocked by scan_en.
[[timing.port]]
name     = ["pat_*"]
input_ns = [0.0, 4.4]          # top budget 0 to 3.9 ns, and up to 0.5 ns of top route

[[timing.port]]
name     = ["frm_*"]
input_ns = [0.0, 4.8]          # top budget 0 to 4.3 ns, and up to 0.5 ns of top route

[[timing.port]]
name   = ["core_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 40.0]       # register-to-register ports, and every port in scan_shift
output_pct = [0.0, 40.0]
driver     = "sg13g2_buf_4"
load_ff    = 20.0

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tests/cases/sram_1p_512x64_stuck_cells.v"]

# the log SRAMs of the top, for the top's testbench in which the partition
# is tested where it stands
[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tests/cases/sram_2p_512x32_stuck_cells.v"]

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
