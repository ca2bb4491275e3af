// Two-register reset synchronizer that asserts and releases on edges of its clock.
module fdt_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;

  // The first register samples the pin at any moment and may go metastable,
  // so only the second one's output is used.
  always_ff @(posedge clk) begin
    stage1_n <= rst_in_n;
    stage2_n <= stage1_n;
  end

  assign rst_out_n = stage2_n;

endmodule
