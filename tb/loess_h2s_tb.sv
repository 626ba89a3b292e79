// Self-checking top-level testbench of LOESS-H2S, one test per +test=NAME run
module loess_h2s_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import loess_tb_pkg::*;

  // Clock periods (ns); clk_core comes from +period_ns
  real core_period_ns = 0.888889;
  localparam real HDMI_PERIOD_NS = 1.683502;
  localparam real PASS_PERIOD_NS = 1.0;
  real sdi_phase_ns = 0.613;

  // Short raster for simulation, in pixels and lines. Each link line is 120 words with B = 72,
  // a sub-image line is W = 16 line-buffer words and a link frame is 6 lines with 4 active.
  localparam int SHORT_H_TOTAL = 480;
  localparam int SHORT_H_ACTIVE = 192;
  localparam int SHORT_V_TOTAL = 12;
  localparam int SHORT_V_ACTIVE = 8;

  // START_DELAY for the short raster. Times are from the writer's first word of sub-image 1,
  // which comes ten clk_core cycles after the start event when the input FIFO is empty. A link
  // that is not running begins line 1 START_DELAY + 2 cycles after the start event and issues
  // its first active read with SAV word 0, once the port has taken 70 to 72 words of line 1
  // (236 to 242 ns), so t0 = (START_DELAY - 8) x 0.889 ns + 236 to 242 ns.
  // Sub-images 3 and 4 start one input line (120 clk_hdmi cycles, 202 ns) later, so t0 must be
  // at least 202 + 100 ns (the 100 ns write latency allowance). A short frame holds 64 words,
  // far fewer than the 768 slots, so no overwrite binds. Instead the frame-start word of the
  // next frame (2,424 ns in) clears write_count, and the last active read of a frame, at
  // t0 + 3 x 404.0 + 15 x 10.1 = t0 + 1,364 ns, must come before it, so t0 < 1,060 ns. Hence
  // START_DELAY runs from 83 to 928 cycles. We take 560, which puts t0 at 727 to 733 ns, 425 ns
  // above the lower edge and 327 ns below the upper one.
  localparam int SHORT_START_DELAY = 560;

  localparam int LINK_FRAME_WORDS = SHORT_H_TOTAL / 4 * SHORT_V_TOTAL / 2;

  logic clk_core = 0;
  logic clk_hdmi = 0;
  logic clk_sdi = 0;
  logic clk_pass = 0;
  logic rst_core_n = 1;
  logic rst_cfg_n = 1;
  logic rst_hdmi_n = 1;
  logic rst_sdi_n = 1;

  // Clocks
  // Edges fall on rounded absolute times, so that every mean period is exact and clk_sdi stays
  // locked to clk_hdmi / 2 with its own phase and no drift.
  initial begin
    longint k;
    longint now_ps;
    longint next_ps;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.888889;
    k = 0;
    now_ps = 0;
    forever begin
      next_ps = longint'((k + 1) * core_period_ns * 500.0);
      #((next_ps - now_ps) * 1ps);
      now_ps = next_ps;
      clk_core = ~clk_core;
      k++;
    end
  end

  initial begin
    longint k;
    longint now_ps;
    longint next_ps;
    k = 0;
    now_ps = 0;
    forever begin
      next_ps = longint'((k + 1) * HDMI_PERIOD_NS * 500.0);
      #((next_ps - now_ps) * 1ps);
      now_ps = next_ps;
      clk_hdmi = ~clk_hdmi;
      k++;
    end
  end

  initial begin
    longint k;
    longint now_ps;
    longint next_ps;
    k = 0;
    now_ps = 0;
    forever begin
      next_ps = longint'((sdi_phase_ns + k * HDMI_PERIOD_NS) * 1000.0);
      #((next_ps - now_ps) * 1ps);
      now_ps = next_ps;
      clk_sdi = ~clk_sdi;
      k++;
    end
  end

  initial begin
    longint k;
    longint now_ps;
    longint next_ps;
    k = 0;
    now_ps = 0;
    forever begin
      next_ps = longint'((k + 1) * PASS_PERIOD_NS * 500.0);
      #((next_ps - now_ps) * 1ps);
      now_ps = next_ps;
      clk_pass = ~clk_pass;
      k++;
    end
  end

  // Ports
  logic [79:0] hdmi_pixel;
  logic        hdmi_de;
  logic        hdmi_hsync;
  logic        hdmi_vsync;
  logic [31:0] hdmi_pkt_data;
  logic        hdmi_pkt_valid;
  logic        hdmi_pkt_first;
  logic [39:0] sdi0_data;
  logic [39:0] sdi1_data;
  logic [39:0] sdi2_data;
  logic [39:0] sdi3_data;
  logic        cfg_clk;
  logic        cfg_awvalid;
  logic        cfg_awready;
  logic [11:0] cfg_awaddr;
  logic [2:0]  cfg_awprot;
  logic        cfg_wvalid;
  logic        cfg_wready;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_wstrb;
  logic        cfg_bvalid;
  logic        cfg_bready;
  logic [1:0]  cfg_bresp;
  logic        cfg_arvalid;
  logic        cfg_arready;
  logic [11:0] cfg_araddr;
  logic [2:0]  cfg_arprot;
  logic        cfg_rvalid;
  logic        cfg_rready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_irq;
  logic [287:0] pass_in = '0;
  logic [287:0] pass_out;
  logic        scan_en = 0;
  logic        scan_mode = 0;
  logic [19:0] scan_out;

  loess_h2s dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .clk_hdmi(clk_hdmi),
    .rst_hdmi_n(rst_hdmi_n),
    .clk_sdi(clk_sdi),
    .rst_sdi_n(rst_sdi_n),
    .clk_pass(clk_pass),
    .hdmi_pixel(hdmi_pixel),
    .hdmi_de(hdmi_de),
    .hdmi_hsync(hdmi_hsync),
    .hdmi_vsync(hdmi_vsync),
    .hdmi_pkt_data(hdmi_pkt_data),
    .hdmi_pkt_valid(hdmi_pkt_valid),
    .hdmi_pkt_first(hdmi_pkt_first),
    .sdi0_data(sdi0_data),
    .sdi1_data(sdi1_data),
    .sdi2_data(sdi2_data),
    .sdi3_data(sdi3_data),
    .cfg_clk(cfg_clk),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(cfg_awaddr),
    .cfg_awprot(cfg_awprot),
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
    .cfg_arprot(cfg_arprot),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .cfg_irq(cfg_irq),
    .pass_in(pass_in),
    .pass_out(pass_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(20'h0),
    .scan_out(scan_out)
  );

  hdmi_source u_source (
    .clk(clk_hdmi),
    .pixel(hdmi_pixel),
    .de(hdmi_de),
    .hsync(hdmi_hsync),
    .vsync(hdmi_vsync),
    .packet_data(hdmi_pkt_data),
    .packet_valid(hdmi_pkt_valid),
    .packet_first(hdmi_pkt_first)
  );

  axi_lite_master u_axi (
    .clk(cfg_clk),
    .awvalid(cfg_awvalid),
    .awready(cfg_awready),
    .awaddr(cfg_awaddr),
    .awprot(cfg_awprot),
    .wvalid(cfg_wvalid),
    .wready(cfg_wready),
    .wdata(cfg_wdata),
    .wstrb(cfg_wstrb),
    .bvalid(cfg_bvalid),
    .bready(cfg_bready),
    .bresp(cfg_bresp),
    .arvalid(cfg_arvalid),
    .arready(cfg_arready),
    .araddr(cfg_araddr),
    .arprot(cfg_arprot),
    .rvalid(cfg_rvalid),
    .rready(cfg_rready),
    .rdata(cfg_rdata),
    .rresp(cfg_rresp)
  );

  sdi_link_monitor #(.LINK(0)) u_link0 (.clk(clk_sdi), .data(sdi0_data));
  sdi_link_monitor #(.LINK(1)) u_link1 (.clk(clk_sdi), .data(sdi1_data));
  sdi_link_monitor #(.LINK(2)) u_link2 (.clk(clk_sdi), .data(sdi2_data));
  sdi_link_monitor #(.LINK(3)) u_link3 (.clk(clk_sdi), .data(sdi3_data));

  `define ALL_LINKS(statement) begin u_link0.statement; u_link1.statement; u_link2.statement; u_link3.statement; end

  // Bookkeeping
  string test_name;
  bit test_chosen = 0;
  int seed = 1;
  int errors = 0;
  string first_failure = "";
  real watchdog_us = 100.0;

  task automatic fail(string message);
    errors++;
    if (errors == 1)
      first_failure = message;
    if (errors <= 20)
      $display("ERROR %0t: %s", $realtime, message);
  endtask

  task automatic expect_equal(string what, longint value, longint expected);
    if (value != expected)
      fail($sformatf("%s is %0d (%0h), expected %0d (%0h)", what, value, value, expected, expected));
  endtask

  task automatic expect_range(string what, longint value, longint low, longint high);
    if (value < low || value > high)
      fail($sformatf("%s is %0d, expected %0d to %0d", what, value, low, high));
  endtask

  task automatic wait_ns(real ns);
    #(ns * 1ns);
  endtask

  // Beats presented at the HDMI port, counted on the edge that samples them
  longint presented = 0;
  always @(posedge clk_hdmi)
    if (hdmi_de || hdmi_pkt_valid)
      presented++;

  // The AXI port takes nothing while cfg is in reset, and clk_cfg stops within two clk_core edges
  realtime cfg_reset_since = 0;
  int quiet_checks = 0;
  always @(negedge rst_cfg_n)
    cfg_reset_since = $realtime;

  always @(posedge clk_core or negedge clk_core)
    if (!rst_cfg_n && $realtime > 0) begin
      quiet_checks++;
      if (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid)
        fail("AXI ready or valid output high while rst_cfg_n is asserted");
    end

  always @(posedge cfg_clk)
    if (!rst_cfg_n && !scan_mode && $realtime - cfg_reset_since > 2.5 * core_period_ns
        && $realtime > 0)
      fail("cfg_clk still running while rst_cfg_n is asserted");

  // AXI handshakes: a write response never runs ahead of the addresses or the data beats taken,
  // nor read data ahead of the read addresses
  int aw_taken = 0;
  int w_taken = 0;
  int b_taken = 0;
  int ar_taken = 0;
  int r_taken = 0;

  always @(posedge cfg_clk or negedge rst_cfg_n)
    if (!rst_cfg_n) begin
      aw_taken = 0;
      w_taken = 0;
      b_taken = 0;
      ar_taken = 0;
      r_taken = 0;
    end else begin
      if (cfg_awvalid && cfg_awready)
        aw_taken++;
      if (cfg_wvalid && cfg_wready)
        w_taken++;
      if (cfg_bvalid && cfg_bready)
        b_taken++;
      if (cfg_arvalid && cfg_arready)
        ar_taken++;
      if (cfg_rvalid && cfg_rready)
        r_taken++;
      if (b_taken > aw_taken || b_taken > w_taken)
        fail($sformatf("write response %0d with %0d addresses and %0d data beats taken", b_taken,
                       aw_taken, w_taken));
      if (r_taken > ar_taken)
        fail($sformatf("read data %0d with %0d read addresses taken", r_taken, ar_taken));
    end

  logic [11:0] register_list[$] = '{REG_ID, REG_CONTROL, REG_STATUS, REG_IRQ_STATUS,
    REG_IRQ_ENABLE, REG_H_TOTAL, REG_H_ACTIVE, REG_V_TOTAL, REG_V_ACTIVE, REG_START_DELAY,
    REG_PAYLOAD_ID, REG_DROP_COUNT, REG_RASTER_LINE, REG_RASTER_FRAME,
    REG_WINDOW_MISS_COUNT, REG_WINDOW_MISS_COUNT + 12'h4, REG_WINDOW_MISS_COUNT + 12'h8,
    REG_WINDOW_MISS_COUNT + 12'hC, REG_UNDERFLOW_COUNT, REG_UNDERFLOW_COUNT + 12'h4,
    REG_UNDERFLOW_COUNT + 12'h8, REG_UNDERFLOW_COUNT + 12'hC, REG_ANC_DROP_COUNT,
    REG_ANC_DROP_COUNT + 12'h4, REG_ANC_DROP_COUNT + 12'h8, REG_ANC_DROP_COUNT + 12'hC};

  logic [11:0] read_only_list[$] = '{REG_ID, REG_STATUS, REG_DROP_COUNT, REG_RASTER_LINE,
    REG_RASTER_FRAME, REG_WINDOW_MISS_COUNT, REG_WINDOW_MISS_COUNT + 12'h4,
    REG_WINDOW_MISS_COUNT + 12'h8, REG_WINDOW_MISS_COUNT + 12'hC, REG_UNDERFLOW_COUNT,
    REG_UNDERFLOW_COUNT + 12'h4, REG_UNDERFLOW_COUNT + 12'h8, REG_UNDERFLOW_COUNT + 12'hC,
    REG_ANC_DROP_COUNT, REG_ANC_DROP_COUNT + 12'h4, REG_ANC_DROP_COUNT + 12'h8,
    REG_ANC_DROP_COUNT + 12'hC};

  // Registers, and tables of the mapped and read-only word addresses so that call sites stay
  // small
  bit mapped_word[1024];
  bit read_only_word[1024];

  initial begin
    foreach (mapped_word[i]) begin
      mapped_word[i] = 0;
      read_only_word[i] = 0;
    end
    foreach (register_list[i])
      mapped_word[register_list[i][11:2]] = 1;
    foreach (read_only_list[i])
      read_only_word[read_only_list[i][11:2]] = 1;
  end

  function automatic bit mapped(logic [11:0] address);
    return mapped_word[address[11:2]] && address[1:0] == 0;
  endfunction

  // Only the RW registers and IRQ_STATUS take a write, and every other address answers SLVERR
  function automatic bit writable(logic [11:0] address);
    return mapped(address) && !read_only_word[address[11:2]];
  endfunction

  function automatic logic [1:0] write_response_of(logic [11:0] address);
    return writable(address) ? AXI_OKAY : AXI_SLVERR;
  endfunction

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    u_axi.write(address, data, strobe, response);
    expect_equal($sformatf("write response at %03h", address), response,
                 write_response_of(address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    u_axi.read(address, data, response);
    expect_equal($sformatf("read response at %03h", address), response,
                 mapped(address) ? AXI_OKAY : AXI_SLVERR);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, data,
                     expected, mask));
  endtask

  function automatic logic [31:0] reset_value(logic [11:0] address);
    if (address == REG_ID)
      return BLOCK_ID;
    if (address >= REG_H_TOTAL && address <= REG_PAYLOAD_ID)
      return reset_values[address[4:2]];
    return 0;
  endfunction

  logic [31:0] reset_values[8] = '{32'(H_TOTAL_RESET), 32'(H_ACTIVE_RESET), 32'(V_TOTAL_RESET),
    32'(V_ACTIVE_RESET), 32'(START_DELAY_RESET), PAYLOAD_ID_RESET, 0, 0};

  // With links_counting set, IRQ_STATUS and UNDERFLOW_COUNT are left to the caller
  task automatic expect_reset_values(input logic [11:0] skip = 12'hFFF,
                                     input bit links_counting = 0);
    foreach (register_list[i])
      if (register_list[i] != skip && !(links_counting && (register_list[i] == REG_IRQ_STATUS
          || register_list[i][11:4] == REG_UNDERFLOW_COUNT[11:4])))
        reg_expect(register_list[i], reset_value(register_list[i]));
  endtask

  // Resets. The synchronizers clear on a falling edge of their port, and a port that falls at
  // time 0 may show no edge, so the first reset waits for the clocks to run.
  task automatic reset_all(real hold_ns = 20.0);
    if ($realtime < 1.0)
      wait_ns(1.0);
    rst_core_n = 0;
    rst_cfg_n = 0;
    rst_hdmi_n = 0;
    rst_sdi_n = 0;
    wait_ns(hold_ns);
    rst_core_n = 1;
    rst_cfg_n = 1;
    rst_hdmi_n = 1;
    rst_sdi_n = 1;
    wait_ns(20.0);
  endtask

  // A link that has sent words counts underflow once it is disabled. With every link disabled
  // and its FIFO drained, an SDI reset clears the counts and nothing counts after it.
  task automatic clear_underflow();
    wait_ns(200.0);
    rst_sdi_n = 0;
    wait_ns(11.0);
    rst_sdi_n = 1;
    wait_ns(50.0);
  endtask

  task automatic program_raster(int h_total, int h_active, int v_total, int v_active,
                                int start_delay);
    reg_write(REG_H_TOTAL, h_total);
    reg_write(REG_H_ACTIVE, h_active);
    reg_write(REG_V_TOTAL, v_total);
    reg_write(REG_V_ACTIVE, v_active);
    reg_write(REG_START_DELAY, start_delay);
    u_source.h_total = h_total / 4;
    u_source.h_active = h_active / 4;
    u_source.v_total = v_total;
    u_source.v_active = v_active;
    `ALL_LINKS(words_per_line = h_total / 4)
    `ALL_LINKS(active_words = h_active / 4)
    `ALL_LINKS(lines_per_frame = v_total / 2)
    `ALL_LINKS(active_lines = v_active / 2)
  endtask

  // Reset, short raster and one CONTROL write
  task automatic start_links(logic [3:0] enable, int h_total = SHORT_H_TOTAL);
    reset_all();
    program_raster(h_total, SHORT_H_ACTIVE, SHORT_V_TOTAL, SHORT_V_ACTIVE, SHORT_START_DELAY);
    `ALL_LINKS(checking = 1)
    reg_write(REG_CONTROL, {28'h0, enable});
  endtask

  // Link results by index
  function automatic int link_errors();
    return u_link0.errors + u_link1.errors + u_link2.errors + u_link3.errors;
  endfunction

  function automatic int link_restarts(int link);
    case (link)
      0: return u_link0.restarts;
      1: return u_link1.restarts;
      2: return u_link2.restarts;
      default: return u_link3.restarts;
    endcase
  endfunction

  function automatic int link_stops(int link);
    case (link)
      0: return u_link0.stops;
      1: return u_link1.stops;
      2: return u_link2.stops;
      default: return u_link3.stops;
    endcase
  endfunction

  function automatic int link_resumes(int link);
    case (link)
      0: return u_link0.resumes;
      1: return u_link1.resumes;
      2: return u_link2.resumes;
      default: return u_link3.resumes;
    endcase
  endfunction

  function automatic int link_video_lines(int link);
    case (link)
      0: return u_link0.video_lines;
      1: return u_link1.video_lines;
      2: return u_link2.video_lines;
      default: return u_link3.video_lines;
    endcase
  endfunction

  function automatic int link_filler_lines(int link);
    case (link)
      0: return u_link0.filler_lines;
      1: return u_link1.filler_lines;
      2: return u_link2.filler_lines;
      default: return u_link3.filler_lines;
    endcase
  endfunction

  function automatic int link_black_lines(int link);
    case (link)
      0: return u_link0.black_lines;
      1: return u_link1.black_lines;
      2: return u_link2.black_lines;
      default: return u_link3.black_lines;
    endcase
  endfunction

  function automatic int link_eav_count(int link);
    case (link)
      0: return u_link0.eav_cycles.size();
      1: return u_link1.eav_cycles.size();
      2: return u_link2.eav_cycles.size();
      default: return u_link3.eav_cycles.size();
    endcase
  endfunction

  function automatic longint link_eav_cycle(int link, int index);
    case (link)
      0: return u_link0.eav_cycles[index];
      1: return u_link1.eav_cycles[index];
      2: return u_link2.eav_cycles[index];
      default: return u_link3.eav_cycles[index];
    endcase
  endfunction

  // First frame of the test pattern that a link began after a cycle, or -1
  function automatic int link_frame_after(int link, longint from_cycle);
    int frames[$];
    longint cycles[$];
    case (link)
      0: begin frames = u_link0.frame_ids; cycles = u_link0.frame_cycles; end
      1: begin frames = u_link1.frame_ids; cycles = u_link1.frame_cycles; end
      2: begin frames = u_link2.frame_ids; cycles = u_link2.frame_cycles; end
      default: begin frames = u_link3.frame_ids; cycles = u_link3.frame_cycles; end
    endcase
    foreach (cycles[i])
      if (cycles[i] > from_cycle)
        return frames[i];
    return -1;
  endfunction

  // Every EAV of each enabled link since from_cycle lies within one clk_sdi cycle of one on
  // every other enabled link
  task automatic check_alignment(longint from_cycle, logic [3:0] links = 4'hF);
    int matched = 0;
    for (int a = 0; a < 4; a++) begin
      if (!links[a])
        continue;
      for (int i = 0; i < link_eav_count(a); i++) begin
        longint when = link_eav_cycle(a, i);
        if (when < from_cycle || when > u_link0.cycle - 4)
          continue;
        for (int b = 0; b < 4; b++) begin
          bit found = 0;
          longint nearest = 0;
          if (!links[b] || b == a)
            continue;
          for (int j = 0; j < link_eav_count(b); j++) begin
            longint other = link_eav_cycle(b, j);
            if (other >= when - 1 && other <= when + 1)
              found = 1;
            if (j == 0 || (other > when ? other - when : when - other)
                          < (nearest > when ? nearest - when : when - nearest))
              nearest = other;
          end
          if (!found) begin
            fail($sformatf("EAV of sdi%0d at cycle %0d has no EAV of sdi%0d within one cycle (nearest %0d)",
                           a, when, b, nearest));
            return;
          end
          matched++;
        end
      end
    end
    if (matched == 0)
      fail("no EAV to compare for alignment");
  endtask

  task automatic wait_restart(int counted[4], logic [3:0] links, real timeout_ns);
    realtime limit = $realtime + timeout_ns * 1ns;
    for (int link = 0; link < 4; link++)
      while (links[link] && link_restarts(link) <= counted[link]) begin
        if ($realtime > limit) begin
          fail($sformatf("sdi%0d did not start line 1 again", link));
          return;
        end
        @(posedge clk_sdi);
      end
  endtask

  task automatic wait_video_lines(int link, int count, real timeout_ns);
    realtime limit = $realtime + timeout_ns * 1ns;
    while (link_video_lines(link) < count) begin
      if ($realtime > limit) begin
        fail($sformatf("sdi%0d sent %0d video lines, expected %0d", link, link_video_lines(link),
                       count));
        return;
      end
      @(posedge clk_sdi);
    end
  endtask

  // Expected link streams from the reference model
  logic [39:0] expected_link0[0:3 * LINK_FRAME_WORDS - 1];
  logic [39:0] expected_link1[0:3 * LINK_FRAME_WORDS - 1];
  logic [39:0] expected_link2[0:3 * LINK_FRAME_WORDS - 1];
  logic [39:0] expected_link3[0:3 * LINK_FRAME_WORDS - 1];

  task automatic compare_with_model(string directory, int words);
    logic [39:0] captured;
    logic [39:0] expected;
    $readmemh({directory, "/link0.hex"}, expected_link0);
    $readmemh({directory, "/link1.hex"}, expected_link1);
    $readmemh({directory, "/link2.hex"}, expected_link2);
    $readmemh({directory, "/link3.hex"}, expected_link3);
    for (int link = 0; link < 4; link++) begin
      int mismatches = 0;
      int size;
      case (link)
        0: size = u_link0.capture.size();
        1: size = u_link1.capture.size();
        2: size = u_link2.capture.size();
        default: size = u_link3.capture.size();
      endcase
      if (size < words) begin
        fail($sformatf("sdi%0d captured %0d words, expected %0d", link, size, words));
        continue;
      end
      for (int i = 0; i < words; i++) begin
        case (link)
          0: captured = u_link0.capture[i];
          1: captured = u_link1.capture[i];
          2: captured = u_link2.capture[i];
          default: captured = u_link3.capture[i];
        endcase
        case (link)
          0: expected = expected_link0[i];
          1: expected = expected_link1[i];
          2: expected = expected_link2[i];
          default: expected = expected_link3[i];
        endcase
        if (captured !== expected) begin
          mismatches++;
          if (mismatches <= 3)
            fail($sformatf("sdi%0d word %0d (line %0d word %0d) is %010h, model %010h", link, i,
                           i / (SHORT_H_TOTAL / 4) + 1, i % (SHORT_H_TOTAL / 4), captured,
                           expected));
        end
      end
      $display("sdi%0d: %0d words compared with the model, %0d differ", link, words, mismatches);
    end
  endtask

  // Counters over AXI
  task automatic read_counter(logic [11:0] address, output longint value);
    logic [31:0] data;
    reg_read(address, data);
    value = data;
  endtask

  // Tests

  // Sustained input: two frames of steady video for the activity window, then two bursts of
  // continuous DE from an empty FIFO. Each burst fills the FIFO and then runs at the read rate,
  // so the difference of the beats taken in the two bursts over the difference of their lengths
  // is the core's rate, free of fill and drain effects and of the snapshot's age. The two bursts
  // drop more than 512 beats together, so DROP_COUNT runs past bit 9.
  task automatic test_workload();
    longint drops_start;
    longint drops_first;
    longint drops_second;
    longint taken_first;
    longint taken_second;
    real rate;
    int short_burst = 2800;
    int long_burst = 12800;
    watchdog_us = 60;
    start_links(4'hF);
    u_source.frames(1);
    $display("FIGURE activity_start_ns %0.1f", $realtime);
    u_source.frames(1);
    $display("FIGURE activity_end_ns %0.1f", $realtime);
    for (int link = 0; link < 4; link++)
      if (link_video_lines(link) < 4)
        fail($sformatf("sdi%0d sent %0d video lines in the steady frames", link,
                       link_video_lines(link)));

    `ALL_LINKS(allow_black = 1)
    `ALL_LINKS(allow_repeat = 1)
    read_counter(REG_DROP_COUNT, drops_start);
    u_source.burst(short_burst);
    u_source.idle(300);
    read_counter(REG_DROP_COUNT, drops_first);
    u_source.burst(long_burst);
    u_source.idle(300);
    read_counter(REG_DROP_COUNT, drops_second);
    taken_first = short_burst - (drops_first - drops_start);
    taken_second = long_burst - (drops_second - drops_first);
    $display("bursts of %0d and %0d beats: %0d and %0d dropped", short_burst, long_burst,
             drops_first - drops_start, drops_second - drops_first);
    if (drops_first == drops_start)
      fail("the short burst never filled the input FIFO");
    if (drops_second - drops_start < 512)
      fail($sformatf("the bursts dropped %0d beats, too few to pass bit 9 of DROP_COUNT",
                     drops_second - drops_start));
    rate = real'(taken_second - taken_first) * 4.0 / (real'(long_burst - short_burst)
           * HDMI_PERIOD_NS);
    $display("FIGURE gpixels_per_s %0.4f", rate);
    if (rate < 2.2275 || rate > 2.2725)
      fail($sformatf("throughput %0.4f Gpixel/s is more than 1%% from 2.25", rate));

    // Links realign on the next frames and carry video again
    begin
      int video[4];
      for (int link = 0; link < 4; link++)
        video[link] = link_video_lines(link);
      u_source.start(1, 4);
      for (int link = 0; link < 4; link++)
        wait_video_lines(link, video[link] + 4, 6000);
    end
    for (int n = 0; n < 4; n++)
      reg_expect(REG_UNDERFLOW_COUNT + 12'(4 * n), 0);
  endtask

  // Three frames, four links enabled by one write, compared word by word with the model
  task automatic test_align();
    logic [31:0] status;
    watchdog_us = 40;
    `ALL_LINKS(capture_limit = 3 * LINK_FRAME_WORDS)
    start_links(4'hF);
    u_source.start(1, 5);
    while (u_link0.capture.size() < 3 * LINK_FRAME_WORDS
           || u_link1.capture.size() < 3 * LINK_FRAME_WORDS
           || u_link2.capture.size() < 3 * LINK_FRAME_WORDS
           || u_link3.capture.size() < 3 * LINK_FRAME_WORDS)
      @(posedge clk_sdi);
    compare_with_model("tb/expected/align", 3 * LINK_FRAME_WORDS);
    check_alignment(0);
    for (int link = 0; link < 4; link++) begin
      expect_equal($sformatf("sdi%0d black lines", link), link_black_lines(link), 0);
      expect_range($sformatf("sdi%0d video lines", link), link_video_lines(link), 12, 16);
    end
    for (int n = 0; n < 4; n++) begin
      reg_expect(REG_WINDOW_MISS_COUNT + 12'(4 * n), 0);
      reg_expect(REG_UNDERFLOW_COUNT + 12'(4 * n), 0);
    end
    reg_expect(REG_DROP_COUNT, 0);
    reg_read(REG_STATUS, status);
    expect_equal("STATUS.raster_error", status[STATUS_RASTER_ERROR], 0);
    expect_equal("STATUS.frame_measured", status[STATUS_FRAME_MEASURED], 1);
    expect_equal("STATUS.link_running", status[STATUS_RUNNING_LSB +: 4], 4'hF);
    expect_equal("STATUS.link_black", status[STATUS_BLACK_LSB +: 4], 0);
    reg_expect(REG_IRQ_STATUS, 0);
    reg_expect(REG_RASTER_LINE, {16'(SHORT_H_ACTIVE / 4), 16'(SHORT_H_TOTAL / 4)});
    reg_expect(REG_RASTER_FRAME, {16'(SHORT_V_ACTIVE), 16'(SHORT_V_TOTAL)});
    test_large_frames();
    test_join_after_packets();
  endtask

  // Frames of 2,048 words per sub-image, so the writers' counts reach 2,048 while the readers are
  // still below it. Input lines of 3328 pixels with 3072 active take 1,400.7 ns (W = 256, B = 64)
  // and a frame of 20 lines with 16 active takes 28.01 us. The writer of links 3 and 4 runs one
  // input line behind that of links 1 and 2, and a reader finishes a line 2.58 us after it
  // begins. START_DELAY 2290 puts the first active read at t0 = 2.25 us, 0.85 us behind the
  // later writer, and the last read of the frame 3.6 us ahead of the next frame-start word, so
  // the frame runs without a miss. Then sdi3 runs alone at START_DELAY 8309 (t0 = 7.60 us, 6.2
  // us behind its writer), which keeps it at most about 700 words behind. At the next frame-start
  // word of its sub-image it is reading word 2,010 or so, a miss found only in the high halves
  // of the distance.
  localparam int LARGE_H_TOTAL = 3328;
  localparam int LARGE_H_ACTIVE = 3072;
  localparam int LARGE_V_TOTAL = 20;
  localparam int LARGE_V_ACTIVE = 16;
  localparam int LARGE_START_DELAY = 2290;
  localparam int LATE_START_DELAY = 8309;

  task automatic test_large_frames();
    int video[4];
    int restarts_before[4];
    int black_before;
    longint started_cycle;
    logic [31:0] status;
    watchdog_us = 90;
    `ALL_LINKS(checking = 0)
    u_source.stop = 1;
    wait (u_source.command == 0);
    u_source.stop = 0;
    reg_write(REG_CONTROL, 0);
    program_raster(LARGE_H_TOTAL, LARGE_H_ACTIVE, LARGE_V_TOTAL, LARGE_V_ACTIVE,
                   LARGE_START_DELAY);
    `ALL_LINKS(checking = 1)
    for (int link = 0; link < 4; link++) begin
      video[link] = link_video_lines(link);
      restarts_before[link] = link_restarts(link);
    end
    reg_write(REG_CONTROL, 32'h0000_000F);
    u_source.start(1, 3);
    wait_restart(restarts_before, 4'hF, 6000);
    started_cycle = u_link0.restart_cycles[$] - 2;
    for (int link = 0; link < 4; link++)
      wait_video_lines(link, video[link] + LARGE_V_ACTIVE / 2, 32000);
    check_alignment(started_cycle);

    // sdi3 alone, late, on the next frame
    u_link0.checking = 0;
    u_link1.checking = 0;
    u_link2.checking = 0;
    u_link3.arm_cut(CUT_STOP);
    reg_write(REG_CONTROL, 0);
    reg_write(REG_START_DELAY, LATE_START_DELAY);
    reg_write(REG_CONTROL, 32'h0000_0008);
    for (int n = 0; n < 4; n++)
      reg_expect(REG_WINDOW_MISS_COUNT + 12'(4 * n), 0);
    u_link3.allow_black = 1;
    restarts_before[3] = link_restarts(3);
    video[3] = link_video_lines(3);
    black_before = u_link3.black_lines;
    wait_restart(restarts_before, 4'b1000, 12000);
    while (u_link3.black_lines == black_before && u_link3.errors == 0
           && u_link3.cycle < u_link3.restart_cycles[$] + 9000)
      @(posedge clk_sdi);
    $display("sdi3 alone: %0d video lines before the miss", link_video_lines(3) - video[3]);
    expect_range("video lines of sdi3 alone before its miss", link_video_lines(3) - video[3],
                 6, 8);
    for (int n = 0; n < 4; n++)
      reg_expect(REG_WINDOW_MISS_COUNT + 12'(4 * n), n == 3 ? 1 : 0);
    reg_read(REG_STATUS, status);
    expect_equal("STATUS.link_black with sdi3 alone after its miss",
                 status[STATUS_BLACK_LSB +: 4], 4'h8);
    u_source.stop = 1;
  endtask

  // Links started on different frames, one of which brings a burst of packet words just ahead
  // of its first active beat. Lines of 924 input pixels with 192 active and 12 lines a frame
  // give B = 183 and 4.67 us frames, and START_DELAY 817 puts the first active read 1.34 us
  // after the writer of links 1 and 2. Links 0 and 1 start on the first frame and links 2 and
  // 3, enabled while they run, on the next one. Eighteen packets arrive in the 146 clk_hdmi
  // cycles before the first active beat of one of the two frames. The input frames keep their
  // timing, so the packet words must not move the start of either pair.
  localparam int JOIN_H_TOTAL = 924;
  localparam int JOIN_H_ACTIVE = 192;
  localparam int JOIN_V_TOTAL = 12;
  localparam int JOIN_V_ACTIVE = 8;
  localparam int JOIN_START_DELAY = 817;
  localparam int JOIN_BURST_CYCLES = 146;

  task automatic test_join_after_packets();
    int index = 0;
    watchdog_us = $realtime / 1us + 60.0;
    `ALL_LINKS(checking = 0)
    u_source.stop = 1;
    wait (u_source.command == 0);
    u_source.stop = 0;
    reg_write(REG_CONTROL, 0);
    program_raster(JOIN_H_TOTAL, JOIN_H_ACTIVE, JOIN_V_TOTAL, JOIN_V_ACTIVE, JOIN_START_DELAY);
    u_source.packets_in_blanking = 1;
    wait_ns(300.0);
    `ALL_LINKS(allow_black = 0)
    `ALL_LINKS(checking = 1)

    for (int burst_frame = 0; burst_frame < 2; burst_frame++) begin
      int first_frame = u_source.next_frame;
      int restarts_before[4];
      longint joined_cycle;
      for (int link = 0; link < 4; link++)
        restarts_before[link] = link_restarts(link);
      reg_write(REG_CONTROL, 32'h0000_0003);
      fork
        u_source.frames(3);
        begin
          wait (u_source.current_frame == first_frame + burst_frame
                && u_source.current_line == u_source.first_active_line
                && u_source.current_cycle == u_source.h_total - u_source.h_active
                   - JOIN_BURST_CYCLES);
          repeat (JOIN_BURST_CYCLES / 8)
            send_packet(8'h81 + 8'(index % 15), index++);
        end
        begin
          wait_restart(restarts_before, 4'b0011, 8000);
          reg_write(REG_CONTROL, 32'h0000_000F);
          wait_restart(restarts_before, 4'b1100, 8000);
          joined_cycle = u_link2.restart_cycles[$] - 2;
          wait_video_lines(2, link_video_lines(2) + 3, 4000);
          $display("packet burst before frame %0d: sdi0 and sdi2 begin line 1 at cycles %0d and %0d",
                   first_frame + burst_frame, u_link0.restart_cycles[$], u_link2.restart_cycles[$]);
          check_alignment(joined_cycle);
          for (int link = 0; link < 2; link++)
            expect_equal($sformatf("restarts of running sdi%0d", link), link_restarts(link),
                         restarts_before[link] + 1);
        end
      join
      `ALL_LINKS(arm_cut(CUT_STOP))
      reg_write(REG_CONTROL, 0);
      wait_ns(300.0);
    end
    u_source.packets_in_blanking = 0;
  endtask

  // cfg_clk is clk_core in scan mode, in and out of the cfg reset
  task automatic expect_cfg_clock_is_core(int cycles);
    repeat (cycles) begin
      @(posedge clk_core);
      wait_ns(core_period_ns / 4.0);
      if (cfg_clk !== 1'b1)
        fail("cfg_clk low in the high phase of clk_core in scan mode");
      @(negedge clk_core);
      wait_ns(core_period_ns / 4.0);
      if (cfg_clk !== 1'b0)
        fail("cfg_clk high in the low phase of clk_core in scan mode");
    end
  endtask

  // Scan mode with scan_en low: clk_cfg runs on clk_core and every reset port acts directly,
  // so the registers clear inside the reset and take transfers as soon as it ends. We leave
  // it through a full reset.
  task automatic test_scan_mode();
    logic [31:0] value = $urandom;
    longint drops;
    longint later;
    longint presented_before;
    bit sent = 0;
    @(posedge clk_core);
    wait_ns(0.3);
    rst_core_n = 0;
    rst_cfg_n = 0;
    rst_hdmi_n = 0;
    rst_sdi_n = 0;
    wait_ns(20.0);
    scan_mode = 1;
    wait_ns(5.0);
    expect_cfg_clock_is_core(8);
    rst_cfg_n = 1;
    rst_hdmi_n = 1;
    rst_sdi_n = 1;
    expect_cfg_clock_is_core(8);

    reg_write(REG_PAYLOAD_ID, value);
    reg_expect(REG_PAYLOAD_ID, value);
    reg_expect(REG_CONTROL, 0);

    // Beats that meet the core reset are dropped and counted
    presented_before = presented;
    u_source.burst(12);
    wait_ns(60.0);
    read_counter(REG_DROP_COUNT, drops);
    expect_equal("DROP_COUNT of beats sent in scan mode with the core in reset", drops,
                 presented - presented_before);
    if (presented == presented_before)
      fail("no beat presented in scan mode");

    // With the core out of reset the input FIFO drains at once, so a burst drops nothing, and
    // an enabled link sends its first line at once, then counts underflow once disabled
    rst_core_n = 1;
    u_source.burst(200);
    wait_ns(100.0);
    read_counter(REG_DROP_COUNT, later);
    expect_equal("DROP_COUNT after a burst in scan mode with the core running", later, drops);
    reg_write(REG_CONTROL, 32'h1);
    for (int i = 0; i < 100 && !sent; i++) begin
      @(posedge clk_sdi);
      sent = sdi0_data != IDLE_LINK_WORD;
    end
    if (!sent)
      fail("sdi0 sends nothing after its enable in scan mode");
    reg_write(REG_CONTROL, 0);
    wait_ns(200.0);
    read_counter(REG_UNDERFLOW_COUNT, later);
    if (later == 0)
      fail("sdi0 counts no underflow after it is disabled in scan mode");

    // A cfg reset clears the registers while it lasts
    reg_write(REG_IRQ_ENABLE, WINDOW_MISS_IRQS | UNDERFLOW_IRQS);
    @(posedge clk_core);
    wait_ns(0.3);
    rst_cfg_n = 0;
    expect_cfg_clock_is_core(13);
    rst_cfg_n = 1;
    foreach (register_list[i])
      if (register_list[i] inside {REG_ID, REG_CONTROL, REG_IRQ_ENABLE, REG_H_TOTAL,
                                   REG_H_ACTIVE, REG_V_TOTAL, REG_V_ACTIVE, REG_START_DELAY,
                                   REG_PAYLOAD_ID})
        reg_expect(register_list[i], reset_value(register_list[i]));

    rst_core_n = 0;
    rst_cfg_n = 0;
    rst_hdmi_n = 0;
    rst_sdi_n = 0;
    wait_ns(20.0);
    scan_mode = 0;
    wait_ns(20.0);
    rst_core_n = 1;
    rst_cfg_n = 1;
    rst_hdmi_n = 1;
    rst_sdi_n = 1;
    wait_ns(20.0);
  endtask

  // Register map, AXI ordering, and the cfg and core resets released at 16 phases
  task automatic test_axi_reset();
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [3:0] strobes[2] = '{4'hF, 4'h0};
    watchdog_us = 40;
    reset_all();
    test_scan_mode();
    expect_reset_values();

    // Read and write every register
    foreach (register_list[i]) begin
      logic [11:0] address = register_list[i];
      logic [31:0] value = $urandom;
      logic [31:0] mask;
      reg_write(address, value);
      case (address)
        REG_CONTROL: mask = CONTROL_BITS;
        REG_IRQ_ENABLE: mask = IRQ_BITS;
        REG_H_TOTAL, REG_H_ACTIVE, REG_V_TOTAL, REG_V_ACTIVE, REG_START_DELAY:
          mask = RASTER_BITS;
        REG_PAYLOAD_ID: mask = 32'hFFFF_FFFF;
        default: mask = 0;
      endcase
      if (address != REG_IRQ_STATUS && address != REG_STATUS)
        reg_expect(address, mask != 0 ? value & mask : reset_value(address));
      if (address == REG_CONTROL) begin
        reg_write(REG_CONTROL, 0);
        clear_underflow();
      end
    end

    // Byte strobes
    reg_write(REG_PAYLOAD_ID, 32'h1122_3344);
    reg_write(REG_PAYLOAD_ID, 32'hAABB_CCDD, 4'b0101);
    reg_expect(REG_PAYLOAD_ID, 32'h11BB_33DD);
    reg_write(REG_PAYLOAD_ID, 32'h5566_7788, 4'b1010);
    reg_expect(REG_PAYLOAD_ID, 32'h55BB_77DD);

    // Unmapped addresses and read-only registers
    reg_write(12'h014, 32'hFFFF_FFFF);
    reg_expect(12'h014, 0);
    reg_expect(12'h018, 0);
    reg_expect(12'h080, 0);
    reg_expect(12'hFFC, 0);
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, BLOCK_ID);
    reg_write(REG_DROP_COUNT, 32'h1234);
    reg_expect(REG_DROP_COUNT, 0);

    // Each RO register is written with every strobe and with none, then an RW register and an
    // address outside the map. The links are off and the input is idle here, so no counter or
    // STATUS bit moves, and the whole map must read as before apart from the RW writes.
    begin
      logic [11:0] targets[$] = '{REG_IRQ_ENABLE, REG_H_TOTAL, REG_H_ACTIVE, REG_V_TOTAL,
                                  REG_V_ACTIVE, REG_START_DELAY, REG_PAYLOAD_ID};
      logic [11:0] outside[$] = '{12'h014, 12'h018, 12'h01C, 12'h038, 12'h03C, 12'h04C,
                                  12'h080, 12'hFFC};
      logic [31:0] expected[logic [11:0]];
      foreach (register_list[i]) begin
        reg_read(register_list[i], data);
        expected[register_list[i]] = data;
      end
      foreach (read_only_list[i]) begin
        logic [11:0] address = read_only_list[i];
        logic [11:0] target = targets[i % targets.size()];
        logic [31:0] original;
        logic [31:0] value = $urandom;
        reg_read(address, original);
        foreach (strobes[k]) begin
          reg_write(address, ~original, strobes[k]);
          reg_expect(address, original);
        end
        if (target == REG_IRQ_ENABLE)
          value &= IRQ_BITS;
        else if (target != REG_PAYLOAD_ID)
          value &= RASTER_BITS;
        reg_write(target, value);
        reg_expect(target, value);
        expected[target] = value;
        reg_write(outside[i % outside.size()], ~original);
      end
      foreach (register_list[i])
        reg_expect(register_list[i], expected[register_list[i]]);
    end

    // Requests that meet on an RO register: a read of it or of another register presented with
    // the write, and AW and W in either order with either strobe, leave it unchanged
    foreach (read_only_list[i]) begin
      logic [11:0] address = read_only_list[i];
      logic [31:0] original;
      logic [31:0] payload_id;
      logic [31:0] value = $urandom;
      logic [1:0] response;
      reg_read(address, original);
      reg_read(REG_PAYLOAD_ID, payload_id);
      u_axi.write_and_read(address, ~original, address, write_response, data, read_response);
      expect_equal($sformatf("response of the write at %03h presented with its read", address),
                   write_response, AXI_SLVERR);
      expect_equal($sformatf("read of %03h presented with its write", address), data, original);
      expect_equal($sformatf("response of the read of %03h presented with its write", address),
                   read_response, AXI_OKAY);
      u_axi.write_and_read(address, ~original, REG_PAYLOAD_ID, write_response, data,
                           read_response);
      expect_equal($sformatf("response of the write at %03h presented with a read of PAYLOAD_ID",
                             address), write_response, AXI_SLVERR);
      expect_equal($sformatf("PAYLOAD_ID read with a write at %03h", address), data, payload_id);
      u_axi.write_and_read(REG_PAYLOAD_ID, value, address, write_response, data, read_response);
      expect_equal($sformatf("response of the PAYLOAD_ID write presented with a read of %03h",
                             address), write_response, AXI_OKAY);
      expect_equal($sformatf("read of %03h presented with a PAYLOAD_ID write", address), data,
                   original);
      expect_equal($sformatf("response of the read of %03h presented with a PAYLOAD_ID write",
                             address), read_response, AXI_OKAY);
      reg_expect(REG_PAYLOAD_ID, value);
      for (int kind = 4; kind <= 5; kind++)
        foreach (strobes[k]) begin
          u_axi.write(address, ~original, strobes[k], response, kind);
          expect_equal($sformatf("%s write response at %03h with strobes %h",
                                 kind == 4 ? "W-first" : "AW-first", address, strobes[k]),
                       response, AXI_SLVERR);
          reg_expect(address, original);
        end
    end
    for (int kind = 4; kind <= 5; kind++) begin
      logic [1:0] response;
      u_axi.write(12'h03C, 32'hFFFF_FFFF, 4'hF, response, kind);
      expect_equal($sformatf("%s write response outside the map", kind == 4 ? "W-first" :
                             "AW-first"), response, AXI_SLVERR);
      reg_expect(12'h03C, 0);
    end

    // W before AW, and AW before W
    begin
      logic [1:0] response;
      u_axi.write(REG_START_DELAY, 32'h0000_0ABC, 4'hF, response, 4);
      expect_equal("W-first write response", response, AXI_OKAY);
      reg_expect(REG_START_DELAY, 32'h0ABC);
      u_axi.write(REG_START_DELAY, 32'h0000_0DEF, 4'hF, response, 5);
      expect_equal("AW-first write response", response, AXI_OKAY);
      reg_expect(REG_START_DELAY, 32'h0DEF);
    end

    // Writes in flight: each W beat is offered while the write before it waits for its address
    // or its slow response, every RW register takes its own data, and the write to ID between
    // them answers SLVERR
    for (int lag = 0; lag < 2; lag++) begin
      logic [11:0] addresses[$] = '{REG_H_TOTAL, REG_ID, REG_H_ACTIVE, REG_V_ACTIVE,
                                    REG_PAYLOAD_ID};
      logic [31:0] values[$];
      logic [1:0] responses[$];
      foreach (addresses[i])
        values.push_back(addresses[i] inside {REG_PAYLOAD_ID, REG_ID} ? $urandom :
                         $urandom & 32'hFFFF);
      u_axi.address_lag = lag == 0 ? 3 : 0;
      u_axi.response_lag = lag == 0 ? 5 : 2;
      u_axi.write_queued(addresses, values, responses);
      expect_equal("responses to the writes in flight", responses.size(), addresses.size());
      foreach (responses[i])
        expect_equal($sformatf("response to write %0d in flight", i), responses[i],
                     write_response_of(addresses[i]));
      foreach (addresses[i])
        reg_expect(addresses[i], writable(addresses[i]) ? values[i] : reset_value(addresses[i]));
    end

    // A write and a read of one register presented together: the write comes first
    u_axi.write_and_read(REG_V_TOTAL, 32'h0000_0777, REG_V_TOTAL, write_response, data,
                         read_response);
    expect_equal("response of the write presented with a read", write_response, AXI_OKAY);
    expect_equal("read presented with a write", data, 32'h777);
    expect_equal("response of the read presented with a write", read_response, AXI_OKAY);

    // cfg and core resets released at 16 offsets across a clk_core period, with a write and a
    // read already waiting so that they are taken in the first cfg_clk cycles
    for (int offset = 0; offset < 16; offset++) begin
      logic [31:0] value = $urandom;
      realtime released;
      realtime done;
      reg_write(REG_IRQ_ENABLE, IRQ_BITS);
      reg_write(REG_H_TOTAL, 32'h0000_1234);
      @(posedge clk_core);
      wait_ns(0.3);
      rst_cfg_n = 0;
      if (offset % 2 == 0)
        rst_core_n = 0;
      wait_ns(11.0);
      u_axi.start_now = 1;
      fork
        u_axi.write_and_read(REG_PAYLOAD_ID, value, REG_PAYLOAD_ID, write_response, data,
                             read_response);
        begin
          wait_ns(3.0);
          @(posedge clk_core);
          wait_ns(offset * core_period_ns / 16.0);
          rst_cfg_n = 1;
          rst_core_n = 1;
          released = $realtime;
        end
      join
      done = $realtime;
      u_axi.start_now = 0;
      expect_equal($sformatf("write response after release at offset %0d", offset),
                   write_response, AXI_OKAY);
      expect_equal($sformatf("read after release at offset %0d", offset), data, value);
      expect_equal($sformatf("read response after release at offset %0d", offset), read_response,
                   AXI_OKAY);
      if (done - released > 20 * 2 * core_period_ns * 1ns)
        fail($sformatf("transfer after release at offset %0d took %0t", offset, done - released));
      expect_reset_values(REG_PAYLOAD_ID);
    end

    // rst_cfg_n alone, then inside a core reset, each followed by a read in the first cycle.
    // Links 0 and 2 send vertical-blanking lines from the CONTROL write. The cfg reset alone
    // disables them, so they drain and count underflow. Inside a core reset their FIFOs are
    // cleared first, and after it nothing is sent, so nothing is counted.
    for (int within_core = 0; within_core < 2; within_core++) begin
      reg_write(REG_IRQ_ENABLE, RASTER_IRQ | INPUT_DROP_IRQ);
      reg_write(REG_START_DELAY, 32'h0000_0100);
      reg_write(REG_PAYLOAD_ID, 32'hDEAD_BEEF);
      reg_write(REG_CONTROL, 32'h0000_0005);
      wait_ns(50.0);
      if (within_core)
        rst_core_n = 0;
      wait_ns(5.0);
      rst_cfg_n = 0;
      wait_ns(11.0);
      if (!within_core) begin
        u_axi.start_now = 1;
        fork
          u_axi.read(REG_CONTROL, data, read_response);
          begin
            wait_ns(7.0);
            rst_cfg_n = 1;
          end
        join
        u_axi.start_now = 0;
      end else begin
        wait_ns(7.0);
        rst_cfg_n = 1;
        wait_ns(9.0);
        rst_core_n = 1;
        u_axi.read(REG_CONTROL, data, read_response);
      end
      expect_equal("CONTROL read in the first cycle after the cfg reset", data, 0);
      expect_reset_values(12'hFFF, !within_core);
      if (!within_core) begin
        wait_ns(300.0);
        for (int n = 0; n < 4; n++) begin
          longint count;
          read_counter(REG_UNDERFLOW_COUNT + 12'(4 * n), count);
          if (n % 2 == 1)
            expect_equal($sformatf("UNDERFLOW_COUNT of sdi%0d, never enabled", n), count, 0);
          else if (count == 0)
            fail($sformatf("sdi%0d, disabled by the cfg reset after sending words, counts no underflow",
                           n));
        end
        reg_expect(REG_IRQ_STATUS, link_bits(UNDERFLOW_IRQS, 4'b0101));
        clear_underflow();
      end
    end
    if (quiet_checks == 0)
      fail("the AXI outputs were never sampled during a cfg reset");
  endtask

  // 9000-pixel input lines at the reset raster registers, then a short raster whose frames are
  // first right and then two lines too long. The sync pulses change width from line to line and
  // from frame to frame, and the measurements run from rise to rise.
  task automatic test_raster();
    logic [31:0] status;
    watchdog_us = 40;
    reset_all();
    u_source.sync_widths = '{4, 11, 7, 1};
    u_source.vsync_widths = '{2, 1, 1};
    reg_expect(REG_STATUS, 0);
    u_source.h_total = 9000 / 4;
    u_source.h_active = 7680 / 4;
    u_source.line(0, 0, 1);
    u_source.line(0, 1, 0);
    u_source.idle(100);
    reg_read(REG_STATUS, status);
    expect_equal("STATUS.raster_error with 9000-pixel lines", status[STATUS_RASTER_ERROR], 1);
    reg_expect(REG_RASTER_LINE, {16'd1920, 16'd2250});
    reg_expect(REG_IRQ_STATUS, RASTER_IRQ, RASTER_IRQ);
    expect_equal("cfg_irq with the interrupt disabled", cfg_irq, 0);
    reg_write(REG_IRQ_ENABLE, RASTER_IRQ);
    repeat (3) @(posedge cfg_clk);
    expect_equal("cfg_irq with the raster interrupt enabled", cfg_irq, 1);
    reg_write(REG_IRQ_STATUS, RASTER_IRQ);
    reg_expect(REG_IRQ_STATUS, RASTER_IRQ, RASTER_IRQ);

    // A right raster clears the live flag, and then a frame of 14 lines sets it again
    program_raster(SHORT_H_TOTAL, SHORT_H_ACTIVE, SHORT_V_TOTAL, SHORT_V_ACTIVE,
                   SHORT_START_DELAY);
    u_source.frames(2);
    u_source.line(99, -1, 1);
    u_source.idle(60);
    reg_read(REG_STATUS, status);
    expect_equal("STATUS.raster_error with the programmed raster", status[STATUS_RASTER_ERROR], 0);
    expect_equal("STATUS.frame_measured", status[STATUS_FRAME_MEASURED], 1);
    reg_write(REG_IRQ_STATUS, RASTER_IRQ);
    reg_expect(REG_IRQ_STATUS, 0, RASTER_IRQ);
    repeat (3) @(posedge cfg_clk);
    expect_equal("cfg_irq after the raster bit is cleared", cfg_irq, 0);
    reg_expect(REG_RASTER_LINE, {16'(SHORT_H_ACTIVE / 4), 16'(SHORT_H_TOTAL / 4)});
    reg_expect(REG_RASTER_FRAME, {16'(SHORT_V_ACTIVE), 16'(SHORT_V_TOTAL)});
    u_source.v_total = SHORT_V_TOTAL + 2;
    u_source.frames(2);
    u_source.line(99, -1, 1);
    u_source.idle(60);
    reg_read(REG_STATUS, status);
    expect_equal("STATUS.raster_error with 14-line frames", status[STATUS_RASTER_ERROR], 1);
    reg_expect(REG_RASTER_FRAME, {16'(SHORT_V_ACTIVE), 16'(SHORT_V_TOTAL + 2)});
    expect_equal("cfg_irq with 14-line frames", cfg_irq, 1);
    reg_expect(REG_DROP_COUNT, 0);
    test_nominal_lines();
  endtask

  // Input lines of the nominal 8800 pixels with 7680 active, in frames of 30 lines with 26
  // active, so every sub-image frame holds 13 x 640 = 8,320 words and the write and read counts
  // pass 8,192. At the reset START_DELAY the first active read comes 4.69 us after the writer of
  // links 1 and 2 and 0.99 us after that of links 3 and 4, and the frame's last read 11.1 us
  // before the next frame-start word, so every link sends the frame without a miss.
  localparam int NOMINAL_V_TOTAL = 30;
  localparam int NOMINAL_V_ACTIVE = 26;

  task automatic test_nominal_lines();
    int video[4];
    int restarts_before[4];
    logic [31:0] status;
    watchdog_us = 160;
    program_raster(H_TOTAL_RESET, H_ACTIVE_RESET, NOMINAL_V_TOTAL, NOMINAL_V_ACTIVE,
                   START_DELAY_RESET);
    `ALL_LINKS(checking = 1)
    for (int link = 0; link < 4; link++) begin
      video[link] = link_video_lines(link);
      restarts_before[link] = link_restarts(link);
    end
    reg_write(REG_CONTROL, 32'h0000_000F);
    u_source.start(1, 2);
    wait_restart(restarts_before, 4'hF, 14000);
    for (int link = 0; link < 4; link++)
      wait_video_lines(link, video[link] + NOMINAL_V_ACTIVE / 2, 120000);
    check_alignment(u_link0.restart_cycles[$] - 2);
    for (int n = 0; n < 4; n++)
      reg_expect(REG_WINDOW_MISS_COUNT + 12'(4 * n), 0);
    reg_read(REG_STATUS, status);
    expect_equal("STATUS.link_running with nominal lines", status[STATUS_RUNNING_LSB +: 4], 4'hF);
    reg_expect(REG_RASTER_LINE, {16'(H_ACTIVE_RESET / 4), 16'(H_TOTAL_RESET / 4)});
    reg_expect(REG_DROP_COUNT, 0);
    u_source.stop = 1;
  endtask

  // One domain reset at its minimum length in mid-traffic, stepped by half a receiving-clock
  // cycle per iteration across the three cycles of a pointer transfer, and last at the end of a
  // long burst with the input FIFO near full. Core and SDI resets also move by 20 clk_sdi cycles
  // per iteration, so they cut the link lines at words spread over the whole line. Each
  // iteration runs two input frames: the reset falls in the first, and the links are whole and
  // aligned again within the second. One more core reset ends 2.5 clk_hdmi cycles before the
  // first beat of a frame, which the input FIFO then takes as its first entry, and that frame
  // must be the first one every link sends.
  task automatic test_reset_one(string which);
    real length_ns = which == "hdmi" ? 6.0 : 11.0;
    real step_ns = which == "hdmi" ? core_period_ns : which == "core" ? HDMI_PERIOD_NS
                   : 2.0 * HDMI_PERIOD_NS;
    int cut = which == "sdi" ? CUT_RESUME : which == "core" ? CUT_STOP : CUT_NONE;
    int iterations = which == "core" ? 8 : 7;
    watchdog_us = 80;
    start_links(4'hF);
    u_source.frames(1);
    wait_video_lines(0, 2, 2000);

    for (int iteration = 0; iteration < iterations; iteration++) begin
      bit near_full = iteration == iterations - 1;
      bit frame_edge = which == "core" && iteration == iterations - 2;
      int burst = 2100;
      int first_frame = u_source.next_frame;
      longint burst_start = u_source.cycles;
      `ALL_LINKS(allow_black = near_full || which == "hdmi")
      `ALL_LINKS(allow_repeat = near_full)
      fork
        begin
          if (near_full)
            u_source.burst(burst);
          u_source.frames(2);
        end
        begin
          longint drops_before;
          longint drops_after;
          longint presented_fall;
          longint presented_rise;
          longint presented_settled;
          longint reset_cycle;
          longint aligned_from;
          longint status_cycle;
          int restarts_before[4];
          int cuts_before[4];
          int frame_at_reset;
          logic [31:0] status;

          // Reset point: mid-line of active line 3, or near the end of the burst
          read_counter(REG_DROP_COUNT, drops_before);
          if (near_full) begin
            while (u_source.cycles < burst_start + burst - 100)
              @(posedge clk_hdmi);
            frame_at_reset = first_frame - 1;
          end else if (frame_edge) begin
            while (!(u_source.current_frame == first_frame
                     && u_source.current_line == u_source.first_active_line
                     && u_source.current_cycle == u_source.h_total - u_source.h_active - 9))
              @(posedge clk_hdmi);
            frame_at_reset = first_frame - 1;
          end else begin
            while (!(u_source.current_frame == first_frame && u_source.current_line == 5
                     && u_source.current_cycle == 90))
              @(posedge clk_hdmi);
            if (which != "hdmi")
              repeat (40 * iteration) @(posedge clk_hdmi);
            frame_at_reset = first_frame;
          end
          wait_ns((frame_edge ? 0.0 : iteration * step_ns / 2.0) + 0.37);

          for (int link = 0; link < 4; link++) begin
            restarts_before[link] = link_restarts(link);
            cuts_before[link] = which == "sdi" ? link_resumes(link) : link_stops(link);
          end
          reset_cycle = u_link0.cycle;
          `ALL_LINKS(min_frame = which == "sdi" ? 0 : frame_at_reset + 1)
          `ALL_LINKS(min_frame_cycle = u_link0.cycle)
          `ALL_LINKS(allow_black = which == "hdmi" || near_full)
          `ALL_LINKS(arm_cut(cut))
          presented_fall = presented;
          case (which)
            "hdmi": rst_hdmi_n = 0;
            "core": rst_core_n = 0;
            default: rst_sdi_n = 0;
          endcase
          wait_ns(length_ns);
          presented_rise = presented;
          rst_hdmi_n = 1;
          rst_core_n = 1;
          rst_sdi_n = 1;
          repeat (4) @(posedge clk_hdmi);
          presented_settled = presented;
          $display("%s reset %0d at %0.1f ns, input frame %0d", which, iteration, $realtime,
                   frame_at_reset);
          if (which == "sdi") begin
            reg_read(REG_STATUS, status);
            status_cycle = u_link0.cycle;
          end

          // Drops: the beats presented while the input could not accept
          wait_ns(200.0);
          read_counter(REG_DROP_COUNT, drops_after);
          case (which)
            "core": expect_range($sformatf("drops over core reset %0d", iteration),
                                 drops_after - drops_before, presented_rise - presented_fall - 1,
                                 presented_settled - presented_fall + 1);
            "hdmi": expect_range($sformatf("DROP_COUNT after hdmi reset %0d", iteration),
                                 drops_after, 0, presented_settled - presented_rise);
            default: expect_equal($sformatf("drops over sdi reset %0d", iteration),
                                  drops_after - drops_before, 0);
          endcase

          // Every link realigns: whole lines again, aligned, with frames from after the reset
          wait_restart(restarts_before, 4'hF, 4000);

          // An SDI reset acts as a miss on every link, without a window miss of its own. The
          // status read just after it shows the links black, unless a START_DELAY count ended
          // before the read: line 1 then reaches the port less than 45 clk_sdi cycles later.
          if (which == "sdi" && u_link0.restart_cycles[restarts_before[0]] > status_cycle + 45)
          begin
            expect_equal($sformatf("STATUS.link_black after sdi reset %0d", iteration),
                         status[STATUS_BLACK_LSB +: 4], 4'hF);
            expect_equal($sformatf("STATUS.link_running after sdi reset %0d", iteration),
                         status[STATUS_RUNNING_LSB +: 4], 0);
          end
          `ALL_LINKS(arm_cut(CUT_NONE))
          aligned_from = which == "sdi" ? u_link0.restart_cycles[$] - 2 : reset_cycle;
          if (which != "hdmi")
            for (int link = 0; link < 4; link++)
              expect_equal($sformatf("sdi%0d lines cut by %s reset %0d", link, which, iteration),
                           (which == "sdi" ? link_resumes(link) : link_stops(link))
                           - cuts_before[link], 1);
          begin
            int video[4];
            for (int link = 0; link < 4; link++)
              video[link] = link_video_lines(link);
            for (int link = 0; link < 4; link++)
              wait_video_lines(link, video[link] + 3, 3000);
          end
          `ALL_LINKS(allow_black = 0)
          `ALL_LINKS(allow_repeat = 0)
          check_alignment(aligned_from);
          if (which == "core")
            for (int link = 0; link < 4; link++)
              expect_equal($sformatf("first frame of sdi%0d after core reset %0d", link,
                                     iteration), link_frame_after(link, reset_cycle),
                           frame_at_reset + 1);
          for (int n = 0; n < 4; n++)
            reg_expect(REG_UNDERFLOW_COUNT + 12'(4 * n), 0);
          // The burst may itself send the links black and count misses
          if (which == "core" || (which == "sdi" && !near_full))
            for (int n = 0; n < 4; n++)
              reg_expect(REG_WINDOW_MISS_COUNT + 12'(4 * n), 0);
          if (which != "hdmi" && !near_full)
            reg_expect(REG_IRQ_STATUS, 0, WINDOW_MISS_IRQS);
        end
      join
    end
    if (which == "sdi") begin
      $display("words lost over the SDI resets on sdi0: %p", u_link0.lost_words);
      if (u_link0.lost_words.size() == 0 || u_link1.lost_words.size() == 0
          || u_link2.lost_words.size() == 0 || u_link3.lost_words.size() == 0)
        fail("no SDI reset shifted a link by the words it lost");
      test_sdi_reset_before_start();
    end
    if (which == "hdmi")
      test_reset_in_sync();
    if (which == "core")
      test_reset_without_frames();
  endtask

  // Core reset, then HDMI reset, with every link enabled and the input idle. Only a frame's first
  // beat makes a start event, so the links must go on sending vertical-blanking lines well past
  // START_DELAY and one link line, count no miss, and start on the first frame that follows.
  task automatic test_reset_without_frames();
    real quiet_ns = 2000.0;
    int first_frame = u_source.next_frame;
    int restarts_before[4];
    int filler_before[4];
    int stops_before[4];
    longint misses;
    watchdog_us = $realtime / 1us + 20.0;
    `ALL_LINKS(allow_black = 0)
    `ALL_LINKS(allow_repeat = 1)
    `ALL_LINKS(min_frame = first_frame)
    `ALL_LINKS(min_frame_cycle = u_link0.cycle)

    foreach (restarts_before[link]) begin
      restarts_before[link] = link_restarts(link);
      filler_before[link] = link_filler_lines(link);
      stops_before[link] = link_stops(link);
    end
    `ALL_LINKS(arm_cut(CUT_STOP))
    rst_core_n = 0;
    wait_ns(11.0);
    rst_core_n = 1;
    wait_ns(quiet_ns);
    `ALL_LINKS(arm_cut(CUT_NONE))
    for (int link = 0; link < 4; link++)
      expect_equal($sformatf("sdi%0d lines cut by a core reset with the input idle", link),
                   link_stops(link) - stops_before[link], 1);
    expect_quiet_links("after a core reset with the input idle", restarts_before, filler_before);

    foreach (restarts_before[link]) begin
      restarts_before[link] = link_restarts(link);
      filler_before[link] = link_filler_lines(link);
    end
    rst_hdmi_n = 0;
    wait_ns(6.0);
    rst_hdmi_n = 1;
    wait_ns(quiet_ns);
    expect_quiet_links("after an hdmi reset with the input idle", restarts_before, filler_before);

    // Links start on the next frame
    `ALL_LINKS(allow_repeat = 0)
    fork
      u_source.frames(2);
      begin
        int video[4];
        wait_restart(restarts_before, 4'hF, 4000);
        foreach (video[link])
          video[link] = link_video_lines(link);
        foreach (video[link])
          wait_video_lines(link, video[link] + 3, 3000);
        check_alignment(u_link0.restart_cycles[$] - 2);
        for (int link = 0; link < 4; link++)
          expect_equal($sformatf("first frame of sdi%0d after resets with the input idle", link),
                       link_frame_after(link, u_link0.restart_cycles[$] - 2), first_frame);
        for (int n = 0; n < 4; n++) begin
          read_counter(REG_WINDOW_MISS_COUNT + 12'(4 * n), misses);
          expect_equal($sformatf("WINDOW_MISS_COUNT %0d after the first frame", n), misses, 0);
        end
      end
    join
  endtask

  // No line 1, no miss, and vertical-blanking lines all along
  task automatic expect_quiet_links(string when, int restarts_before[4], int filler_before[4]);
    logic [31:0] status;
    longint misses;
    for (int link = 0; link < 4; link++) begin
      expect_equal($sformatf("sdi%0d starts of line 1 %s", link, when),
                   link_restarts(link) - restarts_before[link], 0);
      expect_range($sformatf("sdi%0d vertical-blanking lines %s", link, when),
                   link_filler_lines(link) - filler_before[link], 3, 6);
    end
    for (int n = 0; n < 4; n++) begin
      read_counter(REG_WINDOW_MISS_COUNT + 12'(4 * n), misses);
      expect_equal($sformatf("WINDOW_MISS_COUNT %0d %s", n, when), misses, 0);
    end
    reg_read(REG_STATUS, status);
    expect_equal({"STATUS.link_running ", when}, status[STATUS_RUNNING_LSB +: 4], 0);
    expect_equal({"STATUS.link_black ", when}, status[STATUS_BLACK_LSB +: 4], 0);
  endtask

  // HDMI resets released while a sync is high, on a raster of its own with hsync on cycles 0
  // to 10 of each line and vsync on lines 0 and 1. A sync that is already high at the release
  // is no rising edge, so the first rise after it only opens a window and measures nothing,
  // and the frame whose vsync rose before the release is discarded. SHORT_START_DELAY puts t0
  // at about 705 ns, inside the 295 to 1,390 ns that this raster allows.
  localparam int SYNC_H_TOTAL = 464;
  localparam int SYNC_H_ACTIVE = 216;
  localparam int SYNC_V_TOTAL = 14;
  localparam int SYNC_V_ACTIVE = 8;

  // Minimum HDMI reset from clk_hdmi cycle `cycle` of an input line. At a rising edge the
  // source's cycle count is already one ahead of the cycle on the port.
  task automatic pulse_hdmi_reset(int frame, int line, int cycle, output longint link_cycle);
    while (!(u_source.current_frame == frame && u_source.current_line == line
             && u_source.current_cycle == cycle + 1))
      @(posedge clk_hdmi);
    wait_ns(0.37);
    link_cycle = u_link0.cycle;
    rst_hdmi_n = 0;
    wait_ns(6.0);
    rst_hdmi_n = 1;
  endtask

  task automatic wait_source(int frame, int line, int cycle);
    while (!(u_source.current_frame == frame && u_source.current_line == line
             && u_source.current_cycle == cycle))
      @(posedge clk_hdmi);
  endtask

  task automatic expect_no_raster_error(string when);
    logic [31:0] status;
    logic [31:0] irq;
    reg_read(REG_STATUS, status);
    expect_equal({"STATUS.raster_error ", when}, status[STATUS_RASTER_ERROR], 0);
    reg_read(REG_IRQ_STATUS, irq);
    expect_equal({"IRQ_STATUS.raster ", when}, irq[0], 0);
    expect_equal({"cfg_irq ", when}, cfg_irq, 0);
  endtask

  task automatic expect_nothing_measured(string when);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    expect_equal({"STATUS.frame_measured ", when}, status[STATUS_FRAME_MEASURED], 0);
    expect_no_raster_error(when);
  endtask

  task automatic test_reset_in_sync();
    int first_frame;
    int restarts_before[4];
    int black_before[4];
    longint hsync_reset_cycle;
    longint vsync_reset_cycle;
    int lines_before[4];
    logic [31:0] status;
    watchdog_us += 30;
    `ALL_LINKS(checking = 0)
    reset_all();
    program_raster(SYNC_H_TOTAL, SYNC_H_ACTIVE, SYNC_V_TOTAL, SYNC_V_ACTIVE, SHORT_START_DELAY);
    u_source.sync_widths.delete();
    u_source.vsync_widths.delete();
    u_source.sync_cycles = 11;
    u_source.vsync_lines = 2;
    `ALL_LINKS(allow_black = 0)
    `ALL_LINKS(allow_repeat = 0)
    `ALL_LINKS(min_frame = 0)
    `ALL_LINKS(checking = 1)
    reg_write(REG_IRQ_ENABLE, RASTER_IRQ);
    reg_write(REG_CONTROL, 32'h0000_000F);
    first_frame = u_source.next_frame;

    // Frame 0 starts the links, frame 1 takes the reset in hsync, frame 4 the one in vsync
    fork
      begin
        u_source.frames(5);
        u_source.line(first_frame + 5, -1, 1);
        u_source.idle(60);
      end
      begin
        wait_source(first_frame + 1, 0, 40);
        reg_read(REG_STATUS, status);
        expect_equal("STATUS.link_running before the reset in hsync",
                     status[STATUS_RUNNING_LSB +: 4], 4'hF);
        reg_write(REG_IRQ_STATUS, RASTER_IRQ);
        expect_no_raster_error("before the reset in hsync");
        for (int link = 0; link < 4; link++) begin
          restarts_before[link] = link_restarts(link);
          black_before[link] = link_black_lines(link);
        end
        `ALL_LINKS(allow_black = 1)
        `ALL_LINKS(min_frame = first_frame + 2)

        // Released in hsync of active line 3: the rise of line 6 opens the first window
        pulse_hdmi_reset(first_frame + 1, 5, 1, hsync_reset_cycle);
        `ALL_LINKS(min_frame_cycle = hsync_reset_cycle)
        $display("hdmi reset in hsync at %0.1f ns, input frame %0d", $realtime, first_frame + 1);
        wait_source(first_frame + 1, 6, 40);
        reg_expect(REG_RASTER_LINE, 0);
        expect_nothing_measured("after the first hsync rise past the reset");
        wait_source(first_frame + 1, 7, 40);
        reg_expect(REG_RASTER_LINE, {16'(SYNC_H_ACTIVE / 4), 16'(SYNC_H_TOTAL / 4)});
        wait_source(first_frame + 2, 0, 40);
        reg_expect(REG_RASTER_FRAME, 0);
        expect_nothing_measured("after the first vsync rise past the reset in hsync");
        wait_source(first_frame + 3, 0, 40);
        reg_expect(REG_RASTER_FRAME, {16'(SYNC_V_ACTIVE), 16'(SYNC_V_TOTAL)});
        reg_read(REG_STATUS, status);
        expect_equal("STATUS with the frame measured", status[1:0], 2'b10);

        // The reset costs active lines, so the links miss, go black and realign on frame 2
        wait_restart(restarts_before, 4'hF, 1000);
        for (int link = 0; link < 4; link++)
          if (link_black_lines(link) == black_before[link])
            fail($sformatf("sdi%0d sent no black line after the reset in hsync", link));
        `ALL_LINKS(allow_black = 0)
        check_alignment(u_link0.restart_cycles[$] - 2);

        // Released in vsync of line 0: frame 4 is lost, so no link sends it. The short frame
        // leaves the write count of frame 3 ahead of every read, so the links send frame 3
        // again rather than miss, and either outcome is accepted.
        reg_write(REG_IRQ_STATUS, RASTER_IRQ);
        expect_no_raster_error("before the reset in vsync");
        `ALL_LINKS(allow_black = 1)
        `ALL_LINKS(allow_repeat = 1)
        for (int link = 0; link < 4; link++)
          lines_before[link] = link_video_lines(link) + link_black_lines(link);
        pulse_hdmi_reset(first_frame + 4, 0, 20, vsync_reset_cycle);
        $display("hdmi reset in vsync at %0.1f ns, input frame %0d", $realtime, first_frame + 4);
      end
    join

    // The source stopped after vsync rose once more, so the readings are those of the
    // first rise after the reset
    reg_expect(REG_RASTER_FRAME, 0);
    reg_expect(REG_RASTER_LINE, {16'(SYNC_H_ACTIVE / 4), 16'(SYNC_H_TOTAL / 4)});
    expect_nothing_measured("after the first vsync rise past the reset in vsync");
    for (int link = 0; link < 4; link++) begin
      int frame;
      frame = link_frame_after(link, vsync_reset_cycle);
      $display("sdi%0d after the reset in vsync: frame %0d, %0d black lines", link, frame,
               link_black_lines(link));
      if (frame == first_frame + 4)
        fail($sformatf("sdi%0d sends input frame %0d, whose vsync rose before the reset", link,
                       frame));
      if (link_video_lines(link) + link_black_lines(link) < lines_before[link] + SYNC_V_ACTIVE / 2)
        fail($sformatf("sdi%0d sent no whole frame after the reset in vsync", link));
    end
  endtask

  // Time of the clk_hdmi edge that takes the first active beat of the latest frame
  realtime first_beat_time = 0;
  bit first_beat_due = 0;
  logic vsync_before = 0;

  always @(posedge clk_hdmi) begin
    if (hdmi_vsync && !vsync_before)
      first_beat_due = 1;
    else if (first_beat_due && hdmi_de) begin
      first_beat_due = 0;
      first_beat_time = $realtime;
    end
    vsync_before = hdmi_vsync;
  end

  // Time of the clk_sdi edge at which a link monitor saw the word of its cycle
  function automatic realtime sdi_cycle_time(longint cycle);
    return (sdi_phase_ns + 2.0 * (cycle - 1) * HDMI_PERIOD_NS) * 1ns;
  endfunction

  // SDI reset just before a START_DELAY count ends. Lines of 468 input pixels with 192 active
  // and 14 lines a frame give B = 69 and 2.76 us frames, and START_DELAY 1054 puts the first
  // active read 1.17 us after the writer of links 1 and 2. Links 0 and 1 run, and sdi2 is
  // enabled and waits. The reset is released 15 to 35 ns before the count of the next frame
  // ends, and the links must realign only at the start after it, with the output FIFOs full
  // again. sdi3, enabled once they run, must then start aligned with them. The end of the count
  // is found from the first start of sdi0, whose line 1 reaches the port 37 clk_sdi cycles
  // after the count ends.
  localparam int SDI_H_TOTAL = 468;
  localparam int SDI_H_ACTIVE = 192;
  localparam int SDI_V_TOTAL = 14;
  localparam int SDI_V_ACTIVE = 6;
  localparam int SDI_START_DELAY = 1054;

  task automatic test_sdi_reset_before_start();
    real leads_ns[3] = '{15.0, 25.0, 35.0};
    watchdog_us = $realtime / 1us + 60.0;
    `ALL_LINKS(checking = 0)
    u_source.stop = 1;
    wait (u_source.command == 0);
    u_source.stop = 0;
    reg_write(REG_CONTROL, 0);
    program_raster(SDI_H_TOTAL, SDI_H_ACTIVE, SDI_V_TOTAL, SDI_V_ACTIVE, SDI_START_DELAY);
    wait_ns(300.0);
    `ALL_LINKS(allow_black = 0)
    `ALL_LINKS(allow_repeat = 0)
    `ALL_LINKS(min_frame = 0)
    `ALL_LINKS(checking = 1)

    foreach (leads_ns[i]) begin
      int first_frame = u_source.next_frame;
      int restarts_before[4];
      real start_ns;
      realtime count_end;
      longint reset_cycle;
      longint joined_cycle;
      for (int link = 0; link < 4; link++)
        restarts_before[link] = link_restarts(link);
      reg_write(REG_CONTROL, 32'h0000_0003);
      fork
        u_source.frames(5);
        begin
          // Links 0 and 1 start on the first frame, then sdi2 is enabled
          wait (u_source.current_frame == first_frame
                && u_source.current_line == u_source.first_active_line + 1);
          start_ns = first_beat_time / 1ns + SDI_START_DELAY * core_period_ns;
          wait_restart(restarts_before, 4'b0011, 6000);
          start_ns = sdi_cycle_time(u_link0.restart_cycles[$]) / 1ns - start_ns;
          reg_write(REG_CONTROL, 32'h0000_0007);

          // Reset released leads_ns[i] before the count of the next frame ends
          wait (u_source.current_frame == first_frame + 1
                && u_source.current_line == u_source.first_active_line + 1);
          count_end = first_beat_time + (SDI_START_DELAY * core_period_ns + start_ns
                                         - 37 * 2.0 * HDMI_PERIOD_NS) * 1ns;
          for (int link = 0; link < 4; link++)
            restarts_before[link] = link_restarts(link);
          wait_ns((count_end - $realtime) / 1ns - leads_ns[i] - 11.0);
          u_link0.arm_cut(CUT_RESUME);
          u_link1.arm_cut(CUT_RESUME);
          u_link2.arm_cut(CUT_RESUME);
          reset_cycle = u_link0.cycle;
          rst_sdi_n = 0;
          wait_ns(11.0);
          rst_sdi_n = 1;
          $display("sdi reset released %0.1f ns before the count ends (line 1 usually %0.1f ns after the frame's first beat and START_DELAY)",
                   (count_end - $realtime) / 1ns, start_ns);

          // The links realign on the next frame, then sdi3 joins them
          wait_restart(restarts_before, 4'b0111, 6000);
          `ALL_LINKS(arm_cut(CUT_NONE))
          $display("sdi0 realigns %0.1f ns after the latest first beat and START_DELAY",
                   sdi_cycle_time(u_link0.restart_cycles[$]) / 1ns - first_beat_time / 1ns
                   - SDI_START_DELAY * core_period_ns);
          wait_ns(SDI_H_TOTAL / 4 * 2.0 * HDMI_PERIOD_NS);
          for (int link = 0; link < 3; link++)
            expect_equal($sformatf("first frame of sdi%0d after an sdi reset %0.0f ns before the count ended",
                                   link, leads_ns[i]), link_frame_after(link, reset_cycle),
                         first_frame + 2);
          reg_write(REG_CONTROL, 32'h0000_000F);
          wait_restart(restarts_before, 4'b1000, 6000);
          joined_cycle = u_link3.restart_cycles[$] - 2;
          wait_video_lines(3, link_video_lines(3) + 2, 3000);
          $display("sdi0 and sdi3 begin line 1 at cycles %0d and %0d", u_link0.restart_cycles[$],
                   u_link3.restart_cycles[$]);
          check_alignment(joined_cycle);
        end
      join
      `ALL_LINKS(arm_cut(CUT_STOP))
      reg_write(REG_CONTROL, 0);
      wait_ns(300.0);
    end
  endtask

  // All resets together at their minimum lengths from a random state, then a clean frame
  task automatic test_reset_all();
    logic [31:0] status;
    longint presented_hdmi_out;
    longint presented_core_out;
    longint drops;
    watchdog_us = 40;
    reset_all();

    // Random state: random traffic, registers and packets
    reg_write(REG_CONTROL, $urandom);
    reg_write(REG_IRQ_ENABLE, $urandom);
    reg_write(REG_START_DELAY, $urandom_range(0, 600));
    fork
      repeat (1500) begin
        u_source.cycle($urandom_range(0, 3) != 0, $urandom_range(0, 40) == 0,
                       $urandom_range(0, 200) == 0, {$urandom, $urandom, $urandom});
        if ($urandom_range(0, 10) == 0)
          u_source.push_word($urandom_range(0, 7) == 0, $urandom);
      end
      repeat (8) begin
        reg_write(12'($urandom_range(0, 13) * 4), $urandom);
        reg_write(REG_CONTROL, 32'h0000_000F);
      end
    join
    u_source.packet_queue.delete();

    // All resets at once, each at its minimum length, with random beats still coming
    @(posedge clk_core);
    wait_ns($urandom_range(0, 888) / 1000.0);
    rst_core_n = 0;
    rst_cfg_n = 0;
    rst_hdmi_n = 0;
    rst_sdi_n = 0;
    fork
      begin
        wait_ns(6.0);
        rst_hdmi_n = 1;
        presented_hdmi_out = presented;
      end
      begin
        wait_ns(11.0);
        rst_core_n = 1;
        rst_cfg_n = 1;
        rst_sdi_n = 1;
        repeat (4) @(posedge clk_hdmi);
        presented_core_out = presented;
      end
      repeat (20)
        u_source.cycle($urandom_range(0, 1), 0, 0, {$urandom, $urandom, $urandom});
    join
    u_source.idle(10);

    // Everything is back at reset and the ports are idle. Beats that came while the core was
    // still in reset after the HDMI side was out are dropped and counted.
    `ALL_LINKS(checking = 1)
    wait_ns(150.0);
    read_counter(REG_DROP_COUNT, drops);
    expect_range("DROP_COUNT after all resets", drops, 0, presented_core_out - presented_hdmi_out);
    reg_expect(REG_IRQ_STATUS, drops != 0 ? INPUT_DROP_IRQ : 0);
    foreach (register_list[i])
      if (register_list[i] != REG_DROP_COUNT && register_list[i] != REG_IRQ_STATUS)
        reg_expect(register_list[i], reset_value(register_list[i]));
    program_raster(SHORT_H_TOTAL, SHORT_H_ACTIVE, SHORT_V_TOTAL, SHORT_V_ACTIVE,
                   SHORT_START_DELAY);
    reg_write(REG_CONTROL, 32'h0000_000F);
    u_source.start(1, 5);
    for (int link = 0; link < 4; link++)
      wait_video_lines(link, 8, 8000);
    check_alignment(0);
    reg_read(REG_STATUS, status);
    expect_equal("STATUS.link_running", status[STATUS_RUNNING_LSB +: 4], 4'hF);
    for (int n = 0; n < 4; n++) begin
      reg_expect(REG_WINDOW_MISS_COUNT + 12'(4 * n), 0);
      reg_expect(REG_UNDERFLOW_COUNT + 12'(4 * n), 0);
      reg_expect(REG_ANC_DROP_COUNT + 12'(4 * n), 0);
    end
  endtask

  // Input drops at a full FIFO, and link enables against a running input. A link enabled later
  // lines up within one clk_sdi cycle with links started fresh and with links realigned after a
  // miss, and a link disabled and enabled again counts underflow only while it is off. A running
  // link keeps the input timing it started on, so the source runs without a break from before
  // each of those starts until after each enable.
  task automatic test_drops_underflow();
    longint drops;
    longint underflow;
    longint later;
    longint disabled_cycle;
    longint joined_cycle;
    int restarts_before[4];
    int burst = 3000;
    watchdog_us = 80;

    // sdi2 enabled a frame after links 0, 1 and 3 started from reset
    start_links(4'b1011);
    reg_write(REG_IRQ_ENABLE, INPUT_DROP_IRQ);
    u_source.start(1, 4);
    wait_video_lines(0, 2, 4000);
    for (int link = 0; link < 4; link++)
      restarts_before[link] = link_restarts(link);
    reg_write(REG_CONTROL, 32'h0000_000F);
    wait_restart(restarts_before, 4'b0100, 4000);
    joined_cycle = u_link2.restart_cycles[$] - 2;
    wait_video_lines(2, 2, 2000);
    check_alignment(joined_cycle);
    for (int link = 0; link < 4; link++)
      if (link != 2)
        expect_equal($sformatf("restarts of running sdi%0d", link), link_restarts(link),
                     restarts_before[link]);
    wait (u_source.command == 0);

    // A link enabled for the first time counts none of the idle words before its first word
    for (int n = 0; n < 4; n++)
      reg_expect(REG_UNDERFLOW_COUNT + 12'(4 * n), 0);
    reg_expect(REG_IRQ_STATUS, 0);

    // Burst from an empty FIFO: 2,400 beats fill it, the rest drop at about 1 in 19
    `ALL_LINKS(allow_black = 1)
    `ALL_LINKS(allow_repeat = 1)
    u_source.burst(burst);
    u_source.idle(200);
    read_counter(REG_DROP_COUNT, drops);
    $display("burst of %0d beats: %0d dropped", burst, drops);
    expect_range("drops in the burst", drops,
                 longint'(burst * (1.0 - HDMI_PERIOD_NS / (2.0 * core_period_ns))) - 136,
                 longint'(burst * (1.0 - HDMI_PERIOD_NS / (2.0 * core_period_ns))) - 110);
    reg_expect(REG_IRQ_STATUS, INPUT_DROP_IRQ, INPUT_DROP_IRQ);
    expect_equal("cfg_irq on an input drop", cfg_irq, 1);
    reg_write(REG_IRQ_STATUS, INPUT_DROP_IRQ);
    reg_expect(REG_IRQ_STATUS, 0, INPUT_DROP_IRQ);
    repeat (3) @(posedge cfg_clk);
    expect_equal("cfg_irq after the drop bit is cleared", cfg_irq, 0);

    // Two frames settle the links after the burst. In the third, one stretched line makes sdi2
    // and sdi3 miss, and all four realign on the next start.
    u_source.stretch_frame = u_source.next_frame + 2;
    u_source.stretch_line = 4;
    u_source.stretch_cycles = 400;
    u_source.start(1, 8);
    wait (u_source.current_frame == u_source.stretch_frame);
    begin
      longint misses_before;
      longint misses_after;
      read_counter(REG_WINDOW_MISS_COUNT + 12'hC, misses_before);
      for (int link = 0; link < 4; link++)
        restarts_before[link] = link_restarts(link);
      wait_restart(restarts_before, 4'hF, 6000);
      read_counter(REG_WINDOW_MISS_COUNT + 12'hC, misses_after);
      if (misses_after == misses_before)
        fail("no window miss on sdi3 in the stretched frame");
    end
    `ALL_LINKS(allow_black = 0)
    `ALL_LINKS(allow_repeat = 0)
    wait_video_lines(2, link_video_lines(2) + 2, 2000);

    // sdi2 disabled: its FIFO drains and every idle word after that counts
    reg_write(REG_IRQ_STATUS, IRQ_BITS);
    u_link2.arm_cut(CUT_STOP);
    disabled_cycle = u_link2.cycle;
    reg_write(REG_CONTROL, 32'h0000_000B);
    wait_ns(1000.0);
    read_counter(REG_UNDERFLOW_COUNT + 12'h8, underflow);
    expect_range("UNDERFLOW_COUNT of the disabled link", underflow,
                 u_link2.cycle - disabled_cycle - 80, u_link2.cycle - disabled_cycle);
    reg_expect(REG_IRQ_STATUS, link_bits(UNDERFLOW_IRQS, 4'b0100), UNDERFLOW_IRQS);
    for (int n = 0; n < 4; n++)
      if (n != 2)
        reg_expect(REG_UNDERFLOW_COUNT + 12'(4 * n), 0);
    expect_equal("stops of the disabled sdi2", u_link2.stops, 1);

    // Enabled again, it counts only the idle words before its first word (about seven), sends
    // vertical-blanking lines and starts line 1 aligned with the links realigned after the miss
    for (int link = 0; link < 4; link++)
      restarts_before[link] = link_restarts(link);
    reg_write(REG_CONTROL, 32'h0000_000F);
    read_counter(REG_UNDERFLOW_COUNT + 12'h8, underflow);
    wait_ns(300.0);
    read_counter(REG_UNDERFLOW_COUNT + 12'h8, later);
    expect_range("idle words counted after sdi2 is enabled again", later - underflow, 0, 20);
    wait_restart(restarts_before, 4'b0100, 4000);
    joined_cycle = u_link2.restart_cycles[$] - 2;
    read_counter(REG_UNDERFLOW_COUNT + 12'h8, underflow);
    expect_equal("UNDERFLOW_COUNT of sdi2 while it waits for line 1", underflow, later);
    wait_video_lines(2, link_video_lines(2) + 2, 2000);
    read_counter(REG_UNDERFLOW_COUNT + 12'h8, later);
    expect_equal("UNDERFLOW_COUNT after the link is running again", later, underflow);
    check_alignment(joined_cycle);
    for (int link = 0; link < 4; link++)
      if (link != 2)
        expect_equal($sformatf("restarts of running sdi%0d", link), link_restarts(link),
                     restarts_before[link]);
    wait (u_source.command == 0);
  endtask

  // HDMI packets
  logic [247:0] sent_packets[4][$];

  task automatic send_packet(logic [7:0] type_code, int index);
    logic [7:0] header[3];
    logic [7:0] body[28];
    logic [247:0] expected;
    header[0] = type_code;
    header[1] = 8'(index);
    header[2] = 8'($urandom);
    foreach (body[i])
      body[i] = 8'($urandom);
    u_source.push_packet(header, body);
    expected[247:240] = type_code;
    expected[239:232] = header[1];
    expected[231:224] = header[2];
    for (int i = 0; i < 28; i++)
      expected[223 - 8 * i -: 8] = body[i];
    if (type_code == HB0_AUDIO)
      sent_packets[0].push_back(expected);
    else if (type_code >= HB0_INFOFRAME_FIRST && type_code <= HB0_INFOFRAME_LAST)
      for (int link = 0; link < 4; link++)
        sent_packets[link].push_back(expected);
  endtask

  // Packet bookkeeping of some links starts again: what was sent, received and dropped so far
  // no longer counts
  longint drops_before[4] = '{0, 0, 0, 0};

  task automatic restart_packet_check(logic [3:0] links);
    for (int link = 0; link < 4; link++) begin
      if (!links[link])
        continue;
      sent_packets[link].delete();
      case (link)
        0: begin u_link0.packets.delete(); u_link0.packet_bytes.delete(); end
        1: begin u_link1.packets.delete(); u_link1.packet_bytes.delete(); end
        2: begin u_link2.packets.delete(); u_link2.packet_bytes.delete(); end
        default: begin u_link3.packets.delete(); u_link3.packet_bytes.delete(); end
      endcase
      read_counter(REG_ANC_DROP_COUNT + 12'(4 * link), drops_before[link]);
    end
  endtask

  // Received packets of each link are the sent ones in order, less exactly the drops counted in
  // ANC_DROP_COUNT. A packet cut off when a start ends its line early is matched on the bytes
  // it got out. A link in tail_lost was disabled, which loses the packets still in its queue.
  task automatic check_packets(logic [3:0] links = 4'hF, logic [3:0] tail_lost = 4'h0);
    for (int link = 0; link < 4; link++) begin
      logic [247:0] received[$];
      int bytes[$];
      longint drops;
      int next = 0;
      if (!links[link])
        continue;
      case (link)
        0: begin received = u_link0.packets; bytes = u_link0.packet_bytes; end
        1: begin received = u_link1.packets; bytes = u_link1.packet_bytes; end
        2: begin received = u_link2.packets; bytes = u_link2.packet_bytes; end
        default: begin received = u_link3.packets; bytes = u_link3.packet_bytes; end
      endcase
      read_counter(REG_ANC_DROP_COUNT + 12'(4 * link), drops);
      drops -= drops_before[link];
      foreach (received[i]) begin
        logic [247:0] known = bytes[i] >= 31 ? '1 : ~({248{1'b1}} >> (8 * bytes[i]));
        if (bytes[i] < 31)
          $display("sdi%0d packet %0d cut off after %0d bytes", link, i, bytes[i]);
        while (next < sent_packets[link].size()
               && (sent_packets[link][next] & known) != (received[i] & known))
          next++;
        if (next == sent_packets[link].size()) begin
          fail($sformatf("sdi%0d packet %0d (%02h %02h) is not the next one sent", link, i,
                         received[i][247:240], received[i][239:232]));
          break;
        end
        next++;
      end
      $display("sdi%0d: %0d packets sent for it, %0d received, %0d dropped", link,
               sent_packets[link].size(), received.size(), drops);
      if (!tail_lost[link])
        expect_equal($sformatf("sdi%0d packets received and dropped", link),
                     received.size() + drops, sent_packets[link].size());
      else if (received.size() + drops > sent_packets[link].size())
        fail($sformatf("sdi%0d received and dropped %0d packets of %0d sent", link,
                       received.size() + drops, sent_packets[link].size()));
    end
  endtask

  // HDMI packets on lines of 444 input pixels, B = 63, whose HANC holds exactly three packets
  // and ends with the last word of the third. With START_DELAY 560 the first active read then
  // comes at t0 = 705 to 712 ns, 418 ns above the lower window edge (187 + 100 ns) and 258 ns
  // below the upper one (970 ns, from a frame of 2,243 ns less 1,273 ns of reads).
  localparam int ANC_H_TOTAL = 444;

  task automatic test_anc();
    int index = 0;
    watchdog_us = 80;
    start_links(4'hF, ANC_H_TOTAL);
    reg_write(REG_IRQ_ENABLE, ANC_DROP_IRQS);
    u_source.frames(1);

    // A mix, some during DE, with a discarded type, a short packet and, after a whole packet,
    // nine words without a first word, which belong to no packet
    send_packet(8'h02, index++);
    send_packet(8'h82, index++);
    send_packet(8'h02, index++);
    send_packet(8'h03, index++);
    u_source.push_word(1, 32'h0000_0002);
    u_source.push_word(0, 32'h1111_1111);
    u_source.push_word(0, 32'h2222_2222);
    send_packet(8'h84, index++);
    repeat (9)
      u_source.push_word(0, $urandom);
    send_packet(8'h02, index++);
    send_packet(8'h8F, index++);
    send_packet(8'h81, index++);
    u_source.frames(1);

    // Ten audio packets at once: at most three fit in each line's HANC
    u_source.packets_in_blanking = 1;
    repeat (10)
      send_packet(8'h02, index++);
    u_source.frames(2);
    if (u_link0.max_packets_per_line != 3)
      fail($sformatf("at most %0d packets in a line, expected 3", u_link0.max_packets_per_line));
    reg_expect(REG_IRQ_STATUS, 0, ANC_DROP_IRQS);

    // Forty audio packets and one InfoFrame at once: the queue of sdi0 holds 32
    u_source.packets_in_blanking = 0;
    repeat (40)
      send_packet(8'h02, index++);
    send_packet(8'h85, index++);
    u_source.frames(2);
    u_source.start(1, 3);
    wait_ns(2500.0);
    check_packets();
    reg_expect(REG_IRQ_STATUS, link_bits(ANC_DROP_IRQS, 4'b0001), ANC_DROP_IRQS);
    expect_equal("cfg_irq on an ancillary drop", cfg_irq, 1);
    begin
      longint drops;
      read_counter(REG_ANC_DROP_COUNT, drops);
      expect_range("ANC_DROP_COUNT of sdi0", drops, 1, 20);
    end
    for (int n = 1; n < 4; n++)
      reg_expect(REG_ANC_DROP_COUNT + 12'(4 * n), 0);
    for (int n = 0; n < 4; n++)
      reg_expect(REG_WINDOW_MISS_COUNT + 12'(4 * n), 0);

    // Twenty-eight InfoFrames at once, so every queue holds more than half its 32 packets and
    // queue 3 wraps past its 32nd packet. sdi0 is disabled while its queue still holds most of
    // them, which empties it, and once enabled again it sends only the packets that follow.
    restart_packet_check(4'hF);
    fork
      u_source.start(1, 8);
    join_none
    repeat (28)
      send_packet(8'h81 + 8'(index % 15), index++);
    wait (u_source.packet_queue.size() == 0);
    wait_ns(40.0);
    u_link0.arm_cut(CUT_STOP);
    reg_write(REG_CONTROL, 32'h0000_000E);
    wait_ns(500.0);
    if (u_link0.packets.size() > 20)
      fail($sformatf("sdi0 sent %0d of the 28 InfoFrames before it was disabled",
                     u_link0.packets.size()));
    check_packets(4'b0001, 4'b0001);
    restart_packet_check(4'b0001);
    reg_write(REG_CONTROL, 32'h0000_000F);
    wait_ns(100.0);
    for (int i = 0; i < 6; i++)
      send_packet(i % 2 == 0 ? 8'h02 : 8'h8A, index++);
    wait_ns(4000.0);
    check_packets();
    expect_equal("stops of the disabled sdi0", u_link0.stops, 1);

    // InfoFrames far faster than the links carry them: more than 256 are dropped for every
    // link, so each ANC_DROP_COUNT carries past its low byte
    restart_packet_check(4'hF);
    u_source.packet_pause = 8;
    repeat (360)
      send_packet(8'h81 + 8'(index % 15), index++);
    wait (u_source.packet_queue.size() == 0);
    wait_ns(5000.0);
    check_packets();
    for (int n = 0; n < 4; n++) begin
      longint drops;
      read_counter(REG_ANC_DROP_COUNT + 12'(4 * n), drops);
      expect_range($sformatf("packets dropped for sdi%0d in the long stream", n),
                   drops - drops_before[n], 256, 360 - ANC_QUEUE_PACKETS);
    end
    reg_expect(REG_DROP_COUNT, 0);
    for (int n = 0; n < 4; n++)
      reg_expect(REG_WINDOW_MISS_COUNT + 12'(4 * n), 0);
    test_start_at_slot();
  endtask

  // Clock edges of clk_hdmi since time 0. clk_core, clk_cfg, clk_hdmi and clk_sdi come back to
  // the same phases every 1,188 clk_hdmi cycles (2 us), so a sequence begun on such an edge
  // repeats cycle for cycle.
  longint hdmi_edges = 0;
  always @(posedge clk_hdmi)
    hdmi_edges++;

  task automatic wait_common_phase();
    @(posedge clk_hdmi);
    while (hdmi_edges % 1188 != 0)
      @(posedge clk_hdmi);
  endtask

  function automatic longint link_restart_cycle(int link);
    case (link)
      0: return u_link0.restart_cycles[$];
      1: return u_link1.restart_cycles[$];
      2: return u_link2.restart_cycles[$];
      default: return u_link3.restart_cycles[$];
    endcase
  endfunction

  function automatic int link_packet_count(int link);
    case (link)
      0: return u_link0.packets.size();
      1: return u_link1.packets.size();
      2: return u_link2.packets.size();
      default: return u_link3.packets.size();
    endcase
  endfunction

  // Words of the line that the last start cut short, from its EAV to the EAV of line 1
  function automatic int cut_line_words(int link);
    longint restart = link_restart_cycle(link);
    for (int i = link_eav_count(link) - 1; i >= 0; i--)
      if (link_eav_cycle(link, i) < restart)
        return int'(restart - link_eav_cycle(link, i));
    return -1;
  endfunction

  // Start at a packet slot. Lines of 356 input pixels with 24 active give B = 83, so HANC holds
  // four packets, at words 4, 23, 42 and 61. The links are enabled after the first beat of a
  // frame and wait on vertical-blanking lines while an InfoFrame arrives every 40 clk_hdmi
  // cycles, a little faster than four a line, so that every slot is taken. The next frame's
  // start then cuts the waiting line. Each step begins on the same clock phases and moves the
  // end of the START_DELAY count by one clk_core cycle, from before the framer begins the packet
  // at word 61 until the cut line keeps word 61, so one step ends the count in the cycle in
  // which that packet begins. No word of it has left, so it and every packet after it must
  // still be sent.
  localparam int SLOT_H_TOTAL = 356;
  localparam int SLOT_H_ACTIVE = 24;
  localparam int SLOT_V_TOTAL = 20;
  localparam int SLOT_V_ACTIVE = 4;
  localparam int SLOT_START_DELAY = 1358;
  localparam int SLOT_WORD = 61;
  localparam int SLOT_PACKET_CYCLES = 40;

  bit slot_feeding = 0;

  task automatic test_start_at_slot();
    int index = 0;
    int idle_cycles = 0;
    int last_cut = 0;
    bit slot_passed = 0;
    watchdog_us = $realtime / 1us + 160.0;
    `ALL_LINKS(checking = 0)
    u_source.stop = 1;
    wait (u_source.command == 0);
    u_source.stop = 0;
    u_source.packet_pause = 0;
    u_source.packets_in_blanking = 0;
    reg_write(REG_CONTROL, 0);
    program_raster(SLOT_H_TOTAL, SLOT_H_ACTIVE, SLOT_V_TOTAL, SLOT_V_ACTIVE, SLOT_START_DELAY);
    wait_ns(300.0);
    `ALL_LINKS(checking = 1)

    for (int step = 0; step < 12 && !slot_passed; step++) begin
      int delay = step == 0 ? SLOT_START_DELAY : SLOT_START_DELAY + step - 1;
      int frame = u_source.next_frame;
      int restarts_before[4];
      int packets_before[4];
      int cuts[4];
      reg_write(REG_START_DELAY, delay);
      wait_common_phase();
      fork
        begin
          u_source.frames(1);
          u_source.idle(idle_cycles);
          u_source.frames(1);
        end
        begin
          // Enable once the frame's start event has passed, then feed InfoFrames steadily
          wait (u_source.current_frame == frame
                && u_source.current_line == u_source.first_active_line + 1);
          restart_packet_check(4'hF);
          for (int link = 0; link < 4; link++)
            restarts_before[link] = link_restarts(link);
          reg_write(REG_CONTROL, 32'h0000_000F);
          slot_feeding = 1;
          fork
            while (slot_feeding) begin
              send_packet(8'h89, index++);
              repeat (SLOT_PACKET_CYCLES) @(posedge clk_hdmi);
            end
          join_none
          wait_restart(restarts_before, 4'hF, 8000);
          for (int link = 0; link < 4; link++) begin
            packets_before[link] = link_packet_count(link);
            cuts[link] = cut_line_words(link);
          end
          $display("START_DELAY %0d, %0d idle cycles: lines cut after %0d %0d %0d %0d words",
                   delay, idle_cycles, cuts[0], cuts[1], cuts[2], cuts[3]);

          // Three more lines of packets, then the queues drain
          wait_ns(3.0 * SLOT_H_TOTAL / 4 * 2.0 * HDMI_PERIOD_NS);
          slot_feeding = 0;
          wait (u_source.packet_queue.size() == 0);
          wait_ns(1500.0);
          for (int link = 0; link < 4; link++)
            if (link_packet_count(link) == packets_before[link])
              fail($sformatf("sdi%0d sent no ancillary packet after a start cut its line after %0d words (START_DELAY %0d)",
                             link, cuts[link], delay));
          check_packets();
        end
      join
      `ALL_LINKS(arm_cut(CUT_STOP))
      reg_write(REG_CONTROL, 0);

      // The first step finds where the waiting lines lie. Idle cycles then put the cut half a
      // word before word 61, and every later step moves it on by one clk_core cycle until the
      // cut line keeps word 61.
      if (step == 0)
        idle_cycles = (2 * (SLOT_WORD - cuts[0]) - 1 + SLOT_H_TOTAL / 2) % (SLOT_H_TOTAL / 2);
      else if (step > 1 && last_cut == SLOT_WORD && cuts[0] > SLOT_WORD)
        slot_passed = 1;
      last_cut = cuts[0];
    end
    if (!slot_passed)
      fail("no step ended the START_DELAY count in the cycle in which the packet at word 61 begins");
  endtask

  // Pass-through: three clk_pass stages from the first clock, no reset
  task automatic test_pass();
    logic [287:0] history[$];
    int checked = 0;
    watchdog_us = 10;
    pass_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
               $urandom};
    fork
      reset_all();
      repeat (600) begin
        @(posedge clk_pass);
        history.push_back(pass_in);
        if (history.size() > 3) begin
          logic [287:0] expected = history.pop_front();
          checked++;
          if (pass_out !== expected)
            fail($sformatf("pass_out at clk_pass edge %0d is not pass_in of three edges before",
                           checked + 3));
        end
        @(negedge clk_pass);
        pass_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                   $urandom, $urandom};
      end
    join
    expect_equal("pass_out comparisons", checked, 597);
  endtask

  // One long blanking interval after active line 2 delays line 2 of sub-images 3 and 4, so sdi2
  // and sdi3 miss; all four go black and realign together on the next start
  task automatic test_realign();
    logic [31:0] status;
    longint realign_cycle;
    int restarts_before[4];
    watchdog_us = 80;
    start_links(4'hF);
    reg_write(REG_IRQ_ENABLE, WINDOW_MISS_IRQS);
    u_source.stretch_frame = 1;
    u_source.stretch_line = 4;
    u_source.stretch_cycles = 400;
    u_source.frames(1);
    `ALL_LINKS(allow_black = 1)
    for (int link = 0; link < 4; link++)
      restarts_before[link] = link_restarts(link);
    u_source.start(1, 20);
    begin
      begin
        while (u_link0.black_lines == 0)
          @(posedge clk_sdi);
        reg_read(REG_STATUS, status);
        expect_equal("STATUS.link_black after the miss", status[STATUS_BLACK_LSB +: 4], 4'hF);
        expect_equal("STATUS.link_running after the miss", status[STATUS_RUNNING_LSB +: 4], 0);
        realign_cycle = u_link0.cycle;
        wait_restart(restarts_before, 4'hF, 4000);
        `ALL_LINKS(allow_black = 0)
      end
    end
    for (int link = 0; link < 4; link++)
      expect_range($sformatf("sdi%0d black lines", link), link_black_lines(link), 1, 4);
    for (int link = 0; link < 4; link++)
      wait_video_lines(link, 8, 3000);
    check_alignment(realign_cycle);
    begin
      longint misses;
      read_counter(REG_WINDOW_MISS_COUNT + 12'h8, misses);
      expect_range("WINDOW_MISS_COUNT of sdi2", misses, 1, 4);
      read_counter(REG_WINDOW_MISS_COUNT + 12'hC, misses);
      expect_range("WINDOW_MISS_COUNT of sdi3", misses, 1, 4);
    end
    reg_expect(REG_IRQ_STATUS, link_bits(WINDOW_MISS_IRQS, 4'b1100),
                 link_bits(WINDOW_MISS_IRQS, 4'b1100));
    expect_equal("cfg_irq on a window miss", cfg_irq, 1);
    reg_read(REG_STATUS, status);
    expect_equal("STATUS.link_running after realignment", status[STATUS_RUNNING_LSB +: 4], 4'hF);
    expect_equal("STATUS.link_black after realignment", status[STATUS_BLACK_LSB +: 4], 0);
    wait_ns(1000.0);

    // Window ends: START_DELAY 50 ns inside each end of the range derived for the short raster
    // runs without a miss, and 1400 cycles, past the upper end, misses at the end of the frame
    for (int step = 0; step < 3; step++) begin
      int delay = step == 0 ? 140 : step == 1 ? 872 : 1400;
      int video[4];
      longint misses;
      longint link_misses[4];
      `ALL_LINKS(checking = 0)
      reg_write(REG_CONTROL, 0);
      reg_write(REG_START_DELAY, delay);
      rst_core_n = 0;
      wait_ns(20.0);
      rst_core_n = 1;
      wait_ns(30.0);
      `ALL_LINKS(checking = 1)
      `ALL_LINKS(allow_black = step == 2)
      for (int link = 0; link < 4; link++)
        video[link] = link_video_lines(link);
      reg_write(REG_CONTROL, 32'h0000_000F);
      wait_ns(3.0 * SHORT_V_TOTAL * SHORT_H_TOTAL / 4 * HDMI_PERIOD_NS);
      misses = 0;
      for (int n = 0; n < 4; n++) begin
        read_counter(REG_WINDOW_MISS_COUNT + 12'(4 * n), link_misses[n]);
        misses += link_misses[n];
      end
      $display("START_DELAY %0d: %0d missed lines (%0d %0d %0d %0d), %0d video lines on sdi0",
               delay, misses, link_misses[0], link_misses[1], link_misses[2], link_misses[3],
               link_video_lines(0) - video[0]);
      if (step < 2) begin
        expect_equal($sformatf("missed lines at START_DELAY %0d", delay), misses, 0);
        for (int link = 0; link < 4; link++)
          expect_range($sformatf("sdi%0d video lines at START_DELAY %0d", link, delay),
                       link_video_lines(link) - video[link], 8, 12);
      end else begin
        // sdi0 and sdi1 read the same words as their writers write them, so both miss
        if (link_misses[0] == 0)
          fail("no miss on sdi0 at START_DELAY 1400, beyond the window");
        expect_equal("WINDOW_MISS_COUNT of sdi1 against sdi0 at START_DELAY 1400", link_misses[1],
                     link_misses[0]);
      end
    end

    test_overwrite();
  endtask

  // Readers more than 766 words behind their writers. A raster of 1696 x 16 input pixels and
  // lines with 1536 x 12 active gives W = 128 words and a sub-image frame of 768, so every line
  // buffer counts 768 words once input line 13 is written, 10.0 us after the frame's vsync, and
  // the next frame-start word comes 12.9 us after the vsync. START_DELAY 11000 puts the first
  // active read 1.51 + 9.78 + 0.13 = 11.4 us after the vsync, between the two, so the first read
  // of every link finds its word overwritten. All four count one missed line, go black, and
  // realign together on the next start, where each misses again.
  localparam int OVERWRITE_H_TOTAL = 1696;
  localparam int OVERWRITE_H_ACTIVE = 1536;
  localparam int OVERWRITE_V_TOTAL = 16;
  localparam int OVERWRITE_V_ACTIVE = 12;
  localparam int OVERWRITE_START_DELAY = 11000;

  task automatic test_overwrite();
    logic [31:0] status;
    longint realign_cycle;
    int restarts_before[4];
    int video[4];
    `ALL_LINKS(checking = 0)
    u_source.stop = 1;
    wait (u_source.command == 0);
    u_source.stop = 0;
    reg_write(REG_CONTROL, 0);
    rst_core_n = 0;
    wait_ns(20.0);
    rst_core_n = 1;
    wait_ns(30.0);
    program_raster(OVERWRITE_H_TOTAL, OVERWRITE_H_ACTIVE, OVERWRITE_V_TOTAL, OVERWRITE_V_ACTIVE,
                   OVERWRITE_START_DELAY);
    `ALL_LINKS(checking = 1)
    `ALL_LINKS(allow_black = 1)
    reg_write(REG_CONTROL, 32'h0000_000F);
    for (int link = 0; link < 4; link++) begin
      restarts_before[link] = link_restarts(link);
      video[link] = link_video_lines(link);
    end
    u_source.start(1, 3);

    wait_restart(restarts_before, 4'hF, 14000);
    wait_ns(1000.0);
    for (int n = 0; n < 4; n++)
      reg_expect(REG_WINDOW_MISS_COUNT + 12'(4 * n), 1);
    reg_read(REG_STATUS, status);
    expect_equal("STATUS.link_black after the overwritten reads",
                 status[STATUS_BLACK_LSB +: 4], 4'hF);
    expect_equal("STATUS.link_running after the overwritten reads",
                 status[STATUS_RUNNING_LSB +: 4], 0);
    for (int link = 0; link < 4; link++) begin
      expect_equal($sformatf("sdi%0d video lines with every read overwritten", link),
                   link_video_lines(link) - video[link], 0);
      restarts_before[link] = link_restarts(link);
    end

    wait_restart(restarts_before, 4'hF, 13000);
    realign_cycle = u_link0.restart_cycles[$] - 2;
    wait_ns(1000.0);
    check_alignment(realign_cycle);
    for (int n = 0; n < 4; n++)
      reg_expect(REG_WINDOW_MISS_COUNT + 12'(4 * n), 2);
    u_source.stop = 1;
  endtask

  // Watchdog
  initial begin
    #1us;
    while ($realtime < watchdog_us * 1us)
      #1us;
    fail($sformatf("watchdog: test %s still running at %0.0f us", test_name, watchdog_us));
    finish_test();
  end

  task automatic finish_test();
    int total;
    total = errors + u_axi.errors + link_errors();
    $display("links: %0d %0d %0d %0d video lines, %0d words checked on sdi0, %0d CRCs checked",
             u_link0.video_lines, u_link1.video_lines, u_link2.video_lines, u_link3.video_lines,
             u_link0.active_words_checked, u_link0.crc_checked);
    $display("sdi0: %0d vertical-blanking lines while waiting, %0d starts of line 1, %0d stops, %0d resumes",
             u_link0.filler_lines, u_link0.restarts, u_link0.stops, u_link0.resumes);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      string reason = first_failure;
      if (reason == "")
        reason = u_link0.first_error != "" ? u_link0.first_error : u_link1.first_error != "" ?
                 u_link1.first_error : u_link2.first_error != "" ? u_link2.first_error :
                 u_link3.first_error != "" ? u_link3.first_error : "AXI handshake";
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, total, reason);
    end
    $finish;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "align";
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    void'($urandom(seed));
    test_chosen = 1;
    if (!(test_name inside {"workload", "align", "axi_reset", "raster", "reset_hdmi", "reset_core",
                            "reset_sdi", "reset_all", "drops_underflow", "anc", "pass", "realign"})) begin
      fail({"unknown test ", test_name});
      finish_test();
    end
  end

  // One process per test keeps each one a routine of its own in the compiled model
  `define RUN(name, call) initial begin wait (test_chosen); if (test_name == name) begin call; finish_test(); end end

  `RUN("workload", test_workload())
  `RUN("align", test_align())
  `RUN("axi_reset", test_axi_reset())
  `RUN("raster", test_raster())
  `RUN("reset_hdmi", test_reset_one("hdmi"))
  `RUN("reset_core", test_reset_one("core"))
  `RUN("reset_sdi", test_reset_one("sdi"))
  `RUN("reset_all", test_reset_all())
  `RUN("drops_underflow", test_drops_underflow())
  `RUN("anc", test_anc())
  `RUN("pass", test_pass())
  `RUN("realign", test_realign())

endmodule
