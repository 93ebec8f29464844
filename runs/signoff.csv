name,figure,value
monal_cqe,bench_dat_mbps,84.93
monal_cqe,cell_area_um2,714714
monal_cqe,core_area_um2,2.86949e+06
monal_cqe,die_area_um2,3.01629e+06
monal_cqe,excepted_endpoints,10016
monal_cqe,exceptions,16
monal_cqe,hold_slack_ns,0.080723
monal_cqe,max_delays_ns,57.5
monal_cqe,period_ns,7.5
monal_cqe,power_mw,40.606
monal_cqe,setup_slack_ns,0.052427
monal_cqe,synth_cells,25331
monal_cqe,timed_endpoints,33128
monal_cqe,wire_length_um,3.67035e+06
monal_cqe_revb,bench_dat_mbps,84.93
monal_cqe_revb,cell_area_um2,715057
monal_cqe_revb,core_area_um2,2.86949e+06
monal_cqe_revb,die_area_um2,3.01629e+06
monal_cqe_revb,eco_cells_pct,0.0462523
monal_cqe_revb,excepted_endpoints,10016
monal_cqe_revb,exceptions,16
monal_cqe_revb,hold_slack_ns,0.080723
monal_cqe_revb,max_delays_ns,57.5
monal_cqe_revb,period_ns,7.5
monal_cqe_revb,power_mw,40.6405
monal_cqe_revb,setup_slack_ns,0.052427
monal_cqe_revb,synth_cells,25331
monal_cqe_revb,timed_endpoints,33128
monal_cqe_revb,wire_length_um,3.70805e+06
