name,figure,value
xbar,bench_broadcast_cycles_per_cell,8
xbar,bench_power_from_ns,29.76
xbar,bench_power_to_ns,45.12
xbar,bench_unicast_cycles_per_cell,8
xbar,bench_unicast_power_from_ns,113.6
xbar,bench_unicast_power_to_ns,441.28
xbar,bench_workload_cycles_per_cell,8
xbar,bench_workload_from_ns,45.12
xbar,bench_workload_to_ns,527.68
xbar,cell_area_um2,3739.83
xbar,core_area_um2,94527.9
xbar,die_area_um2,95232
xbar,excepted_endpoints,4970
xbar,exceptions,10
xbar,hold_slack_ns,0.001749
xbar,max_delays_ns,3.78
xbar,period_ns,0.64
xbar,power_mw,223.021
xbar,setup_slack_ns,0.002082
xbar,synth_cells,14714
xbar,timed_endpoints,28094
xbar,wire_length_um,643609
xbar_1750,bench_broadcast_cycles_per_cell,8
xbar_1750,bench_power_from_ns,28.887
xbar_1750,bench_power_to_ns,42.59
xbar_1750,bench_unicast_cycles_per_cell,8
xbar_1750,bench_unicast_power_from_ns,103.818
xbar_1750,bench_unicast_power_to_ns,396.682
xbar_1750,bench_workload_cycles_per_cell,8
xbar_1750,bench_workload_from_ns,42.59
xbar_1750,bench_workload_to_ns,473.073
xbar_1750,cell_area_um2,3832.76
xbar_1750,core_area_um2,94527.9
xbar_1750,die_area_um2,95232
xbar_1750,excepted_endpoints,5386
xbar_1750,exceptions,10
xbar_1750,hold_slack_ns,0.001361
xbar_1750,max_delays_ns,3.642
xbar_1750,period_ns,0.571
xbar_1750,power_mw,245.471
xbar_1750,setup_slack_ns,0.003904
xbar_1750,synth_cells,16146
xbar_1750,timed_endpoints,28766
xbar_1750,wire_length_um,648932
xbar_drops,bench_broadcast_cycles_per_cell,8
xbar_drops,bench_power_from_ns,29.76
xbar_drops,bench_power_to_ns,45.12
xbar_drops,bench_unicast_cycles_per_cell,8
xbar_drops,bench_unicast_power_from_ns,113.6
xbar_drops,bench_unicast_power_to_ns,441.28
xbar_drops,bench_workload_cycles_per_cell,8
xbar_drops,bench_workload_from_ns,45.12
xbar_drops,bench_workload_to_ns,527.68
xbar_drops,cell_area_um2,3929.35
xbar_drops,core_area_um2,94527.9
xbar_drops,die_area_um2,95232
xbar_drops,excepted_endpoints,5406
xbar_drops,exceptions,10
xbar_drops,hold_slack_ns,0.002847
xbar_drops,max_delays_ns,3.78
xbar_drops,period_ns,0.64
xbar_drops,power_mw,223.881
xbar_drops,setup_slack_ns,0.00244
xbar_drops,synth_cells,15757
xbar_drops,timed_endpoints,28766
xbar_drops,wire_length_um,684013
xbar_tile,bench_broadcast_cycles_per_cell,8
xbar_tile,bench_power_from_ns,29.76
xbar_tile,bench_power_to_ns,45.12
xbar_tile,bench_unicast_cycles_per_cell,8
xbar_tile,bench_unicast_power_from_ns,113.6
xbar_tile,bench_unicast_power_to_ns,441.28
xbar_tile,bench_workload_cycles_per_cell,8
xbar_tile,bench_workload_from_ns,45.12
xbar_tile,bench_workload_to_ns,527.68
xbar_tile,cell_area_um2,4757.7
xbar_tile,core_area_um2,6215.75
xbar_tile,die_area_um2,6561
xbar_tile,excepted_endpoints,0
xbar_tile,exceptions,2
xbar_tile,hold_slack_ns,0.003258
xbar_tile,period_ns,0.64
xbar_tile,power_mw,11.9388
xbar_tile,setup_slack_ns,0.020284
xbar_tile,synth_cells,15920
xbar_tile,timed_endpoints,38290
xbar_tile,wire_length_um,141896
xbar_tile_1750,bench_broadcast_cycles_per_cell,8
xbar_tile_1750,bench_power_from_ns,28.887
xbar_tile_1750,bench_power_to_ns,42.59
xbar_tile_1750,bench_unicast_cycles_per_cell,8
xbar_tile_1750,bench_unicast_power_from_ns,103.818
xbar_tile_1750,bench_unicast_power_to_ns,396.682
xbar_tile_1750,bench_workload_cycles_per_cell,8
xbar_tile_1750,bench_workload_from_ns,42.59
xbar_tile_1750,bench_workload_to_ns,473.073
xbar_tile_1750,cell_area_um2,4825.19
xbar_tile_1750,core_area_um2,6215.75
xbar_tile_1750,die_area_um2,6561
xbar_tile_1750,excepted_endpoints,0
xbar_tile_1750,exceptions,2
xbar_tile_1750,hold_slack_ns,0.002615
xbar_tile_1750,period_ns,0.571
xbar_tile_1750,power_mw,13.4656
xbar_tile_1750,setup_slack_ns,0.005771
xbar_tile_1750,synth_cells,15919
xbar_tile_1750,timed_endpoints,38290
xbar_tile_1750,wire_length_um,141853
