name,figure,value
adrift_ce,bench_occasion_cycles,30753
adrift_ce,cell_area_um2,16329.1
adrift_ce,core_area_um2,56698.2
adrift_ce,die_area_um2,58786.6
adrift_ce,excepted_endpoints,0
adrift_ce,exceptions,2
adrift_ce,hold_slack_ns,0.005984
adrift_ce,occasion_us,27.8069
adrift_ce,period_ns,0.9042
adrift_ce,power_mw,93.8803
adrift_ce,setup_slack_ns,0.005968
adrift_ce,synth_cells,107996
adrift_ce,timed_endpoints,48502
adrift_ce,wire_length_um,1.22024e+06
