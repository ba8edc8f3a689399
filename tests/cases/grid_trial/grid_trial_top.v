module grid_trial_top;

  wasaga_iqc u_block ();

endmodule
