// Window entry life cycle

module order_ctl (
  input  logic clk,
  input  logic rst_n,

  // events
  input  logic allocate,
  input  logic allocate_fenced,
  input  logic wake,
  input  logic grant,
  input  logic result,
  input  logic result_hit,
  input  logic fetch_grant,
  input  logic fill,
  input  logic close,
  input  logic unbound,

  // states
  output logic free,
  output logic allocated,
  output logic fenced,
  output logic lookup,
  output logic lookup_wait,
  output logic fetch_request,
  output logic fetch_wait,
  output logic ready,
  output logic open,

  output logic load_context
);

  // hold one flop per state
  logic state_free;
  logic state_allocated;
  logic state_fenced;
  logic state_lookup;
  logic state_lookup_wait;
  logic state_fetch_request;
  logic state_fetch_wait;
  logic state_ready;
  logic state_open;
  logic state_closed;

  // compute the transition predicates
  logic take_allocate;
  logic take_allocate_fenced;
  logic take_allocate_lookup;
  logic take_release;
  logic take_wake;
  logic take_grant;
  logic take_hit;
  logic take_miss;
  logic take_fetch;
  logic take_fill;
  logic take_open;
  logic take_close;

  assign take_allocate = state_free & allocate;
  assign take_allocate_fenced = take_allocate & allocate_fenced;
  assign take_allocate_lookup = take_allocate & ~allocate_fenced;

  // Leaving ALLOCATED preempts every inner transition. Only READY leaves,
  // so a lookup or fetch in flight always finds its entry.
  assign take_release = state_allocated & state_ready & unbound;

  assign take_wake = state_fenced & wake;
  assign take_grant = state_lookup & grant;
  assign take_hit = state_lookup_wait & result & result_hit;
  assign take_miss = state_lookup_wait & result & ~result_hit;
  assign take_fetch = state_fetch_request & fetch_grant;
  assign take_fill = state_fetch_wait & fill;

  assign take_open = state_closed & take_allocate;
  assign take_close = state_open & (close | take_release);

  // step the life cycle region
  logic next_free;
  logic next_allocated;
  logic next_fenced;
  logic next_lookup;
  logic next_lookup_wait;
  logic next_fetch_request;
  logic next_fetch_wait;
  logic next_ready;

  assign next_free = take_release | (state_free & ~take_allocate);
  assign next_allocated = take_allocate | (state_allocated & ~take_release);

  assign next_fenced = take_allocate_fenced | (state_fenced & ~take_wake);
  assign next_lookup = take_allocate_lookup | take_wake | (state_lookup & ~take_grant);
  assign next_lookup_wait = take_grant | (state_lookup_wait & ~take_hit & ~take_miss);
  assign next_fetch_request = take_miss | (state_fetch_request & ~take_fetch);
  assign next_fetch_wait = take_fetch | (state_fetch_wait & ~take_fill);
  assign next_ready = take_hit | take_fill | (state_ready & ~take_release);

  // step the binding region
  logic next_open;
  logic next_closed;

  assign next_open = take_open | (state_open & ~take_close);
  assign next_closed = take_close | (state_closed & ~take_open);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_free <= 1'b1;
      state_allocated <= 1'b0;
      state_fenced <= 1'b0;
      state_lookup <= 1'b0;
      state_lookup_wait <= 1'b0;
      state_fetch_request <= 1'b0;
      state_fetch_wait <= 1'b0;
      state_ready <= 1'b0;
      state_open <= 1'b0;
      state_closed <= 1'b1;
    end else begin
      state_free <= next_free;
      state_allocated <= next_allocated;
      state_fenced <= next_fenced;
      state_lookup <= next_lookup;
      state_lookup_wait <= next_lookup_wait;
      state_fetch_request <= next_fetch_request;
      state_fetch_wait <= next_fetch_wait;
      state_ready <= next_ready;
      state_open <= next_open;
      state_closed <= next_closed;
    end
  end

  assign free = state_free;
  assign allocated = state_allocated;
  assign fenced = state_fenced;
  assign lookup = state_lookup;
  assign lookup_wait = state_lookup_wait;
  assign fetch_request = state_fetch_request;
  assign fetch_wait = state_fetch_wait;
  assign ready = state_ready;
  assign open = state_open;

  assign load_context = take_hit | take_fill;

  // check exactly one state per region
  logic [5:0] inner;

  assign inner = {state_fenced, state_lookup, state_lookup_wait,
                  state_fetch_request, state_fetch_wait, state_ready};

  always_ff @(posedge clk) begin
    if (rst_n) begin
      life_one_hot: assert (state_free ^ state_allocated)
        else $error("life cycle region not one-hot");
      inner_one_hot: assert (state_allocated ? (inner != '0 && (inner & (inner - 6'd1)) == '0) : inner == '0)
        else $error("ALLOCATED region not one-hot");
      binding_one_hot: assert (state_open ^ state_closed)
        else $error("binding region not one-hot");
      open_allocated: assert (!state_open || state_allocated)
        else $error("free entry open");
    end
  end

endmodule
