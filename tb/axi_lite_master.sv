// AXI4-Lite master for the LOESS-H2S testbench, clocked by the block's cfg_clk
module axi_lite_master (
  input  logic        clk,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic [2:0]  awprot,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  output logic [2:0]  arprot,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  // A handshake that has not completed after this many cfg_clk cycles is an error
  int timeout_cycles = 200;
  int errors = 0;
  int transfers = 0;

  // Set when a transfer is presented while cfg_clk is stopped, so that it waits for the first edge
  bit start_now = 0;

  initial begin
    awvalid = 0;
    awaddr = 0;
    awprot = 0;
    wvalid = 0;
    wdata = 0;
    wstrb = 0;
    bready = 0;
    arvalid = 0;
    araddr = 0;
    arprot = 0;
    rready = 0;
  end

  // Inputs change 1 ps after the falling edge and ready and valid are sampled there, so that
  // a combinational ready that follows valid is seen before the rising edge that transfers.
  task automatic settle();
    @(negedge clk);
    #1ps;
  endtask

  task automatic fail(string what);
    errors++;
    $display("ERROR axi: %s at %0t", what, $realtime);
  endtask

  task automatic address_write(input logic [11:0] address);
    int cycles = 0;
    awvalid = 1;
    awaddr = address;
    awprot = 3'($urandom);
    #1ps;
    while (!awready) begin
      settle();
      if (++cycles > timeout_cycles) begin
        fail($sformatf("awready never came for %03h", address));
        break;
      end
    end
    @(posedge clk);
    settle();
    awvalid = 0;
    awaddr = 12'($urandom);
  endtask

  task automatic data_write(input logic [31:0] data, input logic [3:0] strobe);
    int cycles = 0;
    wvalid = 1;
    wdata = data;
    wstrb = strobe;
    #1ps;
    while (!wready) begin
      settle();
      if (++cycles > timeout_cycles) begin
        fail("wready never came");
        break;
      end
    end
    @(posedge clk);
    settle();
    wvalid = 0;
    wdata = $urandom;
  endtask

  task automatic response_write(output logic [1:0] response);
    int cycles = 0;
    bready = 1;
    #1ps;
    while (!bvalid) begin
      settle();
      if (++cycles > timeout_cycles) begin
        fail("bvalid never came");
        break;
      end
    end
    response = bresp;
    @(posedge clk);
    settle();
    bready = 0;
  endtask

  task automatic address_read(input logic [11:0] address);
    int cycles = 0;
    arvalid = 1;
    araddr = address;
    arprot = 3'($urandom);
    #1ps;
    while (!arready) begin
      settle();
      if (++cycles > timeout_cycles) begin
        fail($sformatf("arready never came for %03h", address));
        break;
      end
    end
    @(posedge clk);
    settle();
    arvalid = 0;
    araddr = 12'($urandom);
  endtask

  task automatic response_read(output logic [31:0] data, output logic [1:0] response);
    int cycles = 0;
    rready = 1;
    #1ps;
    while (!rvalid) begin
      settle();
      if (++cycles > timeout_cycles) begin
        fail("rvalid never came");
        break;
      end
    end
    data = rdata;
    response = rresp;
    @(posedge clk);
    settle();
    rready = 0;
  endtask

  // Several writes in flight: every W beat is offered as soon as the one before it is taken,
  // the addresses follow address_lag cycles behind, and each response is taken response_lag
  // cycles after bvalid rises, so the slave meets W beats while its write is still pending.
  logic [11:0] queued_addresses[$];
  logic [31:0] queued_data[$];
  logic [1:0] queued_responses[$];
  int address_lag = 3;
  int response_lag = 5;

  task automatic data_writes();
    foreach (queued_data[i])
      data_write(queued_data[i], 4'hF);
  endtask

  task automatic address_writes();
    repeat (address_lag)
      settle();
    foreach (queued_addresses[i])
      address_write(queued_addresses[i]);
  endtask

  task automatic responses_write();
    queued_responses.delete();
    foreach (queued_addresses[i]) begin
      int cycles = 0;
      while (!bvalid) begin
        settle();
        if (++cycles > timeout_cycles) begin
          fail($sformatf("bvalid never came for write %0d of %0d", i + 1,
                         queued_addresses.size()));
          return;
        end
      end
      repeat (response_lag) begin
        settle();
        if (!bvalid)
          fail("bvalid fell before bready");
      end
      bready = 1;
      queued_responses.push_back(bresp);
      @(posedge clk);
      settle();
      bready = 0;
    end
  endtask

  // Requests are served one at a time by the process below, so that a call site holds only the
  // request and its wait. Kinds: 1 write, 2 read, 3 write and read together, 4 write with W
  // three cycles ahead of AW, 5 write with AW four cycles ahead of W, 6 the queued writes.
  int request = 0;
  logic [11:0] request_address;
  logic [11:0] request_read_address;
  logic [31:0] request_data;
  logic [3:0] request_strobe;
  logic [1:0] write_response;
  logic [1:0] read_response;
  logic [31:0] read_data;

  initial forever begin
    wait (request != 0);
    if (!start_now)
      settle();
    case (request)
      1: fork
        address_write(request_address);
        data_write(request_data, request_strobe);
        response_write(write_response);
      join
      2: fork
        address_read(request_read_address);
        response_read(read_data, read_response);
      join
      3: fork
        address_write(request_address);
        data_write(request_data, request_strobe);
        response_write(write_response);
        address_read(request_read_address);
        response_read(read_data, read_response);
      join
      4: fork
        data_write(request_data, request_strobe);
        begin
          repeat (3)
            settle();
          address_write(request_address);
        end
        response_write(write_response);
      join
      5: fork
        address_write(request_address);
        begin
          repeat (4)
            settle();
          data_write(request_data, request_strobe);
        end
        response_write(write_response);
      join
      default: fork
        data_writes();
        address_writes();
        responses_write();
      join
    endcase
    transfers++;
    request = 0;
  end

  task automatic write(input logic [11:0] address, input logic [31:0] data,
                       input logic [3:0] strobe, output logic [1:0] response, input int kind = 1);
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    request = kind;
    wait (request == 0);
    response = write_response;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data,
                      output logic [1:0] response);
    request_read_address = address;
    request = 2;
    wait (request == 0);
    data = read_data;
    response = read_response;
  endtask

  task automatic write_queued(input logic [11:0] addresses[$], input logic [31:0] data[$],
                              output logic [1:0] responses[$]);
    queued_addresses = addresses;
    queued_data = data;
    request = 6;
    wait (request == 0);
    responses = queued_responses;
  endtask

  task automatic write_and_read(input logic [11:0] address, input logic [31:0] data,
                                input logic [11:0] read_address, output logic [1:0] response,
                                output logic [31:0] data_read, output logic [1:0] response_read);
    request_address = address;
    request_data = data;
    request_strobe = 4'hF;
    request_read_address = read_address;
    request = 3;
    wait (request == 0);
    response = write_response;
    data_read = read_data;
    response_read = read_response;
  endtask

endmodule
