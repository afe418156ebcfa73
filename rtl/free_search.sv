// Free entry search

module free_search #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] free,
  output logic [WIDTH-1:0] lowest,
  output logic [WIDTH-1:0] second,
  output logic [WIDTH-1:0] highest,
  output logic [2:0]       at_least
);

  localparam int LEVELS = 1 + int'(WIDTH > 2) + int'(WIDTH > 4) + int'(WIDTH > 8)
                            + int'(WIDTH > 16) + int'(WIDTH > 32);

  // Count free entries at and below each position, saturating at three and
  // thermometer coded, with a log-depth prefix so no adder is built.
  logic [LEVELS:0][WIDTH-1:0] one;
  logic [LEVELS:0][WIDTH-1:0] two;
  logic [LEVELS:0][WIDTH-1:0] three;

  // count free entries above each position, saturating at one
  logic [LEVELS:0][WIDTH-1:0] above;

  assign one[0] = free;
  assign two[0] = '0;
  assign three[0] = '0;
  assign above[0] = free;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int SPAN = 1 << l;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_join
        assign one[l + 1][i] = one[l][i] | one[l][i - SPAN];
        assign two[l + 1][i] = two[l][i] | two[l][i - SPAN] | (one[l][i] & one[l][i - SPAN]);
        assign three[l + 1][i] = three[l][i] | three[l][i - SPAN]
                               | (two[l][i] & one[l][i - SPAN]) | (one[l][i] & two[l][i - SPAN]);
      end else begin : g_pass
        assign one[l + 1][i] = one[l][i];
        assign two[l + 1][i] = two[l][i];
        assign three[l + 1][i] = three[l][i];
      end

      if (i + SPAN < WIDTH) begin : g_join_above
        assign above[l + 1][i] = above[l][i] | above[l][i + SPAN];
      end else begin : g_pass_above
        assign above[l + 1][i] = above[l][i];
      end
    end
  end

  // pick by the count strictly below or above
  for (genvar i = 0; i < WIDTH; i++) begin : g_pick
    if (i == 0) begin : g_bottom
      assign lowest[i] = free[i];
      assign second[i] = 1'b0;
    end else begin : g_middle
      assign lowest[i] = free[i] & ~one[LEVELS][i - 1];
      assign second[i] = free[i] & one[LEVELS][i - 1] & ~two[LEVELS][i - 1];
    end

    if (i == WIDTH - 1) begin : g_top
      assign highest[i] = free[i];
    end else begin : g_lower
      assign highest[i] = free[i] & ~above[LEVELS][i + 1];
    end
  end

  assign at_least = {three[LEVELS][WIDTH - 1], two[LEVELS][WIDTH - 1], one[LEVELS][WIDTH - 1]};

endmodule
