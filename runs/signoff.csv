name,figure,value
kampar_engine,bench_window_cycles,18959
kampar_engine,cell_area_um2,333777
kampar_engine,core_area_um2,905318
kampar_engine,die_area_um2,936287
kampar_engine,excepted_endpoints,0
kampar_engine,exceptions,4
kampar_engine,hold_slack_ns,0.032177
kampar_engine,period_ns,8.47
kampar_engine,power_mw,13.693
kampar_engine,setup_slack_ns,0.030807
kampar_engine,synth_cells,15755
kampar_engine,timed_endpoints,14524
kampar_engine,wire_length_um,995189
