// Sidecar checks over P9 and P10

module sidecar
  import kpf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  // P9 inputs
  input  logic                      stage_valid,
  input  logic [511:0]              descriptor,
  input  logic [127:0]              context0,
  input  logic [127:0]              context1,
  input  logic [127:0]              context2,
  input  logic                      enabled,
  input  logic                      inv,
  input  logic [15:0]               pd,
  input  logic [FENCE_ID_BITS-1:0]  row,

  // P10 result
  output logic                      out_valid,
  output logic [639:0]              out_data,
  output logic                      out_inv,
  output logic [FENCE_ID_BITS-1:0]  out_row
);

  logic [127:0]             contexts [SGES];
  logic [1:0]               sge_count;
  logic [SGES-1:0]          sge_on;
  logic [SGES-1:0]          key_match;
  logic [SGES-1:0]          pd_match;
  logic [SGES-1:0]          rights;
  logic                     stage_clk;

  logic [511:0]             held_descriptor;
  logic [SGES-1:0]          held_key;
  logic [SGES-1:0]          held_pd;
  logic [SGES-1:0]          held_rights;
  logic [63:0]              held_base [SGES];
  logic [31:0]              held_length [SGES];
  logic                     held_disabled;

  logic [39:0]              fields [SGES];

  assign contexts[0] = context0;
  assign contexts[1] = context1;
  assign contexts[2] = context2;
  assign sge_count = descriptor[33:32];

  // Compare key byte, PD and rights in P9
  always_comb begin
    for (int sge = 0; sge < SGES; sge++) begin
      sge_on[sge] = enabled & ~inv & (2'(sge) < sge_count);
      key_match[sge] = sge_on[sge] & contexts[sge][CTX_VALID] & (contexts[sge][CTX_KEY_BYTE_LSB +: 8] == descriptor[128*sge + 160 +: 8]);
      pd_match[sge] = contexts[sge][CTX_PD_LSB +: 16] == pd;
      rights[sge] = contexts[sge][CTX_RIGHTS_LSB];
    end
  end

  // Register the descriptor and the context fields at E9
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid;
    end
  end

  kpf_clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_valid),
    .test_enable(test_enable),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    held_descriptor <= descriptor;
    held_key <= key_match;
    held_pd <= pd_match;
    held_rights <= rights;
    held_disabled <= ~enabled;
    out_inv <= inv;
    out_row <= row;
    for (int sge = 0; sge < SGES; sge++) begin
      held_base[sge] <= contexts[sge][63:0];
      held_length[sge] <= contexts[sge][CTX_LENGTH_LSB +: 32];
    end
  end

  // Check bounds and form the offset in P10
  always_comb begin
    for (int sge = 0; sge < SGES; sge++) begin
      logic [63:0] address;
      logic [31:0] byte_count;
      logic [64:0] used_end;
      logic [64:0] allowed_end;
      logic        bounds;
      logic [31:0] offset;
      address = held_descriptor[128*sge + 192 +: 64];
      byte_count = held_descriptor[128*sge + 128 +: 32];
      used_end = {1'b0, address} + {33'b0, byte_count};
      allowed_end = {1'b0, held_base[sge]} + {33'b0, held_length[sge]};
      bounds = (held_base[sge] <= address) & (used_end <= allowed_end);
      offset = address[31:0] - held_base[sge][31:0];
      fields[sge] = held_key[sge] ? {4'b0, offset, bounds, held_rights[sge], held_pd[sge], 1'b1} : 40'b0;
    end
  end

  assign out_data = {7'b0, held_disabled, fields[2], fields[1], fields[0], held_descriptor};

endmodule
