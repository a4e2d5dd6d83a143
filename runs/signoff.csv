name,figure,value
ims,bench_ctu_cycles,32768
ims,bench_far_waits,0
ims,cell_area_um2,4458.51
ims,core_area_um2,119311
ims,die_area_um2,120832
ims,excepted_endpoints,276
ims,exceptions,20
ims,hold_slack_ns,0.004031
ims,max_delays_ns,10.9469
ims,period_ns,0.9469
ims,power_mw,156.411
ims,setup_slack_ns,0.00284
ims,synth_cells,22462
ims,timed_endpoints,22510
ims,wire_length_um,290405
ims_part,bench_ctu_cycles,32768
ims_part,bench_far_waits,0
ims_part,cell_area_um2,9502.57
ims_part,core_area_um2,25961.4
ims_part,die_area_um2,26672.4
ims_part,excepted_endpoints,0
ims_part,exceptions,2
ims_part,hold_slack_ns,0.004909
ims_part,period_ns,0.9469
ims_part,power_mw,31.0007
ims_part,setup_slack_ns,0.003768
ims_part,synth_cells,57458
ims_part,timed_endpoints,40820
ims_part,wire_length_um,416594
