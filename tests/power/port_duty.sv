// Port and read-stage duty of one SRAM wrapper over a bench run.
package port_duty_pkg;

  // Wrapper instance of a bound counter: its path without the last name
  function automatic string parent(string path);
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path.getc(i) == 8'h2e) return path.substr(0, i - 1);
    end
    return path;
  endfunction

endpackage

module port_duty
  import port_duty_pkg::*;
#(
  parameter bit READ_STAGES = 0,
  parameter bit FORWARD_STAGES = 0
) (
  input logic clk,
  input logic rst_n,
  input logic chip_select0_n,
  input logic chip_select1_n,
  input logic read0_capture,
  input logic read1_capture,
  input logic read0_forward,
  input logic read1_forward
);

  longint unsigned cycles = 0;
  longint unsigned selected0 = 0;
  longint unsigned selected1 = 0;
  longint unsigned captured0 = 0;
  longint unsigned captured1 = 0;
  longint unsigned forwarded0 = 0;
  longint unsigned forwarded1 = 0;

  // The registered values seen at a rising edge are the ones the clock
  // gates latched in the low phase before it, so each count is the number
  // of edges that the matching gate lets through.
  always @(posedge clk) begin
    if (rst_n) begin
      cycles <= cycles + 1;
      selected0 <= selected0 + longint'(!chip_select0_n);
      selected1 <= selected1 + longint'(!chip_select1_n);
      captured0 <= captured0 + longint'(read0_capture);
      captured1 <= captured1 + longint'(read1_capture);
      forwarded0 <= forwarded0 + longint'(read0_forward);
      forwarded1 <= forwarded1 + longint'(read1_forward);
    end
  end

  function automatic string count(bit exists, longint unsigned value);
    return exists ? $sformatf("%0d", value) : "-";
  endfunction

  // REPORT
  final begin
    $display("PORT_DUTY %s port0 %0d %0d %s %s", parent($sformatf("%m")), cycles, selected0,
             count(READ_STAGES, captured0), count(FORWARD_STAGES, forwarded0));
    $display("PORT_DUTY %s port1 %0d %0d %s %s", parent($sformatf("%m")), cycles, selected1,
             count(READ_STAGES, captured1), count(FORWARD_STAGES, forwarded1));
  end

endmodule

// Enable of one read-stage clock gate and the flops behind it.
module read_gate_duty
  import port_duty_pkg::*;
#(
  parameter string NAME = "read",
  parameter int FLOPS = 0
) (
  input logic clk,
  input logic rst_n,
  input logic enable
);

  longint unsigned cycles = 0;
  longint unsigned enabled = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      cycles <= cycles + 1;
      enabled <= enabled + longint'(enable);
    end
  end

  final begin
    $display("GATE_DUTY %s %s %0d %0d %0d", parent($sformatf("%m")), NAME, cycles, enabled, FLOPS);
  end

endmodule

// BINDS
// PORT_DUTY_RELEASED leaves out the read-stage signals, which the
// wrappers of release 1.3 do not have.
`ifdef PORT_DUTY_RELEASED

bind dfe_sram_512x32 port_duty u_port_duty (
  .clk            (clk),
  .rst_n          (rst_n),
  .chip_select0_n (chip_select0_n),
  .chip_select1_n (chip_select1_n),
  .read0_capture  (1'b0),
  .read1_capture  (1'b0),
  .read0_forward  (1'b0),
  .read1_forward  (1'b0)
);

bind dfe_sram_256x32 port_duty u_port_duty (
  .clk            (clk),
  .rst_n          (rst_n),
  .chip_select0_n (chip_select0_n),
  .chip_select1_n (chip_select1_n),
  .read0_capture  (1'b0),
  .read1_capture  (1'b0),
  .read0_forward  (1'b0),
  .read1_forward  (1'b0)
);

`else

bind dfe_sram_512x32 port_duty #(.READ_STAGES(1), .FORWARD_STAGES(1)) u_port_duty (
  .clk            (clk),
  .rst_n          (rst_n),
  .chip_select0_n (chip_select0_n),
  .chip_select1_n (chip_select1_n),
  .read0_capture  (read0_capture),
  .read1_capture  (read1_capture),
  .read0_forward  (read0_forward),
  .read1_forward  (read1_forward)
);

bind dfe_sram_512x32 read_gate_duty #(.NAME("edge"), .FLOPS($bits(capture1))) u_edge_duty (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (u_gate_edge.enable)
);

bind dfe_sram_512x32 read_gate_duty #(.NAME("band"), .FLOPS($bits(capture0) + $bits(port0_data) + $bits(port1_data))) u_band_duty (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (u_gate_band.enable)
);

bind dfe_sram_256x32 port_duty #(.READ_STAGES(1)) u_port_duty (
  .clk            (clk),
  .rst_n          (rst_n),
  .chip_select0_n (chip_select0_n),
  .chip_select1_n (chip_select1_n),
  .read0_capture  (read0_capture),
  .read1_capture  (read1_capture),
  .read0_forward  (1'b0),
  .read1_forward  (1'b0)
);

bind dfe_sram_256x32 read_gate_duty #(.NAME("read"), .FLOPS($bits(port0_data) + $bits(port1_data))) u_read_duty (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (u_gate_read.enable)
);

`endif

bind dfe_sram_1024x8 port_duty u_port_duty (
  .clk            (clk),
  .rst_n          (rst_n),
  .chip_select0_n (chip_select0_n),
  .chip_select1_n (chip_select1_n),
  .read0_capture  (1'b0),
  .read1_capture  (1'b0),
  .read0_forward  (1'b0),
  .read1_forward  (1'b0)
);
