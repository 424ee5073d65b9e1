name,figure,value
cymbal_rcb,bench_cycles,69599
cymbal_rcb,bench_latency_cycles,13
cymbal_rcb,bench_samples_per_cycle,2
cymbal_rcb,cell_area_um2,5499.72
cymbal_rcb,core_area_um2,23340.1
cymbal_rcb,die_area_um2,24706
cymbal_rcb,excepted_endpoints,5800
cymbal_rcb,exceptions,20
cymbal_rcb,hold_slack_ns,0.009999
cymbal_rcb,max_delays_ns,12.25
cymbal_rcb,period_ns,1
cymbal_rcb,power_mw,47.7389
cymbal_rcb,setup_slack_ns,0.037947
cymbal_rcb,synth_cells,32540
cymbal_rcb,timed_endpoints,38584
cymbal_rcb,wire_length_um,253431
cymbal_rcb_1_1,bench_cycles,69599
cymbal_rcb_1_1,bench_latency_cycles,13
cymbal_rcb_1_1,bench_samples_per_cycle,2
cymbal_rcb_1_1,cell_area_um2,5514.86
cymbal_rcb_1_1,core_area_um2,23340.1
cymbal_rcb_1_1,die_area_um2,24706
cymbal_rcb_1_1,excepted_endpoints,5844
cymbal_rcb_1_1,exceptions,20
cymbal_rcb_1_1,hold_slack_ns,0.010006
cymbal_rcb_1_1,max_delays_ns,12.25
cymbal_rcb_1_1,period_ns,1
cymbal_rcb_1_1,power_mw,47.7416
cymbal_rcb_1_1,setup_slack_ns,0.037947
cymbal_rcb_1_1,synth_cells,32863
cymbal_rcb_1_1,timed_endpoints,38626
cymbal_rcb_1_1,wire_length_um,254625
cymbal_rcb_1_2,bench_cycles,69599
cymbal_rcb_1_2,bench_latency_cycles,13
cymbal_rcb_1_2,bench_samples_per_cycle,2
cymbal_rcb_1_2,cell_area_um2,5516.39
cymbal_rcb_1_2,core_area_um2,23340.1
cymbal_rcb_1_2,die_area_um2,24706
cymbal_rcb_1_2,excepted_endpoints,5856
cymbal_rcb_1_2,exceptions,23
cymbal_rcb_1_2,hold_slack_ns,0.002445
cymbal_rcb_1_2,max_delays_ns,12.25
cymbal_rcb_1_2,period_ns,1
cymbal_rcb_1_2,power_mw,47.7464
cymbal_rcb_1_2,setup_slack_ns,0.037947
cymbal_rcb_1_2,synth_cells,32863
cymbal_rcb_1_2,timed_endpoints,51555
cymbal_rcb_1_2,wire_length_um,254780
cymbal_rcb_2_0,bench_cycles,71176
cymbal_rcb_2_0,bench_latency_cycles,13
cymbal_rcb_2_0,bench_samples_per_cycle,2
cymbal_rcb_2_0,cell_area_um2,5547.22
cymbal_rcb_2_0,core_area_um2,23340.1
cymbal_rcb_2_0,die_area_um2,24706
cymbal_rcb_2_0,excepted_endpoints,5856
cymbal_rcb_2_0,exceptions,23
cymbal_rcb_2_0,hold_slack_ns,0.012009
cymbal_rcb_2_0,max_delays_ns,12.159
cymbal_rcb_2_0,period_ns,0.909
cymbal_rcb_2_0,power_mw,50.8559
cymbal_rcb_2_0,setup_slack_ns,0.029976
cymbal_rcb_2_0,synth_cells,33201
cymbal_rcb_2_0,timed_endpoints,51555
cymbal_rcb_2_0,wire_length_um,257597
cymbal_rcb_2_0_1ghz,bench_cycles,69599
cymbal_rcb_2_0_1ghz,bench_latency_cycles,13
cymbal_rcb_2_0_1ghz,bench_samples_per_cycle,2
cymbal_rcb_2_0_1ghz,cell_area_um2,5547.22
cymbal_rcb_2_0_1ghz,core_area_um2,23340.1
cymbal_rcb_2_0_1ghz,die_area_um2,24706
cymbal_rcb_2_0_1ghz,excepted_endpoints,5856
cymbal_rcb_2_0_1ghz,exceptions,23
cymbal_rcb_2_0_1ghz,hold_slack_ns,0.012009
cymbal_rcb_2_0_1ghz,max_delays_ns,12.25
cymbal_rcb_2_0_1ghz,period_ns,1
cymbal_rcb_2_0_1ghz,power_mw,48.1426
cymbal_rcb_2_0_1ghz,setup_slack_ns,0.120976
cymbal_rcb_2_0_1ghz,synth_cells,33201
cymbal_rcb_2_0_1ghz,timed_endpoints,51555
cymbal_rcb_2_0_1ghz,wire_length_um,257597
cymbal_rcb_2_2,bench_cycles,71176
cymbal_rcb_2_2,bench_latency_cycles,13
cymbal_rcb_2_2,bench_samples_per_cycle,2
cymbal_rcb_2_2,cell_area_um2,5592.32
cymbal_rcb_2_2,core_area_um2,23340.1
cymbal_rcb_2_2,die_area_um2,24706
cymbal_rcb_2_2,excepted_endpoints,5886
cymbal_rcb_2_2,exceptions,23
cymbal_rcb_2_2,hold_slack_ns,0.009297
cymbal_rcb_2_2,max_delays_ns,12.159
cymbal_rcb_2_2,period_ns,0.909
cymbal_rcb_2_2,power_mw,50.9524
cymbal_rcb_2_2,setup_slack_ns,0.008877
cymbal_rcb_2_2,synth_cells,33298
cymbal_rcb_2_2,timed_endpoints,51973
cymbal_rcb_2_2,wire_length_um,260435
cymbal_rcb_2_2_1ghz,bench_cycles,69599
cymbal_rcb_2_2_1ghz,bench_latency_cycles,13
cymbal_rcb_2_2_1ghz,bench_samples_per_cycle,2
cymbal_rcb_2_2_1ghz,cell_area_um2,5592.32
cymbal_rcb_2_2_1ghz,core_area_um2,23340.1
cymbal_rcb_2_2_1ghz,die_area_um2,24706
cymbal_rcb_2_2_1ghz,excepted_endpoints,5886
cymbal_rcb_2_2_1ghz,exceptions,23
cymbal_rcb_2_2_1ghz,hold_slack_ns,0.009297
cymbal_rcb_2_2_1ghz,max_delays_ns,12.25
cymbal_rcb_2_2_1ghz,period_ns,1
cymbal_rcb_2_2_1ghz,power_mw,48.2301
cymbal_rcb_2_2_1ghz,setup_slack_ns,0.099877
cymbal_rcb_2_2_1ghz,synth_cells,33298
cymbal_rcb_2_2_1ghz,timed_endpoints,51973
cymbal_rcb_2_2_1ghz,wire_length_um,260435
cymbal_rcb_3_0,bench_cycles,71176
cymbal_rcb_3_0,bench_latency_cycles,13
cymbal_rcb_3_0,bench_samples_per_cycle,2
cymbal_rcb_3_0,cell_area_um2,5439.1
cymbal_rcb_3_0,core_area_um2,23340.1
cymbal_rcb_3_0,die_area_um2,24706
cymbal_rcb_3_0,excepted_endpoints,5716
cymbal_rcb_3_0,exceptions,23
cymbal_rcb_3_0,hold_slack_ns,0.01112
cymbal_rcb_3_0,max_delays_ns,12.159
cymbal_rcb_3_0,period_ns,0.909
cymbal_rcb_3_0,power_mw,48.1741
cymbal_rcb_3_0,setup_slack_ns,0.031443
cymbal_rcb_3_0,synth_cells,31328
cymbal_rcb_3_0,timed_endpoints,52307
cymbal_rcb_3_0,wire_length_um,247449
cymbal_rcb_3_0_1ghz,bench_cycles,69599
cymbal_rcb_3_0_1ghz,bench_latency_cycles,13
cymbal_rcb_3_0_1ghz,bench_samples_per_cycle,2
cymbal_rcb_3_0_1ghz,cell_area_um2,5439.1
cymbal_rcb_3_0_1ghz,core_area_um2,23340.1
cymbal_rcb_3_0_1ghz,die_area_um2,24706
cymbal_rcb_3_0_1ghz,excepted_endpoints,5716
cymbal_rcb_3_0_1ghz,exceptions,23
cymbal_rcb_3_0_1ghz,hold_slack_ns,0.01112
cymbal_rcb_3_0_1ghz,max_delays_ns,12.25
cymbal_rcb_3_0_1ghz,period_ns,1
cymbal_rcb_3_0_1ghz,power_mw,45.7076
cymbal_rcb_3_0_1ghz,setup_slack_ns,0.122443
cymbal_rcb_3_0_1ghz,synth_cells,31328
cymbal_rcb_3_0_1ghz,timed_endpoints,52307
cymbal_rcb_3_0_1ghz,wire_length_um,247449
cymbal_rcb_3_1,bench_cycles,71176
cymbal_rcb_3_1,bench_latency_cycles,13
cymbal_rcb_3_1,bench_samples_per_cycle,2
cymbal_rcb_3_1,cell_area_um2,5592.06
cymbal_rcb_3_1,core_area_um2,23340.1
cymbal_rcb_3_1,die_area_um2,24706
cymbal_rcb_3_1,excepted_endpoints,5722
cymbal_rcb_3_1,exceptions,23
cymbal_rcb_3_1,hold_slack_ns,0.01194
cymbal_rcb_3_1,max_delays_ns,12.159
cymbal_rcb_3_1,period_ns,0.909
cymbal_rcb_3_1,power_mw,48.1406
cymbal_rcb_3_1,setup_slack_ns,0.033739
cymbal_rcb_3_1,synth_cells,31010
cymbal_rcb_3_1,timed_endpoints,52310
cymbal_rcb_3_1,wire_length_um,250731
cymbal_rcb_3_1_1ghz,bench_cycles,69599
cymbal_rcb_3_1_1ghz,bench_latency_cycles,13
cymbal_rcb_3_1_1ghz,bench_samples_per_cycle,2
cymbal_rcb_3_1_1ghz,cell_area_um2,5592.06
cymbal_rcb_3_1_1ghz,core_area_um2,23340.1
cymbal_rcb_3_1_1ghz,die_area_um2,24706
cymbal_rcb_3_1_1ghz,excepted_endpoints,5722
cymbal_rcb_3_1_1ghz,exceptions,23
cymbal_rcb_3_1_1ghz,hold_slack_ns,0.01194
cymbal_rcb_3_1_1ghz,max_delays_ns,12.25
cymbal_rcb_3_1_1ghz,period_ns,1
cymbal_rcb_3_1_1ghz,power_mw,45.68
cymbal_rcb_3_1_1ghz,setup_slack_ns,0.124738
cymbal_rcb_3_1_1ghz,synth_cells,31010
cymbal_rcb_3_1_1ghz,timed_endpoints,52310
cymbal_rcb_3_1_1ghz,wire_length_um,250731
cymbal_rcb_3_2,bench_cycles,71176
cymbal_rcb_3_2,bench_latency_cycles,13
cymbal_rcb_3_2,bench_samples_per_cycle,2
cymbal_rcb_3_2,cell_area_um2,5573.15
cymbal_rcb_3_2,core_area_um2,23340.1
cymbal_rcb_3_2,die_area_um2,24706
cymbal_rcb_3_2,excepted_endpoints,5722
cymbal_rcb_3_2,exceptions,23
cymbal_rcb_3_2,hold_slack_ns,0.0096
cymbal_rcb_3_2,max_delays_ns,12.159
cymbal_rcb_3_2,period_ns,0.909
cymbal_rcb_3_2,power_mw,48.1436
cymbal_rcb_3_2,setup_slack_ns,0.034196
cymbal_rcb_3_2,synth_cells,31015
cymbal_rcb_3_2,timed_endpoints,52310
cymbal_rcb_3_2,wire_length_um,246084
cymbal_rcb_3_2_1ghz,bench_cycles,69599
cymbal_rcb_3_2_1ghz,bench_latency_cycles,13
cymbal_rcb_3_2_1ghz,bench_samples_per_cycle,2
cymbal_rcb_3_2_1ghz,cell_area_um2,5573.15
cymbal_rcb_3_2_1ghz,core_area_um2,23340.1
cymbal_rcb_3_2_1ghz,die_area_um2,24706
cymbal_rcb_3_2_1ghz,excepted_endpoints,5722
cymbal_rcb_3_2_1ghz,exceptions,23
cymbal_rcb_3_2_1ghz,hold_slack_ns,0.0096
cymbal_rcb_3_2_1ghz,max_delays_ns,12.25
cymbal_rcb_3_2_1ghz,period_ns,1
cymbal_rcb_3_2_1ghz,power_mw,45.685
cymbal_rcb_3_2_1ghz,setup_slack_ns,0.125196
cymbal_rcb_3_2_1ghz,synth_cells,31015
cymbal_rcb_3_2_1ghz,timed_endpoints,52310
cymbal_rcb_3_2_1ghz,wire_length_um,246084
