name,figure,value
wasaga_iqc,bench_corrector_msps,1124.99
wasaga_iqc,bench_update_cycles,6468
wasaga_iqc,cell_area_um2,10082.9
wasaga_iqc,core_area_um2,32511.3
wasaga_iqc,die_area_um2,34120.7
wasaga_iqc,excepted_endpoints,728
wasaga_iqc,exceptions,14
wasaga_iqc,hold_slack_ns,0.007084
wasaga_iqc,max_delays_ns,0.8889
wasaga_iqc,period_ns,0.8889
wasaga_iqc,power_mw,102.724
wasaga_iqc,setup_slack_ns,0.035668
wasaga_iqc,synth_cells,60259
wasaga_iqc,timed_endpoints,45671
wasaga_iqc,wire_length_um,401101
