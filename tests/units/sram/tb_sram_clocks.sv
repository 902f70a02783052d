`timescale 1ns/1ps

module tb_sram_clocks;
  import dfe_pkg::*;

  localparam int MEMORIES = 3;
  localparam int CLOCKS = 4;
  localparam int POOL = 32;
  localparam int MAX_CYCLES = 4096;
  localparam int START = 8;

  localparam byte NONE = 0;
  localparam byte READ = 1;
  localparam byte WRITE = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #6.41 clk = !clk;

  // WRAPPERS
  // Two requesters a port, because Icarus leaves the selected request unknown when there is one.
  mem_req_t  [1:0] buffer_port0 = '0;
  mem_read_t [1:0] buffer_port1 = '0;
  mem_req_t  [1:0] taps_port0 = '0;
  mem_read_t [1:0] taps_port1 = '0;
  mem_req_t  [1:0] llr_port0 = '0;
  mem_read_t [1:0] llr_port1 = '0;
  logic [31:0] port0_data [MEMORIES];
  logic [31:0] port1_data [MEMORIES];
  logic [7:0]  llr_port0_data;
  logic [7:0]  llr_port1_data;

  dfe_sram_512x32 #(.PORT0_REQUESTERS(2), .PORT1_REQUESTERS(2)) u_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .port0_request (buffer_port0),
    .port1_request (buffer_port1),
    .port0_data    (port0_data[0]),
    .port1_data    (port1_data[0])
  );

  dfe_sram_256x32 #(.PORT0_REQUESTERS(2), .PORT1_REQUESTERS(2)) u_taps (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .port0_request (taps_port0),
    .port1_request (taps_port1),
    .port0_data    (port0_data[1]),
    .port1_data    (port1_data[1])
  );

  dfe_sram_1024x8 #(.PORT0_REQUESTERS(2), .PORT1_REQUESTERS(2)) u_llr (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .port0_request (llr_port0),
    .port1_request (llr_port1),
    .port0_data    (llr_port0_data),
    .port1_data    (llr_port1_data)
  );

  assign port0_data[2] = {24'd0, llr_port0_data};
  assign port1_data[2] = {24'd0, llr_port1_data};

  // MEMORY PROPERTIES
  function automatic string memory_name(input int memory);
    case (memory)
      0: return "512x32";
      1: return "256x32";
      default: return "1024x8";
    endcase
  endfunction

  function automatic int depth(input int memory);
    return (memory == 0) ? 512 : (memory == 1) ? 256 : 1024;
  endfunction

  function automatic int latency(input int memory);
    return (memory == 0) ? 4 : 3;
  endfunction

  function automatic int clock_count(input int memory);
    return (memory == 0) ? 4 : (memory == 1) ? 3 : 2;
  endfunction

  function automatic logic [31:0] data_mask(input int memory);
    return (memory == 2) ? 32'h0000_00FF : 32'hFFFF_FFFF;
  endfunction

  function automatic string clock_name(input int memory, input int index);
    case (index)
      0: return "port 0 (u_macro.clk0)";
      1: return "port 1 (u_macro.clk1)";
      2: return (memory == 0) ? "capture1 (edge_clk)" : "read stage (read_clk)";
      default: return "band (band_clk)";
    endcase
  endfunction

  // EDGE COUNTERS
  int edges [MEMORIES][CLOCKS];

  always @(posedge u_buffer.u_macro.clk0) edges[0][0]++;
  always @(posedge u_buffer.u_macro.clk1) edges[0][1]++;
  always @(posedge u_buffer.edge_clk)     edges[0][2]++;
  always @(posedge u_buffer.band_clk)     edges[0][3]++;
  always @(posedge u_taps.u_macro.clk0)   edges[1][0]++;
  always @(posedge u_taps.u_macro.clk1)   edges[1][1]++;
  always @(posedge u_taps.read_clk)       edges[1][2]++;
  always @(posedge u_llr.u_macro.clk0)    edges[2][0]++;
  always @(posedge u_llr.u_macro.clk1)    edges[2][1]++;

  wire [CLOCKS-1:0] clock_level [MEMORIES];

  assign clock_level[0] = {u_buffer.band_clk, u_buffer.edge_clk, u_buffer.u_macro.clk1, u_buffer.u_macro.clk0};
  assign clock_level[1] = {1'b0, u_taps.read_clk, u_taps.u_macro.clk1, u_taps.u_macro.clk0};
  assign clock_level[2] = {2'b00, u_llr.u_macro.clk1, u_llr.u_macro.clk0};

  // BENCH STATE
  int          cycle = 0;
  int          expected [MEMORIES][CLOCKS];
  int          edge_errors = 0;
  int          data_errors = 0;
  int          reads_checked = 0;
  string       first_error = "";
  int          first_error_cycle = 0;
  logic [31:0] reference [MEMORIES][1024];
  int          pool [MEMORIES][POOL];

  // Requests by the cycle in which they were held. A reset clears alive for those it catches.
  byte         kind0 [MEMORIES][MAX_CYCLES];
  int          address0 [MEMORIES][MAX_CYCLES];
  logic [31:0] data0 [MEMORIES][MAX_CYCLES];
  bit          alive0 [MEMORIES][MAX_CYCLES];
  logic [31:0] read0_value [MEMORIES][MAX_CYCLES];
  int          address1 [MEMORIES][MAX_CYCLES];
  bit          alive1 [MEMORIES][MAX_CYCLES];
  logic [31:0] read1_value [MEMORIES][MAX_CYCLES];
  bit          scan [MAX_CYCLES];

  // Plan for the next cycle
  byte         next_kind0 [MEMORIES];
  int          next_address0 [MEMORIES];
  logic [31:0] next_data0 [MEMORIES];
  bit          next_read1 [MEMORIES];
  int          next_address1 [MEMORIES];
  bit          next_scan = 1'b0;
  int          next_reset = 0;     // 1 assert, 2 release
  bit          next_pulse = 1'b0;

  string       fault = "";
  int          fault_memory = 0;
  bit          pulse_forced = 1'b0;
  bit          pulse_done = 1'b0;

  // RANDOM SOURCE
  int unsigned state = 32'h1234_5678;

  function automatic int unsigned draw(input int unsigned bound);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state % bound;
  endfunction

  function automatic logic [31:0] random_word();
    void'(draw(2));
    return state;
  endfunction

  function automatic bit chance(input int percent);
    return draw(100) < percent;
  endfunction

  // ERRORS
  task automatic report_error(input bit is_edge, input string message);
    if (is_edge) begin
      edge_errors++;
    end else begin
      data_errors++;
    end
    if (first_error == "") begin
      first_error = message;
      first_error_cycle = cycle;
    end
    if (edge_errors + data_errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // FAULT INJECTION
  logic fault_level = 1'b1;

  task automatic force_enable(input logic value);
    fault_level = value;
    case (fault_memory)
      0: force u_buffer.u_gate_port0.enable = fault_level;
      1: force u_taps.u_gate_port0.enable = fault_level;
      default: force u_llr.u_gate_port0.enable = fault_level;
    endcase
  endtask

  task automatic release_enable();
    case (fault_memory)
      0: release u_buffer.u_gate_port0.enable;
      1: release u_taps.u_gate_port0.enable;
      default: release u_llr.u_gate_port0.enable;
    endcase
  endtask

  // EXPECTED EDGES
  // Runs at every rising edge of clk, before this cycle's requests are driven. A request held
  // in cycle c clocks its port at c + 2 and its read stages at c + 3 and c + 4.
  function automatic bit held(input int memory, input int port, input int age, input bit reads_only);
    int c;
    c = cycle - age;
    if (c < 0) begin
      return 1'b0;
    end
    if (port == 0) begin
      return alive0[memory][c] && (!reads_only || kind0[memory][c] == READ);
    end
    return alive1[memory][c];
  endfunction

  task automatic model_edge();
    bit want [CLOCKS];
    int c;
    bit scan_edge;

    // Requests of the last cycle are not taken while reset is low at this edge.
    if (!rst_n) begin
      for (int memory = 0; memory < MEMORIES; memory++) begin
        alive0[memory][cycle - 1] = 1'b0;
        alive1[memory][cycle - 1] = 1'b0;
      end
    end

    scan_edge = scan[cycle - 1];
    c = cycle - 2;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      want[0] = scan_edge || held(memory, 0, 2, 1'b0);
      want[1] = scan_edge || held(memory, 1, 2, 1'b0);
      want[2] = 1'b0;
      want[3] = 1'b0;
      if (memory == 0) begin
        want[2] = scan_edge || held(0, 1, 3, 1'b0);
        want[3] = scan_edge || held(0, 0, 3, 1'b1) || held(0, 0, 4, 1'b1) || held(0, 1, 4, 1'b0);
      end else if (memory == 1) begin
        want[2] = scan_edge || held(1, 0, 3, 1'b1) || held(1, 1, 3, 1'b0);
      end
      if (cycle > START) begin
        for (int index = 0; index < clock_count(memory); index++) begin
          expected[memory][index] += want[index];
        end
      end

      // The macro writes and reads at the falling edge after its port edge.
      if (held(memory, 0, 2, 1'b0)) begin
        if (kind0[memory][c] == WRITE) begin
          reference[memory][address0[memory][c]] = data0[memory][c] & data_mask(memory);
        end else begin
          read0_value[memory][c] = reference[memory][address0[memory][c]];
        end
      end
      if (held(memory, 1, 2, 1'b0)) begin
        read1_value[memory][c] = reference[memory][address1[memory][c]];
      end
    end
  endtask

  // CHECKS
  // Run 3 ns after the rising edge, when every gated clock of this edge has risen.
  task automatic check_cycle();
    int   c;
    logic level;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if (cycle == START) begin
        for (int index = 0; index < CLOCKS; index++) begin
          edges[memory][index] = 0;
          expected[memory][index] = 0;
        end
      end else if (cycle > START) begin
        for (int index = 0; index < clock_count(memory); index++) begin
          // Copied out first, because Icarus reports a bit select with a variable index as unknown.
          level = clock_level[memory][index];
          if ($isunknown(level)) begin
            report_error(1'b1, $sformatf("%s %s is unknown", memory_name(memory), clock_name(memory, index)));
          end
          if (edges[memory][index] != expected[memory][index]) begin
            report_error(1'b1, $sformatf("%s %s has %0d edges, expected %0d", memory_name(memory),
                                         clock_name(memory, index), edges[memory][index], expected[memory][index]));
            expected[memory][index] = edges[memory][index];
          end
        end
      end

      c = cycle - latency(memory);
      if (c >= 0 && alive0[memory][c] && kind0[memory][c] == READ) begin
        reads_checked++;
        if (port0_data[memory] !== read0_value[memory][c]) begin
          report_error(1'b0, $sformatf("%s port 0 read of address %0d from cycle %0d gave %h, expected %h",
                                       memory_name(memory), address0[memory][c], c, port0_data[memory],
                                       read0_value[memory][c]));
        end
      end
      if (c >= 0 && alive1[memory][c]) begin
        reads_checked++;
        if (port1_data[memory] !== read1_value[memory][c]) begin
          report_error(1'b0, $sformatf("%s port 1 read of address %0d from cycle %0d gave %h, expected %h",
                                       memory_name(memory), address1[memory][c], c, port1_data[memory],
                                       read1_value[memory][c]));
        end
      end
    end
  endtask

  // CYCLE
  // Requests and scan_en change 1 ns after the rising edge, reset 4 ns after it, both well
  // ahead of the falling edge at which the gate latches open.
  task automatic run_cycle();
    mem_req_t  request0;
    mem_read_t request1;
    int        requester0;
    int        requester1;

    @(posedge clk);
    cycle++;
    if (cycle >= MAX_CYCLES) begin
      $display("FAIL sram_clocks: traffic longer than %0d cycles", MAX_CYCLES);
      $finish;
    end
    model_edge();

    #1;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      kind0[memory][cycle] = next_kind0[memory];
      address0[memory][cycle] = next_address0[memory];
      data0[memory][cycle] = next_data0[memory];
      alive0[memory][cycle] = next_kind0[memory] != NONE;
      address1[memory][cycle] = next_address1[memory];
      alive1[memory][cycle] = next_read1[memory];

      request0 = '0;
      request0.enable = next_kind0[memory] != NONE;
      request0.write = next_kind0[memory] == WRITE;
      request0.address = 10'(next_address0[memory]);
      request0.data = next_data0[memory];
      request1 = '0;
      request1.enable = next_read1[memory];
      request1.address = 10'(next_address1[memory]);
      requester0 = draw(2);
      requester1 = draw(2);
      case (memory)
        0: begin
          buffer_port0 = '0;
          buffer_port1 = '0;
          buffer_port0[requester0] = request0;
          buffer_port1[requester1] = request1;
        end
        1: begin
          taps_port0 = '0;
          taps_port1 = '0;
          taps_port0[requester0] = request0;
          taps_port1[requester1] = request1;
        end
        default: begin
          llr_port0 = '0;
          llr_port1 = '0;
          llr_port0[requester0] = request0;
          llr_port1[requester1] = request1;
        end
      endcase
    end
    scan[cycle] = next_scan;
    scan_en = next_scan;

    if (pulse_forced) begin
      release_enable();
      pulse_forced = 1'b0;
    end
    if (next_pulse && (fault == "enable_pulse" || fault == "enable_drop") && !pulse_done) begin
      force_enable(fault == "enable_pulse");
      pulse_forced = 1'b1;
      pulse_done = 1'b1;
    end

    #2;
    check_cycle();

    // An asserted reset clears every request in flight, and the one held now.
    #1;
    if (next_reset == 1) begin
      rst_n = 1'b0;
      for (int memory = 0; memory < MEMORIES; memory++) begin
        for (int c = cycle - 4; c <= cycle; c++) begin
          if (c >= 0) begin
            alive0[memory][c] = 1'b0;
            alive1[memory][c] = 1'b0;
          end
        end
      end
    end else if (next_reset == 2) begin
      rst_n = 1'b1;
    end
    next_reset = 0;
    next_pulse = 1'b0;
  endtask

  // PLANNING
  task automatic plan_idle();
    for (int memory = 0; memory < MEMORIES; memory++) begin
      next_kind0[memory] = NONE;
      next_read1[memory] = 1'b0;
    end
  endtask

  function automatic int any_address(input int memory);
    return pool[memory][draw(POOL)];
  endfunction

  // A port 1 read of the word that port 0 writes in the same cycle is outside the contract.
  task automatic avoid_collision(input int memory);
    if (next_kind0[memory] == WRITE && next_read1[memory] && next_address0[memory] == next_address1[memory]) begin
      next_address1[memory] = (next_address1[memory] == pool[memory][0]) ? pool[memory][1] : pool[memory][0];
    end
  endtask

  task automatic plan_port0(input int memory, input byte kind, input int address);
    next_kind0[memory] = kind;
    next_address0[memory] = address;
    next_data0[memory] = random_word() & data_mask(memory);
  endtask

  task automatic plan_random_port0(input int memory, input int write_percent);
    byte kind;
    kind = chance(write_percent) ? WRITE : READ;
    plan_port0(memory, kind, any_address(memory));
  endtask

  task automatic plan_random(input int port0_percent, input int port1_percent, input int write_percent);
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if (chance(port0_percent)) begin
        plan_random_port0(memory, write_percent);
      end else begin
        next_kind0[memory] = NONE;
      end
      next_read1[memory] = chance(port1_percent);
      next_address1[memory] = any_address(memory);
      avoid_collision(memory);
    end
  endtask

  task automatic random_cycles(input int count, input int port0_percent, input int port1_percent,
                               input int write_percent);
    repeat (count) begin
      plan_random(port0_percent, port1_percent, write_percent);
      run_cycle();
    end
  endtask

  task automatic idle_cycles(input int count);
    plan_idle();
    repeat (count) run_cycle();
  endtask

  // RESULT
  task automatic finish_run();
    int total;
    total = 0;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      for (int index = 0; index < clock_count(memory); index++) begin
        $display("edges %s %s: %0d, expected %0d", memory_name(memory), clock_name(memory, index),
                 edges[memory][index], expected[memory][index]);
        total += edges[memory][index];
      end
    end
    $display("cycles %0d, reads checked %0d, edge errors %0d, data errors %0d", cycle, reads_checked,
             edge_errors, data_errors);
    if (reads_checked == 0 || total == 0) begin
      $display("FAIL sram_clocks: the bench checked nothing");
    end else if (edge_errors == 0 && data_errors == 0) begin
      $display("PASS sram_clocks: %0d edges on 9 clocks, %0d reads", total, reads_checked);
    end else begin
      $display("FAIL sram_clocks: %0d edge errors, %0d data errors, first in cycle %0d: %s", edge_errors,
               data_errors, first_error_cycle, first_error);
    end
    $finish;
  endtask

  // TRAFFIC
  int gaps [8];
  int target [MEMORIES];

  initial begin
    int seed;
    int pick;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    state = 32'h9E37_79B9 ^ seed;
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("fault_memory=%d", fault_memory));
    if (fault != "" && fault != "enable_on" && fault != "enable_off" && fault != "enable_pulse" &&
        fault != "enable_drop") begin
      $display("FAIL sram_clocks: unknown fault %s", fault);
      $finish;
    end
    if (fault_memory < 0 || fault_memory >= MEMORIES) begin
      $display("FAIL sram_clocks: no memory %0d", fault_memory);
      $finish;
    end

    for (int memory = 0; memory < MEMORIES; memory++) begin
      pool[memory][0] = 0;
      pool[memory][1] = depth(memory) - 1;
      pool[memory][2] = depth(memory) / 2;
      for (int index = 3; index < POOL; index++) begin
        pool[memory][index] = draw(depth(memory));
      end
      for (int address = 0; address < 1024; address++) begin
        reference[memory][address] = 'x;
      end
    end
    plan_idle();

    // reset, then counting from cycle START
    idle_cycles(4);
    next_reset = 2;
    idle_cycles(START - 4);
    if (fault == "enable_on") begin
      force_enable(1'b1);
    end else if (fault == "enable_off") begin
      force_enable(1'b0);
    end

    // preload, back to back on port 0
    for (int index = 0; index < POOL; index++) begin
      plan_idle();
      for (int memory = 0; memory < MEMORIES; memory++) begin
        plan_port0(memory, WRITE, pool[memory][index]);
      end
      run_cycle();
    end
    idle_cycles(3);

    // random mix
    random_cycles(600, 50, 50, 40);
    idle_cycles(2);

    // single requests between idle gaps
    gaps = '{1, 2, 3, 4, 5, 7, 9, 12};
    for (int round = 0; round < 4; round++) begin
      for (int index = 0; index < 8; index++) begin
        plan_idle();
        for (int memory = 0; memory < MEMORIES; memory++) begin
          pick = (round == 1 && gaps[index] == 7) ? 2 : draw(3);
          if (pick != 1) begin
            plan_random_port0(memory, 40);
          end
          next_read1[memory] = pick != 0;
          next_address1[memory] = any_address(memory);
          avoid_collision(memory);
        end
        run_cycle();

        // A pulse fault goes in the fourth idle cycle, where no port 0 edge is due, and a drop
        // fault in the first, where the edge of the request above is due.
        plan_idle();
        for (int idle = 0; idle < gaps[index]; idle++) begin
          next_pulse = round == 1 && gaps[index] == 7 && idle == (fault == "enable_drop" ? 0 : 3);
          run_cycle();
        end
      end
    end

    // back to back on both ports
    for (int burst = 0; burst < 3; burst++) begin
      for (int index = 0; index < 24; index++) begin
        for (int memory = 0; memory < MEMORIES; memory++) begin
          if (burst == 0) begin
            plan_port0(memory, READ, any_address(memory));
          end else if (burst == 1) begin
            plan_port0(memory, index % 2 ? READ : WRITE, any_address(memory));
          end else begin
            plan_random_port0(memory, 50);
          end
          next_read1[memory] = 1'b1;
          next_address1[memory] = any_address(memory);
          avoid_collision(memory);
        end
        run_cycle();
      end
      idle_cycles(burst + 1);
    end

    // read after write to one address
    for (int round = 0; round < 12; round++) begin
      for (int memory = 0; memory < MEMORIES; memory++) begin
        target[memory] = any_address(memory);
      end
      for (int step = 0; step < 7; step++) begin
        plan_idle();
        for (int memory = 0; memory < MEMORIES; memory++) begin
          case (step)
            0: begin
              plan_port0(memory, WRITE, target[memory]);
              next_read1[memory] = 1'b1;
              next_address1[memory] = any_address(memory);
              avoid_collision(memory);
            end
            1, 3: begin
              plan_port0(memory, READ, target[memory]);
              next_read1[memory] = 1'b1;
              next_address1[memory] = target[memory];
            end
            2, 4, 5: plan_port0(memory, WRITE, target[memory]);
            default: begin
              next_read1[memory] = 1'b1;
              next_address1[memory] = target[memory];
            end
          endcase
        end
        run_cycle();
      end
      idle_cycles(round % 4);
    end

    // reset in mid-access, held over one to three edges, with requests going on under it
    for (int round = 0; round < 9; round++) begin
      random_cycles(3 + round, 80, 80, 40);
      plan_random(80, 80, 40);
      next_reset = 1;
      run_cycle();
      random_cycles(round % 3, 80, 80, 40);
      plan_random(80, 80, 40);
      next_reset = 2;
      run_cycle();
      random_cycles(6, 80, 80, 40);
    end
    idle_cycles(3);

    // scan enable, alone and under traffic and reset
    next_scan = 1'b1;
    idle_cycles(8);
    random_cycles(10, 50, 50, 40);
    plan_random(50, 50, 40);
    next_reset = 1;
    run_cycle();
    random_cycles(2, 50, 50, 40);
    plan_random(50, 50, 40);
    next_reset = 2;
    run_cycle();
    random_cycles(16, 50, 50, 40);
    next_scan = 1'b0;
    random_cycles(10, 50, 50, 40);
    for (int width = 1; width <= 3; width++) begin
      next_scan = 1'b1;
      random_cycles(width, 30, 30, 40);
      next_scan = 1'b0;
      random_cycles(4, 30, 30, 40);
    end
    idle_cycles(3);

    // sparse and dense random traffic
    random_cycles(150, 10, 10, 40);
    random_cycles(150, 90, 90, 40);
    idle_cycles(8);

    finish_run();
  end

endmodule
