// Counter of enabled clock cycles, bound into every clock gate for the enable duty check.
module fdt_enable_duty (
  input logic clk,
  input logic enable
);

  longint unsigned cycles = 0;
  longint unsigned enabled = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable === 1'b1) begin
      enabled <= enabled + 1;
    end
  end

  final begin
    $display("ENABLE_DUTY %m %0d %0d", enabled, cycles);
  end

endmodule

bind fdt_clock_gate fdt_enable_duty u_enable_duty (
  .clk    (clk),
  .enable (enable)
);
