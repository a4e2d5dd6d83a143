name,figure,value
ims,bench_ctu_cycles,32768
ims,bench_far_waits,0
ims,cell_area_um2,4107.48
ims,core_area_um2,122568
ims,die_area_um2,124114
ims,excepted_endpoints,248
ims,exceptions,18
ims,hold_slack_ns,-0.034621
ims,max_delays_ns,10.9469
ims,period_ns,0.9469
ims,power_mw,155.577
ims,setup_slack_ns,-0.158186
ims,synth_cells,22591
ims,timed_endpoints,22462
ims,wire_length_um,282669
ims_part,bench_ctu_cycles,32768
ims_part,bench_far_waits,0
ims_part,cell_area_um2,9549.16
ims_part,core_area_um2,25961.4
ims_part,die_area_um2,26672.4
ims_part,excepted_endpoints,0
ims_part,exceptions,2
ims_part,hold_slack_ns,0.005721
ims_part,period_ns,0.9469
ims_part,power_mw,30.866
ims_part,setup_slack_ns,0.030157
ims_part,synth_cells,57009
ims_part,timed_endpoints,40820
ims_part,wire_length_um,402163
