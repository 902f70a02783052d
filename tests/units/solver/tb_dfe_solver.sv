// Solver against the model's tap words, on the memory wrappers and kit SRAM models.
`timescale 1ns / 1ps

module tb_dfe_solver;

  localparam int COV_WORDS = 512;
  localparam int TAPS_WORDS = 256;
  localparam int TIMEOUT = 20000;
  localparam int CYCLE_BUDGET = 12000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // CLOCK GATE
  // The enable rises one cycle before start and falls two cycles after done.
  logic solver_enable = 1'b0;
  logic solver_enable_latched;
  logic solver_clk;

  always_latch begin
    if (!clk) begin
      solver_enable_latched = solver_enable;
    end
  end

  assign solver_clk = clk && solver_enable_latched;

  // DEVICE
  logic               start = 1'b0;
  logic               done;
  dfe_pkg::mem_req_t  cov_port0;
  dfe_pkg::mem_read_t cov_port1;
  logic [31:0]        cov_port0_data;
  logic [31:0]        cov_port1_data;
  dfe_pkg::mem_req_t  taps_port0;
  dfe_pkg::mem_read_t taps_port1;
  logic [31:0]        taps_port0_data;
  logic [31:0]        taps_port1_data;
  logic [5:0]         ff_shift;

  dfe_solver u_solver (
    .clk                (solver_clk),
    .rst_n,
    .start,
    .done,
    .cov_port0_request  (cov_port0),
    .cov_port1_request  (cov_port1),
    .cov_port1_data,
    .taps_port0_request (taps_port0),
    .taps_port1_request (taps_port1),
    .taps_port1_data,
    .ff_shift
  );

  dfe_sram_512x32 u_cov (
    .clk,
    .rst_n,
    .scan_en       (1'b0),
    .port0_request (cov_port0),
    .port1_request (cov_port1),
    .port0_data    (cov_port0_data),
    .port1_data    (cov_port1_data)
  );

  dfe_sram_256x32 u_taps (
    .clk,
    .rst_n,
    .scan_en       (1'b0),
    .port0_request (taps_port0),
    .port1_request (taps_port1),
    .port0_data    (taps_port0_data),
    .port1_data    (taps_port1_data)
  );

  // PORT RULES
  // TAPS port 0 must be free in one cycle of any 32, and no request may be open at done. A read
  // must come two or more cycles after a write of its word; the kit model alone would accept one.
  int     taps_busy_run;
  int     taps_busy_longest;
  int     rule_errors;
  longint cycle_count;
  longint cov_written [0:COV_WORDS-1];
  longint taps_written [0:TAPS_WORDS-1];

  initial begin
    cycle_count = 0;
    for (int a = 0; a < COV_WORDS; a++) cov_written[a] = -10;
    for (int a = 0; a < TAPS_WORDS; a++) taps_written[a] = -10;
  end

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    if (cov_port0.enable && cov_port0.write) cov_written[cov_port0.address[8:0]] <= cycle_count;
    if (taps_port0.enable && taps_port0.write) taps_written[taps_port0.address[7:0]] <= cycle_count;
    if (cov_port1.enable && cycle_count - cov_written[cov_port1.address[8:0]] < 2) begin
      rule_errors <= rule_errors + 1;
      $display("error: COV word %0d read %0d cycle after its write", cov_port1.address,
               cycle_count - cov_written[cov_port1.address[8:0]]);
    end
    if (taps_port1.enable && cycle_count - taps_written[taps_port1.address[7:0]] < 2) begin
      rule_errors <= rule_errors + 1;
      $display("error: TAPS word %0d read %0d cycle after its write", taps_port1.address,
               cycle_count - taps_written[taps_port1.address[7:0]]);
    end
    if (taps_port0.enable) begin
      taps_busy_run <= taps_busy_run + 1;
      if (taps_busy_run + 1 > taps_busy_longest) taps_busy_longest <= taps_busy_run + 1;
    end else begin
      taps_busy_run <= 0;
    end
    if (done && (cov_port0.enable || cov_port1.enable || taps_port0.enable || taps_port1.enable)) begin
      rule_errors <= rule_errors + 1;
      $display("error: request open at done");
    end
  end

  // CASES
  string        vectors;
  int           corrupt;
  int           case_count;
  int           failed_cases;
  int           word_errors;
  int           scratch_errors;
  int           cycles_max;
  int           cycles_min;
  logic [31:0]  cov_image [0:COV_WORDS-1];
  logic [31:0]  taps_image [0:TAPS_WORDS-1];
  logic [31:0]  expected [0:TAPS_WORDS-1];
  logic         checked [0:TAPS_WORDS-1];

  task automatic run_case(input string folder);
    int          file;
    int          address;
    logic [31:0] word;
    int          cycles;
    int          errors;
    int          done_pulses;
    int          scratch_mismatches;
    string       info;
    string       note;

    $readmemh({folder, "/cov.hex"}, cov_image);
    $readmemh({folder, "/taps.hex"}, taps_image);
    for (int a = 0; a < COV_WORDS; a++) u_cov.u_macro.mem[a] = cov_image[a];
    for (int a = 0; a < TAPS_WORDS; a++) begin
      u_taps.u_macro.mem[a] = taps_image[a];
      expected[a] = taps_image[a];
      checked[a] = 1'b0;
    end
    file = $fopen({folder, "/expect.hex"}, "r");
    if (file == 0) begin
      $display("FAIL solver: cannot open %s/expect.hex", folder);
      $finish;
    end
    while ($fscanf(file, "%h %h\n", address, word) == 2) begin
      expected[address] = word;
      checked[address] = 1'b1;
    end
    $fclose(file);
    if (corrupt == 1 && case_count == 0) expected[20] = expected[20] ^ 32'h0000_0100;
    if (corrupt == 2 && case_count == 0) expected[42] = expected[42] + 1;
    info = "";
    file = $fopen({folder, "/info.txt"}, "r");
    if (file != 0) begin
      void'($fgets(info, file));
      $fclose(file);
    end

    // SOLVE
    @(posedge clk);
    solver_enable <= 1'b1;
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    cycles = 1;
    done_pulses = 0;
    while (!done && cycles < TIMEOUT) begin
      @(posedge clk);
      cycles++;
    end
    if (done) done_pulses++;
    @(posedge clk);
    if (done) done_pulses++;
    @(posedge clk);
    solver_enable <= 1'b0;
    repeat (4) @(posedge clk);

    // COMPARE
    errors = 0;
    if (cycles >= TIMEOUT) begin
      errors++;
      $display("error: no done within %0d cycles", TIMEOUT);
    end
    if (done_pulses != 1) begin
      errors++;
      $display("error: done high for %0d cycles", done_pulses);
    end
    for (int a = 0; a < TAPS_WORDS; a++) begin
      if (u_taps.u_macro.mem[a] !== expected[a]) begin
        errors++;
        if (errors <= 8) begin
          note = checked[a] ? "" : " (not an output)";
          $display("mismatch TAPS %0d: got %h expected %h%s", a, u_taps.u_macro.mem[a], expected[a], note);
        end
      end
    end
    if (ff_shift !== expected[dfe_pkg::TAPS_FF_SHIFT][5:0]) begin
      errors++;
      $display("mismatch ff_shift port: got %0d expected %0d", ff_shift, expected[dfe_pkg::TAPS_FF_SHIFT]);
    end

    // Intermediate words are reported to help diagnosis but do not decide the result.
    scratch_mismatches = 0;
    file = $fopen({folder, "/scratch.hex"}, "r");
    if (file != 0) begin
      while ($fscanf(file, "%h %h\n", address, word) == 2) begin
        if (u_cov.u_macro.mem[address] !== word) begin
          scratch_mismatches++;
          if (scratch_mismatches <= 4 && errors != 0) begin
            $display("  scratch COV %0d: got %h model %h", address, u_cov.u_macro.mem[address], word);
          end
        end
      end
      $fclose(file);
    end

    word_errors += errors;
    scratch_errors += scratch_mismatches;
    if (errors != 0) failed_cases++;
    if (cycles > cycles_max) cycles_max = cycles;
    if (cycles < cycles_min) cycles_min = cycles;
    $display("case %s %s: %0d cycles, %0d mismatches, %0d scratch differences, %s", folder,
             errors == 0 ? "ok" : "FAILED", cycles, errors, scratch_mismatches, info.substr(0, info.len() - 2));
    case_count++;
  endtask

  initial begin
    int    list;
    string folder;
    if (!$value$plusargs("vectors=%s", vectors)) vectors = "build/units/solver/vectors";
    if (!$value$plusargs("corrupt=%d", corrupt)) corrupt = 0;
    case_count = 0;
    failed_cases = 0;
    word_errors = 0;
    scratch_errors = 0;
    cycles_max = 0;
    cycles_min = TIMEOUT;
    taps_busy_run = 0;
    taps_busy_longest = 0;
    rule_errors = 0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    list = $fopen({vectors, "/cases.txt"}, "r");
    if (list == 0) begin
      $display("FAIL solver: cannot open %s/cases.txt", vectors);
      $finish;
    end
    while ($fscanf(list, "%s\n", folder) == 1) begin
      run_case(folder);
    end
    $fclose(list);
    $display("solver: %0d cases, %0d failed, %0d word mismatches, cycles %0d to %0d, longest TAPS port 0 run %0d, %0d port rule errors",
             case_count, failed_cases, word_errors, cycles_min, cycles_max, taps_busy_longest, rule_errors);
    if (case_count > 0 && failed_cases == 0 && rule_errors == 0 && taps_busy_longest < 32
        && cycles_max <= CYCLE_BUDGET) begin
      $display("PASS solver");
    end else begin
      $display("FAIL solver");
    end
    $finish;
  end

endmodule
