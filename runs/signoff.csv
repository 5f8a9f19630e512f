name,figure,value
ephraim_tld,bench_gpixels_per_s,1.4514
ephraim_tld,cell_area_um2,21355.9
ephraim_tld,core_area_um2,90951.2
ephraim_tld,die_area_um2,93629.3
ephraim_tld,excepted_endpoints,340
ephraim_tld,exceptions,13
ephraim_tld,hold_slack_ns,0.004974
ephraim_tld,max_delays_ns,0.689
ephraim_tld,period_ns,0.689
ephraim_tld,power_mw,262.994
ephraim_tld,setup_slack_ns,0.021781
ephraim_tld,synth_cells,115235
ephraim_tld,timed_endpoints,130472
ephraim_tld,wire_length_um,1.30805e+06
