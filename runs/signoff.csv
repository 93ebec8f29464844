name,figure,value
monal_cqe,bench_dat_mbps,84.93
monal_cqe,cell_area_um2,684660
monal_cqe,core_area_um2,2.86949e+06
monal_cqe,die_area_um2,3.01629e+06
monal_cqe,excepted_endpoints,10346
monal_cqe,exceptions,16
monal_cqe,hold_slack_ns,0.071733
monal_cqe,max_delays_ns,57.5
monal_cqe,period_ns,7.5
monal_cqe,power_mw,38.3314
monal_cqe,setup_slack_ns,0.006269
monal_cqe,synth_cells,23579
monal_cqe,timed_endpoints,33104
monal_cqe,wire_length_um,3.3158e+06
monal_cqe_revb,bench_dat_mbps,84.93
monal_cqe_revb,cell_area_um2,684842
monal_cqe_revb,core_area_um2,2.86949e+06
monal_cqe_revb,die_area_um2,3.01629e+06
monal_cqe_revb,eco_cells_pct,0.0219425
monal_cqe_revb,excepted_endpoints,10346
monal_cqe_revb,exceptions,16
monal_cqe_revb,hold_slack_ns,0.071733
monal_cqe_revb,max_delays_ns,57.5
monal_cqe_revb,period_ns,7.5
monal_cqe_revb,power_mw,38.355
monal_cqe_revb,setup_slack_ns,0.006256
monal_cqe_revb,synth_cells,23579
monal_cqe_revb,timed_endpoints,33104
monal_cqe_revb,wire_length_um,3.35079e+06
