// Context lookup crossbar

module ctx_xbar
  import kpf_pkg::*;
#(
  parameter int KW_ENTRIES = 27
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // window at P2
  input  logic [KW_ENTRIES-1:0]               lk_request,
  input  logic [KW_ENTRIES*KEY_BITS-1:0]      entry_key,
  output logic [KW_ENTRIES-1:0]               lk_grant,
  input  logic                                sweep_busy,

  // bank lookup ports
  output logic [CTX_BANKS-1:0]                bank_lookup_valid,
  output logic [CTX_BANKS*ENTRY_ID_BITS-1:0]  bank_lookup_id,
  output logic [CTX_BANKS*KEY_BITS-1:0]       bank_lookup_key,
  input  logic [CTX_BANKS-1:0]                bank_lookup_blocked,

  // bank results registered at E4
  input  logic [CTX_BANKS-1:0]                bank_result_valid,
  input  logic [CTX_BANKS*ENTRY_ID_BITS-1:0]  bank_result_id,
  input  logic [CTX_BANKS-1:0]                bank_result_hit,
  input  logic [CTX_BANKS*128-1:0]            bank_result_ctx,

  // window at P5
  output logic [CTX_BANKS-1:0]                res_valid,
  output logic [CTX_BANKS*ENTRY_ID_BITS-1:0]  res_id,
  output logic [CTX_BANKS-1:0]                res_hit,
  output logic [CTX_BANKS*128-1:0]            res_ctx
);

  logic [CTX_BANKS-1:0][KW_ENTRIES-1:0] bank_request;
  logic [CTX_BANKS-1:0][KW_ENTRIES-1:0] bank_winner;
  logic [CTX_BANKS-1:0][KW_ENTRIES-1:0] bank_grant;
  logic [CTX_BANKS-1:0]                 bank_open;

  // Sort the requests by bank
  always_comb begin
    bank_request = '0;
    for (int e = 0; e < KW_ENTRIES; e++) begin
      bank_request[ctx_bank_of(entry_key[e*KEY_BITS +: KEY_BITS])][e] = lk_request[e];
    end
  end

  for (genvar b = 0; b < CTX_BANKS; b++) begin : g_bank
    logic [ENTRY_ID_BITS-1:0] id;
    logic [KEY_BITS-1:0]      key;

    // Arbitrate among registered requests, then drop the grant if the bank
    // is taken by a fill, an invalidate or the sweep
    assign bank_open[b] = !sweep_busy && !bank_lookup_blocked[b];

    round_robin_arbiter #(
      .WIDTH(KW_ENTRIES)
    ) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(bank_request[b]),
      .advance(bank_open[b] && |bank_request[b]),
      .grant(bank_winner[b])
    );

    assign bank_grant[b] = bank_open[b] ? bank_winner[b] : '0;

    // Select the winner's key and id
    always_comb begin
      id = '0;
      key = '0;
      for (int e = 0; e < KW_ENTRIES; e++) begin
        if (bank_winner[b][e]) begin
          id = id | ENTRY_ID_BITS'(e);
          key = key | entry_key[e*KEY_BITS +: KEY_BITS];
        end
      end
    end

    assign bank_lookup_valid[b] = bank_open[b] && |bank_request[b];
    assign bank_lookup_id[b*ENTRY_ID_BITS +: ENTRY_ID_BITS] = id;
    assign bank_lookup_key[b*KEY_BITS +: KEY_BITS] = key;
  end

  // Grant at most one entry per bank
  always_comb begin
    lk_grant = '0;
    for (int b = 0; b < CTX_BANKS; b++) begin
      lk_grant = lk_grant | bank_grant[b];
    end
  end

  // Return the bank results
  assign res_valid = bank_result_valid;
  assign res_id = bank_result_id;
  assign res_hit = bank_result_hit;
  assign res_ctx = bank_result_ctx;

endmodule
