// Column extractor: the N_WIN adjacent corner columns of both integral rows.
module fdt_lane_extract
  import fdt_pkg::*;
(
  input  logic                          clk,
  input  logic [II_ROW_BITS-1:0]        row_top,
  input  logic [II_ROW_BITS-1:0]        row_bottom,
  input  logic [WIN:0]                  select_near,   // one-hot column x
  input  logic [WIN:0]                  select_far,    // one-hot column x + w
  output logic [N_WIN-1:0][II_BITS-1:0] top_near,
  output logic [N_WIN-1:0][II_BITS-1:0] top_far,
  output logic [N_WIN-1:0][II_BITS-1:0] bottom_near,
  output logic [N_WIN-1:0][II_BITS-1:0] bottom_far
);

  function automatic logic [II_BITS-1:0] pick(input logic [II_ROW_BITS-1:0] row,
                                              input logic [WIN:0] select,
                                              input int window);
    logic [II_BITS-1:0] value;
    value = '0;
    for (int o = 0; o <= WIN; o++) begin
      if (o + window < II_COLS) begin
        value = value | (row[(o+window)*II_BITS +: II_BITS] & {II_BITS{select[o]}});
      end
    end
    return value;
  endfunction

  always_ff @(posedge clk) begin
    for (int i = 0; i < N_WIN; i++) begin
      top_near[i] <= pick(row_top, select_near, i);
      top_far[i] <= pick(row_top, select_far, i);
      bottom_near[i] <= pick(row_bottom, select_near, i);
      bottom_far[i] <= pick(row_bottom, select_far, i);
    end
  end

endmodule
