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
    box_ready <= !box_hold && random_below(box_random, 100) < box_ready_pct;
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
        if (address == REG_CSC_DATA3 && !rst_n)
          fail("cascade commit answered while the core is in reset");
        if (address == REG_CSC_DATA3 && commit_answer_cycle == 0)
          commit_answer_cycle = cycle;
      end
      ctl_drive_point();
      if (response_taken)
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
    ctl_bready = 1'b0;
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
          write_ok(address, script_write_value(address, value));
          after_write(pc, address);
          pc++;
        end
        OP_READ: begin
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
    bit ended;
    logic [31:0] irq;

    restart = 0;
    frame_start = cycle;
    write_ok(REG_DOORBELL, 32'h1);
    frame_started(pc, restart);
    if (restart)
      return;
    if (!(test_name == "ctl_reset" && frames_done == 0))
      check_results_held(pc);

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

  // Short core resets land while the lanes evaluate, each after a different
  // number of NoC bursts. A reset of one core cycle is the shortest that the
  // synchronizer passes on, and it leaves half-done work that must be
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

    // The reset is asserted while clk_ctl_o is low. The divider is held from
    // the assertion on, so clk_ctl_o must not rise again until the release.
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
      if (i >= 2 && (noc_arvalid !== 1'b0 || box_valid !== 1'b0))
        fail("system reset: NoC request or box record during the reset");
      @(negedge clk);
      if (clk_ctl_o !== 1'b0)
        fail($sformatf("system reset: clk_ctl_o is 1 in core cycle %0d of the reset", i));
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
