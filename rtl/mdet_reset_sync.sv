module mdet_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic rst_n_meta;
  logic rst_n_sync;

  // the port is sampled as data, so both edges of the reset are synchronous
  always_ff @(posedge clk) begin
    rst_n_meta <= rst_n_in;
    rst_n_sync <= rst_n_meta;
  end

  assign rst_n_out = rst_n_sync;

endmodule
