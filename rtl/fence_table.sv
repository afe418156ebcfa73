// LOCAL_INV fence table

module fence_table
  import kpf_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // match of the three SGE keys at P1
  input  logic [SGES-1:0][KEY_BITS-1:0]      match_key,
  input  logic [4:0]                         match_queue,
  output logic [SGES-1:0][FENCE_ROWS-1:0]    match_row,
  output logic [SGES-1:0]                    match_any,

  // row taken by an accepted LOCAL_INV
  input  logic                               present,
  input  logic                               take,
  input  logic [KEY_BITS-1:0]                take_key,
  input  logic [4:0]                         take_queue,
  output logic [FENCE_ID_BITS-1:0]           free_row,
  output logic                               row_available,

  // drop of a row after its LOCAL_INV left
  input  logic                               drop_valid,
  input  logic [FENCE_ID_BITS-1:0]           drop_row,
  output logic [KEY_BITS-1:0]                drop_key,

  output logic                               idle_after_drop
);

  logic [FENCE_ROWS-1:0]                row_valid;
  logic [FENCE_ROWS-1:0][KEY_BITS-1:0]  row_key;
  logic [FENCE_ROWS-1:0][4:0]           row_queue;

  // Mark the youngest row of each (key, queue). Rows of one queue drop in
  // the order they were taken, so the mark never moves back to an older row.
  logic [FENCE_ROWS-1:0] row_youngest;

  // find the youngest row of (key, queue) for each SGE
  for (genvar s = 0; s < SGES; s++) begin : g_match
    logic [FENCE_ROWS-1:0] hit;

    for (genvar f = 0; f < FENCE_ROWS; f++) begin : g_row
      assign hit[f] = row_valid[f] & (row_key[f] == match_key[s]) & (row_queue[f] == match_queue);
      assign match_row[s][f] = hit[f] & row_youngest[f];
    end

    assign match_any[s] = |hit;
  end

  // pick the lowest free row
  always_comb begin
    free_row = '0;
    for (int f = FENCE_ROWS - 1; f >= 0; f--) begin
      if (!row_valid[f]) begin
        free_row = FENCE_ID_BITS'(f);
      end
    end
  end

  assign row_available = ~&row_valid;

  assign drop_key = row_key[drop_row];

  // update valid bits
  logic [FENCE_ROWS-1:0] drop_select;
  logic [FENCE_ROWS-1:0] take_select;

  for (genvar f = 0; f < FENCE_ROWS; f++) begin : g_select
    assign drop_select[f] = drop_valid & (drop_row == FENCE_ID_BITS'(f));
    assign take_select[f] = take & (free_row == FENCE_ID_BITS'(f));
  end

  assign idle_after_drop = ~|(row_valid & ~drop_select);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= '0;
    end else begin
      row_valid <= (row_valid & ~drop_select) | take_select;
    end
  end

  // store key, queue and youngest mark of each row
  for (genvar f = 0; f < FENCE_ROWS; f++) begin : g_store
    // Write key and queue into the free row while the LOCAL_INV waits at
    // P1, so p1_fire only drives the valid and youngest bits.
    always_ff @(posedge clk) begin
      if (present && !row_valid[f] && free_row == FENCE_ID_BITS'(f)) begin
        row_key[f] <= take_key;
        row_queue[f] <= take_queue;
      end
    end

    logic same_fence;

    assign same_fence = row_valid[f] & (row_key[f] == take_key) & (row_queue[f] == take_queue);

    always_ff @(posedge clk) begin
      if (take_select[f]) begin
        row_youngest[f] <= 1'b1;
      end else if (take & same_fence) begin
        row_youngest[f] <= 1'b0;
      end
    end
  end

  // check the drop targets the oldest row of its key and queue
  logic [FENCE_ROWS-1:0] drop_twin;

  for (genvar f = 0; f < FENCE_ROWS; f++) begin : g_twin
    assign drop_twin[f] = row_valid[f] & (drop_row != FENCE_ID_BITS'(f))
                        & (row_key[f] == drop_key) & (row_queue[f] == row_queue[drop_row]);
  end

  always_ff @(posedge clk) begin
    if (rst_n && drop_valid) begin
      drop_in_use: assert (row_valid[drop_row])
        else $error("fence drop of row %0d, which is not in use", drop_row);
      drop_in_order: assert (!row_youngest[drop_row] || drop_twin == '0)
        else $error("fence row %0d dropped ahead of an older row of its key and queue", drop_row);
    end
  end

endmodule
