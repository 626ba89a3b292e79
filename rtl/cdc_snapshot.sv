// Toggle handshake that copies a multi-bit value from one clock domain into another.
// The source captures its value into a holding register and toggles the request, and keeps
// the holding register still until the acknowledge toggle returns. The destination loads
// the holding register when it sees the request change and pulses dest_load, and the source
// captures the next value as soon as the acknowledge is back, so snapshots run continuously.
module cdc_snapshot #(
  parameter int WIDTH = 32
) (
  input  logic             source_clk,
  input  logic             source_reset,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_capture,
  input  logic             dest_clk,
  input  logic             dest_reset,
  output logic [WIDTH-1:0] dest_data,
  output logic             dest_load
);

  logic             source_local_reset;
  logic             request;
  logic             request_synced;
  logic             acknowledge;
  logic             acknowledge_synced;
  logic [WIDTH-1:0] held_data;
  logic             load;

  // Source side
  sync_bit u_acknowledge_sync (
    .clk(source_clk),
    .data_in(acknowledge),
    .data_out(acknowledge_synced)
  );

  // The capture enable takes a copy of the reset registered in source_clk, because the reset
  // asserts at any phase and does not clear the holding register.
  always_ff @(posedge source_clk) begin
    source_local_reset <= source_reset;
  end

  assign source_capture = (request == acknowledge_synced) && !source_local_reset;

  always_ff @(posedge source_clk) begin
    if (source_reset) begin
      request <= 1'b0;
    end else if (source_capture) begin
      request <= !request;
    end
  end

  always_ff @(posedge source_clk) begin
    if (source_capture) begin
      held_data <= source_data;
    end
  end

  // Destination side
  sync_bit u_request_sync (
    .clk(dest_clk),
    .data_in(request),
    .data_out(request_synced)
  );

  assign load = request_synced != acknowledge;

  always_ff @(posedge dest_clk) begin
    if (dest_reset) begin
      acknowledge <= 1'b0;
      dest_data <= '0;
      dest_load <= 1'b0;
    end else begin
      acknowledge <= request_synced;
      dest_load <= load;
      if (load) begin
        dest_data <= held_data;
      end
    end
  end

endmodule
