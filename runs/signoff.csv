name,figure,value
lfe_route_map,bench_cycles,35078
lfe_route_map,bench_dense_block_cycles,128
lfe_route_map,bench_deq_failover_cycles,1370
lfe_route_map,bench_failover_cycles,1191
lfe_route_map,bench_failover_four_cycles,1066
lfe_route_map,bench_power_from_ns,20593
lfe_route_map,bench_power_to_ns,29573
lfe_route_map,cell_area_um2,3173.92
lfe_route_map,core_area_um2,9786.56
lfe_route_map,die_area_um2,10218.6
lfe_route_map,excepted_endpoints,0
lfe_route_map,exceptions,2
lfe_route_map,hold_slack_ns,0.006219
lfe_route_map,period_ns,0.94118
lfe_route_map,power_mw,24.6692
lfe_route_map,setup_slack_ns,0.027516
lfe_route_map,synth_cells,17854
lfe_route_map,timed_endpoints,20350
lfe_route_map,wire_length_um,151217
lfe_slice,bench_cycles,35078
lfe_slice,bench_dense_block_cycles,128
lfe_slice,bench_deq_failover_cycles,1370
lfe_slice,bench_failover_cycles,1191
lfe_slice,bench_failover_four_cycles,1066
lfe_slice,bench_power_from_ns,20593
lfe_slice,bench_power_to_ns,29573
lfe_slice,cell_area_um2,4336.28
lfe_slice,core_area_um2,17983.1
lfe_slice,die_area_um2,18602.7
lfe_slice,excepted_endpoints,0
lfe_slice,exceptions,2
lfe_slice,hold_slack_ns,0.006529
lfe_slice,period_ns,0.94118
lfe_slice,power_mw,34.1041
lfe_slice,setup_slack_ns,0.059071
lfe_slice,synth_cells,21455
lfe_slice,timed_endpoints,25494
lfe_slice,wire_length_um,336447
lfe_slice_eco,bench_cycles,36885
lfe_slice_eco,bench_dense_block_cycles,128
lfe_slice_eco,bench_deq_failover_cycles,1364
lfe_slice_eco,bench_failover_cycles,1191
lfe_slice_eco,bench_failover_four_cycles,1066
lfe_slice_eco,bench_power_from_ns,20593
lfe_slice_eco,bench_power_to_ns,31277
lfe_slice_eco,cell_area_um2,4353.79
lfe_slice_eco,core_area_um2,17983.1
lfe_slice_eco,die_area_um2,18602.7
lfe_slice_eco,eco_cells,183
lfe_slice_eco,excepted_endpoints,0
lfe_slice_eco,exceptions,2
lfe_slice_eco,hold_slack_ns,0.006001
lfe_slice_eco,period_ns,0.94118
lfe_slice_eco,power_mw,34.3008
lfe_slice_eco,setup_slack_ns,0.025252
lfe_slice_eco,synth_cells,21631
lfe_slice_eco,timed_endpoints,25492
lfe_slice_eco,wire_length_um,347593
lfe_top,bench_cycles,35078
lfe_top,bench_dense_block_cycles,128
lfe_top,bench_deq_failover_cycles,1370
lfe_top,bench_failover_cycles,1191
lfe_top,bench_failover_four_cycles,1066
lfe_top,bench_power_from_ns,20593
lfe_top,bench_power_to_ns,29573
lfe_top,cell_area_um2,1944.62
lfe_top,core_area_um2,141955
lfe_top,die_area_um2,143607
lfe_top,excepted_endpoints,790
lfe_top,exceptions,11
lfe_top,hold_slack_ns,0.006703
lfe_top,max_delays_ns,0.94118
lfe_top,period_ns,0.94118
lfe_top,power_mw,163.746
lfe_top,setup_slack_ns,0.042045
lfe_top,synth_cells,7040
lfe_top,timed_endpoints,17436
lfe_top,wire_length_um,280120
lfe_top_eco,bench_cycles,36885
lfe_top_eco,bench_dense_block_cycles,128
lfe_top_eco,bench_deq_failover_cycles,1364
lfe_top_eco,bench_failover_cycles,1191
lfe_top_eco,bench_failover_four_cycles,1066
lfe_top_eco,bench_power_from_ns,20593
lfe_top_eco,bench_power_to_ns,31277
lfe_top_eco,cell_area_um2,1944.62
lfe_top_eco,core_area_um2,141955
lfe_top_eco,die_area_um2,143607
lfe_top_eco,excepted_endpoints,790
lfe_top_eco,exceptions,11
lfe_top_eco,hold_slack_ns,0.006703
lfe_top_eco,max_delays_ns,0.94118
lfe_top_eco,period_ns,0.94118
lfe_top_eco,power_mw,164.535
lfe_top_eco,setup_slack_ns,0.042045
lfe_top_eco,synth_cells,7040
lfe_top_eco,timed_endpoints,17436
lfe_top_eco,wire_length_um,280120
