name,figure,value
vfe_branch,bench_output_msps,21.526
vfe_branch,cell_area_um2,687128
vfe_branch,core_area_um2,1.10195e+06
vfe_branch,die_area_um2,1.3312e+06
vfe_branch,excepted_endpoints,256
vfe_branch,exceptions,4
vfe_branch,hold_slack_ns,0.044433
vfe_branch,multicycles,3
vfe_branch,period_ns,7.742
vfe_branch,power_mw,43.1414
vfe_branch,setup_slack_ns,0.377832
vfe_branch,synth_cells,33676
vfe_branch,timed_endpoints,28427
vfe_branch,wire_length_um,1.36308e+06
vfe_top,bench_output_msps,21.526
vfe_top,cell_area_um2,695338
vfe_top,core_area_um2,6.767e+06
vfe_top,die_area_um2,6.89093e+06
vfe_top,excepted_endpoints,189
vfe_top,exceptions,12
vfe_top,hold_slack_ns,0.065856
vfe_top,max_delays_ns,12.742
vfe_top,period_ns,7.742
vfe_top,power_mw,217.601
vfe_top,setup_slack_ns,0.250824
vfe_top,synth_cells,36909
vfe_top,timed_endpoints,24302
vfe_top,wire_length_um,3.08651e+06
