name,figure,value
tcf_chip,bench_accept_pct,100
tcf_chip,bench_cycles,18818
tcf_chip,bench_drain_clocks_per_record,8
tcf_chip,bench_records_per_word,2
tcf_chip,cell_area_um2,485475
tcf_chip,core_area_um2,2.13671e+06
tcf_chip,die_area_um2,5.85074e+06
tcf_chip,excepted_endpoints,1019
tcf_chip,exceptions,34
tcf_chip,hold_slack_ns,0.062747
tcf_chip,max_delays_ns,167.5
tcf_chip,period_ns,7.5
tcf_chip,power_mw,62.055
tcf_chip,setup_slack_ns,0.088647
tcf_chip,synth_cells,15380
tcf_chip,timed_endpoints,35380
tcf_chip,wire_length_um,2.17479e+06
