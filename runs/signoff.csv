name,figure,value
honeyeater_gpd,bench_cycles,6743
honeyeater_gpd,bench_input_latency_cycles,9
honeyeater_gpd,bench_output_beats_per_cycle,1
honeyeater_gpd,bench_rob_latency_cycles,5
honeyeater_gpd,bench_shape_a_cycles,48
honeyeater_gpd,bench_successive_section_pairs,7
honeyeater_gpd,bench_vertex_gap_cycles,1
honeyeater_gpd,bench_vertex_step_peak,6
honeyeater_gpd,cell_area_um2,10594.6
honeyeater_gpd,core_area_um2,33354.4
honeyeater_gpd,die_area_um2,35052.1
honeyeater_gpd,excepted_endpoints,2514
honeyeater_gpd,exceptions,15
honeyeater_gpd,hold_slack_ns,0.008572
honeyeater_gpd,max_delays_ns,13.4375
honeyeater_gpd,period_ns,0.9375
honeyeater_gpd,power_mw,122.945
honeyeater_gpd,setup_slack_ns,0.008037
honeyeater_gpd,synth_cells,50573
honeyeater_gpd,timed_endpoints,68664
honeyeater_gpd,wire_length_um,669507
honeyeater_gpd-snapshot_clear,bench_clearing_snapshots,42
honeyeater_gpd-snapshot_clear,bench_cycles,6693
honeyeater_gpd-snapshot_clear,bench_input_latency_cycles,9
honeyeater_gpd-snapshot_clear,bench_interval_pages,120
honeyeater_gpd-snapshot_clear,bench_output_beats_per_cycle,1
honeyeater_gpd-snapshot_clear,bench_plain_snapshots,11
honeyeater_gpd-snapshot_clear,bench_rob_latency_cycles,5
honeyeater_gpd-snapshot_clear,bench_shape_a_cycles,48
honeyeater_gpd-snapshot_clear,bench_successive_section_pairs,7
honeyeater_gpd-snapshot_clear,bench_vertex_gap_cycles,1
honeyeater_gpd-snapshot_clear,bench_vertex_step_peak,6
honeyeater_gpd-snapshot_clear,cell_area_um2,10736.3
honeyeater_gpd-snapshot_clear,core_area_um2,33354.4
honeyeater_gpd-snapshot_clear,die_area_um2,35052.1
honeyeater_gpd-snapshot_clear,excepted_endpoints,3412
honeyeater_gpd-snapshot_clear,exceptions,15
honeyeater_gpd-snapshot_clear,hold_slack_ns,0.010138
honeyeater_gpd-snapshot_clear,max_delays_ns,13.4375
honeyeater_gpd-snapshot_clear,period_ns,0.9375
honeyeater_gpd-snapshot_clear,power_mw,123.978
honeyeater_gpd-snapshot_clear,setup_slack_ns,0.003743
honeyeater_gpd-snapshot_clear,synth_cells,51764
honeyeater_gpd-snapshot_clear,timed_endpoints,68778
honeyeater_gpd-snapshot_clear,wire_length_um,686798
honeyeater_gpd_1200,bench_clearing_snapshots,43
honeyeater_gpd_1200,bench_cycles,6703
honeyeater_gpd_1200,bench_input_latency_cycles,9
honeyeater_gpd_1200,bench_interval_pages,120
honeyeater_gpd_1200,bench_output_beats_per_cycle,1
honeyeater_gpd_1200,bench_plain_snapshots,13
honeyeater_gpd_1200,bench_rob_latency_cycles,5
honeyeater_gpd_1200,bench_shape_a_cycles,48
honeyeater_gpd_1200,bench_successive_section_pairs,7
honeyeater_gpd_1200,bench_vertex_gap_cycles,1
honeyeater_gpd_1200,bench_vertex_step_peak,6
honeyeater_gpd_1200,cell_area_um2,11262.9
honeyeater_gpd_1200,core_area_um2,33354.4
honeyeater_gpd_1200,die_area_um2,35052.1
honeyeater_gpd_1200,excepted_endpoints,3480
honeyeater_gpd_1200,exceptions,15
honeyeater_gpd_1200,hold_slack_ns,0.014112
honeyeater_gpd_1200,max_delays_ns,13.3333
honeyeater_gpd_1200,period_ns,0.83333
honeyeater_gpd_1200,power_mw,139.765
honeyeater_gpd_1200,setup_slack_ns,0.01253
honeyeater_gpd_1200,synth_cells,53376
honeyeater_gpd_1200,timed_endpoints,70026
honeyeater_gpd_1200,wire_length_um,697490
