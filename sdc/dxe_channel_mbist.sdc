# ============================================================
# dxe_channel_mbist.sdc    Channel partition, memory BIST mode
# ============================================================

set core_period            8.569
set core_setup_uncertainty 0.258
source sdc/dxe_channel_clocks.sdc

# Scan is off while BIST runs.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source sdc/dxe_channel_ports.sdc
