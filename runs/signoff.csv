name,figure,value
kakamega_ifp,bench_cycles_per_point,12
kakamega_ifp,cell_area_um2,1.23226e+06
kakamega_ifp,core_area_um2,4.3556e+06
kakamega_ifp,die_area_um2,8.11109e+06
kakamega_ifp,excepted_endpoints,2684
kakamega_ifp,exceptions,18
kakamega_ifp,hold_slack_ns,0.055994
kakamega_ifp,max_delays_ns,8.474
kakamega_ifp,multicycles,1
kakamega_ifp,period_ns,8.474
kakamega_ifp,power_mw,100.347
kakamega_ifp,setup_slack_ns,0.087431
kakamega_ifp,synth_cells,99463
kakamega_ifp,timed_endpoints,71695
kakamega_ifp,wire_length_um,3.72344e+06
kakamega_ifp_eco1,bench_cycles_per_point,12
kakamega_ifp_eco1,cell_area_um2,1.2817e+06
kakamega_ifp_eco1,core_area_um2,4.3556e+06
kakamega_ifp_eco1,die_area_um2,8.11109e+06
kakamega_ifp_eco1,excepted_endpoints,2712
kakamega_ifp_eco1,exceptions,18
kakamega_ifp_eco1,hold_slack_ns,0.017728
kakamega_ifp_eco1,max_delays_ns,8.474
kakamega_ifp_eco1,multicycles,1
kakamega_ifp_eco1,period_ns,8.474
kakamega_ifp_eco1,power_mw,120.106
kakamega_ifp_eco1,setup_slack_ns,0.065134
kakamega_ifp_eco1,synth_cells,114007
kakamega_ifp_eco1,timed_endpoints,68977
kakamega_ifp_eco1,wire_length_um,3.92864e+06
