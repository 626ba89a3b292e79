// Frame synchronizer bus, three register stages on clk_pass
module pass_through (
  input  logic         clk,
  input  logic [287:0] data_in,
  output logic [287:0] data_out
);

  logic [287:0] stage_1;
  logic [287:0] stage_2;

  always_ff @(posedge clk) begin
    stage_1 <= data_in;
    stage_2 <= stage_1;
    data_out <= stage_2;
  end

endmodule
