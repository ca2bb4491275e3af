// Grouping table of 64 hit groups with order-free minimum, maximum and count.
module fdt_group (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clear,

  // hits, one a cycle
  input  logic        hit_valid,
  input  logic [4:0]  hit_level,
  input  logic [11:0] hit_x,
  input  logic [11:0] hit_y,
  output logic        hit_ready,
  output logic        overflow,

  // read port for the tracker, one cycle after the index
  input  logic [5:0]  read_index,
  output logic        read_used,
  output logic [22:0] read_key,
  output logic [11:0] read_x_min,
  output logic [11:0] read_x_max,
  output logic [11:0] read_y_min,
  output logic [11:0] read_y_max,
  output logic [3:0]  read_count
);

  import fdt_pkg::*;

  // An entry keeps only the low three bits of each extreme, since the
  // upper bits of x and y are part of the key.
  typedef struct packed {
    logic [22:0] key;                        // level, y >> 3, x >> 3
    logic [2:0]  x_min;
    logic [2:0]  x_max;
    logic [2:0]  y_min;
    logic [2:0]  y_max;
    logic [3:0]  count;
  } entry_t;

  logic [NUM_GROUPS-1:0] used;
  entry_t                groups [NUM_GROUPS];

  // UPDATE STAGE STATE
  logic        write_entry;
  logic        update_valid;
  logic        update_match;
  logic        update_free;
  logic [5:0]  update_index;
  logic [22:0] update_key;
  logic [2:0]  update_x;
  logic [2:0]  update_y;

  // LOOKUP STAGE
  logic        lookup_valid;
  logic [22:0] lookup_key;
  logic [2:0]  lookup_x;
  logic [2:0]  lookup_y;
  logic        match_any;
  logic [5:0]  match_index;
  logic        free_any;
  logic [5:0]  free_index;

  assign hit_ready = !clear;

  // The entry in the update stage is not written yet, so a lookup behind it
  // takes its index on a key match and never picks it as free.
  logic [NUM_GROUPS-1:0] used_ahead;

  always_comb begin
    used_ahead = used;
    if (write_entry) begin
      used_ahead[update_index] = 1'b1;
    end
  end

  always_comb begin
    match_any = 1'b0;
    match_index = 6'd0;
    free_any = 1'b0;
    free_index = 6'd0;
    for (int i = NUM_GROUPS - 1; i >= 0; i--) begin
      if (used[i] && groups[i].key == lookup_key) begin
        match_any = 1'b1;
        match_index = 6'(i);
      end
      if (!used_ahead[i]) begin
        free_any = 1'b1;
        free_index = 6'(i);
      end
    end
    if (write_entry && update_key == lookup_key) begin
      match_any = 1'b1;
      match_index = update_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      lookup_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      lookup_valid <= hit_valid && hit_ready;
      update_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_key <= {hit_level, hit_y[11:3], hit_x[11:3]};
    lookup_x <= hit_x[2:0];
    lookup_y <= hit_y[2:0];
    update_match <= match_any;
    update_free <= free_any;
    update_index <= match_any ? match_index : free_index;
    update_key <= lookup_key;
    update_x <= lookup_x;
    update_y <= lookup_y;
  end

  // SHARED READ
  logic [5:0] mux_index;
  entry_t     mux_entry;
  logic       mux_used;

  assign mux_index = update_valid ? update_index : read_index;
  assign mux_entry = groups[mux_index];
  assign mux_used = used[mux_index];

  // ENTRY WRITE
  entry_t new_entry;

  assign write_entry = update_valid && (update_match || update_free);

  always_comb begin
    new_entry.key = update_key;
    if (update_match) begin
      new_entry.x_min = (update_x < mux_entry.x_min) ? update_x : mux_entry.x_min;
      new_entry.x_max = (update_x > mux_entry.x_max) ? update_x : mux_entry.x_max;
      new_entry.y_min = (update_y < mux_entry.y_min) ? update_y : mux_entry.y_min;
      new_entry.y_max = (update_y > mux_entry.y_max) ? update_y : mux_entry.y_max;
      new_entry.count = (mux_entry.count == 4'd15) ? 4'd15 : mux_entry.count + 4'd1;
    end else begin
      new_entry.x_min = update_x;
      new_entry.x_max = update_x;
      new_entry.y_min = update_y;
      new_entry.y_max = update_y;
      new_entry.count = 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      used <= '0;
    end else if (write_entry) begin
      used[update_index] <= 1'b1;
    end
  end

  // Each entry has its own clock gate in place of a load multiplexer.
  for (genvar i = 0; i < NUM_GROUPS; i++) begin : g_entry
    logic entry_clock;

    fdt_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_entry && update_index == 6'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    entry_t stored;

    always_ff @(posedge entry_clock) begin
      stored <= new_entry;
    end

    assign groups[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      overflow <= 1'b0;
    end else begin
      overflow <= update_valid && !update_match && !update_free;
    end
  end

  // READ PORT
  always_ff @(posedge clk) begin
    if (rst) begin
      read_used <= 1'b0;
    end else begin
      read_used <= mux_used;
    end
  end

  always_ff @(posedge clk) begin
    read_key <= mux_entry.key;
    read_x_min <= {mux_entry.key[8:0], mux_entry.x_min};
    read_x_max <= {mux_entry.key[8:0], mux_entry.x_max};
    read_y_min <= {mux_entry.key[17:9], mux_entry.y_min};
    read_y_max <= {mux_entry.key[17:9], mux_entry.y_max};
    read_count <= mux_entry.count;
  end

endmodule
