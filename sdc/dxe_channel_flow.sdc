# ============================================================
# dxe_channel_flow.sdc    Channel partition constraints for the flow
# ============================================================

set core_period            8.569
set core_setup_uncertainty 0.258
source sdc/dxe_channel_clocks.sdc
source sdc/dxe_channel_ports.sdc

# scan_en and scan_mode are held by case analysis in every sign-off
# mode. They stay free here, so that repair also sees the shift paths,
# and are bounded like static inputs rather than by a port budget.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports {scan_en scan_mode}]
set_false_path -hold -from [get_ports {scan_en scan_mode}]
