name,figure,value
cittern_nav,bench_capacity_msps,72.0046
cittern_nav,bench_channel_msps,60.0015
cittern_nav,cell_area_um2,989704
cittern_nav,core_area_um2,6.29015e+06
cittern_nav,die_area_um2,6.39597e+06
cittern_nav,excepted_endpoints,130
cittern_nav,exceptions,21
cittern_nav,hold_slack_ns,0.124935
cittern_nav,max_delays_ns,10
cittern_nav,period_ns,13.333
cittern_nav,power_mw,141.094
cittern_nav,setup_slack_ns,0.974796
cittern_nav,synth_cells,66709
cittern_nav,timed_endpoints,64338
cittern_nav,wire_length_um,4.54511e+06
cittern_nav_90mhz,bench_capacity_msps,86.3975
cittern_nav_90mhz,bench_channel_msps,72.0045
cittern_nav_90mhz,cell_area_um2,1.01874e+06
cittern_nav_90mhz,core_area_um2,6.29015e+06
cittern_nav_90mhz,die_area_um2,6.39597e+06
cittern_nav_90mhz,excepted_endpoints,126
cittern_nav_90mhz,exceptions,21
cittern_nav_90mhz,hold_slack_ns,0.102951
cittern_nav_90mhz,max_delays_ns,10
cittern_nav_90mhz,period_ns,11.111
cittern_nav_90mhz,power_mw,164.905
cittern_nav_90mhz,setup_slack_ns,0.69118
cittern_nav_90mhz,synth_cells,69974
cittern_nav_90mhz,timed_endpoints,64448
cittern_nav_90mhz,wire_length_um,4.61101e+06
cittern_nav_90mhz_fixes,bench_capacity_msps,86.3975
cittern_nav_90mhz_fixes,bench_channel_msps,72.0045
cittern_nav_90mhz_fixes,cell_area_um2,1.03364e+06
cittern_nav_90mhz_fixes,core_area_um2,6.29015e+06
cittern_nav_90mhz_fixes,die_area_um2,6.39597e+06
cittern_nav_90mhz_fixes,excepted_endpoints,130
cittern_nav_90mhz_fixes,exceptions,21
cittern_nav_90mhz_fixes,hold_slack_ns,0.162334
cittern_nav_90mhz_fixes,max_delays_ns,10
cittern_nav_90mhz_fixes,period_ns,11.111
cittern_nav_90mhz_fixes,power_mw,111.358
cittern_nav_90mhz_fixes,setup_slack_ns,0.67546
cittern_nav_90mhz_fixes,standard_cell_power_mw,77.8727
cittern_nav_90mhz_fixes,synth_cells,72923
cittern_nav_90mhz_fixes,timed_endpoints,67056
cittern_nav_90mhz_fixes,wire_length_um,5.11638e+06
cittern_nav_90mhz_low_power,bench_capacity_msps,86.3975
cittern_nav_90mhz_low_power,bench_channel_msps,72.0045
cittern_nav_90mhz_low_power,cell_area_um2,1.04007e+06
cittern_nav_90mhz_low_power,core_area_um2,6.29015e+06
cittern_nav_90mhz_low_power,die_area_um2,6.39597e+06
cittern_nav_90mhz_low_power,excepted_endpoints,126
cittern_nav_90mhz_low_power,exceptions,21
cittern_nav_90mhz_low_power,hold_slack_ns,0.158988
cittern_nav_90mhz_low_power,max_delays_ns,10
cittern_nav_90mhz_low_power,period_ns,11.111
cittern_nav_90mhz_low_power,power_mw,108.94
cittern_nav_90mhz_low_power,setup_slack_ns,1.04684
cittern_nav_90mhz_low_power,standard_cell_power_mw,75.4556
cittern_nav_90mhz_low_power,synth_cells,72860
cittern_nav_90mhz_low_power,timed_endpoints,67004
cittern_nav_90mhz_low_power,wire_length_um,4.97469e+06
cittern_nav_fixes,bench_capacity_msps,72.0046
cittern_nav_fixes,bench_channel_msps,60.0015
cittern_nav_fixes,cell_area_um2,1.02061e+06
cittern_nav_fixes,core_area_um2,6.29015e+06
cittern_nav_fixes,die_area_um2,6.39597e+06
cittern_nav_fixes,excepted_endpoints,128
cittern_nav_fixes,exceptions,21
cittern_nav_fixes,hold_slack_ns,0.148604
cittern_nav_fixes,max_delays_ns,10
cittern_nav_fixes,period_ns,13.333
cittern_nav_fixes,power_mw,142.431
cittern_nav_fixes,setup_slack_ns,0.824788
cittern_nav_fixes,synth_cells,67205
cittern_nav_fixes,timed_endpoints,64435
cittern_nav_fixes,wire_length_um,4.63776e+06
cittern_nav_lane_format,bench_capacity_msps,72.0046
cittern_nav_lane_format,bench_channel_msps,60.0015
cittern_nav_lane_format,cell_area_um2,993189
cittern_nav_lane_format,core_area_um2,6.29015e+06
cittern_nav_lane_format,die_area_um2,6.39597e+06
cittern_nav_lane_format,excepted_endpoints,130
cittern_nav_lane_format,exceptions,21
cittern_nav_lane_format,hold_slack_ns,0.125592
cittern_nav_lane_format,max_delays_ns,10
cittern_nav_lane_format,period_ns,13.333
cittern_nav_lane_format,power_mw,141.427
cittern_nav_lane_format,setup_slack_ns,0.35193
cittern_nav_lane_format,synth_cells,66931
cittern_nav_lane_format,timed_endpoints,64438
cittern_nav_lane_format,wire_length_um,4.65875e+06
