// Aflao-KPF top level

module kpf_top
  import kpf_pkg::*;
#(
  parameter int KW_ENTRIES = 27
) (
  input  logic          core_clk,
  input  logic          pcie_clk,
  input  logic          core_rst_n,
  input  logic          pcie_rst_n,

  // Descriptors in
  input  logic          din_valid,
  input  logic [511:0]  din_data,
  output logic          din_ready,

  // Descriptors out
  output logic          dout_valid,
  output logic [639:0]  dout_data,
  input  logic          dout_ready,

  // Memory reads
  output logic          fch_req_valid,
  output logic [95:0]   fch_req_data,
  input  logic          fch_req_ready,
  input  logic          fch_rsp_valid,
  input  logic [255:0]  fch_rsp_data,
  output logic          fch_rsp_ready,

  // Doorbells
  input  logic          db_valid,
  input  logic [63:0]   db_data,
  output logic          db_ready,

  // Test
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // Resets
  logic rst_n;
  logic doorbell_rst_n;
  logic doorbell_core_rst_n;
  logic doorbell_pcie_rst_n;

  // Doorbell table
  logic [QUEUES-1:0]       slot_valid;
  logic [QUEUES-1:0]       slot_stale;
  logic                    record_valid;
  logic [4:0]              record_slot;
  logic [15:0]             record_producer;
  logic [QUEUES*16-1:0]    slot_producer;

  // Scanner
  logic                    p1_valid;
  logic [4:0]              p1_queue;
  logic                    p1_inv;
  logic [KEY_BITS-1:0]     p1_inv_key;
  logic [KEY_BITS-1:0]     p1_key0;
  logic [KEY_BITS-1:0]     p1_key1;
  logic [KEY_BITS-1:0]     p1_key2;
  logic [KEY_BITS-1:0]     p1_match_key0;
  logic [KEY_BITS-1:0]     p1_match_key1;
  logic [KEY_BITS-1:0]     p1_match_key2;
  logic [(MATCH_GROUPS-1)*KEY_BITS-1:0] p1_group_key0;
  logic [(MATCH_GROUPS-1)*KEY_BITS-1:0] p1_group_key1;
  logic [(MATCH_GROUPS-1)*KEY_BITS-1:0] p1_group_key2;
  logic [4:0]              p1_match_queue;
  logic [SGES-1:0]         p1_key_valid;
  logic                    p1_flush;
  logic                    p1_fire;
  logic [15:0]             p1_wqe;
  logic [511:0]            p1_data;
  logic                    sent_valid;
  logic [4:0]              sent_queue;
  logic [15:0]             sent_wqe;
  logic [63:0]             key_table_base;
  logic [63:0]             page_table_base;
  logic                    translate;
  logic [QUEUES-1:0]       slot_enable;
  logic [QUEUES*16-1:0]    slot_pd;
  logic                    p1_accept;

  // Window
  logic                               win_ready;
  logic [ENTRY_ID_BITS-1:0]           bind_id0;
  logic [ENTRY_ID_BITS-1:0]           bind_id1;
  logic [ENTRY_ID_BITS-1:0]           bind_id2;
  logic [SGES-1:0]                    bind_valid;
  logic [FENCE_ID_BITS-1:0]           inv_row;
  logic                               window_idle;
  logic [KW_ENTRIES-1:0]              entry_ready;
  logic [ENTRY_ID_BITS-1:0]           rd_id0;
  logic [ENTRY_ID_BITS-1:0]           rd_id1;
  logic [ENTRY_ID_BITS-1:0]           rd_id2;
  logic [127:0]                       rd_ctx0;
  logic [127:0]                       rd_ctx1;
  logic [127:0]                       rd_ctx2;
  logic                               unbind_valid;
  logic [ENTRY_ID_BITS-1:0]           unbind_id0;
  logic [ENTRY_ID_BITS-1:0]           unbind_id1;
  logic [ENTRY_ID_BITS-1:0]           unbind_id2;
  logic [SGES-1:0]                    unbind_mask;
  logic                               drop_valid;
  logic [FENCE_ID_BITS-1:0]           drop_row;
  logic [KW_ENTRIES-1:0]              lk_request;
  logic [KW_ENTRIES*KEY_BITS-1:0]     entry_key;
  logic [KW_ENTRIES*CTX_BANKS-1:0]    entry_bank;
  logic [KW_ENTRIES*7-1:0]            entry_set;
  logic [KW_ENTRIES-1:0]              lk_grant;
  logic [CTX_BANKS-1:0]               res_valid;
  logic [CTX_BANKS*ENTRY_ID_BITS-1:0] res_id;
  logic [CTX_BANKS-1:0]               res_hit;
  logic [CTX_BANKS*128-1:0]           res_ctx;
  logic [KW_ENTRIES-1:0]              fetch_request;
  logic [KW_ENTRIES-1:0]              fetch_grant;
  logic                               fill_valid;
  logic [ENTRY_ID_BITS-1:0]           fill_id;
  logic [127:0]                       fill_ctx;
  logic                               inv_valid;
  logic [KEY_BITS-1:0]                inv_key;
  logic [KW_ENTRIES-1:0]              inv_match;
  logic                               flush_start;

  // Context banks
  logic [CTX_BANKS-1:0]               bank_lookup_valid;
  logic [CTX_BANKS*ENTRY_ID_BITS-1:0] bank_lookup_id;
  logic [CTX_BANKS*KEY_BITS-1:0]      bank_lookup_key;
  logic [CTX_BANKS*7-1:0]             bank_lookup_set;
  logic [CTX_BANKS-1:0]               bank_lookup_blocked;
  logic [CTX_BANKS-1:0]               bank_result_valid;
  logic [CTX_BANKS*ENTRY_ID_BITS-1:0] bank_result_id;
  logic [CTX_BANKS-1:0]               bank_result_hit;
  logic [CTX_BANKS*128-1:0]           bank_result_ctx;
  logic [CTX_BANKS-1:0]               bank_fill_request;
  logic [KEY_BITS-1:0]                bank_fill_key;
  logic [127:0]                       bank_fill_ctx;
  logic [CTX_BANKS-1:0]               bank_fill_taken;

  // Translation banks
  logic [XLAT_BANKS-1:0]              xlat_lookup_valid;
  logic [15:0]                        xlat_lookup_page;
  logic [XLAT_BANKS-1:0]              xlat_lookup_hit;
  logic [XLAT_BANKS*40-1:0]           xlat_lookup_frame;
  logic [XLAT_BANKS-1:0]              xlat_fill_valid;
  logic [15:0]                        xlat_fill_page;
  logic [39:0]                        xlat_fill_frame;

  // Fetch and sweep
  logic                               sweep_busy;
  logic [CTX_BANKS-1:0]               bank_sweep_busy;
  logic                               xlat_sweep_busy;
  logic [7:0]                         sweep_set;
  logic                               fetch_idle;

  // Hold buffer and release
  logic                               hold_ready;
  logic [HOLD_ID_BITS-1:0]            hold_slot;
  logic                               hold_read_valid;
  logic [HOLD_ID_BITS-1:0]            hold_read_slot;
  logic [511:0]                       hold_read_data;
  logic [QUEUES-1:0]                  slot_busy;
  logic                               release_idle;

  // Reset synchronizers
  kpf_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .async_rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(rst_n)
  );

  // Clear the doorbell path on either reset
  assign doorbell_rst_n = core_rst_n & pcie_rst_n;

  kpf_reset_sync u_doorbell_core_reset_sync (
    .clk(core_clk),
    .async_rst_n(doorbell_rst_n),
    .test_mode(test_mode),
    .rst_n(doorbell_core_rst_n)
  );

  kpf_reset_sync u_doorbell_pcie_reset_sync (
    .clk(pcie_clk),
    .async_rst_n(doorbell_rst_n),
    .test_mode(test_mode),
    .rst_n(doorbell_pcie_rst_n)
  );

  // Doorbells
  db_ingress u_db_ingress (
    .core_clk(core_clk),
    .pcie_clk(pcie_clk),
    .core_rst_n(rst_n),
    .core_side_rst_n(doorbell_core_rst_n),
    .pcie_side_rst_n(doorbell_pcie_rst_n),
    .db_valid(db_valid),
    .db_data(db_data),
    .db_ready(db_ready),
    .slot_valid(slot_valid),
    .slot_stale(slot_stale),
    .slot_producer(slot_producer),
    .record_valid(record_valid),
    .record_slot(record_slot),
    .record_producer(record_producer)
  );

  // Input and registers
  scanner u_scanner (
    .clk(core_clk),
    .rst_n(rst_n),
    .din_valid(din_valid),
    .din_data(din_data),
    .din_ready(din_ready),
    .p1_valid(p1_valid),
    .p1_queue(p1_queue),
    .p1_inv(p1_inv),
    .p1_inv_key(p1_inv_key),
    .p1_key0(p1_key0),
    .p1_key1(p1_key1),
    .p1_key2(p1_key2),
    .p1_match_key0(p1_match_key0),
    .p1_match_key1(p1_match_key1),
    .p1_match_key2(p1_match_key2),
    .p1_group_key0(p1_group_key0),
    .p1_group_key1(p1_group_key1),
    .p1_group_key2(p1_group_key2),
    .p1_match_queue(p1_match_queue),
    .p1_key_valid(p1_key_valid),
    .p1_flush(p1_flush),
    .p1_fire(p1_fire),
    .win_ready(win_ready),
    .p1_wqe(p1_wqe),
    .p1_data(p1_data),
    .hold_ready(hold_ready),
    .sent_valid(sent_valid),
    .sent_queue(sent_queue),
    .sent_wqe(sent_wqe),
    .sweep_busy(sweep_busy),
    .fetch_idle(fetch_idle),
    .window_idle(window_idle),
    .release_idle(release_idle),
    .slot_busy(slot_busy),
    .key_table_base(key_table_base),
    .page_table_base(page_table_base),
    .translate(translate),
    .slot_enable(slot_enable),
    .slot_pd(slot_pd)
  );

  assign p1_accept = p1_fire & p1_valid;

  // Key window and fence table
  key_window #(
    .KW_ENTRIES(KW_ENTRIES)
  ) u_key_window (
    .clk(core_clk),
    .rst_n(rst_n),
    .p1_valid(p1_valid),
    .p1_queue(p1_queue),
    .p1_inv(p1_inv),
    .p1_inv_key(p1_inv_key),
    .p1_key0(p1_key0),
    .p1_key1(p1_key1),
    .p1_key2(p1_key2),
    .p1_match_key0(p1_match_key0),
    .p1_match_key1(p1_match_key1),
    .p1_match_key2(p1_match_key2),
    .p1_group_key0(p1_group_key0),
    .p1_group_key1(p1_group_key1),
    .p1_group_key2(p1_group_key2),
    .p1_match_queue(p1_match_queue),
    .p1_key_valid(p1_key_valid),
    .p1_flush(p1_flush),
    .win_ready(win_ready),
    .p1_fire(p1_fire),
    .bind_id0(bind_id0),
    .bind_id1(bind_id1),
    .bind_id2(bind_id2),
    .bind_valid(bind_valid),
    .inv_row(inv_row),
    .window_idle(window_idle),
    .entry_ready(entry_ready),
    .rd_id0(rd_id0),
    .rd_id1(rd_id1),
    .rd_id2(rd_id2),
    .rd_ctx0(rd_ctx0),
    .rd_ctx1(rd_ctx1),
    .rd_ctx2(rd_ctx2),
    .unbind_valid(unbind_valid),
    .unbind_id0(unbind_id0),
    .unbind_id1(unbind_id1),
    .unbind_id2(unbind_id2),
    .unbind_mask(unbind_mask),
    .drop_valid(drop_valid),
    .drop_row(drop_row),
    .lk_request(lk_request),
    .entry_key(entry_key),
    .entry_bank(entry_bank),
    .entry_set(entry_set),
    .lk_grant(lk_grant),
    .res_valid(res_valid),
    .res_id(res_id),
    .res_hit(res_hit),
    .res_ctx(res_ctx),
    .fetch_request(fetch_request),
    .fetch_grant(fetch_grant),
    .fill_valid(fill_valid),
    .fill_id(fill_id),
    .fill_ctx(fill_ctx),
    .inv_valid(inv_valid),
    .inv_key(inv_key),
    .inv_match(inv_match),
    .flush_start(flush_start),
    .sweep_busy(sweep_busy)
  );

  // Lookup crossbar
  ctx_xbar #(
    .KW_ENTRIES(KW_ENTRIES)
  ) u_ctx_xbar (
    .clk(core_clk),
    .rst_n(rst_n),
    .lk_request(lk_request),
    .entry_key(entry_key),
    .entry_bank(entry_bank),
    .entry_set(entry_set),
    .lk_grant(lk_grant),
    .bank_sweep_busy(bank_sweep_busy),
    .bank_lookup_valid(bank_lookup_valid),
    .bank_lookup_id(bank_lookup_id),
    .bank_lookup_key(bank_lookup_key),
    .bank_lookup_set(bank_lookup_set),
    .bank_lookup_blocked(bank_lookup_blocked),
    .bank_result_valid(bank_result_valid),
    .bank_result_id(bank_result_id),
    .bank_result_hit(bank_result_hit),
    .bank_result_ctx(bank_result_ctx),
    .res_valid(res_valid),
    .res_id(res_id),
    .res_hit(res_hit),
    .res_ctx(res_ctx)
  );

  // Context banks
  for (genvar bank = 0; bank < CTX_BANKS; bank++) begin : g_ctx_bank
    ctx_bank #(
      .BANK(2'(bank))
    ) u_ctx_bank (
      .clk(core_clk),
      .rst_n(rst_n),
      .lookup_valid(bank_lookup_valid[bank]),
      .lookup_id(bank_lookup_id[bank*ENTRY_ID_BITS +: ENTRY_ID_BITS]),
      .lookup_key(bank_lookup_key[bank*KEY_BITS +: KEY_BITS]),
      .lookup_set(bank_lookup_set[bank*7 +: 7]),
      .lookup_blocked(bank_lookup_blocked[bank]),
      .result_valid(bank_result_valid[bank]),
      .result_id(bank_result_id[bank*ENTRY_ID_BITS +: ENTRY_ID_BITS]),
      .result_hit(bank_result_hit[bank]),
      .result_ctx(bank_result_ctx[bank*128 +: 128]),
      .fill_request(bank_fill_request[bank]),
      .fill_key(bank_fill_key),
      .fill_ctx(bank_fill_ctx),
      .fill_taken(bank_fill_taken[bank]),
      .inv_valid(inv_valid),
      .inv_key(inv_key),
      .sweep_busy(bank_sweep_busy[bank]),
      .sweep_set(sweep_set)
    );
  end

  // Translation banks
  for (genvar bank = 0; bank < XLAT_BANKS; bank++) begin : g_xlat_bank
    xlat_bank u_xlat_bank (
      .clk(core_clk),
      .rst_n(rst_n),
      .lookup_valid(xlat_lookup_valid[bank]),
      .lookup_page(xlat_lookup_page),
      .lookup_hit(xlat_lookup_hit[bank]),
      .lookup_frame(xlat_lookup_frame[bank*40 +: 40]),
      .fill_valid(xlat_fill_valid[bank]),
      .fill_page(xlat_fill_page),
      .fill_frame(xlat_fill_frame),
      .sweep_busy(xlat_sweep_busy),
      .sweep_set(sweep_set)
    );
  end

  // Fetch unit and sweep
  fetch_unit #(
    .KW_ENTRIES(KW_ENTRIES)
  ) u_fetch_unit (
    .clk(core_clk),
    .rst_n(rst_n),
    .rst_async_n(rst_n),
    .fetch_request(fetch_request),
    .entry_key(entry_key),
    .fetch_grant(fetch_grant),
    .fill_valid(fill_valid),
    .fill_id(fill_id),
    .fill_ctx(fill_ctx),
    .inv_valid(inv_valid),
    .inv_key(inv_key),
    .inv_match(inv_match),
    .flush_start(flush_start),
    .key_table_base(key_table_base),
    .page_table_base(page_table_base),
    .translate(translate),
    .fch_req_valid(fch_req_valid),
    .fch_req_data(fch_req_data),
    .fch_req_ready(fch_req_ready),
    .fch_rsp_valid(fch_rsp_valid),
    .fch_rsp_data(fch_rsp_data),
    .fch_rsp_ready(fch_rsp_ready),
    .sweep_busy(sweep_busy),
    .bank_sweep_busy(bank_sweep_busy),
    .xlat_sweep_busy(xlat_sweep_busy),
    .sweep_set(sweep_set),
    .fetch_idle(fetch_idle),
    .bank_fill_request(bank_fill_request),
    .bank_fill_key(bank_fill_key),
    .bank_fill_ctx(bank_fill_ctx),
    .bank_fill_taken(bank_fill_taken),
    .xlat_lookup_valid(xlat_lookup_valid),
    .xlat_lookup_page(xlat_lookup_page),
    .xlat_lookup_hit(xlat_lookup_hit),
    .xlat_lookup_frame(xlat_lookup_frame),
    .xlat_fill_valid(xlat_fill_valid),
    .xlat_fill_page(xlat_fill_page),
    .xlat_fill_frame(xlat_fill_frame)
  );

  // Hold buffer
  hold_buffer u_hold_buffer (
    .clk(core_clk),
    .rst_n(rst_n),
    .write_valid(p1_accept),
    .write_data(p1_data),
    .write_ready(hold_ready),
    .write_slot(hold_slot),
    .read_valid(hold_read_valid),
    .read_slot(hold_read_slot),
    .read_data(hold_read_data)
  );

  // Release
  release_unit #(
    .KW_ENTRIES(KW_ENTRIES)
  ) u_release (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .insert_valid(p1_accept),
    .insert_queue(p1_queue),
    .insert_inv(p1_inv),
    .insert_wqe(p1_wqe),
    .insert_slot(hold_slot),
    .insert_slot_free(hold_ready),
    .bind_id0(bind_id0),
    .bind_id1(bind_id1),
    .bind_id2(bind_id2),
    .bind_valid(bind_valid),
    .inv_row(inv_row),
    .slot_enable(slot_enable),
    .slot_pd(slot_pd),
    .slot_valid(slot_valid),
    .slot_stale(slot_stale),
    .slot_producer(slot_producer),
    .record_valid(record_valid),
    .record_slot(record_slot),
    .record_producer(record_producer),
    .sent_valid(sent_valid),
    .sent_queue(sent_queue),
    .sent_wqe(sent_wqe),
    .slot_busy(slot_busy),
    .release_idle(release_idle),
    .hold_read_valid(hold_read_valid),
    .hold_read_slot(hold_read_slot),
    .hold_read_data(hold_read_data),
    .entry_ready(entry_ready),
    .rd_id0(rd_id0),
    .rd_id1(rd_id1),
    .rd_id2(rd_id2),
    .rd_ctx0(rd_ctx0),
    .rd_ctx1(rd_ctx1),
    .rd_ctx2(rd_ctx2),
    .unbind_valid(unbind_valid),
    .unbind_id0(unbind_id0),
    .unbind_id1(unbind_id1),
    .unbind_id2(unbind_id2),
    .unbind_mask(unbind_mask),
    .drop_valid(drop_valid),
    .drop_row(drop_row),
    .dout_valid(dout_valid),
    .dout_data(dout_data),
    .dout_ready(dout_ready)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
