// Burst buffer and covariance memory: 512 x 32 kit SRAM with shared, registered ports.
module dfe_sram_512x32
  import dfe_pkg::*;
#(
  parameter int PORT0_REQUESTERS = 1,
  parameter int PORT1_REQUESTERS = 1
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  mem_req_t  [PORT0_REQUESTERS-1:0]    port0_request,   // read or write
  input  mem_read_t [PORT1_REQUESTERS-1:0]    port1_request,   // read only
  output logic      [31:0]                    port0_data,      // cycle c + 4
  output logic      [31:0]                    port1_data
);

  // REQUEST SELECT
  int       port0_active;
  int       port1_active;
  mem_req_t port0_selected;
  mem_read_t port1_selected;

  always_comb begin
    port0_active = 0;
    port0_selected = '0;
    for (int i = 0; i < PORT0_REQUESTERS; i++) begin
      if (port0_request[i].enable) begin
        port0_active = port0_active + 1;
      end
      port0_selected = port0_selected | (port0_request[i].enable ? port0_request[i] : '0);
    end
  end

  always_comb begin
    port1_active = 0;
    port1_selected = '0;
    for (int i = 0; i < PORT1_REQUESTERS; i++) begin
      if (port1_request[i].enable) begin
        port1_active = port1_active + 1;
      end
      port1_selected = port1_selected | (port1_request[i].enable ? port1_request[i] : '0);
    end
  end

  // MACRO INPUT REGISTER
  logic        chip_select0_n;
  logic        write_enable0_n;
  logic [8:0]  address0;
  logic [31:0] write_data0;
  logic        chip_select1_n;
  logic [8:0]  address1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_select0_n <= 1'b1;
      write_enable0_n <= 1'b1;
      chip_select1_n <= 1'b1;
    end else begin
      chip_select0_n <= !port0_selected.enable;
      write_enable0_n <= !port0_selected.write;
      chip_select1_n <= !port1_selected.enable;
    end
  end

  always_ff @(posedge clk) begin
    address0 <= port0_selected.address[8:0];
    write_data0 <= port0_selected.data;
    address1 <= port1_selected.address[8:0];
  end

  // PORT CLOCKS
  // Each port's clock passes only the edge on which the macro latches a
  // registered chip select, so an idle port draws no clock-pin energy. A
  // macro that sees no edge keeps dout and its latched inputs.
  logic port0_clk;
  logic port1_clk;

  dfe_clock_gate u_gate_port0 (
    .clk       (clk),
    .enable    (!chip_select0_n),
    .scan_en   (scan_en),
    .gated_clk (port0_clk)
  );

  dfe_clock_gate u_gate_port1 (
    .clk       (clk),
    .enable    (!chip_select1_n),
    .scan_en   (scan_en),
    .gated_clk (port1_clk)
  );

  // MACRO
  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (port0_clk),
    .csb0   (chip_select0_n),
    .web0   (write_enable0_n),
    .wmask0 (4'hF),
    .addr0  (address0),
    .din0   (write_data0),
    .dout0  (macro_dout0),
    .clk1   (port1_clk),
    .csb1   (chip_select1_n),
    .addr1  (address1),
    .dout1  (macro_dout1)
  );

  // READ STAGE CLOCKS
  // A read stage is clocked only in the cycle in which it takes its data,
  // so its enable is the registered chip select delayed to that cycle. The
  // chip select itself is two cycles early. The port 1 capture stage stands
  // at the far edge of the macro and has a gate of its own there.
  logic read0_capture;
  logic read1_capture;
  logic read0_forward;
  logic read1_forward;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read0_capture <= 1'b0;
      read1_capture <= 1'b0;
      read0_forward <= 1'b0;
      read1_forward <= 1'b0;
    end else begin
      read0_capture <= !chip_select0_n && write_enable0_n;
      read1_capture <= !chip_select1_n;
      read0_forward <= read0_capture;
      read1_forward <= read1_capture;
    end
  end

  logic edge_clk;
  logic band_clk;

  dfe_clock_gate u_gate_edge (
    .clk       (clk),
    .enable    (read1_capture),
    .scan_en   (scan_en),
    .gated_clk (edge_clk)
  );

  dfe_clock_gate u_gate_band (
    .clk       (clk),
    .enable    (read0_capture || read0_forward || read1_forward),
    .scan_en   (scan_en),
    .gated_clk (band_clk)
  );

  // READ CAPTURE
  // dout changes after the falling edge, so the capture flops take it with no logic in front.
  // A second stage carries dout1 from the far edge of the macro into the band, and dout0
  // is delayed with it so that both ports return in the same cycle.
  logic [31:0] capture0;
  logic [31:0] capture1;

  always_ff @(posedge edge_clk) begin
    capture1 <= macro_dout1;
  end

  always_ff @(posedge band_clk) begin
    capture0 <= macro_dout0;
    port0_data <= capture0;
    port1_data <= capture1;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      port0_single : assert (port0_active <= 1);
      port1_single : assert (port1_active <= 1);
      no_write_under_read : assert (chip_select0_n || write_enable0_n || chip_select1_n || address0 != address1);
    end
  end

endmodule
