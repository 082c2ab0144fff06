name,figure,value
xte,bench_path_cycles,2080
xte,cell_area_um2,781170
xte,core_area_um2,2.45935e+06
xte,die_area_um2,2.60833e+06
xte,excepted_endpoints,11580
xte,exceptions,6
xte,hold_slack_ns,0.042028
xte,max_delays_ns,7.27
xte,period_ns,7.27
xte,power_mw,33.6678
xte,setup_slack_ns,0.521128
xte,synth_cells,41340
xte,timed_endpoints,35265
xte,utilization,0.529173
xte,wire_length_um,2.73218e+06
xte_150,bench_path_cycles,2080
xte_150,bench_workload_end_ns,161142
xte_150,cell_area_um2,799455
xte_150,core_area_um2,2.45935e+06
xte_150,die_area_um2,2.60833e+06
xte_150,excepted_endpoints,11614
xte_150,exceptions,6
xte_150,hold_slack_ns,0.086725
xte_150,max_delays_ns,6.6665
xte_150,period_ns,6.6665
xte_150,power_mw,37.0599
xte_150,setup_slack_ns,0.208515
xte_150,synth_cells,41815
xte_150,timed_endpoints,35367
xte_150,utilization,0.536608
xte_150,wire_length_um,2.8256e+06
xte_150eco2,bench_path_cycles,2080
xte_150eco2,bench_workload_end_ns,161142
xte_150eco2,cell_area_um2,810830
xte_150eco2,core_area_um2,2.45935e+06
xte_150eco2,die_area_um2,2.60833e+06
xte_150eco2,excepted_endpoints,11816
xte_150eco2,exceptions,6
xte_150eco2,hold_slack_ns,0.102631
xte_150eco2,max_delays_ns,6.6665
xte_150eco2,period_ns,6.6665
xte_150eco2,power_mw,28.9483
xte_150eco2,setup_slack_ns,0.164109
xte_150eco2,synth_cells,41906
xte_150eco2,timed_endpoints,35827
xte_150eco2,utilization,0.541233
xte_150eco2,wire_length_um,2.87091e+06
xte_150eco3,bench_path_cycles,2080
xte_150eco3,bench_workload_end_ns,161142
xte_150eco3,cell_area_um2,821577
xte_150eco3,core_area_um2,2.45935e+06
xte_150eco3,die_area_um2,2.60833e+06
xte_150eco3,excepted_endpoints,11812
xte_150eco3,exceptions,6
xte_150eco3,hold_slack_ns,0.103202
xte_150eco3,max_delays_ns,6.6665
xte_150eco3,period_ns,6.6665
xte_150eco3,power_mw,28.6018
xte_150eco3,setup_slack_ns,0.151807
xte_150eco3,synth_cells,41891
xte_150eco3,timed_endpoints,35813
xte_150eco3,utilization,0.545603
xte_150eco3,wire_length_um,2.91094e+06
xte_150eco4,bench_path_cycles,2080
xte_150eco4,bench_workload_end_ns,161142
xte_150eco4,cell_area_um2,821577
xte_150eco4,core_area_um2,2.45935e+06
xte_150eco4,die_area_um2,2.60833e+06
xte_150eco4,excepted_endpoints,11808
xte_150eco4,exceptions,6
xte_150eco4,hold_slack_ns,0.103216
xte_150eco4,max_delays_ns,6.6665
xte_150eco4,period_ns,6.6665
xte_150eco4,power_mw,28.6025
xte_150eco4,setup_slack_ns,0.152303
xte_150eco4,synth_cells,41933
xte_150eco4,timed_endpoints,35811
xte_150eco4,utilization,0.545603
xte_150eco4,wire_length_um,2.91324e+06
xte_150lp,bench_path_cycles,2080
xte_150lp,bench_workload_end_ns,161142
xte_150lp,cell_area_um2,790284
xte_150lp,core_area_um2,2.45935e+06
xte_150lp,die_area_um2,2.60833e+06
xte_150lp,excepted_endpoints,11642
xte_150lp,exceptions,6
xte_150lp,hold_slack_ns,0.099912
xte_150lp,max_delays_ns,6.6665
xte_150lp,period_ns,6.6665
xte_150lp,power_mw,27.5051
xte_150lp,setup_slack_ns,0.035048
xte_150lp,synth_cells,41965
xte_150lp,timed_endpoints,35395
xte_150lp,utilization,0.532879
xte_150lp,wire_length_um,2.86547e+06
xte_150lp2,bench_path_cycles,2080
xte_150lp2,bench_workload_end_ns,161142
xte_150lp2,cell_area_um2,790589
xte_150lp2,core_area_um2,2.45935e+06
xte_150lp2,die_area_um2,2.60833e+06
xte_150lp2,excepted_endpoints,11642
xte_150lp2,exceptions,6
xte_150lp2,hold_slack_ns,0.095295
xte_150lp2,max_delays_ns,6.6665
xte_150lp2,period_ns,6.6665
xte_150lp2,power_mw,27.5741
xte_150lp2,setup_slack_ns,0.136072
xte_150lp2,synth_cells,41965
xte_150lp2,timed_endpoints,35395
xte_150lp2,utilization,0.533003
xte_150lp2,wire_length_um,2.81561e+06
xte_150sp,bench_path_cycles,2080
xte_150sp,bench_workload_end_ns,161142
xte_150sp,cell_area_um2,810830
xte_150sp,core_area_um2,2.45935e+06
xte_150sp,die_area_um2,2.60833e+06
xte_150sp,excepted_endpoints,11814
xte_150sp,exceptions,6
xte_150sp,hold_slack_ns,0.102512
xte_150sp,max_delays_ns,6.6665
xte_150sp,period_ns,6.6665
xte_150sp,power_mw,28.9453
xte_150sp,setup_slack_ns,0.16411
xte_150sp,synth_cells,41965
xte_150sp,timed_endpoints,35825
xte_150sp,utilization,0.541233
xte_150sp,wire_length_um,2.86821e+06
xte_150sp2,bench_path_cycles,2080
xte_150sp2,bench_workload_end_ns,161142
xte_150sp2,cell_area_um2,821577
xte_150sp2,core_area_um2,2.45935e+06
xte_150sp2,die_area_um2,2.60833e+06
xte_150sp2,excepted_endpoints,11808
xte_150sp2,exceptions,6
xte_150sp2,hold_slack_ns,0.103202
xte_150sp2,max_delays_ns,6.6665
xte_150sp2,period_ns,6.6665
xte_150sp2,power_mw,28.6018
xte_150sp2,setup_slack_ns,0.151807
xte_150sp2,synth_cells,41906
xte_150sp2,timed_endpoints,35811
xte_150sp2,utilization,0.545603
xte_150sp2,wire_length_um,2.91093e+06
xte_150sp2_trial,bench_path_cycles,2080
xte_150sp2_trial,bench_workload_end_ns,161142
xte_150sp2_trial,cell_area_um2,821577
xte_150sp2_trial,core_area_um2,2.45935e+06
xte_150sp2_trial,die_area_um2,2.60833e+06
xte_150sp2_trial,excepted_endpoints,11808
xte_150sp2_trial,exceptions,6
xte_150sp2_trial,hold_slack_ns,0.069511
xte_150sp2_trial,max_delays_ns,6.6665
xte_150sp2_trial,period_ns,6.6665
xte_150sp2_trial,power_mw,28.6243
xte_150sp2_trial,setup_slack_ns,0.151807
xte_150sp2_trial,synth_cells,41906
xte_150sp2_trial,timed_endpoints,35813
xte_150sp2_trial,utilization,0.545603
xte_150sp2_trial,wire_length_um,2.91092e+06
xte_150sp_trial,bench_path_cycles,2080
xte_150sp_trial,bench_workload_end_ns,161142
xte_150sp_trial,cell_area_um2,810830
xte_150sp_trial,core_area_um2,2.45935e+06
xte_150sp_trial,die_area_um2,2.60833e+06
xte_150sp_trial,excepted_endpoints,11814
xte_150sp_trial,exceptions,6
xte_150sp_trial,hold_slack_ns,0.102512
xte_150sp_trial,max_delays_ns,6.6665
xte_150sp_trial,period_ns,6.6665
xte_150sp_trial,power_mw,28.9453
xte_150sp_trial,setup_slack_ns,0.16411
xte_150sp_trial,synth_cells,41965
xte_150sp_trial,timed_endpoints,35827
xte_150sp_trial,utilization,0.541233
xte_150sp_trial,wire_length_um,2.86821e+06
xte_eco1,bench_path_cycles,2080
xte_eco1,bench_workload_end_ns,175691
xte_eco1,cell_area_um2,783160
xte_eco1,core_area_um2,2.45935e+06
xte_eco1,die_area_um2,2.60833e+06
xte_eco1,excepted_endpoints,11614
xte_eco1,exceptions,6
xte_eco1,hold_slack_ns,0.04203
xte_eco1,max_delays_ns,7.27
xte_eco1,period_ns,7.27
xte_eco1,power_mw,33.7787
xte_eco1,setup_slack_ns,0.467476
xte_eco1,synth_cells,41415
xte_eco1,timed_endpoints,35367
xte_eco1,utilization,0.529982
xte_eco1,wire_length_um,2.74892e+06
xte_eco3,bench_path_cycles,2080
xte_eco3,bench_workload_end_ns,175691
xte_eco3,cell_area_um2,783160
xte_eco3,core_area_um2,2.45935e+06
xte_eco3,die_area_um2,2.60833e+06
xte_eco3,excepted_endpoints,11618
xte_eco3,exceptions,6
xte_eco3,hold_slack_ns,0.04203
xte_eco3,max_delays_ns,7.27
xte_eco3,period_ns,7.27
xte_eco3,power_mw,33.7797
xte_eco3,setup_slack_ns,0.468871
xte_eco3,synth_cells,41418
xte_eco3,timed_endpoints,35369
xte_eco3,utilization,0.529982
xte_eco3,wire_length_um,2.74907e+06
xte_eco4,bench_path_cycles,2080
xte_eco4,bench_workload_end_ns,175691
xte_eco4,cell_area_um2,783160
xte_eco4,core_area_um2,2.45935e+06
xte_eco4,die_area_um2,2.60833e+06
xte_eco4,excepted_endpoints,11614
xte_eco4,exceptions,6
xte_eco4,hold_slack_ns,0.042033
xte_eco4,max_delays_ns,7.27
xte_eco4,period_ns,7.27
xte_eco4,power_mw,33.7805
xte_eco4,setup_slack_ns,0.468543
xte_eco4,synth_cells,41346
xte_eco4,timed_endpoints,35367
xte_eco4,utilization,0.529982
xte_eco4,wire_length_um,2.75054e+06
