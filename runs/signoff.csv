name,figure,value
crumhorn_mshr,bench_accept_rate,1
crumhorn_mshr,bench_bist_cycles,3058
crumhorn_mshr,bench_shared_answer_cycles,7
crumhorn_mshr,bench_strided_accept_rate,0.522
crumhorn_mshr,cell_area_um2,5423.51
crumhorn_mshr,core_area_um2,118091
crumhorn_mshr,die_area_um2,118363
crumhorn_mshr,excepted_endpoints,0
crumhorn_mshr,exceptions,3
crumhorn_mshr,hold_slack_ns,-0.01167
crumhorn_mshr,period_ns,1.25
crumhorn_mshr,power_mw,141.395
crumhorn_mshr,setup_slack_ns,0.005865
crumhorn_mshr,synth_cells,21607
crumhorn_mshr,timed_endpoints,64114
crumhorn_mshr,wire_length_um,752067
mshr_bank,bench_accept_rate,1
mshr_bank,bench_bist_cycles,3058
mshr_bank,bench_shared_answer_cycles,7
mshr_bank,bench_strided_accept_rate,0.522
mshr_bank,cell_area_um2,4440.05
mshr_bank,core_area_um2,8373.21
mshr_bank,die_area_um2,8399.13
mshr_bank,excepted_endpoints,0
mshr_bank,exceptions,3
mshr_bank,hold_slack_ns,0.001967
mshr_bank,period_ns,1.25
mshr_bank,power_mw,17.0781
mshr_bank,setup_slack_ns,0.052076
mshr_bank,synth_cells,27225
mshr_bank,timed_endpoints,37532
mshr_bank,wire_length_um,195725
