name,figure,value
lad_port,bench_cycles,20000
lad_port,cell_area_um2,9833.5
lad_port,core_area_um2,16162.8
lad_port,die_area_um2,16215
lad_port,excepted_endpoints,1185
lad_port,exceptions,11
lad_port,hold_slack_ns,0.000414
lad_port,max_delays_ns,0.84
lad_port,period_ns,0.853333
lad_port,power_mw,22.4294
lad_port,setup_slack_ns,0.007818
lad_port,synth_cells,56779
lad_port,timed_endpoints,47295
lad_port,wire_length_um,390849
