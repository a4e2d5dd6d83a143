name,figure,value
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
