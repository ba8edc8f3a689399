name,figure,value
wasaga_iqc,bench_corrector_msps,1124.99
wasaga_iqc,bench_update_cycles,6619
wasaga_iqc,cell_area_um2,8875.68
wasaga_iqc,core_area_um2,30200.2
wasaga_iqc,die_area_um2,31749.9
wasaga_iqc,excepted_endpoints,744
wasaga_iqc,exceptions,14
wasaga_iqc,hold_slack_ns,0.006293
wasaga_iqc,max_delays_ns,0.8889
wasaga_iqc,period_ns,0.8889
wasaga_iqc,power_mw,103.971
wasaga_iqc,setup_slack_ns,0.033353
wasaga_iqc,synth_cells,52650
wasaga_iqc,timed_endpoints,41528
wasaga_iqc,wire_length_um,341327
