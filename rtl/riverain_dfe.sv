// Riverain-DFE top: space-time MMSE decision-feedback equalizer with AHB-Lite control.
module riverain_dfe
  import dfe_pkg::*;
(
  input  logic        clk_dsp,
  input  logic        hclk,
  input  logic        rst_dsp_n,
  input  logic        hresetn,

  // SAMPLE PORT
  input  logic [47:0] smp_data,
  input  logic        smp_first,
  input  logic        smp_valid,
  output logic        smp_ready,

  // SOFT-BIT PORT
  output logic [7:0]  sb_data,
  output logic        sb_last,
  output logic        sb_valid,
  input  logic        sb_ready,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  // SCAN
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // The flow inserts the chains and rewires these.
  assign scan_out = 8'h00;

  // RESETS
  logic dsp_rst_n;

  dfe_reset_sync u_reset_sync (
    .clk       (clk_dsp),
    .rst_in_n  (rst_dsp_n),
    .test_mode (test_mode),
    .rst_out_n (dsp_rst_n)
  );

  // CROSSINGS
  logic        hclk_quiet;
  logic        hclk_idle;
  logic        dsp_quiet;
  logic        dsp_idle;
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

  assign hclk_idle = config_hclk_idle && status_hclk_idle && window_hclk_idle;
  assign dsp_idle = config_dsp_idle && status_dsp_idle && window_dsp_idle;

  dfe_cdc_reset u_cdc_reset (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hclk_idle       (hclk_idle),
    .hclk_quiet      (hclk_quiet),
    .dsp_flag_seen   (dsp_flag_seen),
    .dsp_reset_event (dsp_reset_event),
    .clk_dsp         (clk_dsp),
    .dsp_rst_n       (dsp_rst_n),
    .dsp_idle        (dsp_idle),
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

  // AHB SLAVE AND REGISTERS
  logic [11:0] read_address;
  logic [31:0] read_data;
  logic        write_enable;
  logic [11:0] write_address;
  logic [31:0] write_data;

  dfe_ahb u_ahb (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hready     (ahb_hready),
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

  // CONTROL
  logic        cfg_enable;
  logic [8:0]  cfg_burst_samples;
  logic        cfg_ready;
  logic        burst_stored;
  logic        stored_bank;
  logic [8:0]  stored_samples;
  logic        burst_dropped;
  logic        write_bank;
  logic        write_bank_free;
  logic        processed_bank;
  logic [2:0]  processed_tsc;
  logic [8:0]  processed_samples;
  logic [6:0]  processed_training_start;
  logic        chest_start;
  logic        chest_done;
  logic [6:0]  chest_timing;
  logic [2:0]  chest_tau;
  logic        covariance_start;
  logic        covariance_done;
  logic        feedforward_start;
  logic        feedforward_done;
  logic        solver_start;
  logic        solver_done;
  logic        feedback_start;
  logic        feedback_done;
  logic        llr_half;
  logic        softbit_start;
  logic        softbit_half;
  logic        softbit_done;
  logic        chest_clock_enable;
  logic        sequence_clock_enable;
  logic        solver_clock_enable;
  logic        feedback_clock_enable;
  logic        taps_port0_busy;
  mem_req_t    window_read;
  logic [31:0] taps_port0_data;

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
    .taps_port0_busy          (taps_port0_busy),
    .window_read              (window_read),
    .taps_port0_data          (taps_port0_data),
    .event_done               (event_done),
    .event_dropped            (event_dropped),
    .burst_count              (burst_count),
    .drop_count               (drop_count),
    .last_burst               (last_burst)
  );

  // CLOCK GATES
  logic             chest_clk;
  logic             lane_seq_clk;
  logic [LANES-1:0] lane_clk;
  logic             solver_clk;
  logic             feedback_clk;

  dfe_clock_gate u_gate_chest (
    .clk       (clk_dsp),
    .enable    (chest_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (chest_clk)
  );

  dfe_clock_gate u_gate_lane_seq (
    .clk       (clk_dsp),
    .enable    (sequence_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (lane_seq_clk)
  );

  dfe_clock_gate u_gate_lane [LANES-1:0] (
    .clk       (clk_dsp),
    .enable    (sequence_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  dfe_clock_gate u_gate_solver (
    .clk       (clk_dsp),
    .enable    (solver_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (solver_clk)
  );

  dfe_clock_gate u_gate_feedback (
    .clk       (clk_dsp),
    .enable    (feedback_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (feedback_clk)
  );

  // INGEST
  logic     ingest_bank;
  mem_req_t ingest_a_port0;
  mem_req_t ingest_b_port0;

  dfe_ingest u_ingest (
    .clk               (clk_dsp),
    .rst_n             (dsp_rst_n),
    .smp_data          (smp_data),
    .smp_first         (smp_first),
    .smp_valid         (smp_valid),
    .smp_ready         (smp_ready),
    .cfg_valid         (cfg_ready),
    .cfg_enable        (cfg_enable),
    .cfg_burst_samples (cfg_burst_samples),
    .write_bank        (write_bank),
    .write_bank_free   (write_bank_free),
    .bank              (ingest_bank),
    .buf_a_req         (ingest_a_port0),
    .buf_b_req         (ingest_b_port0),
    .burst_stored      (burst_stored),
    .stored_bank       (stored_bank),
    .stored_samples    (stored_samples),
    .burst_dropped     (burst_dropped)
  );

  // PROCESSED PAIR DATA
  logic [31:0] a_port0_data;
  logic [31:0] a_port1_data;
  logic [31:0] b_port0_data;
  logic [31:0] b_port1_data;
  logic [31:0] taps_port1_data;

  // CHANNEL ESTIMATE
  mem_req_t  chest_a_port0;
  mem_req_t  chest_b_port0;
  mem_read_t chest_a_port1;
  mem_read_t chest_b_port1;
  mem_req_t  chest_taps_port0;

  dfe_chest u_chest (
    .clk              (chest_clk),
    .rst_n            (dsp_rst_n),
    .start            (chest_start),
    .done             (chest_done),
    .tsc              (processed_tsc),
    .burst_samples    (processed_samples),
    .timing           (chest_timing),
    .tau              (chest_tau),
    .buf_a_req        (chest_a_port0),
    .buf_b_req        (chest_b_port0),
    .buf_a_read       (chest_a_port1),
    .buf_b_read       (chest_b_port1),
    .buf_a_port0_data (a_port0_data),
    .buf_a_port1_data (a_port1_data),
    .buf_b_port0_data (b_port0_data),
    .buf_b_port1_data (b_port1_data),
    .taps_req         (chest_taps_port0)
  );

  // LANES
  logic [5:0]             ff_shift;
  mem_req_t               sequence_a_port0;
  mem_read_t              sequence_a_port1;
  mem_req_t               sequence_b_port0;
  mem_read_t              sequence_b_port1;
  mem_read_t              sequence_taps_port1;
  mem_req_t               sequence_taps_port0;
  mem_req_t               sequence_cov_port0;
  logic [LANES-1:0]       lane_valid;
  logic                   lane_first;
  logic                   lane_last;
  logic [LANES-1:0][1:0]  lane_first_select;
  logic [LANES-1:0][2:0]  lane_second_select;
  logic [LANES-1:0]       lane_zero;
  logic [5:0]             lane_shift;
  logic                   lane_narrow;
  logic [LANES-1:0]       lane_result_valid;
  logic [LANES-1:0][31:0] lane_result_real;
  logic [LANES-1:0][31:0] lane_result_imag;

  dfe_lane_seq #(
    .LANES (LANES)
  ) u_lane_seq (
    .clk                (lane_seq_clk),
    .rst_n              (dsp_rst_n),
    .start_cov          (covariance_start),
    .done_cov           (covariance_done),
    .start_ff           (feedforward_start),
    .done_ff            (feedforward_done),
    .timing             (processed_training_start),
    .burst_samples      (processed_samples),
    .ff_shift           (ff_shift),
    .a_port0            (sequence_a_port0),
    .a_port1            (sequence_a_port1),
    .b_port0            (sequence_b_port0),
    .b_port1            (sequence_b_port1),
    .taps_port1         (sequence_taps_port1),
    .taps_port0         (sequence_taps_port0),
    .cov_port0          (sequence_cov_port0),
    .lane_valid         (lane_valid),
    .lane_first         (lane_first),
    .lane_last          (lane_last),
    .lane_first_select  (lane_first_select),
    .lane_second_select (lane_second_select),
    .lane_zero          (lane_zero),
    .lane_shift         (lane_shift),
    .lane_narrow        (lane_narrow),
    .lane_result_valid  (lane_result_valid),
    .lane_result_real   (lane_result_real),
    .lane_result_imag   (lane_result_imag)
  );

  dfe_lane u_lane [LANES-1:0] (
    .clk             (lane_clk),
    .rst_n           (dsp_rst_n),
    .a_port0_data    (a_port0_data),
    .a_port1_data    (a_port1_data),
    .b_port0_data    (b_port0_data),
    .b_port1_data    (b_port1_data),
    .taps_port1_data (taps_port1_data),
    .term_valid      (lane_valid),
    .term_first      (lane_first),
    .term_last       (lane_last),
    .first_select    (lane_first_select),
    .second_select   (lane_second_select),
    .first_zero      (lane_zero),
    .result_shift    (lane_shift),
    .result_narrow   (lane_narrow),
    .result_valid    (lane_result_valid),
    .result_real     (lane_result_real),
    .result_imag     (lane_result_imag)
  );

  // SOLVER
  mem_req_t  solver_cov_port0;
  mem_read_t solver_cov_port1;
  mem_req_t  solver_taps_port0;
  mem_read_t solver_taps_port1;
  logic [31:0] cov_port1_data;

  dfe_solver u_solver (
    .clk                (solver_clk),
    .rst_n              (dsp_rst_n),
    .start              (solver_start),
    .done               (solver_done),
    .cov_port0_request  (solver_cov_port0),
    .cov_port1_request  (solver_cov_port1),
    .cov_port1_data     (cov_port1_data),
    .taps_port0_request (solver_taps_port0),
    .taps_port1_request (solver_taps_port1),
    .taps_port1_data    (taps_port1_data),
    .ff_shift           (ff_shift)
  );

  // FEEDBACK
  mem_read_t feedback_taps_port1;
  mem_req_t  feedback_llr_port0;

  dfe_feedback u_feedback (
    .clk       (feedback_clk),
    .rst_n     (dsp_rst_n),
    .start     (feedback_start),
    .tsc       (processed_tsc),
    .llr_half  (llr_half),
    .done      (feedback_done),
    .taps_read (feedback_taps_port1),
    .taps_data (taps_port1_data),
    .llr_write (feedback_llr_port0)
  );

  // SOFT BITS
  mem_read_t  softbit_llr_port1;
  logic [7:0] llr_port1_data;

  dfe_softbit u_softbit (
    .clk      (clk_dsp),
    .rst_n    (dsp_rst_n),
    .start    (softbit_start),
    .half     (softbit_half),
    .done     (softbit_done),
    .llr_read (softbit_llr_port1),
    .llr_data (llr_port1_data),
    .sb_data  (sb_data),
    .sb_valid (sb_valid),
    .sb_last  (sb_last),
    .sb_ready (sb_ready)
  );

  // BURST BUFFERS
  // Ingest reaches the pair it writes, the processing units the processed pair.
  function automatic mem_req_t bank_request(input mem_req_t request, input logic selected);
    return selected ? request : '0;
  endfunction

  function automatic mem_read_t bank_read(input mem_read_t request, input logic selected);
    return selected ? request : '0;
  endfunction

  logic [31:0] buffer_a0_port0_data;
  logic [31:0] buffer_a0_port1_data;
  logic [31:0] buffer_a1_port0_data;
  logic [31:0] buffer_a1_port1_data;
  logic [31:0] buffer_b0_port0_data;
  logic [31:0] buffer_b0_port1_data;
  logic [31:0] buffer_b1_port0_data;
  logic [31:0] buffer_b1_port1_data;

  dfe_sram_512x32 #(.PORT0_REQUESTERS(3), .PORT1_REQUESTERS(2)) u_buf_a0 (
    .clk           (clk_dsp),
    .rst_n         (dsp_rst_n),
    .scan_en       (scan_en),
    .port0_request ({bank_request(ingest_a_port0, !ingest_bank),
                     bank_request(chest_a_port0, !processed_bank),
                     bank_request(sequence_a_port0, !processed_bank)}),
    .port1_request ({bank_read(chest_a_port1, !processed_bank),
                     bank_read(sequence_a_port1, !processed_bank)}),
    .port0_data    (buffer_a0_port0_data),
    .port1_data    (buffer_a0_port1_data)
  );

  dfe_sram_512x32 #(.PORT0_REQUESTERS(3), .PORT1_REQUESTERS(2)) u_buf_a1 (
    .clk           (clk_dsp),
    .rst_n         (dsp_rst_n),
    .scan_en       (scan_en),
    .port0_request ({bank_request(ingest_a_port0, ingest_bank),
                     bank_request(chest_a_port0, processed_bank),
                     bank_request(sequence_a_port0, processed_bank)}),
    .port1_request ({bank_read(chest_a_port1, processed_bank),
                     bank_read(sequence_a_port1, processed_bank)}),
    .port0_data    (buffer_a1_port0_data),
    .port1_data    (buffer_a1_port1_data)
  );

  dfe_sram_512x32 #(.PORT0_REQUESTERS(3), .PORT1_REQUESTERS(2)) u_buf_b0 (
    .clk           (clk_dsp),
    .rst_n         (dsp_rst_n),
    .scan_en       (scan_en),
    .port0_request ({bank_request(ingest_b_port0, !ingest_bank),
                     bank_request(chest_b_port0, !processed_bank),
                     bank_request(sequence_b_port0, !processed_bank)}),
    .port1_request ({bank_read(chest_b_port1, !processed_bank),
                     bank_read(sequence_b_port1, !processed_bank)}),
    .port0_data    (buffer_b0_port0_data),
    .port1_data    (buffer_b0_port1_data)
  );

  dfe_sram_512x32 #(.PORT0_REQUESTERS(3), .PORT1_REQUESTERS(2)) u_buf_b1 (
    .clk           (clk_dsp),
    .rst_n         (dsp_rst_n),
    .scan_en       (scan_en),
    .port0_request ({bank_request(ingest_b_port0, ingest_bank),
                     bank_request(chest_b_port0, processed_bank),
                     bank_request(sequence_b_port0, processed_bank)}),
    .port1_request ({bank_read(chest_b_port1, processed_bank),
                     bank_read(sequence_b_port1, processed_bank)}),
    .port0_data    (buffer_b1_port0_data),
    .port1_data    (buffer_b1_port1_data)
  );

  assign a_port0_data = processed_bank ? buffer_a1_port0_data : buffer_a0_port0_data;
  assign a_port1_data = processed_bank ? buffer_a1_port1_data : buffer_a0_port1_data;
  assign b_port0_data = processed_bank ? buffer_b1_port0_data : buffer_b0_port0_data;
  assign b_port1_data = processed_bank ? buffer_b1_port1_data : buffer_b0_port1_data;

  // COVARIANCE MEMORY
  // Port 0 only writes, so its read data go nowhere.
  dfe_sram_512x32 #(.PORT0_REQUESTERS(2), .PORT1_REQUESTERS(1)) u_cov (
    .clk           (clk_dsp),
    .rst_n         (dsp_rst_n),
    .scan_en       (scan_en),
    .port0_request ({sequence_cov_port0, solver_cov_port0}),
    .port1_request (solver_cov_port1),
    .port0_data    (),
    .port1_data    (cov_port1_data)
  );

  // TAP MEMORY
  // The window read is the last requester of port 0 and only asks when the others do not.
  assign taps_port0_busy = chest_taps_port0.enable || sequence_taps_port0.enable || solver_taps_port0.enable;

  dfe_sram_256x32 #(.PORT0_REQUESTERS(4), .PORT1_REQUESTERS(3)) u_taps (
    .clk           (clk_dsp),
    .rst_n         (dsp_rst_n),
    .scan_en       (scan_en),
    .port0_request ({chest_taps_port0, sequence_taps_port0, solver_taps_port0, window_read}),
    .port1_request ({sequence_taps_port1, solver_taps_port1, feedback_taps_port1}),
    .port0_data    (taps_port0_data),
    .port1_data    (taps_port1_data)
  );

  // LLR MEMORY
  dfe_sram_1024x8 #(.PORT0_REQUESTERS(1), .PORT1_REQUESTERS(1)) u_llr (
    .clk           (clk_dsp),
    .rst_n         (dsp_rst_n),
    .scan_en       (scan_en),
    .port0_request (feedback_llr_port0),
    .port1_request (softbit_llr_port1),
    .port0_data    (),
    .port1_data    (llr_port1_data)
  );

endmodule
