# ============================================================
# dxe_channel_scan_shift.sdc    Channel partition, scan shift mode
# ============================================================

set core_period            40.0
set core_setup_uncertainty 1.2
source sdc/dxe_channel_clocks.sdc

# Shift selects the scan data pin of every flip-flop, which blocks
# the functional port paths. Test mode holds the clock gates open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source sdc/dxe_channel_ports.sdc
