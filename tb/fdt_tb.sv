`timescale 1ns / 1ps

module fdt_tb;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_DOORBELL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_PYRAMID = 12'h018;
  localparam logic [11:0] REG_RASTER_QUOTA = 12'h01C;
  localparam logic [11:0] REG_TRACK_CFG = 12'h020;
  localparam logic [11:0] REG_KF_Q_POS = 12'h024;
  localparam logic [11:0] REG_KF_R = 12'h02C;
  localparam logic [11:0] REG_KF_P_VEL = 12'h034;
  localparam logic [11:0] REG_NORM_FLOOR = 12'h038;
  localparam logic [11:0] REG_FRAME_STATS = 12'h03C;
  localparam logic [11:0] REG_CSC_ADDR = 12'h040;
  localparam logic [11:0] REG_CSC_DATA1 = 12'h048;
  localparam logic [11:0] REG_CSC_DATA3 = 12'h050;
  localparam logic [11:0] REG_PERF_CYCLES = 12'h058;
  localparam logic [11:0] REG_PERF_SLOTS = 12'h05C;
  localparam logic [11:0] REG_LVL_BASE = 12'h100;

  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_PENDING = 32'h2;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h4;
  localparam logic [31:0] IRQ_FRAME_DONE = 32'h01;
  localparam logic [31:0] IRQ_BUS_ERROR = 32'h02;
  localparam logic [31:0] IRQ_GROUP_OVERFLOW = 32'h04;
  localparam logic [31:0] IRQ_DOORBELL_OVERRUN = 32'h10;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // SCRIPT OPERATIONS
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_FRAME = 4'd3;
  localparam logic [3:0] OP_BOX = 4'd4;
  localparam logic [3:0] OP_STATS = 4'd5;
  localparam logic [3:0] OP_WRITE_ERR = 4'd6;
  localparam logic [3:0] OP_READ_ERR = 4'd7;
  localparam logic [3:0] OP_END = 4'd15;
  localparam int SCRIPT_WORDS = 4096;

  localparam logic [1:0] BOX_KIND_BOX = 2'b01;
  localparam logic [1:0] BOX_KIND_END = 2'b10;

  // RUN SETTINGS
  string test_name = "basic";
  string case_name = "basic";
  string case_root = "tests/cases";
  int unsigned seed = 1;
  real period_ns = 0.84175;
  longint unsigned watchdog_cycles = 2000000;
  longint unsigned stall_cycles = 200000;
  int unsigned lanes = 4;
  int unsigned windows = 3;

  // CLOCK AND RESETS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic rst_ctl_n = 1'b1;
  logic clk_ctl_o;
  longint unsigned cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle++;

  // DESIGN
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;
  logic [31:0]  noc_araddr;
  logic [7:0]   noc_arlen;
  logic         noc_arvalid;
  logic         noc_arready;
  logic [127:0] noc_rdata;
  logic [1:0]   noc_rresp;
  logic         noc_rlast;
  logic         noc_rvalid;
  logic         noc_rready;
  logic [11:0]  ctl_awaddr = '0;
  logic         ctl_awvalid = 1'b0;
  logic         ctl_awready;
  logic [31:0]  ctl_wdata = '0;
  logic [3:0]   ctl_wstrb = '0;
  logic         ctl_wvalid = 1'b0;
  logic         ctl_wready;
  logic [1:0]   ctl_bresp;
  logic         ctl_bvalid;
  logic         ctl_bready = 1'b0;
  logic [11:0]  ctl_araddr = '0;
  logic         ctl_arvalid = 1'b0;
  logic         ctl_arready;
  logic [31:0]  ctl_rdata;
  logic [1:0]   ctl_rresp;
  logic         ctl_rvalid;
  logic         ctl_rready = 1'b0;
  logic         ctl_irq;
  logic [63:0]  box_data;
  logic         box_valid;
  logic         box_ready = 1'b0;

  fdt_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_ctl_n   (rst_ctl_n),
    .clk_ctl_o   (clk_ctl_o),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .noc_araddr  (noc_araddr),
    .noc_arlen   (noc_arlen),
    .noc_arvalid (noc_arvalid),
    .noc_arready (noc_arready),
    .noc_rdata   (noc_rdata),
    .noc_rresp   (noc_rresp),
    .noc_rlast   (noc_rlast),
    .noc_rvalid  (noc_rvalid),
    .noc_rready  (noc_rready),
    .ctl_awaddr  (ctl_awaddr),
    .ctl_awvalid (ctl_awvalid),
    .ctl_awready (ctl_awready),
    .ctl_wdata   (ctl_wdata),
    .ctl_wstrb   (ctl_wstrb),
    .ctl_wvalid  (ctl_wvalid),
    .ctl_wready  (ctl_wready),
    .ctl_bresp   (ctl_bresp),
    .ctl_bvalid  (ctl_bvalid),
    .ctl_bready  (ctl_bready),
    .ctl_araddr  (ctl_araddr),
    .ctl_arvalid (ctl_arvalid),
    .ctl_arready (ctl_arready),
    .ctl_rdata   (ctl_rdata),
    .ctl_rresp   (ctl_rresp),
    .ctl_rvalid  (ctl_rvalid),
    .ctl_rready  (ctl_rready),
    .ctl_irq     (ctl_irq),
    .box_data    (box_data),
    .box_valid   (box_valid),
    .box_ready   (box_ready)
  );

  // NOC MEMORY AND PORT CHECKS
  fdt_noc_slave u_noc (
    .clk     (clk),
    .reset   (!rst_n && !rst_ctl_n),
    .araddr  (noc_araddr),
    .arlen   (noc_arlen),
    .arvalid (noc_arvalid),
    .arready (noc_arready),
    .rdata   (noc_rdata),
    .rresp   (noc_rresp),
    .rlast   (noc_rlast),
    .rvalid  (noc_rvalid),
    .rready  (noc_rready)
  );

  fdt_port_checks u_checks (
    .clk         (clk),
    .clk_ctl     (clk_ctl_o),
    .rst_n       (rst_n),
    .rst_ctl_n   (rst_ctl_n),
    .noc_araddr  (noc_araddr),
    .noc_arlen   (noc_arlen),
    .noc_arvalid (noc_arvalid),
    .noc_arready (noc_arready),
    .noc_rdata   (noc_rdata),
    .noc_rresp   (noc_rresp),
    .noc_rlast   (noc_rlast),
    .noc_rvalid  (noc_rvalid),
    .noc_rready  (noc_rready),
    .ctl_awaddr  (ctl_awaddr),
    .ctl_awvalid (ctl_awvalid),
    .ctl_awready (ctl_awready),
    .ctl_wdata   (ctl_wdata),
    .ctl_wvalid  (ctl_wvalid),
    .ctl_wready  (ctl_wready),
    .ctl_bresp   (ctl_bresp),
    .ctl_bvalid  (ctl_bvalid),
    .ctl_bready  (ctl_bready),
    .ctl_araddr  (ctl_araddr),
    .ctl_arvalid (ctl_arvalid),
    .ctl_arready (ctl_arready),
    .ctl_rdata   (ctl_rdata),
    .ctl_rresp   (ctl_rresp),
    .ctl_rvalid  (ctl_rvalid),
    .ctl_rready  (ctl_rready),
    .ctl_irq     (ctl_irq),
    .box_data    (box_data),
    .box_valid   (box_valid),
    .box_ready   (box_ready)
  );

  // FAILURES
  int unsigned failures = 0;
  string activity = "power-up";

  function automatic void fail(input string message);
    $error("%s", message);
    failures++;
  endfunction

  task automatic finish_run();
    int unsigned total;
    total = failures + u_checks.failures + u_noc.failures;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failed checks)", total);
    $finish;
  endtask

  // WATCHDOG
  // A run fails when nothing moves on any port for stall_cycles, or when it
  // reaches watchdog_cycles. The longest quiet stretch is the update of 60
  // tracks in the overflow case, at about 51,000 cycles.
  longint unsigned progress_cycle = 0;
  longint unsigned longest_stall = 0;

  always @(posedge clk)
    if ((noc_rvalid && noc_rready) || (box_valid && box_ready) || (ctl_bvalid && ctl_bready)
        || (ctl_rvalid && ctl_rready)) begin
      if (cycle - progress_cycle > longest_stall)
        longest_stall = cycle - progress_cycle;
      progress_cycle <= cycle;
    end

  initial begin
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    void'($value$plusargs("stall_cycles=%d", stall_cycles));
  end

  always @(posedge clk)
    if (cycle >= watchdog_cycles || cycle - progress_cycle >= stall_cycles) begin
      fail($sformatf("watchdog: cycle %0d, no transfer since cycle %0d, while %s", cycle, progress_cycle, activity));
      finish_run();
    end

  // RANDOM NUMBERS
  // Each process draws from its own generator, so that no sequence depends
  // on the order in which the simulator runs the processes.
  bit [31:0] box_random = 32'h2545_F491;
  bit [31:0] ctl_random = 32'h9E37_79B9;
  bit [31:0] read_random = 32'h7F4A_7C15;

  function automatic int unsigned random_below(ref bit [31:0] state, input int unsigned limit);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return (limit == 0) ? 0 : state % limit;
  endfunction

  // SCAN INPUTS
  // Every run drives scan_in with new random data in each cycle and fails on
  // any cycle with scan_en or test_mode at 1. The functional timing leaves
  // paths from scan_in untimed, which is safe only while scan_en is 0. The
  // one exception is the announced test-mode window, which raises test_mode
  // alone after the run's results are checked and ends with a system reset.
  bit [31:0] scan_random = 32'hB529_7A4D;
  bit test_window = 0;

  always @(negedge clk)
    scan_in <= scan_in ^ 4'(1 + random_below(scan_random, 15));

  always @(posedge clk)
    if (scan_en !== 1'b0 || (test_mode !== 1'b0 && !test_window))
      fail($sformatf("scan_en %b, test_mode %b at cycle %0d: the functional mode's timing exception on paths from scan_in holds only while both are 0",
                     scan_en, test_mode, cycle));

  // FACE-BOX SINK
  int unsigned box_ready_pct = 100;
  bit box_hold = 0;
  bit box_release = 0;            // box_ready at the next edge, whatever else is set
  logic [63:0] box_queue[$];
  int unsigned box_records = 0;   // records that moved
  int unsigned box_taken = 0;     // records taken from the queue or dropped

  longint unsigned end_record_cycle = 0;
  int unsigned end_records = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && box_valid === 1'b1 && box_ready) begin
      box_queue.push_back(box_data);
      box_records++;
      if (box_data[63:62] == BOX_KIND_END) begin
        end_record_cycle = cycle;
        end_records++;
      end
    end
    box_ready <= box_release || (!box_hold && random_below(box_random, 100) < box_ready_pct);
  end

  // PORT EVENTS
  // Times of the last end record that moved and the last error beat taken,
  // in or out of reset, for the reset cases that place them at an edge.
  realtime end_move_time = -1.0;
  realtime error_beat_time = -1.0;

  always @(posedge clk) begin
    if (box_valid === 1'b1 && box_ready && box_data[63:62] == BOX_KIND_END)
      end_move_time = $realtime;
    if (noc_rvalid === 1'b1 && noc_rready === 1'b1 && noc_rresp !== OKAY)
      error_beat_time = $realtime;
  end

  task automatic next_box_record(output logic [63:0] record);
    wait (box_records != box_taken);
    record = box_queue.pop_front();
    box_taken++;
  endtask

  task automatic drop_box_records();
    box_queue.delete();
    box_taken = box_records;
  endtask

  // CONTROL PORT MASTER
  // Inputs change a quarter core period after a rising edge of clk_ctl_o.
  // Outputs are read at the falling edge of clk before the next rising edge
  // of clk_ctl_o, where they hold the values that the edge will see. This
  // keeps the handshakes free of races in every simulator.
  bit ctl_backpressure = 0;
  bit write_busy = 0;
  bit write_abandon = 0;          // a control reset took the write away
  bit write_answered = 0;         // the last write got its response
  bit read_busy = 0;
  bit write_in_commit = 0;
  int unsigned commits_in_core_reset = 0;
  longint unsigned commit_answer_cycle = 0;

  task automatic ctl_drive_point();
    @(posedge clk_ctl_o);
    #(period_ns / 4.0);
  endtask

  task automatic ctl_sample_point();
    @(negedge clk_ctl_o);
    @(negedge clk);
  endtask

  task automatic ctl_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                           output logic [1:0] response, input bit immediate = 0);
    int unsigned address_delay;
    int unsigned data_delay;
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    bit response_taken;

    while (write_busy)
      @(posedge clk_ctl_o);
    write_busy = 1;
    address_delay = ctl_backpressure ? random_below(ctl_random, 3) : 0;
    data_delay = ctl_backpressure ? random_below(ctl_random, 3) : 0;
    address_done = 0;
    data_done = 0;
    response = 2'bxx;
    if (!immediate)
      ctl_drive_point();
    if (address == REG_CSC_DATA3) begin
      write_in_commit = 1;
      if (!rst_n)
        commits_in_core_reset++;
    end
    ctl_awaddr = address;
    ctl_wdata = value;
    ctl_wstrb = strobe;
    ctl_awvalid = address_delay == 0;
    ctl_wvalid = data_delay == 0;
    ctl_bready = !ctl_backpressure || random_below(ctl_random, 2) == 0;
    forever begin
      ctl_sample_point();
      address_taken = ctl_awvalid && ctl_awready === 1'b1;
      data_taken = ctl_wvalid && ctl_wready === 1'b1;
      response_taken = ctl_bvalid === 1'b1 && ctl_bready;
      if (response_taken) begin
        response = ctl_bresp;
        if (address == REG_CSC_DATA3 && commit_answer_cycle == 0)
          commit_answer_cycle = cycle;
      end
      ctl_drive_point();
      if (response_taken || write_abandon)
        break;
      if (address_taken) begin
        address_done = 1;
        ctl_awvalid = 1'b0;
      end
      else if (!address_done && !ctl_awvalid) begin
        if (address_delay > 0)
          address_delay--;
        ctl_awvalid = address_delay == 0;
      end
      if (data_taken) begin
        data_done = 1;
        ctl_wvalid = 1'b0;
      end
      else if (!data_done && !ctl_wvalid) begin
        if (data_delay > 0)
          data_delay--;
        ctl_wvalid = data_delay == 0;
      end
      ctl_bready = !ctl_backpressure || random_below(ctl_random, 2) == 0;
    end
    ctl_awvalid = 1'b0;
    ctl_wvalid = 1'b0;
    ctl_bready = 1'b0;
    write_answered = response_taken;
    write_in_commit = 0;
    write_busy = 0;
  endtask

  task automatic ctl_read(input logic [11:0] address, output logic [31:0] value, output logic [1:0] response,
                          input bit immediate = 0);
    int unsigned address_delay;
    bit address_done;
    bit address_taken;
    bit data_taken;

    while (read_busy)
      @(posedge clk_ctl_o);
    read_busy = 1;
    address_delay = ctl_backpressure ? random_below(read_random, 3) : 0;
    address_done = 0;
    if (!immediate)
      ctl_drive_point();
    ctl_araddr = address;
    ctl_arvalid = address_delay == 0;
    ctl_rready = !ctl_backpressure || random_below(read_random, 2) == 0;
    forever begin
      ctl_sample_point();
      address_taken = ctl_arvalid && ctl_arready === 1'b1;
      data_taken = ctl_rvalid === 1'b1 && ctl_rready;
      if (data_taken) begin
        value = ctl_rdata;
        response = ctl_rresp;
      end
      ctl_drive_point();
      if (data_taken)
        break;
      if (address_taken) begin
        address_done = 1;
        ctl_arvalid = 1'b0;
      end
      else if (!address_done && !ctl_arvalid) begin
        if (address_delay > 0)
          address_delay--;
        ctl_arvalid = address_delay == 0;
      end
      ctl_rready = !ctl_backpressure || random_below(read_random, 2) == 0;
    end
    ctl_rready = 1'b0;
    read_busy = 0;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] value);
    logic [1:0] response;
    ctl_write(address, value, 4'hF, response);
    if (response !== OKAY)
      fail($sformatf("write of %08h to 0x%03h: response %0d, expected OKAY", value, address, response));
  endtask

  task automatic write_error(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe);
    logic [1:0] response;
    ctl_write(address, value, strobe, response);
    if (response !== SLVERR)
      fail($sformatf("write of %08h to 0x%03h with strobes %b: response %0d, expected SLVERR",
                     value, address, strobe, response));
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] value);
    logic [1:0] response;
    ctl_read(address, value, response);
    if (response !== OKAY)
      fail($sformatf("read of 0x%03h: response %0d, expected OKAY", address, response));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] value;
    read_ok(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("read of 0x%03h: %08h under mask %08h, expected %08h", address, value, mask, expected & mask));
  endtask

  task automatic read_error(input logic [11:0] address);
    logic [31:0] value;
    logic [1:0] response;
    ctl_read(address, value, response);
    if (response !== SLVERR || value !== 32'h0)
      fail($sformatf("read of 0x%03h: response %0d data %08h, expected SLVERR and 0", address, response, value));
  endtask

  task automatic ctl_cycles(input int unsigned count);
    repeat (count)
      @(posedge clk_ctl_o);
  endtask

  task automatic core_cycles(input int unsigned count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    int unsigned tries;
    tries = 0;
    forever begin
      read_ok(REG_STATUS, value);
      if ((value & mask) == expected)
        break;
      tries++;
      if (tries > 20000) begin
        fail($sformatf("STATUS stayed %08h while waiting for %s", value, what));
        break;
      end
      ctl_cycles(4);
    end
  endtask

  // RESETS
  // Resets are asserted and released a quarter period after an edge, like
  // asynchronous inputs.
  // The resets start high and fall after a short delay, so that the
  // synchronizers see a falling edge and clear at once, as at power-up.
  task automatic power_up(input int unsigned gap);
    #(period_ns / 8.0);
    rst_n = 1'b0;
    rst_ctl_n = 1'b0;
    core_cycles(12);
    $asserton;
    #(period_ns / 4.0);
    rst_n = 1'b1;
    for (int unsigned i = 0; i < gap; i++) begin
      @(posedge clk);
      if (i >= 2 && (noc_arvalid !== 1'b0 || box_valid !== 1'b0))
        fail("NoC request or box record while the control domain is still in reset");
    end
    @(posedge clk_ctl_o);
    #(period_ns / 4.0);
    rst_ctl_n = 1'b1;
  endtask

  task automatic control_reset_pulse(input int unsigned length);
    @(posedge clk_ctl_o);
    #(period_ns / 4.0);
    rst_ctl_n = 1'b0;
    ctl_cycles(length);
    #(period_ns / 4.0);
    rst_ctl_n = 1'b1;
  endtask

  task automatic check_divided_clock();
    realtime core_rise;
    realtime control_rise;
    @(posedge clk);
    core_rise = $realtime;
    @(posedge clk);
    core_rise = $realtime - core_rise;
    @(posedge clk_ctl_o);
    control_rise = $realtime;
    @(posedge clk_ctl_o);
    control_rise = $realtime - control_rise;
    if (control_rise < 2 * core_rise - 0.001 || control_rise > 2 * core_rise + 0.001)
      fail($sformatf("clk_ctl_o period %.3f ns, expected twice the core period of %.3f ns", control_rise, core_rise));
  endtask

  // CASE
  logic [127:0] script [0:SCRIPT_WORDS-1];
  int unsigned frame_ops = 0;
  int unsigned first_frame_pc = 0;
  int unsigned last_frame_pc = 0;
  int unsigned csc_words = 0;

  task automatic load_case();
    string directory;
    int file;
    bit ended;
    directory = {case_root, "/", case_name};
    for (int i = 0; i < SCRIPT_WORDS; i++)
      script[i] = '0;
    file = $fopen({directory, "/script.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s/script.hex", directory));
      finish_run();
    end
    $fclose(file);
    $readmemh({directory, "/script.hex"}, script);
    u_noc.load({directory, "/dram.hex"});
    ended = 0;
    for (int i = 0; i < SCRIPT_WORDS && !ended; i++) begin
      case (script[i][127:124])
        OP_END:
          ended = 1;
        OP_FRAME: begin
          if (frame_ops == 0)
            first_frame_pc = i;
          frame_ops++;
          last_frame_pc = i;
        end
        OP_WRITE:
          if (script[i][123:112] == REG_CSC_DATA3)
            csc_words++;
        default: ;
      endcase
    end
    if (!ended)
      fail("script has no END entry");
    if (frame_ops == 0)
      fail("script has no FRAME entry");
  endtask

  // SCRIPT RUNNER
  bit wait_core_before_reads = 0;   // set while a rerun starts inside a core reset
  bit retry_frame = 0;              // a restart repeats the frame instead of the script
  bit runner_waiting_core = 0;
  bit check_ignored_doorbell = 0;
  int unsigned data1_writes = 0;
  int unsigned frames_done = 0;
  int unsigned error_beats_cleared = 0;
  bit group_overflow_seen = 0;
  logic [7:0] last_tag = 8'h0;
  longint unsigned frame_start = 0;
  longint unsigned frame_end = 0;
  longint unsigned perf_cycles = 0;
  longint unsigned perf_slots = 0;

  // The exact case walks all 512 words. Its word 511 is written without the
  // last flag, which the walk must not need there, while the model keeps it.
  localparam logic [11:0] REG_CSC_DATA2 = 12'h04C;
  logic [8:0] csc_word_address = '0;

  function automatic logic [31:0] script_write_value(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] written;
    written = value;
    if (test_name == "exact" && address == REG_CSC_DATA2 && csc_word_address == 9'd511)
      written[4] = 1'b0;
    if (address == REG_CSC_ADDR)
      csc_word_address = value[8:0];
    else if (address == REG_CSC_DATA3)
      csc_word_address++;
    return written;
  endfunction

  task automatic replay_writes(input int unsigned last);
    for (int unsigned i = 0; i <= last; i++)
      if (script[i][127:124] == OP_WRITE)
        write_ok(script[i][123:112], script[i][31:0]);
  endtask

  task automatic wait_for_core();
    runner_waiting_core = 1;
    activity = "waiting for the core to leave reset";
    wait_status(STATUS_CORE_RESET, 32'h0, "the core to leave reset");
    runner_waiting_core = 0;
    wait_core_before_reads = 0;
    if (check_ignored_doorbell) begin
      read_expect(REG_STATUS, STATUS_BUSY | STATUS_PENDING, 32'h0);
      check_ignored_doorbell = 0;
    end
  endtask

  function automatic bit needs_core(input logic [3:0] op, input logic [11:0] address);
    if (op == OP_READ)
      return address inside {REG_STATUS, REG_IRQ_STATUS, REG_FRAME_STATS, REG_PERF_CYCLES, REG_PERF_SLOTS};
    return !(op inside {OP_WRITE, OP_WRITE_ERR, OP_READ_ERR});
  endfunction

  task automatic run_script(input int unsigned start);
    int unsigned pc;
    logic [127:0] entry;
    logic [3:0] op;
    logic [11:0] address;
    logic [31:0] mask;
    logic [31:0] value;
    logic [63:0] expected[$];
    bit restart;

    pc = start;
    forever begin
      if (pc >= SCRIPT_WORDS) begin
        fail("script runs past its last entry");
        break;
      end
      entry = script[pc];
      op = entry[127:124];
      address = entry[123:112];
      mask = entry[95:64];
      value = entry[31:0];
      activity = $sformatf("running script entry %0d (op %0d, address 0x%03h)", pc, op, address);
      if (wait_core_before_reads && needs_core(op, address))
        wait_for_core();
      restart = 0;
      case (op)
        OP_WRITE: begin
          if (!entry[32]) begin
            write_ok(address, script_write_value(address, value));
            after_write(pc, address);
          end
          else if (pc < during_first || pc > during_last) begin
            fail($sformatf("script entry %0d: a write for a running frame, but no frame before it", pc));
          end
          pc++;
        end
        OP_READ: begin
          check_chain_open(pc);
          read_expect(address, mask, value);
          pc++;
        end
        OP_FRAME: begin
          expected.delete();
          while (pc + 1 + expected.size() < SCRIPT_WORDS && script[pc + 1 + expected.size()][127:124] == OP_BOX)
            expected.push_back(script[pc + 1 + expected.size()][63:0]);
          run_frame(pc, !entry[0], expected, restart);
          if (!(restart && retry_frame))
            pc += 1 + expected.size();
        end
        OP_BOX: begin
          fail($sformatf("script entry %0d: BOX outside a frame", pc));
          pc++;
        end
        OP_STATS: begin
          check_chain_open(pc);
          read_expect(address, mask, value);
          pc++;
        end
        OP_WRITE_ERR: begin
          write_error(address, value, 4'hF);
          pc++;
        end
        OP_READ_ERR: begin
          read_error(address);
          pc++;
        end
        OP_END:
          break;
        default: begin
          fail($sformatf("script entry %0d: unknown operation %0d", pc, op));
          break;
        end
      endcase
      if (restart && !retry_frame)
        pc = 0;
      retry_frame = 0;
    end
  endtask

  task automatic run_frame(input int unsigned pc, input bit compare, input logic [63:0] expected[$],
                           output bit restart);
    logic [63:0] record;
    int unsigned index;
    bit chained;
    bit ended;
    logic [31:0] irq;

    restart = 0;
    chained = pending_doorbell;
    if (chained) begin
      frame_start = pending_doorbell_cycle;
      pending_doorbell = 0;
    end
    else begin
      frame_start = cycle;
      write_ok(REG_DOORBELL, 32'h1);
    end
    frame_started(pc, restart);
    if (restart)
      return;
    if (!chained && !(test_name == "ctl_reset" && frames_done == 0))
      check_results_held(pc);
    writes_in_frame(pc, pc + 1 + expected.size());

    index = 0;
    ended = 0;
    activity = $sformatf("waiting for the records of the frame at script entry %0d", pc);
    while (!ended) begin
      next_box_record(record);
      ended = record[63:62] == BOX_KIND_END;
      if (compare) begin
        if (index >= expected.size())
          fail($sformatf("frame at entry %0d: extra record %016h", pc, record));
        else if (record !== expected[index])
          fail($sformatf("frame at entry %0d: record %0d is %016h, expected %016h", pc, index, record, expected[index]));
        index++;
      end
      else if (!ended && record[63:62] != BOX_KIND_BOX) begin
        fail($sformatf("frame at entry %0d: record %016h of unknown kind", pc, record));
      end
    end
    if (compare && index < expected.size())
      fail($sformatf("frame at entry %0d: end record after %0d of %0d records", pc, index, expected.size()));
    $display("frame %0d at script entry %0d ended at cycle %0d, %0d records%s", record[7:0], pc, cycle,
             record[14:8] + 1, compare ? " compared" : "");
    last_tag = record[7:0];
    frame_end = cycle;

    activity = $sformatf("waiting for FRAME_DONE of the frame at script entry %0d", pc);
    irq = '0;
    for (int unsigned tries = 0; (irq & IRQ_FRAME_DONE) == 0; tries++) begin
      read_ok(REG_IRQ_STATUS, irq);
      if (tries > 1000) begin
        fail($sformatf("frame at entry %0d: FRAME_DONE not set after its end record", pc));
        break;
      end
    end
    frame_ended(pc, irq);
    write_ok(REG_IRQ_STATUS, IRQ_FRAME_DONE);
    if (settings_disturbed)
      restore_settings();
    frames_done++;
  endtask

  // WRITES WHILE A FRAME RUNS
  // A frame's results in the script are followed by the writes that are
  // made while it runs, each flagged in bit 32. They are made in script
  // order once the frame fetches, and skipped when the script reaches them.
  // When the next frame of the script is flagged as pending, its doorbell is
  // written first, and it then starts as soon as this one ends. A cascade
  // commit among the writes is answered only after this frame, and the core
  // takes it in the cycle before it starts the pending frame.
  int unsigned during_first = 0;
  int unsigned during_last = 0;
  bit pending_doorbell = 0;
  longint unsigned pending_doorbell_cycle = 0;
  int unsigned chain_end_records = 0;

  task automatic writes_in_frame(input int unsigned pc, input int unsigned after);
    int unsigned ends;
    int unsigned next;
    logic [11:0] address;
    next = after;
    while (next < SCRIPT_WORDS && script[next][127:124] inside {OP_STATS, OP_READ})
      next++;
    during_first = next;
    while (next < SCRIPT_WORDS && script[next][127:124] == OP_WRITE && script[next][32])
      next++;
    during_last = next - 1;

    ends = end_records;
    if (next < SCRIPT_WORDS && script[next][127:124] == OP_FRAME && script[next][1]) begin
      activity = $sformatf("doorbell during the frame at script entry %0d", pc);
      write_ok(REG_DOORBELL, 32'h1);
      if (end_records != ends)
        fail($sformatf("frame at entry %0d ended before the next doorbell, so the case is too short for this test", pc));
      pending_doorbell = 1;
      pending_doorbell_cycle = cycle;
      chain_end_records = ends + 1;
    end
    for (int unsigned i = during_first; i <= during_last; i++) begin
      address = script[i][123:112];
      activity = $sformatf("write to 0x%03h during the frame at script entry %0d", address, pc);
      if (end_records != ends)
        fail($sformatf("frame at entry %0d ended before its write to 0x%03h, so the case is too short for this test",
                       pc, address));
      write_ok(address, script_write_value(address, script[i][31:0]));
    end
  endtask

  // The results of a frame are read while the frame behind it runs. They
  // count only while that frame has not ended.
  task automatic check_chain_open(input int unsigned pc);
    if (pending_doorbell && end_records > chain_end_records)
      fail($sformatf("script entry %0d: the frame pending behind the last one has ended before its results were read",
                     pc));
  endtask

  // FRAME RESULTS HELD
  // FRAME_STATS and the PERF_ registers describe the last finished frame, so
  // they hold while the next frame fetches. A read counts only when it was
  // answered before that frame's end record moved. They read 0 until the
  // first frame after a core reset has finished.
  logic [31:0] held_stats = '0;
  logic [31:0] held_cycles = '0;
  logic [31:0] held_slots = '0;

  task automatic clear_held_results();
    held_stats = '0;
    held_cycles = '0;
    held_slots = '0;
  endtask

  task automatic check_results_held(input int unsigned pc);
    int unsigned accepted;
    int unsigned ends;
    int unsigned waited;
    logic [31:0] value;
    logic [11:0] address [3];
    logic [31:0] expected [3];

    activity = $sformatf("reading the last frame's results during the frame at script entry %0d", pc);
    address = '{REG_FRAME_STATS, REG_PERF_CYCLES, REG_PERF_SLOTS};
    expected = '{held_stats, held_cycles, held_slots};
    ends = end_records;
    accepted = u_noc.accepted;
    waited = 0;
    while (u_noc.accepted < accepted + 4 && end_records == ends && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    for (int i = 0; i < 3; i++) begin
      read_ok(address[i], value);
      if (end_records == ends && value !== expected[i])
        fail($sformatf("frame at entry %0d: register 0x%03h reads %08h while the frame runs, expected %08h from the last frame",
                       pc, address[i], value, expected[i]));
    end
  endtask

  // Extra frames after the script are not compared with the model. They
  // carry the doorbell tests that would otherwise shift the frame tags.
  task automatic wait_extra_frame(input logic [7:0] tag);
    logic [63:0] record;
    bit ended;
    logic [31:0] irq;
    ended = 0;
    activity = $sformatf("waiting for the records of extra frame %0d", tag);
    while (!ended) begin
      next_box_record(record);
      ended = record[63:62] == BOX_KIND_END;
      if (record[7:0] !== tag)
        fail($sformatf("extra frame: record %016h, expected frame tag %0d", record, tag));
    end
    irq = '0;
    for (int unsigned tries = 0; (irq & IRQ_FRAME_DONE) == 0; tries++) begin
      read_ok(REG_IRQ_STATUS, irq);
      if (tries > 1000) begin
        fail("extra frame: FRAME_DONE not set after its end record");
        break;
      end
    end
    write_ok(REG_IRQ_STATUS, IRQ_FRAME_DONE);
    last_tag = tag;
  endtask

  // TEST HOOKS
  bit reset_done = 0;
  bit word_reset_done = 0;

  task automatic after_write(input int unsigned pc, input logic [11:0] address);
    if (test_name == "ctl_reset" && address == REG_CSC_DATA1) begin
      data1_writes++;
      if (data1_writes == (csc_words >= 2 ? 2 : 1)) begin
        control_reset_in_word(pc);
        word_reset_done = 1;
      end
    end
  endtask

  // Settings written while a frame runs must wait for the next frame. They
  // are disturbed once the frame fetches and put back after its end record.
  localparam int SETTINGS = 7;
  localparam logic [11:0] SETTING_ADDRESS [SETTINGS] = '{REG_CTRL, REG_PYRAMID, REG_RASTER_QUOTA, REG_TRACK_CFG,
                                                          REG_KF_Q_POS, REG_KF_R, REG_NORM_FLOOR};
  logic [31:0] saved_settings [SETTINGS];
  bit settings_disturbed = 0;

  task automatic disturb_settings();
    int unsigned accepted;
    accepted = u_noc.accepted;
    while (u_noc.accepted == accepted)
      @(posedge clk);
    for (int i = 0; i < SETTINGS; i++) begin
      read_ok(SETTING_ADDRESS[i], saved_settings[i]);
      write_ok(SETTING_ADDRESS[i], saved_settings[i] ^ 32'h0000_0303);
    end
    settings_disturbed = 1;
  endtask

  task automatic restore_settings();
    for (int i = 0; i < SETTINGS; i++)
      write_ok(SETTING_ADDRESS[i], saved_settings[i]);
    settings_disturbed = 0;
  endtask

  task automatic frame_started(input int unsigned pc, output bit restart);
    restart = 0;
    if (test_name == "basic" && frames_done == 1)
      disturb_settings();
    if (reset_done)
      return;
    if (test_name == "core_reset" && pulses_done < CORE_PULSES) begin
      core_reset_pulse();
      restart = 1;
      retry_frame = 1;
    end
    else if (test_name == "core_reset") begin
      core_reset_in_traffic();
      reset_done = 1;
      restart = 1;
    end
    else if (test_name == "system_reset") begin
      system_reset_in_traffic();
      reset_done = 1;
      restart = 1;
    end
    else if (test_name == "ctl_reset") begin
      control_reset_in_frame(pc);
      reset_done = 1;
    end
    else if (test_name == "errors" && pc == last_frame_pc) begin
      box_hold_in_frame();
      reset_done = 1;
    end
  endtask

  task automatic frame_ended(input int unsigned pc, input logic [31:0] irq);
    logic [31:0] value;
    logic [31:0] slots;
    logic [31:0] stats;

    if (u_noc.error_beats != error_beats_cleared) begin
      if ((irq & IRQ_BUS_ERROR) == 0)
        fail($sformatf("frame at entry %0d: %0d error beats returned, BUS_ERROR not set",
                       pc, u_noc.error_beats - error_beats_cleared));
      write_ok(REG_IRQ_STATUS, IRQ_BUS_ERROR);
      error_beats_cleared = u_noc.error_beats;
      // each frame's error beats are of one kind, so every kind is checked alone
      u_noc.error_kind = (u_noc.error_kind + 1) % 3;
    end
    else if ((irq & IRQ_BUS_ERROR) != 0) begin
      fail($sformatf("frame at entry %0d: BUS_ERROR set with no error beat", pc));
    end
    if ((irq & IRQ_GROUP_OVERFLOW) != 0)
      group_overflow_seen = 1;

    // performance counters, bounded by what the bench saw
    read_ok(REG_FRAME_STATS, stats);
    read_ok(REG_PERF_CYCLES, value);
    read_ok(REG_PERF_SLOTS, slots);
    check_chain_open(pc);
    if (frames_done < timed_cycles.size() && frames_done < timed_slots.size()
        && (value != timed_cycles[frames_done] || slots != timed_slots[frames_done]))
      fail($sformatf("frame at entry %0d: PERF_CYCLES %0d and PERF_SLOTS %0d, expected %0d and %0d", pc, value, slots,
                     timed_cycles[frames_done], timed_slots[frames_done]));
    if (64'(value) > frame_end - frame_start)
      fail($sformatf("frame at entry %0d: PERF_CYCLES %0d, but the frame took %0d cycles", pc, value,
                     frame_end - frame_start));
    if (stats[31:24] != 0 && (value == 0 || slots == 0))
      fail($sformatf("frame at entry %0d: %0d bands, PERF_CYCLES %0d, PERF_SLOTS %0d", pc, stats[31:24], value, slots));
    if (longint'(slots) > lanes * windows * longint'(value))
      fail($sformatf("frame at entry %0d: PERF_SLOTS %0d exceeds %0d evaluators for %0d cycles", pc, slots,
                     lanes * windows, value));
    perf_cycles += 64'(value);
    perf_slots += 64'(slots);
    held_stats = stats;
    held_cycles = value;
    held_slots = slots;
    if (test_name == "workload" && value != 0)
      $display("frame at entry %0d: PERF_CYCLES %0d, PERF_SLOTS %0d, slot use %0d%%", pc, value, slots,
               (100 * longint'(slots)) / (lanes * windows * value));

    if (test_name == "basic" && frames_done == 0)
      interrupt_test();
  endtask

  task automatic interrupt_test();
    logic [31:0] enable;
    activity = "interrupt test";
    read_ok(REG_IRQ_ENABLE, enable);
    write_ok(REG_IRQ_ENABLE, 32'h0);
    ctl_cycles(2);
    ctl_sample_point();
    if (ctl_irq !== 1'b0)
      fail("ctl_irq is 1 with every interrupt disabled");
    write_ok(REG_IRQ_ENABLE, IRQ_FRAME_DONE);
    ctl_cycles(2);
    ctl_sample_point();
    if (ctl_irq !== 1'b1)
      fail("ctl_irq is 0 with FRAME_DONE set and enabled");
    write_ok(REG_IRQ_STATUS, IRQ_FRAME_DONE);
    ctl_cycles(2);
    ctl_sample_point();
    if (ctl_irq !== 1'b0)
      fail("ctl_irq stayed 1 after FRAME_DONE was cleared");
    read_expect(REG_IRQ_STATUS, IRQ_FRAME_DONE, 32'h0);
    write_ok(REG_IRQ_ENABLE, enable);
  endtask

  // TIMED FRAMES
  // With a fixed NoC latency and sinks that are always ready, the design
  // takes the same cycles from any start, so PERF_CYCLES and PERF_SLOTS of
  // each frame are checked exactly against the figures given for the run
  // (+perf_cycles=A:B +perf_slots=C:D). The figures are the design's own.
  // They catch a change in when things happen that leaves every record as
  // it was, and must be renewed when the timing changes on purpose.
  longint unsigned timed_cycles[$];
  longint unsigned timed_slots[$];

  function automatic void parse_figures(input string text, ref longint unsigned figures[$]);
    longint unsigned figure;
    bit digits;
    figure = 0;
    digits = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i < text.len() && text[i] >= "0" && text[i] <= "9") begin
        figure = 10 * figure + longint'(text[i] - "0");
        digits = 1;
      end
      else if (i == text.len() || text[i] == ":") begin
        if (!digits)
          fail($sformatf("figure list '%s' has an empty entry", text));
        figures.push_back(figure);
        figure = 0;
        digits = 0;
      end
      else begin
        fail($sformatf("figure list '%s' has a character other than a digit or a colon", text));
        break;
      end
    end
  endfunction

  // Short core resets land while the lanes evaluate, each after a different
  // number of NoC bursts. A reset of one core cycle is the shortest that the
  // specification makes complete, and it leaves half-done work that must be
  // cleared. They all hit the first frame, which starts from the same state
  // after every core reset, so the frame is simply repeated.
  localparam int CORE_PULSES = 40;
  int unsigned pulses_done = 0;
  bit [31:0] pulse_random = 32'h5851_F42D;

  task automatic core_reset_pulse();
    int unsigned accepted;
    int unsigned bursts;
    int unsigned length;
    int unsigned waited;

    activity = "short core reset";
    bursts = 8 + random_below(pulse_random, 400);
    length = pulses_done % 4 == 3 ? 2 + random_below(pulse_random, 2) : 1;
    accepted = u_noc.accepted;
    waited = 0;
    while (u_noc.accepted < accepted + bursts && waited < 50000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 50000)
      fail("short core reset: the frame made too few NoC requests");
    $display("core reset of %0d cycles at cycle %0d, after %0d bursts", length, cycle, u_noc.accepted - accepted);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    core_cycles(length);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    clear_held_results();
    drop_box_records();
    wait_status(STATUS_CORE_RESET, 32'h0, "the core to leave a short reset");
    drop_box_records();
    write_ok(REG_IRQ_STATUS, 32'h1F);
    pulses_done++;
  endtask

  // The core reset meets an address waiting for noc_arready and bursts
  // still owed data. The rerun starts inside the reset, so that its first
  // cascade commit has to wait for the core.
  task automatic core_reset_in_traffic();
    int unsigned accepted;
    int unsigned waited;

    activity = "setting up the core reset";
    accepted = u_noc.accepted;
    waited = 0;
    while (u_noc.accepted < accepted + 2 && waited < 50000) begin
      @(posedge clk);
      waited++;
    end
    u_noc.hold_ar = 1;
    waited = 0;
    while (!(noc_arvalid === 1'b1 && u_noc.outstanding >= 1) && waited < 50000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 50000)
      fail("core reset: no read address waiting with a burst outstanding");
    u_noc.hold_r = 1;
    core_cycles(3);

    activity = "core reset";
    $display("core reset at cycle %0d with %0d bursts outstanding and an address waiting", cycle, u_noc.outstanding);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    clear_held_results();
    drop_box_records();
    read_expect(REG_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET);

    accepted = u_noc.accepted;
    u_noc.hold_ar = 0;
    waited = 0;
    while (u_noc.accepted == accepted && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (u_noc.accepted == accepted)
      fail("core reset: the waiting read address was not taken");
    u_noc.hold_r = 0;

    write_ok(REG_DOORBELL, 32'h1);
    check_ignored_doorbell = 1;
    write_ok(REG_IRQ_STATUS, 32'h1F);
    wait_core_before_reads = 1;
    fork
      core_reset_release();
    join_none
  endtask

  task automatic core_reset_release();
    int unsigned blocked;
    blocked = 0;
    while (blocked < 20 && !runner_waiting_core) begin
      @(posedge clk_ctl_o);
      blocked = write_in_commit ? blocked + 1 : 0;
    end
    do
      ctl_drive_point();
    while (read_busy);
    rst_n = 1'b1;
    $display("core reset released at cycle %0d, %0d cascade commits waiting", cycle, commits_in_core_reset);
    fork
      begin
        @(posedge clk);
        if (noc_rvalid !== 1'b1)
          fail("core reset: no read beat offered in the first cycle after the reset");
      end
    join_none
    begin
      logic [31:0] value;
      logic [1:0] response;
      ctl_read(REG_STATUS, value, response, 1);
      if (response !== OKAY)
        fail("core reset: STATUS read in the first cycle after the reset failed");
    end
    if (commits_in_core_reset == 0)
      fail("core reset: no cascade commit was made during the reset");
  endtask

  task automatic control_reset_in_word(input int unsigned pc);
    logic [31:0] value;
    logic [1:0] response;
    activity = "control reset inside a cascade word";
    $display("control reset after the second data write of cascade word %0d", data1_writes - 1);
    ctl_cycles(2);
    control_reset_pulse(6);
    ctl_read(REG_CTRL, value, response, 1);
    if (response !== OKAY || value !== 32'h0)
      fail($sformatf("control reset: CTRL reads %08h with response %0d, expected 0 and OKAY", value, response));
    replay_writes(pc);
  endtask

  // The control reset clears every register except the level table, which
  // must still hold the last values that the script wrote.
  task automatic check_control_cleared(input int unsigned pc);
    logic [11:0] address;
    logic [31:0] expected;
    bit written;
    for (int i = 0; i < SETTINGS; i++)
      read_expect(SETTING_ADDRESS[i], 32'hFFFF_FFFF, 32'h0);
    read_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0);
    read_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0);
    read_expect(REG_KF_P_VEL, 32'hFFFF_FFFF, 32'h0);
    read_expect(REG_CSC_ADDR, 32'hFFFF_FFFF, 32'h0);
    for (int k = 0; k < 3; k++) begin
      address = REG_LVL_BASE + 12'(4 * k);
      written = 0;
      for (int unsigned i = 0; i < pc; i++)
        if (script[i][127:124] == OP_WRITE && script[i][123:112] == address) begin
          expected = script[i][31:0];
          written = 1;
        end
      if (!written)
        fail($sformatf("control reset: the script never writes 0x%03h", address));
      else
        read_expect(address, k == 1 ? 32'h0FFF_0FFF : 32'hFFFF_FFF0, expected);
    end
  endtask

  task automatic control_reset_in_frame(input int unsigned pc);
    int unsigned accepted;
    int unsigned waited;
    logic [31:0] value;
    logic [1:0] response;

    activity = "control reset inside a frame";
    accepted = u_noc.accepted;
    waited = 0;
    while (u_noc.accepted == accepted && waited < 50000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 50000)
      fail("control reset: the frame made no NoC request");
    $display("control reset inside the frame at script entry %0d, cycle %0d", pc, cycle);
    end_record_cycle = 0;
    control_reset_pulse(8);
    ctl_read(REG_STATUS, value, response, 1);
    if (response !== OKAY || (value & STATUS_BUSY) == 0)
      fail($sformatf("control reset: STATUS reads %08h with response %0d, expected BUSY", value, response));
    if (end_record_cycle != 0)
      fail("control reset: the frame ended during the reset, so the case is too short for this test");
    check_control_cleared(pc);
    if (end_record_cycle != 0)
      fail("control reset: the frame ended before the replayed commits, so their wait cannot be checked");
    commit_answer_cycle = 0;
    replay_writes(pc - 1);
    if (commit_answer_cycle == 0)
      fail("control reset: the replayed writes hold no cascade commit");
    else if (end_record_cycle == 0 || commit_answer_cycle < end_record_cycle)
      fail($sformatf("control reset: a cascade commit was answered at cycle %0d, before the end record moved",
                     commit_answer_cycle));
  endtask

  task automatic system_reset_in_traffic();
    int unsigned waited;
    activity = "setting up the system reset";
    waited = 0;
    while (u_noc.outstanding < 2 && waited < 50000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 50000)
      fail("system reset: fewer than two bursts outstanding");
    activity = "system reset";

    // The reset is asserted while clk_ctl_o is low. It acts at the third
    // edge with both pins at 0, which holds the divider, so clk_ctl_o must
    // be low from that edge until the release. The outputs show the cleared
    // registers one edge later.
    do begin
      @(posedge clk);
      #(period_ns / 4.0);
    end while (clk_ctl_o !== 1'b0);
    $display("system reset at cycle %0d with %0d bursts outstanding", cycle, u_noc.outstanding);
    rst_n = 1'b0;
    rst_ctl_n = 1'b0;
    clear_held_results();
    for (int i = 0; i < 20; i++) begin
      @(posedge clk);
      if (i >= 3 && (noc_arvalid !== 1'b0 || box_valid !== 1'b0))
        fail("system reset: NoC request or box record during the reset");
      @(negedge clk);
      if (i >= 2 && clk_ctl_o !== 1'b0)
        fail($sformatf("system reset: clk_ctl_o is 1 after edge %0d of the reset", i + 1));
    end
    drop_box_records();
    power_up(16);
    read_expect_immediate(REG_ID);
    write_ok(REG_IRQ_STATUS, 32'h1F);
  endtask

  task automatic read_expect_immediate(input logic [11:0] address);
    logic [31:0] value;
    logic [1:0] response;
    ctl_read(address, value, response, 1);
    if (response !== OKAY)
      fail($sformatf("read of 0x%03h in the first cycle after reset: response %0d", address, response));
    if (address == REG_ID && value[31:4] !== 28'h4644_541)
      fail($sformatf("ID reads %08h", value));
  endtask

  task automatic box_hold_in_frame();
    int unsigned waited;
    activity = "holding box_ready low";
    box_hold = 1;
    waited = 0;
    while (box_valid !== 1'b1 && waited < 200000) begin
      @(posedge clk);
      waited++;
    end
    core_cycles(2000);
    read_expect(REG_STATUS, STATUS_BUSY, STATUS_BUSY);
    read_expect(REG_IRQ_STATUS, IRQ_FRAME_DONE, 32'h0);
    core_cycles(2000);
    if (box_queue.size() != 0)
      fail("a box record moved while box_ready was 0");
    $display("box_ready held at 0 until cycle %0d with the records waiting", cycle);
    box_hold = 0;
  endtask

  // REGISTER PROBES
  task automatic probe_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] pattern);
    logic [31:0] saved;
    read_ok(address, saved);
    write_ok(address, pattern);
    read_expect(address, mask, pattern);
    write_ok(address, ~pattern);
    read_expect(address, mask, ~pattern);
    write_ok(address, saved);
  endtask

  task automatic register_probes();
    logic [31:0] value;
    logic [1:0] response_write;
    logic [1:0] response_read;
    logic [31:0] value_read;

    activity = "register probes";
    probe_register(REG_CTRL, 32'h3, 32'h1);
    probe_register(REG_IRQ_ENABLE, 32'h1F, 32'h15);
    probe_register(REG_PYRAMID, 32'h1F, 32'h0A);
    probe_register(REG_RASTER_QUOTA, 32'hFFFF_FFFF, 32'h5A5A_A5A5);
    probe_register(REG_TRACK_CFG, 32'h00FF_0FFF, 32'h00A5_05A5);
    probe_register(REG_KF_Q_POS, 32'hFFFF_FFFF, 32'h3C3C_C3C3);
    probe_register(REG_KF_P_VEL, 32'hFFFF_FFFF, 32'h6996_9669);
    probe_register(REG_NORM_FLOOR, 32'h1_FFFF, 32'h0_A5A5);
    probe_register(REG_CSC_ADDR, 32'h1FF, 32'h0A5);
    probe_register(REG_LVL_BASE + 16 * 23, 32'hFFFF_FFF0, 32'hA5A5_5A50);
    probe_register(REG_LVL_BASE + 16 * 23 + 4, 32'h0FFF_0FFF, 32'h0A5A_05A5);
    probe_register(REG_LVL_BASE + 16 * 23 + 8, 32'h0000_FFF0, 32'h0000_5A50);

    // low address bits that read as 0
    read_ok(REG_LVL_BASE + 16 * 23, value);
    write_ok(REG_LVL_BASE + 16 * 23, 32'hFFFF_FFFF);
    read_expect(REG_LVL_BASE + 16 * 23, 32'hF, 32'h0);
    write_ok(REG_LVL_BASE + 16 * 23, value);
    read_ok(REG_LVL_BASE + 16 * 23 + 8, value);
    write_ok(REG_LVL_BASE + 16 * 23 + 8, 32'h0000_FFFF);
    read_expect(REG_LVL_BASE + 16 * 23 + 8, 32'hF, 32'h0);
    write_ok(REG_LVL_BASE + 16 * 23 + 8, value);

    read_expect(REG_DOORBELL, 32'hFFFF_FFFF, 32'h0);

    // a doorbell while ENABLE is 0 is ignored
    read_ok(REG_CTRL, value);
    write_ok(REG_CTRL, 32'h0);
    write_ok(REG_DOORBELL, 32'h1);
    core_cycles(50);
    read_expect(REG_STATUS, STATUS_BUSY | STATUS_PENDING, 32'h0);
    if (noc_arvalid !== 1'b0 || box_queue.size() != 0)
      fail("a doorbell while ENABLE is 0 started a frame");
    write_ok(REG_CTRL, value);

    // unlisted addresses, read-only registers and partial strobes
    read_error(12'h054);
    read_error(12'h060);
    read_error(12'h10C);
    read_error(12'h280);
    read_error(12'hFFC);
    write_error(12'h054, 32'hFFFF_FFFF, 4'hF);
    write_error(12'h280, 32'hFFFF_FFFF, 4'hF);
    write_error(REG_ID, 32'h0, 4'hF);
    write_error(REG_STATUS, 32'hFFFF_FFFF, 4'hF);
    write_error(REG_FRAME_STATS, 32'hFFFF_FFFF, 4'hF);
    write_error(REG_PERF_CYCLES, 32'hFFFF_FFFF, 4'hF);
    read_expect(REG_ID, 32'hFFFF_FFF0, 32'h4644_5410);
    read_ok(REG_KF_Q_POS, value);
    write_error(REG_KF_Q_POS, ~value, 4'h3);
    write_error(REG_KF_Q_POS, ~value, 4'h0);
    read_expect(REG_KF_Q_POS, 32'hFFFF_FFFF, value);

    // a read and a write of one register at once: either value is right
    fork
      ctl_write(REG_KF_Q_POS, ~value, 4'hF, response_write);
      ctl_read(REG_KF_Q_POS, value_read, response_read);
    join
    if (response_write !== OKAY || response_read !== OKAY)
      fail("simultaneous read and write of KF_Q_POS did not both get OKAY");
    if (value_read !== value && value_read !== ~value)
      fail($sformatf("simultaneous read of KF_Q_POS returned %08h, neither %08h nor %08h", value_read, value, ~value));
    write_ok(REG_KF_Q_POS, value);
  endtask

  // Three doorbells on a frame that cannot end: the second pends and the
  // third overruns. Both frames run after the script, so nothing shifts.
  task automatic doorbell_tests();
    logic [7:0] tag;
    activity = "doorbell tests";
    tag = last_tag;
    box_hold = 1;
    write_ok(REG_DOORBELL, 32'h1);
    read_expect(REG_STATUS, STATUS_BUSY | STATUS_PENDING, STATUS_BUSY);
    write_ok(REG_DOORBELL, 32'h1);
    read_expect(REG_STATUS, STATUS_BUSY | STATUS_PENDING, STATUS_BUSY | STATUS_PENDING);
    read_expect(REG_IRQ_STATUS, IRQ_DOORBELL_OVERRUN, 32'h0);
    write_ok(REG_DOORBELL, 32'h1);
    read_expect(REG_IRQ_STATUS, IRQ_DOORBELL_OVERRUN, IRQ_DOORBELL_OVERRUN);
    write_ok(REG_IRQ_STATUS, IRQ_DOORBELL_OVERRUN);
    read_expect(REG_IRQ_STATUS, IRQ_DOORBELL_OVERRUN, 32'h0);
    $display("doorbell while busy pended and a third one overran");
    box_hold = 0;
    wait_extra_frame(tag + 1);
    wait_extra_frame(tag + 2);
    read_expect(REG_STATUS, STATUS_BUSY | STATUS_PENDING, 32'h0);
  endtask

  // A frame held by box_ready with a second doorbell pending behind it.
  task automatic pending_behind_held_frame();
    logic [7:0] tag;
    activity = "doorbell behind a held frame";
    tag = last_tag;
    box_hold = 1;
    write_ok(REG_DOORBELL, 32'h1);
    core_cycles(3000);
    read_expect(REG_STATUS, STATUS_BUSY, STATUS_BUSY);
    write_ok(REG_DOORBELL, 32'h1);
    read_expect(REG_STATUS, STATUS_BUSY | STATUS_PENDING, STATUS_BUSY | STATUS_PENDING);
    core_cycles(2000);
    read_expect(REG_IRQ_STATUS, IRQ_FRAME_DONE, 32'h0);
    $display("doorbell pending behind a frame held by box_ready until cycle %0d", cycle);
    box_hold = 0;
    wait_extra_frame(tag + 1);
    wait_extra_frame(tag + 2);
  endtask

  // TEST-MODE WINDOW
  // test_mode rises while a frame fetches, with scan_en held at 0, so that
  // the memories are asked for while they must stay disabled. The design's own
  // assertions are off in the window, because the memories' read data is
  // stale there. A system reset then brings the design back to the
  // functional mode.
  task automatic test_mode_window();
    int unsigned accepted;
    int unsigned waited;
    activity = "test-mode window";
    write_ok(REG_DOORBELL, 32'h1);
    accepted = u_noc.accepted;
    waited = 0;
    while (u_noc.accepted < accepted + 8 && waited < 50000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 50000)
      fail("test-mode window: the frame made too few NoC requests");

    @(posedge clk);
    #(period_ns / 4.0);
    $assertoff;
    test_window = 1;
    test_mode = 1'b1;
    $display("test-mode window: test_mode 1, scan_en 0 from cycle %0d, %0d bursts into the frame",
             cycle, u_noc.accepted - accepted);
    core_cycles(400);
    #(period_ns / 4.0);
    test_mode = 1'b0;
    $display("test-mode window: test_mode 0 at cycle %0d, system reset follows", cycle);
    core_cycles(4);

    do begin
      @(posedge clk);
      #(period_ns / 4.0);
    end while (clk_ctl_o !== 1'b0);
    rst_n = 1'b0;
    rst_ctl_n = 1'b0;
    clear_held_results();
    core_cycles(20);
    drop_box_records();
    power_up(16);
    test_window = 0;

    activity = "checks after the test-mode window";
    read_expect_immediate(REG_ID);
    check_divided_clock();
    read_expect(REG_STATUS, STATUS_BUSY | STATUS_PENDING | STATUS_CORE_RESET, 32'h0);
    read_expect(REG_IRQ_STATUS, 32'h1F, 32'h0);
    core_cycles(200);
    if (box_queue.size() != 0)
      fail($sformatf("%0d box records arrived after the test-mode window", box_queue.size()));
    if (u_noc.outstanding != 0)
      fail($sformatf("%0d NoC bursts outstanding after the test-mode window", u_noc.outstanding));
  endtask

  // RESETS AT CLOCK EDGES
  // A reset pin acts two clk edges after it changes, so each case below
  // places a pin change an eighth of a period before a chosen edge and
  // checks what the interface note gives for that edge. The pulse tasks
  // start just after a clk edge.
  localparam logic [11:0] REG_CSC_DATA0 = 12'h044;
  localparam int EDGE_CASE_CYCLES = 50000;

  task automatic core_pulse_before_edge(input int unsigned edges);
    #(period_ns * 7.0 / 8.0);
    rst_n = 1'b0;
    clear_held_results();
    repeat (edges)
      @(posedge clk);
    #(period_ns * 7.0 / 8.0);
    rst_n = 1'b1;
  endtask

  task automatic control_pulse_before_edge(input int unsigned edges);
    #(period_ns * 7.0 / 8.0);
    rst_ctl_n = 1'b0;
    repeat (edges)
      @(posedge clk_ctl_o);
    #(period_ns * 7.0 / 8.0);
    rst_ctl_n = 1'b1;
  endtask

  function automatic string clock_phase(input int phase, input string edge_name);
    string text;
    if (phase == 0)
      text = {"clk_ctl rising at ", edge_name};
    else
      text = {"clk_ctl not rising at ", edge_name};
    return text;
  endfunction

  function automatic string choose(input bit condition, input string yes, input string no);
    return condition ? yes : no;
  endfunction

  function automatic string edge_offset(input int offset);
    if (offset == 0)
      return "";
    return offset > 0 ? $sformatf(" + %0d", offset) : $sformatf(" - %0d", -offset);
  endfunction

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                 input string what);
    logic [31:0] value;
    read_ok(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%03h reads %08h under mask %08h, expected %08h", what, address, value, mask,
                     expected & mask));
  endtask

  // IRQ_STATUS, and ctl_irq with every interrupt enabled
  task automatic expect_interrupts(input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_ok(REG_IRQ_STATUS, value);
    if ((value & 32'h1F) !== expected)
      fail($sformatf("%s: IRQ_STATUS reads %02h, expected %02h", what, value & 32'h1F, expected));
    ctl_sample_point();
    if (ctl_irq !== (expected != 0))
      fail($sformatf("%s: ctl_irq is %b with IRQ_STATUS %02h and every interrupt enabled", what, ctl_irq, expected));
  endtask

  task automatic wait_frame_done(input string what);
    logic [31:0] irq;
    irq = '0;
    for (int unsigned tries = 0; (irq & IRQ_FRAME_DONE) == 0; tries++) begin
      read_ok(REG_IRQ_STATUS, irq);
      if (tries > 1000) begin
        fail($sformatf("%s: FRAME_DONE not set after the end record", what));
        break;
      end
    end
  endtask

  task automatic wait_bursts_drained(input string what);
    int unsigned waited;
    waited = 0;
    while ((u_noc.outstanding != 0 || u_checks.outstanding != 0) && waited < EDGE_CASE_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= EDGE_CASE_CYCLES)
      fail($sformatf("%s: %0d bursts never answered", what, u_noc.outstanding));
  endtask

  // Lets the records before a frame's end record through one at a time and
  // leaves the end record waiting at the port. box_hold must be set.
  task automatic hold_end_record(input string what);
    int unsigned waited;
    waited = 0;
    forever begin
      @(negedge clk);
      if (box_valid === 1'b1 && box_data[63:62] == BOX_KIND_END)
        break;
      if (box_valid === 1'b1) begin
        box_release = 1;
        @(posedge clk);
        #(period_ns / 4.0);
        box_release = 0;
        @(posedge clk);
      end
      waited++;
      if (waited > EDGE_CASE_CYCLES) begin
        fail($sformatf("%s: no end record", what));
        break;
      end
    end
  endtask

  task automatic collect_frame(input string what, output logic [7:0] tag);
    logic [63:0] record;
    int unsigned boxes;
    boxes = 0;
    forever begin
      next_box_record(record);
      if (record[63:62] == BOX_KIND_END)
        break;
      if (record[63:62] != BOX_KIND_BOX)
        fail($sformatf("%s: record %016h of unknown kind", what, record));
      boxes++;
    end
    tag = record[7:0];
    if (32'(record[14:8]) != boxes)
      fail($sformatf("%s: end record %016h counts %0d boxes, %0d were sent", what, record, record[14:8], boxes));
  endtask

  // One feature whose leaves are both 0 in a last stage of threshold 1, so
  // no window passes
  function automatic logic [127:0] rejecting_word();
    logic [127:0] word;
    word = '0;
    word[21:0] = 22'h10_8400;       // x 0, y 0, w 1, h 1, weight +1
    word[43:22] = 22'h00_8400;      // the same, weight -1
    word[67] = 1'b1;                // stage_end
    word[68] = 1'b1;                // last
    word[127:112] = 16'd1;
    return word;
  endfunction

  // The same feature in a last stage of threshold -32768, so every window
  // passes
  function automatic logic [127:0] accepting_word();
    logic [127:0] word;
    word = rejecting_word();
    word[127:112] = 16'h8000;
    return word;
  endfunction

  task automatic write_word_but_commit(input logic [127:0] word);
    write_ok(REG_CSC_ADDR, 32'h0);
    write_ok(REG_CSC_DATA0, word[31:0]);
    write_ok(REG_CSC_DATA1, word[63:32]);
    write_ok(REG_CSC_DATA2, word[95:64]);
  endtask

  task automatic write_word(input logic [127:0] word);
    write_word_but_commit(word);
    write_ok(REG_CSC_DATA3, word[127:96]);
  endtask

  // WORD CHECK FRAME
  // A raster of four bands over a level 0 cut to 31 x 24 pixels gives every
  // lane one band of two windows in one window row. Word 0 alone then
  // decides each window, so the frame counts 8 hits with the accepting word
  // in every lane and none with the rejecting one. MIN_GROUP_HITS at 15
  // keeps the hits from opening a track. Level 0's size must be written
  // back afterwards.
  localparam logic [11:0] REG_LVL_SIZE = 12'h104;

  task automatic word_check_frame(input string what, input logic [7:0] tag, output int unsigned hits);
    logic [31:0] stats;
    logic [7:0] ended_tag;

    write_ok(REG_CTRL, 32'h3);
    write_ok(REG_PYRAMID, 32'h1);
    write_ok(REG_RASTER_QUOTA, 32'h0004_0004);
    write_ok(REG_TRACK_CFG, 32'h0000_0F00);
    write_ok(REG_LVL_SIZE, 32'h0018_001F);
    write_ok(REG_IRQ_STATUS, 32'h1F);
    write_ok(REG_DOORBELL, 32'h1);
    collect_frame(what, ended_tag);
    if (ended_tag !== tag)
      fail($sformatf("%s: the word check frame has tag %0d, expected %0d", what, ended_tag, tag));
    wait_frame_done(what);
    read_ok(REG_FRAME_STATS, stats);
    write_ok(REG_IRQ_STATUS, 32'h1F);
    hits = 32'(stats[15:0]);
    if (stats[31:24] != 8'd4 || stats[22:16] != 0 || (hits != 0 && hits != 8))
      fail($sformatf("%s: the word check frame reads FRAME_STATS %08h, expected 4 bands and 0 or 8 hits", what, stats));
  endtask

  // The settings and level table of the script's first frame, without the
  // cascade, which the lanes keep
  task automatic replay_settings();
    logic [11:0] address;
    for (int unsigned i = 0; i < first_frame_pc; i++) begin
      address = script[i][123:112];
      if (script[i][127:124] == OP_WRITE
          && !(address inside {REG_CSC_ADDR, REG_CSC_DATA0, REG_CSC_DATA1, REG_CSC_DATA2, REG_CSC_DATA3}))
        write_ok(address, script[i][31:0]);
    end
  endtask

  // The script's writes up to its first commit, which load cascade word 0
  task automatic replay_first_word();
    for (int unsigned i = 0; i < first_frame_pc; i++)
      if (script[i][127:124] == OP_WRITE) begin
        write_ok(script[i][123:112], script[i][31:0]);
        if (script[i][123:112] == REG_CSC_DATA3)
          break;
      end
  endtask

  // The script's first frame run again after a core reset starts from the
  // same tracks, tag and raster cursor, so it must give the script's
  // records and results. The caller rings the doorbell.
  task automatic check_first_frame(input string what);
    logic [63:0] record;
    int unsigned pc;
    bit ended;

    activity = $sformatf("waiting for the records of the first frame %s", what);
    pc = first_frame_pc + 1;
    ended = 0;
    while (!ended) begin
      next_box_record(record);
      ended = record[63:62] == BOX_KIND_END;
      if (script[pc][127:124] != OP_BOX) begin
        fail($sformatf("first frame %s: extra record %016h", what, record));
      end
      else begin
        if (record !== script[pc][63:0])
          fail($sformatf("first frame %s: record %0d is %016h, expected %016h", what, pc - first_frame_pc - 1, record,
                         script[pc][63:0]));
        pc++;
      end
    end
    if (script[pc][127:124] == OP_BOX)
      fail($sformatf("first frame %s: end record before all the expected records", what));
    while (script[pc][127:124] == OP_BOX)
      pc++;
    wait_frame_done($sformatf("first frame %s", what));
    for (; script[pc][127:124] inside {OP_STATS, OP_READ}; pc++)
      expect_register(script[pc][123:112], script[pc][95:64], script[pc][31:0], $sformatf("first frame %s", what));
    write_ok(REG_IRQ_STATUS, IRQ_FRAME_DONE);
    $display("first frame %s: records and results as in the script", what);
  endtask

  // Holds noc_arready at 0 until an address waits, and opens it for edge h,
  // where the master takes the handshake and may issue its next burst. The
  // reset pin falls an eighth of a period before h. Returns just after h.
  task automatic reset_at_burst(input bit control, output bit issued);
    int unsigned accepted;
    int unsigned waited;
    int unsigned ready_pct;
    string pin;

    pin = "rst_n";
    if (control)
      pin = "rst_ctl_n";

    accepted = u_noc.accepted;
    waited = 0;
    while (u_noc.accepted < accepted + 4 && waited < EDGE_CASE_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    u_noc.hold_ar = 1;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!(noc_arvalid === 1'b1 && noc_arready === 1'b0) && waited < EDGE_CASE_CYCLES);
    if (waited >= EDGE_CASE_CYCLES)
      fail("no read address waits for noc_arready");

    @(posedge clk);
    #(period_ns / 4.0);
    ready_pct = u_noc.ar_ready_pct;
    u_noc.ar_ready_pct = 100;
    u_noc.hold_ar = 0;
    @(posedge clk);
    #(period_ns / 4.0);
    u_noc.ar_ready_pct = ready_pct;
    accepted = u_noc.accepted;
    #(period_ns * 5.0 / 8.0);
    if (control) begin
      rst_ctl_n = 1'b0;
    end
    else begin
      rst_n = 1'b0;
      clear_held_results();
    end
    @(posedge clk);
    @(negedge clk);
    if (u_noc.accepted != accepted + 1)
      fail("the waiting read address was not taken at the reset's first edge");
    issued = noc_arvalid === 1'b1;
    if (issued)
      $display("%s falls before cycle %0d as a read address is taken with %0d bursts outstanding, and the master issues the next burst at that edge",
               pin, cycle, u_noc.outstanding);
    else
      fail("the master issued no burst at the reset's first edge, so the case does not test one");
    #(period_ns / 4.0);
  endtask

  // CORE RESET AT CLOCK EDGES
  task automatic core_reset_edge_tests();
    commit_in_core_reset();
    committed_word_checked();
    replay_first_word();
    replay_settings();
    doorbell_in_core_reset();
    burst_in_core_reset();
    bus_error_tests();
    frame_done_tests();
    short_reset_tests();
    late_commit_tests();
  endtask

  // A commit that waits for a held frame when rst_n falls waits on through
  // the reset and is answered once the core is out of it. The word is then
  // in every lane, which the word check frame shows.
  task automatic commit_in_core_reset();
    logic [127:0] word;
    logic [1:0] response;
    realtime moved;
    string what;

    what = "core reset with a cascade commit waiting";
    activity = what;
    write_word(accepting_word());
    write_ok(REG_PYRAMID, 32'h0);
    write_ok(REG_IRQ_STATUS, 32'h1F);
    write_ok(REG_IRQ_ENABLE, 32'h1F);
    box_hold = 1;
    write_ok(REG_DOORBELL, 32'h1);
    hold_end_record(what);
    moved = end_move_time;
    word = rejecting_word();
    write_word_but_commit(word);
    fork
      ctl_write(REG_CSC_DATA3, word[127:96], 4'hF, response);
      begin
        while (!u_checks.commit_open)
          @(posedge clk_ctl_o);
        ctl_cycles(6);
        @(posedge clk);
        $display("%s: rst_n falls before cycle %0d", what, cycle + 1);
        core_pulse_before_edge(4);
      end
    join
    if (response !== OKAY)
      fail($sformatf("%s: response %0d, expected OKAY", what, response));
    if (end_move_time != moved)
      fail($sformatf("%s: the held end record moved", what));
    box_hold = 0;
    drop_box_records();
    wait_status(STATUS_CORE_RESET, 32'h0, "the core to leave reset");
    expect_register(REG_CSC_ADDR, 32'h1FF, 32'h1, what);
    expect_register(REG_STATUS, STATUS_BUSY | STATUS_PENDING | 32'hFF00, 32'h0, what);
    expect_interrupts(32'h0, what);
  endtask

  task automatic committed_word_checked();
    int unsigned hits;
    string what;

    what = "word check frame after a commit met a core reset";
    activity = what;
    word_check_frame(what, 8'd1, hits);
    if (hits != 0)
      fail($sformatf("%s: %0d hits, so a lane lacks the committed word", what, hits));
    $display("%s: no hit, against 8 with the word before the commit", what);
  endtask

  // The doorbell's register write and the core's first look at it fall on
  // consecutive edges, and rst_n falls just before the second. The core
  // takes the doorbell there and the reset then clears the frame, so no
  // frame runs and nothing stays pending.
  task automatic doorbell_in_core_reset();
    int unsigned accepted;
    realtime moved;
    string what;

    what = "core reset as a doorbell is taken";
    activity = what;
    write_ok(REG_IRQ_STATUS, 32'h1F);
    accepted = u_noc.accepted;
    moved = end_move_time;
    fork
      write_ok(REG_DOORBELL, 32'h1);
      begin
        @(posedge ctl_bvalid);
        $display("%s: rst_n falls before cycle %0d", what, cycle + 1);
        core_pulse_before_edge(4);
      end
    join
    wait_status(STATUS_CORE_RESET, 32'h0, "the core to leave reset");
    core_cycles(200);
    expect_register(REG_STATUS, STATUS_BUSY | STATUS_PENDING | 32'hFF00, 32'h0, what);
    expect_interrupts(32'h0, what);
    if (u_noc.accepted != accepted)
      fail($sformatf("%s: %0d read bursts after the reset", what, u_noc.accepted - accepted));
    if (end_move_time != moved || box_queue.size() != 0)
      fail($sformatf("%s: a box record after the reset", what));
  endtask

  // A burst issued at the reset's first edge is owed its beats like every
  // burst before it. They are drained and dropped, and the script's first
  // frame then runs as it did in the script.
  task automatic burst_in_core_reset();
    bit issued;
    string what;

    what = "core reset as a burst is issued";
    activity = what;
    write_ok(REG_IRQ_STATUS, 32'h1F);
    write_ok(REG_DOORBELL, 32'h1);
    reset_at_burst(0, issued);
    repeat (3)
      @(posedge clk);
    #(period_ns * 7.0 / 8.0);
    rst_n = 1'b1;
    drop_box_records();
    wait_status(STATUS_CORE_RESET, 32'h0, "the core to leave reset");
    wait_bursts_drained(what);
    core_cycles(50);
    expect_register(REG_STATUS, STATUS_BUSY | STATUS_PENDING | 32'hFF00, 32'h0, what);
    expect_interrupts(32'h0, what);
    if (box_queue.size() != 0)
      fail($sformatf("%s: a box record after the reset", what));
    write_ok(REG_DOORBELL, 32'h1);
    check_first_frame("after a core reset at a burst");
  endtask

  // BUS ERROR AROUND A CORE RESET
  // The slave answers with one SLVERR beat, taken at edge X and used at
  // X + 1, and rst_n is 0 at two edges from X + offset on. The beat counts
  // for an offset of 0 or more. X falls on a rising edge of clk_ctl in
  // phase 0 and between two in phase 1.
  task automatic bus_error_tests();
    write_ok(REG_IRQ_ENABLE, 32'h1F);
    for (int phase = 0; phase < 2; phase++)
      for (int offset = -1; offset <= 3; offset++)
        bus_error_case(offset, phase);
  endtask

  task automatic bus_error_case(input int offset, input int phase);
    int waited;
    int beat_edge;
    int last_edge;
    int unsigned valid_pct;
    realtime beat_time;
    string what;

    what = $sformatf("error beat taken at edge X, rst_n first 0 at X%s, reset acting at X%s, %s",
                     edge_offset(offset), edge_offset(offset + 2), clock_phase(phase, "X"));
    activity = what;
    write_ok(REG_IRQ_STATUS, 32'h1F);
    u_noc.hold_r = 1;
    write_ok(REG_DOORBELL, 32'h1);
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!(u_noc.beat_due && noc_rvalid === 1'b0) && waited < EDGE_CASE_CYCLES);
    if (waited >= EDGE_CASE_CYCLES)
      fail($sformatf("%s: no read burst to answer", what));

    @(posedge clk_ctl_o);
    beat_edge = 4 + phase;
    last_edge = beat_edge + offset + 1;
    valid_pct = u_noc.r_valid_pct;
    beat_time = 0.0;
    for (int k = 1; k <= last_edge; k++) begin
      @(posedge clk);
      if (k == beat_edge)
        beat_time = $realtime;
      #(period_ns / 4.0);
      if (k == beat_edge - 2) begin
        u_noc.r_valid_pct = 100;
        u_noc.error_next = 1;
        u_noc.hold_r = 0;
      end
      if (k == beat_edge - 1)
        u_noc.r_valid_pct = valid_pct;
      #(period_ns * 5.0 / 8.0);
      if (k == beat_edge + offset - 1) begin
        rst_n = 1'b0;
        clear_held_results();
      end
      if (k == last_edge)
        rst_n = 1'b1;
    end
    if (error_beat_time != beat_time)
      fail($sformatf("%s: the error beat was not taken at X", what));

    core_cycles(24);
    expect_interrupts(offset >= 0 ? IRQ_BUS_ERROR : 32'h0, what);
    $display("BUS_ERROR %0d: %s", offset >= 0, what);
    wait_bursts_drained(what);
    write_ok(REG_IRQ_STATUS, 32'h1F);
    error_beats_cleared = u_noc.error_beats;
    drop_box_records();
  endtask

  // FRAME_DONE AROUND A CORE RESET
  // A frame without a band sends only its end record, which the bench moves
  // at edge M. rst_n is 0 at the two edges M + delay + 1 and M + delay + 2,
  // so the reset acts from M + delay + 3. The record moves and FRAME_DONE
  // is set unless the reset acts before M. Every result register reads 0
  // after the reset. M falls on a rising edge of clk_ctl in phase 0.
  task automatic frame_done_tests();
    write_ok(REG_PYRAMID, 32'h0);
    write_ok(REG_IRQ_ENABLE, 32'h1F);
    for (int phase = 0; phase < 2; phase++)
      for (int delay = -4; delay <= 8; delay++)
        frame_done_case(delay, phase);
  endtask

  task automatic frame_done_case(input int delay, input int phase);
    int move_edge;
    int last_edge;
    bit moves;
    realtime move_time;
    realtime moved_before;
    string what;

    moves = delay >= -3;
    what = $sformatf("end record at edge M, rst_n first 0 at M%s, reset acting at M%s, %s",
                     edge_offset(delay + 1), edge_offset(delay + 3), clock_phase(phase, "M"));
    activity = what;
    write_ok(REG_IRQ_STATUS, 32'h1F);
    expect_register(REG_IRQ_STATUS, 32'h1F, 32'h0, what);
    box_hold = 1;
    write_ok(REG_DOORBELL, 32'h1);
    hold_end_record(what);
    moved_before = end_move_time;

    @(posedge clk_ctl_o);
    move_edge = 6 + phase;
    last_edge = delay + 2 > 0 ? move_edge + delay + 2 : move_edge;
    move_time = 0.0;
    for (int k = 1; k <= last_edge; k++) begin
      @(posedge clk);
      if (k == move_edge)
        move_time = $realtime;
      #(period_ns / 4.0);
      if (k == move_edge - 2)
        box_release = 1;
      if (k == move_edge - 1)
        box_release = 0;
      #(period_ns * 5.0 / 8.0);
      if (k == move_edge + delay) begin
        rst_n = 1'b0;
        clear_held_results();
      end
      if (k == move_edge + delay + 2)
        rst_n = 1'b1;
    end
    if (moves && end_move_time != move_time)
      fail($sformatf("%s: the end record did not move at M", what));
    if (!moves && end_move_time != moved_before)
      fail($sformatf("%s: the end record moved after the reset cleared box_valid", what));

    core_cycles(24);
    expect_interrupts(moves ? IRQ_FRAME_DONE : 32'h0, what);
    $display("FRAME_DONE %0d: %s", moves, what);
    expect_register(REG_FRAME_STATS, 32'hFFFF_FFFF, 32'h0, what);
    expect_register(REG_PERF_CYCLES, 32'hFFFF_FFFF, 32'h0, what);
    expect_register(REG_PERF_SLOTS, 32'hFFFF_FFFF, 32'h0, what);
    expect_register(REG_STATUS, STATUS_BUSY | STATUS_PENDING | STATUS_CORE_RESET | 32'hFF00, 32'h0, what);
    box_hold = 0;
    drop_box_records();
    write_ok(REG_IRQ_STATUS, 32'h1F);
  endtask

  // SHORT CORE RESETS
  // With word 0 passing every window, hits reach the top in every cycle of
  // a band. rst_n is then 0 at one, two or three edges, and the next frame,
  // which has no band, must count no hit and no detection even with
  // MIN_GROUP_HITS at 1.
  task automatic short_reset_tests();
    logic [31:0] stats;
    logic [7:0] tag;
    int unsigned accepted;
    string what;

    write_word(accepting_word());
    for (int edges = 1; edges <= 3; edges++)
      for (int trial = 0; trial < 4; trial++) begin
        what = $sformatf("core reset of %0d edges while hits arrive, trial %0d", edges, trial);
        activity = what;
        replay_settings();
        write_ok(REG_IRQ_STATUS, 32'h1F);
        write_ok(REG_DOORBELL, 32'h1);
        accepted = u_noc.accepted;
        while (u_noc.accepted < accepted + 150 + 37 * trial)
          @(posedge clk);
        @(posedge clk);
        core_pulse_before_edge(edges);
        wait_status(STATUS_CORE_RESET, 32'h0, "the core to leave reset");
        wait_bursts_drained(what);
        drop_box_records();
        write_ok(REG_PYRAMID, 32'h0);
        write_ok(REG_TRACK_CFG, 32'h0006_0112);
        write_ok(REG_IRQ_STATUS, 32'h1F);
        write_ok(REG_DOORBELL, 32'h1);
        collect_frame(what, tag);
        wait_frame_done(what);
        read_ok(REG_FRAME_STATS, stats);
        if (stats[22:0] != 0)
          fail($sformatf("%s: the next frame, without a band, counts %0d hits and %0d detections", what, stats[15:0],
                         stats[22:16]));
      end
    replay_first_word();
    replay_settings();
  endtask

  // COMMITS TAKEN AS A CORE RESET STARTS
  // A commit waits for a frame whose end record the bench moves at edge M,
  // and the core takes it when it goes idle a few edges later. rst_n falls
  // from M + 1 to M + 5, at both clk_ctl phases, so one case puts the take
  // at the edge before the reset acts. Every commit must be answered and
  // its word must then be in every lane, which the word check frame shows
  // by finding no hit where the accepting word stood.
  task automatic late_commit_tests();
    logic [127:0] word;
    logic [1:0] response;
    int unsigned hits;
    int move_edge;
    string what;

    for (int phase = 0; phase < 2; phase++)
      for (int first = 1; first <= 5; first++) begin
        what = $sformatf("commit waiting for a frame whose end record moves at M, rst_n first 0 at M + %0d, %s", first,
                         clock_phase(phase, "M"));
        activity = what;
        write_word(accepting_word());
        write_ok(REG_PYRAMID, 32'h0);
        write_ok(REG_IRQ_STATUS, 32'h1F);
        box_hold = 1;
        write_ok(REG_DOORBELL, 32'h1);
        hold_end_record(what);
        word = rejecting_word();
        write_word_but_commit(word);
        fork
          ctl_write(REG_CSC_DATA3, word[127:96], 4'hF, response);
          begin
            while (!u_checks.commit_open)
              @(posedge clk_ctl_o);
            ctl_cycles(4);
            @(posedge clk_ctl_o);
            move_edge = 6 + phase;
            for (int k = 1; k <= move_edge + first + 3; k++) begin
              @(posedge clk);
              #(period_ns / 4.0);
              if (k == move_edge - 2)
                box_release = 1;
              if (k == move_edge - 1)
                box_release = 0;
              #(period_ns * 5.0 / 8.0);
              if (k == move_edge + first - 1) begin
                rst_n = 1'b0;
                clear_held_results();
              end
              if (k == move_edge + first + 3)
                rst_n = 1'b1;
            end
          end
        join
        box_hold = 0;
        drop_box_records();
        wait_status(STATUS_CORE_RESET, 32'h0, "the core to leave reset");
        expect_register(REG_CSC_ADDR, 32'h1FF, 32'h1, what);
        if (response !== OKAY)
          fail($sformatf("%s: response %0d, expected OKAY", what, response));
        word_check_frame(what, 8'd1, hits);
        if (hits != 0)
          fail($sformatf("%s: the commit was answered, but the word check frame finds %0d hits, so a lane lacks the word",
                         what, hits));
      end
    replay_first_word();
    replay_settings();
  endtask

  // CONTROL RESET AT CLOCK EDGES
  // Every write is answered here without delay, so that no response still
  // waits for ctl_bready when a control reset clears it.
  task automatic control_reset_edge_tests();
    bit backpressure;
    backpressure = ctl_backpressure;
    ctl_backpressure = 0;
    doorbell_in_control_reset();
    commit_in_control_reset();
    burst_in_control_reset();
    for (int early = 0; early < 2; early++)
      for (int ahead = 0; ahead <= 2; ahead++)
        read_in_control_reset(ahead, early);
    end_of_frame_tests();
    ctl_backpressure = backpressure;
  endtask

  // The core takes the doorbell at the first edge with rst_ctl_n at 0 and
  // ignores the control registers only from the third, so the frame starts
  // and finishes with the settings that it copied.
  task automatic doorbell_in_control_reset();
    logic [31:0] status;
    logic [1:0] response;
    logic [7:0] tag;
    logic [7:0] ended_tag;
    string what;

    what = "control reset as a doorbell is taken";
    activity = what;
    write_ok(REG_PYRAMID, 32'h0);
    write_ok(REG_IRQ_STATUS, 32'h1F);
    read_ok(REG_STATUS, status);
    tag = status[15:8] + 8'd1;
    box_hold = 1;
    fork
      write_ok(REG_DOORBELL, 32'h1);
      begin
        @(posedge ctl_bvalid);
        $display("%s: rst_ctl_n falls before cycle %0d", what, cycle + 1);
        control_pulse_before_edge(8);
      end
    join
    ctl_read(REG_STATUS, status, response, 1);
    if (response !== OKAY || (status & (STATUS_BUSY | STATUS_PENDING)) !== STATUS_BUSY)
      fail($sformatf("%s: STATUS reads %08h with response %0d, expected BUSY without PENDING", what, status, response));
    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h0, what);
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, what);
    if ((status & STATUS_BUSY) != 0) begin
      box_hold = 0;
      collect_frame(what, ended_tag);
      if (ended_tag !== tag)
        fail($sformatf("%s: frame tag %0d, expected %0d", what, ended_tag, tag));
      wait_frame_done(what);
      expect_register(REG_STATUS, STATUS_BUSY | STATUS_PENDING | 32'hFF00, {16'h0, tag, 8'h0}, what);
    end
    box_hold = 0;
  endtask

  // A commit that waits for a held frame is cleared with the control
  // registers, and its write is never answered. The core must not write the
  // word afterwards, which the first frame below shows.
  task automatic commit_in_control_reset();
    logic [127:0] word;
    logic [1:0] response;
    logic [7:0] tag;
    string what;

    what = "control reset with a cascade commit waiting";
    activity = what;
    write_ok(REG_CTRL, 32'h1);
    write_ok(REG_PYRAMID, 32'h0);
    box_hold = 1;
    write_ok(REG_DOORBELL, 32'h1);
    hold_end_record(what);
    word = rejecting_word();
    write_word_but_commit(word);
    fork
      ctl_write(REG_CSC_DATA3, word[127:96], 4'hF, response);
      begin
        while (!u_checks.commit_open)
          @(posedge clk_ctl_o);
        ctl_cycles(6);
        @(posedge clk);
        $display("%s: rst_ctl_n falls before cycle %0d", what, cycle + 1);
        control_pulse_before_edge(8);
        write_abandon = 1;
        while (write_busy)
          @(posedge clk_ctl_o);
        write_abandon = 0;
      end
    join
    if (write_answered)
      fail($sformatf("%s: the cleared commit was answered", what));
    expect_register(REG_CSC_ADDR, 32'h1FF, 32'h0, what);
    box_hold = 0;
    collect_frame(what, tag);
    wait_frame_done(what);
    expect_register(REG_STATUS, STATUS_BUSY | STATUS_PENDING, 32'h0, what);
  endtask

  // A core reset first, so that the frame starts as the script's first
  // frame did. The control reset then falls as the master issues a burst,
  // and the frame must finish with the script's records and results, which
  // also shows that the cleared commit left cascade word 0 alone.
  task automatic burst_in_control_reset();
    bit issued;

    activity = "core reset before the first frame again";
    @(posedge clk);
    core_pulse_before_edge(4);
    drop_box_records();
    wait_status(STATUS_CORE_RESET, 32'h0, "the core to leave reset");
    replay_settings();
    write_ok(REG_IRQ_STATUS, 32'h1F);
    write_ok(REG_DOORBELL, 32'h1);
    activity = "control reset as a burst is issued";
    reset_at_burst(1, issued);
    repeat (8)
      @(posedge clk_ctl_o);
    #(period_ns * 7.0 / 8.0);
    rst_ctl_n = 1'b1;
    check_first_frame("with a control reset at a burst");
  endtask

  // CONTROL RESET WITH A READ OPEN
  // The read address is taken zero, one or two clk_ctl edges before the
  // edge at which the control reset acts, and rst_ctl_n is 0 at that
  // clk_ctl edge alone. Only the read taken two edges before gets its data,
  // at the edge where the reset acts. A read made in the first cycle after
  // the reset must then get its own value.
  int unsigned read_responses = 0;
  logic [31:0] read_response_data = '0;

  always @(negedge clk)
    if (clk_ctl_o === 1'b0 && ctl_rvalid === 1'b1 && ctl_rready === 1'b1) begin
      read_responses++;
      read_response_data = ctl_rdata;
    end

  task automatic read_in_control_reset(input int ahead, input int early);
    localparam int ADDRESS_EDGE = 4;
    int acting_edge;
    int low_edge;
    int unsigned responses;
    logic [31:0] value;
    logic [1:0] response;
    string what;

    what = $sformatf("ID read taken %0d clk_ctl edges before the control reset acts, rst_ctl_n falling just before a %sclk_ctl edge",
                     ahead, choose(early, "clk edge ahead of a ", ""));
    activity = what;
    while (read_busy)
      @(posedge clk_ctl_o);
    read_busy = 1;
    responses = read_responses;
    acting_edge = ADDRESS_EDGE + ahead;
    low_edge = acting_edge - 2;

    // clk edge 2n is clk_ctl edge n
    @(posedge clk_ctl_o);
    for (int k = 1; k <= 2 * (acting_edge + 1); k++) begin
      @(posedge clk);
      #(period_ns / 4.0);
      if (k == 2 * (ADDRESS_EDGE - 1)) begin
        ctl_araddr = REG_ID;
        ctl_arvalid = 1'b1;
        ctl_rready = 1'b1;
      end
      if (k == 2 * ADDRESS_EDGE)
        ctl_arvalid = 1'b0;
      #(period_ns * 5.0 / 8.0);
      if (k == 2 * ADDRESS_EDGE - 1 && ctl_arready !== 1'b1)
        fail($sformatf("%s: ctl_arready is 0 where the address should be taken", what));
      if (k == 2 * low_edge - early - 1)
        rst_ctl_n = 1'b0;
      if (k == 2 * low_edge)
        rst_ctl_n = 1'b1;
    end
    ctl_rready = 1'b0;
    read_busy = 0;
    if (ahead == 2 && read_responses != responses + 1)
      fail($sformatf("%s: %0d responses, expected the data at the edge where the reset acts", what,
                     read_responses - responses));
    else if (ahead == 2 && read_response_data[31:4] !== 28'h4644_541)
      fail($sformatf("%s: the read returned %08h, expected ID", what, read_response_data));
    else if (ahead < 2 && read_responses != responses)
      fail($sformatf("%s: the read was answered, but the reset should have lost its response", what));

    // the port in the first cycle after the reset
    responses = read_responses;
    ctl_read(REG_CTRL, value, response, 1);
    if (response !== OKAY || value !== 32'h0 || read_responses != responses + 1)
      fail($sformatf("%s: the next read of CTRL returned %08h with response %0d in %0d responses, expected 0 and OKAY once",
                     what, value, response, read_responses - responses));
    $display("%s: %s", what, choose(ahead == 2, "answered", "lost"));
  endtask

  // CONTROL RESET AT THE END OF A FRAME
  // Frame A holds its end record at the port, with a doorbell pending for
  // frame B and a commit of the rejecting word waiting behind it. The bench
  // moves the record at edge M, and the core takes the commit d edges later
  // and the doorbell at the edge after. A rst_ctl_n pulse spans one clk_ctl
  // edge and is first 0 at clk edge F. The core may take both up to F + 1
  // and ignores the control registers from F + 2 until their reset ends, so
  // with s = M + d - F:
  //
  //   s >= 2    nothing is taken: no frame B, no word and no response
  //   s = 1     the word is written whole and frame B is dropped
  //   s = 0     the word is written and frame B runs
  //   s <= -1   both, and the commit is answered before the reset
  //
  // Where the core takes the commit at F or F + 1 the response is free. In
  // a simulation without delays the commit is answered at the first clk_ctl
  // edge at or after the edge that takes it, so two cases without a reset,
  // with M at each clk_ctl phase, give d as the earlier of their answers.
  realtime bvalid_rise_time = -1.0;

  always @(posedge ctl_bvalid)
    bvalid_rise_time = $realtime;

  task automatic end_of_frame_tests();
    int answer[2];
    int take;

    activity = "core reset before the control resets at the end of a frame";
    @(posedge clk);
    core_pulse_before_edge(4);
    drop_box_records();
    wait_status(STATUS_CORE_RESET, 32'h0, "the core to leave reset");

    for (int phase = 0; phase < 2; phase++)
      end_of_frame_case(0, 0, 0, phase, 0, answer[phase]);
    if (answer[0] < 0 || answer[1] < 0 || answer[0] - answer[1] > 1 || answer[1] - answer[0] > 1
        || answer[0] == answer[1]) begin
      fail($sformatf("commits without a reset answered %0d and %0d edges after M, expected two edges in a row",
                     answer[0], answer[1]));
      take = 0;
    end
    else begin
      take = answer[0] < answer[1] ? answer[0] : answer[1];
      $display("commit behind a frame end at M is taken at M + %0d", take);
    end

    for (int wide = 0; wide < 2; wide++)
      for (int start = take - 6; start <= take + 1; start++)
        end_of_frame_case(1, wide, start, 0, take, answer[0]);
    replay_first_word();
    replay_settings();
  endtask

  task automatic end_of_frame_case(input bit pulse, input bit wide, input int start, input int phase, input int take,
                                   output int answer_edge);
    logic [127:0] word;
    logic [63:0] record;
    logic [7:0] tag;
    logic [1:0] response;
    realtime move_time;
    int move_edge;
    int low_edge;
    int last_edge;
    int ends;
    int unsigned hits;
    bit answered;
    bit frame_b;
    bit written;
    int slack;
    string what;

    if (pulse) begin
      slack = take - start;
      low_edge = 4 - wide;
      move_edge = low_edge - start;
      while (move_edge < 3) begin
        move_edge += 2;
        low_edge += 2;
      end
      what = $sformatf("control reset at the end of a frame, rst_ctl_n first 0 at M%s %s, s = %0d, %s",
                       edge_offset(start), choose(wide, "for two clk edges", "for one clk edge"), slack,
                       clock_phase(move_edge % 2, "M"));
    end
    else begin
      move_edge = 4 + phase;
      low_edge = 0;
      what = $sformatf("commit and doorbell behind a frame end at M without a reset, %s", clock_phase(phase, "M"));
    end
    activity = what;

    write_word(accepting_word());
    write_ok(REG_CTRL, 32'h1);
    write_ok(REG_PYRAMID, 32'h0);
    write_ok(REG_TRACK_CFG, 32'h0000_0F00);
    write_ok(REG_IRQ_STATUS, 32'h1F);
    box_hold = 1;
    write_ok(REG_DOORBELL, 32'h1);
    hold_end_record(what);
    tag = box_data[7:0];
    write_ok(REG_DOORBELL, 32'h1);
    expect_register(REG_STATUS, STATUS_BUSY | STATUS_PENDING, STATUS_BUSY | STATUS_PENDING, what);
    word = rejecting_word();
    write_word_but_commit(word);

    // clk edge 2n is clk_ctl edge n
    move_time = 0.0;
    last_edge = pulse ? low_edge + wide : move_edge;
    if (last_edge < move_edge)
      last_edge = move_edge;
    fork
      ctl_write(REG_CSC_DATA3, word[127:96], 4'hF, response);
      begin
        while (!u_checks.commit_open)
          @(posedge clk_ctl_o);
        ctl_cycles(4);
        @(posedge clk_ctl_o);
        for (int k = 1; k <= last_edge; k++) begin
          @(posedge clk);
          if (k == move_edge)
            move_time = $realtime;
          #(period_ns / 4.0);
          if (k == move_edge - 2)
            box_release = 1;
          if (k == move_edge - 1)
            box_release = 0;
          #(period_ns * 5.0 / 8.0);
          if (pulse && k == low_edge - 1)
            rst_ctl_n = 1'b0;
          if (pulse && k == low_edge + wide)
            rst_ctl_n = 1'b1;
        end
        if (pulse) begin
          ctl_cycles(6);
          write_abandon = 1;
        end
        while (write_busy)
          @(posedge clk_ctl_o);
        write_abandon = 0;
      end
    join
    answered = write_answered;
    if (end_move_time != move_time)
      fail($sformatf("%s: the end record did not move at M", what));
    answer_edge = -1;
    if (answered) begin
      if (response !== OKAY)
        fail($sformatf("%s: response %0d, expected OKAY", what, response));
      answer_edge = $rtoi((bvalid_rise_time - move_time) / period_ns + 0.5);
    end

    // frame B, whose end record follows A's
    box_hold = 0;
    core_cycles(400);
    expect_register(REG_STATUS, STATUS_BUSY | STATUS_PENDING, 32'h0, what);
    expect_register(REG_CSC_ADDR, 32'h1FF, pulse ? 32'h0 : 32'h1, what);
    ends = 0;
    while (box_queue.size() != 0) begin
      next_box_record(record);
      if (record[63:62] != BOX_KIND_END || record[7:0] !== tag + 8'(ends))
        fail($sformatf("%s: record %016h, expected the end record of frame %0d", what, record, tag + 8'(ends)));
      ends++;
    end
    if (ends < 1 || ends > 2)
      fail($sformatf("%s: %0d end records, expected frame A's and perhaps B's", what, ends));
    frame_b = ends == 2;
    word_check_frame(what, tag + 8'(ends), hits);
    written = hits == 0;

    if (!pulse && !(frame_b && written))
      fail($sformatf("%s: frame B %0d and word %0d, expected both", what, frame_b, written));
    if (pulse && (frame_b != (slack <= 0) || written != (slack <= 1)))
      fail($sformatf("%s: frame B %s and word %s, expected %s and %s", what, choose(frame_b, "ran", "dropped"),
                     choose(written, "written", "not written"), choose(slack <= 0, "ran", "dropped"),
                     choose(slack <= 1, "written", "not written")));
    if (pulse && slack <= -1 && !answered)
      fail($sformatf("%s: the commit, taken before rst_ctl_n fell, was not answered", what));
    if (pulse && slack >= 2 && answered)
      fail($sformatf("%s: the dropped commit was answered", what));
    $display("%s: frame B %s, word %s, %s", what, choose(frame_b, "ran", "dropped"),
             choose(written, "written", "not written"), choose(answered, "answered", "not answered"));
  endtask

  // RUN
  longint unsigned start_cycle;

  initial begin
    logic [31:0] id;
    logic [1:0] response;

    // The design's own assertions judge its state, which is arbitrary until
    // the power-up reset has reached every register, so they start off.
    $assertoff;
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name;
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    box_random ^= seed * 32'h0019_660D;
    pulse_random ^= seed * 32'h2F6B_5A3D;
    ctl_random ^= seed * 32'h3C6E_F372;
    read_random ^= seed * 32'h6C07_8965;
    scan_random ^= seed * 32'h4F1B_BCDD;
    u_noc.random_state ^= seed * 32'h0DEC_E66D;

    case (test_name)
      "workload": begin
        u_noc.latency_min = 12;
        u_noc.latency_max = 12;
      end
      "basic", "track", "core_reset", "ctl_reset", "system_reset": begin
        u_noc.latency_min = 2;
        u_noc.latency_max = 40;
        u_noc.ar_ready_pct = 60;
        u_noc.r_valid_pct = 70;
        box_ready_pct = 50;
        ctl_backpressure = 1;
      end
      "window_mask", "long_band", "overflow", "exact", "word_zero": begin
        u_noc.latency_min = 4;
        u_noc.latency_max = 24;
        u_noc.ar_ready_pct = 80;
        u_noc.r_valid_pct = 85;
        box_ready_pct = 70;
      end
      "errors": begin
        u_noc.latency_min = 4;
        u_noc.latency_max = 24;
        u_noc.ar_ready_pct = 80;
        u_noc.r_valid_pct = 85;
        u_noc.error_every = 7;
        box_ready_pct = 70;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase

    if ($value$plusargs("noc_latency=%d", u_noc.latency_min))
      u_noc.latency_max = u_noc.latency_min;
    begin
      string figures;
      if ($value$plusargs("perf_cycles=%s", figures))
        parse_figures(figures, timed_cycles);
      if ($value$plusargs("perf_slots=%s", figures))
        parse_figures(figures, timed_slots);
      if (timed_cycles.size() != timed_slots.size())
        fail("+perf_cycles and +perf_slots give different numbers of frames");
    end
    load_case();
    power_up(test_name == "system_reset" ? 16 : 24);
    start_cycle = cycle;
    ctl_read(REG_ID, id, response, 1);
    if (response !== OKAY)
      fail("ID read in the first cycle after reset: response not OKAY");
    if (id[31:4] !== 28'h4644_541 || id[3:0] < 2 || id[3:0] > 4)
      fail($sformatf("ID reads %08h", id));
    else
      windows = 32'(id[3:0]);
    read_expect(REG_IRQ_STATUS, 32'h1F, 32'h0);
    check_divided_clock();

    if (test_name == "basic")
      register_probes();

    run_script(0);

    if (test_name == "basic")
      doorbell_tests();
    if (test_name == "errors")
      pending_behind_held_frame();
    if (test_name == "core_reset")
      core_reset_edge_tests();
    if (test_name == "ctl_reset")
      control_reset_edge_tests();

    activity = "closing checks";
    core_cycles(200);
    if (box_queue.size() != 0)
      fail($sformatf("%0d box records arrived after the last frame", box_queue.size()));
    read_expect(REG_STATUS, STATUS_BUSY | STATUS_PENDING | STATUS_CORE_RESET, 32'h0);
    if (u_noc.outstanding != 0)
      fail($sformatf("%0d NoC bursts still outstanding at the end", u_noc.outstanding));
    if (test_name == "overflow" && !group_overflow_seen)
      fail("GROUP_OVERFLOW was never set");
    if (test_name == "errors" && u_noc.error_beats == 0)
      fail("no error beat was returned");
    if (u_noc.error_beats != 0)
      $display("%0d of %0d read beats returned SLVERR or DECERR", u_noc.error_beats, u_noc.beats_sent);
    if ((test_name == "core_reset" || test_name == "system_reset" || test_name == "ctl_reset") && !reset_done)
      fail("the reset under test was never applied");
    if (test_name == "ctl_reset" && !word_reset_done)
      fail("the control reset inside a cascade word was never applied");
    if (timed_cycles.size() != 0 && frames_done != timed_cycles.size())
      fail($sformatf("%0d frames ran, but %0d have timing figures", frames_done, timed_cycles.size()));

    if (test_name == "workload") begin
      if (perf_cycles == 0)
        fail("PERF_CYCLES is 0, so slot use cannot be computed");
      else
        $display("FIGURE slot_use_pct %0d", (100 * perf_slots) / (lanes * windows * perf_cycles));
    end
    $display("longest stretch without a transfer: %0d cycles", longest_stall);
    $display("FIGURE cycles %0d", cycle - start_cycle);
    if (test_name == "window_mask")
      test_mode_window();
    finish_run();
  end

endmodule
