name,figure,value
dxe_channel,bench_channel_gbps,29.8751
dxe_channel,bench_peak_end_ns,14857
dxe_channel,bench_peak_start_ns,2516
dxe_channel,cell_area_um2,734592
dxe_channel,core_area_um2,2.57893e+06
dxe_channel,die_area_um2,2.65048e+06
dxe_channel,die_aspect,1.49711
dxe_channel,excepted_endpoints,0
dxe_channel,exceptions,7
dxe_channel,hold_slack_ns,0.020063
dxe_channel,period_ns,8.569
dxe_channel,power_mw,77.4687
dxe_channel,setup_slack_ns,0.044599
dxe_channel,synth_cells,27688
dxe_channel,timed_endpoints,40574
dxe_channel,wire_length_um,3.12961e+06
dxe_top,bench_channel_gbps,29.8751
dxe_top,bench_peak_end_ns,14857
dxe_top,bench_peak_start_ns,2516
dxe_top,cell_area_um2,498229
dxe_top,core_area_um2,1.43114e+07
dxe_top,die_area_um2,1.48e+07
dxe_top,die_aspect,1.5
dxe_top,excepted_endpoints,2186
dxe_top,exceptions,24
dxe_top,hold_slack_ns,0.061737
dxe_top,max_delays_ns,8.5
dxe_top,period_ns,8.569
dxe_top,power_mw,331.042
dxe_top,setup_slack_ns,0.078979
dxe_top,synth_cells,14510
dxe_top,timed_endpoints,38394
dxe_top,wire_length_um,2.72948e+06
