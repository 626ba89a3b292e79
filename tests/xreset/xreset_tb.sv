// Four-state reset run of loess_h2s from unknown registers
module xreset_tb;
  timeunit 1ns;
  timeprecision 1fs;

  localparam realtime CORE_PERIOD = 0.888889;
  localparam realtime HDMI_PERIOD = 1.683502;
  localparam realtime SDI_PERIOD = 3.367003;
  localparam realtime PASS_PERIOD = 1.0;
  localparam realtime RESET_LENGTH = 11.0;
  localparam realtime SAMPLE_STEP = 0.025;
  localparam realtime SAMPLE_OFFSET = 0.01;

  // A synchronizer releases on the second edge of its clock, and clk_sdi is the slowest one
  // that a port register sits on, so every output must be known two clk_sdi cycles after a release.
  localparam realtime SETTLE = 2 * SDI_PERIOD;

  localparam logic [31:0] ID_VALUE = 32'h4C48_3253;
  localparam logic [39:0] IDLE_WORD = {10'h040, 10'h200, 10'h040, 10'h200};
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [31:0] IRQ_ENABLE_ALL = 32'h0000_FFF3;

  logic         clk_core = 1'b0;
  logic         clk_hdmi = 1'b0;
  logic         clk_sdi = 1'b0;
  logic         clk_pass = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_cfg_n = 1'b1;
  logic         rst_hdmi_n = 1'b1;
  logic         rst_sdi_n = 1'b1;

  logic         cfg_clk;
  logic         cfg_awvalid = 1'b0;
  logic         cfg_awready;
  logic [11:0]  cfg_awaddr = '0;
  logic         cfg_wvalid = 1'b0;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata = '0;
  logic [3:0]   cfg_wstrb = '0;
  logic         cfg_bvalid;
  logic         cfg_bready = 1'b0;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid = 1'b0;
  logic         cfg_arready;
  logic [11:0]  cfg_araddr = '0;
  logic         cfg_rvalid;
  logic         cfg_rready = 1'b0;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_irq;
  logic [39:0]  sdi0_data;
  logic [39:0]  sdi1_data;
  logic [39:0]  sdi2_data;
  logic [39:0]  sdi3_data;
  logic [19:0]  scan_out;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [287:0] pass_out;
  /* verilator lint_on UNUSEDSIGNAL */

  string        phase = "power-up";
  logic         checking = 1'b0;
  int           samples = 0;
  int           errors = 0;
  realtime      cfg_asserted_at = -1.0e6;
  realtime      cfg_released_at = -1.0e6;

  // No sample may fall in the time step of a reset edge, where the asynchronous clear has not
  // acted yet, so samples are taken 10 ps off the 25 ps grid and the reset steps keep away from them.
  logic sample = 1'b0;

  initial begin
    #(SAMPLE_OFFSET);
    forever begin
      sample = 1'b1;
      #(SAMPLE_STEP / 2);
      sample = 1'b0;
      #(SAMPLE_STEP / 2);
    end
  end

  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(HDMI_PERIOD / 2) clk_hdmi = !clk_hdmi;
  always #(SDI_PERIOD / 2) clk_sdi = !clk_sdi;
  always #(PASS_PERIOD / 2) clk_pass = !clk_pass;

  loess_h2s dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .clk_hdmi(clk_hdmi),
    .rst_hdmi_n(rst_hdmi_n),
    .clk_sdi(clk_sdi),
    .rst_sdi_n(rst_sdi_n),
    .clk_pass(clk_pass),
    .hdmi_pixel('0),
    .hdmi_de(1'b0),
    .hdmi_hsync(1'b0),
    .hdmi_vsync(1'b0),
    .hdmi_pkt_data('0),
    .hdmi_pkt_valid(1'b0),
    .hdmi_pkt_first(1'b0),
    .sdi0_data(sdi0_data),
    .sdi1_data(sdi1_data),
    .sdi2_data(sdi2_data),
    .sdi3_data(sdi3_data),
    .cfg_clk(cfg_clk),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(cfg_awaddr),
    .cfg_awprot(3'd0),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_araddr(cfg_araddr),
    .cfg_arprot(3'd0),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .cfg_irq(cfg_irq),
    .pass_in('0),
    .pass_out(pass_out),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("xreset: FAIL at %0.3f ns (%s): %s", $realtime, phase, message);
    end
  endtask

  task automatic begin_phase(input string name);
    phase = name;
    $display("xreset: %0.3f ns, %s", $realtime, name);
  endtask

  task automatic expect_known(input string name, input logic [63:0] value, input int width);
    logic [63:0] mask;
    mask = width == 64 ? '1 : (64'd1 << width) - 64'd1;
    if (^(value & mask) === 1'bx) begin
      fail($sformatf("%s is unknown", name));
    end
  endtask

  // Known outputs. pass_out is left out: it is a datapath bus without reset, unknown
  // until three clk_pass edges have carried pass_in through.
  always @(posedge sample) begin
    if (checking) begin
      samples++;
      expect_known("cfg_clk", 64'(cfg_clk), 1);
      expect_known("cfg_awready", 64'(cfg_awready), 1);
      expect_known("cfg_wready", 64'(cfg_wready), 1);
      expect_known("cfg_bvalid", 64'(cfg_bvalid), 1);
      expect_known("cfg_bresp", 64'(cfg_bresp), 2);
      expect_known("cfg_arready", 64'(cfg_arready), 1);
      expect_known("cfg_rvalid", 64'(cfg_rvalid), 1);
      expect_known("cfg_rdata", 64'(cfg_rdata), 32);
      expect_known("cfg_rresp", 64'(cfg_rresp), 2);
      expect_known("cfg_irq", 64'(cfg_irq), 1);
      expect_known("scan_out", 64'(scan_out), 20);
      expect_known("sdi0_data", 64'(sdi0_data), 40);
      expect_known("sdi1_data", 64'(sdi1_data), 40);
      expect_known("sdi2_data", 64'(sdi2_data), 40);
      expect_known("sdi3_data", 64'(sdi3_data), 40);
      if ({sdi0_data, sdi1_data, sdi2_data, sdi3_data} !== {4{IDLE_WORD}}) begin
        fail($sformatf("disabled links send %h %h %h %h, not the idle word", sdi0_data, sdi1_data,
                       sdi2_data, sdi3_data));
      end
    end
  end

  // Outputs held low by the cfg reset. The divider clears on the first clk_core edge of the
  // reset and restarts on the third edge after it, so cfg_clk stays low inside that window.
  always @(negedge rst_cfg_n) cfg_asserted_at = $realtime;
  always @(posedge rst_cfg_n) cfg_released_at = $realtime;

  always @(posedge sample) begin
    if (!rst_cfg_n || $realtime < cfg_released_at + 2 * CORE_PERIOD) begin
      if ({cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid, cfg_irq} !== 6'b0) begin
        fail($sformatf("in cfg reset: awready %b wready %b arready %b bvalid %b rvalid %b irq %b",
                       cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid, cfg_irq));
      end
      if ($realtime > cfg_asserted_at + CORE_PERIOD && cfg_clk !== 1'b0) begin
        fail($sformatf("in cfg reset: cfg_clk = %b, not stopped low", cfg_clk));
      end
    end
  end

  // AXI master
  task automatic read_register(input logic [11:0] address, input logic [31:0] expected);
    @(posedge cfg_clk);
    #0.1;
    cfg_araddr = address;
    cfg_arvalid = 1'b1;
    do @(negedge cfg_clk); while (cfg_arready !== 1'b1);
    @(posedge cfg_clk);
    #0.1;
    cfg_arvalid = 1'b0;
    cfg_rready = 1'b1;
    do @(negedge cfg_clk); while (cfg_rvalid !== 1'b1);
    if (cfg_rdata !== expected || cfg_rresp !== 2'b00) begin
      fail($sformatf("read of %h returns %h resp %b, expected %h", address, cfg_rdata, cfg_rresp, expected));
    end
    @(posedge cfg_clk);
    #0.1;
    cfg_rready = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic address_taken;
    logic data_taken;
    @(posedge cfg_clk);
    #0.1;
    cfg_awaddr = address;
    cfg_awvalid = 1'b1;
    cfg_wdata = data;
    cfg_wstrb = 4'hF;
    cfg_wvalid = 1'b1;
    while (cfg_awvalid || cfg_wvalid) begin
      @(negedge cfg_clk);
      address_taken = cfg_awready === 1'b1;
      data_taken = cfg_wready === 1'b1;
      @(posedge cfg_clk);
      #0.1;
      if (address_taken) cfg_awvalid = 1'b0;
      if (data_taken) cfg_wvalid = 1'b0;
    end
    cfg_bready = 1'b1;
    do @(negedge cfg_clk); while (cfg_bvalid !== 1'b1);
    if (cfg_bresp !== 2'b00) begin
      fail($sformatf("write of %h gives resp %b", address, cfg_bresp));
    end
    @(posedge cfg_clk);
    #0.1;
    cfg_bready = 1'b0;
  endtask

  // IRQ_ENABLE reads 0 only if the cfg reset cleared it, since every access leaves it set.
  task automatic access_registers();
    read_register(ADDR_ID, ID_VALUE);
    read_register(ADDR_IRQ_ENABLE, 32'd0);
    write_register(ADDR_IRQ_ENABLE, IRQ_ENABLE_ALL);
    read_register(ADDR_IRQ_ENABLE, IRQ_ENABLE_ALL);
    @(negedge sample);
  endtask

  // Reset sequence
  initial begin
    #3;
    begin_phase("power-up reset");
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_hdmi_n = 1'b0;
    rst_sdi_n = 1'b0;
    #(RESET_LENGTH);
    rst_hdmi_n = 1'b1;
    #0.5;
    rst_sdi_n = 1'b1;
    #0.5;
    rst_cfg_n = 1'b1;
    #0.5;
    rst_core_n = 1'b1;
    #(SETTLE);
    begin_phase("after power-up reset");
    checking = 1'b1;
    access_registers();
    #20;

    begin_phase("cfg reset alone");
    rst_cfg_n = 1'b0;
    #(RESET_LENGTH);
    rst_cfg_n = 1'b1;
    begin_phase("after cfg reset alone");
    access_registers();
    #20;

    begin_phase("core reset");
    rst_core_n = 1'b0;
    #3;
    begin_phase("cfg reset inside core reset");
    rst_cfg_n = 1'b0;
    #(RESET_LENGTH);
    rst_cfg_n = 1'b1;
    #3;
    rst_core_n = 1'b1;
    begin_phase("after cfg reset inside core reset");
    access_registers();
    #20;

    if (errors == 0) begin
      $display("xreset: PASS, %0d samples of every output at %0.3f ns steps, no unknown", samples, SAMPLE_STEP);
    end else begin
      $display("xreset: FAIL, %0d errors in %0d samples", errors, samples);
    end
    $finish;
  end

  initial begin
    #1000;
    $display("xreset: FAIL, timeout in %s with %0d errors in %0d samples", phase, errors, samples);
    $finish;
  end

endmodule
