name,figure,value
remote_pair,bench_core_bins_per_kcycle,1000
remote_pair,bench_correlation_cycles,3821
remote_pair,bench_correlation_irq_cycles,3822
remote_pair,bench_ingress_stall_cycles,0
remote_pair,cell_area_um2,685907
remote_pair,core_area_um2,1.64386e+06
remote_pair,die_area_um2,1.66578e+06
remote_pair,excepted_endpoints,2290
remote_pair,exceptions,13
remote_pair,hold_slack_ns,0.085922
remote_pair,max_delays_ns,23.9429
remote_pair,period_ns,7.1429
remote_pair,power_mw,25.1201
remote_pair,setup_slack_ns,0.203707
remote_pair,synth_cells,26597
remote_pair,timed_endpoints,28320
remote_pair,wire_length_um,1.69008e+06
remote_pair_eco,bench_core_bins_per_kcycle,1000
remote_pair_eco,bench_correlation_cycles,3821
remote_pair_eco,bench_correlation_irq_cycles,3822
remote_pair_eco,bench_ingress_stall_cycles,0
remote_pair_eco,cell_area_um2,718098
remote_pair_eco,core_area_um2,1.70838e+06
remote_pair_eco,die_area_um2,1.73073e+06
remote_pair_eco,excepted_endpoints,1848
remote_pair_eco,exceptions,12
remote_pair_eco,hold_slack_ns,0.094603
remote_pair_eco,max_delays_ns,21.5106
remote_pair_eco,period_ns,8.5106
remote_pair_eco,power_mw,39.3857
remote_pair_eco,setup_slack_ns,0.622564
remote_pair_eco,synth_cells,32350
remote_pair_eco,timed_endpoints,28252
remote_pair_eco,wire_length_um,1.74599e+06
tromso_uih,bench_core_bins_per_kcycle,1000
tromso_uih,bench_correlation_cycles,3821
tromso_uih,bench_correlation_irq_cycles,3822
tromso_uih,bench_ingress_stall_cycles,0
tromso_uih,cell_area_um2,518955
tromso_uih,core_area_um2,7.7231e+06
tromso_uih,die_area_um2,7.77932e+06
tromso_uih,excepted_endpoints,3790
tromso_uih,exceptions,18
tromso_uih,hold_slack_ns,0.05357
tromso_uih,max_delays_ns,27.1429
tromso_uih,period_ns,7.1429
tromso_uih,power_mw,106.485
tromso_uih,setup_slack_ns,0.217373
tromso_uih,synth_cells,22802
tromso_uih,timed_endpoints,21830
tromso_uih,wire_length_um,1.93388e+06
tromso_uih_eco_partition,bench_core_bins_per_kcycle,1000
tromso_uih_eco_partition,bench_correlation_cycles,3821
tromso_uih_eco_partition,bench_correlation_irq_cycles,3822
tromso_uih_eco_partition,bench_ingress_stall_cycles,0
tromso_uih_eco_partition,cell_area_um2,504530
tromso_uih_eco_partition,core_area_um2,7.96217e+06
tromso_uih_eco_partition,die_area_um2,8.01547e+06
tromso_uih_eco_partition,excepted_endpoints,3856
tromso_uih_eco_partition,exceptions,18
tromso_uih_eco_partition,hold_slack_ns,0.047744
tromso_uih_eco_partition,max_delays_ns,28.5106
tromso_uih_eco_partition,period_ns,8.5106
tromso_uih_eco_partition,power_mw,176.442
tromso_uih_eco_partition,setup_slack_ns,0.995771
tromso_uih_eco_partition,synth_cells,23812
tromso_uih_eco_partition,timed_endpoints,21836
tromso_uih_eco_partition,wire_length_um,1.82141e+06
