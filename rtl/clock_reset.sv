// Clock and reset generation for LOESS-H2S.
// clk_cfg is clk_core divided by two in a toggle register that the cfg reset holds clear,
// and scan_mode switches clk_cfg to clk_core through the clock mux. Every domain reset and
// every crossing reset comes from its own synchronizer, and a crossing reset is the AND of
// the two port resets, so a reset of either side holds both sides of that crossing.
module clock_reset (
  input  logic clk_core,
  input  logic clk_hdmi,
  input  logic clk_sdi,
  input  logic rst_core_n,
  input  logic rst_cfg_n,
  input  logic rst_hdmi_n,
  input  logic rst_sdi_n,
  input  logic scan_mode,
  output logic clk_cfg,
  output logic core_reset,
  output logic cfg_reset,
  output logic hdmi_reset,
  output logic sdi_reset,
  output logic input_write_reset,
  output logic input_read_reset,
  output logic output_core_reset,
  output logic output_sdi_reset,
  output logic hdmi_snapshot_source_reset,
  output logic hdmi_snapshot_dest_reset,
  output logic sdi_snapshot_source_reset,
  output logic sdi_snapshot_dest_reset
);

  logic divider_reset;
  logic divider;

  // clk_cfg divider
  reset_sync u_divider_reset (
    .clk(clk_core),
    .raw_reset_n(rst_cfg_n),
    .scan_mode(scan_mode),
    .reset(divider_reset)
  );

  always_ff @(posedge clk_core) begin
    if (divider_reset) begin
      divider <= 1'b0;
    end else begin
      divider <= !divider;
    end
  end

  clock_mux u_cfg_clock_mux (
    .clk_0(divider),
    .clk_1(clk_core),
    .select(scan_mode),
    .clk_out(clk_cfg)
  );

  // Domain resets
  reset_sync u_core_reset (
    .clk(clk_core),
    .raw_reset_n(rst_core_n),
    .scan_mode(scan_mode),
    .reset(core_reset)
  );

  reset_sync u_cfg_reset (
    .clk(clk_cfg),
    .raw_reset_n(rst_cfg_n),
    .scan_mode(scan_mode),
    .reset(cfg_reset)
  );

  reset_sync u_hdmi_reset (
    .clk(clk_hdmi),
    .raw_reset_n(rst_hdmi_n),
    .scan_mode(scan_mode),
    .reset(hdmi_reset)
  );

  reset_sync u_sdi_reset (
    .clk(clk_sdi),
    .raw_reset_n(rst_sdi_n),
    .scan_mode(scan_mode),
    .reset(sdi_reset)
  );

  // Input FIFO, clk_hdmi to clk_core
  reset_sync u_input_write_reset (
    .clk(clk_hdmi),
    .raw_reset_n(rst_hdmi_n && rst_core_n),
    .scan_mode(scan_mode),
    .reset(input_write_reset)
  );

  reset_sync u_input_read_reset (
    .clk(clk_core),
    .raw_reset_n(rst_hdmi_n && rst_core_n),
    .scan_mode(scan_mode),
    .reset(input_read_reset)
  );

  // Output FIFOs, clk_core to clk_sdi
  reset_sync u_output_core_reset (
    .clk(clk_core),
    .raw_reset_n(rst_core_n && rst_sdi_n),
    .scan_mode(scan_mode),
    .reset(output_core_reset)
  );

  reset_sync u_output_sdi_reset (
    .clk(clk_sdi),
    .raw_reset_n(rst_core_n && rst_sdi_n),
    .scan_mode(scan_mode),
    .reset(output_sdi_reset)
  );

  // Snapshot clk_hdmi to clk_cfg
  reset_sync u_hdmi_snapshot_source_reset (
    .clk(clk_hdmi),
    .raw_reset_n(rst_hdmi_n && rst_cfg_n),
    .scan_mode(scan_mode),
    .reset(hdmi_snapshot_source_reset)
  );

  reset_sync u_hdmi_snapshot_dest_reset (
    .clk(clk_cfg),
    .raw_reset_n(rst_hdmi_n && rst_cfg_n),
    .scan_mode(scan_mode),
    .reset(hdmi_snapshot_dest_reset)
  );

  // Snapshot clk_sdi to clk_cfg
  reset_sync u_sdi_snapshot_source_reset (
    .clk(clk_sdi),
    .raw_reset_n(rst_sdi_n && rst_cfg_n),
    .scan_mode(scan_mode),
    .reset(sdi_snapshot_source_reset)
  );

  reset_sync u_sdi_snapshot_dest_reset (
    .clk(clk_cfg),
    .raw_reset_n(rst_sdi_n && rst_cfg_n),
    .scan_mode(scan_mode),
    .reset(sdi_snapshot_dest_reset)
  );

endmodule
