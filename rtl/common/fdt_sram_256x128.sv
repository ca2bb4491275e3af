// Single-port 256x128 memory, clocked only when enabled and held off while test_mode is asserted.
module fdt_sram_256x128 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic enable;
  logic memory_clk;

  assign enable = ce & ~test_mode;

  // The macro draws its clock pin's power on every edge, enabled or not.
  fdt_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (memory_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (memory_clk),
    .ce_in   (enable)
  );

endmodule
