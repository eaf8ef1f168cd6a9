name,figure,value
embc_bank,bench_rows_per_kcycle,500
embc_bank,bench_rows_per_kcycle_bagwise,498
embc_bank,bench_sum_cycles_lost,0
embc_bank,cell_area_um2,4613.04
embc_bank,core_area_um2,19970.2
embc_bank,die_area_um2,20121.9
embc_bank,excepted_endpoints,0
embc_bank,exceptions,2
embc_bank,hold_slack_ns,0.00898
embc_bank,period_ns,1.25
embc_bank,power_mw,82.5127
embc_bank,setup_slack_ns,0.069696
embc_bank,synth_cells,23187
embc_bank,timed_endpoints,31460
embc_bank,wire_length_um,278014
embc_bank_spares,bench_rows_per_kcycle,500
embc_bank_spares,bench_rows_per_kcycle_bagwise,498
embc_bank_spares,bench_sum_cycles_lost,0
embc_bank_spares,cell_area_um2,4675.5
embc_bank_spares,core_area_um2,19970.2
embc_bank_spares,die_area_um2,20121.9
embc_bank_spares,excepted_endpoints,0
embc_bank_spares,exceptions,2
embc_bank_spares,hold_slack_ns,0.008612
embc_bank_spares,period_ns,1.25
embc_bank_spares,power_mw,82.513
embc_bank_spares,setup_slack_ns,0.069696
embc_bank_spares,synth_cells,23187
embc_bank_spares,timed_endpoints,31460
embc_bank_spares,wire_length_um,278301
embc_cluster,bench_rows_per_kcycle,500
embc_cluster,bench_rows_per_kcycle_bagwise,498
embc_cluster,bench_sum_cycles_lost,0
embc_cluster,cell_area_um2,10584.8
embc_cluster,core_area_um2,94915.9
embc_cluster,die_area_um2,99460.6
embc_cluster,excepted_endpoints,1648
embc_cluster,exceptions,18
embc_cluster,hold_slack_ns,0.006792
embc_cluster,max_delays_ns,13.75
embc_cluster,period_ns,1.25
embc_cluster,power_mw,354.425
embc_cluster,setup_slack_ns,0.024206
embc_cluster,synth_cells,43706
embc_cluster,timed_endpoints,58711
embc_cluster,wire_length_um,560069
embc_cluster_14,bench_rows_per_kcycle,500
embc_cluster_14,bench_rows_per_kcycle_bagwise,498
embc_cluster_14,bench_sum_cycles_lost,0
embc_cluster_14,cell_area_um2,10695.9
embc_cluster_14,core_area_um2,94915.9
embc_cluster_14,die_area_um2,99460.6
embc_cluster_14,excepted_endpoints,1600
embc_cluster_14,exceptions,18
embc_cluster_14,hold_slack_ns,0.006598
embc_cluster_14,max_delays_ns,13.75
embc_cluster_14,period_ns,1.25
embc_cluster_14,power_mw,354.169
embc_cluster_14,setup_slack_ns,0.075916
embc_cluster_14,synth_cells,43655
embc_cluster_14,timed_endpoints,58743
embc_cluster_14,wire_length_um,557353
embc_cluster_eco,bench_rows_per_kcycle,500
embc_cluster_eco,bench_rows_per_kcycle_bagwise,498
embc_cluster_eco,bench_sum_cycles_lost,0
embc_cluster_eco,cell_area_um2,10587
embc_cluster_eco,core_area_um2,94915.9
embc_cluster_eco,die_area_um2,99460.6
embc_cluster_eco,excepted_endpoints,1656
embc_cluster_eco,exceptions,18
embc_cluster_eco,hold_slack_ns,0.006808
embc_cluster_eco,max_delays_ns,13.75
embc_cluster_eco,period_ns,1.25
embc_cluster_eco,power_mw,354.426
embc_cluster_eco,setup_slack_ns,0.024211
embc_cluster_eco,synth_cells,43726
embc_cluster_eco,timed_endpoints,58723
embc_cluster_eco,wire_length_um,560478
embc_cluster_metal,bench_rows_per_kcycle,500
embc_cluster_metal,bench_rows_per_kcycle_bagwise,498
embc_cluster_metal,bench_sum_cycles_lost,0
embc_cluster_metal,cell_area_um2,10695.4
embc_cluster_metal,core_area_um2,94915.9
embc_cluster_metal,die_area_um2,99460.6
embc_cluster_metal,excepted_endpoints,1664
embc_cluster_metal,exceptions,18
embc_cluster_metal,hold_slack_ns,0.006774
embc_cluster_metal,max_delays_ns,13.75
embc_cluster_metal,period_ns,1.25
embc_cluster_metal,power_mw,354.431
embc_cluster_metal,setup_slack_ns,0.024186
embc_cluster_metal,synth_cells,43769
embc_cluster_metal,timed_endpoints,58735
embc_cluster_metal,wire_length_um,561707
embc_cluster_spares,bench_rows_per_kcycle,500
embc_cluster_spares,bench_rows_per_kcycle_bagwise,498
embc_cluster_spares,bench_sum_cycles_lost,0
embc_cluster_spares,cell_area_um2,10695.4
embc_cluster_spares,core_area_um2,94915.9
embc_cluster_spares,die_area_um2,99460.6
embc_cluster_spares,excepted_endpoints,1656
embc_cluster_spares,exceptions,18
embc_cluster_spares,hold_slack_ns,0.006806
embc_cluster_spares,max_delays_ns,13.75
embc_cluster_spares,period_ns,1.25
embc_cluster_spares,power_mw,354.428
embc_cluster_spares,setup_slack_ns,0.024152
embc_cluster_spares,synth_cells,43726
embc_cluster_spares,timed_endpoints,58723
embc_cluster_spares,wire_length_um,561189
