name,figure,value
pse_engine,bench_cycles,53868
pse_engine,bench_cycles_per_packet,64
pse_engine,bench_ingress_gbps,256
pse_engine,cell_area_um2,3725.45
pse_engine,core_area_um2,12380.6
pse_engine,die_area_um2,12874.3
pse_engine,excepted_endpoints,0
pse_engine,exceptions,1
pse_engine,hold_slack_ns,0.01001
pse_engine,period_ns,1
pse_engine,power_mw,13.4162
pse_engine,setup_slack_ns,0.009646
pse_engine,synth_cells,25067
pse_engine,timed_endpoints,15482
pse_engine,wire_length_um,315068
pse_table,bench_cycles,53868
pse_table,bench_cycles_per_packet,64
pse_table,bench_ingress_gbps,256
pse_table,cell_area_um2,2130.62
pse_table,core_area_um2,28041.2
pse_table,die_area_um2,28784.9
pse_table,excepted_endpoints,0
pse_table,exceptions,1
pse_table,hold_slack_ns,0.01
pse_table,period_ns,1
pse_table,power_mw,35.8296
pse_table,setup_slack_ns,0.002887
pse_table,synth_cells,11050
pse_table,timed_endpoints,14462
pse_table,wire_length_um,367188
pse_tile,bench_cycles,53868
pse_tile,bench_cycles_per_packet,64
pse_tile,bench_ingress_gbps,256
pse_tile,cell_area_um2,2398.47
pse_tile,core_area_um2,143557
pse_tile,die_area_um2,146877
pse_tile,excepted_endpoints,56
pse_tile,exceptions,4
pse_tile,hold_slack_ns,0.009937
pse_tile,max_delays_ns,0.5
pse_tile,period_ns,1
pse_tile,power_mw,95.1108
pse_tile,setup_slack_ns,0.00629
pse_tile,synth_cells,6470
pse_tile,timed_endpoints,15824
pse_tile,wire_length_um,487050
