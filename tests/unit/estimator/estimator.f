rtl/wiq_clock_gate.sv
rtl/wiq_sram.sv
rtl/wiq_buffer.sv
rtl/wiq_correlator_product.sv
rtl/wiq_correlator_lane.sv
rtl/wiq_correlator.sv
rtl/wiq_capture_sequencer.sv
rtl/wiq_estimation_control.sv
rtl/wiq_estimator.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/fakeram_256x64.sv
tests/unit/estimator/estimator_bench_pkg.sv
tests/unit/estimator/wiq_solver_standin.sv
tests/unit/estimator/tb_estimator.sv
