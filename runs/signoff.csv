name,figure,value
cyllene_des,bench_link_gbps,4.7004
cyllene_des,cell_area_um2,796240
cyllene_des,core_area_um2,2.40766e+06
cyllene_des,die_area_um2,2.4564e+06
cyllene_des,excepted_endpoints,18102
cyllene_des,exceptions,38
cyllene_des,hold_slack_ns,0.074271
cyllene_des,max_delays_ns,58.51
cyllene_des,period_ns,8.51
cyllene_des,power_mw,64.294
cyllene_des,setup_slack_ns,1.6959
cyllene_des,synth_cells,34835
cyllene_des,timed_endpoints,45993
cyllene_des,wire_length_um,2.5135e+06
