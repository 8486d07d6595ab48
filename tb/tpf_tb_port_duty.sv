// Mineral-TPF testbench probe: register-file port duty

`timescale 1ns / 1ps

// Bound into each register-file wrapper, it counts the core-clock edges of
// the run and those at which the read enable and the write enable are high,
// and prints the counts with the wrapper's path when the run ends. The
// sign-off bench leaves this file out; make port-duty binds it into the
// workload run.
module tpf_tb_port_duty (
  input logic clk,
  input logic read_enable,
  input logic write_enable
);

  longint edges = 0;
  longint reads = 0;
  longint writes = 0;
  longint both = 0;
  longint unknown = 0;

  always @(posedge clk) begin
    edges++;
    if (read_enable === 1'b1) begin
      reads++;
    end
    if (write_enable === 1'b1) begin
      writes++;
    end
    if (read_enable === 1'b1 && write_enable === 1'b1) begin
      both++;
    end
    if ($isunknown({read_enable, write_enable})) begin
      unknown++;
    end
  end

  final begin
    $display("PORT_DUTY %m edges %0d read %0d write %0d both %0d unknown %0d", edges, reads, writes,
             both, unknown);
  end

endmodule

bind tpf_sram_64x64 tpf_tb_port_duty u_tb_port_duty (
  .clk          (clk),
  .read_enable  (read_enable),
  .write_enable (write_enable)
);
