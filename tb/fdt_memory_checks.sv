`timescale 1ns / 1ps

module fdt_memory_checks (
  input  logic clk,
  input  logic test_mode,
  input  logic macro_enable
);

  int unsigned failures = 0;

  // MEMORY OFF IN TEST MODE
  // Sampled at the falling edge, where the pins hold what the next rising
  // edge will take, to stay clear of races with the bench's drivers.
  always @(negedge clk)
    if (test_mode === 1'b1 && macro_enable !== 1'b0) begin
      failures++;
      $error("%m: chip enable %b while test_mode is 1", macro_enable);
    end

  final
    if (failures != 0)
      $display("MEMORY CHECK FAIL %m (%0d cycles)", failures);

endmodule

// Bound by module name, so every instance of a wrapper is checked. Only the
// file list of make sim holds this file. The bench of the design
// descriptions stays at the ports, and a netlist has no wrappers to bind to.
bind fdt_sram_256x64 fdt_memory_checks u_memory_checks (
  .clk          (clk),
  .test_mode    (test_mode),
  .macro_enable (u_macro.ce_in)
);

bind fdt_sram_256x128 fdt_memory_checks u_memory_checks (
  .clk          (clk),
  .test_mode    (test_mode),
  .macro_enable (u_macro.ce_in)
);

bind fdt_sram_64x256 fdt_memory_checks u_memory_checks (
  .clk          (clk),
  .test_mode    (test_mode),
  .macro_enable (u_macro.ce_in)
);
