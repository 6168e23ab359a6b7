name,figure,value
kampar_edt,bench_window_cycles,18959
kampar_edt,cell_area_um2,363800
kampar_edt,core_area_um2,7.9823e+06
kampar_edt,die_area_um2,8.10781e+06
kampar_edt,excepted_endpoints,8
kampar_edt,exceptions,6
kampar_edt,hold_slack_ns,0.069836
kampar_edt,max_delays_ns,4.235
kampar_edt,period_ns,8.47
kampar_edt,power_mw,76.4934
kampar_edt,setup_slack_ns,0.17929
kampar_edt,synth_cells,9239
kampar_edt,timed_endpoints,14912
kampar_edt,wire_length_um,3.18085e+06
kampar_engine,bench_window_cycles,18959
kampar_engine,cell_area_um2,317041
kampar_engine,core_area_um2,915601
kampar_engine,die_area_um2,946743
kampar_engine,excepted_endpoints,0
kampar_engine,exceptions,4
kampar_engine,hold_slack_ns,0.050039
kampar_engine,period_ns,8.47
kampar_engine,power_mw,13.1768
kampar_engine,setup_slack_ns,0.20742
kampar_engine,synth_cells,14730
kampar_engine,timed_endpoints,14524
kampar_engine,utilization,0.556546
kampar_engine,wire_length_um,907229
