# ============================================================
# dxe_top.toml    Top-level sign-off configuration
# ============================================================

include  = "signoff/dxe_top.limits.toml"
design   = "design.json"
patience = 4

# The build folders; another run's are named with -D build=FOLDER,
# -D channel=FOLDER, -D views=FOLDER and -D channel_signoff=FOLDER
# (the partition's whole sign-off run, which the levels check reads).
[vars]
build           = "build/dxe_top"
channel         = "build/dxe_channel"
views           = "build/dxe_channel/final_views"
channel_signoff = "build/signoff/dxe_channel"

[files]
synth = "$build/synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/dxe_top_func.sdc", "sdc/dxe_top_scan_off.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["sdc/dxe_top_scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["sdc/dxe_top_mbist.sdc", "sdc/dxe_top_scan_off.sdc"]

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tests/cases/sram_2p_512x32_stuck_cells.v"]

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tests/cases/sram_1p_512x64_stuck_cells.v"]

# The routed partition's views, which the top is built with. CI's early
# run names the placed partition's views instead (-D views=...).
[[macro]]
name = "dxe_channel"
lef  = "$views/dxe_channel.lef"
gds  = "$channel/6_final.gds"
report = "$channel_signoff/report.json"
lib  = { slow = "$views/dxe_channel_slow.lib", typical = "$views/dxe_channel_typ.lib", fast = "$views/dxe_channel_fast.lib" }

# ------------------------------------------------------------
# Layout decks
# ------------------------------------------------------------

# The kit's extra rules over the whole top ran for over two and a half
# hours at -j 4 on run 012's GDS, one deck alone for two hours at 14 GB.
# As the release bars do for a block of over 10,000 cells, the top runs
# the main rules alone; each partition's own runs keep the extra rules.
[decks]
extra_rules = false

# ------------------------------------------------------------
# Test logic added in the flow
# ------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after floorplan"

# ------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------

# Entries that hold only in mbist come first in that mode.

[[crossing]]
scheme = "static"
modes  = ["mbist"]
from   = ["u_log_read.read_gray", "u_log_read.read_pointer", "u_log_read.host_clear_done",
          "u_log_read.core_clear_ack", "u_log_read.drain_valid", "u_log_read.fetch_valid",
          "u_log_read.parked_valid", "u_log_read.skid_valid", "u_log_read.write_pointer",
          "u_log_read.u_core_req_sync.sync_stage2", "u_log_read.u_host_ack_sync.sync_stage2",
          "drain_ready"]
to     = ["u_log*.u_macro.B_MEN", "u_log*.u_macro.B_REN", "u_log*.u_macro.B_ADDR"]
reason = "In memory BIST each log macro takes port B from its BIST pins on core_clk and ignores B_MEN, B_REN and B_ADDR, and the drain is stopped before BIST starts."

[[crossing]]
scheme = "static"
modes  = ["mbist"]
from   = ["u_log*.b_dout"]
to     = ["u_log_read.drain_data", "u_log_read.skid_data"]
reason = "In memory BIST the log read data runs on core_clk, while the drain, stopped by the BIST entry handshake, loads neither its output nor its skid register."

[[crossing]]
scheme = "static"
modes  = ["func"]
from   = ["u_bist.bus_ren", "u_bist.bus_addr"]
to     = ["u_log*.u_macro.B_BIST_MEN", "u_log*.u_macro.B_BIST_REN", "u_log*.u_macro.B_BIST_ADDR"]
reason = "Outside memory BIST the log macros' BIST enable is low, so their BIST pins on port B are ignored, and the BIST bus holds its idle value."

[[crossing]]
scheme = "static"
modes  = ["func"]
from   = ["u_log*.b_dout"]
to     = ["u_bist.log_fail"]
reason = "Outside memory BIST the log read data comes on host_clk, and the BIST compare that samples it is held idle (compare_stage2 low), so the fail flags never take it."

[[crossing]]
scheme = "synchroniser"
from   = ["u_log_write.write_gray", "u_log_read.read_gray"]
reason = "Gray-coded log write and read pointers, each into a two-stage synchroniser (dxe_sync) of the other domain."

[[crossing]]
scheme = "synchroniser"
from   = ["u_log_write.core_clear_req", "u_log_write.host_clear_ack", "u_log_read.core_clear_ack",
          "u_log_read.host_clear_done"]
reason = "Level handshake of the log clear and the BIST drain stop between core_clk and host_clk, each signal into a two-stage synchroniser."

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.bist_run_req", "u_tap.clear_req", "u_tap.snap_req", "u_tap_bridge.snap_ack"]
reason = "TAP request toggles into the core domain and the snapshot acknowledge toggle back to tck, each into a two-stage synchroniser."

[[crossing]]
scheme = "qualified"
from   = ["u_tap.snap_ir", "u_tap.snap_line"]
to     = ["u_tap_bridge.snap_select", "u_tap_bridge.fmap_line"]
reason = "The TAP holds the instruction and fail-map line until its next Update, and the core loads them on the synchronised snapshot request."

[[crossing]]
scheme = "qualified"
from   = ["u_tap_bridge.snapshot"]
to     = ["u_tap.dr"]
reason = "The snapshot register is loaded before the acknowledge toggles, and the TAP captures it only once the synchronised acknowledge matches its request."

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "Core reset, asserted asynchronously and released through the core and TAP-link reset synchronisers."

[[crossing]]
scheme = "reset"
from   = ["host_rst_n"]
to     = ["u_reset.u_host_sync.sync_stage1", "u_reset.u_host_sync.sync_stage2"]
reason = "Host reset, asserted asynchronously and released through the host reset synchroniser."

[[crossing]]
scheme = "reset"
from   = ["trst_n"]
to     = ["u_reset.u_tap_sync.sync_stage1", "u_reset.u_tap_sync.sync_stage2"]
reason = "TAP reset, asserted asynchronously and released through the TAP reset synchroniser."

# ------------------------------------------------------------
# Power
# ------------------------------------------------------------

# The mixed read and write phase of the workload run. Supply enters at
# the three TopMetal2 taps a rail on each of the north and south ring
# sides, which the power grid stage writes to reports/supply_taps.txt
# (die of 4711.68 x 3141.12 um, runs 010 on).
[power]
workload = "test=workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"
sources.VDD = [["TopMetal2",   186.960,     8.240],
               ["TopMetal2",  4524.480,     8.240],
               ["TopMetal2",  2355.840,     8.240],
               ["TopMetal2",   186.960,  3129.160],
               ["TopMetal2",  4524.480,  3129.160],
               ["TopMetal2",  2355.840,  3129.160]]
sources.VSS = [["TopMetal2",   186.960,    23.240],
               ["TopMetal2",  4524.480,    23.240],
               ["TopMetal2",  2355.840,    23.240],
               ["TopMetal2",   186.960,  3114.160],
               ["TopMetal2",  4524.480,  3114.160],
               ["TopMetal2",  2355.840,  3114.160]]
