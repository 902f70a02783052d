`timescale 1ns/1ps

module tb_sram;
  import dfe_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.41 clk = !clk;

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // WRAPPERS
  mem_req_t  [1:0] buffer_port0 = '0;
  mem_read_t [1:0] buffer_port1 = '0;
  mem_req_t  [1:0] taps_port0 = '0;
  mem_read_t [1:0] taps_port1 = '0;
  mem_req_t  [1:0] llr_port0 = '0;
  mem_read_t [1:0] llr_port1 = '0;
  logic [31:0] port0_data [3];
  logic [31:0] port1_data [3];
  logic [7:0]  llr_port0_data;
  logic [7:0]  llr_port1_data;

  dfe_sram_512x32 #(.PORT0_REQUESTERS(2), .PORT1_REQUESTERS(2)) u_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .port0_request (buffer_port0),
    .port1_request (buffer_port1),
    .port0_data    (port0_data[0]),
    .port1_data    (port1_data[0])
  );

  dfe_sram_256x32 #(.PORT0_REQUESTERS(2), .PORT1_REQUESTERS(2)) u_taps (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .port0_request (taps_port0),
    .port1_request (taps_port1),
    .port0_data    (port0_data[1]),
    .port1_data    (port1_data[1])
  );

  dfe_sram_1024x8 #(.PORT0_REQUESTERS(2), .PORT1_REQUESTERS(2)) u_llr (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .port0_request (llr_port0),
    .port1_request (llr_port1),
    .port0_data    (llr_port0_data),
    .port1_data    (llr_port1_data)
  );

  assign port0_data[2] = {24'd0, llr_port0_data};
  assign port1_data[2] = {24'd0, llr_port1_data};

  // REQUEST DRIVERS
  // Requests change just after the rising edge, so cycle c is the cycle they are held.
  task automatic set_port0(input int memory, input int requester, input mem_req_t request);
    case (memory)
      0: buffer_port0[requester] = request;
      1: taps_port0[requester] = request;
      default: llr_port0[requester] = request;
    endcase
  endtask

  task automatic set_port1(input int memory, input int requester, input mem_read_t request);
    case (memory)
      0: buffer_port1[requester] = request;
      1: taps_port1[requester] = request;
      default: llr_port1[requester] = request;
    endcase
  endtask

  task automatic request_write(input int memory, input int requester, input int address, input logic [31:0] value);
    mem_req_t request;
    request.enable = 1'b1;
    request.write = 1'b1;
    request.address = 10'(address);
    request.data = value;
    #1;
    set_port0(memory, requester, request);
  endtask

  task automatic request_read0(input int memory, input int requester, input int address);
    mem_req_t request;
    request.enable = 1'b1;
    request.write = 1'b0;
    request.address = 10'(address);
    request.data = '0;
    #1;
    set_port0(memory, requester, request);
  endtask

  task automatic request_read1(input int memory, input int requester, input int address);
    mem_read_t request;
    request.enable = 1'b1;
    request.address = 10'(address);
    #1;
    set_port1(memory, requester, request);
  endtask

  task automatic idle(input int memory);
    #1;
    for (int requester = 0; requester < 2; requester++) begin
      set_port0(memory, requester, '0);
      set_port1(memory, requester, '0);
    end
  endtask

  function automatic logic [31:0] pattern(input int memory, input int address);
    logic [31:0] value;
    value = 32'hC0DE_0000 ^ (address * 32'h0001_0203) ^ (memory << 28);
    return (memory == 2) ? {24'd0, value[7:0]} : value;
  endfunction

  // LATENCY
  // Reads on both ports are checked in cycle c + latency, and must not show in the cycle before.
  task automatic test_latency(input int memory, input int latency, input int depth);
    int addresses[4];
    addresses = '{3, depth - 1, depth / 2, 17};
    for (int i = 0; i < 4; i++) begin
      @(posedge clk);
      idle(memory);
      request_write(memory, i % 2, addresses[i], pattern(memory, addresses[i]));
    end
    @(posedge clk);
    idle(memory);

    // read-after-write at c + 2
    @(posedge clk);
    request_write(memory, 0, 40, pattern(memory, 40));
    @(posedge clk);
    idle(memory);
    @(posedge clk);
    request_read1(memory, 1, 40);
    @(posedge clk);
    idle(memory);
    repeat (latency - 2) @(posedge clk);
    #2;
    check(port1_data[memory] !== pattern(memory, 40), "port 1 data early");
    @(posedge clk);
    #2;
    check(port1_data[memory] === pattern(memory, 40), $sformatf("memory %0d read after write at c + 2 gave %h", memory, port1_data[memory]));

    for (int i = 0; i < 4; i++) begin
      @(posedge clk);
      request_read0(memory, (i + 1) % 2, addresses[i]);
      request_read1(memory, i % 2, addresses[3 - i]);
      @(posedge clk);
      idle(memory);
      repeat (latency - 2) @(posedge clk);
      #2;
      check(port0_data[memory] !== pattern(memory, addresses[i]), "port 0 data early");
      @(posedge clk);
      #2;
      check(port0_data[memory] === pattern(memory, addresses[i]),
            $sformatf("memory %0d port 0 address %0d gave %h", memory, addresses[i], port0_data[memory]));
      check(port1_data[memory] === pattern(memory, addresses[3 - i]),
            $sformatf("memory %0d port 1 address %0d gave %h", memory, addresses[3 - i], port1_data[memory]));
    end
  endtask

  initial begin
    #20;
    rst_n = 1'b1;
    test_latency(0, 4, 512);
    test_latency(1, 3, 256);
    test_latency(2, 3, 1024);

    // two requesters on one port; the wrapper's assertion must fire
    if ($test$plusargs("conflict")) begin
      @(posedge clk);
      request_read0(1, 0, 5);
      request_read0(1, 1, 6);
      @(posedge clk);
      idle(1);
      @(posedge clk);
      @(posedge clk);
    end

    // port 0 writing the address that port 1 reads in the same cycle
    if ($test$plusargs("collision")) begin
      @(posedge clk);
      request_write(1, 0, 9, 32'h1);
      request_read1(1, 0, 9);
      @(posedge clk);
      idle(1);
      @(posedge clk);
      @(posedge clk);
    end

    if (errors == 0) begin
      $display("PASS sram");
    end else begin
      $display("FAIL sram: %0d errors", errors);
    end
    $finish;
  end

endmodule
