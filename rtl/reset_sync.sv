// Port reset sampled into its clock domain, active-high synchronous output
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic reset_n_synced;

  sync_2ff u_sync (
    .clk      (clk),
    .data_in  (reset_n),
    .data_out (reset_n_synced)
  );

  assign reset = !reset_n_synced;

endmodule
