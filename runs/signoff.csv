name,figure,value
chambal_iecc,bench_cold_partial_cycles_per_line,4.361
chambal_iecc,bench_lockstep_report_cycles,4
chambal_iecc,bench_partial_cycles_per_line,3.875
chambal_iecc,bench_read_gbytes_per_s,35.204
chambal_iecc,bench_read_latency_cycles,6
chambal_iecc,bench_read_stream_gbytes_per_s,27.478
chambal_iecc,bench_write_gbytes_per_s,35.204
chambal_iecc,bench_write_stream_gbytes_per_s,27.577
chambal_iecc,cell_area_um2,25685.5
chambal_iecc,core_area_um2,62532.7
chambal_iecc,die_area_um2,64842.9
chambal_iecc,excepted_endpoints,5340
chambal_iecc,exceptions,20
chambal_iecc,hold_slack_ns,0.006539
chambal_iecc,max_delays_ns,13.909
chambal_iecc,period_ns,0.909
chambal_iecc,power_mw,167.709
chambal_iecc,setup_slack_ns,0.027209
chambal_iecc,synth_cells,125554
chambal_iecc,timed_endpoints,158214
chambal_iecc,wire_length_um,1.96949e+06
