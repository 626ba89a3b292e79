// Scan shift through every chain of the placed netlist
module scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 20;
  localparam int MARGIN = 64;
  localparam int MAX_CYCLES = 1024;
  localparam realtime TEST_PERIOD = 5.0;

  logic              clk_test = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int                chain_length [CHAINS];
  bit                chain_invert [CHAINS];
  bit   [30:0]       lfsr [CHAINS];
  bit                sent [CHAINS][MAX_CYCLES];
  logic              seen [CHAINS][MAX_CYCLES];

  always #(TEST_PERIOD / 2) clk_test = !clk_test;

  // One test clock on every clock port. In scan_mode the reset synchronizers pass the
  // reset ports straight through, so the ports are held high.
  loess_h2s dut (
    .clk_core(clk_test),
    .rst_core_n(1'b1),
    .rst_cfg_n(1'b1),
    .clk_hdmi(clk_test),
    .rst_hdmi_n(1'b1),
    .clk_sdi(clk_test),
    .rst_sdi_n(1'b1),
    .clk_pass(clk_test),
    .hdmi_pixel('0),
    .hdmi_de(1'b0),
    .hdmi_hsync(1'b0),
    .hdmi_vsync(1'b0),
    .hdmi_pkt_data('0),
    .hdmi_pkt_valid(1'b0),
    .hdmi_pkt_first(1'b0),
    .sdi0_data(),
    .sdi1_data(),
    .sdi2_data(),
    .sdi3_data(),
    .cfg_clk(),
    .cfg_awvalid(1'b0),
    .cfg_awready(),
    .cfg_awaddr('0),
    .cfg_awprot('0),
    .cfg_wvalid(1'b0),
    .cfg_wready(),
    .cfg_wdata('0),
    .cfg_wstrb('0),
    .cfg_bvalid(),
    .cfg_bready(1'b0),
    .cfg_bresp(),
    .cfg_arvalid(1'b0),
    .cfg_arready(),
    .cfg_araddr('0),
    .cfg_arprot('0),
    .cfg_rvalid(),
    .cfg_rready(1'b0),
    .cfg_rdata(),
    .cfg_rresp(),
    .cfg_irq(),
    .pass_in('0),
    .pass_out(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chain table: one line per chain with its flop count and whether it inverts
  initial begin
    string path;
    int file;
    int chain;
    int cycles;
    int failed;
    int longest;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan: FAIL, no +chains= table");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan: FAIL, cannot open %s", path);
      $finish;
    end
    longest = 0;
    for (int n = 0; n < CHAINS; n++) begin
      if ($fscanf(file, "%d %d %d", chain, chain_length[n], chain_invert[n]) != 3 || chain != n) begin
        $display("scan: FAIL, chain table %s is short at chain %0d", path, n);
        $finish;
      end
      longest = chain_length[n] > longest ? chain_length[n] : longest;
      lfsr[n] = 31'h2545_F491 ^ (31'(n) * 31'd7919);
    end
    $fclose(file);
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("scan: FAIL, %0d cycles are over the %0d the testbench holds", cycles, MAX_CYCLES);
      $finish;
    end

    // Shift
    // The pattern changes and scan_out is read at the falling edge, half a cycle from the capture.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_test);
      for (int n = 0; n < CHAINS; n++) begin
        seen[n][cycle] = scan_out[n];
        lfsr[n] = {lfsr[n][29:0], lfsr[n][30] ^ lfsr[n][27]};
        sent[n][cycle] = lfsr[n][0];
        scan_in[n] = lfsr[n][0];
      end
    end

    // Check
    // After cycle c, the last flop of a chain of length L holds the bit sent in cycle c - L.
    failed = 0;
    for (int n = 0; n < CHAINS; n++) begin
      int wrong;
      int first_wrong;
      wrong = 0;
      first_wrong = -1;
      for (int cycle = chain_length[n]; cycle < cycles; cycle++) begin
        if (seen[n][cycle] !== (sent[n][cycle - chain_length[n]] ^ chain_invert[n])) begin
          wrong++;
          if (first_wrong < 0) first_wrong = cycle;
        end
      end
      if (wrong == 0) begin
        $display("scan: chain %0d, %0d flops, %0s, flushed (%0d bits)", n, chain_length[n],
                 chain_invert[n] ? "inverting" : "not inverting", cycles - chain_length[n]);
      end else begin
        failed++;
        $display("scan: chain %0d, %0d flops, %0d of %0d bits wrong from cycle %0d (%s)", n, chain_length[n],
                 wrong, cycles - chain_length[n], first_wrong, actual_delay(n, cycles));
      end
    end

    if (failed == 0) begin
      $display("scan: PASS, %0d chains flushed in %0d cycles", CHAINS, cycles);
    end else begin
      $display("scan: FAIL, %0d of %0d chains did not flush", failed, CHAINS);
    end
    $finish;
  end

  // The input, delay and polarity that scan_out follows instead, for the failure message
  function automatic string actual_delay(input int n, input int cycles);
    string found;
    bit match;
    found = $sformatf("scan_out[%0d] follows no scan_in within %0d cycles", n, cycles - MARGIN);
    for (int source = CHAINS - 1; source >= 0; source--) begin
      for (int delay = cycles - MARGIN; delay >= 1; delay--) begin
        for (int invert = 1; invert >= 0; invert--) begin
          match = 1'b1;
          for (int cycle = delay; cycle < cycles && match; cycle++) begin
            match = seen[n][cycle] === (sent[source][cycle - delay] ^ invert[0]);
          end
          if (match) begin
            found = $sformatf("scan_out[%0d] follows scan_in[%0d] after %0d cycles%0s", n, source, delay,
                              invert ? ", inverted" : "");
          end
        end
      end
    end
    return found;
  endfunction

  initial begin
    #(MAX_CYCLES * TEST_PERIOD + 100);
    $display("scan: FAIL, timeout");
    $finish;
  end

endmodule

// Zero-delay flops would race on the scan path wherever a clock gate or the clock mux makes one
// clock edge arrive a few delta cycles after another, so every scan flop gets a 10 ps
// clock-to-output delay behind the kit model.
module scan_flop (
  output wire QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);
  timeunit 1ns;
  timeprecision 1ps;

  wire model_qn;

  SDFHx1_ASAP7_75t_R u_model (
    .QN(model_qn),
    .D(D),
    .SE(SE),
    .SI(SI),
    .CLK(CLK)
  );

  assign #0.01 QN = model_qn;

endmodule
