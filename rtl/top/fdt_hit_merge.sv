// Merge of the lanes' hit records into grouping and the frame counters.
module fdt_hit_merge (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,

  input  logic [3:0]  record_valid,
  input  logic [31:0] record_data [4],
  output logic [3:0]  record_pop,

  output logic        hit_valid,
  output logic [4:0]  hit_level,
  output logic [11:0] hit_x,
  output logic [11:0] hit_y,
  input  logic        hit_ready,

  output logic        band_done,
  output logic [15:0] hits,
  output logic [7:0]  bands,
  output logic [31:0] slots
);

  import fdt_pkg::*;

  logic [1:0]  turn;
  logic        select;
  logic [1:0]  chosen;
  logic [31:0] record;
  logic [1:0]  kind;
  logic        take;

  always_comb begin
    select = 1'b0;
    chosen = turn;
    for (int step = 3; step >= 0; step--) begin
      if (record_valid[2'(turn + 2'(step))]) begin
        select = 1'b1;
        chosen = 2'(turn + 2'(step));
      end
    end
  end

  assign record = record_data[chosen];
  assign take = select && hit_ready;
  assign record_pop = take ? (4'd1 << chosen) : 4'd0;

  // The taken record is registered before it reaches grouping and the counters.
  logic        staged_valid;
  logic [31:0] staged;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    staged <= record;
  end

  assign kind = staged[31:30];
  assign hit_valid = staged_valid && (kind == HIT_KIND_HIT);
  assign hit_level = staged[28:24];
  assign hit_y = staged[23:12];
  assign hit_x = staged[11:0];

  // FRAME COUNTERS
  logic [32:0] slots_sum;

  assign slots_sum = {1'b0, slots} + {3'd0, staged[29:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= '0;
      band_done <= 1'b0;
    end else begin
      band_done <= staged_valid && (kind == HIT_KIND_DONE);
      if (take) begin
        turn <= chosen + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      hits <= '0;
      bands <= '0;
      slots <= '0;
    end else if (staged_valid) begin
      if (kind == HIT_KIND_HIT && hits != 16'hffff) begin
        hits <= hits + 16'd1;
      end
      if (kind == HIT_KIND_DONE && bands != 8'hff) begin
        bands <= bands + 8'd1;
      end
      if (kind == HIT_KIND_STATS) begin
        slots <= slots_sum[32] ? 32'hffff_ffff : slots_sum[31:0];
      end
    end
  end

endmodule
