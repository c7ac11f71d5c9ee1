name,figure,value
sheathbill_pb,bench_drain_per_kcycle,500
sheathbill_pb,bench_epoch_gap_cycles,42
sheathbill_pb,bench_ingress_per_kcycle,996
sheathbill_pb,bench_lookup_latency_cycles,6
sheathbill_pb,cell_area_um2,14661.9
sheathbill_pb,core_area_um2,97079.5
sheathbill_pb,die_area_um2,99958.1
sheathbill_pb,die_aspect_ratio,2
sheathbill_pb,excepted_endpoints,266
sheathbill_pb,exceptions,12
sheathbill_pb,hold_slack_ns,0.01035
sheathbill_pb,max_delays_ns,1
sheathbill_pb,period_ns,0.909
sheathbill_pb,power_mw,180.921
sheathbill_pb,setup_slack_ns,0.024703
sheathbill_pb,synth_cells,79457
sheathbill_pb,timed_endpoints,98352
sheathbill_pb,wire_length_um,1.71825e+06
sheathbill_pb-eco,bench_drain_per_kcycle,500
sheathbill_pb-eco,bench_epoch_gap_cycles,42
sheathbill_pb-eco,bench_ingress_per_kcycle,996
sheathbill_pb-eco,bench_lookup_latency_cycles,6
sheathbill_pb-eco,cell_area_um2,14817.5
sheathbill_pb-eco,core_area_um2,97079.5
sheathbill_pb-eco,die_area_um2,99958.1
sheathbill_pb-eco,die_aspect_ratio,2
sheathbill_pb-eco,excepted_endpoints,266
sheathbill_pb-eco,exceptions,12
sheathbill_pb-eco,hold_slack_ns,0.010059
sheathbill_pb-eco,max_delays_ns,1
sheathbill_pb-eco,period_ns,0.909
sheathbill_pb-eco,power_mw,181.598
sheathbill_pb-eco,setup_slack_ns,0.007767
sheathbill_pb-eco,synth_cells,79457
sheathbill_pb-eco,timed_endpoints,98360
sheathbill_pb-eco,wire_length_um,1.75175e+06
