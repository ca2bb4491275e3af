`timescale 1ns / 1ps

module fdt_lane_tb;

  // SCRIPT OPERATIONS
  localparam logic [3:0] OP_CSC = 4'd1;
  localparam logic [3:0] OP_BAND = 4'd2;
  localparam logic [3:0] OP_DRAIN = 4'd3;
  localparam logic [3:0] OP_RESET = 4'd4;
  localparam logic [3:0] OP_LEAD = 4'd5;
  localparam logic [3:0] OP_STALL = 4'd6;
  localparam logic [3:0] OP_END = 4'd15;

  localparam logic [31:0] FLAG_STATS = 32'h1;
  localparam logic [31:0] FLAG_DONE = 32'h2;

  localparam int SCRIPT_WORDS = 4096;
  localparam int CSC_WORDS = 4096;
  localparam int BEAT_WORDS = 8192;
  localparam int RECORD_WORDS = 8192;
  localparam int BAND_LIMIT = 512;
  localparam int HIT_DEPTH = 8;

  // RUN SETTINGS
  string test_name = "workload";
  string case_name = "lane_workload";
  string case_root = "tests/cases";
  real period_ns = 0.84175;
  int unsigned band_gap_pct = 0;        // share of beats that the band sender holds back
  int unsigned hit_hold = 0;            // longest stretch with the hit queue not drained
  int unsigned reset_write_delay = 0;   // cycles from the reset's end to the first write
  int unsigned cycle_margin = 0;        // band cycles either side of the model's count
  bit verbose = 0;
  longint unsigned watchdog_cycles = 2000000;
  longint unsigned stall_cycles = 100000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint unsigned cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // DESIGN
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;
  logic [127:0] band_data = '0;
  logic         band_valid = 1'b0;
  logic         band_ready;
  logic [31:0]  hit_data;
  logic         hit_valid;
  logic         hit_ready = 1'b0;
  logic         csc_valid = 1'b0;
  logic [9:0]   csc_addr = '0;
  logic [127:0] csc_data = '0;

  // PIN DRIVERS
  // Every input reaches the lane a quarter period after the bench changes
  // it, so a netlist's clock tree never races it at the capturing edge.
  logic         rst_n_pin = 1'b0;
  logic         test_mode_pin = 1'b0;
  logic         scan_en_pin = 1'b0;
  logic [3:0]   scan_in_pin = '0;
  logic [127:0] band_data_pin = '0;
  logic         band_valid_pin = 1'b0;
  logic         hit_ready_pin = 1'b0;
  logic         csc_valid_pin = 1'b0;
  logic [9:0]   csc_addr_pin = '0;
  logic [127:0] csc_data_pin = '0;

  always @(rst_n) rst_n_pin <= #(period_ns / 4.0) rst_n;
  always @(test_mode) test_mode_pin <= #(period_ns / 4.0) test_mode;
  always @(scan_en) scan_en_pin <= #(period_ns / 4.0) scan_en;
  always @(scan_in) scan_in_pin <= #(period_ns / 4.0) scan_in;
  always @(band_data) band_data_pin <= #(period_ns / 4.0) band_data;
  always @(band_valid) band_valid_pin <= #(period_ns / 4.0) band_valid;
  always @(hit_ready) hit_ready_pin <= #(period_ns / 4.0) hit_ready;
  always @(csc_valid) csc_valid_pin <= #(period_ns / 4.0) csc_valid;
  always @(csc_addr) csc_addr_pin <= #(period_ns / 4.0) csc_addr;
  always @(csc_data) csc_data_pin <= #(period_ns / 4.0) csc_data;

  fdt_lane dut (
    .clk        (clk),
    .rst_n      (rst_n_pin),
    .test_mode  (test_mode_pin),
    .scan_en    (scan_en_pin),
    .scan_in    (scan_in_pin),
    .scan_out   (scan_out),
    .band_data  (band_data_pin),
    .band_valid (band_valid_pin),
    .band_ready (band_ready),
    .hit_data   (hit_data),
    .hit_valid  (hit_valid),
    .hit_ready  (hit_ready_pin),
    .csc_valid  (csc_valid_pin),
    .csc_addr   (csc_addr_pin),
    .csc_data   (csc_data_pin)
  );

  // FAILURES
  int unsigned failures = 0;

  function automatic void fail(input string message);
    $error("%s", message);
    failures++;
  endfunction

  longint unsigned first_beat_cycle = 0;

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle - first_beat_cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failed checks)", failures);
    $finish;
  endtask

  // RANDOM NUMBERS
  // One generator for each process, so that the sequences do not depend on
  // the order in which the simulator runs the processes at an edge. The gap
  // and hold generators are seeded from the case, because the model replays
  // them to count the band cycles.
  bit [31:0] band_random = 32'h2545_F491;
  bit [31:0] gap_random = '0;           // seeded by the case
  bit [31:0] hit_random = '0;           // seeded by the case
  bit [31:0] junk_random = 32'h7F4A_7C15;

  function automatic int unsigned random_below(ref bit [31:0] state, input int unsigned limit);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return (limit == 0) ? 0 : state % limit;
  endfunction

  // The generator steps in a statement of its own, because the order in
  // which operands of one expression are read is not defined.
  function automatic logic [127:0] junk(ref bit [31:0] state);
    void'(random_below(state, 0));
    return {state, state * 32'd69069, ~state, state ^ 32'h5A5A_0F0F};
  endfunction

  // CASE FILES
  logic [127:0] script [SCRIPT_WORDS];
  logic [127:0] words [CSC_WORDS];
  logic [127:0] beats [BEAT_WORDS];
  logic [127:0] expected [RECORD_WORDS];

  task automatic load_case();
    string directory;
    directory = {case_root, "/", case_name};
    for (int i = 0; i < SCRIPT_WORDS; i++)
      script[i] = {OP_END, 124'h0};
    for (int i = 0; i < BAND_LIMIT; i++) begin
      lead_from[i] = 0;
      lead_limit[i] = 0;
    end
    $readmemh({directory, "/script.hex"}, script);
    $readmemh({directory, "/words.hex"}, words);
    $readmemh({directory, "/beats.hex"}, beats);
    $readmemh({directory, "/expect.hex"}, expected);
  endtask

  // WATCHDOG
  longint unsigned progress_cycle = 0;

  initial begin
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    void'($value$plusargs("stall_cycles=%d", stall_cycles));
  end

  always @(posedge clk)
    if (cycle >= watchdog_cycles || cycle - progress_cycle >= stall_cycles) begin
      fail($sformatf("watchdog: cycle %0d, nothing moved since cycle %0d", cycle, progress_cycle));
      finish_run();
    end

  // RESET PORT CHECKS
  // The lane takes rst_n into a register, so it is in reset from the second
  // edge at which rst_n is 0 to the first edge at which it is 1 again. No
  // ready or valid output may be 1 at those edges, and band_ready stays 0 at
  // the edge after them, from its own register.
  int unsigned low_edges = 0;
  int unsigned high_edges = 0;

  always @(posedge clk) begin
    if (!rst_n_pin) begin
      high_edges <= 0;
      low_edges <= low_edges + 1;
      if (low_edges >= 2 && band_ready !== 1'b0)
        fail($sformatf("band_ready %b in reset at cycle %0d", band_ready, cycle));
      if (low_edges >= 2 && hit_valid !== 1'b0)
        fail($sformatf("hit_valid %b in reset at cycle %0d", hit_valid, cycle));
    end
    else begin
      low_edges <= 0;
      if (high_edges < 1000)
        high_edges <= high_edges + 1;
      if (high_edges < 2 && band_ready !== 1'b0)
        fail($sformatf("band_ready 1 at edge %0d after the reset, cycle %0d", high_edges + 1, cycle));
      if (band_ready !== 1'b0 && band_ready !== 1'b1)
        fail($sformatf("band_ready unknown at cycle %0d", cycle));
      if (hit_valid !== 1'b0 && hit_valid !== 1'b1)
        fail($sformatf("hit_valid unknown at cycle %0d", cycle));
    end
  end

  // BAND SENDER
  // The sender loads a beat only in a cycle in which its own registered copy
  // of band_ready is 1, and beats not sent before a reset are dropped. Both
  // link processes take their reset from rst_n_pin, which never changes at a
  // clock edge. Verilator lets them see the script's rst_n <= 1 at the edge
  // where the script makes it, one edge earlier than the four-state simulator.
  logic        ready_copy = 1'b0;
  int unsigned beats_queued = 0;
  int unsigned beat_next = 0;
  int unsigned bands_queued = 0;
  int unsigned bands_started = 0;
  int unsigned band_first_beat [BAND_LIMIT];
  int unsigned band_beats [BAND_LIMIT];
  int unsigned band_model [BAND_LIMIT];          // cycles in the lane's cycle model
  int unsigned lead_from [BAND_LIMIT];           // first window row of the lead check
  int unsigned lead_limit [BAND_LIMIT];          // beats besides two a window row, 0 for none
  longint unsigned band_start_cycle [BAND_LIMIT];
  longint unsigned beat_gaps = 0;

  always @(posedge clk) begin
    bit send;
    if (!rst_n_pin) begin
      ready_copy <= 1'b0;
      band_valid <= 1'b0;
      band_data <= junk(band_random);
    end
    else begin
      ready_copy <= band_ready;
      send = ready_copy && beat_next < beats_queued;
      if (send && band_gap_pct != 0)
        send = random_below(gap_random, 100) >= band_gap_pct;
      if (send) begin
        band_valid <= 1'b1;
        band_data <= beats[beat_next];
        if (bands_started < bands_queued && beat_next == band_first_beat[bands_started]) begin
          band_start_cycle[bands_started] = cycle;
          bands_started++;
        end
        if (first_beat_cycle == 0)
          first_beat_cycle = cycle;
        beat_next++;
        progress_cycle <= cycle;
      end
      else begin
        band_valid <= 1'b0;
        band_data <= junk(band_random);
        if (beat_next < beats_queued)
          beat_gaps++;
      end
    end
  end

  // HIT RECEIVER
  // A queue of HIT_DEPTH records with hit_ready from its fill at the end of
  // the cycle before, as the top's port has it. The queue is drained in
  // stretches when the case sets a hold, so that hit_ready stays low for long.
  logic [31:0] hit_queue [$];
  int unsigned record_next = 0;
  int unsigned drain_left = 0;
  bit          draining = 1;
  int unsigned bands_done = 0;
  longint unsigned last_done_cycle = 0;
  longint unsigned stats_total = 0;
  longint unsigned stats_model = 0;
  int unsigned stats_exact = 0;
  int unsigned records_after_ready = 0;
  bit          lead_due = 1'b0;         // lead check for the falling edge
  int unsigned lead_band = 0;
  logic [11:0] lead_row = '0;

  function automatic void check_record(input logic [31:0] record);
    logic [31:0] flags;
    logic [31:0] want;
    logic [31:0] low;
    logic [31:0] high;
    longint unsigned start;
    longint unsigned cycles;
    longint unsigned model;
    {flags, want, low, high} = expected[record_next];
    if (verbose)
      $display("cycle %0d: record %0d %h", cycle, record_next, record);
    if (record[31:30] == 2'b01 && bands_done < bands_queued) begin
      lead_due = 1'b1;
      lead_band = bands_done;
      lead_row = record[23:12];
    end
    if (flags & FLAG_STATS) begin
      if (record[31:30] !== 2'b11 || record[29:0] < low || record[29:0] > high)
        fail($sformatf("record %0d: got %h, want a statistics record of %0d to %0d", record_next, record, low,
                       high));
      stats_total += record[29:0];
      stats_model += high;
      if (record[29:0] == high)
        stats_exact++;
    end
    else if (record !== want) begin
      fail($sformatf("record %0d: got %h, want %h", record_next, record, want));
    end
    if (flags & FLAG_DONE) begin
      if (bands_done < bands_queued) begin
        start = band_start_cycle[bands_done];
        if (start < last_done_cycle)
          start = last_done_cycle;
        cycles = cycle - start;
        model = band_model[bands_done];
        if (cycles > model + cycle_margin || cycles + cycle_margin < model)
          fail($sformatf("band %0d took %0d cycles, the model %0d", bands_done, cycles, model));
        $display("band %0d: done at cycle %0d, %0d cycles, the model %0d", bands_done, cycle, cycles, model);
      end
      bands_done++;
      last_done_cycle = cycle;
    end
    record_next++;
  endfunction

  // BUILDER LEAD
  // In a band walked with no idle cycle between window rows, a row write is
  // granted only for the rows that the next two window rows need. When the
  // hits of window row k arrive, the band's beats sent are then bounded by
  // the lead that the case gives (header, rows written, the builder's
  // registers, the receiver's queue and the two link registers) plus 2k.
  // The count is read at the falling edge, once the sender has loaded the
  // beat of the same rising edge.
  always @(negedge clk)
    if (lead_due) begin
      check_lead(lead_band, lead_row);
      lead_due = 1'b0;
    end

  function automatic void check_lead(input int unsigned band, input logic [11:0] row);
    int unsigned first;
    int unsigned sent;
    int unsigned window_row;
    if (lead_limit[band] == 0)
      return;
    first = band_first_beat[band];
    sent = beat_next - first;
    if (sent > band_beats[band])
      sent = band_beats[band];
    window_row = 32'(row - beats[first][43:32]);
    if (window_row >= lead_from[band] && sent > 2 * window_row + lead_limit[band])
      fail($sformatf("band %0d: %0d beats taken at the hits of window row %0d, more than %0d", band, sent,
                     window_row, 2 * window_row + lead_limit[band]));
  endfunction

  always @(posedge clk) begin
    if (!rst_n_pin) begin
      hit_ready <= 1'b0;
    end
    else begin
      if (hit_valid === 1'b1) begin
        if (hit_queue.size() >= HIT_DEPTH)
          fail($sformatf("hit record %h at cycle %0d overflows the receiver's queue of %0d", hit_data, cycle,
                         HIT_DEPTH));
        else
          hit_queue.push_back(hit_data);
        if (!hit_ready)
          records_after_ready++;
        progress_cycle <= cycle;
      end
      if (hit_hold != 0) begin
        if (drain_left == 0) begin
          draining = !draining;
          drain_left = draining ? 1 + random_below(hit_random, hit_hold / 4 + 1)
                                : 1 + random_below(hit_random, hit_hold);
        end
        drain_left--;
      end
      if (draining && hit_queue.size() != 0) begin
        check_record(hit_queue.pop_front());
      end
      hit_ready <= hit_queue.size() <= HIT_DEPTH - 4;
    end
  end

  // CASCADE PORT
  // Address and data carry junk in every cycle without a write.
  task automatic csc_write(input logic [9:0] address, input logic [127:0] data);
    csc_valid <= 1'b1;
    csc_addr <= address;
    csc_data <= data;
    @(posedge clk);
    csc_valid <= 1'b0;
    csc_addr <= 10'(random_below(junk_random, 1024));
    csc_data <= junk(junk_random);
  endtask

  // CORE RESET
  // Starts at a falling edge. The script's next write after the reset is
  // driven at the edge that releases rst_n, so the lane sees it at the last
  // edge of its own reset. The link state is cleared at the falling edge
  // before that edge, while both link processes are still in reset.
  task automatic core_reset(input int unsigned length, input int unsigned next_record,
                            input int unsigned writes_in_reset, inout int unsigned entry);
    logic [127:0] step;
    $display("core reset at cycle %0d, beat %0d, %0d records taken", cycle, beat_next, record_next);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (2) @(posedge clk);
    for (int n = 0; n < writes_in_reset; n++) begin
      step = script[entry];
      csc_write(step[105:96], words[step[95:64]]);
      entry++;
    end
    repeat (length - 1) @(posedge clk);
    @(negedge clk);
    beat_next = beats_queued;
    bands_started = bands_queued;
    hit_queue.delete();
    record_next = next_record;
    bands_done = bands_queued;
    last_done_cycle = cycle;
    @(posedge clk);
    rst_n <= 1'b1;
    repeat (reset_write_delay) @(posedge clk);
  endtask

  // SCRIPT
  // The script drives the ports at rising edges, but reads and changes the
  // state that the link processes share at falling edges, so that no result
  // depends on the order in which the simulator runs processes at one edge.
  initial begin
    logic [127:0] step;
    logic [3:0] op;
    int unsigned entry;
    longint unsigned wait_start;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("reset_write_delay=%d", reset_write_delay));
    void'($value$plusargs("cycle_margin=%d", cycle_margin));
    verbose = $test$plusargs("verbose");
    load_case();
    $display("test %s, case %s", test_name, case_name);

    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    entry = 0;
    forever begin
      step = script[entry];
      op = step[127:124];
      entry++;
      case (op)
        OP_CSC: begin
          repeat (step[63:32]) @(posedge clk);
          csc_write(step[105:96], words[step[95:64]]);
        end
        OP_BAND: begin
          if (bands_queued >= BAND_LIMIT) begin
            fail("too many bands in the case");
            finish_run();
          end
          @(negedge clk);
          band_first_beat[bands_queued] = step[123:96];
          band_beats[bands_queued] = step[95:64];
          band_model[bands_queued] = step[63:32];
          bands_queued++;
          beats_queued = step[123:96] + step[95:64];
          @(posedge clk);
        end
        OP_DRAIN: begin
          wait_start = cycle;
          while (record_next < step[95:64] || hit_queue.size() != 0 || beat_next < beats_queued) begin
            @(negedge clk);
            if (cycle - wait_start > step[123:96]) begin
              fail($sformatf("%0d of %0d records after %0d cycles", record_next, step[95:64], cycle - wait_start));
              finish_run();
            end
          end
          @(posedge clk);
        end
        OP_RESET: begin
          if (hit_hold != 0) begin
            fail("a core reset in a case with hit_ready holds, which the model does not replay");
            finish_run();
          end
          if (step[95:64] == 0) begin
            fail("a core reset of no cycles");
            finish_run();
          end
          @(negedge clk);
          while (beat_next < step[123:96])
            @(negedge clk);
          core_reset(step[95:64], step[63:32], step[31:0], entry);
        end
        OP_LEAD: begin
          lead_from[bands_queued] = step[123:96];
          lead_limit[bands_queued] = step[95:64];
        end
        OP_STALL: begin
          @(negedge clk);
          band_gap_pct = step[123:96];
          hit_hold = step[95:64];
          gap_random = step[63:32];
          hit_random = step[31:0];
          $display("band gaps %0d%%, hit_ready holds of up to %0d cycles", band_gap_pct, hit_hold);
          @(posedge clk);
        end
        OP_END: begin
          break;
        end
        default: begin
          fail($sformatf("unknown script entry %0d: %h", entry - 1, step));
          finish_run();
        end
      endcase
    end

    // nothing more may come
    repeat (200) @(posedge clk);
    if (hit_queue.size() != 0)
      fail($sformatf("%0d records left in the receiver's queue", hit_queue.size()));
    if (records_after_ready > 0)
      $display("%0d records arrived with hit_ready at 0", records_after_ready);
    $display("statistics: %0d live slots counted, %0d in the model without grants, %0d of %0d bands equal",
             stats_total, stats_model, stats_exact, bands_done);
    $display("%0d records, %0d bands, %0d band link gaps", record_next, bands_done, beat_gaps);
    finish_run();
  end

endmodule
