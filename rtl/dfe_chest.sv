// Correlates the training sequence, picks the burst timing and writes the channel estimate and residuals.
module dfe_chest
  import dfe_pkg::*;
  import dfe_numeric_pkg::*;
#(
  parameter int READ_LATENCY = 4          // buffers; the residual schedule is laid out for 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        done,

  // burst shadow
  input  logic [2:0]  tsc,
  input  logic [8:0]  burst_samples,

  // timing of the last run
  output logic [6:0]  timing,               // T = 58 + tau
  output logic [2:0]  tau,

  // processed pair
  output mem_req_t    buf_a_req,            // port 0
  output mem_req_t    buf_b_req,
  output mem_read_t   buf_a_read,           // port 1
  output mem_read_t   buf_b_read,
  input  logic [31:0] buf_a_port0_data,
  input  logic [31:0] buf_a_port1_data,
  input  logic [31:0] buf_b_port0_data,
  input  logic [31:0] buf_b_port1_data,

  // TAPS port 0
  output mem_req_t    taps_req
);

  localparam int SLOT_CYCLES = 18;         // 16 reads, then room for the tap writes and the squares
  localparam int RESIDUAL_CYCLES = 8;      // 5 tap reads, 2 sample reads, 1 free
  localparam int SEARCH_ITEMS = 19;        // 5 lags, then one lag in and one out per offset
  localparam int ACC_BITS = 20;            // 16 words of 16 bits with the rounding
  localparam int PARTIAL_BITS = 21;        // a word times -10 to 10
  localparam int ENERGY_BITS = 36;
  localparam int POWER_BITS = 35;          // one lag's power, or its difference to another
  localparam int SUM_BITS = ENERGY_BITS + 1;
  localparam int TRAIN_BASE = 58;          // T for tau = 0
  localparam int TAP_SCRATCH = BUF_RESIDUAL_BASE + RESIDUALS;   // phase p, tap l at 470 + 5p + l

  typedef enum logic [2:0] {
    IDLE,
    SEARCH,
    SELECT,
    ESTIMATE,
    RESIDUAL,
    DRAIN
  } state_t;

  state_t      state;
  logic [2:0]  burst_tsc;
  logic [25:0] training;
  logic        antenna;                    // buffer A or B, one at a time
  logic [4:0]  item;                       // search item, estimate lag or residual
  logic [4:0]  step;
  logic [3:0]  lag;
  logic        item_negative;
  logic        item_compare;
  logic [2:0]  item_tau;
  logic [6:0]  position;
  logic        tap_read;
  logic [2:0]  tap_index;
  logic [9:0]  address0;
  logic [9:0]  address1;

  assign training = training_bits(burst_tsc);

  // SEARCH ORDER
  // E(0) is the sum of lag powers 0 to 4. Each later offset adds the power
  // of lag tau + 4 and then subtracts that of lag tau - 1, which is
  // correlated a second time, so no lag power is stored. Items 5 and up
  // alternate between the two.
  always_comb begin
    if (item < 5'd5) begin
      lag = 4'(item);
      item_negative = 1'b0;
      item_compare = (item == 5'd4);
      item_tau = '0;
    end else if (item[0]) begin
      lag = 4'((item + 5'd5) >> 1);
      item_negative = 1'b0;
      item_compare = 1'b0;
      item_tau = 3'((item - 5'd3) >> 1);
    end else begin
      lag = 4'((item - 5'd6) >> 1);
      item_negative = 1'b1;
      item_compare = 1'b1;
      item_tau = 3'((item - 5'd4) >> 1);
    end
  end

  // REQUEST SCHEDULE
  // A residual takes the five taps from the buffer's scratch words in steps
  // 0 to 3 and 6, the phase 1 sample in step 4 and the phase 0 sample in
  // step 7. Its two writes then fall into steps 4 and 5 of the next residual,
  // where port 0 is free.
  always_comb begin
    case (state)
      SEARCH:   position = 7'(SEARCH_START) + 7'(lag) + 7'(step);
      ESTIMATE: position = 7'(SEARCH_START) + 7'(tau) + 7'(item) + 7'(step);
      default:  position = 7'(SEARCH_START - 1) + 7'(tau) + 7'(item);
    endcase
  end

  assign tap_read = (state == RESIDUAL) && (step[2] == 1'b0 || step[2:0] == 3'd6);
  assign tap_index = step[2] ? 3'd4 : step[2:0];
  assign address0 = tap_read ? 10'(TAP_SCRATCH) + 10'(tap_index) : {2'b00, position, 1'b0};
  assign address1 = tap_read ? 10'(TAP_SCRATCH + CHANNEL_TAPS) + 10'(tap_index) : {2'b00, position, 1'b1};

  logic issue_y0;                          // port 0 word into stream 2a
  logic issue_y1;                          // port 1 word into stream 2a + 1
  logic issue_load;
  logic issue_round;                       // load 8 for the correlation rounding
  logic issue_negate;
  logic issue_last;

  always_comb begin
    issue_y0 = 1'b0;
    issue_y1 = 1'b0;
    issue_load = 1'b0;
    issue_round = 1'b0;
    issue_negate = 1'b0;
    issue_last = 1'b0;
    if ((state == SEARCH || state == ESTIMATE) && step < 5'd16) begin
      issue_y0 = 1'b1;
      issue_y1 = 1'b1;
      issue_load = (step == 5'd0);
      issue_round = 1'b1;
      issue_negate = training[5'(step + 5'd5)];
      issue_last = (step == 5'd15);
    end else if (tap_read) begin
      issue_y0 = 1'b1;
      issue_y1 = 1'b1;
      issue_load = (step == 5'd0);
      issue_negate = !training[5'(item + 5'd4 - 5'(tap_index))];
    end else if (state == RESIDUAL && step[2:0] == 3'd4) begin
      issue_y1 = 1'b1;
    end else if (state == RESIDUAL && step[2:0] == 3'd7) begin
      issue_y0 = 1'b1;
      issue_last = 1'b1;
    end
  end

  logic       residual_last;
  logic       residual_write;
  logic       tags_busy;
  logic       energy_done;
  logic [2:0] best_tau;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      burst_tsc <= '0;
      antenna <= 1'b0;
      item <= '0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SEARCH;
            burst_tsc <= tsc;
            antenna <= 1'b0;
            item <= '0;
            step <= '0;
          end
        end
        SEARCH: begin
          step <= step + 5'd1;
          if (step == 5'(SLOT_CYCLES - 1)) begin
            step <= '0;
            antenna <= !antenna;
            if (antenna) begin
              item <= item + 5'd1;
              if (item == 5'(SEARCH_ITEMS - 1)) begin
                state <= SELECT;
                item <= '0;
              end
            end
          end
        end
        SELECT: begin
          if (energy_done) begin
            state <= ESTIMATE;
          end
        end
        ESTIMATE: begin
          step <= step + 5'd1;
          if (step == 5'(SLOT_CYCLES - 1)) begin
            step <= '0;
            antenna <= !antenna;
            if (antenna) begin
              item <= item + 5'd1;
              if (item == 5'(CHANNEL_TAPS - 1)) begin
                state <= RESIDUAL;
                item <= '0;
              end
            end
          end
        end
        RESIDUAL: begin
          step <= step + 5'd1;
          if (step == 5'(RESIDUAL_CYCLES - 1)) begin
            step <= '0;
            item <= item + 5'd1;
            if (item == 5'(RESIDUALS - 1)) begin
              item <= '0;
              antenna <= !antenna;
              if (antenna) begin
                state <= DRAIN;
              end
            end
          end
        end
        DRAIN: begin
          if (!tags_busy && !residual_write && !buf_a_req.enable && !buf_b_req.enable && !taps_req.enable) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // SLOT CONTEXT
  // Taken with the last read of a lag or residual and held until the next
  // one, which covers the squares and writes that follow its data.
  logic       slot_antenna;
  logic       slot_search;
  logic       slot_estimate;
  logic       slot_negative;
  logic       slot_compare;
  logic [2:0] slot_tau;
  logic [4:0] slot_item;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_antenna <= 1'b0;
      slot_search <= 1'b0;
      slot_estimate <= 1'b0;
      slot_negative <= 1'b0;
      slot_compare <= 1'b0;
      slot_tau <= '0;
      slot_item <= '0;
    end else if (issue_last) begin
      slot_antenna <= antenna;
      slot_search <= (state == SEARCH);
      slot_estimate <= (state == ESTIMATE);
      slot_negative <= item_negative;
      slot_compare <= item_compare && antenna;
      slot_tau <= item_tau;
      slot_item <= item;
    end
  end

  // READ TAGS
  // A tag travels with each read and meets its data.
  logic tag_y0 [READ_LATENCY+1];
  logic tag_y1 [READ_LATENCY+1];
  logic tag_antenna [READ_LATENCY+1];
  logic tag_load [READ_LATENCY+1];
  logic tag_round [READ_LATENCY+1];
  logic tag_negate [READ_LATENCY+1];
  logic tag_last [READ_LATENCY+1];
  logic arrive_y0;
  logic arrive_y1;
  logic arrive_antenna;
  logic arrive_load;
  logic arrive_round;
  logic arrive_negate;
  logic arrive_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k <= READ_LATENCY; k++) begin
        tag_y0[k] <= 1'b0;
        tag_y1[k] <= 1'b0;
        tag_last[k] <= 1'b0;
      end
    end else begin
      tag_y0[0] <= issue_y0;
      tag_y1[0] <= issue_y1;
      tag_last[0] <= issue_last;
      for (int k = 1; k <= READ_LATENCY; k++) begin
        tag_y0[k] <= tag_y0[k-1];
        tag_y1[k] <= tag_y1[k-1];
        tag_last[k] <= tag_last[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_antenna[0] <= antenna;
    tag_load[0] <= issue_load;
    tag_round[0] <= issue_round;
    tag_negate[0] <= issue_negate;
    for (int k = 1; k <= READ_LATENCY; k++) begin
      tag_antenna[k] <= tag_antenna[k-1];
      tag_load[k] <= tag_load[k-1];
      tag_round[k] <= tag_round[k-1];
      tag_negate[k] <= tag_negate[k-1];
    end
  end

  assign arrive_y0 = tag_y0[READ_LATENCY];
  assign arrive_y1 = tag_y1[READ_LATENCY];
  assign arrive_antenna = tag_antenna[READ_LATENCY];
  assign arrive_load = tag_load[READ_LATENCY];
  assign arrive_round = tag_round[READ_LATENCY];
  assign arrive_negate = tag_negate[READ_LATENCY];
  assign arrive_last = tag_last[READ_LATENCY];
  assign residual_last = arrive_last && !slot_search && !slot_estimate;

  always_comb begin
    tags_busy = 1'b0;
    for (int k = 0; k <= READ_LATENCY; k++) begin
      tags_busy = tags_busy || tag_y0[k] || tag_y1[k];
    end
  end

  // ACCUMULATORS
  // One pair per phase of the antenna being read serves the correlation,
  // the channel estimate and the residuals. The correlation starts from 8
  // for the rounding.
  logic signed [ACC_BITS-1:0] acc_i [2];
  logic signed [ACC_BITS-1:0] acc_q [2];
  logic [31:0]                operand [2];

  assign operand[0] = arrive_antenna ? buf_b_port0_data : buf_a_port0_data;
  assign operand[1] = arrive_antenna ? buf_b_port1_data : buf_a_port1_data;

  always_ff @(posedge clk) begin
    if (arrive_y0) begin
      acc_i[0] <= accumulate(acc_i[0], operand[0][15:0]);
      acc_q[0] <= accumulate(acc_q[0], operand[0][31:16]);
    end
    if (arrive_y1) begin
      acc_i[1] <= accumulate(acc_i[1], operand[1][15:0]);
      acc_q[1] <= accumulate(acc_q[1], operand[1][31:16]);
    end
  end

  function automatic logic signed [ACC_BITS-1:0] accumulate(
    input logic signed [ACC_BITS-1:0] acc,
    input logic [15:0]                value
  );
    logic signed [ACC_BITS-1:0] base;
    logic signed [ACC_BITS-1:0] term;
    logic [SUM_BITS-1:0]        total;
    if (arrive_load) begin
      base = arrive_round ? ACC_BITS'(8) : ACC_BITS'(0);
    end else begin
      base = acc;
    end
    term = ACC_BITS'($signed(value)) ^ {ACC_BITS{arrive_negate}};
    total = carry_sum(SUM_BITS'(base), SUM_BITS'(term), arrive_negate);
    accumulate = total[ACC_BITS-1:0];
  endfunction

  // The carry enters as the low bit of a two-operand sum, which synthesis
  // maps to a fast adder. A three-operand sum became a ripple of full adders.
  function automatic logic [SUM_BITS-1:0] carry_sum(
    input logic [SUM_BITS-1:0] a,
    input logic [SUM_BITS-1:0] b,
    input logic                carry_in
  );
    logic [SUM_BITS:0] total;
    total = {a, carry_in} + {b, carry_in};
    carry_sum = total[SUM_BITS:1];
  endfunction

  function automatic logic [15:0] rounded(input logic signed [ACC_BITS-1:0] acc);
    rounded = acc[19:4];
  endfunction

  function automatic logic [15:0] saturated(input logic signed [ACC_BITS-1:0] acc);
    if (acc[ACC_BITS-1:15] == '0 || acc[ACC_BITS-1:15] == '1) begin
      saturated = acc[15:0];
    end else begin
      saturated = {acc[ACC_BITS-1], {15{!acc[ACC_BITS-1]}}};
    end
  endfunction

  // SLOT CLOSE
  // After the last read of a lag the accumulators hold for two cycles,
  // while the tap writes or the copy for the squares take them.
  logic       close_active;
  logic       close_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_active <= 1'b0;
      close_count <= 1'b0;
    end else begin
      if (arrive_last && (slot_search || slot_estimate)) begin
        close_active <= 1'b1;
        close_count <= 1'b0;
      end else if (close_active) begin
        close_count <= 1'b1;
        if (close_count) begin
          close_active <= 1'b0;
        end
      end
    end
  end

  // SQUARES
  // The four estimates of a searched lag are copied, so that their squares
  // overlap the reads of the next lag. A square takes four cycles of two
  // radix-4 digits each and is added into the running energy, or
  // subtracted by negating the digits.
  logic [15:0]             hold [4];
  logic                    square_active;
  logic [3:0]              square_count;
  logic                    square_negative;
  logic                    square_compare;
  logic [2:0]              square_tau;
  logic                    square_first;
  logic                    square_end;
  logic                    square_leaving_best;
  logic                    value_valid;
  logic [1:0]              value_group;
  logic                    value_last;
  logic signed [15:0]      value;
  logic signed [16:0]      value_negated;
  logic [4:0]              group_bits;
  logic [2:0]              digit_low;
  logic [2:0]              digit_high;
  logic signed [17:0]      row_low;
  logic signed [17:0]      row_high;
  logic [SUM_BITS-1:0]     partial_sum;
  logic                    partial_valid;
  logic [1:0]              partial_group;
  logic                    partial_compare;
  logic [PARTIAL_BITS-1:0] partial;
  logic                    compare_valid;
  logic                    compare_first;
  logic [2:0]              compare_tau;
  logic                    take_valid;
  logic                    take_better;
  logic [2:0]              take_tau;
  logic [ENERGY_BITS-1:0]  run;
  logic [ENERGY_BITS-1:0]  best;
  logic [ENERGY_BITS-1:0]  square_term;
  logic [ENERGY_BITS-1:0]  addend;
  logic [SUM_BITS-1:0]     energy_sum;
  logic                    energy_carry;

  always_ff @(posedge clk) begin
    if (close_active && !close_count && slot_search) begin
      hold[0] <= rounded(acc_i[0]);
      hold[1] <= rounded(acc_q[0]);
      hold[2] <= rounded(acc_i[1]);
      hold[3] <= rounded(acc_q[1]);
      square_negative <= slot_negative;
      square_compare <= slot_compare;
      square_tau <= slot_tau;
      square_first <= !slot_antenna;
      square_end <= slot_antenna;
      square_leaving_best <= slot_negative && slot_tau == 3'(best_tau + 3'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_active <= 1'b0;
      square_count <= '0;
    end else begin
      if (close_active && !close_count && slot_search) begin
        square_active <= 1'b1;
        square_count <= '0;
      end else if (square_active) begin
        square_count <= square_count + 4'd1;
        if (square_count == 4'd15) begin
          square_active <= 1'b0;
        end
      end
    end
  end

  // digits 2g and 2g + 1 of the value, negated for a subtracted lag
  assign group_bits = 5'({hold[square_count[3:2]], 1'b0} >> (4 * square_count[1:0]));

  always_ff @(posedge clk) begin
    value <= hold[square_count[3:2]];
    value_negated <= 17'(carry_sum(~SUM_BITS'($signed(hold[square_count[3:2]])), '0, 1'b1));
    value_group <= square_count[1:0];
    digit_low <= square_negative ? 3'(3'd0 - booth_digit(group_bits[2:0])) : booth_digit(group_bits[2:0]);
    digit_high <= square_negative ? 3'(3'd0 - booth_digit(group_bits[4:2])) : booth_digit(group_bits[4:2]);
  end

  assign row_low = booth_row(digit_low, value, value_negated);
  assign row_high = booth_row(digit_high, value, value_negated);
  assign partial_sum = carry_sum(SUM_BITS'(row_low), SUM_BITS'(row_high) << 2, 1'b0);

  function automatic logic signed [17:0] booth_row(
    input logic [2:0]         digit,
    input logic signed [15:0] positive,
    input logic signed [16:0] negative
  );
    case (digit)
      3'd1:    booth_row = 18'(positive);
      3'd2:    booth_row = 18'(positive) <<< 1;
      3'd7:    booth_row = 18'(negative);
      3'd6:    booth_row = 18'(negative) <<< 1;
      default: booth_row = '0;
    endcase
  endfunction

  // -2 b2 + b1 + b0 as a 3-bit two's complement number
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    case (bits)
      3'b001, 3'b010: booth_digit = 3'd1;
      3'b011:         booth_digit = 3'd2;
      3'b100:         booth_digit = 3'd6;
      3'b101, 3'b110: booth_digit = 3'd7;
      default:        booth_digit = 3'd0;
    endcase
  endfunction

  assign square_term = ENERGY_BITS'($signed(partial)) << (4 * partial_group);

  always_comb begin
    if (compare_valid) begin
      addend = ~best;
    end else begin
      addend = square_term;
    end
  end

  // run + ~best carries out exactly when run > best
  assign energy_sum = carry_sum({1'b0, run}, {1'b0, addend}, 1'b0);
  assign energy_carry = energy_sum[ENERGY_BITS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
      value_last <= 1'b0;
      partial_valid <= 1'b0;
      partial_compare <= 1'b0;
      compare_valid <= 1'b0;
      take_valid <= 1'b0;
      energy_done <= 1'b0;
      best_tau <= '0;
    end else begin
      value_valid <= square_active;
      value_last <= square_active && square_count == 4'd15 && square_compare;
      partial_valid <= value_valid;
      partial_compare <= value_last;
      compare_valid <= partial_compare;
      take_valid <= compare_valid;
      if (start) begin
        energy_done <= 1'b0;
      end else if (take_valid && take_tau == 3'(SEARCH_OFFSETS - 1)) begin
        energy_done <= 1'b1;
      end
      if (take_valid && take_better) begin
        best_tau <= take_tau;
      end
    end
  end

  always_ff @(posedge clk) begin
    partial <= partial_sum[PARTIAL_BITS-1:0];
    partial_group <= value_group;
    compare_first <= (square_tau == '0);
    compare_tau <= square_tau;
    if (start) begin
      run <= '0;
    end else if (partial_valid) begin
      run <= energy_sum[ENERGY_BITS-1:0];
    end
    take_better <= compare_first || energy_carry;
    take_tau <= compare_tau;
    if (take_valid && take_better) begin
      best <= run;
    end
  end

  // LAG POWER
  // Each lag's power is also summed on its own. The window taken is one lag
  // later than the best when the best window's last lag is more than eight
  // times its first, so that a strong path does not sit on tap 4, outside
  // the decision column, with nothing comparable inside it. The first lag's
  // power is known only when it is subtracted for the next offset, so the
  // subtraction starts from the last lag's power over eight. The window
  // moves on a positive result, or on zero with a remainder.
  logic                   value_first;
  logic                   value_end;
  logic                   value_leaving;
  logic                   partial_first;
  logic                   partial_end;
  logic                   partial_leaving;
  logic                   value_added;
  logic                   partial_added;
  logic [POWER_BITS-1:0]  power;
  logic [POWER_BITS-1:0]  power_base;
  logic [SUM_BITS-1:0]    power_sum;
  logic [POWER_BITS-1:0]  entering;         // last added lag
  logic [POWER_BITS-1:0]  best_last;        // lag tau + 4 of the best offset
  logic                   shift_best;
  logic [2:0]             chosen_tau;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_first <= 1'b0;
      value_end <= 1'b0;
      partial_first <= 1'b0;
      partial_end <= 1'b0;
    end else begin
      value_first <= square_active && square_count == 4'd0 && square_first;
      value_end <= square_active && square_count == 4'd15 && square_end;
      partial_first <= value_first;
      partial_end <= value_end;
    end
  end

  always_ff @(posedge clk) begin
    value_leaving <= square_leaving_best;
    partial_leaving <= value_leaving;
    value_added <= !square_negative;
    partial_added <= value_added;
  end

  always_comb begin
    if (!partial_first) begin
      power_base = power;
    end else if (partial_leaving) begin
      power_base = best_last >> MOVE_SHIFT;
    end else begin
      power_base = '0;
    end
  end

  assign power_sum = carry_sum(SUM_BITS'(power_base), SUM_BITS'(square_term), 1'b0);

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      power <= power_sum[POWER_BITS-1:0];
    end
    if (partial_valid && partial_end && partial_added) begin
      entering <= power_sum[POWER_BITS-1:0];
    end
    if (take_valid && take_better) begin
      best_last <= entering;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_best <= 1'b0;
    end else begin
      if (start || (take_valid && take_better)) begin
        shift_best <= 1'b0;
      end else if (partial_valid && partial_end && partial_leaving) begin
        shift_best <= !power_sum[POWER_BITS-1] && (power_sum[POWER_BITS-1:0] != '0 || best_last[MOVE_SHIFT-1:0] != '0);
      end
    end
  end

  assign chosen_tau = best_tau + 3'(shift_best);

  // TIMING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tau <= '0;
      timing <= '0;
    end else if (state == SELECT && energy_done) begin
      tau <= chosen_tau;
      timing <= 7'(TRAIN_BASE) + 7'(chosen_tau);
    end
  end

  // REQUESTS
  // Port 0 of a buffer reads, takes the taps of its antenna into the
  // scratch words after each estimated lag, and takes the residuals. The
  // TAPS port writes the same word as the scratch write, so the two share
  // one data register.
  logic        tap_write;
  logic        read_a;
  logic        read_b;
  logic        write_a;
  logic        write_b;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic        port0_enable [2];
  logic        port0_write [2];
  logic [9:0]  port0_address [2];
  logic        port1_enable [2];
  logic [9:0]  port1_address;
  logic        taps_enable;
  logic [7:0]  taps_address;
  logic [31:0] data;

  assign tap_write = close_active && slot_estimate;
  assign read_a = issue_y0 && !antenna;
  assign read_b = issue_y0 && antenna;
  assign write_a = (tap_write || residual_last || residual_write) && !slot_antenna;
  assign write_b = (tap_write || residual_last || residual_write) && slot_antenna;

  always_comb begin
    if (tap_write) begin
      write_address = 10'(TAP_SCRATCH) + (close_count ? 10'(CHANNEL_TAPS) : 10'd0) + 10'(slot_item);
    end else if (residual_last) begin
      write_address = 10'(BUF_RESIDUAL_BASE + 32) + 10'(slot_item);
    end else begin
      write_address = 10'(BUF_RESIDUAL_BASE) + 10'(slot_item);
    end
  end

  always_comb begin
    if (state == SELECT) begin
      data = {21'd0, chosen_tau, 1'b0, 7'(TRAIN_BASE) + 7'(chosen_tau)};
    end else if (tap_write) begin
      data = {rounded(acc_q[close_count]), rounded(acc_i[close_count])};
    end else if (residual_last) begin
      data = {saturated(acc_q[1]), saturated(acc_i[1])};
    end else begin
      data = {saturated(acc_q[0]), saturated(acc_i[0])};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_write <= 1'b0;
      port0_enable[0] <= 1'b0;
      port0_enable[1] <= 1'b0;
      port1_enable[0] <= 1'b0;
      port1_enable[1] <= 1'b0;
      taps_enable <= 1'b0;
    end else begin
      residual_write <= residual_last;
      port0_enable[0] <= read_a || write_a;
      port0_enable[1] <= read_b || write_b;
      port1_enable[0] <= issue_y1 && !antenna;
      port1_enable[1] <= issue_y1 && antenna;
      taps_enable <= tap_write || (state == SELECT && energy_done);
    end
  end

  always_ff @(posedge clk) begin
    port0_write[0] <= !read_a;
    port0_write[1] <= !read_b;
    port0_address[0] <= read_a ? address0 : write_address;
    port0_address[1] <= read_b ? address0 : write_address;
    port1_address <= address1;
    taps_address <= (state == SELECT) ? 8'(TAPS_TIMING) :
                    8'(TAPS_CHANNEL_BASE) + (slot_antenna ? 8'(2 * CHANNEL_TAPS) : 8'd0) +
                    (close_count ? 8'(CHANNEL_TAPS) : 8'd0) + 8'(slot_item);
    write_data <= data;
  end

  assign buf_a_req.enable = port0_enable[0];
  assign buf_a_req.write = port0_write[0];
  assign buf_a_req.address = port0_address[0];
  assign buf_a_req.data = write_data;
  assign buf_b_req.enable = port0_enable[1];
  assign buf_b_req.write = port0_write[1];
  assign buf_b_req.address = port0_address[1];
  assign buf_b_req.data = write_data;
  assign buf_a_read.enable = port1_enable[0];
  assign buf_a_read.address = port1_address;
  assign buf_b_read.enable = port1_enable[1];
  assign buf_b_read.address = port1_address;
  assign taps_req.enable = taps_enable;
  assign taps_req.write = 1'b1;
  assign taps_req.address = {2'b00, taps_address};
  assign taps_req.data = write_data;

  // CHECKS
  // The last sample read is 2 (62 + 7 + 21) + 1 = 181, inside every burst
  // of at least 312 samples, so no read needs the zero rule of short bursts.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      burst_covers_reads : assert (!start || burst_samples > 9'd181);
      port0_free_a : assert (!(read_a && write_a));
      port0_free_b : assert (!(read_b && write_b));
      single_taps_write : assert (!(tap_write && state == SELECT));
    end
  end

endmodule
