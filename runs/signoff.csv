name,figure,value
wasaga_iqc,bench_corrector_msps,1124.99
wasaga_iqc,bench_update_cycles,6619
wasaga_iqc,cell_area_um2,8651.51
wasaga_iqc,core_area_um2,30200.2
wasaga_iqc,die_area_um2,31749.9
wasaga_iqc,excepted_endpoints,728
wasaga_iqc,exceptions,14
wasaga_iqc,hold_slack_ns,0.006634
wasaga_iqc,max_delays_ns,0.8889
wasaga_iqc,period_ns,0.8889
wasaga_iqc,power_mw,103.569
wasaga_iqc,setup_slack_ns,0.036344
wasaga_iqc,synth_cells,52317
wasaga_iqc,timed_endpoints,41161
wasaga_iqc,wire_length_um,341738
wasaga_iqc_eco,bench_corrector_msps,1124.99
wasaga_iqc_eco,bench_update_cycles,6619
wasaga_iqc_eco,cell_area_um2,8660.26
wasaga_iqc_eco,core_area_um2,30200.2
wasaga_iqc_eco,die_area_um2,31749.9
wasaga_iqc_eco,excepted_endpoints,728
wasaga_iqc_eco,exceptions,14
wasaga_iqc_eco,hold_slack_ns,0.006643
wasaga_iqc_eco,max_delays_ns,0.8889
wasaga_iqc_eco,period_ns,0.8889
wasaga_iqc_eco,power_mw,103.571
wasaga_iqc_eco,setup_slack_ns,0.036344
wasaga_iqc_eco,synth_cells,52567
wasaga_iqc_eco,timed_endpoints,41161
wasaga_iqc_eco,wire_length_um,342592
wasaga_iqc_metal,bench_corrector_msps,1124.99
wasaga_iqc_metal,bench_update_cycles,6619
wasaga_iqc_metal,cell_area_um2,8809.47
wasaga_iqc_metal,core_area_um2,30200.2
wasaga_iqc_metal,die_area_um2,31749.9
wasaga_iqc_metal,excepted_endpoints,728
wasaga_iqc_metal,exceptions,14
wasaga_iqc_metal,hold_slack_ns,0.006631
wasaga_iqc_metal,max_delays_ns,0.8889
wasaga_iqc_metal,period_ns,0.8889
wasaga_iqc_metal,power_mw,103.586
wasaga_iqc_metal,setup_slack_ns,0.036344
wasaga_iqc_metal,synth_cells,52531
wasaga_iqc_metal,timed_endpoints,41161
wasaga_iqc_metal,wire_length_um,344439
wasaga_iqc_spares,bench_corrector_msps,1124.99
wasaga_iqc_spares,bench_update_cycles,6619
wasaga_iqc_spares,cell_area_um2,8809.47
wasaga_iqc_spares,core_area_um2,30200.2
wasaga_iqc_spares,die_area_um2,31749.9
wasaga_iqc_spares,excepted_endpoints,728
wasaga_iqc_spares,exceptions,14
wasaga_iqc_spares,hold_slack_ns,0.006643
wasaga_iqc_spares,max_delays_ns,0.8889
wasaga_iqc_spares,period_ns,0.8889
wasaga_iqc_spares,power_mw,103.585
wasaga_iqc_spares,setup_slack_ns,0.036344
wasaga_iqc_spares,synth_cells,52567
wasaga_iqc_spares,timed_endpoints,41161
wasaga_iqc_spares,wire_length_um,343363
