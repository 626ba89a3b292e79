// Reset synchronizer: asserts at once, releases on the second clock edge
module reset_sync (
  input  logic clk,
  input  logic raw_reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic [1:0] stages;

  // These two flops are the only asynchronous clears in the design and stay out of the scan chains.
  always_ff @(posedge clk or negedge raw_reset_n) begin
    if (!raw_reset_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Scan bypass
  assign reset = scan_mode ? !raw_reset_n : !stages[1];

endmodule
