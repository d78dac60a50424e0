name,figure,value
mcf_frontend,bench_accept_to_free_observations,1778
mcf_frontend,bench_cycles,22239
mcf_frontend,bench_descriptors_per_cycle,1
mcf_frontend,bench_dispatches_per_cycle,1
mcf_frontend,bench_longest_accept_to_free_cycles,5
mcf_frontend,bench_partial_release_share,0
mcf_frontend,bench_releases_per_cycle,1
mcf_frontend,bench_wide_descriptors_per_cycle,0.2554
mcf_frontend,bench_wide_dispatches_per_cycle,0.957
mcf_frontend,bench_wide_partial_release_share,0.7316
mcf_frontend,bench_wide_releases_per_cycle,0.2568
mcf_frontend,cell_area_um2,957.819
mcf_frontend,core_area_um2,1908.46
mcf_frontend,die_area_um2,2007.96
mcf_frontend,excepted_endpoints,0
mcf_frontend,exceptions,2
mcf_frontend,hold_slack_ns,0.002886
mcf_frontend,period_ns,1.205
mcf_frontend,power_mw,5.37607
mcf_frontend,setup_slack_ns,0.04948
mcf_frontend,synth_cells,3912
mcf_frontend,timed_endpoints,5324
mcf_frontend,wire_length_um,59880
mcf_quadrant,bench_accept_to_free_observations,1778
mcf_quadrant,bench_cycles,22239
mcf_quadrant,bench_descriptors_per_cycle,1
mcf_quadrant,bench_dispatches_per_cycle,1
mcf_quadrant,bench_longest_accept_to_free_cycles,5
mcf_quadrant,bench_partial_release_share,0
mcf_quadrant,bench_releases_per_cycle,1
mcf_quadrant,bench_wide_descriptors_per_cycle,0.2554
mcf_quadrant,bench_wide_dispatches_per_cycle,0.957
mcf_quadrant,bench_wide_partial_release_share,0.7316
mcf_quadrant,bench_wide_releases_per_cycle,0.2568
mcf_quadrant,cell_area_um2,3895.08
mcf_quadrant,core_area_um2,13714.1
mcf_quadrant,die_area_um2,14056.9
mcf_quadrant,excepted_endpoints,0
mcf_quadrant,exceptions,2
mcf_quadrant,hold_slack_ns,0.002173
mcf_quadrant,period_ns,1.205
mcf_quadrant,power_mw,15.49
mcf_quadrant,setup_slack_ns,0.037611
mcf_quadrant,synth_cells,25712
mcf_quadrant,timed_endpoints,16876
mcf_quadrant,wire_length_um,341007
mcf_slice-a,bench_accept_to_free_observations,1778
mcf_slice-a,bench_cycles,22239
mcf_slice-a,bench_descriptors_per_cycle,1
mcf_slice-a,bench_dispatches_per_cycle,1
mcf_slice-a,bench_longest_accept_to_free_cycles,5
mcf_slice-a,bench_partial_release_share,0
mcf_slice-a,bench_releases_per_cycle,1
mcf_slice-a,bench_wide_descriptors_per_cycle,0.2554
mcf_slice-a,bench_wide_dispatches_per_cycle,0.957
mcf_slice-a,bench_wide_partial_release_share,0.7316
mcf_slice-a,bench_wide_releases_per_cycle,0.2568
mcf_slice-a,cell_area_um2,1863.56
mcf_slice-a,core_area_um2,77772.1
mcf_slice-a,die_area_um2,78382.1
mcf_slice-a,excepted_endpoints,8
mcf_slice-a,exceptions,4
mcf_slice-a,hold_slack_ns,0.006382
mcf_slice-a,max_delays_ns,1.205
mcf_slice-a,period_ns,1.205
mcf_slice-a,power_mw,70.1099
mcf_slice-a,setup_slack_ns,0.108853
mcf_slice-a,synth_cells,8287
mcf_slice-a,timed_endpoints,15340
mcf_slice-a,wire_length_um,334777
mcf_slice-b,bench_accept_to_free_observations,1778
mcf_slice-b,bench_cycles,22239
mcf_slice-b,bench_descriptors_per_cycle,1
mcf_slice-b,bench_dispatches_per_cycle,1
mcf_slice-b,bench_longest_accept_to_free_cycles,5
mcf_slice-b,bench_partial_release_share,0
mcf_slice-b,bench_releases_per_cycle,1
mcf_slice-b,bench_wide_descriptors_per_cycle,0.2554
mcf_slice-b,bench_wide_dispatches_per_cycle,0.957
mcf_slice-b,bench_wide_partial_release_share,0.7316
mcf_slice-b,bench_wide_releases_per_cycle,0.2568
mcf_slice-b,cell_area_um2,1875.47
mcf_slice-b,core_area_um2,73848.6
mcf_slice-b,die_area_um2,74463
mcf_slice-b,excepted_endpoints,8
mcf_slice-b,exceptions,4
mcf_slice-b,hold_slack_ns,0.006568
mcf_slice-b,max_delays_ns,1.205
mcf_slice-b,period_ns,1.205
mcf_slice-b,power_mw,70.1504
mcf_slice-b,setup_slack_ns,0.038429
mcf_slice-b,synth_cells,8287
mcf_slice-b,timed_endpoints,15340
mcf_slice-b,wire_length_um,336611
