name,figure,value
vfe_branch,bench_output_msps,21.527
vfe_branch,cell_area_um2,554040
vfe_branch,core_area_um2,1.06481e+06
vfe_branch,die_area_um2,1.29522e+06
vfe_branch,excepted_endpoints,256
vfe_branch,exceptions,4
vfe_branch,hold_slack_ns,0.050822
vfe_branch,multicycles,3
vfe_branch,period_ns,7.742
vfe_branch,power_mw,35.0784
vfe_branch,setup_slack_ns,0.35453
vfe_branch,synth_cells,27647
vfe_branch,timed_endpoints,24719
vfe_branch,wire_length_um,1.19943e+06
vfe_branch_eco1,bench_output_msps,21.527
vfe_branch_eco1,cell_area_um2,541560
vfe_branch_eco1,core_area_um2,910038
vfe_branch_eco1,die_area_um2,1.13747e+06
vfe_branch_eco1,excepted_endpoints,256
vfe_branch_eco1,exceptions,4
vfe_branch_eco1,hold_slack_ns,0.05011
vfe_branch_eco1,multicycles,3
vfe_branch_eco1,period_ns,7.742
vfe_branch_eco1,power_mw,33.7932
vfe_branch_eco1,setup_slack_ns,0.214508
vfe_branch_eco1,synth_cells,26774
vfe_branch_eco1,timed_endpoints,24075
vfe_branch_eco1,wire_length_um,1.16659e+06
vfe_top,bench_output_msps,21.527
vfe_top,cell_area_um2,657121
vfe_top,core_area_um2,6.79655e+06
vfe_top,die_area_um2,6.92048e+06
vfe_top,excepted_endpoints,189
vfe_top,exceptions,12
vfe_top,hold_slack_ns,0.100618
vfe_top,max_delays_ns,12.742
vfe_top,period_ns,7.742
vfe_top,power_mw,182.466
vfe_top,setup_slack_ns,0.37979
vfe_top,synth_cells,33442
vfe_top,timed_endpoints,22446
vfe_top,wire_length_um,2.89996e+06
vfe_top_eco1,bench_output_msps,21.527
vfe_top_eco1,cell_area_um2,633363
vfe_top_eco1,core_area_um2,6.23719e+06
vfe_top_eco1,die_area_um2,6.3651e+06
vfe_top_eco1,excepted_endpoints,189
vfe_top_eco1,exceptions,12
vfe_top_eco1,hold_slack_ns,0.093872
vfe_top_eco1,max_delays_ns,12.742
vfe_top_eco1,period_ns,7.742
vfe_top_eco1,power_mw,176.805
vfe_top_eco1,setup_slack_ns,0.381758
vfe_top_eco1,synth_cells,32813
vfe_top_eco1,timed_endpoints,21878
vfe_top_eco1,wire_length_um,2.73059e+06
