name,figure,value
kakamega_ifp,bench_cycles_per_point,12
kakamega_ifp,cell_area_um2,1.24495e+06
kakamega_ifp,core_area_um2,3.93086e+06
kakamega_ifp,die_area_um2,7.56204e+06
kakamega_ifp,excepted_endpoints,2502
kakamega_ifp,exceptions,19
kakamega_ifp,hold_slack_ns,0.014374
kakamega_ifp,max_delays_ns,8.474
kakamega_ifp,multicycles,1
kakamega_ifp,period_ns,8.474
kakamega_ifp,power_mw,119.379
kakamega_ifp,setup_slack_ns,-0.722122
kakamega_ifp,synth_cells,111055
kakamega_ifp,timed_endpoints,57435
kakamega_ifp,wire_length_um,3.78872e+06
