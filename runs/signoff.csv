name,figure,value
cyllene_des,bench_link_gbps,4.7004
cyllene_des,cell_area_um2,813450
cyllene_des,core_area_um2,2.40766e+06
cyllene_des,die_area_um2,2.4564e+06
cyllene_des,excepted_endpoints,18710
cyllene_des,exceptions,38
cyllene_des,hold_slack_ns,0.069343
cyllene_des,max_delays_ns,58.51
cyllene_des,period_ns,8.51
cyllene_des,power_mw,65.5482
cyllene_des,setup_slack_ns,1.74452
cyllene_des,synth_cells,35731
cyllene_des,timed_endpoints,46857
cyllene_des,wire_length_um,2.57438e+06
cyllene_des_6g25,bench_link_gbps,6.25
cyllene_des_6g25,cell_area_um2,831826
cyllene_des_6g25,core_area_um2,2.40766e+06
cyllene_des_6g25,die_area_um2,2.4564e+06
cyllene_des_6g25,excepted_endpoints,18724
cyllene_des_6g25,exceptions,38
cyllene_des_6g25,hold_slack_ns,0.058953
cyllene_des_6g25,max_delays_ns,56.4
cyllene_des_6g25,period_ns,6.4
cyllene_des_6g25,power_mw,77.695
cyllene_des_6g25,setup_slack_ns,0.544187
cyllene_des_6g25,synth_cells,35846
cyllene_des_6g25,timed_endpoints,46889
cyllene_des_6g25,wire_length_um,2.62382e+06
cyllene_des_compact,bench_link_gbps,4.7004
cyllene_des_compact,cell_area_um2,820907
cyllene_des_compact,core_area_um2,2.05503e+06
cyllene_des_compact,die_area_um2,2.09943e+06
cyllene_des_compact,excepted_endpoints,18710
cyllene_des_compact,exceptions,38
cyllene_des_compact,hold_slack_ns,0.047656
cyllene_des_compact,max_delays_ns,58.51
cyllene_des_compact,period_ns,8.51
cyllene_des_compact,power_mw,65.6652
cyllene_des_compact,setup_slack_ns,1.54812
cyllene_des_compact,synth_cells,35731
cyllene_des_compact,timed_endpoints,46857
cyllene_des_compact,wire_length_um,2.34432e+06
cyllene_des_lp,bench_link_gbps,4.7004
cyllene_des_lp,cell_area_um2,797371
cyllene_des_lp,core_area_um2,2.40766e+06
cyllene_des_lp,die_area_um2,2.4564e+06
cyllene_des_lp,excepted_endpoints,18704
cyllene_des_lp,exceptions,38
cyllene_des_lp,hold_slack_ns,0.051736
cyllene_des_lp,max_delays_ns,58.51
cyllene_des_lp,period_ns,8.51
cyllene_des_lp,power_mw,55.8532
cyllene_des_lp,setup_slack_ns,1.00623
cyllene_des_lp,synth_cells,31025
cyllene_des_lp,timed_endpoints,47017
cyllene_des_lp,wire_length_um,2.49842e+06
cyllene_des_revb,bench_link_gbps,4.7004
cyllene_des_revb,cell_area_um2,815538
cyllene_des_revb,core_area_um2,2.40766e+06
cyllene_des_revb,die_area_um2,2.4564e+06
cyllene_des_revb,excepted_endpoints,18710
cyllene_des_revb,exceptions,38
cyllene_des_revb,hold_slack_ns,0.034642
cyllene_des_revb,max_delays_ns,58.51
cyllene_des_revb,period_ns,8.51
cyllene_des_revb,power_mw,65.5916
cyllene_des_revb,setup_slack_ns,1.76292
cyllene_des_revb,synth_cells,35731
cyllene_des_revb,timed_endpoints,46857
cyllene_des_revb,wire_length_um,2.55706e+06
