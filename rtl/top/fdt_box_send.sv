// Port register of the face-box link.
module fdt_box_send (
  input  logic        clk,
  input  logic        rst,

  input  logic        record_valid,
  input  logic [63:0] record_data,
  output logic        record_taken,
  output logic        idle,
  output logic        end_moved,

  output logic [63:0] box_data,
  output logic        box_valid,
  input  logic        box_ready
);

  import fdt_pkg::*;

  assign record_taken = record_valid && (!box_valid || box_ready);
  assign idle = !box_valid;
  assign end_moved = box_valid && box_ready && box_data[63:62] == BOX_KIND_END;

  always_ff @(posedge clk) begin
    if (rst) begin
      box_valid <= 1'b0;
    end else if (record_taken) begin
      box_valid <= 1'b1;
    end else if (box_ready) begin
      box_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (record_taken) begin
      box_data <= record_data;
    end
  end

endmodule
