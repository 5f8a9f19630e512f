name,figure,value
ephraim_tld,bench_gpixels_per_s,1.4514
ephraim_tld,cell_area_um2,21863.7
ephraim_tld,core_area_um2,91144.1
ephraim_tld,die_area_um2,93825
ephraim_tld,excepted_endpoints,340
ephraim_tld,exceptions,13
ephraim_tld,hold_slack_ns,0.010958
ephraim_tld,max_delays_ns,0.689
ephraim_tld,period_ns,0.689
ephraim_tld,power_mw,267.176
ephraim_tld,setup_slack_ns,0.01054
ephraim_tld,synth_cells,115973
ephraim_tld,timed_endpoints,131144
ephraim_tld,wire_length_um,1.32327e+06
ephraim_tld-spares_hold,bench_gpixels_per_s,1.4514
ephraim_tld-spares_hold,cell_area_um2,21801.9
ephraim_tld-spares_hold,core_area_um2,91117.5
ephraim_tld-spares_hold,die_area_um2,93797.9
ephraim_tld-spares_hold,excepted_endpoints,340
ephraim_tld-spares_hold,exceptions,13
ephraim_tld-spares_hold,hold_slack_ns,0.012124
ephraim_tld-spares_hold,max_delays_ns,0.689
ephraim_tld-spares_hold,period_ns,0.689
ephraim_tld-spares_hold,power_mw,266.234
ephraim_tld-spares_hold,setup_slack_ns,0.019988
ephraim_tld-spares_hold,synth_cells,115459
ephraim_tld-spares_hold,timed_endpoints,130952
ephraim_tld-spares_hold,wire_length_um,1.32335e+06
