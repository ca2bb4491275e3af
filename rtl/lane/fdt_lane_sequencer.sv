// Window sequencer: live masks, verdicts, and the records on the hit link.
module fdt_lane_sequencer
  import fdt_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         band_write,
  input  logic                         band_index,
  input  logic [BAND_W-1:0]            band_header,
  output logic [1:0]                   band_free,
  output logic [1:0]                   band_valid,    // held and not yet passed by the walker
  output logic [1:0][11:0]             band_rows,
  input  logic                         band_passed,
  input  logic                         band_passed_index,
  input  logic                         row_start,
  input  logic [1:0]                   row_start_tag,
  input  logic                         row_start_band,
  input  logic [11:0]                  row_start_index,
  input  logic                         row_start_last,
  input  logic                         row_end,
  input  logic [1:0]                   row_end_tag,
  input  logic                         issue,
  input  logic [1:0]                   issue_tag,
  output logic [1:0]                   slot_free,
  output logic [1:0][N_WIN-1:0]        slot_live,
  input  logic                         s6_verdict,
  input  logic                         s6_last,
  input  logic [1:0]                   s6_tag,
  input  logic [3:0]                   s6_age,
  input  logic [N_WIN-1:0]             s6_pass,
  input  logic                         hit_ready,
  output logic                         hit_valid,
  output logic [HIT_W-1:0]             hit_data
);

  localparam int COUNT_BITS = 30;
  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_RUN = 2'd1;
  localparam logic [1:0] SLOT_FINISH = 2'd2;
  localparam logic [1:0] SLOT_DONE = 2'd3;
  localparam logic [1:0] EMIT_ROWS = 2'd0;
  localparam logic [1:0] EMIT_STATS = 2'd1;
  localparam logic [1:0] EMIT_DONE = 2'd2;

  // BAND TABLE
  logic [1:0]             entry_valid;
  logic [1:0]             entry_walked;
  logic [1:0][7:0]        entry_tag;
  logic [1:0][4:0]        entry_level;
  logic [1:0][11:0]       entry_x0;
  logic [1:0][11:0]       entry_y0;
  logic [1:0][11:0]       entry_rows;
  logic [1:0][N_WIN-1:0]  entry_mask;

  always_ff @(posedge clk) begin
    if (band_write) begin
      entry_tag[band_index] <= band_header[7:0];
      entry_level[band_index] <= band_header[12:8];
      entry_x0[band_index] <= band_header[27:16];
      entry_y0[band_index] <= band_header[43:32];
      entry_rows[band_index] <= band_header[59:48];
      entry_mask[band_index] <= band_header[64 +: N_WIN];
    end
  end

  assign band_free = ~entry_valid;
  assign band_valid = entry_valid & ~entry_walked;
  assign band_rows = entry_rows;

  // VERDICT REGISTER
  logic             verdict;
  logic             verdict_last;
  logic [1:0]       verdict_tag;
  logic [3:0]       verdict_age;
  logic [N_WIN-1:0] verdict_pass;

  always_ff @(posedge clk) begin
    if (reset) begin
      verdict <= 1'b0;
    end else begin
      verdict <= s6_verdict;
    end
  end

  always_ff @(posedge clk) begin
    verdict_last <= s6_last;
    verdict_tag <= s6_tag;
    verdict_pass <= s6_pass;
    if (s6_age != 4'hf) begin
      verdict_age <= s6_age + 1'b1;
    end else begin
      verdict_age <= s6_age;
    end
  end

  // ROW SLOTS
  logic [1:0][1:0]       slot_state;
  logic [1:0][1:0]       slot_tag;
  logic [1:0]            slot_band;
  logic [1:0][11:0]      slot_row;       // level row of the window row
  logic [1:0]            slot_last_row;
  logic [1:0][N_WIN-1:0] slot_hits;
  logic [1:0]            slot_release;
  logic [1:0]            hit_clear;
  logic [N_WIN-1:0]      hit_clear_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_state <= '0;
      slot_tag <= '0;
      slot_live <= '0;
      slot_hits <= '0;
      slot_band <= '0;
      slot_row <= '0;
      slot_last_row <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        logic [N_WIN-1:0] live_next;
        logic             mine;
        live_next = slot_live[s];
        mine = slot_tag[s] == verdict_tag
            && (slot_state[s] == SLOT_RUN || slot_state[s] == SLOT_FINISH);
        if (verdict && mine) begin
          live_next = slot_live[s] & verdict_pass;
          if (verdict_last) begin
            slot_hits[s] <= live_next;
            slot_state[s] <= SLOT_DONE;
          end else if (slot_state[s] == SLOT_FINISH && live_next == '0) begin
            slot_hits[s] <= '0;
            slot_state[s] <= SLOT_DONE;
          end
        end
        slot_live[s] <= live_next;
        if (row_end && row_end_tag[0] == 1'(s) && slot_tag[s] == row_end_tag
            && slot_state[s] == SLOT_RUN && !(verdict && mine && verdict_last)) begin
          if (live_next == '0) begin
            slot_hits[s] <= '0;
            slot_state[s] <= SLOT_DONE;
          end else begin
            slot_state[s] <= SLOT_FINISH;
          end
        end
        if (hit_clear[s]) begin
          slot_hits[s] <= slot_hits[s] & ~hit_clear_mask;
        end
        if (slot_release[s]) begin
          slot_state[s] <= SLOT_FREE;
        end
        if (row_start && row_start_tag[0] == 1'(s)) begin
          slot_state[s] <= SLOT_RUN;
          slot_tag[s] <= row_start_tag;
          slot_band[s] <= row_start_band;
          slot_row[s] <= entry_y0[row_start_band] + row_start_index;
          slot_last_row[s] <= row_start_last;
          slot_live[s] <= entry_mask[row_start_band];
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_free[s] = slot_state[s] == SLOT_FREE;
    end
  end

  // LIVE SLOT COUNT
  // The count is added a cycle after the issue, long before the band's statistics go out.
  logic [1:0][COUNT_BITS-1:0] live_count;
  logic [2:0]                 live_windows;
  logic                       issue_slot;
  logic                       issue_counted;
  logic                       count_valid;
  logic                       count_band;
  logic [2:0]                 count_windows;
  logic [COUNT_BITS:0]        count_sum;

  assign issue_slot = issue_tag[0];
  assign issue_counted = issue && slot_tag[issue_slot] == issue_tag
                      && (slot_state[issue_slot] == SLOT_RUN || slot_state[issue_slot] == SLOT_FINISH);

  always_comb begin
    live_windows = '0;
    for (int i = 0; i < N_WIN; i++) begin
      live_windows = live_windows + 3'(slot_live[issue_slot][i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= issue_counted;
    end
  end

  always_ff @(posedge clk) begin
    count_band <= slot_band[issue_slot];
    count_windows <= live_windows;
  end

  assign count_sum = (COUNT_BITS + 1)'(live_count[count_band]) + (COUNT_BITS + 1)'(count_windows);

  // RECORDS
  logic                   ready_q;
  logic [1:0]             emit_phase;
  logic [1:0]             emit_tag;
  logic                   emit_band;
  logic [11:0]            hit_count;
  logic                   emit_slot;
  logic                   row_waiting;
  logic [N_WIN-1:0]       first_hit;
  logic [HIT_W-1:0]       record;
  logic                   send;

  assign emit_slot = emit_tag[0];
  assign row_waiting = slot_state[emit_slot] == SLOT_DONE && slot_tag[emit_slot] == emit_tag;

  always_comb begin
    first_hit = '0;
    for (int i = N_WIN - 1; i >= 0; i--) begin
      if (slot_hits[emit_slot][i]) begin
        first_hit = '0;
        first_hit[i] = 1'b1;
      end
    end
  end

  function automatic logic [11:0] hit_column(input logic [N_WIN-1:0] one_hot);
    logic [11:0] column;
    column = '0;
    for (int i = 0; i < N_WIN; i++) begin
      if (one_hot[i]) begin
        column = 12'(i);
      end
    end
    return column;
  endfunction

  always_comb begin
    send = 1'b0;
    record = '0;
    slot_release = '0;
    hit_clear = '0;
    hit_clear_mask = first_hit;
    if (ready_q && entry_valid[emit_band]) begin
      case (emit_phase)
        EMIT_ROWS: begin
          if (row_waiting && first_hit != '0) begin
            send = 1'b1;
            hit_clear[emit_slot] = 1'b1;
            record = {HIT_KIND_HIT, 1'b0, entry_level[emit_band],
                      slot_row[emit_slot],
                      entry_x0[emit_band] + hit_column(first_hit)};
          end else if (row_waiting) begin
            slot_release[emit_slot] = 1'b1;
          end
        end
        EMIT_STATS: begin
          send = 1'b1;
          record = {HIT_KIND_STATS, live_count[emit_band]};
        end
        EMIT_DONE: begin
          send = 1'b1;
          record = {HIT_KIND_DONE, 1'b0, entry_level[emit_band], 4'b0, hit_count,
                    entry_tag[emit_band]};
        end
        default: begin
          send = 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      hit_valid <= 1'b0;
      emit_phase <= EMIT_ROWS;
      emit_tag <= '0;
      emit_band <= 1'b0;
      hit_count <= '0;
      entry_valid <= '0;
      entry_walked <= '0;
      live_count <= '0;
    end else begin
      ready_q <= hit_ready;
      hit_valid <= send;
      if (band_passed) begin
        entry_walked[band_passed_index] <= 1'b1;
      end
      if (band_write) begin
        entry_valid[band_index] <= 1'b1;
        entry_walked[band_index] <= 1'b0;
      end
      if (count_valid) begin
        if (count_sum[COUNT_BITS]) begin
          live_count[count_band] <= '1;
        end else begin
          live_count[count_band] <= count_sum[COUNT_BITS-1:0];
        end
      end
      if (ready_q && entry_valid[emit_band]) begin
        case (emit_phase)
          EMIT_ROWS: begin
            if (entry_rows[emit_band] < 12'(WIN)) begin
              if (entry_walked[emit_band]) begin
                emit_phase <= EMIT_STATS;
              end
            end else if (row_waiting && first_hit != '0) begin
              if (hit_count != 12'hfff) begin
                hit_count <= hit_count + 1'b1;
              end
            end else if (row_waiting) begin
              emit_tag <= emit_tag + 1'b1;
              if (slot_last_row[emit_slot]) begin
                emit_phase <= EMIT_STATS;
              end
            end
          end
          EMIT_STATS: begin
            emit_phase <= EMIT_DONE;
          end
          default: begin
            emit_phase <= EMIT_ROWS;
            emit_band <= ~emit_band;
            hit_count <= '0;
            entry_valid[emit_band] <= 1'b0;
            live_count[emit_band] <= '0;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      hit_data <= record;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      if (verdict) begin
        assert (verdict_age <= 4'd12);
      end
    end
  end

endmodule
