// Cache sweep sequencer

module cache_sweep (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       flush_start,
  output logic       sweep_busy,
  output logic [7:0] sweep_set
);

  // Walk every translation set, the context banks use the first 128 of them.
  // The sweep also runs out of core reset, so sweep_busy resets high.
  always_ff @(posedge clk) begin
    if (!rst_n || flush_start) begin
      sweep_busy <= 1'b1;
      sweep_set <= '0;
    end else if (sweep_busy) begin
      sweep_set <= sweep_set + 1'b1;
      sweep_busy <= sweep_set != 8'd255;
    end
  end

endmodule
