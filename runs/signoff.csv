name,figure,value
kearsarge_rx,bench_throughput_mbps,8000
kearsarge_rx,cell_area_um2,12606.3
kearsarge_rx,core_area_um2,27506
kearsarge_rx,die_area_um2,28237.6
kearsarge_rx,excepted_endpoints,5176
kearsarge_rx,exceptions,24
kearsarge_rx,hold_slack_ns,0.003648
kearsarge_rx,max_delays_ns,0.5
kearsarge_rx,period_ns,0.94118
kearsarge_rx,power_mw,81.0504
kearsarge_rx,setup_slack_ns,0.037941
kearsarge_rx,synth_cells,82735
kearsarge_rx,timed_endpoints,47309
kearsarge_rx,wire_length_um,371850
kearsarge_rx-compact,bench_throughput_mbps,8000
kearsarge_rx-compact,cell_area_um2,12503.6
kearsarge_rx-compact,core_area_um2,23235.4
kearsarge_rx-compact,die_area_um2,23908.2
kearsarge_rx-compact,excepted_endpoints,5176
kearsarge_rx-compact,exceptions,24
kearsarge_rx-compact,hold_slack_ns,0.002491
kearsarge_rx-compact,max_delays_ns,0.5
kearsarge_rx-compact,period_ns,0.94118
kearsarge_rx-compact,power_mw,80.4592
kearsarge_rx-compact,setup_slack_ns,0.014181
kearsarge_rx-compact,synth_cells,80654
kearsarge_rx-compact,timed_endpoints,47389
kearsarge_rx-compact,wire_length_um,358189
kearsarge_rx-compact_lp,bench_throughput_mbps,8000
kearsarge_rx-compact_lp,cell_area_um2,12896.3
kearsarge_rx-compact_lp,core_area_um2,23235.4
kearsarge_rx-compact_lp,die_area_um2,23908.2
kearsarge_rx-compact_lp,excepted_endpoints,5176
kearsarge_rx-compact_lp,exceptions,24
kearsarge_rx-compact_lp,hold_slack_ns,0.009076
kearsarge_rx-compact_lp,max_delays_ns,0.5
kearsarge_rx-compact_lp,period_ns,0.94118
kearsarge_rx-compact_lp,power_mw,62.5785
kearsarge_rx-compact_lp,setup_slack_ns,0.032659
kearsarge_rx-compact_lp,synth_cells,81963
kearsarge_rx-compact_lp,timed_endpoints,47843
kearsarge_rx-compact_lp,wire_length_um,368092
kearsarge_rx-compact_spare,bench_throughput_mbps,8000
kearsarge_rx-compact_spare,cell_area_um2,12736.6
kearsarge_rx-compact_spare,core_area_um2,23235.4
kearsarge_rx-compact_spare,die_area_um2,23908.2
kearsarge_rx-compact_spare,excepted_endpoints,5176
kearsarge_rx-compact_spare,exceptions,24
kearsarge_rx-compact_spare,hold_slack_ns,0.006388
kearsarge_rx-compact_spare,max_delays_ns,0.5
kearsarge_rx-compact_spare,period_ns,0.94118
kearsarge_rx-compact_spare,power_mw,81.0196
kearsarge_rx-compact_spare,setup_slack_ns,0.051199
kearsarge_rx-compact_spare,synth_cells,80654
kearsarge_rx-compact_spare,timed_endpoints,47745
kearsarge_rx-compact_spare,wire_length_um,364761
kearsarge_rx-marker_guard,bench_throughput_mbps,8000
kearsarge_rx-marker_guard,cell_area_um2,12736.6
kearsarge_rx-marker_guard,core_area_um2,23235.4
kearsarge_rx-marker_guard,die_area_um2,23908.2
kearsarge_rx-marker_guard,excepted_endpoints,5176
kearsarge_rx-marker_guard,exceptions,24
kearsarge_rx-marker_guard,hold_slack_ns,0.006391
kearsarge_rx-marker_guard,max_delays_ns,0.5
kearsarge_rx-marker_guard,period_ns,0.94118
kearsarge_rx-marker_guard,power_mw,81.0241
kearsarge_rx-marker_guard,setup_slack_ns,0.050878
kearsarge_rx-marker_guard,synth_cells,82226
kearsarge_rx-marker_guard,timed_endpoints,47777
kearsarge_rx-marker_guard,wire_length_um,365824
kearsarge_rx-sticky_lanes,bench_throughput_mbps,8000
kearsarge_rx-sticky_lanes,cell_area_um2,12626.3
kearsarge_rx-sticky_lanes,core_area_um2,27506
kearsarge_rx-sticky_lanes,die_area_um2,28237.6
kearsarge_rx-sticky_lanes,excepted_endpoints,5176
kearsarge_rx-sticky_lanes,exceptions,24
kearsarge_rx-sticky_lanes,hold_slack_ns,0.00366
kearsarge_rx-sticky_lanes,max_delays_ns,0.5
kearsarge_rx-sticky_lanes,period_ns,0.94118
kearsarge_rx-sticky_lanes,power_mw,81.0898
kearsarge_rx-sticky_lanes,setup_slack_ns,0.007048
kearsarge_rx-sticky_lanes,synth_cells,80654
kearsarge_rx-sticky_lanes,timed_endpoints,47389
kearsarge_rx-sticky_lanes,wire_length_um,374609
