// Reset synchronizer with asynchronous assertion and synchronized release.
module cdec_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;

  cdec_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (released)
  );

  // Pass the pin through in test mode so that a 0 shifting through the
  // synchronizer flops never resets the scan chains.
  assign rst_out_n = test_mode ? rst_in_n : released;

endmodule
