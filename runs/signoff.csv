name,figure,value
vfe_branch,bench_output_msps,21.526
vfe_branch,cell_area_um2,694518
vfe_branch,core_area_um2,1.10195e+06
vfe_branch,die_area_um2,1.3312e+06
vfe_branch,excepted_endpoints,256
vfe_branch,exceptions,4
vfe_branch,hold_slack_ns,0.121843
vfe_branch,multicycles,3
vfe_branch,period_ns,7.742
vfe_branch,power_mw,43.3462
vfe_branch,setup_slack_ns,0.081184
vfe_branch,synth_cells,33676
vfe_branch,timed_endpoints,28427
vfe_branch,wire_length_um,1.37924e+06
