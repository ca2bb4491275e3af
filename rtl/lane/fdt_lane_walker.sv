// Cascade walker: word fetch, rectangle issue, memory slot grants and the stage pipeline.
module fdt_lane_walker
  import fdt_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              cascade_write,
  input  logic [CSC_W-1:0]                  word,
  input  logic [CSC_W-1:0]                  word_low,    // both landing words, for the row address
  input  logic [CSC_W-1:0]                  word_high,
  input  logic                              word_bank,
  output logic                              fetch,
  output logic [8:0]                        fetch_addr,
  input  logic [ROW_COUNT_BITS-1:0]         front_row,
  input  logic [1:0]                        band_valid,
  input  logic [1:0][11:0]                  band_rows,
  input  logic                              norm_valid,
  input  logic [ROW_COUNT_BITS-1:0]         norm_row,
  input  logic [N_WIN-1:0][NORM_W-1:0]      norm,
  output logic                              norm_take,
  input  logic [1:0]                        slot_free,
  input  logic [1:0][N_WIN-1:0]             slot_live,
  input  logic                              write_request,
  input  logic                              write_soon,
  input  logic [ROW_COUNT_BITS-1:0]         write_row,
  output logic                              write_grant,
  input  logic                              norm_request,
  input  logic [5:0]                        norm_addr_top,
  input  logic [5:0]                        norm_addr_bottom,
  output logic                              norm_grant,
  output logic                              mem_ce,
  output logic                              mem_we,
  output logic [5:0]                        mem_addr_top,
  output logic [5:0]                        mem_addr_bottom,
  output logic [ROW_COUNT_BITS-1:0]         window_top,
  output logic [ROW_COUNT_BITS-1:0]         next_top,
  output logic                              band_passed,
  output logic                              band_passed_index,
  output logic                              row_start,
  output logic [1:0]                        row_start_tag,
  output logic                              row_start_band,
  output logic [11:0]                       row_start_index,
  output logic                              row_start_last,
  output logic                              row_end,
  output logic [1:0]                        row_end_tag,
  output logic                              issue,
  output logic [1:0]                        issue_tag,
  output logic signed [15:0]                s0_threshold,
  output logic [N_WIN-1:0][NORM_W-1:0]      s0_norm,
  output logic [WIN:0]                      s1_select_near,
  output logic [WIN:0]                      s1_select_far,
  output logic                              s3_rect,
  output logic [1:0]                        s3_weight,
  output logic                              s3_first_rect,
  output logic signed [11:0]                s4_leaf_left,
  output logic signed [11:0]                s4_leaf_right,
  output logic                              s5_feature,
  output logic                              s5_first_feature,
  output logic signed [15:0]                s5_stage_threshold,
  output logic                              s6_verdict,
  output logic                              s6_last,
  output logic [1:0]                        s6_tag,
  output logic [3:0]                        s6_age
);

  localparam int AGE_LIMIT = 12;             // cycles a slot request waits before fetches hold

  typedef struct packed {
    logic [1:0]         weight;
    logic               first_rect;
    logic               last_rect;
    logic               first_feature;
    logic               stage_end;
    logic               last;
    logic signed [11:0] leaf_left;
    logic signed [11:0] leaf_right;
    logic signed [15:0] stage_threshold;
    logic [1:0]         tag;
    logic [3:0]         age;
  } control_t;

  // WORD FIELDS
  logic [2:0][21:0] rect_field;
  logic             three_rects;
  logic             word_stage_end;
  logic             word_last;
  logic [4:0]       rect_x;
  logic [4:0]       rect_w;
  logic [1:0]       rect_weight;
  logic [21:0]      rect_now;

  logic       word_valid;
  logic [1:0] issue_row_tag;
  logic [1:0] phase;
  logic [8:0] word_addr;
  logic [3:0] word_age;
  logic       stage_open;
  logic       last_phase;
  logic       fetch_window;

  // Word 511 ends the walk whatever its flags say, so that a cascade
  // without a last stage cannot run past the end of the memory.
  assign rect_field = word[65:0];
  assign three_rects = word[66];
  assign word_stage_end = word[67] | (word_addr == 9'd511);
  assign word_last = (word[67] & word[68]) | (word_addr == 9'd511);

  always_comb begin
    case (phase)
      2'd0:    rect_now = rect_field[0];
      2'd1:    rect_now = rect_field[1];
      default: rect_now = rect_field[2];
    endcase
  end

  assign rect_x = rect_now[4:0];
  assign rect_w = rect_now[14:10];
  assign rect_weight = rect_now[21:20];
  assign last_phase = phase == (three_rects ? 2'd2 : 2'd1);
  assign fetch_window = phase >= (three_rects ? 2'd1 : 2'd0);

  // SLOT GRANTS
  // A row write or corner read takes the integral memory only where no
  // stage-end word is between its read and its last rectangle, to keep
  // the verdict latency fixed. Between window rows no word issues, so that
  // is where row writes go. Inside a row a write is granted only when the
  // next window rows need it, or when it is one of a band's first rows,
  // which have to be written anyway before that band can start.
  logic                      fetch_pending;
  logic                      pending_start;
  logic                      abandon;
  logic                      word_live;
  logic                      pending_clear;
  logic                      first_stage_end;
  logic                      grant_window;
  logic                      grant;
  logic [3:0]                request_age;
  logic                      hold;

  // The cycle in which a word is read can take a grant only when that word
  // is known not to end a stage. Of the words in flight, only word 0 is
  // known, from its last read, and a cascade write makes it unknown again.
  always_ff @(posedge clk) begin
    if (reset || cascade_write) begin
      first_stage_end <= 1'b1;
    end else if (word_valid && word_addr == '0) begin
      first_stage_end <= word_stage_end;
    end
  end

  assign word_live = word_valid && !abandon;
  assign pending_clear = !fetch_pending || abandon || (pending_start && !first_stage_end);
  assign grant_window = (!word_live && pending_clear)
                     || (!fetch_pending && phase == 2'd0 && !word_stage_end);
  assign norm_grant = norm_request && grant_window;
  assign write_grant = write_request && grant_window && !norm_request && (!word_live || write_soon);
  assign grant = norm_grant || write_grant;
  assign issue = word_live && !grant;
  assign hold = request_age >= 4'(AGE_LIMIT);

  always_ff @(posedge clk) begin
    if (reset) begin
      request_age <= '0;
    end else if (grant || !(norm_request || (write_request && write_soon))) begin
      request_age <= '0;
    end else if (!hold) begin
      request_age <= request_age + 1'b1;
    end
  end

  // ROW WALK
  logic                      walking;
  logic [8:0]                next_addr;
  logic [1:0]                walk_tag;
  logic [ROW_COUNT_BITS-1:0] walk_top;
  logic [1:0]                next_tag;
  logic [11:0]               next_index;
  logic                      next_band;
  logic [11:0]               next_rows;
  logic                      next_last;
  logic                      last_seen;
  logic                      row_over;
  logic                      all_dead;
  logic                      continue_row;
  logic                      fetch_slot;
  logic                      start_ready;
  logic                      skip_band;
  logic                      fetch_start;
  logic [8:0]                pending_addr;
  logic                      first_issued;

  assign next_rows = band_rows[next_band];
  assign next_last = next_index == next_rows - 12'(WIN);
  assign row_over = word_valid ? word_last : last_seen;
  assign all_dead = slot_live[walk_tag[0]] == '0;
  assign continue_row = walking && !row_over && !all_dead;

  // Once every window of the row is dead, the rest of the word in the
  // register and the word in flight are dropped, and word 0 of the next row
  // is fetched at once. The row's first word always issues in full.
  assign abandon = walking && all_dead && first_issued;
  assign fetch_slot = (!fetch_pending || abandon) && (!word_live || (issue && fetch_window));
  assign start_ready = band_valid[next_band] && next_rows >= 12'(WIN) && norm_valid
                    && norm_row == next_top && slot_free[next_tag[0]];
  // A band too short for a window row is passed over once the builder has taken all its rows.
  assign skip_band = band_valid[next_band] && next_rows < 12'(WIN) && next_index == '0
                  && 12'(ROW_COUNT_BITS'(front_row - next_top)) > next_rows;

  always_comb begin
    fetch = 1'b0;
    fetch_start = 1'b0;
    fetch_addr = next_addr;
    row_end = 1'b0;
    if (fetch_slot && !hold) begin
      if (continue_row) begin
        fetch = 1'b1;
      end else begin
        row_end = walking;
        if (start_ready) begin
          fetch = 1'b1;
          fetch_start = 1'b1;
          fetch_addr = '0;
        end
      end
    end else if (fetch_slot && walking && !continue_row) begin
      row_end = 1'b1;
    end
  end

  assign row_start = fetch_start;
  assign row_start_tag = next_tag;
  assign row_start_band = next_band;
  assign row_start_index = next_index;
  assign row_start_last = next_last;
  assign row_end_tag = walk_tag;
  assign window_top = walking ? walk_top : next_top;
  assign band_passed = (fetch_start && next_last) || skip_band;
  assign band_passed_index = next_band;

  always_ff @(posedge clk) begin
    if (reset) begin
      walking <= 1'b0;
      next_addr <= '0;
      walk_tag <= '0;
      walk_top <= '0;
      next_tag <= '0;
      next_top <= '0;
      next_index <= '0;
      next_band <= 1'b0;
      fetch_pending <= 1'b0;
      pending_start <= 1'b0;
      pending_addr <= '0;
      first_issued <= 1'b0;
    end else begin
      if (fetch_start) begin
        first_issued <= 1'b0;
      end else if (issue && last_phase && issue_row_tag == walk_tag) begin
        first_issued <= 1'b1;
      end
      fetch_pending <= fetch;
      pending_start <= fetch_start;
      pending_addr <= fetch_addr;
      if (fetch) begin
        next_addr <= fetch_addr + 1'b1;
      end
      if (row_end) begin
        walking <= 1'b0;
      end
      if (fetch_start) begin
        walking <= 1'b1;
        walk_tag <= next_tag;
        walk_top <= next_top;
        next_tag <= next_tag + 1'b1;
        if (next_last) begin
          next_index <= '0;
          next_band <= ~next_band;
          next_top <= next_top + ROW_COUNT_BITS'(WIN + 1);
        end else begin
          next_index <= next_index + 1'b1;
          next_top <= next_top + 1'b1;
        end
      end else if (skip_band) begin
        next_band <= ~next_band;
        next_top <= next_top + ROW_COUNT_BITS'(next_rows + 1'b1);
      end
    end
  end

  // WORD REGISTER
  logic [ROW_COUNT_BITS-1:0]    issue_top;
  logic [N_WIN-1:0][NORM_W-1:0] norm_current;
  logic [ROW_COUNT_BITS-1:0]    norm_current_row;
  logic                         norm_current_valid;

  assign norm_take = fetch_pending && pending_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      phase <= '0;
      word_addr <= '0;
      word_age <= '0;
      stage_open <= 1'b0;
      last_seen <= 1'b0;
      issue_top <= '0;
      issue_row_tag <= '0;
      norm_current_valid <= 1'b0;
      norm_current_row <= '0;
    end else begin
      if (word_valid) begin
        last_seen <= word_last;
        if (word_age != 4'hf) begin
          word_age <= word_age + 1'b1;
        end
      end
      if (issue) begin
        phase <= phase + 1'b1;
        if (last_phase) begin
          word_valid <= 1'b0;
          stage_open <= !word_stage_end;
        end
      end
      if (abandon) begin
        word_valid <= 1'b0;
      end
      if (fetch_pending && !abandon) begin
        word_valid <= 1'b1;
        phase <= '0;
        word_addr <= pending_addr;
        word_age <= 4'd2;
        if (pending_start) begin
          stage_open <= 1'b0;
          last_seen <= 1'b0;
          issue_top <= walk_top;
          issue_row_tag <= walk_tag;
          norm_current_valid <= 1'b1;
          norm_current_row <= norm_row;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_pending && pending_start) begin
      norm_current <= norm;
    end
  end

  assign issue_tag = issue_row_tag;

  // MEMORY PORT
  // Row addresses are formed for every rectangle of both landing words and
  // picked afterwards, so that the bank and phase selects stay off the adders.
  logic [1:0][2:0][5:0] bank_top;
  logic [1:0][2:0][5:0] bank_bottom;
  logic [5:0]           rect_top;
  logic [5:0]           rect_bottom;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      bank_top[0][k] = issue_top[5:0] + 6'(word_low[22*k+5 +: 5]);
      bank_bottom[0][k] = issue_top[5:0] + 6'(word_low[22*k+5 +: 5]) + 6'(word_low[22*k+15 +: 5]);
      bank_top[1][k] = issue_top[5:0] + 6'(word_high[22*k+5 +: 5]);
      bank_bottom[1][k] = issue_top[5:0] + 6'(word_high[22*k+5 +: 5]) + 6'(word_high[22*k+15 +: 5]);
    end
    case (phase)
      2'd0: begin
        rect_top = bank_top[word_bank][0];
        rect_bottom = bank_bottom[word_bank][0];
      end
      2'd1: begin
        rect_top = bank_top[word_bank][1];
        rect_bottom = bank_bottom[word_bank][1];
      end
      default: begin
        rect_top = bank_top[word_bank][2];
        rect_bottom = bank_bottom[word_bank][2];
      end
    endcase
  end

  always_comb begin
    mem_ce = 1'b0;
    mem_we = 1'b0;
    mem_addr_top = rect_top;
    mem_addr_bottom = rect_bottom;
    if (write_grant) begin
      mem_ce = 1'b1;
      mem_we = 1'b1;
      mem_addr_top = write_row[5:0];
      mem_addr_bottom = write_row[5:0];
    end else if (norm_grant) begin
      mem_ce = 1'b1;
      mem_addr_top = norm_addr_top;
      mem_addr_bottom = norm_addr_bottom;
    end else if (issue) begin
      mem_ce = 1'b1;
    end
  end

  // STAGE PIPELINE
  // The age field counts cycles from the cascade read. Only the verdict check reads it.
  control_t   control_issue;
  control_t   control [1:6];
  logic [6:0] stage_rect;
  logic [4:0] s0_near;
  logic [5:0] s0_far;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_rect <= '0;
    end else begin
      stage_rect <= {stage_rect[5:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    control_issue.weight <= rect_weight;
    control_issue.first_rect <= phase == 2'd0;
    control_issue.last_rect <= last_phase;
    control_issue.first_feature <= !stage_open;
    control_issue.stage_end <= word_stage_end;
    control_issue.last <= word_last;
    control_issue.leaf_left <= word[83:72];
    control_issue.leaf_right <= word[95:84];
    control_issue.stage_threshold <= word[127:112];
    control_issue.tag <= issue_row_tag;
    control_issue.age <= word_age;
    s0_threshold <= word[111:96];
    s0_norm <= norm_current;
    s0_near <= rect_x;
    s0_far <= 6'(rect_x) + 6'(rect_w);
  end

  always_ff @(posedge clk) begin
    control[1] <= control_issue;
    if (control_issue.age != 4'hf) begin
      control[1].age <= control_issue.age + 1'b1;
    end
    for (int k = 2; k < 7; k++) begin
      control[k] <= control[k-1];
      if (control[k-1].age != 4'hf) begin
        control[k].age <= control[k-1].age + 1'b1;
      end
    end
    for (int o = 0; o <= WIN; o++) begin
      s1_select_near[o] <= s0_near == 5'(o);
      s1_select_far[o] <= s0_far == 6'(o);
    end
  end

  assign s3_rect = stage_rect[3];
  assign s3_weight = control[3].weight;
  assign s3_first_rect = control[3].first_rect;
  assign s4_leaf_left = control[4].leaf_left;
  assign s4_leaf_right = control[4].leaf_right;
  assign s5_feature = stage_rect[5] && control[5].last_rect;
  assign s5_first_feature = control[5].first_feature;
  assign s5_stage_threshold = control[5].stage_threshold;
  assign s6_verdict = stage_rect[6] && control[6].last_rect && control[6].stage_end;
  assign s6_last = control[6].last;
  assign s6_tag = control[6].tag;
  assign s6_age = control[6].age;

  // CHECKS
  logic grant_at_read;              // a grant in the read cycle of the word now in the register

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_at_read <= 1'b0;
    end else begin
      grant_at_read <= grant && fetch_pending && !abandon;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      if (issue) begin
        assert (norm_current_valid && norm_current_row == issue_top);
      end
      if (grant) begin
        assert (!(word_live && (fetch_pending || word_stage_end)));
      end
      if (abandon) begin
        assert (issue_row_tag == walk_tag || !word_valid);
      end
      if (grant_at_read) begin
        assert (!word_stage_end);
      end
    end
  end

endmodule
