name,figure,value
cyllene_des,bench_link_gbps,4.7004
cyllene_des,cell_area_um2,847503
cyllene_des,core_area_um2,2.40766e+06
cyllene_des,die_area_um2,2.4564e+06
cyllene_des,excepted_endpoints,18938
cyllene_des,exceptions,38
cyllene_des,hold_slack_ns,0.024062
cyllene_des,max_delays_ns,58.51
cyllene_des,period_ns,8.51
cyllene_des,power_mw,66.5458
cyllene_des,setup_slack_ns,1.98348
cyllene_des,synth_cells,37658
cyllene_des,timed_endpoints,48477
cyllene_des,wire_length_um,2.66168e+06
cyllene_des_6g25,bench_link_gbps,6.25
cyllene_des_6g25,cell_area_um2,855187
cyllene_des_6g25,core_area_um2,2.40766e+06
cyllene_des_6g25,die_area_um2,2.4564e+06
cyllene_des_6g25,excepted_endpoints,18948
cyllene_des_6g25,exceptions,38
cyllene_des_6g25,hold_slack_ns,0.059812
cyllene_des_6g25,max_delays_ns,56.4
cyllene_des_6g25,period_ns,6.4
cyllene_des_6g25,power_mw,78.8998
cyllene_des_6g25,setup_slack_ns,0.785918
cyllene_des_6g25,synth_cells,37812
cyllene_des_6g25,timed_endpoints,48507
cyllene_des_6g25,wire_length_um,2.64065e+06
cyllene_des_compact,bench_link_gbps,4.7004
cyllene_des_compact,cell_area_um2,858218
cyllene_des_compact,core_area_um2,2.05503e+06
cyllene_des_compact,die_area_um2,2.09943e+06
cyllene_des_compact,excepted_endpoints,18938
cyllene_des_compact,exceptions,38
cyllene_des_compact,hold_slack_ns,0.036599
cyllene_des_compact,max_delays_ns,58.51
cyllene_des_compact,period_ns,8.51
cyllene_des_compact,power_mw,67.4134
cyllene_des_compact,setup_slack_ns,1.83034
cyllene_des_compact,synth_cells,37658
cyllene_des_compact,timed_endpoints,48477
cyllene_des_compact,wire_length_um,2.53346e+06
cyllene_des_lp,bench_link_gbps,4.7004
cyllene_des_lp,cell_area_um2,831407
cyllene_des_lp,core_area_um2,2.40766e+06
cyllene_des_lp,die_area_um2,2.4564e+06
cyllene_des_lp,excepted_endpoints,18934
cyllene_des_lp,exceptions,38
cyllene_des_lp,hold_slack_ns,0.048602
cyllene_des_lp,max_delays_ns,58.51
cyllene_des_lp,period_ns,8.51
cyllene_des_lp,power_mw,57.691
cyllene_des_lp,setup_slack_ns,1.28368
cyllene_des_lp,synth_cells,32917
cyllene_des_lp,timed_endpoints,48643
cyllene_des_lp,wire_length_um,2.54343e+06
cyllene_des_revb,bench_link_gbps,4.7004
cyllene_des_revb,cell_area_um2,849297
cyllene_des_revb,core_area_um2,2.40766e+06
cyllene_des_revb,die_area_um2,2.4564e+06
cyllene_des_revb,excepted_endpoints,18938
cyllene_des_revb,exceptions,38
cyllene_des_revb,hold_slack_ns,0.046358
cyllene_des_revb,max_delays_ns,58.51
cyllene_des_revb,period_ns,8.51
cyllene_des_revb,power_mw,66.5751
cyllene_des_revb,setup_slack_ns,1.99054
cyllene_des_revb,synth_cells,37658
cyllene_des_revb,timed_endpoints,48477
cyllene_des_revb,wire_length_um,2.64759e+06
