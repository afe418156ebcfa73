// Table address adder

module address_adder #(
  parameter int LOW = 24,
  parameter int HIGH = 36
) (
  input  logic [LOW+HIGH-1:0] base,
  input  logic [LOW-1:0]      index,
  output logic [LOW+HIGH-1:0] sum
);

  logic [LOW-1:0]  carry;
  logic [LOW-1:0]  propagate;
  logic [HIGH-1:0] ones_below;

  // Resolve the low carries in log depth
  always_comb begin
    carry = base[LOW-1:0] & index;
    propagate = base[LOW-1:0] ^ index;
    for (int span = 1; span < LOW; span = span * 2) begin
      carry = carry | (propagate & (carry << span));
      propagate = propagate & (propagate << span);
    end
  end

  // Mark the upper bits that a carry would toggle, from the base alone
  always_comb begin
    ones_below = {base[LOW+HIGH-2:LOW], 1'b1};
    for (int span = 1; span < HIGH; span = span * 2) begin
      ones_below = ones_below & ((ones_below << span) | ((HIGH'(1) << span) - 1'b1));
    end
  end

  // Only the carry out of the low part reaches the upper bits, as a toggle
  assign sum[LOW-1:0] = base[LOW-1:0] ^ index ^ {carry[LOW-2:0], 1'b0};
  assign sum[LOW+HIGH-1:LOW] = base[LOW+HIGH-1:LOW] ^ (ones_below & {HIGH{carry[LOW-1]}});

endmodule
