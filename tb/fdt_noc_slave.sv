`timescale 1ns / 1ps

module fdt_noc_slave (
  input  logic         clk,
  input  logic         reset,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  localparam int WORDS = 65536;

  typedef struct {
    logic [31:0] address;
    int unsigned beats;
    longint unsigned due;
  } burst_t;

  // SETTINGS
  int unsigned latency_min = 8;
  int unsigned latency_max = 8;
  int unsigned ar_ready_pct = 100;
  int unsigned r_valid_pct = 100;
  int unsigned error_every = 0;   // every Nth beat returns an error, 0 for none
  bit hold_ar = 0;                // arready held at 0
  bit hold_r = 0;                 // no new beat offered
  bit error_next = 0;             // the next beat offered returns SLVERR
  bit [31:0] random_state = 32'h1234_5678;

  // COUNTS
  int unsigned accepted = 0;
  int unsigned outstanding = 0;
  int unsigned beats_sent = 0;
  int unsigned error_beats = 0;
  int unsigned failures = 0;
  bit beat_due = 0;               // a beat can be offered at the next edge

  logic [127:0] dram [0:WORDS-1];
  burst_t bursts[$];
  int unsigned beat = 0;
  int unsigned beats_offered = 0;
  int unsigned error_kind = 0;    // 0 SLVERR, 1 DECERR, 2 EXOKAY
  longint unsigned cycle = 0;

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rresp = 2'b00;
    rlast = 1'b0;
  end

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (limit == 0) ? 0 : random_state % limit;
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  task automatic load(input string path);
    int file;
    for (int i = 0; i < WORDS; i++)
      dram[i] = '0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("cannot open %s", path);
      failures++;
    end
    else begin
      $fclose(file);
      $readmemh(path, dram);
    end
  endtask

  // ADDRESS AND DATA CHANNELS
  // The slave answers in order, since every burst has the same ID. Beats that
  // are offered stay unchanged until they are taken.
  always @(posedge clk) begin
    cycle++;
    if (reset) begin
      bursts.delete();
      beat = 0;
      outstanding = 0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      rresp <= 2'b00;
    end
    else begin
      if (arvalid && arready) begin
        burst_t burst;
        burst.address = araddr;
        burst.beats = 32'(arlen) + 1;
        burst.due = cycle + 64'(latency_min) + 64'(random_below(latency_max - latency_min + 1));
        if (bursts.size() > 0 && burst.due < bursts[$].due)
          burst.due = bursts[$].due;
        bursts.push_back(burst);
        accepted++;
        outstanding++;
      end
      arready <= !hold_ar && chance(ar_ready_pct);

      if (rvalid && rready) begin
        beats_sent++;
        if (rresp != 2'b00)
          error_beats++;
        if (rlast) begin
          void'(bursts.pop_front());
          beat = 0;
          outstanding--;
        end
        else begin
          beat++;
        end
      end

      if (!rvalid || rready) begin
        if (bursts.size() > 0 && bursts[0].due <= cycle && !hold_r && chance(r_valid_pct)) begin
          logic [31:0] address;
          address = bursts[0].address + 16 * beat;
          if (address >= 16 * WORDS) begin
            $error("read of byte address 0x%08h, outside the DRAM image", address);
            failures++;
          end
          rdata <= dram[address[19:4]];
          rlast <= (beat == bursts[0].beats - 1);
          rresp <= 2'b00;
          beats_offered++;
          if (error_every != 0 && beats_offered % error_every == 0) begin
            rresp <= error_kind == 0 ? 2'b10 : error_kind == 1 ? 2'b11 : 2'b01;
          end
          if (error_next) begin
            rresp <= 2'b10;
            error_next = 0;
          end
          rvalid <= 1'b1;
        end
        else begin
          rvalid <= 1'b0;
          rlast <= 1'b0;
        end
      end
    end
    beat_due = !reset && bursts.size() > 0 && bursts[0].due <= cycle + 1;
  end

endmodule
