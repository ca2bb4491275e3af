// Divide-by-two register for the control clock, cleared only by a system reset.
module fdt_clock_div (
  input  logic clk,
  input  logic sys_rst_n,
  output logic clk_div
);

  logic phase;

  always_ff @(posedge clk) begin
    if (!sys_rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  assign clk_div = phase;

endmodule
