name,figure,value
dnr,bench_cycles,27653
dnr,bench_mpix_per_s,1090.6
dnr,bench_row_period_cycles,556.5
dnr,bench_stripe_cycles_8k,2.40948e+06
dnr,cell_area_um2,20809.4
dnr,core_area_um2,79099.4
dnr,die_area_um2,81582.7
dnr,excepted_endpoints,432
dnr,exceptions,24
dnr,hold_slack_ns,0.006963
dnr,max_delays_ns,12.5251
dnr,period_ns,0.8417
dnr,power_mw,181.734
dnr,setup_slack_ns,0.008584
dnr,synth_cells,125955
dnr,timed_endpoints,100370
dnr,wire_length_um,853649
