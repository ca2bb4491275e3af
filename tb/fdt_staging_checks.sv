`timescale 1ns / 1ps

module fdt_staging_checks (
  input  logic       clk,
  input  logic       rst,
  input  logic       fill_first,
  input  logic       fill_second,
  input  logic [3:0] ready_first,
  input  logic [3:0] ready_second,
  input  logic [3:0] grant_first,
  input  logic [3:0] grant_second
);

  int unsigned failures = 0;
  int unsigned contested = 0;   // grants with another lane also ready

  // First ready lane at or after turn, in the order 0, 1, 2, 3, 0
  function automatic logic [3:0] expected_grant(input logic [3:0] ready, input logic [1:0] turn);
    logic [1:0] lane;
    for (int step = 0; step < 4; step++) begin
      lane = turn + 2'(step);
      if (ready[lane])
        return 4'd1 << lane;
    end
    return 4'd0;
  endfunction

  function automatic logic [1:0] lane_of(input logic [3:0] grant);
    for (int lane = 0; lane < 4; lane++)
      if (grant[lane])
        return 2'(lane);
    return 2'd0;
  endfunction

  // ROUND ROBIN PER BANK
  // The turn is kept here from the grants seen, starting at lane 0 after
  // reset and moving to the lane after each grant. A fill takes the bank
  // port and leaves the turn where it was.
  logic [1:0] turn [2];

  task automatic check_bank(input int bank, input logic fill, input logic [3:0] ready, input logic [3:0] grant);
    logic [3:0] expected;
    expected = fill ? 4'd0 : expected_grant(ready, turn[bank]);
    if (grant !== expected) begin
      failures++;
      $error("%m: bank %0d granted %b with lanes %b ready and the turn at lane %0d, expected %b",
             bank, grant, ready, turn[bank], expected);
    end
    if (grant != 4'd0 && $countones(ready) > 1)
      contested++;
    if (grant != 4'd0)
      turn[bank] <= lane_of(grant) + 2'd1;
  endtask

  // Sampled at the falling edge, where the requests and grants hold what the
  // next rising edge will take.
  always @(negedge clk)
    if (rst !== 1'b0) begin
      turn[0] <= 2'd0;
      turn[1] <= 2'd0;
    end
    else begin
      check_bank(0, fill_first, ready_first, grant_first);
      check_bank(1, fill_second, ready_second, grant_second);
    end

  final begin
    $display("staging round robin: %0d grants among several ready lanes", contested);
    if (failures != 0)
      $display("STAGING CHECK FAIL %m (%0d cycles)", failures);
  end

endmodule

// Like the memory checks, this runs only from the file list of make sim.
bind fdt_staging fdt_staging_checks u_staging_checks (
  .clk          (clk),
  .rst          (rst),
  .fill_first   (fill_first_bank),
  .fill_second  (fill_second_bank),
  .ready_first  (first_ready),
  .ready_second (second_ready),
  .grant_first  (grant_first),
  .grant_second (grant_second)
);
