`timescale 1ns/1ps

module tb_ctrl;
  import dfe_pkg::*;

  // CLOCKS AND RESETS
  logic clk_dsp = 1'b0;
  logic hclk = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;

  always #6.41 clk_dsp = !clk_dsp;
  initial begin
    #3.7;
    forever #9.615 hclk = !hclk;
  end

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // AHB BUS
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;

  // CONTROL ISLAND
  logic        dsp_rst_n;
  logic        hclk_quiet;
  logic        dsp_quiet;
  logic        dsp_flag_seen;
  logic        dsp_reset_event;
  logic        config_write;
  logic [12:0] config_value;
  logic        config_pending;
  logic        config_asked;
  logic        config_hclk_idle;
  logic        config_take;
  logic [12:0] config_data;
  logic        config_received;
  logic        config_dsp_idle;
  logic        event_done;
  logic        event_dropped;
  logic [15:0] burst_count;
  logic [15:0] drop_count;
  logic [10:0] last_burst;
  logic        status_dsp_idle;
  logic        status_take;
  logic        status_done;
  logic        status_dropped;
  logic [15:0] status_burst_count;
  logic [15:0] status_drop_count;
  logic [10:0] status_last_burst;
  logic        status_hclk_idle;
  logic        window_request;
  logic [7:0]  window_address;
  logic        window_done;
  logic        window_error;
  logic [31:0] window_data;
  logic        window_hclk_idle;
  logic        window_take;
  logic [7:0]  window_take_address;
  logic        window_reply;
  logic [31:0] window_reply_data;
  logic        window_dsp_idle;
  logic [11:0] read_address;
  logic [31:0] read_data;
  logic        write_enable;
  logic [11:0] write_address;
  logic [31:0] write_data;

  dfe_reset_sync u_reset_sync (
    .clk       (clk_dsp),
    .rst_in_n  (rst_dsp_n),
    .test_mode (test_mode),
    .rst_out_n (dsp_rst_n)
  );

  dfe_cdc_reset u_cdc_reset (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hclk_idle       (config_hclk_idle && status_hclk_idle && window_hclk_idle),
    .hclk_quiet      (hclk_quiet),
    .dsp_flag_seen   (dsp_flag_seen),
    .dsp_reset_event (dsp_reset_event),
    .clk_dsp         (clk_dsp),
    .dsp_rst_n       (dsp_rst_n),
    .dsp_idle        (config_dsp_idle && status_dsp_idle && window_dsp_idle),
    .dsp_quiet       (dsp_quiet)
  );

  dfe_cdc_config u_cdc_config (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hclk_quiet      (hclk_quiet),
    .config_write    (config_write),
    .config_value    (config_value),
    .config_pending  (config_pending),
    .config_asked    (config_asked),
    .hclk_idle       (config_hclk_idle),
    .clk_dsp         (clk_dsp),
    .dsp_rst_n       (dsp_rst_n),
    .dsp_quiet       (dsp_quiet),
    .config_take     (config_take),
    .config_data     (config_data),
    .config_received (config_received),
    .dsp_idle        (config_dsp_idle)
  );

  dfe_cdc_status u_cdc_status (
    .clk_dsp            (clk_dsp),
    .dsp_rst_n          (dsp_rst_n),
    .dsp_quiet          (dsp_quiet),
    .event_done         (event_done),
    .event_dropped      (event_dropped),
    .burst_count        (burst_count),
    .drop_count         (drop_count),
    .last_burst         (last_burst),
    .dsp_idle           (status_dsp_idle),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .hclk_quiet         (hclk_quiet),
    .status_take        (status_take),
    .status_done        (status_done),
    .status_dropped     (status_dropped),
    .status_burst_count (status_burst_count),
    .status_drop_count  (status_drop_count),
    .status_last_burst  (status_last_burst),
    .hclk_idle          (status_hclk_idle)
  );

  dfe_cdc_window u_cdc_window (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .hclk_quiet          (hclk_quiet),
    .dsp_flag_seen       (dsp_flag_seen),
    .window_request      (window_request),
    .window_address      (window_address),
    .window_done         (window_done),
    .window_error        (window_error),
    .window_data         (window_data),
    .hclk_idle           (window_hclk_idle),
    .clk_dsp             (clk_dsp),
    .dsp_rst_n           (dsp_rst_n),
    .dsp_quiet           (dsp_quiet),
    .window_take         (window_take),
    .window_take_address (window_take_address),
    .window_reply        (window_reply),
    .window_reply_data   (window_reply_data),
    .dsp_idle            (window_dsp_idle)
  );

  dfe_ahb u_ahb (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .read_address   (read_address),
    .read_data      (read_data),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .window_request (window_request),
    .window_address (window_address),
    .window_done    (window_done),
    .window_error   (window_error),
    .window_data    (window_data)
  );

  dfe_regs u_regs (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .read_address       (read_address),
    .read_data          (read_data),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data),
    .config_write       (config_write),
    .config_value       (config_value),
    .config_pending     (config_pending),
    .config_asked       (config_asked),
    .status_take        (status_take),
    .status_done        (status_done),
    .status_dropped     (status_dropped),
    .status_burst_count (status_burst_count),
    .status_drop_count  (status_drop_count),
    .status_last_burst  (status_last_burst),
    .dsp_flag_seen      (dsp_flag_seen),
    .dsp_reset_event    (dsp_reset_event),
    .ahb_irq            (ahb_irq)
  );

  // DSP CONTROL WITH MODELLED UNITS
  logic        cfg_enable;
  logic [8:0]  cfg_burst_samples;
  logic        cfg_ready;
  logic        burst_stored = 1'b0;
  logic        stored_bank = 1'b0;
  logic [8:0]  stored_samples = 9'd312;
  logic        burst_dropped = 1'b0;
  logic        write_bank;
  logic        write_bank_free;
  logic        processed_bank;
  logic [2:0]  processed_tsc;
  logic [8:0]  processed_samples;
  logic [6:0]  processed_training_start;
  logic        chest_start;
  logic        chest_done = 1'b0;
  logic [6:0]  chest_timing = 7'd60;
  logic [2:0]  chest_tau = 3'd2;
  logic        covariance_start;
  logic        covariance_done = 1'b0;
  logic        feedforward_start;
  logic        feedforward_done = 1'b0;
  logic        solver_start;
  logic        solver_done = 1'b0;
  logic        feedback_start;
  logic        feedback_done = 1'b0;
  logic        llr_half;
  logic        softbit_start;
  logic        softbit_half;
  logic        softbit_done = 1'b0;
  logic        chest_clock_enable;
  logic        sequence_clock_enable;
  logic        solver_clock_enable;
  logic        feedback_clock_enable;
  mem_req_t    window_read;
  logic [31:0] taps_port0_data;
  logic [31:0] taps_port1_data;
  mem_req_t    bench_taps_port0;
  mem_read_t   bench_taps_port1;

  dfe_ctrl u_ctrl (
    .clk                      (clk_dsp),
    .rst_n                    (dsp_rst_n),
    .config_take              (config_take),
    .config_data              (config_data),
    .config_received          (config_received),
    .cfg_enable               (cfg_enable),
    .cfg_burst_samples        (cfg_burst_samples),
    .cfg_ready                (cfg_ready),
    .burst_stored             (burst_stored),
    .stored_bank              (stored_bank),
    .stored_samples           (stored_samples),
    .burst_dropped            (burst_dropped),
    .write_bank               (write_bank),
    .write_bank_free          (write_bank_free),
    .processed_bank           (processed_bank),
    .processed_tsc            (processed_tsc),
    .processed_samples        (processed_samples),
    .processed_training_start (processed_training_start),
    .chest_start              (chest_start),
    .chest_done               (chest_done),
    .chest_timing             (chest_timing),
    .chest_tau                (chest_tau),
    .covariance_start         (covariance_start),
    .covariance_done          (covariance_done),
    .feedforward_start        (feedforward_start),
    .feedforward_done         (feedforward_done),
    .solver_start             (solver_start),
    .solver_done              (solver_done),
    .feedback_start           (feedback_start),
    .feedback_done            (feedback_done),
    .llr_half                 (llr_half),
    .softbit_start            (softbit_start),
    .softbit_half             (softbit_half),
    .softbit_done             (softbit_done),
    .chest_clock_enable       (chest_clock_enable),
    .sequence_clock_enable    (sequence_clock_enable),
    .solver_clock_enable      (solver_clock_enable),
    .feedback_clock_enable    (feedback_clock_enable),
    .dsp_quiet                (dsp_quiet),
    .window_take              (window_take),
    .window_take_address      (window_take_address),
    .window_reply             (window_reply),
    .window_reply_data        (window_reply_data),
    .taps_port0_busy          (bench_taps_port0.enable),
    .window_read              (window_read),
    .taps_port0_data          (taps_port0_data),
    .event_done               (event_done),
    .event_dropped            (event_dropped),
    .burst_count              (burst_count),
    .drop_count               (drop_count),
    .last_burst               (last_burst)
  );

  initial begin
    bench_taps_port0 = '0;
    bench_taps_port1 = '0;
  end

  dfe_sram_256x32 #(.PORT0_REQUESTERS(2), .PORT1_REQUESTERS(1)) u_taps (
    .clk           (clk_dsp),
    .rst_n         (dsp_rst_n),
    .scan_en       (1'b0),
    .port0_request ({bench_taps_port0, window_read}),
    .port1_request (bench_taps_port1),
    .port0_data    (taps_port0_data),
    .port1_data    (taps_port1_data)
  );

  // UNIT MODELS
  // Each unit answers its start with done after a few cycles. The clock enable must be on
  // in the cycle before start and for two cycles after done.
  int chest_timer = 0;
  int covariance_timer = 0;
  int solver_timer = 0;
  int feedforward_timer = 0;
  int feedback_timer = 0;
  int softbit_timer = 0;
  bit softbit_stall = 1'b0;
  int feedback_halves[$];
  int softbit_halves[$];
  logic [3:0] chest_done_history = '0;
  logic [3:0] sequence_done_history = '0;
  logic [3:0] solver_done_history = '0;
  logic [3:0] feedback_done_history = '0;
  logic chest_enable_before = 1'b0;
  logic sequence_enable_before = 1'b0;
  logic solver_enable_before = 1'b0;
  logic feedback_enable_before = 1'b0;

  always @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      chest_timer = 0;
      covariance_timer = 0;
      solver_timer = 0;
      feedforward_timer = 0;
      feedback_timer = 0;
      softbit_timer = 0;
      chest_done <= 1'b0;
      covariance_done <= 1'b0;
      solver_done <= 1'b0;
      feedforward_done <= 1'b0;
      feedback_done <= 1'b0;
      softbit_done <= 1'b0;
      chest_done_history <= '0;
      sequence_done_history <= '0;
      solver_done_history <= '0;
      feedback_done_history <= '0;
      chest_enable_before <= 1'b0;
      sequence_enable_before <= 1'b0;
      solver_enable_before <= 1'b0;
      feedback_enable_before <= 1'b0;
    end else if (dsp_rst_n === 1'b1) begin
      chest_done <= (chest_timer == 1);
      covariance_done <= (covariance_timer == 1);
      solver_done <= (solver_timer == 1);
      feedforward_done <= (feedforward_timer == 1);
      feedback_done <= (feedback_timer == 1);
      softbit_done <= (softbit_timer == 1) && !softbit_stall;
      if (chest_timer > 0) chest_timer--;
      if (covariance_timer > 0) covariance_timer--;
      if (solver_timer > 0) solver_timer--;
      if (feedforward_timer > 0) feedforward_timer--;
      if (feedback_timer > 0) feedback_timer--;
      if (softbit_timer > 1 || (softbit_timer == 1 && !softbit_stall)) softbit_timer--;
      if (chest_start) chest_timer = 7;
      if (covariance_start) covariance_timer = 9;
      if (solver_start) solver_timer = 11;
      if (feedforward_start) feedforward_timer = 8;
      if (feedback_start) begin
        feedback_timer = 6;
        feedback_halves.push_back(llr_half);
      end
      if (softbit_start) begin
        softbit_timer = 20;
        softbit_halves.push_back(softbit_half);
      end

      check(!chest_start || (chest_enable_before && chest_clock_enable), "chest start without its clock");
      check(!covariance_start || (sequence_enable_before && sequence_clock_enable), "covariance start without its clock");
      check(!feedforward_start || (sequence_enable_before && sequence_clock_enable), "feedforward start without its clock");
      check(!solver_start || (solver_enable_before && solver_clock_enable), "solver start without its clock");
      check(!feedback_start || (feedback_enable_before && feedback_clock_enable), "feedback start without its clock");
      check(!(chest_done_history[0] || chest_done_history[1]) || chest_clock_enable, "chest clock off within two cycles of done");
      check(!(sequence_done_history[0] || sequence_done_history[1]) || sequence_clock_enable, "sequence clock off within two cycles of done");
      check(!(solver_done_history[0] || solver_done_history[1]) || solver_clock_enable, "solver clock off within two cycles of done");
      check(!(feedback_done_history[0] || feedback_done_history[1]) || feedback_clock_enable, "feedback clock off within two cycles of done");
      check(!(chest_done_history[2:0] == 3'b100 && chest_clock_enable), "chest clock left on");
      chest_done_history <= {chest_done_history[2:0], chest_done};
      sequence_done_history <= {sequence_done_history[2:0], covariance_done || feedforward_done};
      solver_done_history <= {solver_done_history[2:0], solver_done};
      feedback_done_history <= {feedback_done_history[2:0], feedback_done};
      chest_enable_before <= chest_clock_enable;
      sequence_enable_before <= sequence_clock_enable;
      solver_enable_before <= solver_clock_enable;
      feedback_enable_before <= feedback_clock_enable;
    end
  end

  // Ingest stores a burst in the write bank once it is free.
  int bursts_stored = 0;

  task automatic store_burst(input int wait_limit);
    int waited;
    waited = 0;
    @(posedge clk_dsp);
    while (!(write_bank_free && cfg_ready) && waited < wait_limit) begin
      @(posedge clk_dsp);
      waited++;
    end
    check(write_bank_free, "no free pair for a burst");
    #1;
    burst_stored = 1'b1;
    stored_bank = write_bank;
    @(posedge clk_dsp);
    #1;
    burst_stored = 1'b0;
    bursts_stored++;
  endtask

  task automatic drop_burst();
    @(posedge clk_dsp);
    #1;
    burst_dropped = 1'b1;
    @(posedge clk_dsp);
    #1;
    burst_dropped = 1'b0;
  endtask

  // SCOREBOARDS
  // The DSP side must take each configuration request of the hclk side at most once.
  int config_requests = 0;
  int config_takes = 0;
  logic config_request_before = 1'b0;

  always @(posedge hclk) begin
    if (u_cdc_config.u_handshake.request && !config_request_before) begin
      config_requests++;
    end
    config_request_before <= u_cdc_config.u_handshake.request;
  end

  always @(posedge clk_dsp) begin
    if (config_take) begin
      config_takes++;
      check(config_takes <= config_requests, "configuration request taken twice");
    end
  end

  // Window takes likewise.
  int window_requests = 0;
  int window_takes = 0;
  logic window_request_before = 1'b0;

  always @(posedge hclk) begin
    if (u_cdc_window.u_handshake.request && !window_request_before) begin
      window_requests++;
    end
    window_request_before <= u_cdc_window.u_handshake.request;
  end

  always @(posedge clk_dsp) begin
    if (window_take) begin
      window_takes++;
      check(window_takes <= window_requests, "window request taken twice");
    end
  end

  // AHB MASTER
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_value, output bit error);
    int cycles;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(posedge hclk);
    while (!ahb_hreadyout) @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    cycles = 0;
    @(posedge hclk);
    while (!ahb_hreadyout && cycles < 400) begin
      if (ahb_hresp) begin
        @(posedge hclk);
        check(ahb_hreadyout && ahb_hresp, "ERROR response not two cycles");
        break;
      end
      @(posedge hclk);
      cycles++;
    end
    check(cycles < 400, "transfer never completes");
    read_value = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit error;
    ahb_transfer(1'b1, address, data, value, error);
    check(!error, $sformatf("write to %h gave ERROR", address));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    ahb_transfer(1'b0, address, '0, value, error);
    check(!error, $sformatf("read of %h gave ERROR", address));
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    ahb_read(address, value);
    check(value === expected, $sformatf("read %h gave %h, expected %h", address, value, expected));
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic dsp_cycles(input int count);
    repeat (count) @(posedge clk_dsp);
  endtask

  task automatic wait_config_settled();
    int cycles;
    cycles = 0;
    @(posedge hclk);
    while ((config_pending || u_cdc_reset.hclk_quiet) && cycles < 500) begin
      @(posedge hclk);
      cycles++;
    end
    check(cycles < 500, "configuration never settles");
    hclk_cycles(8);
  endtask

  task automatic wait_bursts_done(input int count);
    int cycles;
    cycles = 0;
    while (burst_count != 16'(count) && cycles < 5000) begin
      @(posedge clk_dsp);
      cycles++;
    end
    check(burst_count == 16'(count), $sformatf("DSP burst count %0d, expected %0d", burst_count, count));
    hclk_cycles(20);
  endtask

  task automatic taps_write(input int address, input logic [31:0] value);
    @(posedge clk_dsp);
    #1;
    bench_taps_port0.enable = 1'b1;
    bench_taps_port0.write = 1'b1;
    bench_taps_port0.address = 10'(address);
    bench_taps_port0.data = value;
    @(posedge clk_dsp);
    #1;
    bench_taps_port0 = '0;
  endtask

  task automatic taps_busy(input bit busy);
    @(posedge clk_dsp);
    #1;
    bench_taps_port0.enable = busy;
    bench_taps_port0.write = 1'b0;
    bench_taps_port0.address = 10'd0;
    bench_taps_port0.data = '0;
  endtask

  function automatic logic [31:0] word_value(input int address);
    return 32'h5A00_0000 | (address << 8) | (address ^ 8'h3C);
  endfunction

  // TESTS
  task automatic test_registers();
    logic [31:0] value;
    bit error;
    $display("test registers");
    ahb_expect(REG_ID, ID_VALUE);
    ahb_expect(REG_CTRL, 32'h0);
    ahb_expect(REG_TSC, 32'h0);
    ahb_expect(REG_BURST_SAMPLES, 32'd312);
    ahb_expect(REG_STATUS, 32'h1);
    ahb_expect(REG_IRQ_STATUS, 32'h0);
    ahb_expect(REG_IRQ_ENABLE, 32'h0);
    ahb_expect(REG_BURST_COUNT, 32'h0);
    ahb_expect(REG_DROP_COUNT, 32'h0);
    ahb_expect(REG_LAST_BURST, 32'h0);
    ahb_write(REG_CTRL, 32'hFFFF_FFFF);
    ahb_expect(REG_CTRL, 32'h1);
    ahb_write(REG_TSC, 32'hFFFF_FFF5);
    ahb_expect(REG_TSC, 32'h5);
    ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFA);
    ahb_expect(REG_IRQ_ENABLE, 32'h2);
    ahb_write(REG_BURST_SAMPLES, 32'd100);
    ahb_expect(REG_BURST_SAMPLES, 32'd312);
    ahb_write(REG_BURST_SAMPLES, 32'd400);
    ahb_expect(REG_BURST_SAMPLES, 32'd400);
    ahb_write(REG_BURST_SAMPLES, 32'd449);
    ahb_expect(REG_BURST_SAMPLES, 32'd448);
    ahb_write(REG_BURST_SAMPLES, 32'h0000_1000 | 32'd314);
    ahb_expect(REG_BURST_SAMPLES, 32'd314);
    ahb_write(REG_ID, 32'h0);
    ahb_expect(REG_ID, ID_VALUE);
    ahb_write(12'h028, 32'hFFFF_FFFF);
    ahb_expect(12'h028, 32'h0);
    ahb_expect(12'h3FC, 32'h0);
    ahb_expect(12'h801, 32'h0);
    ahb_expect(12'h00E, 32'd314);
    ahb_write(REG_BURST_COUNT, 32'h1234);
    ahb_expect(REG_BURST_COUNT, 32'h0);

    // write then read of the same register in back-to-back transfers
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = REG_TSC;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    @(posedge hclk);
    #1;
    ahb_hwdata = 32'h3;
    ahb_haddr = REG_TSC;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(posedge hclk);
    check(ahb_hreadyout && !ahb_hresp, "pipelined write not zero-wait");
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge hclk);
    check(ahb_hreadyout && !ahb_hresp && ahb_hrdata == 32'h3, $sformatf("read after write gave %h", ahb_hrdata));

    // IDLE and BUSY
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = 12'h400;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b1;
    @(posedge hclk);
    #1;
    ahb_htrans = 2'b01;
    @(posedge hclk);
    check(ahb_hreadyout && !ahb_hresp, "IDLE not answered with a zero-wait OKAY");
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge hclk);
    check(ahb_hreadyout && !ahb_hresp, "BUSY not answered with a zero-wait OKAY");

    // window write
    ahb_transfer(1'b1, 12'h404, 32'h1, value, error);
    check(error, "window write without ERROR");
    ahb_expect(REG_TSC, 32'h3);

    ahb_write(REG_CTRL, 32'h0);
    ahb_write(REG_TSC, 32'h0);
    ahb_write(REG_BURST_SAMPLES, 32'd312);
    ahb_write(REG_IRQ_ENABLE, 32'h0);
    wait_config_settled();
  endtask

  task automatic test_error_timing();
    $display("test error timing");
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = 12'h7FC;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    @(posedge hclk);
    #1;
    ahb_haddr = REG_ID;
    ahb_hwrite = 1'b0;
    @(posedge hclk);
    check(!ahb_hreadyout && ahb_hresp, "first ERROR cycle wrong");
    @(posedge hclk);
    check(ahb_hreadyout && ahb_hresp, "second ERROR cycle wrong");
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge hclk);
    check(ahb_hreadyout && !ahb_hresp && ahb_hrdata == ID_VALUE, "transfer after ERROR not taken");
  endtask

  task automatic test_hresetn();
    bit seen_bad;
    $display("test hresetn");
    ahb_write(REG_CTRL, 32'h1);
    ahb_write(REG_IRQ_ENABLE, 32'h7);
    ahb_write(REG_TSC, 32'h6);
    wait_config_settled();
    check(cfg_enable == 1'b1, "DSP side not enabled");

    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    seen_bad = 1'b0;
    repeat (5) begin
      @(negedge hclk);
      if (!ahb_hreadyout || ahb_hresp || ahb_irq) seen_bad = 1'b1;
    end
    check(!seen_bad, "bus outputs wrong while hresetn is low");

    // a write offered in the first cycle after release
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    ahb_hsel = 1'b1;
    ahb_haddr = REG_TSC;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    @(posedge hclk);
    check(ahb_hreadyout, "first transfer after release stalled");
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h2;
    @(posedge hclk);
    ahb_expect(REG_TSC, 32'h2);
    ahb_expect(REG_CTRL, 32'h0);
    ahb_expect(REG_IRQ_ENABLE, 32'h0);
    wait_config_settled();
    check(cfg_enable == 1'b0, "DSP side kept ENABLE after hclk reset");
    check(u_ctrl.cfg_tsc == 3'd2, "DSP side TSC not the written value after hclk reset");
    ahb_write(REG_TSC, 32'h0);
    wait_config_settled();
  endtask

  task automatic test_config();
    logic [31:0] value;
    $display("test configuration");
    ahb_write(REG_CTRL, 32'h1);
    ahb_write(REG_TSC, 32'h5);
    ahb_write(REG_BURST_SAMPLES, 32'd400);
    ahb_read(REG_STATUS, value);
    wait_config_settled();
    ahb_expect(REG_STATUS, 32'h1);
    check(cfg_enable && u_ctrl.cfg_tsc == 3'd5 && cfg_burst_samples == 9'd400, "configuration not delivered");

    // writes during a transfer leave the last value
    for (int i = 0; i < 7; i++) begin
      ahb_write(REG_TSC, 32'(i));
    end
    wait_config_settled();
    check(u_ctrl.cfg_tsc == 3'd6, $sformatf("DSP TSC %0d after a run of writes", u_ctrl.cfg_tsc));
    ahb_write(REG_CTRL, 32'h0);
    ahb_write(REG_TSC, 32'h0);
    ahb_write(REG_BURST_SAMPLES, 32'd312);
    wait_config_settled();
  endtask

  // Gap idle cycles separate the write's address phase from the STATUS read's, so a gap of 0
  // puts the read in the write's data phase.
  task automatic status_after_write(input logic [11:0] address, input logic [31:0] data, input int gap);
    wait_config_settled();
    ahb_expect(REG_STATUS, 32'h1);

    // write address phase
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    @(posedge hclk);
    #1;
    ahb_hwdata = data;

    // idle cycles
    if (gap > 0) begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
    end
    repeat (gap) begin
      @(posedge hclk);
      #1;
    end

    // status read
    ahb_hsel = 1'b1;
    ahb_haddr = REG_STATUS;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(posedge hclk);
    check(ahb_hreadyout && !ahb_hresp, "status read not zero-wait");
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge hclk);

    // The crossing must still be busy here, or a read of 0x1 would be right.
    check(config_pending, $sformatf("transfer after a write of %h over before a read %0d cycles later", address, gap));
    check(ahb_hreadyout && !ahb_hresp && ahb_hrdata === 32'h3,
          $sformatf("STATUS %0d cycles after a write of %h gave %h, expected 00000003", gap, address, ahb_hrdata));
  endtask

  task automatic test_status_after_write();
    $display("test status after a configuration write");
    for (int gap = 0; gap <= 3; gap++) begin
      status_after_write(REG_CTRL, 32'h1, gap);
      status_after_write(REG_TSC, 32'h5, gap);
      status_after_write(REG_BURST_SAMPLES, 32'd400, gap);
    end
    ahb_write(REG_CTRL, 32'h0);
    ahb_write(REG_TSC, 32'h0);
    ahb_write(REG_BURST_SAMPLES, 32'd312);
    wait_config_settled();
  endtask

  task automatic test_bursts();
    logic [31:0] value;
    $display("test bursts");
    softbit_stall = 1'b1;
    ahb_write(REG_CTRL, 32'h1);
    ahb_write(REG_TSC, 32'h3);
    wait_config_settled();
    feedback_halves.delete();
    softbit_halves.delete();
    for (int i = 0; i < 4; i++) begin
      store_burst(3000);
    end

    // two halves full and soft bits stalled: the third burst waits before feedback
    dsp_cycles(300);
    check(burst_count == 16'd2, $sformatf("%0d bursts complete with both halves full", burst_count));
    check(u_ctrl.phase == 3'd5, "third burst not waiting for an LLR half");
    check(!write_bank_free, "a pair is free while both pairs are busy");
    check(processed_tsc == 3'd3, "TSC shadow not copied");
    softbit_stall = 1'b0;
    wait_bursts_done(4);
    dsp_cycles(200);
    check(feedback_halves.size() == 4 && softbit_halves.size() == 4, "wrong number of feedback or soft-bit runs");
    for (int i = 0; i < feedback_halves.size(); i++) begin
      check(feedback_halves[i] == (i % 2), "feedback halves out of order");
    end
    for (int i = 0; i < softbit_halves.size(); i++) begin
      check(softbit_halves[i] == (i % 2), "soft-bit halves out of order");
    end

    drop_burst();
    dsp_cycles(50);
    hclk_cycles(30);
    ahb_expect(REG_BURST_COUNT, 32'd4);
    ahb_expect(REG_DROP_COUNT, 32'd1);
    ahb_expect(REG_LAST_BURST, {21'd0, 3'd2, 1'b0, 7'd60});
    ahb_expect(REG_IRQ_STATUS, 32'h3);
    check(!ahb_irq, "irq without enable");
    ahb_write(REG_IRQ_ENABLE, 32'h2);
    hclk_cycles(2);
    check(ahb_irq, "irq missing");
    ahb_write(REG_IRQ_STATUS, 32'h2);
    hclk_cycles(2);
    check(!ahb_irq, "irq after clear");
    ahb_expect(REG_IRQ_STATUS, 32'h1);
    ahb_write(REG_IRQ_STATUS, 32'h7);
    ahb_expect(REG_IRQ_STATUS, 32'h0);

    // an event in the cycle of the clearing write wins
    ahb_write(REG_IRQ_ENABLE, 32'h1);
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = REG_IRQ_STATUS;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h7;
    force u_regs.status_take = 1'b1;
    force u_regs.status_done = 1'b1;
    force u_regs.status_dropped = 1'b0;
    @(posedge hclk);
    #1;
    release u_regs.status_take;
    release u_regs.status_done;
    release u_regs.status_dropped;
    hclk_cycles(1);
    check(ahb_irq, "event lost to a clear in the same cycle");
    ahb_expect(REG_IRQ_STATUS, 32'h1);
    ahb_write(REG_IRQ_STATUS, 32'h1);
    ahb_write(REG_IRQ_ENABLE, 32'h0);
    ahb_write(REG_CTRL, 32'h0);
    ahb_write(REG_TSC, 32'h0);
    wait_config_settled();
  endtask

  task automatic test_dsp_reset();
    logic [31:0] value;
    $display("test DSP reset");
    ahb_write(REG_CTRL, 32'h1);
    ahb_write(REG_TSC, 32'h4);
    ahb_write(REG_BURST_SAMPLES, 32'd320);
    wait_config_settled();
    #3;
    rst_dsp_n = 1'b0;
    hclk_cycles(6);
    ahb_expect(REG_STATUS, 32'h2);
    ahb_expect(REG_CTRL, 32'h1);
    ahb_expect(REG_TSC, 32'h4);
    ahb_expect(REG_IRQ_STATUS, 32'h4);
    ahb_expect(REG_BURST_COUNT, 32'd4);
    check(!cfg_ready, "DSP side configured in reset");
    #5;
    rst_dsp_n = 1'b1;
    wait_config_settled();
    check(cfg_ready && cfg_enable && u_ctrl.cfg_tsc == 3'd4 && cfg_burst_samples == 9'd320,
          "configuration not resent after a DSP reset");
    ahb_expect(REG_STATUS, 32'h1);
    store_burst(3000);
    wait_bursts_done(1);
    ahb_expect(REG_BURST_COUNT, 32'd1);
    ahb_expect(REG_DROP_COUNT, 32'd0);
    ahb_write(REG_IRQ_STATUS, 32'h7);
    ahb_write(REG_CTRL, 32'h0);
    ahb_write(REG_TSC, 32'h0);
    ahb_write(REG_BURST_SAMPLES, 32'd312);
    wait_config_settled();
  endtask

  task automatic test_hresetn_counts();
    $display("test counts across hresetn");
    ahb_write(REG_CTRL, 32'h1);
    wait_config_settled();
    store_burst(3000);
    wait_bursts_done(2);
    #2;
    hresetn = 1'b0;
    store_burst(3000);
    wait_bursts_done(3);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    wait_config_settled();
    ahb_expect(REG_BURST_COUNT, 32'd0);
    check(!cfg_enable, "DSP side kept ENABLE after hclk reset");
    ahb_write(REG_CTRL, 32'h1);
    wait_config_settled();
    store_burst(3000);
    wait_bursts_done(4);
    ahb_expect(REG_BURST_COUNT, 32'd4);
    ahb_write(REG_IRQ_STATUS, 32'h7);
    ahb_write(REG_CTRL, 32'h0);
    wait_config_settled();
  endtask

  // Case 1: the DSP side has taken a configuration and acknowledged it, and is reset before
  // the hclk side sees the acknowledge.
  task automatic test_config_reset_case(input int delay_ps, input int width_cycles);
    int takes_before;
    int requests_before;
    $display("test configuration caught by a DSP reset, delay %0d ps, width %0d", delay_ps, width_cycles);
    ahb_write(REG_TSC, 32'(1 + (width_cycles % 6)));
    @(posedge clk_dsp);
    while (!config_take) @(posedge clk_dsp);
    #(delay_ps * 1ps);
    check(!u_cdc_config.u_handshake.acknowledge_seen || delay_ps > 20000, "hclk side saw the acknowledge too early");
    rst_dsp_n = 1'b0;
    repeat (width_cycles) @(posedge clk_dsp);
    #2;
    rst_dsp_n = 1'b1;
    takes_before = config_takes;
    requests_before = config_requests;
    wait_config_settled();
    check(config_takes - takes_before == 1, $sformatf("%0d takes after the DSP reset", config_takes - takes_before));
    check(u_ctrl.cfg_tsc == 3'(1 + (width_cycles % 6)), "wrong TSC after the DSP reset");
    ahb_write(REG_IRQ_STATUS, 32'h7);
  endtask

  // Case 2: a window read waits on the DSP side when hresetn pulses, and the first read
  // after release is of another word.
  task automatic test_window_reset_case(input int hold_cycles, input int reset_cycles);
    logic [31:0] value;
    bit error;
    $display("test window read caught by hresetn, hold %0d, reset %0d", hold_cycles, reset_cycles);
    taps_busy(1'b1);
    fork
      begin
        logic [31:0] dropped_value;
        bit dropped_error;
        ahb_transfer(1'b0, 12'h400 + 12'd40, '0, dropped_value, dropped_error);
      end
    join_none
    @(posedge clk_dsp);
    while (!u_ctrl.window_pending) @(posedge clk_dsp);
    hclk_cycles(2);
    #1;
    hresetn = 1'b0;
    hclk_cycles(reset_cycles);
    #1;
    hresetn = 1'b1;
    disable fork;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    fork
      begin
        dsp_cycles(hold_cycles);
        taps_busy(1'b0);
      end
      ahb_transfer(1'b0, 12'h400 + 12'd80, '0, value, error);
    join
    check(error || value == word_value(20), $sformatf("window read of word 20 after hresetn gave %h", value));
    check(value != word_value(10), "window read returned the old word");
    ahb_transfer(1'b0, 12'h400 + 12'd84, '0, value, error);
    check(!error && value == word_value(21), $sformatf("next window read gave %h", value));
    wait_config_settled();
  endtask

  task automatic test_window();
    logic [31:0] value;
    bit error;
    $display("test window");
    for (int i = 0; i < 256; i += 17) begin
      ahb_transfer(1'b0, 12'h400 + 12'(4 * i), '0, value, error);
      check(!error && value == word_value(i), $sformatf("window word %0d gave %h", i, value));
    end

    // held off by a busy port 0 and released
    taps_busy(1'b1);
    fork
      begin
        dsp_cycles(30);
        taps_busy(1'b0);
      end
      ahb_transfer(1'b0, 12'h400 + 12'd12, '0, value, error);
    join
    check(!error && value == word_value(3), "window read after a busy port gave wrong data");

    // read while the DSP side is in reset
    rst_dsp_n = 1'b0;
    hclk_cycles(4);
    ahb_transfer(1'b0, 12'h400 + 12'd12, '0, value, error);
    check(error, "window read during a DSP reset without ERROR");
    rst_dsp_n = 1'b1;
    wait_config_settled();

    // read caught by a DSP reset
    taps_busy(1'b1);
    fork
      begin
        dsp_cycles(20);
        rst_dsp_n = 1'b0;
        dsp_cycles(3);
        rst_dsp_n = 1'b1;
      end
      ahb_transfer(1'b0, 12'h400 + 12'd16, '0, value, error);
    join
    check(error, "window read caught by a DSP reset without ERROR");
    taps_busy(1'b0);
    wait_config_settled();
    ahb_transfer(1'b0, 12'h400 + 12'd16, '0, value, error);
    check(!error && value == word_value(4), "window read after a DSP reset gave wrong data");
    ahb_write(REG_IRQ_STATUS, 32'h7);
  endtask

  initial begin
    $display("tb_ctrl start");
    #50;
    hresetn = 1'b1;
    #100;
    rst_dsp_n = 1'b1;
    wait_config_settled();
    for (int i = 0; i < 256; i++) begin
      taps_write(i, word_value(i));
    end

    test_registers();
    test_error_timing();
    test_config();
    test_status_after_write();
    test_hresetn();
    test_bursts();
    test_dsp_reset();
    test_hresetn_counts();
    test_window();
    for (int width = 1; width <= 4; width++) begin
      for (int delay = 0; delay <= 12000; delay += 4000) begin
        test_config_reset_case(delay, width);
      end
    end
    for (int hold = 5; hold <= 200; hold += 65) begin
      for (int reset = 1; reset <= 3; reset++) begin
        test_window_reset_case(hold, reset);
      end
    end

    if (errors == 0) begin
      $display("PASS ctrl");
    end else begin
      $display("FAIL ctrl: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL ctrl: watchdog");
    $finish;
  end

endmodule
