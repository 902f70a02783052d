// Register file on hclk with interrupt status and the copies of the DSP status.
module dfe_regs
  import dfe_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,

  // BUS SIDE
  input  logic [11:0] read_address,
  output logic [31:0] read_data,           // value after this cycle's write and events
  input  logic        write_enable,
  input  logic [11:0] write_address,
  input  logic [31:0] write_data,

  // CONFIGURATION
  output logic        config_write,
  output logic [12:0] config_value,        // {BURST_SAMPLES, TSC, ENABLE}
  input  logic        config_pending,
  input  logic        config_asked,

  // STATUS FROM THE DSP SIDE
  input  logic        status_take,
  input  logic        status_done,
  input  logic        status_dropped,
  input  logic [15:0] status_burst_count,
  input  logic [15:0] status_drop_count,
  input  logic [10:0] status_last_burst,
  input  logic        dsp_flag_seen,
  input  logic        dsp_reset_event,

  output logic        ahb_irq
);

  logic       ctrl_enable;
  logic [2:0] tsc;
  logic [8:0] burst_samples;
  logic [2:0] irq_status;
  logic [2:0] irq_enable;
  logic [15:0] burst_count;
  logic [15:0] drop_count;
  logic [10:0] last_burst;

  // WRITE DECODE
  logic write_ctrl;
  logic write_tsc;
  logic write_burst_samples;
  logic write_irq_status;
  logic write_irq_enable;

  assign write_ctrl = write_enable && (write_address[11:2] == REG_CTRL[11:2]);
  assign write_tsc = write_enable && (write_address[11:2] == REG_TSC[11:2]);
  assign write_burst_samples = write_enable && (write_address[11:2] == REG_BURST_SAMPLES[11:2]);
  assign write_irq_status = write_enable && (write_address[11:2] == REG_IRQ_STATUS[11:2]);
  assign write_irq_enable = write_enable && (write_address[11:2] == REG_IRQ_ENABLE[11:2]);

  assign config_write = write_ctrl || write_tsc || write_burst_samples;
  assign config_value = {burst_samples, tsc, ctrl_enable};

  // NEXT VALUES
  logic       ctrl_enable_next;
  logic [2:0] tsc_next;
  logic [8:0] burst_samples_next;
  logic [8:0] burst_samples_clamped;
  logic [2:0] irq_status_next;
  logic [2:0] irq_events;
  logic [2:0] irq_enable_next;
  logic [15:0] burst_count_next;
  logic [15:0] drop_count_next;
  logic [10:0] last_burst_next;

  logic [8:0] written_samples;

  assign written_samples = write_data[8:0];

  always_comb begin
    if (written_samples < BURST_SAMPLES_MIN) begin
      burst_samples_clamped = BURST_SAMPLES_MIN;
    end else if (written_samples > BURST_SAMPLES_MAX) begin
      burst_samples_clamped = BURST_SAMPLES_MAX;
    end else begin
      burst_samples_clamped = written_samples;
    end
  end

  assign irq_events[EVENT_BURST_DONE] = status_take && status_done;
  assign irq_events[EVENT_BURST_DROPPED] = status_take && status_dropped;
  assign irq_events[EVENT_DSP_RESET] = dsp_reset_event;

  // An event in the cycle of a clearing write wins.
  assign irq_status_next = (irq_status & ~(write_irq_status ? write_data[2:0] : 3'b000)) | irq_events;

  assign ctrl_enable_next = write_ctrl ? write_data[0] : ctrl_enable;
  assign tsc_next = write_tsc ? write_data[2:0] : tsc;
  assign burst_samples_next = write_burst_samples ? burst_samples_clamped : burst_samples;
  assign irq_enable_next = write_irq_enable ? write_data[2:0] : irq_enable;
  assign burst_count_next = status_take ? status_burst_count : burst_count;
  assign drop_count_next = status_take ? status_drop_count : drop_count;
  assign last_burst_next = status_take ? status_last_burst : last_burst;

  // REGISTERS
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ctrl_enable <= 1'b0;
      tsc <= TSC_RESET;
      burst_samples <= BURST_SAMPLES_RESET;
      irq_status <= 3'b000;
      irq_enable <= 3'b000;
      burst_count <= '0;
      drop_count <= '0;
      last_burst <= '0;
      ahb_irq <= 1'b0;
    end else begin
      ctrl_enable <= ctrl_enable_next;
      tsc <= tsc_next;
      burst_samples <= burst_samples_next;
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      burst_count <= burst_count_next;
      drop_count <= drop_count_next;
      last_burst <= last_burst_next;
      ahb_irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // READ MUX
  logic       dsp_ready;
  logic       config_pending_read;
  logic [9:0] read_word;

  // The crossing sets its pending flag on the edge after config_write, so a read in the
  // write's data phase adds the write here. The flag still falls one cycle after the
  // acknowledge is seen, which is within the crossing's own uncertainty.
  assign config_pending_read = config_pending || config_write;
  assign dsp_ready = !dsp_flag_seen && !config_asked;
  assign read_word = read_address[11:2];

  always_comb begin
    read_data = '0;
    case (read_word)
      REG_ID[11:2]:            read_data = ID_VALUE;
      REG_CTRL[11:2]:          read_data[0] = ctrl_enable_next;
      REG_TSC[11:2]:           read_data[2:0] = tsc_next;
      REG_BURST_SAMPLES[11:2]: read_data[8:0] = burst_samples_next;
      REG_STATUS[11:2]:        read_data[1:0] = {config_pending_read, dsp_ready};
      REG_IRQ_STATUS[11:2]:    read_data[2:0] = irq_status_next;
      REG_IRQ_ENABLE[11:2]:    read_data[2:0] = irq_enable_next;
      REG_BURST_COUNT[11:2]:   read_data[15:0] = burst_count_next;
      REG_DROP_COUNT[11:2]:    read_data[15:0] = drop_count_next;
      REG_LAST_BURST[11:2]:    read_data[10:0] = last_burst_next;
      default:                 read_data = '0;
    endcase
  end

endmodule
