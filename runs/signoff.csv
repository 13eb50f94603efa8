name,figure,value
remote_pair,bench_core_bins_per_kcycle,1000
remote_pair,bench_correlation_cycles,3821
remote_pair,bench_correlation_irq_cycles,3822
remote_pair,bench_ingress_stall_cycles,0
remote_pair,cell_area_um2,858073
remote_pair,core_area_um2,1.95022e+06
remote_pair,die_area_um2,1.97409e+06
remote_pair,excepted_endpoints,1832
remote_pair,exceptions,12
remote_pair,hold_slack_ns,0.052568
remote_pair,max_delays_ns,21.5106
remote_pair,period_ns,8.5106
remote_pair,power_mw,49.1112
remote_pair,setup_slack_ns,1.08326
remote_pair,synth_cells,42174
remote_pair,timed_endpoints,32740
remote_pair,wire_length_um,2.09323e+06
tromso_uih,bench_core_bins_per_kcycle,1000
tromso_uih,bench_correlation_cycles,3821
tromso_uih,bench_correlation_irq_cycles,3822
tromso_uih,bench_ingress_stall_cycles,0
tromso_uih,cell_area_um2,500849
tromso_uih,core_area_um2,8.92019e+06
tromso_uih,die_area_um2,8.97662e+06
tromso_uih,excepted_endpoints,3840
tromso_uih,exceptions,18
tromso_uih,hold_slack_ns,0.090993
tromso_uih,max_delays_ns,28.5106
tromso_uih,period_ns,8.5106
tromso_uih,power_mw,215.153
tromso_uih,setup_slack_ns,0.330087
tromso_uih,synth_cells,23789
tromso_uih,timed_endpoints,21788
tromso_uih,wire_length_um,1.8634e+06
tromso_uih_eco,bench_core_bins_per_kcycle,1000
tromso_uih_eco,bench_correlation_cycles,3821
tromso_uih_eco,bench_correlation_irq_cycles,3822
tromso_uih_eco,bench_ingress_stall_cycles,0
tromso_uih_eco,cell_area_um2,502897
tromso_uih_eco,core_area_um2,8.92019e+06
tromso_uih_eco,die_area_um2,8.97662e+06
tromso_uih_eco,excepted_endpoints,3856
tromso_uih_eco,exceptions,18
tromso_uih_eco,hold_slack_ns,0.090996
tromso_uih_eco,max_delays_ns,28.5106
tromso_uih_eco,period_ns,8.5106
tromso_uih_eco,power_mw,215.224
tromso_uih_eco,setup_slack_ns,0.311011
tromso_uih_eco,synth_cells,23812
tromso_uih_eco,timed_endpoints,21836
tromso_uih_eco,wire_length_um,1.90122e+06
