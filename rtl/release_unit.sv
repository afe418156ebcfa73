// Release: queues, pick, sidecar and output

module release_unit
  import kpf_pkg::*;
#(
  parameter int KW_ENTRIES = 27
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  // Insert at P1
  input  logic                      insert_valid,
  input  logic [4:0]                insert_queue,
  input  logic                      insert_inv,
  input  logic [15:0]               insert_wqe,
  input  logic [HOLD_ID_BITS-1:0]   insert_slot,
  input  logic                      insert_slot_free,
  input  logic [ENTRY_ID_BITS-1:0]  bind_id0,
  input  logic [ENTRY_ID_BITS-1:0]  bind_id1,
  input  logic [ENTRY_ID_BITS-1:0]  bind_id2,
  input  logic [SGES-1:0]           bind_valid,
  input  logic [FENCE_ID_BITS-1:0]  inv_row,

  // Slot state
  input  logic [QUEUES-1:0]         slot_enable,
  input  logic [QUEUES*16-1:0]      slot_pd,
  input  logic [QUEUES-1:0]         slot_valid,
  input  logic [QUEUES-1:0]         slot_stale,
  input  logic [QUEUES*16-1:0]      slot_producer,
  input  logic                      record_valid,
  input  logic [4:0]                record_slot,
  input  logic [15:0]               record_producer,
  input  logic                      sent_valid,
  input  logic [4:0]                sent_queue,
  input  logic [15:0]               sent_wqe,
  output logic [QUEUES-1:0]         slot_busy,
  output logic                      release_idle,

  // Hold buffer read
  output logic                      hold_read_valid,
  output logic [HOLD_ID_BITS-1:0]   hold_read_slot,
  input  logic [511:0]              hold_read_data,

  // Window
  input  logic [KW_ENTRIES-1:0]     entry_ready,
  output logic [ENTRY_ID_BITS-1:0]  rd_id0,
  output logic [ENTRY_ID_BITS-1:0]  rd_id1,
  output logic [ENTRY_ID_BITS-1:0]  rd_id2,
  input  logic [127:0]              rd_ctx0,
  input  logic [127:0]              rd_ctx1,
  input  logic [127:0]              rd_ctx2,
  output logic                      unbind_valid,
  output logic [ENTRY_ID_BITS-1:0]  unbind_id0,
  output logic [ENTRY_ID_BITS-1:0]  unbind_id1,
  output logic [ENTRY_ID_BITS-1:0]  unbind_id2,
  output logic [SGES-1:0]           unbind_mask,
  output logic                      drop_valid,
  output logic [FENCE_ID_BITS-1:0]  drop_row,

  // Output port
  output logic                      dout_valid,
  output logic [639:0]              dout_data,
  input  logic                      dout_ready
);

  // Record: entry ids (or the fence row of a LOCAL_INV), bind mask, LOCAL_INV flag, WQE index
  localparam int RECORD_BITS = 3 * ENTRY_ID_BITS + SGES + 1 + 16;

  logic [RECORD_BITS-1:0]   insert_record;
  logic [ENTRY_ID_BITS-1:0] first_field;
  logic [SGES-1:0]          insert_mask;
  logic                     queues_empty;

  logic                     pick_allowed;
  logic                     pick_fire;
  logic                     pick_valid;
  logic [HOLD_ID_BITS-1:0]  pick_slot;
  logic [RECORD_BITS-1:0]   pick_record;
  logic [15:0]              pick_pd;
  logic                     pick_enabled;

  logic                     read_valid;
  logic [RECORD_BITS-1:0]   read_record;
  logic [15:0]              read_pd;
  logic                     read_enabled;
  logic                     read_clk;

  logic                     result_valid;
  logic [639:0]             result_data;
  logic                     result_inv;
  logic [FENCE_ID_BITS-1:0] result_row;

  // Keep the fence row of a LOCAL_INV in the first id field, which it does not use
  assign first_field = insert_inv ? ENTRY_ID_BITS'(inv_row) : bind_id0;
  assign insert_mask = bind_valid & {SGES{~insert_inv}};
  assign insert_record = {insert_wqe, insert_inv, insert_mask, bind_id2, bind_id1, first_field};

  release_queues #(
    .KW_ENTRIES(KW_ENTRIES),
    .RECORD_BITS(RECORD_BITS)
  ) u_queues (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .insert_valid(insert_valid),
    .insert_queue(insert_queue),
    .insert_slot(insert_slot),
    .insert_slot_free(insert_slot_free),
    .insert_record(insert_record),
    .entry_ready(entry_ready),
    .slot_enable(slot_enable),
    .slot_valid(slot_valid),
    .slot_stale(slot_stale),
    .slot_producer(slot_producer),
    .record_valid(record_valid),
    .record_slot(record_slot),
    .record_producer(record_producer),
    .sent_valid(sent_valid),
    .sent_queue(sent_queue),
    .sent_wqe(sent_wqe),
    .slot_pd(slot_pd),
    .pick_allowed(pick_allowed),
    .pick_fire(pick_fire),
    .pick_valid(pick_valid),
    .pick_slot(pick_slot),
    .pick_record(pick_record),
    .pick_pd(pick_pd),
    .pick_enabled(pick_enabled),
    .slot_busy(slot_busy),
    .queues_empty(queues_empty)
  );

  // Read the hold buffer at E8
  assign hold_read_valid = pick_valid;
  assign hold_read_slot = pick_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pick_valid;
    end
  end

  kpf_clock_gate u_read_gate (
    .clk(clk),
    .enable(pick_valid),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_record <= pick_record;
    read_pd <= pick_pd;
    read_enabled <= pick_enabled;
  end

  // Read contexts and release references in P9
  assign rd_id0 = read_record[0 +: ENTRY_ID_BITS];
  assign rd_id1 = read_record[ENTRY_ID_BITS +: ENTRY_ID_BITS];
  assign rd_id2 = read_record[2*ENTRY_ID_BITS +: ENTRY_ID_BITS];
  assign unbind_valid = read_valid;
  assign unbind_id0 = rd_id0;
  assign unbind_id1 = rd_id1;
  assign unbind_id2 = rd_id2;
  assign unbind_mask = read_record[3*ENTRY_ID_BITS +: SGES];

  sidecar u_sidecar (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .stage_valid(read_valid),
    .descriptor(hold_read_data),
    .context0(rd_ctx0),
    .context1(rd_ctx1),
    .context2(rd_ctx2),
    .enabled(read_enabled),
    .inv(read_record[3*ENTRY_ID_BITS + SGES]),
    .pd(read_pd),
    .row(read_record[FENCE_ID_BITS-1:0]),
    .out_valid(result_valid),
    .out_data(result_data),
    .out_inv(result_inv),
    .out_row(result_row)
  );

  output_buffer u_output (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .in_valid(result_valid),
    .in_data(result_data),
    .in_inv(result_inv),
    .in_row(result_row),
    .pick_fire(pick_fire),
    .pick_allowed(pick_allowed),
    .dout_valid(dout_valid),
    .dout_data(dout_data),
    .dout_ready(dout_ready),
    .drop_valid(drop_valid),
    .drop_row(drop_row)
  );

  assign release_idle = queues_empty & ~pick_valid & ~read_valid & ~result_valid;

endmodule
