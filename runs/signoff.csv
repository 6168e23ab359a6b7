name,figure,value
kampar_engine,bench_window_cycles,18959
kampar_engine,cell_area_um2,331915
kampar_engine,core_area_um2,936013
kampar_engine,die_area_um2,967496
kampar_engine,excepted_endpoints,0
kampar_engine,exceptions,4
kampar_engine,hold_slack_ns,0.033154
kampar_engine,period_ns,8.47
kampar_engine,power_mw,13.6602
kampar_engine,setup_slack_ns,0.006215
kampar_engine,synth_cells,15755
kampar_engine,timed_endpoints,14524
kampar_engine,wire_length_um,989662
