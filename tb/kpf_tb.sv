// Aflao-KPF top-level testbench

`timescale 1ns/1ps

module kpf_tb;
  import kpf_tb_pkg::*;

  // Block ports
  logic core_clk = 1'b0;
  logic pcie_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic pcie_rst_n = 1'b1;
  logic din_valid = 1'b0;
  logic [511:0] din_data = '0;
  logic din_ready;
  logic dout_valid;
  logic [639:0] dout_data;
  logic dout_ready = 1'b0;
  logic fch_req_valid;
  logic [95:0] fch_req_data;
  logic fch_req_ready = 1'b0;
  logic fch_rsp_valid = 1'b0;
  logic [255:0] fch_rsp_data = '0;
  logic fch_rsp_ready;
  logic db_valid = 1'b0;
  logic [63:0] db_data = '0;
  logic db_ready;
  logic [15:0] scan_out;

  kpf_top dut (
    .core_clk(core_clk),
    .pcie_clk(pcie_clk),
    .core_rst_n(core_rst_n),
    .pcie_rst_n(pcie_rst_n),
    .din_valid(din_valid),
    .din_data(din_data),
    .din_ready(din_ready),
    .dout_valid(dout_valid),
    .dout_data(dout_data),
    .dout_ready(dout_ready),
    .fch_req_valid(fch_req_valid),
    .fch_req_data(fch_req_data),
    .fch_req_ready(fch_req_ready),
    .fch_rsp_valid(fch_rsp_valid),
    .fch_rsp_data(fch_rsp_data),
    .fch_rsp_ready(fch_rsp_ready),
    .db_valid(db_valid),
    .db_data(db_data),
    .db_ready(db_ready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );


  // Bench state, memory model and scoreboard
  kpf_bench bench = new();
  event db_transfer_event;
  event core_reset_event;

  // Edge times of the last transfers on din and db
  realtime din_transfer_time = 0.0;
  realtime db_transfer_time = 0.0;

  // Times at which each reset was last asserted
  realtime core_reset_time = 0.0;
  realtime pcie_reset_time = 0.0;

  // Extra length of the next pcie_clk low phase, in ns
  real pcie_stretch = 0.0;

  // ------------------------------------------------------------------
  // Core-clock edge: monitor, memory model and input driver

  always @(posedge core_clk) begin
    bit core_held;
    bit din_taken;
    bit rsp_taken;
    int index;
    int choices[$];
    read_t read;
    logic [63:0] filler;

    // Judge only edges after the assertion. A reset asserted at the instant
    // of an edge must clear the readies by the next edge, and in simulation
    // the value sampled at that edge races with the reset.
    core_held = !core_rst_n && core_reset_time < $realtime;

    // Readies and outputs under reset
    if (bench.checks_armed && core_held) begin
      if (din_ready === 1'b1)
        bench.fail("din_ready high at a core_clk edge during core reset");
      if (fch_rsp_ready === 1'b1)
        bench.fail("fch_rsp_ready high at a core_clk edge during core reset");
      if (bench.core_low_edges >= 1 && dout_valid === 1'b1)
        bench.fail("dout_valid high after the first core_clk edge of a core reset");
      if (bench.core_low_edges >= 1 && fch_req_valid === 1'b1)
        bench.fail("fch_req_valid high after the first core_clk edge of a core reset");
    end
    if (core_held) begin
      bench.core_low_edges++;
      bench.core_release_cycle = bench.cycle;
    end else begin
      bench.core_low_edges = 0;
    end

    din_taken = 1'b0;
    rsp_taken = 1'b0;
    if (core_rst_n && bench.checks_armed) begin
      // Responses are always taken
      if (bench.cycle > bench.core_release_cycle + 8 && fch_rsp_ready !== 1'b1)
        bench.fail("fch_rsp_ready low outside reset");
      if (fch_rsp_valid && fch_rsp_ready) begin
        rsp_taken = 1'b1;
        index = -1;
        foreach (bench.reads[i])
          if (bench.reads[i].tag == bench.rsp_tag)
            index = i;
        if (index >= 0) begin
          bench.on_response(bench.reads[index], bench.cycle);
          bench.reads.delete(index);
        end
        bench.rsp_busy = 1'b0;
      end

      // Held outputs
      if (bench.dout_hold && !(dout_valid === 1'b1 && dout_data === bench.dout_hold_data))
        bench.fail("dout_valid withdrawn or dout_data changed before the transfer");
      if (bench.req_hold && !(fch_req_valid === 1'b1 && fch_req_data === bench.req_hold_data))
        bench.fail("fch_req_valid withdrawn or fch_req_data changed before the transfer");
      bench.dout_hold = dout_valid === 1'b1 && dout_ready !== 1'b1;
      bench.dout_hold_data = dout_data;
      bench.req_hold = fch_req_valid === 1'b1 && fch_req_ready !== 1'b1;
      bench.req_hold_data = fch_req_data;

      // First sight of each output
      if (dout_valid === 1'b1 && !bench.dout_head_seen) begin
        index = int'(dout_data[12:8]);
        if (bench.pending[index].size() > 0 && bench.descs[bench.pending[index][0]].first_valid < 0)
          bench.descs[bench.pending[index][0]].first_valid = bench.cycle;
      end
      bench.dout_head_seen = dout_valid === 1'b1 && dout_ready !== 1'b1;

      // Transfers of this edge
      if (fch_req_valid === 1'b1 && fch_req_ready)
        bench.on_request(fch_req_data, bench.cycle);
      if (dout_valid === 1'b1 && dout_ready)
        bench.on_release(dout_data, bench.cycle);
      if (din_valid && din_ready === 1'b1) begin
        din_taken = 1'b1;
        din_transfer_time = $realtime;
        bench.on_accept(din_data, bench.cycle, din_transfer_time);
      end
    end

    // Next response
    if (!core_rst_n) begin
      fch_rsp_valid <= 1'b0;
      bench.rsp_busy = 1'b0;
    end else if (!bench.rsp_busy) begin
      choices.delete();
      foreach (bench.reads[i])
        if (bench.reads[i].ready_at <= bench.cycle)
          choices.push_back(i);
      if (choices.size() > 0 && !bench.chance(bench.rsp_gap_pct)) begin
        if (bench.reorder)
          index = choices[bench.rnd(choices.size())];
        else
          index = choices[0];
        read = bench.reads[index];
        bench.rsp_busy = 1'b1;
        bench.rsp_tag = read.tag;
        fch_rsp_valid <= 1'b1;
        filler = bench.rnd64();
        fch_rsp_data <= {filler[58:0], bench.rnd64(), read.error, read.tag, read.data};
      end else begin
        fch_rsp_valid <= 1'b0;
        fch_rsp_data <= {bench.rnd64(), bench.rnd64(), bench.rnd64(), bench.rnd64()};
      end
    end

    // Next input packet
    if (!din_valid || din_taken) begin
      if (bench.din_queue.size() > 0 && !bench.chance(bench.din_gap_pct)) begin
        din_valid <= 1'b1;
        din_data <= bench.din_queue.pop_front();
      end else begin
        din_valid <= 1'b0;
      end
    end

    // Watchdogs
    if (!bench.finishing && bench.cycle > bench.watchdog_cycles) begin
      bench.fail($sformatf("watchdog: run exceeded %0d cycles", bench.watchdog_cycles));
      bench.finish_run();
    end
    if (!bench.finishing && (bench.in_flight > 0 || din_valid) && bench.cycle > bench.last_progress + 5000) begin
      bench.fail($sformatf("no transfer on din or dout for 5000 cycles with %0d descriptors held", bench.in_flight));
      bench.stalled = 1'b1;
    end
    if (!bench.finishing && bench.errors >= 8)
      bench.finish_run();
    bench.cycle++;
  end

  // Readies chosen between edges
  always @(negedge core_clk) begin
    if (bench.dout_stall) begin
      dout_ready = 1'b0;
    end else if (bench.inv_stall_left > 0) begin
      dout_ready = 1'b0;
      bench.inv_stall_left--;
    end else if (bench.inv_stall_armed && dout_valid === 1'b1 && dout_data[7:0] == OP_LOCAL_INV
                 && dout_data[95:72] == bench.inv_stall_key) begin
      bench.inv_stall_armed = 1'b0;
      bench.inv_stall_left = 40;
      dout_ready = 1'b0;
    end else if (bench.dout_toggle != 0) begin
      dout_ready = bench.cycle[0];
    end else begin
      dout_ready = bench.chance(bench.dout_ready_pct);
    end
    fch_req_ready = bench.chance(bench.req_ready_pct);
  end

  // ------------------------------------------------------------------
  // PCIe-clock edge: doorbell driver

  always @(posedge pcie_clk) begin
    bit held;
    bit taken;
    int slot;

    // Judge db_ready only at edges after an assertion, as on the core side
    held = (!core_rst_n && core_reset_time < $realtime) || (!pcie_rst_n && pcie_reset_time < $realtime);
    if (bench.checks_armed && held && db_ready === 1'b1)
      bench.fail("db_ready high at a pcie_clk edge during a reset");
    taken = core_rst_n && pcie_rst_n && db_valid && db_ready === 1'b1;
    if (taken) begin
      slot = int'(db_data[4:0]);
      bench.db_log_cycle[slot].push_back(bench.cycle);
      bench.db_log_pi[slot].push_back(db_data[31:16]);
      bench.db_log_time[slot].push_back($realtime);
      bench.stale_record(slot, bench.cycle);
      db_transfer_time = $realtime;
      -> db_transfer_event;
    end
    if (!db_valid || taken) begin
      if (bench.db_queue.size() > 0 && !bench.chance(bench.db_gap_pct)) begin
        db_valid <= 1'b1;
        db_data <= bench.db_queue.pop_front();
      end else begin
        db_valid <= 1'b0;
      end
    end
    bench.pcie_cycle++;
  end

  // Resets take effect at assertion
  always @(negedge core_rst_n) begin
    bench.reset_log.push_back(bench.cycle);
    bench.reset_times.push_back($realtime);
    bench.core_reset_model();
    bench.stale_clear(bench.cycle);
    fch_rsp_valid = 1'b0;
    -> core_reset_event;
  end

  // Judge the held descriptors at a PCIe reset, then mark every slot stale outside a core reset, or when the core leaves reset first
  always @(negedge pcie_rst_n) begin
    bench.judge_held(bench.cycle);
    bench.reset_log.push_back(bench.cycle);
    bench.reset_times.push_back($realtime);
    if (core_rst_n)
      bench.stale_begin(bench.cycle);
  end

  always @(posedge core_rst_n) begin
    if (!pcie_rst_n)
      bench.stale_begin(bench.cycle);
  end

  // ------------------------------------------------------------------
  // Test steps

  task automatic cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic put(input packet_t packet);
    bench.din_queue.push_back(packet);
  endtask

  task automatic ring(input int slot, input logic [15:0] pi);
    logic [63:0] record;
    record = bench.rnd64();
    record[4:0] = 5'(slot);
    record[31:16] = pi;
    bench.pi_rung[slot] = pi;
    bench.db_queue.push_back(record);
  endtask

  // Ring well ahead of every descriptor that will be sent
  task automatic ring_ahead(input logic [31:0] mask);
    for (int s = 0; s < SLOTS; s++)
      if (mask[s])
        ring(s, bench.wqe_next[s] + 16'h3000);
  endtask

  function automatic logic [15:0] slot_pd_for(input int slot);
    return (slot % 8 == 7) ? 16'h1000 + 16'(slot) : PD_COMMON;
  endfunction

  // Registers for the plan view, sent in stream order
  task automatic configure(input logic [63:0] key_base, input logic [63:0] page_base, input bit translate,
                           input logic [31:0] mask);
    bench.plan_key_base = key_base;
    bench.plan_page_base = page_base;
    bench.plan_translate = translate;
    put(bench.make_write(REG_KEY_TABLE_BASE, key_base));
    put(bench.make_write(REG_PAGE_TABLE_BASE, page_base));
    put(bench.make_write(REG_MODE, {63'(bench.rnd64()) << 1} | 64'(translate)));
    for (int s = 0; s < SLOTS; s++) begin
      if (mask[s]) begin
        bench.plan_pd[s] = slot_pd_for(s);
        put(bench.make_write(REG_SLOT_CONFIG + 8'(s), {47'b0, 1'b1, bench.plan_pd[s]}));
      end
    end
  endtask

  task automatic set_slot(input int slot, input bit enable, input logic [15:0] pd);
    bench.plan_pd[slot] = pd;
    put(bench.make_write(REG_SLOT_CONFIG + 8'(slot), {32'(bench.rnd64()) & 32'hFFFE_0000, 15'b0, enable, pd}));
  endtask

  function automatic bit idle();
    return bench.din_queue.size() == 0 && !din_valid && bench.in_flight == 0 && bench.db_queue.size() == 0 && !db_valid;
  endfunction

  task automatic dump_pending();
    for (int s = 0; s < SLOTS; s++) begin
      if (bench.pending[s].size() > 0)
        bench.note($sformatf("  slot %0d holds %0d, head WQE %h opcode %h accepted at %0d, enabled %0d, doorbell %0d",
                       s, bench.pending[s].size(), bench.descs[bench.pending[s][0]].wqe, bench.descs[bench.pending[s][0]].data[7:0],
                       bench.descs[bench.pending[s][0]].accepted, bench.descs[bench.pending[s][0]].enabled,
                       bench.admitted_between(s, bench.descs[bench.pending[s][0]].wqe, bench.cycle, bench.cycle)));
      if (bench.pending[s].size() > 0)
        bench.note($sformatf("  its %0d key(s): %h %h %h", bench.descs[bench.pending[s][0]].count, bench.descs[bench.pending[s][0]].keys[0],
                       bench.descs[bench.pending[s][0]].keys[1], bench.descs[bench.pending[s][0]].keys[2]));
    end
    bench.note($sformatf("  %0d reads outstanding", bench.reads.size()));
    foreach (bench.reads[i])
      bench.note($sformatf("  tag %0d %s %h issued at %0d", bench.reads[i].tag, bench.reads[i].kind ? "page" : "context", bench.reads[i].address,
                     bench.reads[i].issued));
  endtask

  task automatic drain(input int limit, input string what);
    int waited;
    waited = 0;
    while (!idle()) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        bench.fail($sformatf("%s: not drained after %0d cycles, %0d held, %0d packets queued", what, limit, bench.in_flight,
                       bench.din_queue.size()));
        bench.stalled = 1'b1;
        forever
          cycles(1);
      end
    end
  endtask

  task automatic wait_accepted(input int limit);
    int waited;
    waited = 0;
    while (bench.din_queue.size() > 0 || din_valid) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        bench.fail("input not accepted in time");
        bench.stalled = 1'b1;
        forever
          cycles(1);
      end
    end
  endtask

  task automatic wait_doorbells();
    while (bench.db_queue.size() > 0 || db_valid)
      cycles(1);
  endtask

  task automatic throttle(input int depth);
    while (bench.din_queue.size() > depth)
      cycles(1);
  endtask

  function automatic int releases_between(input int slot, input longint first, input longint last);
    int count;
    count = 0;
    foreach (bench.slot_release_log[slot][i])
      if (bench.slot_release_log[slot][i] >= first && bench.slot_release_log[slot][i] <= last)
        count++;
    return count;
  endfunction

  // Assert resets and note the time
  task automatic assert_reset(input bit core, input bit pcie);
    if (core) begin
      core_reset_time = $realtime;
      core_rst_n = 1'b0;
    end
    if (pcie) begin
      pcie_reset_time = $realtime;
      pcie_rst_n = 1'b0;
    end
  endtask

  // Hold a reset low for a time in ns
  task automatic pulse_reset(input bit core, input bit pcie, input real length);
    assert_reset(core, pcie);
    #(length);
    core_rst_n = 1'b1;
    pcie_rst_n = 1'b1;
  endtask

  task automatic start_measure(input int group);
    bench.group_current = group;
    bench.group_release_cycles.delete();
    bench.group_accept_cycles.delete();
    bench.group_latency_max = 0;
    bench.group_latency_min = 1000000;
    bench.in_flight_peak = bench.in_flight;
  endtask

  // Random descriptor of the mixed workload
  function automatic packet_t random_descriptor(input logic [31:0] mask, input int fresh_pct, input int inv_pct);
    int slot;
    int count;
    int pick;
    logic [23:0] keys [3];
    logic [7:0] opcode;
    do
      slot = bench.rnd(SLOTS);
    while (!mask[slot]);
    if (bench.chance(inv_pct))
      return bench.make_inv(slot, bench.hot_key());
    pick = bench.rnd(100);
    count = pick < 5 ? 0 : pick < 15 ? 1 : pick < 35 ? 2 : 3;
    for (int n = 0; n < 3; n++) begin
      pick = bench.rnd(100);
      if (pick < fresh_pct)
        keys[n] = bench.fresh_key();
      else if (pick < fresh_pct + 10 && n > 0)
        keys[n] = keys[n - 1];
      else
        keys[n] = bench.hot_key();
    end
    opcode = OP_SEND;
    if (bench.chance(5)) begin
      opcode = 8'(bench.rnd64());
      if (opcode == OP_LOCAL_INV || opcode == OP_REG_WRITE || opcode == OP_FLUSH)
        opcode = 8'hFF;
    end
    return bench.make_send(slot, count, keys[0], keys[1], keys[2], opcode);
  endfunction

  // Warm the cache with every hot key
  task automatic warm_pools(input int slot);
    for (int i = 0; i < 24; i++)
      put(bench.make_send(slot, 3, bench.pool[i % 4][i], bench.pool[(i + 1) % 4][i], bench.pool[(i + 2) % 4][i]));
    for (int i = 0; i < 24; i++)
      put(bench.make_send(slot, 3, bench.pool[(i + 3) % 4][i], bench.pool[(i + 1) % 4][(i + 7) % 24], bench.pool[(i + 2) % 4][(i + 13) % 24]));
    drain(20000, "warm-up");
  endtask

  // ------------------------------------------------------------------
  // Runs

  task automatic test_workload();
    longint start;
    int count;
    bench.build_pools();
    configure(64'h0000_0040_0000_0000, '0, 1'b0, 32'h0000_00FF);
    ring_ahead(32'h0000_00FF);
    bench.delay_min = 8;
    bench.delay_max = 40;
    start = bench.cycle;
    bench.note("mixed traffic on 8 slots, 3600 descriptors");
    for (int i = 0; i < 3600; i++) begin
      if (bench.chance(2) && i > 100) begin
        logic [23:0] key;
        key = bench.hot_key();
        if (bench.chance(50))
          bench.inv_change[key].push_back(bench.new_context());
        put(bench.make_inv(bench.rnd(8), key));
      end else begin
        put(random_descriptor(32'h0000_00FF, 8, 0));
      end
      throttle(48);
      if (i % 600 == 599)
        bench.note($sformatf("%0d descriptors sent, %0d released", i + 1, bench.total_released));
    end
    drain(20000, "workload");
    count = int'(bench.cycle - start);
    bench.note($sformatf("workload done in %0d cycles, %0d reads, peak %0d outstanding", count, bench.total_requests, bench.outstanding_peak));
    $display("FIGURE cycles %0d", count);
  endtask

  // Steady window of bank-distinct hits
  task automatic hit_window(input int slot, input int group, output int percent, output int latency,
                            output int peak, output int entries);
    longint start;
    longint first;
    longint last;
    int outputs;
    int window;
    int reads_in_window;
    int dense;
    int slot_now;
    for (int b = 0; b < 4; b++)
      bench.pool_next[b] = 0;
    start_measure(group);
    for (int i = 0; i < 1100; i++) begin
      slot_now = slot >= 0 ? slot : i % SLOTS;
      put(bench.make_send(slot_now, 3, bench.pool_key(i % 4), bench.pool_key((i + 1) % 4), bench.pool_key((i + 2) % 4)));
    end
    drain(20000, "hit window");
    window = 1024;
    first = bench.group_release_cycles[0];
    outputs = 0;
    foreach (bench.group_release_cycles[i])
      if (bench.group_release_cycles[i] >= first && bench.group_release_cycles[i] < first + window)
        outputs++;
    last = bench.group_release_cycles[bench.group_release_cycles.size() - 1];
    reads_in_window = 0;
    foreach (bench.request_cycles[i])
      if (bench.request_cycles[i] >= bench.group_accept_cycles[0] && bench.request_cycles[i] <= last)
        reads_in_window++;
    if (reads_in_window != 0)
      bench.fail($sformatf("%0d reads during a window of cache hits", reads_in_window));

    // Window entries held from E1 to E9 of each descriptor
    entries = 0;
    for (int i = 0; i < bench.group_accept_cycles.size(); i++) begin
      dense = 0;
      for (int j = i; j < bench.group_accept_cycles.size() && bench.group_accept_cycles[j] < bench.group_accept_cycles[i] + 8; j++)
        dense++;
      if (3 * dense > entries)
        entries = 3 * dense;
    end
    percent = 100 * outputs / window;
    latency = bench.group_latency_max;
    peak = bench.in_flight_peak;
    bench.note($sformatf("%s: %0d outputs in %0d cycles, latency %0d to %0d, %0d in flight at most",
                   slot >= 0 ? "single slot" : "all slots", outputs, window, bench.group_latency_min, bench.group_latency_max, peak));
    if (bench.group_latency_max != HIT_LATENCY || bench.group_latency_min != HIT_LATENCY)
      bench.fail($sformatf("hit latency %0d to %0d cycles, the interface gives %0d", bench.group_latency_min, bench.group_latency_max,
                     HIT_LATENCY));
    if (outputs < window)
      bench.fail($sformatf("hit throughput %0d of %0d cycles, the interface gives one descriptor per cycle", outputs, window));
    bench.group_current = 0;
  endtask

  // Next unused key at or above a start with a given bank and set
  function automatic logic [23:0] key_in_set(inout logic [23:0] start, input int bank, input logic [6:0] set);
    logic [23:0] key;
    key = start;
    while (bank_of(key) != 2'(bank) || set_of(key) != set)
      key = key + 24'd1;
    start = key + 24'd1;
    bench.setup_key(key);
    return key;
  endfunction

  // Two ways filled in each of two sets that differ in one set bit
  task automatic check_set_pairs();
    logic [23:0] start;
    logic [23:0] keys [4];
    logic [23:0] burst [48];
    logic [23:0] starts [4];
    logic [6:0] set;
    int count;

    // Burst of misses over every fetch tag, each key alone in its set
    bench.note("48 misses in one burst on every bank fold, then the same keys again");
    starts = '{24'h580000, 24'h590000, 24'h5A0000, 24'h5B0000};
    for (int i = 0; i < 48; i++)
      burst[i] = key_in_set(starts[(i / 4) % 4], i % 4, 7'(i * 2 + 1));
    for (int i = 0; i < 48; i += 3)
      put(bench.make_send((i / 3) % 8, 3, burst[i], burst[i + 1], burst[i + 2]));
    drain(3000, "miss burst");
    for (int i = 0; i < 48; i += 3)
      put(bench.make_send((i / 3) % 8 + 8, 3, burst[(i + 5) % 48], burst[(i + 22) % 48], burst[(i + 40) % 48]));
    drain(3000, "miss burst again");
    for (int i = 0; i < 48; i++) begin
      count = bench.request_count(1'b0, bench.context_address(bench.plan_key_base, burst[i]));
      if (count != 1)
        bench.fail($sformatf("key %h, alone in bank %0d set %h, was read %0d times", burst[i], bank_of(burst[i]), set_of(burst[i]), count));
    end
    start = 24'h5A0000;
    for (int bank = 0; bank < 4; bank++) begin
      for (int flip = 0; flip < 7; flip += 3) begin
        set = 7'h35 ^ 7'(bank * 17);
        set[flip] = 1'b0;
        bench.note($sformatf("bank %0d: two keys in set %h and two in set %h", bank, set, set | (7'd1 << flip)));
        keys[0] = key_in_set(start, bank, set);
        keys[1] = key_in_set(start, bank, set);
        keys[2] = key_in_set(start, bank, set | (7'd1 << flip));
        keys[3] = key_in_set(start, bank, set | (7'd1 << flip));
        put(bench.make_send(bank, 2, keys[0], keys[1], '0));
        drain(2000, "set pair fill");
        put(bench.make_send(bank, 2, keys[2], keys[3], '0));
        drain(2000, "set pair fill");
        put(bench.make_send(bank, 3, keys[1], keys[2], keys[0]));
        put(bench.make_send(bank + 4, 1, keys[3], '0, '0));
        drain(2000, "set pair hits");
        for (int k = 0; k < 4; k++) begin
          count = bench.request_count(1'b0, bench.context_address(bench.plan_key_base, keys[k]));
          if (count != 1)
            bench.fail($sformatf("key %h in bank %0d set %h was read %0d times with only two keys in its set",
                                 keys[k], bank, set_of(keys[k]), count));
        end
      end
    end
  endtask

  task automatic test_hit_rate();
    int percent_all;
    int percent_one;
    int latency_all;
    int latency_one;
    int peak_all;
    int peak_one;
    int entries_all;
    int entries_one;
    bench.build_pools();
    configure('0, '0, 1'b0, '1);
    ring_ahead('1);
    bench.note("warming 96 keys, 24 on each context bank");
    warm_pools(0);
    bench.note("window over all 32 slots");
    hit_window(-1, 1, percent_all, latency_all, peak_all, entries_all);
    bench.note("window on slot 0 alone");
    hit_window(0, 2, percent_one, latency_one, peak_one, entries_one);
    check_set_pairs();
    $display("FIGURE hit_throughput_pct %0d", percent_all < percent_one ? percent_all : percent_one);
    $display("FIGURE hit_latency_cycles %0d", latency_all > latency_one ? latency_all : latency_one);
    $display("FIGURE hit_in_flight_peak %0d", peak_all > peak_one ? peak_all : peak_one);
    $display("FIGURE hit_window_entries %0d", entries_all > entries_one ? entries_all : entries_one);
  endtask

  task automatic test_miss_order();
    logic [15:0] pages [6];
    logic [23:0] key;
    logic [23:0] keys [3];
    int reads_before [4];
    int after;
    pages = '{16'h0012, 16'h0013, 16'h0112, 16'h0200, 16'h0301, 16'h0402};
    bench.build_pools();
    configure(64'h0000_0000_0100_0000, 64'h0000_0007_7700_0005, 1'b1, 32'h0000_003F);
    for (int p = 0; p < 6; p++)
      bench.setup_page(pages[p], p < 4 ? 0 : p == 4 ? 1 : 2);
    ring_ahead(32'h0000_003F);
    bench.delay_min = 20;
    bench.delay_max = 220;
    bench.reorder = 1'b1;

    // Misses, out of order
    bench.note("180 descriptors of fresh keys on six pages, responses out of order");
    for (int i = 0; i < 180; i++) begin
      for (int n = 0; n < 3; n++) begin
        int pick;
        pick = bench.rnd(100);
        if (pick < 70)
          keys[n] = bench.fresh_key_in_page(pages[bench.rnd(4)]);
        else if (pick < 78)
          keys[n] = bench.fresh_key_in_page(pages[4]);
        else if (pick < 86)
          keys[n] = bench.fresh_key_in_page(pages[5]);
        else begin
          keys[n] = bench.fresh_key_in_page(pages[bench.rnd(4)]);
          bench.mem_error[bench.key_address(1'b1, bench.plan_key_base, bench.plan_page_base, keys[n], bench.cycle + 1)] = 1'b1;
        end
      end
      put(bench.make_send(bench.rnd(6), 1 + bench.rnd(3), keys[0], keys[1], keys[2]));
      throttle(16);
    end
    drain(30000, "misses");
    bench.note($sformatf("peak %0d reads outstanding", bench.outstanding_peak));
    $display("FIGURE miss_outstanding_peak %0d", bench.outstanding_peak);

    // One read for a key repeated while its entry is open
    bench.note("six descriptors naming one missing key");
    key = bench.fresh_key_in_page(pages[0]);
    bench.delay_override[bench.key_address(1'b1, bench.plan_key_base, bench.plan_page_base, key, bench.cycle + 1)] = 150;
    put(bench.make_send(1, 3, key, key, key));
    for (int i = 0; i < 5; i++)
      put(bench.make_send(1, 3, bench.fresh_key_in_page(pages[1]), key, bench.hot_key()));
    drain(5000, "repeated key");
    after = bench.request_count(1'b0, bench.key_address(1'b1, bench.plan_key_base, bench.plan_page_base, key, bench.cycle + 1));
    if (after != 1)
      bench.fail($sformatf("key %h named by six descriptors while its entry was open was read %0d times", key, after));

    // No page-table read for a cached page
    bench.note("fresh keys on cached pages");
    for (int p = 0; p < 4; p++)
      reads_before[p] = bench.request_count(1'b1, bench.pte_address(bench.plan_page_base, {pages[p], 8'h00}));
    for (int i = 0; i < 60; i++)
      put(bench.make_send(bench.rnd(6), 3, bench.fresh_key_in_page(pages[bench.rnd(4)]), bench.fresh_key_in_page(pages[bench.rnd(4)]),
                    bench.fresh_key_in_page(pages[bench.rnd(4)])));
    drain(20000, "cached pages");
    for (int p = 0; p < 4; p++) begin
      after = bench.request_count(1'b1, bench.pte_address(bench.plan_page_base, {pages[p], 8'h00}));
      if (after != reads_before[p])
        bench.fail($sformatf("page %h was cached but read again %0d times", pages[p], after - reads_before[p]));
    end

    // In order with long delays
    bench.note("in-order responses");
    bench.reorder = 1'b0;
    for (int i = 0; i < 40; i++)
      put(bench.make_send(bench.rnd(6), 3, bench.fresh_key_in_page(pages[bench.rnd(4)]), bench.hot_key(), bench.fresh_key_in_page(pages[bench.rnd(4)])));
    drain(20000, "in order");
  endtask

  task automatic test_backpressure();
    logic [23:0] keys [3];
    int bank;
    int slot;
    bench.build_pools();
    configure(64'h0000_1234_5678_9AB7, '0, 1'b0, 32'h0000_0FFF);
    bench.din_gap_pct = 30;
    bench.dout_ready_pct = 55;
    bench.req_ready_pct = 60;
    bench.rsp_gap_pct = 30;
    bench.db_gap_pct = 50;
    bench.delay_min = 4;
    bench.delay_max = 120;
    bench.note("1200 descriptors with gaps on every port, doorbells rung per descriptor");
    for (int i = 0; i < 1200; i++) begin
      if (i == 400) begin
        bench.note("dout_ready toggling each cycle");
        bench.dout_toggle = 1;
      end
      if (i == 800)
        bench.dout_toggle = 0;
      slot = bench.chance(40) ? 0 : bench.rnd(12);
      if (bench.chance(25)) begin
        bank = bench.rnd(4);
        keys[0] = bench.fresh_key_on_bank(bank);
        keys[1] = bench.chance(50) ? bench.fresh_key_on_bank(bank) : bench.pool_key(bank);
        keys[2] = bench.chance(50) ? bench.pool_key(bank) : bench.fresh_key_on_bank((bank + 1) % 4);
      end else begin
        for (int n = 0; n < 3; n++)
          keys[n] = bench.chance(20) ? bench.fresh_key() : bench.hot_key();
      end
      ring(slot, bench.wqe_next[slot] + 16'd1);
      put(bench.make_send(slot, bench.chance(85) ? 3 : bench.rnd(3), keys[0], keys[1], keys[2]));
      throttle(8);
      if (i % 300 == 299)
        bench.note($sformatf("%0d descriptors sent, %0d released", i + 1, bench.total_released));
    end
    drain(40000, "back-pressure");
  endtask

  task automatic test_review_fence();
    logic [23:0] key;
    logic [23:0] miss_key;
    longint inv_release;
    longint follower_release;
    int during;
    bench.build_pools();
    configure('0, '0, 1'b0, 32'h0000_00FF);
    ring_ahead(32'h0000_00FF);
    warm_pools(0);

    // L2a: cached key with no window entry
    bench.note("L2a: LOCAL_INV of a cached key, then a send naming it on the same slot");
    for (int round = 0; round < 6; round++) begin
      key = bench.pool[round % 4][round];
      bench.inv_change[key].push_back(bench.new_context());
      put(bench.make_inv(1, key));
      if (round % 2 == 1)
        put(bench.make_send(2, 3, bench.hot_key(), bench.hot_key(), bench.hot_key()));
      put(bench.make_send(1, 3, key, bench.hot_key(), key));
      drain(2000, "L2a");
    end

    // Refetch sees memory as changed at the LOCAL_INV transfer
    bench.note("LOCAL_INV held at dout for 40 cycles while its follower waits");
    for (int round = 0; round < 3; round++) begin
      key = bench.pool[(round + 1) % 4][round + 8];
      bench.inv_change[key].push_back(bench.new_context());
      bench.inv_stall_key = key;
      bench.inv_stall_armed = 1'b1;
      put(bench.make_inv(3, key));
      put(bench.make_send(3, 2, key, bench.hot_key(), '0));
      put(bench.make_send(4, 1, key, '0, '0));
      drain(2000, "refetch");
    end

    // L2b: two LOCAL_INVs of one key from two slots
    for (int order = 0; order < 2; order++) begin
      int first_slot;
      int second_slot;
      first_slot = order == 0 ? 5 : 6;
      second_slot = order == 0 ? 6 : 5;
      bench.note($sformatf("L2b: LOCAL_INVs on slots 5 and 6, slot %0d released first", first_slot));
      key = bench.pool[2][order + 16];
      ring(5, bench.wqe_next[5]);
      ring(6, bench.wqe_next[6]);
      wait_doorbells();
      bench.inv_change[key].push_back(bench.new_context());
      bench.inv_change[key].push_back(bench.new_context());
      put(bench.make_inv(5, key));
      put(bench.make_inv(6, key));
      put(bench.make_send(5, 3, key, bench.hot_key(), key));
      put(bench.make_send(6, 3, bench.hot_key(), key, bench.hot_key()));
      cycles(60);
      ring(first_slot, bench.wqe_next[first_slot] + 16'h3000);
      cycles(100);
      ring(second_slot, bench.wqe_next[second_slot] + 16'h3000);
      drain(3000, "L2b");
    end

    // O5: a stream on slot 2 keeps its rate while slot 1 refetches
    bench.note("O5: miss and LOCAL_INV on slot 1, stream naming the key on slot 2");
    miss_key = bench.fresh_key();
    bench.delay_override[bench.context_address(bench.plan_key_base, miss_key)] = 100;
    bench.inv_change[miss_key].push_back(bench.new_context());
    put(bench.make_send(1, 1, miss_key, '0, '0));
    put(bench.make_inv(1, miss_key));
    put(bench.make_send(1, 2, miss_key, bench.hot_key(), '0));
    for (int i = 0; i < 300; i++)
      put(bench.make_send(2, 1, miss_key, '0, '0));
    drain(5000, "O5");
    inv_release = bench.descs[pending_last_id(1, 1)].released;
    follower_release = bench.descs[pending_last_id(1, 0)].released;
    during = releases_between(2, inv_release + 1, follower_release - 1);
    bench.note($sformatf("slot 2 released %0d descriptors in the %0d cycles of slot 1's refetch", during,
                   follower_release - inv_release - 1));
    $display("FIGURE o5_other_slot_releases %0d", during);
    if (4 * during < 3 * (follower_release - inv_release - 1))
      bench.fail("slot 2 lost its rate while slot 1 waited for its refetch");

    // Merged key that is already ready
    bench.note("merged ready key picked early, 30 rounds");
    for (int round = 0; round < 30; round++) begin
      key = bench.hot_key();
      miss_key = bench.fresh_key();
      bench.delay_override[bench.context_address(bench.plan_key_base, miss_key)] = 60 + bench.rnd(40);
      put(bench.make_send(3, 2, key, miss_key, '0));
      put(bench.make_send(4 + round % 3, 1, key, '0, '0));
      if (round % 2 == 0)
        put(bench.make_send(4 + round % 3, 2, key, key, '0));
      drain(2000, "merged key");
    end

    // Repeated LOCAL_INVs of one key on one slot at full rate
    bench.note("LOCAL_INVs of one key back to back on slot 1, each followed by a send naming it");
    for (int round = 0; round < 4; round++) begin
      key = bench.hot_key();
      for (int i = 0; i < 6; i++) begin
        if (bench.chance(50))
          bench.inv_change[key].push_back(bench.new_context());
        put(bench.make_inv(1, key));
        if (i % 2 == 1)
          put(bench.make_inv(1, key));
        put(bench.make_send(1 + round % 2, 2, key, bench.hot_key(), '0));
      end
      drain(3000, "repeated LOCAL_INV");
    end

    // At most eight LOCAL_INVs in flight
    bench.note("ten LOCAL_INVs on an unrung slot");
    ring(6, bench.wqe_next[6]);
    wait_doorbells();
    for (int i = 0; i < 10; i++)
      put(bench.make_inv(6, bench.hot_key()));
    put(bench.make_send(7, 3, bench.hot_key(), bench.hot_key(), bench.hot_key()));
    cycles(300);
    if (bench.inv_pending < INV_LIMIT || bench.inv_pending > INV_LIMIT + 2)
      bench.fail($sformatf("%0d LOCAL_INVs accepted on an unrung slot, expected %0d rows and at most two more in the skid",
                     bench.inv_pending, INV_LIMIT));
    if (bench.pending[7].size() != 0 && bench.inv_pending < INV_LIMIT + 2)
      bench.fail("a send behind a ninth LOCAL_INV passed it");
    ring(6, bench.wqe_next[6] + 16'h3000);
    drain(3000, "LOCAL_INV limit");

    // Eight fences on two slots, the later slot released first
    for (int round = 0; round < 2; round++) begin
      logic [23:0] inv_keys [8];
      int inv_slots [8];
      int first_slot;
      first_slot = round == 0 ? 6 : 5;
      bench.note($sformatf("eight LOCAL_INVs alternating on slots 5 and 6, slot %0d released first", first_slot));
      ring(5, bench.wqe_next[5]);
      ring(6, bench.wqe_next[6]);
      wait_doorbells();
      for (int i = 0; i < 8; i++) begin
        inv_keys[i] = bench.pool[i % 4][i / 4 + 10 + 2 * round];
        inv_slots[i] = (i % 2 == round) ? 5 : 6;
        if (i % 3 != 2)
          bench.inv_change[inv_keys[i]].push_back(bench.new_context());
        put(bench.make_inv(inv_slots[i], inv_keys[i]));
      end
      put(bench.make_send(7, 3, bench.hot_key(), bench.hot_key(), bench.hot_key()));
      for (int i = 0; i < 8; i++)
        put(bench.make_send(inv_slots[i], 2, inv_keys[i], inv_keys[(i + 2) % 8], '0));
      cycles(100);
      if (bench.inv_pending != INV_LIMIT)
        bench.fail($sformatf("%0d LOCAL_INVs held after eight on unrung slots", bench.inv_pending));
      if (bench.pending[7].size() != 0)
        bench.fail("a send behind eight LOCAL_INVs was held, so fewer than eight fence rows were free");
      ring(first_slot, bench.wqe_next[first_slot] + 16'h3000);
      cycles(80);
      ring(11 - first_slot, bench.wqe_next[11 - first_slot] + 16'h3000);
      drain(3000, "fences released out of order");
    end

    // Every fence row free again
    bench.note("eight LOCAL_INVs on an unrung slot after the rows were released out of order, then a send on slot 7");
    ring(6, bench.wqe_next[6]);
    wait_doorbells();
    for (int i = 0; i < 8; i++)
      put(bench.make_inv(6, bench.pool[i % 4][i / 4 + 16]));
    put(bench.make_send(7, 3, bench.hot_key(), bench.hot_key(), bench.hot_key()));
    cycles(300);
    if (bench.pending[7].size() != 0 || bench.din_queue.size() != 0)
      bench.fail("a send behind eight LOCAL_INVs was held, so fewer than eight fence rows were free");
    ring(6, bench.wqe_next[6] + 16'h3000);
    drain(3000, "fence rows free");
  endtask

  // Identifier of a released descriptor of a slot, counted back from the newest
  function automatic int pending_last_id(input int slot, input int back);
    int seen;
    seen = 0;
    for (int i = bench.descs.size() - 1; i >= 0; i--) begin
      if (bench.descs[i].slot == slot && !bench.descs[i].dropped) begin
        if (seen == back)
          return i;
        seen++;
      end
    end
    return 0;
  endfunction

  task automatic test_review_slots();
    logic [23:0] miss_key;
    logic [23:0] held_keys[$];
    longint miss_start;
    longint miss_end;
    int during;
    int id;
    bench.build_pools();
    configure('0, '0, 1'b0, 32'h0000_1FFF);
    ring_ahead(32'h0000_1FF7);
    warm_pools(0);

    // O4: a 100-bench.cycle miss on slot 7 while slots 8 and 9 alternate
    bench.note("O4: 100-cycle miss on slot 7, slots 8 and 9 alternating");
    for (int b = 0; b < 4; b++)
      bench.pool_next[b] = 0;
    miss_key = bench.fresh_key();
    bench.delay_override[bench.context_address(bench.plan_key_base, miss_key)] = 100;
    put(bench.make_send(7, 3, miss_key, bench.pool_key(1), bench.pool_key(2)));
    for (int i = 0; i < 300; i++)
      put(bench.make_send(8 + i % 2, 3, bench.pool_key(i % 4), bench.pool_key((i + 1) % 4), bench.pool_key((i + 2) % 4)));
    drain(5000, "O4");
    id = pending_last_id(7, 0);
    miss_start = bench.descs[id].accepted;
    miss_end = bench.descs[id].released;
    during = releases_between(8, miss_start, miss_end) + releases_between(9, miss_start, miss_end);
    bench.note($sformatf("slots 8 and 9 released %0d descriptors during the %0d-cycle miss", during, miss_end - miss_start));
    $display("FIGURE o4_releases_during_miss %0d", during);
    if (2 * during < miss_end - miss_start)
      bench.fail("other slots stalled during a miss on slot 7");

    // L3: one descriptor under the waiting limit on slot 3 leaves three entries for slot 5
    bench.note($sformatf("L3: %0d unrung slot-3 descriptors with %0d fresh keys, then slot 5, then slot 3 disabled", WAITING_LIMIT - 1, 3 * (WAITING_LIMIT - 1)));
    ring(3, bench.wqe_next[3]);
    wait_doorbells();
    held_keys.delete();
    for (int i = 0; i < WAITING_LIMIT - 1; i++) begin
      logic [23:0] keys [3];
      for (int n = 0; n < 3; n++) begin
        keys[n] = bench.fresh_key();
        held_keys.push_back(keys[n]);
      end
      put(bench.make_send(3, 3, keys[0], keys[1], keys[2]));
    end
    wait_accepted(2000);
    cycles(200);
    for (int i = 0; i < 40; i++)
      put(bench.make_send(5, 3, held_keys[bench.rnd(3 * (WAITING_LIMIT - 1))], held_keys[bench.rnd(3 * (WAITING_LIMIT - 1))], i % 4 == 0 ? bench.fresh_key() : held_keys[bench.rnd(3 * (WAITING_LIMIT - 1))]));
    wait_accepted(3000);
    cycles(100);
    if (bench.pending[5].size() != 0)
      bench.fail($sformatf("slot 5 holds %0d descriptors while slot 3 waits for its doorbell", bench.pending[5].size()));
    if (bench.pending[3].size() != WAITING_LIMIT - 1)
      bench.fail($sformatf("slot 3 holds %0d descriptors without a doorbell", bench.pending[3].size()));
    set_slot(3, 1'b0, bench.plan_pd[3]);
    put(bench.make_send(5, 3, bench.hot_key(), bench.hot_key(), bench.hot_key()));
    drain(3000, "L3 disable");
    set_slot(3, 1'b1, slot_pd_for(3));
    ring(3, bench.wqe_next[3] + 16'h3000);

    // L3: two descriptors over the waiting limit, a doorbell frees them
    bench.note($sformatf("L3: %0d unrung slot-3 descriptors with fresh keys, then slot 5, then the slot-3 doorbell", WAITING_LIMIT + 2));
    ring(3, bench.wqe_next[3]);
    wait_doorbells();
    for (int i = 0; i < WAITING_LIMIT + 2; i++)
      put(bench.make_send(3, 3, bench.fresh_key(), bench.fresh_key(), bench.fresh_key()));
    for (int i = 0; i < 20; i++)
      put(bench.make_send(5, 1, bench.fresh_key(), '0, '0));
    cycles(400);
    bench.note($sformatf("slot 5 released %0d of 20 while slot 3 held %0d", 20 - bench.pending[5].size() - bench.din_queue.size()
                   - (din_valid ? 1 : 0), bench.pending[3].size()));
    ring(3, bench.wqe_next[3] + 16'h3000);
    drain(3000, "L3 doorbell");

    // L5: PD write between descriptors of slot 4
    for (int held = 0; held < 2; held++) begin
      logic [15:0] pd;
      bench.note($sformatf("L5: slot-4 descriptors around a PD write, %s", held ? "doorbell held" : "doorbell rung"));
      if (held) begin
        ring(4, bench.wqe_next[4]);
        wait_doorbells();
      end
      for (int i = 0; i < 6; i++)
        put(bench.make_send(4, 3, bench.hot_key(), bench.hot_key(), bench.hot_key()));
      pd = held ? PD_COMMON : 16'h0BAD;
      set_slot(4, 1'b1, pd);
      for (int i = 0; i < 6; i++)
        put(bench.make_send(4, 3, bench.hot_key(), bench.hot_key(), bench.hot_key()));
      if (held) begin
        cycles(200);
        if (bench.pending[4].size() < 6 || bench.pending[4].size() > 7)
          bench.fail($sformatf("slot 4 holds %0d descriptors while its PD write waits, expected 6 and one in the skid",
                         bench.pending[4].size()));
        ring(4, bench.wqe_next[4] + 16'h3000);
      end
      drain(3000, "L5");
    end

    // Disable after a PCIe reset, with traffic behind it
    bench.note("disable of slot 10 after a PCIe reset, traffic on slots 11 and 12 behind it");
    ring(10, bench.wqe_next[10] + 16'd2);
    wait_doorbells();
    for (int i = 0; i < 5; i++)
      put(bench.make_send(10, 3, bench.hot_key(), bench.hot_key(), bench.hot_key()));
    wait_accepted(1000);
    cycles(30);
    #(0.41);
    pulse_reset(1'b0, 1'b1, 20.0);
    cycles(4);
    ring_ahead(32'h0000_1800);
    set_slot(10, 1'b0, bench.plan_pd[10]);
    for (int i = 0; i < 60; i++)
      put(bench.make_send(11 + i % 2, 3, bench.hot_key(), bench.hot_key(), bench.fresh_key()));
    drain(3000, "disable after PCIe reset");
  endtask

  task automatic test_doorbell();
    longint sent;
    bench.build_pools();
    configure('0, '0, 1'b0, 32'h0000_00FF);
    ring_ahead(32'h0000_00F7);
    warm_pools(0);

    // Gate edges: distance 0, 32768 and a doorbell moved back
    bench.note("doorbell distances 0 and 32768, and a doorbell moved back");
    bench.wqe_next[3] = 16'h7FF0;
    ring(3, 16'h7FF0);
    wait_doorbells();
    put(bench.make_send(3, 1, bench.hot_key(), '0, '0));
    cycles(150);
    if (bench.pending[3].size() != 1)
      bench.fail("slot 3 released a descriptor whose WQE index equals the producer index");
    ring(3, 16'hFFF0);
    cycles(150);
    if (bench.pending[3].size() != 1)
      bench.fail("slot 3 released a descriptor 32768 behind the producer index");
    ring(3, 16'h7FF1);
    drain(1000, "doorbell distances");
    ring(3, 16'h8100);
    wait_doorbells();
    ring(3, 16'h7FF0);
    wait_doorbells();
    cycles(20);
    put(bench.make_send(3, 1, bench.hot_key(), '0, '0));
    cycles(150);
    if (bench.pending[3].size() != 1)
      bench.fail("slot 3 released past a doorbell that moved back");
    ring(3, 16'h8100);
    drain(1000, "doorbell moved back");

    // L4: core reset with slot 3 at 0x9C50
    bench.note("L4: core reset with slot 3 at 0x9C50, then WQE 0x9C60 without a doorbell");
    bench.wqe_next[3] = 16'h9C40;
    ring(3, 16'h9C50);
    for (int i = 0; i < 16; i++)
      put(bench.make_send(3, 2, bench.hot_key(), bench.hot_key(), '0));
    drain(2000, "before core reset");
    cycles(10);
    #(0.29);
    pulse_reset(1'b1, 1'b0, 20.0);
    configure('0, '0, 1'b0, 32'h0000_00FF);
    bench.wqe_next[3] = 16'h9C60;
    put(bench.make_send(3, 2, bench.hot_key(), bench.hot_key(), '0));
    wait_accepted(2000);
    cycles(300);
    if (bench.pending[3].size() != 1)
      bench.fail("slot 3 released WQE 0x9C60 after a core reset without a new doorbell");
    ring(3, 16'h9C61);
    drain(2000, "after core reset");

    // PCIe reset in each PCIe bench.cycle of a record's crossing
    for (int step = 0; step < 12; step++) begin
      bench.note($sformatf("PCIe reset %0d PCIe cycles and %0d/4 of a cycle after a slot-6 record", step / 2, 1 + 2 * (step % 2)));
      ring(6, bench.wqe_next[6]);
      wait_doorbells();
      cycles(10);
      put(bench.make_send(6, 3, bench.hot_key(), bench.hot_key(), bench.hot_key()));
      wait_accepted(500);
      ring(6, bench.wqe_next[6]);
      @(db_transfer_event);
      sent = bench.cycle;
      repeat (step / 2) @(posedge pcie_clk);
      #(bench.pcie_period * (0.25 + 0.5 * (step % 2)));
      ring(6, bench.wqe_next[6] + 16'h3000);
      pulse_reset(1'b0, 1'b1, step % 3 == 2 ? 37.5 : 20.0);
      drain(2000, "PCIe reset in a crossing");
    end

    // Producer indices with bit 10 clear on every slot, at and one past the WQE index
    // Each round holds 128 descriptors, three to five on every slot, so that every
    // release queue is picked and appended to with more than two descriptors waiting.
    for (int s = 8; s < SLOTS; s++)
      set_slot(s, 1'b1, PD_COMMON);
    for (int i = 0; i < 4; i++) begin
      logic [15:0] producer [SLOTS];
      int depth [SLOTS];
      string shape;
      if (i % 2 == 0)
        shape = "four deep";
      else
        shape = "three and five deep, rung in two steps";
      bench.note($sformatf("every slot at its WQE index, producer indices %s, %s", i == 0 ? "0x1230 and up" : i == 1 ? "0x0000 and up"
                     : i == 2 ? "0xFBFF and down" : "0x83F0 and up", shape));
      for (int s = 0; s < SLOTS; s++) begin
        producer[s] = i == 0 ? 16'h1230 + 16'(s) : i == 1 ? 16'(s) : i == 2 ? 16'hFBFF - 16'(s) : 16'h83F0 + 16'(s % 8);
        depth[s] = i % 2 == 0 ? 4 : (s % 2 == i / 2) ? 5 : 3;
        bench.wqe_next[s] = producer[s];
        ring(s, producer[s]);
      end
      wait_doorbells();
      cycles(20);

      // Send the descriptors slot by slot in turn
      for (int d = 0; d < 5; d++)
        for (int s = 0; s < SLOTS; s++)
          if (d < depth[s])
            put(bench.make_send(s, (s + d) % 4 == 0 ? 0 : 1, bench.pool[(s + d) % 4][0], '0, '0));
      wait_accepted(1500);
      cycles(150);
      for (int s = 0; s < SLOTS; s++)
        if (bench.pending[s].size() != depth[s])
          bench.fail($sformatf("slot %0d holds %0d of %0d descriptors at producer index %h", s, bench.pending[s].size(), depth[s],
                               producer[s]));

      // Release the first two of each slot, then the rest
      if (i % 2 == 1) begin
        for (int s = 0; s < SLOTS; s++)
          ring(s, producer[s] + 16'd2);
        wait_doorbells();
        cycles(150);
        for (int s = 0; s < SLOTS; s++)
          if (bench.pending[s].size() != depth[s] - 2)
            bench.fail($sformatf("slot %0d holds %0d descriptors after a doorbell two past its first, expected %0d", s,
                                 bench.pending[s].size(), depth[s] - 2));
      end
      for (int s = SLOTS - 1; s >= 0; s--)
        ring(s, producer[s] + 16'(depth[s]));
      drain(2000, "producer index at the WQE index");
    end
  endtask

  task automatic test_config();
    logic [23:0] changed[$];
    logic [23:0] key;
    bench.build_pools();
    configure(64'h0000_0000_0020_000F, 64'h0000_0000_0900_0000, 1'b0, 32'h0000_FFFF);
    ring_ahead(32'h0000_FFFF);
    warm_pools(0);

    // Flush with changed contexts
    for (int round = 0; round < 3; round++) begin
      bench.note($sformatf("flush %0d in mid-traffic after changing 16 contexts", round));
      for (int i = 0; i < 100; i++)
        put(random_descriptor(32'h0000_FFFF, 10, 0));
      throttle(40);
      changed.delete();
      for (int i = 0; i < 16; i++) begin
        key = bench.hot_key();
        bench.change_key(key, bench.new_context());
        changed.push_back(key);
      end
      put(bench.make_flush());
      for (int i = 0; i < 100; i++)
        put(bench.make_send(bench.rnd(16), 3, changed[bench.rnd(16)], bench.hot_key(), changed[bench.rnd(16)]));
      drain(10000, "flush");
    end

    // Key table moved
    bench.note("KEY_TABLE_BASE moved in mid-traffic, then a flush");
    for (int i = 0; i < 80; i++)
      put(random_descriptor(32'h0000_FFFF, 10, 0));
    bench.plan_key_base = 64'h0000_0003_0000_0000;
    put(bench.make_write(REG_KEY_TABLE_BASE, bench.plan_key_base));
    put(bench.make_flush());
    bench.build_pools();
    for (int i = 0; i < 200; i++)
      put(random_descriptor(32'h0000_FFFF, 10, 0));
    drain(10000, "base moved");

    // Translation switched on and off
    bench.note("MODE.translate set in mid-traffic, then a flush");
    for (int i = 0; i < 60; i++)
      put(random_descriptor(32'h0000_FFFF, 10, 0));
    bench.plan_page_base = 64'h0000_0000_0900_0000;
    bench.plan_translate = 1'b1;
    for (int p = 0; p < 4; p++)
      bench.setup_page(16'h0040 + 16'(p), p == 3 ? 1 : 0);
    put(bench.make_write(REG_MODE, 64'h1));
    put(bench.make_flush());
    for (int i = 0; i < 120; i++)
      put(bench.make_send(bench.rnd(16), 3, bench.fresh_key_in_page(16'h0040 + 16'(bench.rnd(4))), bench.fresh_key_in_page(16'h0040),
                    bench.fresh_key_in_page(16'h0041)));
    drain(20000, "translate on");
    bench.note("MODE.translate cleared");
    bench.plan_translate = 1'b0;
    put(bench.make_write(REG_MODE, 64'hFFFF_FFFF_FFFF_FFFE));
    put(bench.make_flush());
    for (int i = 0; i < 100; i++)
      put(random_descriptor(32'h0000_FFFF, 10, 0));
    drain(10000, "translate off");

    // Slot writes and writes to no register
    bench.note("slot PD writes, disables and writes to unused addresses in mid-traffic");
    for (int i = 0; i < 600; i++) begin
      if (i % 40 == 20)
        set_slot(bench.rnd(16), 1'b1, bench.chance(50) ? PD_COMMON : 16'(bench.rnd64()));
      if (i % 75 == 30) begin
        int slot;
        slot = bench.rnd(16);
        set_slot(slot, 1'b0, 16'(bench.rnd64()));
        for (int j = 0; j < 3; j++)
          put(bench.make_send(slot, 3, bench.fresh_key() ^ 24'h800000, bench.hot_key(), bench.hot_key()));
        set_slot(slot, 1'b1, slot_pd_for(slot));
      end
      if (i % 90 == 45)
        put(bench.make_write(8'(bench.chance(50) ? 8'h03 + 8'(bench.rnd(29)) : 8'h40 + 8'(bench.rnd(190))), bench.rnd64()));
      if (i % 150 == 100)
        put(bench.make_flush());
      put(random_descriptor(32'h0000_FFFF, 10, 2));
      throttle(32);
    end
    drain(20000, "slot writes");

    // Context addresses whose sums carry through the index bits into the base
    check_carries();
  endtask

  task automatic check_carries();
    logic [63:0] bases [9];
    logic [23:0] keys[$];
    logic [23:0] low;
    logic [23:0] key;
    bases = '{64'h0000_0000_0FFF_FFF0, 64'h0000_0055_0007_FFF0, 64'h0000_0000_0008_0000, 64'h0000_0A00_F3C8_0010,
              64'h0000_07FF_FFFF_FFF0, 64'h0000_03FF_FFFF_FFF0, 64'h0000_5BFF_EFFF_FF80, 64'h0000_3FFF_FFFF_FFF0,
              64'h0000_1BFF_FFFF_FFF0};
    foreach (bases[b]) begin
      bench.note($sformatf("KEY_TABLE_BASE %h with key indices that carry through the index bits", bases[b]));
      bench.plan_key_base = bases[b];
      put(bench.make_write(REG_KEY_TABLE_BASE, bases[b]));
      put(bench.make_flush());
      low = bases[b][27:4];
      keys.delete();
      for (int m = 12; m < 24; m++) begin
        key = 24'((25'd1 << m) - {1'b0, low & ((24'd1 << m) - 24'd1)});
        keys.push_back(key);
        keys.push_back(key - 24'd1);
        keys.push_back(key ^ 24'(1 << bench.rnd(m)));
        keys.push_back(24'd1 << m);
        keys.push_back(24'((25'd1 << m) - 25'd1));
      end
      for (int i = 0; i < 15; i++)
        keys.push_back(24'(bench.rnd64()));
      foreach (keys[i])
        bench.setup_key(keys[i]);
      for (int i = 0; i + 2 < keys.size(); i += 3)
        put(bench.make_send(bench.rnd(16), 3, keys[i], keys[i + 1], keys[i + 2]));
      drain(10000, "carrying addresses");
    end
  endtask

  // Key of a bank and set in an aligned block of 512 key indices, which holds every pair once
  function automatic logic [23:0] key_in_block(input logic [23:0] base, input int bank, input logic [6:0] set);
    logic [23:0] key;
    key = base;
    while (bank_of(key) != 2'(bank) || set_of(key) != set)
      key = key + 24'd1;
    bench.setup_key(key);
    return key;
  endfunction

  // Directed: replacement order in every set
  task automatic test_replacement();
    logic [23:0] keys [512][3];
    logic [23:0] batch [$];
    int count;
    int wrong;
    bench.build_pools();
    configure('0, '0, 1'b0, 32'h0000_00FF);
    ring_ahead(32'h0000_00FF);
    bench.delay_min = 4;
    bench.delay_max = 12;

    // Keys A, B and C for each set of each bank
    for (int group = 0; group < 512; group++)
      for (int k = 0; k < 3; k++)
        keys[group][k] = key_in_block(24'h6C0000 + 24'(k) * 24'h000200, group % 4, 7'(group / 4));

    // Fill A, fill B, hit A, then fill C, which must replace B
    for (int step = 0; step < 6; step++) begin
      bench.note(step == 0 ? "A into every set of every bank" : step == 1 ? "B into every set" : step == 2 ? "A hit again in every set"
                 : step == 3 ? "C into every full set" : step == 4 ? "A, the more recently used key, hit again" : "B read again");
      batch.delete();
      for (int group = 0; group < 512; group++)
        batch.push_back(keys[group][step == 1 || step == 5 ? 1 : step == 3 ? 2 : 0]);
      for (int i = 0; i < 512; i += 3)
        put(bench.make_send((i / 3) % 8, i + 2 < 512 ? 3 : 512 - i, batch[i], batch[(i + 1) % 512], batch[(i + 2) % 512]));
      drain(8000, "replacement step");
      cycles(4);
    end

    // A read once, B twice
    wrong = 0;
    for (int group = 0; group < 512; group++) begin
      count = bench.request_count(1'b0, bench.context_address(bench.plan_key_base, keys[group][0]));
      if (count != 1) begin
        if (wrong < 4)
          bench.fail($sformatf("key %h, the more recently used of bank %0d set %h, was read %0d times, so a fill replaced it",
                               keys[group][0], group % 4, 7'(group / 4), count));
        wrong++;
      end
      count = bench.request_count(1'b0, bench.context_address(bench.plan_key_base, keys[group][1]));
      if (count != 2) begin
        if (wrong < 4)
          bench.fail($sformatf("key %h, the least recently used of bank %0d set %h, was read %0d times, expected 2",
                               keys[group][1], group % 4, 7'(group / 4), count));
        wrong++;
      end
    end
    bench.note($sformatf("%0d of 1024 read counts differ from a least recently used replacement", wrong));
  endtask

  // Directed: picks of queues holding exactly three descriptors, each met by an insert
  task automatic test_pick_insert();
    bench.build_pools();
    configure('0, '0, 1'b0, '1);
    ring_ahead('1);
    for (int offset = -4; offset <= 2; offset++) begin
      bench.note($sformatf("three descriptors on every slot, one more per slot %0d cycles after dout_ready rises", offset));

      // Fill the output buffer from slot 31, so that no queue is picked
      bench.dout_stall = 1'b1;
      for (int i = 0; i < 5; i++)
        put(bench.make_send(31, 0, '0, '0, '0));
      wait_accepted(1000);
      cycles(20);
      for (int d = 0; d < 3; d++)
        for (int s = 0; s < SLOTS; s++)
          put(bench.make_send(s, 0, '0, '0, '0));
      wait_accepted(1000);
      cycles(20);
      for (int s = 0; s < SLOTS - 1; s++)
        if (bench.pending[s].size() != 3)
          bench.fail($sformatf("slot %0d holds %0d descriptors with dout_ready low, expected 3", s, bench.pending[s].size()));

      // Picks run through slots 0 to 31, one a cycle, with an insert for each slot in pick order
      if (offset < 0) begin
        for (int s = 0; s < SLOTS; s++)
          put(bench.make_send(s, 0, '0, '0, '0));
        cycles(-offset);
        bench.dout_stall = 1'b0;
      end else begin
        bench.dout_stall = 1'b0;
        cycles(offset);
        for (int s = 0; s < SLOTS; s++)
          put(bench.make_send(s, 0, '0, '0, '0));
      end
      drain(2000, "picks with inserts");
    end
  endtask

  // Directed: cache fills that wait for a bank behind two invalidates of their set
  task automatic test_held_invalidate();
    logic [23:0] start;
    logic [23:0] keys [4][3];
    longint release_at;
    int count;
    bench.build_pools();
    configure('0, '0, 1'b0, 32'h0000_03FF);
    ring_ahead(32'h0000_03C3);
    bench.reorder = 1'b0;
    bench.delay_min = 4;
    bench.delay_max = 12;
    start = 24'h700000;
    for (int s = 2; s < 6; s++)
      ring(s, bench.wqe_next[s]);
    for (int offset = -4; offset <= 2; offset++) begin
      bench.note($sformatf("LOCAL_INVs of A and B in every bank, the response for C %0d cycles after the first transfer", offset));

      // A and B cached in two sets of each bank, C new to the set of B
      for (int bank = 0; bank < 4; bank++)
        for (int k = 0; k < 3; k++)
          keys[bank][k] = key_in_set(start, bank, 7'(offset * 11 + bank * 3 + (k == 0 ? 40 : 41)));
      for (int bank = 0; bank < 4; bank++)
        put(bench.make_send(6 + bank, 2, keys[bank][0], keys[bank][1], '0));
      drain(2000, "held invalidate fill");
      cycles(4);

      // C misses on an unrung slot while the LOCAL_INVs wait at dout
      bench.dout_stall = 1'b1;
      release_at = bench.cycle + 40;
      for (int bank = 0; bank < 4; bank++) begin
        bench.ready_fixed[bench.context_address(bench.plan_key_base, keys[bank][2])] = release_at + 8 * bank + offset;
        put(bench.make_send(2 + bank, 1, keys[bank][2], '0, '0));
      end
      for (int bank = 0; bank < 4; bank++) begin
        for (int k = 0; k < 2; k++) begin
          bench.inv_change[keys[bank][k]].push_back(bench.new_context());
          put(bench.make_inv(1, keys[bank][k]));
        end
        for (int i = 0; i < 6; i++)
          put(bench.make_send(1, 0, '0, '0, '0));
      end
      while (bench.cycle < release_at)
        cycles(1);

      // Two LOCAL_INV transfers on consecutive edges every eight cycles, so that one fill at a time meets them
      bench.dout_stall = 1'b0;
      wait_accepted(200);
      cycles(40);
      for (int s = 2; s < 6; s++)
        ring(s, bench.wqe_next[s] + 16'h3000);
      drain(2000, "held invalidate release");
      cycles(4);

      // C hits, then A and B are read again with their new contexts
      for (int bank = 0; bank < 4; bank++)
        put(bench.make_send(6 + bank, 1, keys[bank][2], '0, '0));
      drain(2000, "held invalidate hit");
      cycles(4);
      for (int bank = 0; bank < 4; bank++)
        put(bench.make_send(1, 2, keys[bank][0], keys[bank][1], '0));
      for (int s = 2; s < 6; s++)
        ring(s, bench.wqe_next[s]);
      drain(2000, "held invalidate refetch");
      for (int bank = 0; bank < 4; bank++) begin
        count = bench.request_count(1'b0, bench.context_address(bench.plan_key_base, keys[bank][2]));
        if (count != 1)
          bench.fail($sformatf("key %h of bank %0d, filled around the LOCAL_INVs of its bank, was read %0d times", keys[bank][2],
                               bank, count));
        for (int k = 0; k < 2; k++) begin
          count = bench.request_count(1'b0, bench.context_address(bench.plan_key_base, keys[bank][k]));
          if (count != 2)
            bench.fail($sformatf("key %h of bank %0d was read %0d times around its LOCAL_INV, expected 2", keys[bank][k],
                                 bank, count));
        end
      end
      wait_doorbells();
    end
    for (int s = 2; s < 6; s++)
      ring(s, bench.wqe_next[s] + 16'h3000);
  endtask

  // Directed: paged context reads while the request port is held back
  task automatic test_paged_stall();
    logic [15:0] pages [5];
    pages = '{16'h0051, 16'h0152, 16'h0253, 16'h0354, 16'h0455};
    bench.build_pools();
    configure(64'h0000_0000_0300_0000, 64'h0000_0006_5400_0000, 1'b1, 32'h0000_003F);
    for (int p = 0; p < 5; p++)
      bench.setup_page(pages[p], p == 4 ? 1 : 0);
    ring_ahead(32'h0000_003F);
    bench.delay_min = 4;
    bench.delay_max = 40;
    for (int step = 0; step < 3; step++) begin
      bench.req_ready_pct = step == 0 ? 15 : step == 1 ? 40 : 70;
      bench.note($sformatf("60 descriptors of fresh keys on five pages, fch_req_ready high in %0d %% of cycles", bench.req_ready_pct));
      for (int i = 0; i < 60; i++) begin
        put(bench.make_send(bench.rnd(6), 1 + bench.rnd(3), bench.fresh_key_in_page(pages[bench.rnd(5)]),
                            bench.fresh_key_in_page(pages[bench.rnd(4)]), bench.fresh_key_in_page(pages[bench.rnd(5)])));
        throttle(6);
      end
      drain(20000, "paged reads held back");
    end
    bench.req_ready_pct = 100;
  endtask

  // Directed: a send fenced behind a LOCAL_INV, bound to each window entry in turn
  task automatic test_fence_entries();
    logic [23:0] holders [WINDOW_ENTRIES - 1];
    logic [23:0] key;
    int waited;
    bench.build_pools();
    configure('0, '0, 1'b0, 32'h0000_00FF);
    ring_ahead(32'h0000_00F9);
    for (int i = 0; i < WINDOW_ENTRIES - 1; i++)
      holders[i] = bench.fresh_key();
    for (int entry = 0; entry < WINDOW_ENTRIES; entry++) begin
      bench.note($sformatf("%0d entries held on slot 2, then a LOCAL_INV and a send naming its key on slot 1", entry));

      // Hold the lowest entries with one-key sends on an unrung slot
      ring(1, bench.wqe_next[1]);
      ring(2, bench.wqe_next[2]);
      wait_doorbells();
      for (int i = 0; i < entry; i++)
        put(bench.make_send(2, 1, holders[i], '0, '0));

      // Fence the key, then name it on the same slot
      key = bench.pool[entry % 4][entry % 24];
      bench.inv_change[key].push_back(bench.new_context());
      put(bench.make_inv(1, key));
      put(bench.make_send(1, 1, key, '0, '0));
      wait_accepted(1000);
      cycles(30);

      // Release the LOCAL_INV and wait for the fenced send
      ring(1, bench.wqe_next[1] + 16'h3000);
      waited = 0;
      while (bench.pending[1].size() > 0 && waited < 400) begin
        cycles(1);
        waited++;
      end
      if (bench.pending[1].size() > 0)
        bench.fail($sformatf("send fenced behind the LOCAL_INV of key %h not released %0d cycles after the fence dropped, with %0d entries held",
                             key, waited, entry));
      ring(2, bench.wqe_next[2] + 16'h3000);
      drain(2000, "fenced entry");
    end
  endtask

  // Directed: register writes that wait for idle behind descriptors without keys
  task automatic test_idle_write();
    logic [7:0] address;
    string held;
    int released_before;
    bench.build_pools();
    configure('0, '0, 1'b0, 32'h0000_00FF);
    ring_ahead(32'h0000_00F7);
    for (int round = 0; round < 6; round++) begin
      address = round % 3 == 0 ? REG_KEY_TABLE_BASE : round % 3 == 1 ? REG_PAGE_TABLE_BASE : REG_MODE;
      held = round < 3 ? "sends without SGEs" : "LOCAL_INVs";
      bench.note($sformatf("write to register %h behind two %s on unrung slot 3, sends on slot 5 behind it", address, held));

      // Hold two descriptors of slot 3 for its doorbell
      ring(3, bench.wqe_next[3]);
      wait_doorbells();
      for (int i = 0; i < 2; i++)
        put(round < 3 ? bench.make_send(3, 0, '0, '0, '0) : bench.make_inv(3, bench.hot_key()));
      wait_accepted(1000);
      cycles(30);

      // Write the register with its current value and send on another slot
      released_before = bench.total_released;
      put(bench.make_write(address, address == REG_KEY_TABLE_BASE ? bench.plan_key_base
                                    : address == REG_PAGE_TABLE_BASE ? bench.plan_page_base : 64'(bench.plan_translate)));
      for (int i = 0; i < 4; i++)
        put(bench.make_send(5, 1 + i % 3, bench.hot_key(), bench.hot_key(), bench.hot_key()));
      cycles(150);
      if (bench.total_released != released_before)
        bench.fail($sformatf("%0d descriptors released while slot 3 held two and a register write waited ahead of slot 5",
                             bench.total_released - released_before));
      if (bench.pending[3].size() != 2)
        bench.fail($sformatf("slot 3 holds %0d descriptors without a doorbell, expected 2", bench.pending[3].size()));
      ring(3, bench.wqe_next[3] + 16'h3000);
      drain(2000, "register write behind held descriptors");
    end
  endtask

  // Directed: a flush right after invalidates of one bank, with fills waiting for the sweep
  task automatic test_flush_held_invalidate();
    logic [23:0] start;
    logic [23:0] inv_keys [8];
    logic [23:0] fill_keys [3];
    logic [23:0] filler [16];
    longint release_at;
    int count;
    bench.build_pools();
    configure('0, '0, 1'b0, 32'h0000_00FF);
    ring_ahead(32'h0000_00FF);
    bench.reorder = 1'b0;
    bench.delay_min = 4;
    bench.delay_max = 12;
    start = 24'h780000;
    wait_accepted(1000);
    for (int round = 0; round < 8; round++) begin
      int bank;
      int offset;
      bank = round % 4;
      offset = round / 4;
      bench.note($sformatf("bank %0d: eight LOCAL_INVs back to back with a flush %0d cycles after dout_ready rises, three fills waiting for the sweep",
                           bank, 2 * offset + 1));
      for (int i = 0; i < 8; i++)
        inv_keys[i] = key_in_set(start, bank, 7'(round * 13 + i));
      for (int i = 0; i < 3; i++)
        fill_keys[i] = key_in_set(start, bank, 7'(round * 13 + 9 + i));
      for (int i = 0; i < 16; i++)
        filler[i] = key_in_set(start, (bank + 1 + i % 3) % 4, 7'(i * 7 + round));

      // Hold the LOCAL_INVs at dout behind 16 filler reads
      // The filler reads hold every tag and return during the sweep, so the
      // reads of the three keys are granted after the flush and fill at its end.
      bench.dout_stall = 1'b1;
      release_at = bench.cycle + 60;
      for (int i = 0; i < 16; i++)
        bench.ready_fixed[bench.context_address(bench.plan_key_base, filler[i])] = release_at + 50;
      for (int i = 0; i < 16; i += 3)
        put(bench.make_send(3, i + 3 <= 16 ? 3 : 16 - i, filler[i], filler[(i + 1) % 16], filler[(i + 2) % 16]));
      for (int i = 0; i < 8; i++)
        put(bench.make_inv(1, inv_keys[i]));
      put(bench.make_send(2, 3, fill_keys[0], fill_keys[1], fill_keys[2]));
      while (bench.cycle < release_at)
        cycles(1);

      // Release dout and put the flush among the drops
      bench.dout_stall = 1'b0;
      cycles(2 * offset + 1);
      put(bench.make_flush());
      drain(2000, "flush behind invalidates");
      cycles(4);

      // Name the filled keys again, which must hit
      put(bench.make_send(4, 3, fill_keys[2], fill_keys[0], fill_keys[1]));
      drain(2000, "hits after the sweep");
      for (int i = 0; i < 3; i++) begin
        count = bench.request_count(1'b0, bench.context_address(bench.plan_key_base, fill_keys[i]));
        if (count != 1)
          bench.fail($sformatf("key %h of bank %0d, read after a flush and filled at the end of its sweep, was read %0d times",
                               fill_keys[i], bank, count));
      end
    end
  endtask

  // Context reads held back
  logic [63:0] held_addresses[$];

  function automatic void hold_read(input logic [23:0] key);
    logic [63:0] address;
    address = bench.context_address(bench.plan_key_base, key);
    bench.ready_fixed[address] = 64'h7FFF_FFFF_FFFF_FFFF;
    held_addresses.push_back(address);
  endfunction

  // Answer the held reads now, and any later read of their keys after the usual delay
  function automatic void answer_held();
    foreach (held_addresses[a]) begin
      bench.ready_fixed.delete(held_addresses[a]);
      foreach (bench.reads[i])
        if (!bench.reads[i].kind && bench.reads[i].address == held_addresses[a])
          bench.reads[i].ready_at = bench.cycle;
    end
    held_addresses.delete();
  endfunction

  function automatic int held_reads();
    int count;
    count = 0;
    foreach (bench.reads[i])
      if (bench.reads[i].ready_at > bench.cycle + 100000)
        count++;
    return count;
  endfunction

  // Descriptor taken with a slot and WQE index, newest first
  function automatic int find_descriptor(input int slot, input logic [15:0] wqe);
    for (int i = bench.descs.size() - 1; i >= 0; i--)
      if (bench.descs[i].slot == slot && bench.descs[i].wqe == wqe && !bench.descs[i].dropped)
        return i;
    return -1;
  endfunction

  // Check that descriptors of a slot left in order, with S[120] alone or without S[120]
  function automatic void expect_released(input int slot, input logic [15:0] wqes[$], input bit flagged, input bit quiet = 1'b0);
    int id;
    longint previous;
    int wrong;
    string how;
    previous = -1;
    wrong = 0;
    foreach (wqes[i]) begin
      id = find_descriptor(slot, wqes[i]);
      if (id < 0) begin
        bench.fail($sformatf("slot %0d WQE %h was never taken on din", slot, wqes[i]));
        wrong++;
      end else if (bench.descs[id].released < 0) begin
        bench.fail($sformatf("slot %0d WQE %h never left", slot, wqes[i]));
        wrong++;
      end else begin
        if (bench.descs[id].released <= previous) begin
          bench.fail($sformatf("slot %0d WQE %h left at cycle %0d, out of order", slot, wqes[i], bench.descs[id].released));
          wrong++;
        end
        previous = bench.descs[id].released;
        if (flagged && bench.descs[id].sidecar != 128'h1 << 120) begin
          bench.fail($sformatf("slot %0d WQE %h left with sidecar %h, expected S[120] and zero SGE fields", slot, wqes[i],
                               bench.descs[id].sidecar));
          wrong++;
        end
        if (!flagged && bench.descs[id].sidecar[120]) begin
          bench.fail($sformatf("slot %0d WQE %h left with S[120], expected a normal release", slot, wqes[i]));
          wrong++;
        end
      end
    end
    how = flagged ? "with S[120] and zero SGE fields" : "normally";
    if (wrong == 0 && !quiet)
      bench.note($sformatf("slot %0d: %0d descriptor(s) left in order %s", slot, wqes.size(), how));
  endfunction

  // Ring a slot again and check that its next send still leaves with S[120] and reads nothing
  task automatic expect_disabled(input int slot);
    logic [23:0] key;
    logic [15:0] wqes[$];
    ring(slot, bench.wqe_next[slot] + 16'd1);
    wait_doorbells();
    key = bench.fresh_key();
    wqes.push_back(bench.wqe_next[slot]);
    put(bench.make_send(slot, 1, key, '0, '0));
    drain(500, "send on the disabled slot");
    expect_released(slot, wqes, 1'b1);
    if (bench.request_count(1'b0, bench.context_address(bench.plan_key_base, key)) != 0)
      bench.fail($sformatf("slot %0d send after the disable read its key %h, so the slot was still enabled", slot, key));
  endtask

  // PCIe reset of the minimum length, off the core edges
  task automatic pcie_reset();
    #(0.3);
    pulse_reset(1'b0, 1'b1, 20.0);
  endtask

  // Directed: disable behind a send that needs a window entry, with every entry bound to a stale slot
  task automatic test_disable_behind_window();
    logic [23:0] keys [WINDOW_ENTRIES];
    logic [15:0] stale[$];
    logic [15:0] normal[$];
    longint reset_at;
    bench.build_pools();
    configure('0, '0, 1'b0, 32'h0000_0007);
    ring_ahead(32'h0000_0007);
    wait_doorbells();

    // Hold the reads of nine slot-0 sends with three new keys each
    bench.note($sformatf("%0d slot-0 sends with %0d new keys, reads held", WAITING_LIMIT, WINDOW_ENTRIES));
    for (int i = 0; i < WINDOW_ENTRIES; i++) begin
      keys[i] = bench.fresh_key();
      hold_read(keys[i]);
    end
    for (int i = 0; i < WAITING_LIMIT; i++) begin
      stale.push_back(bench.wqe_next[0]);
      put(bench.make_send(0, 3, keys[3 * i], keys[3 * i + 1], keys[3 * i + 2]));
    end
    wait_accepted(1000);
    cycles(300);
    if (held_reads() != TAGS || bench.pending[0].size() != WAITING_LIMIT)
      bench.fail($sformatf("%0d reads held and %0d slot-0 sends waiting, expected %0d and %0d", held_reads(),
                           bench.pending[0].size(), TAGS, WAITING_LIMIT));

    // Reset the PCIe side, answer the reads 40 cycles later and ring slot 1 200 cycles after that
    bench.note("PCIe reset with every window entry bound to slot 0");
    reset_at = bench.cycle;
    pcie_reset();
    cycles(40);
    answer_held();
    cycles(200);
    ring(1, bench.pi_rung[1]);
    wait_doorbells();

    // Send on slot 1 with a new key, disable slot 0 and send on slot 1 again
    bench.note("slot-1 send with a new key, disable of slot 0, slot-1 send");
    normal.push_back(bench.wqe_next[1]);
    put(bench.make_send(1, 1, bench.fresh_key(), '0, '0));
    put(bench.make_write(REG_SLOT_CONFIG, 64'h0));
    normal.push_back(bench.wqe_next[1]);
    put(bench.make_send(1, 2, bench.hot_key(), bench.hot_key(), '0));
    drain(3000 - int'(bench.cycle - reset_at), "disable of slot 0 behind a slot-1 send that needs a window entry");
    bench.note($sformatf("drained %0d cycles after the PCIe reset", bench.cycle - reset_at));
    expect_released(0, stale, 1'b1);
    expect_released(1, normal, 1'b0);
    expect_disabled(0);

    expect_window_free();
  endtask

  // Bind every window entry again with the reads held
  // The slot-2 send behind them needs no entry, so it leaves only if all 27 were free.
  task automatic expect_window_free();
    logic [23:0] keys [WINDOW_ENTRIES];
    logic [15:0] normal[$];
    logic [15:0] probe[$];
    int id;
    int waited;
    bench.note($sformatf("%0d slot-1 sends with %0d new keys, reads held, then a slot-2 send without SGEs", WAITING_LIMIT,
                         WINDOW_ENTRIES));
    ring(2, bench.pi_rung[2]);
    wait_doorbells();
    for (int i = 0; i < WINDOW_ENTRIES; i++) begin
      keys[i] = bench.fresh_key();
      hold_read(keys[i]);
    end
    for (int i = 0; i < WAITING_LIMIT; i++) begin
      normal.push_back(bench.wqe_next[1]);
      put(bench.make_send(1, 3, keys[3 * i], keys[3 * i + 1], keys[3 * i + 2]));
    end
    probe.push_back(bench.wqe_next[2]);
    put(bench.make_send(2, 0, '0, '0, '0));
    waited = 0;
    id = -1;
    while ((id < 0 || bench.descs[id].released < 0) && waited < 300) begin
      cycles(1);
      waited++;
      id = find_descriptor(2, probe[0]);
    end
    if (id < 0 || bench.descs[id].released < 0)
      bench.fail($sformatf("slot-2 send behind %0d slot-1 sends with new keys not released after 300 cycles, so fewer than %0d window entries were free",
                           WAITING_LIMIT, WINDOW_ENTRIES));
    answer_held();
    drain(2000, "slot-1 sends with new keys");
    expect_released(1, normal, 1'b0);
    expect_released(2, probe, 1'b0);
  endtask

  // Directed: disable behind a send that waits for a hold slot, with every slot held by a stale slot
  task automatic test_disable_behind_hold();
    logic [23:0] key;
    logic [15:0] stale[$];
    logic [15:0] normal[$];
    longint reset_at;
    bench.build_pools();
    configure('0, '0, 1'b0, 32'h0000_0003);
    ring_ahead(32'h0000_0003);
    wait_doorbells();

    // Fill the hold slots behind a slot-0 send whose read is held
    bench.note("slot-0 send with its read held, then 139 slot-0 sends without SGEs");
    key = bench.fresh_key();
    hold_read(key);
    stale.push_back(bench.wqe_next[0]);
    put(bench.make_send(0, 1, key, '0, '0));
    for (int i = 0; i < 139; i++) begin
      stale.push_back(bench.wqe_next[0]);
      put(bench.make_send(0, 0, '0, '0, '0));
    end
    cycles(400);
    bench.note($sformatf("%0d slot-0 sends taken on din, %0d still to come", bench.pending[0].size(),
                         bench.din_queue.size() + (din_valid ? 1 : 0)));
    if (bench.pending[0].size() != HOLD_SLOTS + 2)
      bench.fail($sformatf("%0d slot-0 sends taken on din, expected %0d hold slots and two in the input buffer",
                           bench.pending[0].size(), HOLD_SLOTS));

    // Reset the PCIe side, answer the read and ring slot 1 again
    bench.note("PCIe reset with every hold slot taken by slot 0");
    reset_at = bench.cycle;
    pcie_reset();
    cycles(40);
    answer_held();
    ring(1, bench.pi_rung[1]);
    wait_doorbells();

    // Queue a slot-1 send and the disable of slot 0 behind the remaining slot-0 sends
    bench.note("slot-1 send and disable of slot 0 behind the slot-0 sends");
    normal.push_back(bench.wqe_next[1]);
    put(bench.make_send(1, 3, bench.hot_key(), bench.hot_key(), bench.hot_key()));
    put(bench.make_write(REG_SLOT_CONFIG, 64'h0));
    drain(3000 - int'(bench.cycle - reset_at), "disable of slot 0 behind sends that wait for a hold slot");
    bench.note($sformatf("drained %0d cycles after the PCIe reset", bench.cycle - reset_at));
    expect_released(0, stale, 1'b1);
    expect_released(1, normal, 1'b0);
    expect_disabled(0);
  endtask

  // Directed: disable behind a LOCAL_INV that needs a fence row, with every row held by a stale slot
  task automatic test_disable_behind_fence();
    logic [23:0] key;
    logic [15:0] stale[$];
    logic [15:0] normal[$];
    longint reset_at;
    bench.build_pools();
    configure('0, '0, 1'b0, 32'h0000_0003);
    ring_ahead(32'h0000_0003);
    wait_doorbells();

    // Hold every fence row with slot-0 LOCAL_INVs behind a send whose read is held
    bench.note($sformatf("slot-0 send with its read held, then %0d slot-0 LOCAL_INVs", INV_LIMIT));
    key = bench.fresh_key();
    hold_read(key);
    stale.push_back(bench.wqe_next[0]);
    put(bench.make_send(0, 1, key, '0, '0));
    for (int i = 0; i < INV_LIMIT; i++) begin
      stale.push_back(bench.wqe_next[0]);
      put(bench.make_inv(0, bench.pool[i % 4][i / 4]));
    end
    wait_accepted(1000);
    cycles(100);
    if (bench.inv_pending != INV_LIMIT || bench.pending[0].size() != INV_LIMIT + 1)
      bench.fail($sformatf("%0d slot-0 descriptors and %0d LOCAL_INVs held, expected %0d and %0d", bench.pending[0].size(),
                           bench.inv_pending, INV_LIMIT + 1, INV_LIMIT));

    // Reset the PCIe side, answer the read and ring slot 1 again
    bench.note("PCIe reset with every fence row held by slot 0");
    reset_at = bench.cycle;
    pcie_reset();
    cycles(40);
    answer_held();
    ring(1, bench.pi_rung[1]);
    wait_doorbells();

    // Queue a slot-1 LOCAL_INV and the disable of slot 0
    bench.note("slot-1 LOCAL_INV, then disable of slot 0");
    normal.push_back(bench.wqe_next[1]);
    put(bench.make_inv(1, bench.pool[0][10]));
    put(bench.make_write(REG_SLOT_CONFIG, 64'h0));
    drain(3000 - int'(bench.cycle - reset_at), "disable of slot 0 behind a LOCAL_INV that needs a fence row");
    bench.note($sformatf("drained %0d cycles after the PCIe reset", bench.cycle - reset_at));
    expect_released(0, stale, 1'b1);
    expect_released(1, normal, 1'b0);
    expect_disabled(0);
  endtask

  // Directed: disable behind a KEY_TABLE_BASE write, with a stale slot keeping the block from idle
  task automatic test_disable_behind_idle();
    logic [63:0] base;
    logic [23:0] key;
    logic [15:0] stale[$];
    logic [15:0] normal[$];
    longint reset_at;
    int count;
    bench.build_pools();
    configure('0, '0, 1'b0, 32'h0000_0003);
    ring_ahead(32'h0000_0003);
    wait_doorbells();

    // Keep the block from idle with four rung slot-0 descriptors, the first with its read held
    bench.note("four slot-0 descriptors, the first with its read held");
    key = bench.fresh_key();
    hold_read(key);
    stale.push_back(bench.wqe_next[0]);
    put(bench.make_send(0, 1, key, '0, '0));
    for (int i = 0; i < 3; i++) begin
      stale.push_back(bench.wqe_next[0]);
      if (i == 1)
        put(bench.make_inv(0, bench.hot_key()));
      else
        put(bench.make_send(0, i, bench.hot_key(), bench.hot_key(), '0));
    end
    wait_accepted(1000);
    cycles(100);
    if (bench.pending[0].size() != 4)
      bench.fail($sformatf("%0d slot-0 descriptors held, expected 4", bench.pending[0].size()));

    // Reset the PCIe side, answer the read and ring slot 1 again
    bench.note("PCIe reset with slot 0 keeping the block from idle");
    reset_at = bench.cycle;
    pcie_reset();
    cycles(40);
    answer_held();
    ring(1, bench.pi_rung[1]);
    wait_doorbells();

    // Move KEY_TABLE_BASE, disable slot 0 and send on slot 1 with a new key
    base = 64'h0000_0005_0000_0000;
    bench.note($sformatf("KEY_TABLE_BASE %h, disable of slot 0, slot-1 send", base));
    bench.plan_key_base = base;
    put(bench.make_write(REG_KEY_TABLE_BASE, base));
    put(bench.make_write(REG_SLOT_CONFIG, 64'h0));
    key = bench.fresh_key();
    normal.push_back(bench.wqe_next[1]);
    put(bench.make_send(1, 1, key, '0, '0));
    drain(3000 - int'(bench.cycle - reset_at), "disable of slot 0 behind a write that waits for idle");
    bench.note($sformatf("drained %0d cycles after the PCIe reset", bench.cycle - reset_at));
    expect_released(0, stale, 1'b1);
    expect_released(1, normal, 1'b0);
    count = bench.request_count(1'b0, bench.context_address(base, key));
    if (count != 1)
      bench.fail($sformatf("key %h of the slot-1 send behind the KEY_TABLE_BASE write was read %0d times at the new base, expected once",
                           key, count));
    expect_disabled(0);

    // Restore the base and clear the cache
    bench.plan_key_base = '0;
    put(bench.make_write(REG_KEY_TABLE_BASE, '0));
    put(bench.make_flush());
    drain(2000, "base restored");
  endtask

  // Present a send and place its slot's record a set time after the send's transfer
  // The slot is stale by default. Otherwise it is rung five past the send first, so that the record moves its index back.
  task automatic record_after_send(input int slot, input real offset, input logic [23:0] keys [3], output int id,
                                   output real measured, input bit stale = 1'b1, input logic [15:0] step = 16'd1);
    realtime core_edge;
    realtime pcie_edge;
    realtime send_edge;
    logic [15:0] wqe;

    // Mark every slot stale, or ring the slot ahead
    if (stale) begin
      pcie_reset();
      while (db_ready !== 1'b1)
        cycles(1);
      cycles(2);
    end else begin
      ring(slot, bench.wqe_next[slot] + 16'd5);
      wait_doorbells();
      cycles(10);
    end

    // Choose the send's core edge and lengthen one pcie_clk cycle so that the record's edge trails it by the offset
    // The clocks are asynchronous, so one longer pcie_clk cycle is a legal way to move its edges.
    @(posedge core_clk);
    core_edge = $realtime;
    @(posedge pcie_clk);
    pcie_edge = $realtime;
    #(0.05);
    send_edge = core_edge + 4.0 * bench.core_period;
    while (send_edge + offset < pcie_edge + 2.0 * bench.pcie_period)
      send_edge += bench.core_period;
    pcie_stretch = send_edge + offset - pcie_edge - 2.0 * bench.pcie_period;

    // Ring now so that the record goes out at the second pcie_clk edge, and queue the send 1.5 cycles ahead of its edge
    ring(slot, bench.wqe_next[slot] + step);
    #(send_edge - 1.5 * bench.core_period - $realtime);
    wqe = bench.wqe_next[slot];
    put(bench.make_send(slot, 3, keys[0], keys[1], keys[2]));
    drain(300, "send ahead of its record");

    measured = db_transfer_time - din_transfer_time;
    if (measured < offset - 0.002 || measured > offset + 0.002)
      bench.fail($sformatf("slot-%0d record transferred %0.3f ns after its send, the sweep asked for %0.3f ns", slot, measured, offset));
    id = find_descriptor(slot, wqe);
  endtask

  // Directed: stale slots after a PCIe reset, with sends on either side of their record
  task automatic test_stale_judgement();
    logic [23:0] hits [3];
    logic [15:0] held[$];
    logic [15:0] waiting [SLOTS][$];
    logic [15:0] wqe;
    longint transfer_at;
    longint reset_at;
    longint last_release;
    real measured;
    real measured_min;
    real measured_max;
    int bound;
    int total;
    int missing;
    int errors_before;
    int slot;
    int id;
    int nearest;
    int farthest;
    bench.build_pools();
    configure('0, '0, 1'b0, '1);
    ring_ahead('1);
    wait_doorbells();

    // Warm three keys on three banks with one send on every slot
    bench.note("one send on every slot");
    hits[0] = bench.pool[0][0];
    hits[1] = bench.pool[1][0];
    hits[2] = bench.pool[2][0];
    for (int s = 0; s < SLOTS; s++)
      put(bench.make_send(s, 3, hits[s % 3], hits[(s + 1) % 3], hits[(s + 2) % 3]));
    drain(1000, "one send on every slot");

    // Hold descriptors on every slot behind a doorbell at their WQE index, six on slot 5 and two on the others
    for (int s = 0; s < SLOTS; s++)
      ring(s, bench.wqe_next[s]);
    wait_doorbells();
    cycles(10);
    total = 0;
    for (int i = 0; i < 6; i++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (i >= 2 && s != 5)
          continue;
        waiting[s].push_back(bench.wqe_next[s]);
        total++;
        if (s == 5 && i % 3 == 1)
          put(bench.make_inv(5, bench.pool[3][i]));
        else
          put(bench.make_send(s, (s + i) % 4, hits[i % 3], hits[(i + 1) % 3], hits[(i + 2) % 3]));
      end
    end
    wait_accepted(1000);
    cycles(100);
    missing = 0;
    for (int s = 0; s < SLOTS; s++)
      if (bench.pending[s].size() != waiting[s].size())
        missing++;
    if (missing != 0)
      bench.fail($sformatf("%0d slot(s) do not hold all their descriptors before the PCIe reset", missing));

    // Reset the PCIe side, ring no slot and wait for every descriptor to leave with S[120]
    // The bound allows the 16-cycle reset, the three-cycle judgement and the six-cycle
    // latency of a descriptor without lookups, then one cycle for each descriptor held.
    bound = 16 + 3 + 6 + total;
    bench.note($sformatf("%0d descriptors of all %0d slots waiting at a PCIe reset, no slot rung again, bound %0d cycles", total, SLOTS,
                         bound));
    reset_at = bench.cycle;
    pcie_reset();
    while (bench.in_flight > 0 && bench.cycle < reset_at + bound)
      cycles(1);
    errors_before = bench.errors;
    if (bench.in_flight > 0)
      bench.fail($sformatf("%0d of %0d descriptors still held %0d cycles after the PCIe reset", bench.in_flight, total, bound));
    last_release = reset_at;
    for (int s = 0; s < SLOTS; s++) begin
      expect_released(s, waiting[s], 1'b1, 1'b1);
      foreach (waiting[s][i]) begin
        id = find_descriptor(s, waiting[s][i]);
        if (id >= 0 && bench.descs[id].released > last_release)
          last_release = bench.descs[id].released;
      end
    end
    if (bench.errors == errors_before)
      bench.note($sformatf("all %0d left in order with S[120] and zero SGE fields, the last %0d cycles after the PCIe reset", total,
                           last_release - reset_at));

    // Ring the slots that still hold descriptors so that the run can go on
    if (bench.in_flight > 0) begin
      for (int s = 0; s < SLOTS; s++)
        if (bench.pending[s].size() > 0)
          ring(s, bench.wqe_next[s]);
      drain(1000, "held descriptors after their doorbell");
    end

    // Place a slot's record 0 to 1.25 ns after its send, in steps of 0.05 ns
    bench.note("26 sends on stale slots, each with its record 0 to 1.25 ns after it in steps of 0.05 ns");
    measured_min = 1000.0;
    measured_max = -1000.0;
    errors_before = bench.errors;
    for (int step = 0; step <= 25; step++) begin
      slot = (7 * step + 3) % SLOTS;
      record_after_send(slot, 0.05 * real'(step), hits, id, measured);
      if (measured < measured_min)
        measured_min = measured;
      if (measured > measured_max)
        measured_max = measured;
      if (id < 0 || bench.descs[id].released < 0)
        bench.fail($sformatf("slot-%0d send with its record %0.2f ns after it never left", slot, measured));
      else if (bench.descs[id].sidecar[120])
        bench.fail($sformatf("slot-%0d send with its record %0.2f ns after it on db left with S[120] (taken at cycle %0d, released at %0d)",
                             slot, measured, bench.descs[id].accepted, bench.descs[id].released));
    end
    if (bench.errors == errors_before)
      bench.note($sformatf("records %0.2f to %0.2f ns after their sends, every send left normally", measured_min, measured_max));

    // Present a send 0 to 8 cycles after its record, at each PCIe edge phase
    // The two clocks align again every five PCIe cycles, so five phases cover every pair of edges.
    for (int phase = 0; phase < 5; phase++) begin
      nearest = 1000;
      farthest = 0;
      for (int offset = 0; offset <= 8; offset++) begin
        pcie_reset();
        while (db_ready !== 1'b1)
          cycles(1);
        do begin
          @(posedge pcie_clk);
          #(0.1);
        end while (bench.pcie_cycle % 5 != phase);
        ring(4, bench.wqe_next[4] + 16'd1);
        @(db_transfer_event);
        transfer_at = bench.cycle;
        if (offset > 0) begin
          repeat (offset) @(posedge core_clk);
          #(0.1);
        end
        wqe = bench.wqe_next[4];
        put(bench.make_send(4, 3, hits[offset % 3], hits[(offset + 1) % 3], hits[(offset + 2) % 3]));
        drain(300, "send after its record");
        id = find_descriptor(4, wqe);
        if (id < 0 || bench.descs[id].released < 0) begin
          bench.fail($sformatf("slot-4 send presented %0d cycles after its record never left", offset));
        end else begin
          if (bench.descs[id].sidecar[120])
            bench.fail($sformatf("slot-4 send presented %0d cycles after its record (taken %0d cycles after the transfer) left with S[120]",
                                 offset, bench.descs[id].accepted - transfer_at));
          if (bench.descs[id].accepted - transfer_at < nearest)
            nearest = int'(bench.descs[id].accepted - transfer_at);
          if (bench.descs[id].accepted - transfer_at > farthest)
            farthest = int'(bench.descs[id].accepted - transfer_at);
        end
      end
      bench.note($sformatf("PCIe edge phase %0d: nine sends taken %0d to %0d cycles after their record, none with S[120]", phase,
                           nearest, farthest));
    end

    // Reset the core alone, which clears the stale marks, so a send ahead of its first record waits
    bench.note("core reset alone with slot 5 stale, then a slot-5 send ahead of its record");
    #(0.3);
    pulse_reset(1'b1, 1'b0, 20.0);
    configure('0, '0, 1'b0, 32'h0000_0030);
    held.delete();
    held.push_back(bench.wqe_next[5]);
    put(bench.make_send(5, 0, '0, '0, '0));
    wait_accepted(1000);
    cycles(300);
    if (bench.pending[5].size() != 1)
      bench.fail("slot-5 send taken after a core reset left before its first record, so the slot was still stale");
    ring(5, bench.wqe_next[5]);
    drain(500, "slot-5 send after its record");
    expect_released(5, held, 1'b0);

    // Release a core reset inside a PCIe reset, which leaves every slot stale until rung
    bench.note("core reset released inside a PCIe reset, then a slot-5 send ahead of its record");
    #(0.3);
    assert_reset(1'b1, 1'b1);
    #(20.0);
    core_rst_n = 1'b1;
    #(10.0);
    pcie_rst_n = 1'b1;
    configure('0, '0, 1'b0, 32'h0000_0030);
    held.delete();
    held.push_back(bench.wqe_next[5]);
    put(bench.make_send(5, 1, bench.fresh_key(), '0, '0));
    drain(1000, "slot-5 send while the slot is stale");
    expect_released(5, held, 1'b1);
  endtask

  // Directed: a picked send held at the output across a PCIe reset, with a send behind it still missing its key
  task automatic test_picked_at_reset();
    logic [23:0] hits [3];
    logic [23:0] key;
    logic [15:0] picked[$];
    logic [15:0] missing[$];
    longint reset_at;
    int slot;
    int id;
    bench.build_pools();
    slot = 9;
    configure('0, '0, 1'b0, 32'h1 << slot);
    ring_ahead(32'h1 << slot);
    wait_doorbells();

    // Warm three keys on three banks
    for (int b = 0; b < 3; b++)
      hits[b] = bench.pool[b][1];
    put(bench.make_send(slot, 3, hits[0], hits[1], hits[2]));
    drain(1000, "send that warms the keys");

    // Hold the output and let a send on warm keys reach it, then queue one whose read is held
    bench.note($sformatf("slot-%0d send on warm keys waiting at the output, a send behind it with its read held", slot));
    bench.dout_stall = 1'b1;
    picked.push_back(bench.wqe_next[slot]);
    put(bench.make_send(slot, 3, hits[2], hits[0], hits[1]));
    wait_accepted(1000);
    cycles(30);
    key = bench.fresh_key();
    hold_read(key);
    missing.push_back(bench.wqe_next[slot]);
    put(bench.make_send(slot, 1, key, '0, '0));
    wait_accepted(1000);
    cycles(30);
    if (dout_valid !== 1'b1 || dout_data[12:8] != 5'(slot) || dout_data[31:16] != picked[0])
      bench.fail($sformatf("slot-%0d WQE %h not waiting at the output before the PCIe reset", slot, picked[0]));

    // Reset the PCIe side and keep dout_ready low for 100 cycles after the reset
    bench.note("PCIe reset, then dout_ready low for 100 more cycles");
    reset_at = bench.cycle;
    pcie_reset();
    cycles(100);
    if (dout_valid !== 1'b1 || dout_data[31:16] != picked[0])
      bench.fail($sformatf("slot-%0d WQE %h no longer at the output 100 cycles after the PCIe reset", slot, picked[0]));
    bench.dout_stall = 1'b0;

    // Release both, answer the held read and check the outcome
    while (bench.in_flight > 0 && bench.cycle < reset_at + 400)
      cycles(1);
    answer_held();
    drain(1000, "sends held across the PCIe reset");
    id = find_descriptor(slot, picked[0]);
    if (id >= 0 && bench.descs[id].released >= 0)
      bench.note($sformatf("slot-%0d WQE %h left %0d cycles after the PCIe reset", slot, picked[0], bench.descs[id].released - reset_at));
    expect_released(slot, picked, 1'b0);
    expect_released(slot, missing, 1'b1);
  endtask

  // Directed: records that move a slot's producer index back
  // The scoreboard judges every release against the producer index in force,
  // so an early one fails there.
  task automatic test_doorbell_moved_back();
    logic [23:0] hits [3];
    logic [15:0] back [3];
    logic [15:0] wqes [SLOTS][$];
    logic [15:0] flagged[$];
    logic [15:0] wqe;
    logic [23:0] key;
    real nearest;
    real farthest;
    real after;
    real measured;
    int early;
    int waited;
    int slot;
    int id;
    int errors_before;
    configure('0, '0, 1'b0, 32'h0000_0F00);
    put(bench.make_flush());
    bench.build_pools();
    ring_ahead(32'h0000_0F00);
    wait_doorbells();

    // Warm three keys on three banks
    for (int b = 0; b < 3; b++)
      hits[b] = bench.pool[b][3];
    put(bench.make_send(8, 3, hits[0], hits[1], hits[2]));
    drain(1000, "send that warms the keys");
    errors_before = bench.errors;

    // Ring one past the next WQE index, then replace that with a record at it, one behind it and 32768 from it
    bench.note("slots 8 to 10 rung one past their next WQE index, then at it, one behind it and 32768 from it");
    back[0] = 16'h0000;
    back[1] = 16'hFFFF;
    back[2] = 16'h8000;
    for (int i = 0; i < 3; i++) begin
      slot = 8 + i;
      ring(slot, bench.wqe_next[slot] + 16'd1);
      ring(slot, bench.wqe_next[slot] + back[i]);
    end
    wait_doorbells();
    cycles(10);
    for (int i = 0; i < 3; i++) begin
      slot = 8 + i;
      wqes[slot].push_back(bench.wqe_next[slot]);
      put(bench.make_send(slot, 2, hits[i], hits[(i + 1) % 3], '0));
    end
    wait_accepted(500);
    cycles(100);
    bench.note($sformatf("%0d of 3 sends held behind the moved-back producer indices, ringing again", bench.in_flight));
    if (bench.in_flight != 3)
      bench.fail($sformatf("%0d of 3 sends sent after a record that does not cover them held", bench.in_flight));
    for (int i = 0; i < 3; i++)
      ring(8 + i, bench.wqe_next[8 + i]);
    drain(1000, "sends behind a moved-back producer index");
    for (int s = 8; s < 11; s++)
      expect_released(s, wqes[s], 1'b0, 1'b1);
    if (bench.errors == errors_before)
      bench.note("every send left normally, none ahead of a producer index that admits it");

    // Admit a send whose read is held, then move the producer index back behind it
    // The record takes the doorbell back, so the send must leave with S[120] before its read returns.
    slot = 11;
    bench.note($sformatf("slot-%0d send admitted while its read is held, producer index moved back behind it", slot));
    ring(slot, bench.wqe_next[slot] + 16'd4);
    wait_doorbells();
    key = bench.fresh_key();
    hold_read(key);
    flagged.push_back(bench.wqe_next[slot]);
    put(bench.make_send(slot, 1, key, '0, '0));
    wait_accepted(500);
    cycles(20);
    ring(slot, bench.wqe_next[slot] - 16'd3);
    @(db_transfer_event);
    waited = 0;
    while (bench.in_flight > 0 && waited < 100) begin
      cycles(1);
      waited++;
    end
    if (bench.in_flight > 0)
      bench.fail($sformatf("slot-%0d send still held 100 cycles after a record that moved the producer index back behind it", slot));
    else
      bench.note($sformatf("slot-%0d send left %0d cycles after the record, its read still held", slot, waited));
    answer_held();
    drain(1000, "send whose doorbell a record took back");
    expect_released(slot, flagged, 1'b1);

    // Present a send 0 to 8 cycles after a record that moves the producer index back to its WQE index
    // One taken four or more cycles after the record's transfer must wait for its doorbell. The
    // scoreboard fails a release with S[120] there, and the test fails any release before the next record.
    slot = 10;
    for (int phase = 0; phase < 5; phase++) begin
      nearest = 1000.0;
      farthest = 0.0;
      early = 0;
      for (int offset = 0; offset <= 8; offset++) begin
        ring(slot, bench.wqe_next[slot] + 16'd5);
        wait_doorbells();
        cycles(10);
        do begin
          @(posedge pcie_clk);
          #(0.1);
        end while (bench.pcie_cycle % 5 != phase);
        ring(slot, bench.wqe_next[slot]);
        @(db_transfer_event);
        if (offset > 0) begin
          repeat (offset) @(posedge core_clk);
          #(0.1);
        end
        wqe = bench.wqe_next[slot];
        put(bench.make_send(slot, 3, hits[offset % 3], hits[(offset + 1) % 3], hits[(offset + 2) % 3]));
        wait_accepted(100);
        cycles(40);
        id = find_descriptor(slot, wqe);
        if (id < 0) begin
          bench.fail($sformatf("slot-%0d send presented %0d cycles after a record behind it never taken", slot, offset));
        end else begin
          after = (bench.descs[id].accepted_time - db_transfer_time) / bench.core_period;
          if (after < nearest)
            nearest = after;
          if (after > farthest)
            farthest = after;
          if (bench.descs[id].released >= 0 && after >= real'(SENT_AFTER_CYCLES) - 0.001)
            bench.fail($sformatf("slot-%0d send taken %0.2f cycles after a record behind it left before its doorbell", slot, after));
          else if (bench.descs[id].released >= 0)
            early++;
        end
        ring(slot, wqe + 16'd1);
        drain(300, "send after a record that moved the producer index back");
      end
      bench.note($sformatf("PCIe edge phase %0d: nine sends taken %0.2f to %0.2f cycles after a record behind them, %0d withdrawn",
                           phase, nearest, farthest, early));
    end

    // Place a record that moves the producer index back 0.05 to 1.25 ns after a send, in steps of 0.05 ns
    // The send was transferred before the record, so it must leave with S[120] without another doorbell.
    bench.note("25 sends, each with a record at its WQE index 0.05 to 1.25 ns after it");
    errors_before = bench.errors;
    for (int step = 1; step <= 25; step++) begin
      slot = 8 + step % 4;
      record_after_send(slot, 0.05 * real'(step), hits, id, measured, 1'b0, 16'd0);
      if (id < 0 || bench.descs[id].released < 0)
        bench.fail($sformatf("slot-%0d send with a record behind it %0.2f ns later never left", slot, measured));
      else if (bench.descs[id].sidecar != 128'h1 << 120)
        bench.fail($sformatf("slot-%0d send with a record behind it %0.2f ns later left with sidecar %h, expected S[120] alone",
                             slot, measured, bench.descs[id].sidecar));
    end
    if (bench.errors == errors_before)
      bench.note("every send left with S[120]");
  endtask

  // Restore the port knobs that an earlier test in the run may have changed
  task automatic default_ports();
    bench.din_gap_pct = 0;
    bench.dout_ready_pct = 100;
    bench.dout_toggle = 0;
    bench.req_ready_pct = 100;
    bench.rsp_gap_pct = 0;
    bench.db_gap_pct = 0;
    bench.delay_min = 8;
    bench.delay_max = 40;
  endtask

  // Directed: disable behind packets that wait on slot-0 descriptors whose doorbell a record took back
  // Slot 0 is rung 300 past its next WQE index, takes the descriptors of the case and is then rung at
  // that index, behind all of them. They must leave with S[120] and free what the packets ahead of the
  // disable wait for, without a new doorbell.
  task automatic withdrawn_case(input string kind);
    logic [23:0] keys [WINDOW_ENTRIES];
    logic [23:0] key;
    logic [63:0] base;
    logic [15:0] first;
    logic [15:0] withdrawn[$];
    logic [15:0] normal[$];
    longint record_at;
    int count;
    default_ports();
    configure('0, '0, 1'b0, 32'h0000_0007);
    put(bench.make_flush());
    bench.build_pools();
    ring_ahead(32'h0000_0007);
    wait_doorbells();
    first = bench.wqe_next[0];
    ring(0, first + 16'd300);
    wait_doorbells();
    cycles(10);

    // Bind what the packets ahead of the disable will wait for
    if (kind == "withdrawn_window" || kind == "withdrawn_several") begin
      bench.note($sformatf("%0d slot-0 sends with %0d new keys, reads held", WAITING_LIMIT, WINDOW_ENTRIES));
      for (int i = 0; i < WINDOW_ENTRIES; i++) begin
        keys[i] = bench.fresh_key();
        hold_read(keys[i]);
      end
      for (int i = 0; i < WAITING_LIMIT; i++) begin
        withdrawn.push_back(bench.wqe_next[0]);
        put(bench.make_send(0, 3, keys[3 * i], keys[3 * i + 1], keys[3 * i + 2]));
      end
    end else begin
      count = kind == "withdrawn_hold" ? HOLD_SLOTS - 1 : kind == "withdrawn_fence" ? INV_LIMIT : 3;
      bench.note($sformatf("slot-0 send with its read held, then %0d slot-0 %s", count,
                           kind == "withdrawn_hold" ? string'("sends without SGEs") : string'("LOCAL_INVs")));
      key = bench.fresh_key();
      hold_read(key);
      withdrawn.push_back(bench.wqe_next[0]);
      put(bench.make_send(0, 1, key, '0, '0));
      for (int i = 0; i < count; i++) begin
        withdrawn.push_back(bench.wqe_next[0]);
        if (kind == "withdrawn_hold")
          put(bench.make_send(0, 0, '0, '0, '0));
        else
          put(bench.make_inv(0, bench.pool[i % 4][i / 4]));
      end
    end
    wait_accepted(1000);
    cycles(50);
    if (bench.pending[0].size() != withdrawn.size())
      bench.fail($sformatf("%0d slot-0 descriptors held before the record, expected %0d", bench.pending[0].size(), withdrawn.size()));
    if (kind == "withdrawn_window" || kind == "withdrawn_several")
      if (held_reads() != TAGS)
        bench.fail($sformatf("%0d reads held, expected %0d", held_reads(), TAGS));
    if (kind == "withdrawn_fence" && bench.inv_pending != INV_LIMIT)
      bench.fail($sformatf("%0d LOCAL_INVs held, expected %0d", bench.inv_pending, INV_LIMIT));

    // Move the producer index back behind every slot-0 descriptor and answer the reads 20 cycles later
    bench.note($sformatf("slot-0 record at WQE %h, behind all %0d slot-0 descriptors", first, withdrawn.size()));
    ring(0, first);
    @(db_transfer_event);
    record_at = bench.cycle;
    cycles(20);
    answer_held();

    // Queue the packets that wait, the disable of slot 0 and a slot-1 send
    if (kind == "withdrawn_idle") begin
      base = 64'h0000_0006_0000_0000;
      bench.note($sformatf("KEY_TABLE_BASE %h, disable of slot 0, slot-1 send", base));
      bench.plan_key_base = base;
      put(bench.make_write(REG_KEY_TABLE_BASE, base));
    end else if (kind == "withdrawn_fence") begin
      bench.note("slot-1 LOCAL_INV, disable of slot 0, slot-1 send");
      normal.push_back(bench.wqe_next[1]);
      put(bench.make_inv(1, bench.pool[0][10]));
    end else if (kind == "withdrawn_hold") begin
      bench.note("slot-1 send, disable of slot 0, slot-1 send");
      normal.push_back(bench.wqe_next[1]);
      put(bench.make_send(1, 3, bench.hot_key(), bench.hot_key(), bench.hot_key()));
    end else begin
      count = kind == "withdrawn_several" ? 4 : 1;
      bench.note($sformatf("%0d slot-1 send(s) with a new key, disable of slot 0, slot-1 send", count));
      for (int i = 0; i < count; i++) begin
        normal.push_back(bench.wqe_next[1]);
        put(bench.make_send(1, 1, bench.fresh_key(), '0, '0));
      end
    end
    put(bench.make_write(REG_SLOT_CONFIG, 64'h0));
    key = bench.fresh_key();
    normal.push_back(bench.wqe_next[1]);
    put(bench.make_send(1, 1, key, '0, '0));
    drain(3000 - int'(bench.cycle - record_at), "disable of slot 0 behind packets that wait on withdrawn descriptors");
    bench.note($sformatf("drained %0d cycles after the record", bench.cycle - record_at));
    expect_released(0, withdrawn, 1'b1);
    expect_released(1, normal, 1'b0);
    expect_disabled(0);

    // Check the read behind the idle write, then restore the base and clear the cache
    if (kind == "withdrawn_idle") begin
      count = bench.request_count(1'b0, bench.context_address(base, key));
      if (count != 1)
        bench.fail($sformatf("key %h of the slot-1 send behind the KEY_TABLE_BASE write was read %0d times at the new base, expected once",
                             key, count));
      bench.plan_key_base = '0;
      put(bench.make_write(REG_KEY_TABLE_BASE, '0));
      put(bench.make_flush());
      drain(2000, "base restored");
    end
    expect_window_free();
  endtask

  // Directed: the first record after a PCIe reset, behind descriptors held since before the reset
  // The output is held across the reset, so most of the slot-0 descriptors are still queued when
  // the record comes, and they must leave with S[120] once the output runs again.
  task automatic test_withdrawn_reset();
    logic [23:0] key;
    logic [15:0] first;
    logic [15:0] withdrawn[$];
    logic [15:0] normal[$];
    longint record_at;
    default_ports();
    configure('0, '0, 1'b0, 32'h0000_0003);
    put(bench.make_flush());
    bench.build_pools();
    ring_ahead(32'h0000_0003);
    wait_doorbells();
    first = bench.wqe_next[0];
    ring(0, first + 16'd300);
    wait_doorbells();
    cycles(10);

    // Queue a slot-0 send with its read held and 23 slot-0 sends without SGEs behind it
    bench.note("slot-0 send with its read held, then 23 slot-0 sends without SGEs");
    key = bench.fresh_key();
    hold_read(key);
    withdrawn.push_back(bench.wqe_next[0]);
    put(bench.make_send(0, 1, key, '0, '0));
    for (int i = 0; i < 23; i++) begin
      withdrawn.push_back(bench.wqe_next[0]);
      put(bench.make_send(0, 0, '0, '0, '0));
    end
    wait_accepted(1000);
    cycles(50);
    if (bench.pending[0].size() != withdrawn.size())
      bench.fail($sformatf("%0d slot-0 descriptors held before the PCIe reset, expected %0d", bench.pending[0].size(), withdrawn.size()));

    // Hold the output, reset the PCIe side and ring slot 0 behind every descriptor
    bench.dout_stall = 1'b1;
    bench.note("dout_ready low, PCIe reset, then a slot-0 record behind all slot-0 descriptors");
    pcie_reset();
    while (db_ready !== 1'b1)
      cycles(1);
    ring(0, first);
    @(db_transfer_event);
    record_at = bench.cycle;
    bench.note($sformatf("%0d slot-0 descriptors held at the record, the output buffer takes five", bench.pending[0].size()));
    if (bench.pending[0].size() != withdrawn.size())
      bench.fail($sformatf("%0d slot-0 descriptors held at the first record after the PCIe reset, expected all %0d behind dout_ready low",
                           bench.pending[0].size(), withdrawn.size()));
    cycles(20);
    answer_held();
    cycles(100);
    bench.dout_stall = 1'b0;

    // Let every slot-0 descriptor leave without a new doorbell
    drain(3000 - int'(bench.cycle - record_at), "slot-0 descriptors behind the first record after a PCIe reset");
    bench.note($sformatf("drained %0d cycles after the record", bench.cycle - record_at));
    expect_released(0, withdrawn, 1'b1);

    // Ring slot 0 past its next send, which must leave normally
    ring(0, bench.wqe_next[0] + 16'd1);
    wait_doorbells();
    cycles(10);
    normal.push_back(bench.wqe_next[0]);
    put(bench.make_send(0, 1, bench.hot_key(), '0, '0));
    drain(500, "slot-0 send after a covering record");
    expect_released(0, normal, 1'b0);
  endtask

  // Background traffic that keeps din_valid high
  bit traffic_on = 1'b0;
  logic [31:0] traffic_mask = '0;

  task automatic traffic();
    while (traffic_on) begin
      if (bench.din_queue.size() < 6)
        put(random_descriptor(traffic_mask, 10, 1));
      cycles(1);
    end
  endtask

  task automatic recover(input bit core);
    if (core) begin
      bench.din_queue.push_front(bench.make_write(REG_KEY_TABLE_BASE, bench.plan_key_base));
      for (int s = 0; s < SLOTS; s++)
        if (traffic_mask[s])
          bench.din_queue.push_front(bench.make_write(REG_SLOT_CONFIG + 8'(s), {47'b0, 1'b1, bench.plan_pd[s]}));
    end
    ring_ahead(traffic_mask);
  endtask

  task automatic test_resets();
    real length;
    int kind;
    int slot;
    bench.build_pools();
    traffic_mask = 32'h0000_00FF;
    configure('0, '0, 1'b0, traffic_mask);
    ring_ahead(traffic_mask);
    bench.delay_min = 4;
    bench.delay_max = 60;
    traffic_on = 1'b1;
    fork
      traffic();
    join_none
    for (int event_number = 0; event_number < 16; event_number++) begin
      cycles(150 + bench.rnd(350));
      kind = event_number % 8;
      length = (event_number / 8 == 0 || kind >= 6) ? 20.0 : 20.0 + 0.001 * real'(bench.rnd(180000));

      // Assertion point, some of them inside a doorbell crossing
      if (kind >= 6) begin
        slot = bench.rnd(8);
        ring(slot, bench.wqe_next[slot] + 16'h3000);
        @(db_transfer_event);
        repeat (bench.rnd(5)) @(posedge pcie_clk);
      end
      #(0.013 + 0.001 * real'(bench.rnd(1900)));
      case (kind)
        0, 3, 6: begin
          bench.note($sformatf("core reset for %0.3f ns", length));
          recover(1'b1);
          pulse_reset(1'b1, 1'b0, length);
        end
        1, 4, 7: begin
          bench.note($sformatf("PCIe reset for %0.3f ns", length));
          recover(1'b0);
          pulse_reset(1'b0, 1'b1, length);
        end
        2: begin
          bench.note($sformatf("both resets for %0.3f ns", length));
          recover(1'b1);
          pulse_reset(1'b1, 1'b1, length);
        end
        default: begin
          bench.note($sformatf("core reset, then PCIe reset overlapping it, %0.3f ns each", length));
          recover(1'b1);
          assert_reset(1'b1, 1'b0);
          #(7.3);
          assert_reset(1'b0, 1'b1);
          #(length - 7.3);
          core_rst_n = 1'b1;
          #(7.3);
          pcie_rst_n = 1'b1;
        end
      endcase
    end
    traffic_on = 1'b0;
    cycles(2);
    drain(20000, "resets");
  endtask

  // Report a stall between edges
  initial begin
    forever begin
      @(negedge core_clk);
      if (bench.stalled && !bench.finishing) begin
        dump_pending();
        bench.finish_run();
      end
    end
  end

  // ------------------------------------------------------------------
  // Clocks

  initial begin
    void'($value$plusargs("period_ns=%f", bench.core_period));
    #(bench.core_period / 2.0);
    forever begin
      core_clk = 1'b1;
      #(bench.core_period / 2.0);
      core_clk = 1'b0;
      #(bench.core_period / 2.0);
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", bench.seed));
    bench.pcie_phase = 0.37 + 0.173 * real'(bench.seed % 7);
    #(bench.pcie_phase);
    forever begin
      pcie_clk = 1'b1;
      #(bench.pcie_period / 2.0);
      pcie_clk = 1'b0;
      #(bench.pcie_period / 2.0 + pcie_stretch);
      pcie_stretch = 0.0;
    end
  end

  // ------------------------------------------------------------------
  // Main

  initial begin
    string list;
    string tests[$];
    int start;
    list = bench.test_name;
    void'($value$plusargs("test=%s", list));
    void'($value$plusargs("seed=%d", bench.seed));
    bench.rng_state = mix64(64'(bench.seed) * 64'h1000_0000_01B3 + 64'h7);
    bench.mem_salt = mix64(64'(bench.seed) + 64'h55);
    for (int s = 0; s < SLOTS; s++) begin
      bench.reg_pd[s] = '0;
      bench.reg_enable[s] = 1'b0;
      bench.plan_pd[s] = '0;
      bench.wqe_next[s] = 16'(bench.rnd64());
      bench.pi_rung[s] = '0;
    end
    $display("[%s] seed %0d, core_clk %0.3f ns, pcie_clk %0.3f ns with phase %0.3f ns", list, bench.seed,
             bench.core_period, bench.pcie_period, bench.pcie_phase);

    // Initial reset of both domains
    core_rst_n = 1'b1;
    pcie_rst_n = 1'b1;
    #(0.1);
    assert_reset(1'b1, 1'b1);
    repeat (4) @(posedge core_clk);
    repeat (2) @(posedge pcie_clk);
    #(0.2);
    bench.checks_armed = 1'b1;
    #(40.0);
    core_rst_n = 1'b1;
    pcie_rst_n = 1'b1;
    cycles(2);

    // Run the listed tests in turn
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        tests.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
    foreach (tests[t]) begin
      bench.test_name = tests[t];
      bench.note("start");
      case (tests[t])
        "workload": begin
          bench.watchdog_cycles = bench.cycle + 40000;
          test_workload();
        end
        "hit_rate": begin
          bench.watchdog_cycles = bench.cycle + 20000;
          test_hit_rate();
        end
        "miss_order": begin
          bench.watchdog_cycles = bench.cycle + 60000;
          test_miss_order();
        end
        "backpressure": begin
          bench.watchdog_cycles = bench.cycle + 60000;
          test_backpressure();
        end
        "review_fence": begin
          bench.watchdog_cycles = bench.cycle + 40000;
          test_review_fence();
        end
        "review_slots": begin
          bench.watchdog_cycles = bench.cycle + 40000;
          test_review_slots();
        end
        "doorbell": begin
          bench.watchdog_cycles = bench.cycle + 40000;
          test_doorbell();
        end
        "config": begin
          bench.watchdog_cycles = bench.cycle + 80000;
          test_config();
        end
        "resets": begin
          bench.watchdog_cycles = bench.cycle + 60000;
          test_resets();
        end
        "replacement": begin
          bench.watchdog_cycles = bench.cycle + 10000;
          test_replacement();
        end
        "pick_insert": begin
          bench.watchdog_cycles = bench.cycle + 20000;
          test_pick_insert();
        end
        "held_invalidate": begin
          bench.watchdog_cycles = bench.cycle + 20000;
          test_held_invalidate();
        end
        "paged_stall": begin
          bench.watchdog_cycles = bench.cycle + 30000;
          test_paged_stall();
        end
        "fence_entries": begin
          bench.watchdog_cycles = bench.cycle + 20000;
          test_fence_entries();
        end
        "idle_write": begin
          bench.watchdog_cycles = bench.cycle + 10000;
          test_idle_write();
        end
        "flush_held_invalidate": begin
          bench.watchdog_cycles = bench.cycle + 20000;
          test_flush_held_invalidate();
        end
        "disable_behind_window": begin
          bench.watchdog_cycles = bench.cycle + 10000;
          test_disable_behind_window();
        end
        "disable_behind_hold": begin
          bench.watchdog_cycles = bench.cycle + 10000;
          test_disable_behind_hold();
        end
        "disable_behind_fence": begin
          bench.watchdog_cycles = bench.cycle + 10000;
          test_disable_behind_fence();
        end
        "disable_behind_idle": begin
          bench.watchdog_cycles = bench.cycle + 10000;
          test_disable_behind_idle();
        end
        "stale_judgement": begin
          bench.watchdog_cycles = bench.cycle + 20000;
          test_stale_judgement();
        end
        "picked_at_reset": begin
          bench.watchdog_cycles = bench.cycle + 5000;
          test_picked_at_reset();
        end
        "doorbell_moved_back": begin
          bench.watchdog_cycles = bench.cycle + 20000;
          test_doorbell_moved_back();
        end
        "withdrawn_window", "withdrawn_hold", "withdrawn_fence", "withdrawn_idle", "withdrawn_several": begin
          bench.watchdog_cycles = bench.cycle + 10000;
          withdrawn_case(tests[t]);
        end
        "withdrawn_reset": begin
          bench.watchdog_cycles = bench.cycle + 5000;
          test_withdrawn_reset();
        end
        default: bench.fail($sformatf("unknown test %s", bench.test_name));
      endcase
    end
    cycles(20);
    if (bench.in_flight != 0)
      bench.fail($sformatf("%0d descriptors never released", bench.in_flight));
    bench.finish_run();
  end

endmodule
