// Integer square root by radix-4 digit recurrence, two root bits a cycle.
module fdt_lane_sqrt (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [35:0] radicand,
  output logic        done,
  output logic [17:0] root
);

  localparam int STEPS = 9;

  logic        busy;
  logic [3:0]  step;
  logic [35:0] rest;        // radicand bits still to bring down
  logic [19:0] remainder;
  logic [23:0] shifted;
  logic [24:0] diff [4];
  logic [1:0]  digit;
  logic [19:0] remainder_next;
  logic [22:0] root24;       // 24 times the root so far

  // DIGIT SELECTION
  always_comb begin
    shifted = {remainder, rest[35:32]};
    diff[1] = {1'b0, shifted} - {4'b0, root, 3'b001};
    diff[2] = {1'b0, shifted} - {3'b0, root, 4'b0100};
    diff[3] = {1'b0, shifted} - {2'b0, root24} - 25'd9;
    diff[0] = {1'b0, shifted};
    if (!diff[3][24]) begin
      digit = 2'd3;
    end else if (!diff[2][24]) begin
      digit = 2'd2;
    end else if (!diff[1][24]) begin
      digit = 2'd1;
    end else begin
      digit = 2'd0;
    end
    remainder_next = diff[digit][19:0];
  end

  // ITERATION
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step + 1'b1;
        if (step == 4'(STEPS - 1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      rest <= radicand;
      remainder <= '0;
      root <= '0;
      root24 <= '0;
    end else if (busy) begin
      rest <= {rest[31:0], 4'b0};
      remainder <= remainder_next;
      root <= {root[15:0], digit};
      root24 <= {root24[20:0], 2'b00} + 23'(7'd24 * 7'(digit));
    end
  end

endmodule
