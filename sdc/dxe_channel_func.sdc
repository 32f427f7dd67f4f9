# ============================================================
# dxe_channel_func.sdc    Channel partition, functional mode
# ============================================================

set core_period            8.569
set core_setup_uncertainty 0.258
source sdc/dxe_channel_clocks.sdc

# Scan is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# BIST is off in functional operation. The BIST paths are timed in
# the mbist mode.
set_case_analysis 0 [get_ports mbist_en]

source sdc/dxe_channel_ports.sdc
