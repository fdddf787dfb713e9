name,figure,value
fec_decoder,bench_cycles,24755
fec_decoder,bench_sector_cycles,3456
fec_decoder,cell_area_um2,7364.24
fec_decoder,core_area_um2,34867.8
fec_decoder,die_area_um2,36506.8
fec_decoder,excepted_endpoints,368
fec_decoder,exceptions,20
fec_decoder,hold_slack_ns,0.009029
fec_decoder,max_delays_ns,1
fec_decoder,period_ns,1
fec_decoder,power_mw,85.8921
fec_decoder,setup_slack_ns,0.083766
fec_decoder,synth_cells,45794
fec_decoder,timed_endpoints,28910
fec_decoder,wire_length_um,477997
fec_decoder-1g2,bench_cycles,24755
fec_decoder-1g2,bench_sector_cycles,3456
fec_decoder-1g2,cell_area_um2,7442.67
fec_decoder-1g2,core_area_um2,34867.8
fec_decoder-1g2,die_area_um2,36506.8
fec_decoder-1g2,excepted_endpoints,368
fec_decoder-1g2,exceptions,20
fec_decoder-1g2,hold_slack_ns,0.009246
fec_decoder-1g2,max_delays_ns,1.8333
fec_decoder-1g2,period_ns,0.8333
fec_decoder-1g2,power_mw,98.4486
fec_decoder-1g2,setup_slack_ns,0.022729
fec_decoder-1g2,synth_cells,46466
fec_decoder-1g2,timed_endpoints,28910
fec_decoder-1g2,wire_length_um,533157
fec_decoder-compact,bench_cycles,24755
fec_decoder-compact,bench_sector_cycles,3456
fec_decoder-compact,cell_area_um2,7395.4
fec_decoder-compact,core_area_um2,29158.1
fec_decoder-compact,die_area_um2,30658.6
fec_decoder-compact,excepted_endpoints,368
fec_decoder-compact,exceptions,20
fec_decoder-compact,hold_slack_ns,0.008268
fec_decoder-compact,max_delays_ns,1
fec_decoder-compact,period_ns,1
fec_decoder-compact,power_mw,86.6079
fec_decoder-compact,setup_slack_ns,0.059346
fec_decoder-compact,synth_cells,45794
fec_decoder-compact,timed_endpoints,28910
fec_decoder-compact,wire_length_um,524903
fec_decoder-metal1,bench_cycles,24755
fec_decoder-metal1,bench_sector_cycles,3456
fec_decoder-metal1,cell_area_um2,7364.24
fec_decoder-metal1,core_area_um2,34867.8
fec_decoder-metal1,die_area_um2,36506.8
fec_decoder-metal1,excepted_endpoints,368
fec_decoder-metal1,exceptions,20
fec_decoder-metal1,hold_slack_ns,0.009029
fec_decoder-metal1,max_delays_ns,1
fec_decoder-metal1,period_ns,1
fec_decoder-metal1,power_mw,85.8921
fec_decoder-metal1,setup_slack_ns,0.083766
fec_decoder-metal1,synth_cells,45723
fec_decoder-metal1,timed_endpoints,28910
fec_decoder-metal1,wire_length_um,477997
