VERSION 5.8 ;
DESIGN wasaga_iqc ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 27 ;
    - clkbuf_0_core_clk BUFx4_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - _000001_ INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_regfile.valid_q$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_corrector.valid_q$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - _000002_ AND2x2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_corrector.both_q$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_estimator.u_solver.b_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_estimator.u_solver.c_q\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - _000003_ INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_regfile.shared_q$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_estimator.u_solver.shared_q$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - _000004_ INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - output1 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - output2 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - _000005_ INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - _000006_ TIELOx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - _000007_ BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - _000008_ INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - _000009_ INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_estimator.u_raw_buffer.g_ram\[0\].u_sram.u_ram fakeram_256x64 + PLACED ( 0 0 ) N ;
    - _000010_ INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_estimator.u_control.x_q$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - _000011_ BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_scheduler.sampled_q$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
