// Aflao-KPF testbench definitions

package kpf_tb_pkg;

  // Opcodes and registers
  localparam logic [7:0] OP_SEND = 8'h01;
  localparam logic [7:0] OP_LOCAL_INV = 8'h02;
  localparam logic [7:0] OP_REG_WRITE = 8'h10;
  localparam logic [7:0] OP_FLUSH = 8'h11;
  localparam logic [7:0] REG_KEY_TABLE_BASE = 8'h00;
  localparam logic [7:0] REG_PAGE_TABLE_BASE = 8'h01;
  localparam logic [7:0] REG_MODE = 8'h02;
  localparam logic [7:0] REG_SLOT_CONFIG = 8'h20;

  // Limits of the interface
  localparam int SLOTS = 32;
  localparam int TAGS = 16;
  localparam int WINDOW_ENTRIES = 27;
  localparam int WAITING_LIMIT = WINDOW_ENTRIES / 3;
  localparam int INV_LIMIT = 8;
  localparam int HOLD_SLOTS = 128;
  localparam int HIT_LATENCY = 10;

  // Core cycles from a record's transfer on db_ to its slot table write
  localparam int RECORD_LATENCY = 4;

  // Core cycles after a record's transfer on db_ from which a descriptor counts as sent after it
  localparam int SENT_AFTER_CYCLES = 4;

  typedef logic [511:0] packet_t;

  localparam logic [15:0] PD_COMMON = 16'h5A3C;

  typedef struct {
    packet_t data;
    int slot;
    logic [15:0] wqe;
    bit inv;
    logic [23:0] inv_key;
    int count;
    logic [2:0][23:0] keys;
    logic [2:0][63:0] lo;
    logic [2:0][31:0] fence;
    longint accepted;
    real accepted_time;
    longint released;
    logic [127:0] sidecar;
    longint first_valid;
    bit enabled;
    bit may_disable;
    bit ready_at_reset;
    bit dropped;
    logic [15:0] pd;
    logic [63:0] key_base;
    logic [63:0] page_base;
    bit translate;
    int group;
    int write_bound;
  } desc_t;

  typedef struct packed {
    longint cycle;
    logic [63:0] data;
  } change_t;

  typedef struct {
    logic [3:0] tag;
    bit kind;
    logic [63:0] address;
    logic [127:0] data;
    bit error;
    longint ready_at;
    longint issued;
  } read_t;

  typedef logic [127:0] context_list_t[$];

  // Mix a 64-bit value (splitmix64 finalizer)
  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // Context bank of a key index
  function automatic logic [1:0] bank_of(input logic [23:0] index);
    return index[1:0] ^ index[9:8] ^ index[17:16];
  endfunction

  // Context set of a key index
  function automatic logic [6:0] set_of(input logic [23:0] index);
    return index[8:2] ^ index[15:9] ^ {1'b0, index[23:18]};
  endfunction

  // Status field of one SGE
  function automatic logic [39:0] sge_status(input logic [127:0] context_word, input logic [127:0] sge,
                                             input logic [15:0] pd);
    logic [63:0] base;
    logic [31:0] length;
    logic [31:0] byte_count;
    logic [31:0] lkey;
    logic [63:0] address;
    logic [64:0] last;
    logic [64:0] limit;
    logic [63:0] offset;
    logic [39:0] field;
    base = context_word[63:0];
    length = context_word[95:64];
    byte_count = sge[31:0];
    lkey = sge[63:32];
    address = sge[127:64];
    field = '0;
    if (context_word[119] && context_word[127:120] == lkey[7:0]) begin
      last = {1'b0, address} + {33'b0, byte_count};
      limit = {1'b0, base} + {33'b0, length};
      offset = address - base;
      field[0] = 1'b1;
      field[1] = context_word[111:96] == pd;
      field[2] = context_word[112];
      field[3] = base <= address && last <= limit;
      field[35:4] = offset[31:0];
    end
    return field;
  endfunction

  // Bench state, memory model and scoreboard
  class kpf_bench;
    // ------------------------------------------------------------------
    // Run state

    string test_name = "workload";
    int seed = 1;
    real core_period = 1.25;
    real pcie_period = 2.0;
    real pcie_phase = 0.37;
    longint cycle = 0;
    longint pcie_cycle = 0;
    int errors = 0;
    bit checks_armed = 1'b0;
    longint watchdog_cycles = 100000;
    longint last_progress = 0;
    bit finishing = 1'b0;
    bit stalled = 1'b0;
    longint global_write_cycle = -1;
    int global_write_behind = 0;
    int global_write_bound = 0;
    int oldest_held = 0;
    logic [63:0] rng_state = 64'h1;

    // Stimulus knobs, in percent or cycles
    int din_gap_pct = 0;
    int dout_ready_pct = 100;
    int dout_toggle = 0;
    int req_ready_pct = 100;
    int rsp_gap_pct = 0;
    int db_gap_pct = 0;
    int delay_min = 8;
    int delay_max = 40;
    bit reorder = 1'b1;

    // Driver queues
    packet_t din_queue[$];
    logic [63:0] db_queue[$];

    // Register model, in stream order
    logic [63:0] reg_key_base = '0;
    logic [63:0] reg_page_base = '0;
    bit reg_translate = 1'b0;
    logic [15:0] reg_pd [SLOTS];
    bit reg_enable [SLOTS];
    bit global_write_seen = 1'b0;

    // Register values that new stimulus is generated for
    logic [63:0] plan_key_base = '0;
    logic [63:0] plan_page_base = '0;
    bit plan_translate = 1'b0;
    logic [15:0] plan_pd [SLOTS];
    logic [15:0] wqe_next [SLOTS];
    logic [15:0] pi_rung [SLOTS];

    // Descriptors in acceptance order

    desc_t descs[$];
    int pending [SLOTS][$];
    int in_flight = 0;
    int in_flight_peak = 0;
    int inv_pending = 0;
    int fence_last [logic [28:0]];
    longint reset_lo = 0;
    longint flush_lo = 0;
    longint reset_log[$];
    real reset_times[$];
    bit active [int];

    // Doorbell records seen at the port
    longint db_log_cycle [SLOTS][$];
    real db_log_time [SLOTS][$];
    logic [15:0] db_log_pi [SLOTS][$];

    // Stale periods of each slot, from a PCIe reset to its next record
    longint stale_start [SLOTS][$];
    longint stale_end [SLOTS][$];

    // Edges of the responses taken, by kind and address
    longint response_log [logic [64:0]][$];

    // Memory contents with their history

    change_t mem_log [logic [63:0]][$];
    bit mem_error [logic [63:0]];
    bit addr_named [logic [63:0]];
    logic [63:0] mem_salt = 64'h0;
    logic [127:0] inv_change [logic [23:0]][$];

    // Reads outstanding at the memory model

    read_t reads[$];
    bit rsp_busy = 1'b0;
    logic [3:0] rsp_tag = '0;
    int delay_override [logic [63:0]];
    longint ready_fixed [logic [63:0]];
    int req_count [logic [64:0]];
    longint request_cycles[$];
    int outstanding_peak = 0;

    // Measurement
    int group_current = 0;
    longint group_release_cycles[$];
    longint group_accept_cycles[$];
    int group_latency_max = 0;
    int group_latency_min = 1000000;
    longint slot_release_log [SLOTS][$];
    int total_accepted = 0;
    int total_released = 0;
    int total_disabled = 0;
    int total_config = 0;
    int total_requests = 0;

    // Output held low by a directed test
    bit dout_stall = 1'b0;

    // Output stall on a chosen LOCAL_INV
    bit inv_stall_armed = 1'b0;
    logic [23:0] inv_stall_key = '0;
    int inv_stall_left = 0;

    // Port state between edges
    bit dout_hold = 1'b0;
    logic [639:0] dout_hold_data = '0;
    bit req_hold = 1'b0;
    logic [95:0] req_hold_data = '0;
    bit dout_head_seen = 1'b0;
    int core_low_edges = 0;
    longint core_release_cycle = 0;

    // Key pools
    logic [23:0] pool [4][$];
    int pool_next [4];
    int fresh_count = 0;
    int page_next [logic [15:0]];


    // ------------------------------------------------------------------
    // Random numbers

    function logic [63:0] rnd64();
      rng_state = rng_state ^ (rng_state << 13);
      rng_state = rng_state ^ (rng_state >> 7);
      rng_state = rng_state ^ (rng_state << 17);
      return mix64(rng_state);
    endfunction

    function int rnd(input int n);
      if (n <= 0)
        return 0;
      return int'(rnd64() % 64'(n));
    endfunction

    function bit chance(input int pct);
      return rnd(100) < pct;
    endfunction

    // ------------------------------------------------------------------
    // Reporting

    function void fail(input string message);
      errors++;
      $display("ERROR [cycle %0d] %s: %s", cycle, test_name, message);
    endfunction

    function void note(input string message);
      $display("[cycle %0d] %s: %s", cycle, test_name, message);
    endfunction

    task finish_run();
      finishing = 1'b1;
      $display("[cycle %0d] %s: %0d accepted, %0d released (%0d with S[120]), %0d configuration packets, %0d reads",
               cycle, test_name, total_accepted, total_released, total_disabled, total_config, total_requests);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%s: %0d error(s)", test_name, errors);
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    // ------------------------------------------------------------------
    // Memory model contents

    function logic [63:0] word_at(input logic [63:0] address, input longint at);
      if (mem_log.exists(address)) begin
        for (int i = mem_log[address].size() - 1; i >= 0; i--) begin
          if (mem_log[address][i].cycle < at)
            return mem_log[address][i].data;
        end
      end
      return mix64(address ^ mem_salt);
    endfunction

    // Set initial contents, before any request can have used the address
    function void mem_init(input logic [63:0] address, input logic [63:0] data);
      if (addr_named.exists(address))
        fail($sformatf("bench: address %h initialized after use", address));
      mem_log[address].delete();
      mem_log[address].push_back('{cycle: -1, data: data});
    endfunction

    // Change contents, visible to requests after the given edge
    function void mem_change(input logic [63:0] address, input logic [63:0] data, input longint after);
      mem_log[address].push_back('{cycle: after, data: data});
    endfunction

    function logic [63:0] context_address(input logic [63:0] base, input logic [23:0] key);
      return {base[63:4], 4'b0000} + {36'b0, key, 4'b0000};
    endfunction

    function logic [63:0] pte_address(input logic [63:0] base, input logic [23:0] key);
      return {base[63:3], 3'b000} + {45'b0, key[23:8], 3'b000};
    endfunction

    function logic [127:0] read_context(input logic [63:0] address, input longint at);
      if (mem_error.exists(address))
        return '0;
      return {word_at(address + 64'd8, at), word_at(address, at)};
    endfunction

    // Address of a key's context, or all ones when no context read is made
    function logic [63:0] key_address(input bit translate, input logic [63:0] key_base,
                                                input logic [63:0] page_base, input logic [23:0] key,
                                                input longint at);
      logic [63:0] entry_address;
      logic [63:0] entry;
      if (!translate)
        return context_address(key_base, key);
      entry_address = pte_address(page_base, key);
      if (mem_error.exists(entry_address))
        return '1;
      entry = word_at(entry_address, at);
      if (!entry[0])
        return '1;
      return {12'b0, entry[51:12], key[7:0], 4'b0000};
    endfunction

    function logic [127:0] context_at(input bit translate, input logic [63:0] key_base,
                                                input logic [63:0] page_base, input logic [23:0] key,
                                                input longint at);
      logic [63:0] address;
      address = key_address(translate, key_base, page_base, key, at);
      if (address == '1)
        return '0;
      return read_context(address, at);
    endfunction

    // Context of a key as new stimulus sees it
    function logic [127:0] plan_context(input logic [23:0] key);
      return context_at(plan_translate, plan_key_base, plan_page_base, key, cycle + 1);
    endfunction

    // ------------------------------------------------------------------
    // Stimulus builders

    function logic [127:0] new_context();
      logic [127:0] value;
      int pick;
      value = {rnd64(), rnd64()};
      pick = rnd(100);
      if (pick < 10)
        value[63:0] = {48'hFFFF_FFFF_FFFF, 16'(rnd64())};
      else if (pick < 15)
        value[63:0] = 64'(rnd(4096));
      pick = rnd(100);
      if (pick < 50)
        value[95:64] = 32'(rnd(65536));
      else if (pick < 60)
        value[95:64] = 32'hFFFF_FFFF;
      value[111:96] = chance(80) ? PD_COMMON : 16'(rnd64());
      value[112] = chance(85);
      value[119] = chance(92);
      return value;
    endfunction

    function logic [127:0] make_sge(input logic [23:0] key);
      logic [127:0] sge;
      logic [127:0] ctx;
      logic [63:0] base;
      logic [31:0] length;
      logic [31:0] offset;
      logic [31:0] byte_count;
      int pick;
      ctx = plan_context(key);
      base = ctx[63:0];
      length = ctx[95:64];
      offset = 32'(rnd64() % ({32'b0, length} + 64'd1));
      byte_count = 32'(rnd64() % ({32'b0, length - offset} + 64'd1));
      sge = '0;
      sge[63:40] = key;
      sge[39:32] = chance(90) ? ctx[127:120] : 8'(rnd64());
      pick = rnd(10);
      case (pick)
        0, 1, 2, 3, 4, 5: begin
          sge[127:64] = base + {32'b0, offset};
          sge[31:0] = byte_count;
        end
        6: begin
          sge[31:0] = byte_count;
          sge[127:64] = base + {32'b0, length} - {32'b0, byte_count};
        end
        7: begin
          sge[127:64] = base - 64'(1 + rnd(16));
          sge[31:0] = 32'(rnd(256));
        end
        8: begin
          sge[127:64] = base + {32'b0, offset};
          sge[31:0] = length - offset + 32'(1 + rnd(4));
        end
        default: begin
          sge[127:64] = rnd64();
          sge[31:0] = 32'(rnd64());
        end
      endcase
      return sge;
    endfunction

    function packet_t make_send(input int slot, input int count, input logic [23:0] key0,
                                          input logic [23:0] key1, input logic [23:0] key2,
                                          input logic [7:0] opcode = OP_SEND);
      packet_t packet;
      logic [23:0] keys [3];
      keys[0] = key0;
      keys[1] = key1;
      keys[2] = key2;
      for (int i = 0; i < 8; i++)
        packet[64 * i +: 64] = rnd64();
      packet[7:0] = opcode;
      packet[12:8] = 5'(slot);
      packet[31:16] = wqe_next[slot];
      wqe_next[slot] = wqe_next[slot] + 16'd1;
      packet[33:32] = 2'(count);
      for (int n = 0; n < 3; n++) begin
        if (n < count)
          packet[128 + 128 * n +: 128] = make_sge(keys[n]);
        else
          packet[128 + 128 * n + 40 +: 24] = 24'hF00000 | 24'(rnd(24'h0FFFFF));
      end
      return packet;
    endfunction

    function packet_t make_inv(input int slot, input logic [23:0] key);
      packet_t packet;
      for (int i = 0; i < 8; i++)
        packet[64 * i +: 64] = rnd64();
      packet[7:0] = OP_LOCAL_INV;
      packet[12:8] = 5'(slot);
      packet[31:16] = wqe_next[slot];
      wqe_next[slot] = wqe_next[slot] + 16'd1;
      packet[95:72] = key;
      for (int n = 0; n < 3; n++)
        packet[128 + 128 * n + 40 +: 24] = 24'hF00000 | 24'(rnd(24'h0FFFFF));
      return packet;
    endfunction

    function packet_t make_write(input logic [7:0] address, input logic [63:0] value);
      packet_t packet;
      for (int i = 0; i < 8; i++)
        packet[64 * i +: 64] = rnd64();
      packet[7:0] = OP_REG_WRITE;
      packet[23:16] = address;
      packet[127:64] = value;
      return packet;
    endfunction

    function packet_t make_flush();
      packet_t packet;
      for (int i = 0; i < 8; i++)
        packet[64 * i +: 64] = rnd64();
      packet[7:0] = OP_FLUSH;
      return packet;
    endfunction

    // Write a new context for a key that no descriptor has named
    function void setup_key(input logic [23:0] key);
      logic [63:0] address;
      logic [127:0] value;
      address = key_address(plan_translate, plan_key_base, plan_page_base, key, cycle + 1);
      if (address == '1)
        return;
      if (addr_named.exists(address))
        return;
      value = new_context();
      mem_init(address, value[63:0]);
      mem_init(address + 64'd8, value[127:64]);
    endfunction

    // Change a key's context now
    function void change_key(input logic [23:0] key, input logic [127:0] value);
      logic [63:0] address;
      address = key_address(plan_translate, plan_key_base, plan_page_base, key, cycle + 1);
      mem_change(address, value[63:0], cycle - 1);
      mem_change(address + 64'd8, value[127:64], cycle - 1);
    endfunction

    function logic [23:0] fresh_key();
      logic [23:0] key;
      key = 24'h400000 + 24'(fresh_count) * 24'h002D6B;
      fresh_count++;
      setup_key(key);
      return key;
    endfunction

    function logic [23:0] fresh_key_on_bank(input int bank);
      logic [23:0] key;
      do begin
        key = 24'h400000 + 24'(fresh_count) * 24'h002D6B;
        fresh_count++;
      end while (bank_of(key) != 2'(bank));
      setup_key(key);
      return key;
    endfunction

    // Fresh key on a page of the paged key table
    function logic [23:0] fresh_key_in_page(input logic [15:0] page);
      logic [23:0] key;
      if (!page_next.exists(page))
        page_next[page] = 0;
      key = {page, 8'(page_next[page])};
      page_next[page] = page_next[page] + 1;
      setup_key(key);
      return key;
    endfunction

    // Page-table entry: 0 valid, 1 invalid, 2 error response
    function void setup_page(input logic [15:0] page, input int kind);
      logic [63:0] address;
      logic [63:0] entry;
      address = pte_address(plan_page_base, {page, 8'h00});
      entry = rnd64();
      entry[51:12] = {24'h0A5C3E, page};
      entry[0] = kind == 0;
      mem_init(address, entry);
      if (kind == 2)
        mem_error[address] = 1'b1;
    endfunction

    // Hot keys, 24 on each context bank
    function void build_pools();
      logic [23:0] key;
      for (int b = 0; b < 4; b++) begin
        pool[b].delete();
        pool_next[b] = 0;
      end
      key = 24'h000040;
      while (pool[0].size() < 24 || pool[1].size() < 24 || pool[2].size() < 24 || pool[3].size() < 24) begin
        if (pool[bank_of(key)].size() < 24) begin
          pool[bank_of(key)].push_back(key);
          setup_key(key);
        end
        key = key + 24'd1;
      end
    endfunction

    function logic [23:0] pool_key(input int bank);
      logic [23:0] key;
      key = pool[bank][pool_next[bank]];
      pool_next[bank] = (pool_next[bank] + 1) % pool[bank].size();
      return key;
    endfunction

    function logic [23:0] hot_key();
      int bank;
      bank = rnd(4);
      return pool[bank][rnd(pool[bank].size())];
    endfunction

    // ------------------------------------------------------------------
    // Scoreboard

    function void apply_write(input logic [7:0] address, input logic [63:0] value, input longint at);
      int slot;
      if (address == REG_KEY_TABLE_BASE) begin
        reg_key_base = value;
        global_write_seen = 1'b1;
        global_write_cycle = at;
        global_write_behind = 0;
      end else if (address == REG_PAGE_TABLE_BASE) begin
        reg_page_base = value;
        global_write_seen = 1'b1;
        global_write_cycle = at;
        global_write_behind = 0;
      end else if (address == REG_MODE) begin
        reg_translate = value[0];
        global_write_seen = 1'b1;
        global_write_cycle = at;
        global_write_behind = 0;
      end else if (address >= REG_SLOT_CONFIG && address < REG_SLOT_CONFIG + 8'(SLOTS)) begin
        slot = int'(address - REG_SLOT_CONFIG);
        if (reg_enable[slot] && !value[16]) begin
          foreach (pending[slot][i])
            descs[pending[slot][i]].may_disable = 1'b1;
        end
        reg_enable[slot] = value[16];
        reg_pd[slot] = value[15:0];
      end
    endfunction

    function void on_accept(input packet_t packet, input longint at, input real at_time);
      desc_t d;
      int id;
      logic [7:0] opcode;
      logic [63:0] address;
      logic [28:0] fence_key;
      opcode = packet[7:0];
      last_progress = at;

      // Idle at a global write, which has passed P1 once the skid took two more packets
      if (global_write_seen) begin
        global_write_behind++;
        if (global_write_behind == 2) begin
          global_write_seen = 1'b0;
          foreach (reads[i])
            if (reads[i].issued <= global_write_cycle)
              fail($sformatf("read of %h issued at cycle %0d was still outstanding after the global register write of cycle %0d took effect",
                             reads[i].address, reads[i].issued, global_write_cycle));
        end
      end

      if (opcode == OP_REG_WRITE) begin
        total_config++;
        if (packet[23:16] == REG_KEY_TABLE_BASE || packet[23:16] == REG_PAGE_TABLE_BASE || packet[23:16] == REG_MODE)
          global_write_bound = descs.size();
        apply_write(packet[23:16], packet[127:64], at);
        return;
      end
      if (opcode == OP_FLUSH) begin
        total_config++;
        flush_lo = at + 1;
        return;
      end

      d.data = packet;
      d.slot = int'(packet[12:8]);
      d.wqe = packet[31:16];
      d.inv = opcode == OP_LOCAL_INV;
      d.inv_key = packet[95:72];
      d.count = int'(packet[33:32]);
      d.accepted = at;
      d.accepted_time = at_time;
      d.released = -1;
      d.sidecar = '0;
      d.first_valid = -1;
      d.enabled = reg_enable[d.slot];
      d.may_disable = 1'b0;
      d.ready_at_reset = 1'b0;
      d.dropped = 1'b0;
      d.pd = reg_pd[d.slot];
      d.key_base = reg_key_base;
      d.page_base = reg_page_base;
      d.translate = reg_translate;
      d.group = group_current;
      d.write_bound = global_write_bound;
      for (int n = 0; n < 3; n++) begin
        d.keys[n] = packet[128 + 128 * n + 40 +: 24];
        d.lo[n] = 64'(reset_lo > flush_lo ? reset_lo : flush_lo);
        fence_key = {5'(d.slot), d.keys[n]};
        d.fence[n] = fence_last.exists(fence_key) ? 32'(fence_last[fence_key]) : '1;
      end
      id = descs.size();
      if (d.inv) begin
        inv_pending++;
        if (inv_pending > INV_LIMIT + 2)
          fail($sformatf("%0d LOCAL_INVs between acceptance and release, more than the fence rows and the skid hold", inv_pending));
        fence_last[{5'(d.slot), d.inv_key}] = id;
      end
      if (d.enabled && !d.inv) begin
        active[id] = 1'b1;
        for (int n = 0; n < d.count; n++) begin
          address = key_address(d.translate, d.key_base, d.page_base, d.keys[n], at);
          if (address != '1) begin
            addr_named[address] = 1'b1;
            addr_named[address + 64'd8] = 1'b1;
          end
          if (d.translate)
            addr_named[pte_address(d.page_base, d.keys[n])] = 1'b1;
        end
      end
      descs.push_back(d);
      pending[d.slot].push_back(id);
      in_flight++;
      total_accepted++;
      if (in_flight > in_flight_peak)
        in_flight_peak = in_flight;
      if (d.group != 0)
        group_accept_cycles.push_back(at);
    endfunction

    // Mark every slot stale, keeping a period that is still open
    function void stale_begin(input longint at);
      int last;
      for (int s = 0; s < SLOTS; s++) begin
        last = stale_end[s].size() - 1;
        if (last < 0 || stale_end[s][last] >= 0) begin
          stale_start[s].push_back(at);
          stale_end[s].push_back(-1);
        end
      end
    endfunction

    // End a slot's stale period once its record can have reached the slot table
    function void stale_record(input int slot, input longint at);
      int last;
      last = stale_end[slot].size() - 1;
      if (last >= 0 && stale_end[slot][last] < 0)
        stale_end[slot][last] = at + RECORD_LATENCY;
    endfunction

    // End every stale period at a core reset
    function void stale_clear(input longint at);
      int last;
      for (int s = 0; s < SLOTS; s++) begin
        last = stale_end[s].size() - 1;
        if (last >= 0 && stale_end[s][last] < 0)
          stale_end[s][last] = at;
      end
    endfunction

    // Slot was stale at some cycle between two edges
    function bit stale_between(input int slot, input longint first, input longint last);
      foreach (stale_start[slot][i])
        if (stale_start[slot][i] <= last && (stale_end[slot][i] < 0 || stale_end[slot][i] >= first))
          return 1'b1;
      return 1'b0;
    endfunction

    // First record of a slot since the last reset, up to one core cycle after a transfer on din
    // Times are in ns, because the record and the descriptor cross on different clocks.
    // A record exactly one period late counts, and 0.5 ps covers the rounding of the
    // two edge times. The result is -1.0 when there is no such record.
    function real record_in_time(input int slot, input real accepted_time);
      real cleared;
      real found;
      cleared = reset_times.size() > 0 ? reset_times[reset_times.size() - 1] : -1.0;
      found = -1.0;
      for (int i = db_log_time[slot].size() - 1; i >= 0; i--) begin
        if (db_log_time[slot][i] <= cleared)
          break;
        if (db_log_time[slot][i] <= accepted_time + core_period + 0.0005)
          found = db_log_time[slot][i];
      end
      return found;
    endfunction

    // Record that took the doorbell back from a descriptor, with an index in force after it that leaves the descriptor out
    // A record withdraws when it moves the producer index back or is the first of its slot since a reset. It
    // takes a descriptor along if the descriptor's transfer on din came less than four cycles after its own on
    // db, and 0.5 ps covers the rounding of the two edge times.
    function bit withdrawn_uncovered(input desc_t d, input longint at);
      real cleared;
      bit withdraws;
      logic [15:0] back;
      logic [15:0] distance;
      for (int i = 0; i < db_log_time[d.slot].size(); i++) begin
        if (db_log_cycle[d.slot][i] >= at)
          break;
        if (d.accepted_time >= db_log_time[d.slot][i] + real'(SENT_AFTER_CYCLES) * core_period - 0.0005)
          continue;

        // Check that the record withdraws
        cleared = -1.0;
        foreach (reset_times[r])
          if (reset_times[r] < db_log_time[d.slot][i])
            cleared = reset_times[r];
        withdraws = i == 0 || db_log_time[d.slot][i - 1] <= cleared;
        if (!withdraws) begin
          back = db_log_pi[d.slot][i - 1] - db_log_pi[d.slot][i];
          withdraws = back != 16'd0 && back < 16'h8000;
        end
        if (!withdraws)
          continue;

        // Look for a producer index from this record on that does not cover the descriptor
        for (int j = i; j < db_log_time[d.slot].size() && db_log_cycle[d.slot][j] < at; j++) begin
          distance = db_log_pi[d.slot][j] - d.wqe;
          if (distance == 16'd0 || distance >= 16'h8000)
            return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Log a response taken at the port
    function void on_response(input read_t read, input longint at);
      response_log[{read.kind, read.address}].push_back(at);
    endfunction

    // First response to an address between two edges
    function longint first_answer(input bit kind, input logic [63:0] address, input longint first, input longint last);
      longint answers[$];
      if (response_log.exists({kind, address}))
        answers = response_log[{kind, address}];
      foreach (answers[i])
        if (answers[i] >= first)
          return answers[i] <= last ? answers[i] : -1;
      return -1;
    endfunction

    // Edge by which every key can have its context
    // A key counts from the first response to a read that can serve it, because
    // neither the cache nor the latency after a response shows at the ports.
    // The result is -1 when some key has no such response by the given edge.
    function longint keys_arrived(input desc_t d, input longint at);
      longint lo;
      longint latest;
      longint earliest;
      longint answer;
      longint times[$];
      change_t changes[$];
      logic [63:0] entry_address;
      logic [63:0] address;
      latest = d.accepted;
      if (d.inv)
        return latest;
      for (int n = 0; n < d.count; n++) begin
        lo = longint'(d.lo[n]);
        entry_address = pte_address(d.page_base, d.keys[n]);

        // List the context addresses that translations since the lower bound give
        times.delete();
        times.push_back(lo);
        if (d.translate && mem_log.exists(entry_address)) begin
          changes = mem_log[entry_address];
          foreach (changes[i])
            if (changes[i].cycle >= lo && changes[i].cycle < at)
              times.push_back(changes[i].cycle + 1);
        end

        // Take only reads after the LOCAL_INV of the slot that fences the key
        if (d.fence[n] != '1) begin
          if (descs[d.fence[n]].released < 0 || descs[d.fence[n]].released >= at)
            return -1;
          if (descs[d.fence[n]].released + 1 > lo)
            lo = descs[d.fence[n]].released + 1;
        end

        // Find the first context read answered, or a page-table read that leaves no context to read
        earliest = -1;
        foreach (times[t]) begin
          address = key_address(d.translate, d.key_base, d.page_base, d.keys[n], times[t]);
          if (address == '1)
            answer = first_answer(1'b1, entry_address, lo, at);
          else
            answer = first_answer(1'b0, address, lo, at);
          if (answer >= 0 && (earliest < 0 || answer < earliest))
            earliest = answer;
        end
        if (earliest < 0)
          return -1;
        if (earliest > latest)
          latest = earliest;
      end
      return latest;
    endfunction

    // Producer index admitted the WQE between two edges
    // A record counts from its transfer until four cycles after the next record,
    // because the slot table can hold either of them in that time.
    function bit admitted_between(input int slot, input logic [15:0] wqe, input longint first, input longint last);
      longint cleared;
      longint expiry;
      logic [15:0] distance;
      cleared = -1;
      foreach (reset_log[i])
        if (reset_log[i] <= last)
          cleared = reset_log[i];
      expiry = last;
      for (int i = db_log_cycle[slot].size() - 1; i >= 0; i--) begin
        if (db_log_cycle[slot][i] <= cleared)
          break;
        if (db_log_cycle[slot][i] > last)
          continue;
        distance = db_log_pi[slot][i] - wqe;
        if (distance != 16'd0 && distance < 16'h8000 && expiry >= first)
          return 1'b1;
        expiry = db_log_cycle[slot][i] + RECORD_LATENCY;
        if (expiry > last)
          expiry = last;
      end
      return 1'b0;
    endfunction

    // Mark held descriptors that can be picked
    // Call this at a PCIe reset before the reset is logged. Records and responses
    // up to the reset count, although a late record may never reach the slot table.
    // Picks keep slot order, so marking stops at the first enabled descriptor that
    // was never ready, and a mark stays over later resets while the descriptor waits.
    function void judge_held(input longint at);
      int id;
      longint arrived;
      bit ready;
      for (int s = 0; s < SLOTS; s++) begin
        for (int i = 0; i < pending[s].size(); i++) begin
          id = pending[s][i];
          if (!descs[id].enabled || descs[id].ready_at_reset)
            continue;
          arrived = keys_arrived(descs[id], at);
          ready = arrived >= 0 && admitted_between(s, descs[id].wqe, arrived, at);
          if (ready)
            descs[id].ready_at_reset = 1'b1;
          else if (!descs[id].may_disable)
            break;
        end
      end
    endfunction

    // Contexts that memory held for a key between the lower bound and the release
    function context_list_t candidates(input desc_t d, input logic [23:0] key, input longint lo,
                                                 input longint hi);
      context_list_t list;
      longint times[$];
      logic [63:0] addresses[$];
      logic [63:0] entry_address;
      logic [63:0] address;
      logic [127:0] value;
      bit seen;
      times.push_back(lo);
      if (d.translate) begin
        entry_address = pte_address(d.page_base, key);
        if (mem_log.exists(entry_address))
          foreach (mem_log[entry_address][i])
            if (mem_log[entry_address][i].cycle >= lo && mem_log[entry_address][i].cycle < hi)
              times.push_back(mem_log[entry_address][i].cycle + 1);
      end
      foreach (times[t]) begin
        address = key_address(d.translate, d.key_base, d.page_base, key, times[t]);
        if (address != '1) begin
          addresses.push_back(address);
          addresses.push_back(address + 64'd8);
        end
      end
      foreach (addresses[a]) begin
        if (mem_log.exists(addresses[a]))
          foreach (mem_log[addresses[a]][i])
            if (mem_log[addresses[a]][i].cycle >= lo && mem_log[addresses[a]][i].cycle < hi)
              times.push_back(mem_log[addresses[a]][i].cycle + 1);
      end
      foreach (times[t]) begin
        value = context_at(d.translate, d.key_base, d.page_base, key, times[t]);
        seen = 1'b0;
        foreach (list[i])
          if (list[i] == value)
            seen = 1'b1;
        if (!seen)
          list.push_back(value);
      end
      return list;
    endfunction

    function void check_sidecar(input int id, input logic [127:0] sidecar, input longint at);
      desc_t d;
      longint lo;
      context_list_t list;
      bit grouped [3];
      bit found;
      bit match;
      logic [127:0] sge;
      real record_time;
      longint arrived;
      d = descs[id];

      // Released for a disabled or stale slot, or for a doorbell taken back
      if (sidecar[120]) begin
        total_disabled++;
        record_time = record_in_time(d.slot, d.accepted_time);
        if (d.enabled && !d.may_disable && !withdrawn_uncovered(d, at)) begin
          if (!stale_between(d.slot, d.accepted, at))
            fail($sformatf("slot %0d WQE %h released with S[120] although its slot was enabled and not stale from its acceptance at cycle %0d, and no record withdrew its doorbell without covering it",
                           d.slot, d.wqe, d.accepted));
          else if (record_time >= 0.0)
            fail($sformatf("slot %0d WQE %h released with S[120] although its slot's record was transferred on db at %0.3f ns, %0.3f ns after the descriptor on din at %0.3f ns (cycle %0d), and no record withdrew its doorbell without covering it",
                           d.slot, d.wqe, record_time, record_time - d.accepted_time, d.accepted_time, d.accepted));
        end

        // Drop the marks behind a stale release, which shows that none of them was picked
        if (d.enabled && !d.may_disable)
          foreach (pending[d.slot][i])
            descs[pending[d.slot][i]].ready_at_reset = 1'b0;
        if (sidecar != 128'h1 << 120)
          fail($sformatf("slot %0d WQE %h: release with S[120] and sidecar %h", d.slot, d.wqe, sidecar));
        return;
      end
      if (!d.enabled) begin
        fail($sformatf("slot %0d WQE %h accepted for a disabled slot but released without S[120]", d.slot, d.wqe));
        return;
      end

      // Check that the producer index in force admitted the descriptor once it had its keys
      // A record counts only until the next one replaces it, so a record moved back closes
      // the gate. Without a response for every key, the acceptance alone bounds the check.
      arrived = keys_arrived(d, at);
      if (arrived < d.accepted)
        arrived = d.accepted;
      if (!admitted_between(d.slot, d.wqe, arrived, at) && !d.ready_at_reset)
        fail($sformatf("slot %0d WQE %h released without S[120], but no producer index of its slot admitted it between cycle %0d and the release, and it was not ready for release at a PCIe reset",
                       d.slot, d.wqe, arrived));
      if (sidecar[127:120] != 8'h00)
        fail($sformatf("slot %0d WQE %h: sidecar bits [127:120] %h", d.slot, d.wqe, sidecar[127:120]));
      if (d.inv) begin
        if (sidecar != '0)
          fail($sformatf("slot %0d WQE %h: LOCAL_INV released with sidecar %h", d.slot, d.wqe, sidecar));
        return;
      end

      // Fields above the SGE count
      for (int n = d.count; n < 3; n++)
        if (sidecar[40 * n +: 40] != 40'h0)
          fail($sformatf("slot %0d WQE %h: SGE %0d above the count has status %h", d.slot, d.wqe, n, sidecar[40 * n +: 40]));

      // Fields of SGEs sharing a key share one context
      for (int n = 0; n < 3; n++)
        grouped[n] = 1'b0;
      for (int n = 0; n < d.count; n++) begin
        if (grouped[n])
          continue;
        lo = longint'(d.lo[n]);
        if (d.fence[n] != '1) begin
          if (descs[d.fence[n]].released < 0) begin
            fail($sformatf("slot %0d WQE %h released before the LOCAL_INV of its slot that precedes it", d.slot, d.wqe));
            continue;
          end
          if (descs[d.fence[n]].released + 1 > lo)
            lo = descs[d.fence[n]].released + 1;
        end
        list = candidates(d, d.keys[n], lo, at);
        found = 1'b0;
        foreach (list[c]) begin
          match = 1'b1;
          for (int m = n; m < d.count; m++) begin
            if (d.keys[m] != d.keys[n])
              continue;
            sge = d.data[128 + 128 * m +: 128];
            if (sidecar[40 * m +: 40] != sge_status(list[c], sge, d.pd))
              match = 1'b0;
          end
          if (match)
            found = 1'b1;
        end
        for (int m = n; m < d.count; m++)
          if (d.keys[m] == d.keys[n])
            grouped[m] = 1'b1;
        if (!found) begin
          sge = d.data[128 + 128 * n +: 128];
          fail($sformatf("slot %0d WQE %h SGE %0d key %h: status %h, expected %h from context %h (%0d candidate(s) since cycle %0d)",
                         d.slot, d.wqe, n, d.keys[n], sidecar[40 * n +: 40],
                         sge_status(list[list.size() - 1], sge, d.pd), list[list.size() - 1], list.size(), lo));
        end
      end
    endfunction

    function void on_release(input logic [639:0] data, input longint at);
      int slot;
      int id;
      int latency;
      logic [63:0] address;
      slot = int'(data[12:8]);
      last_progress = at;
      if (data[7:0] == OP_REG_WRITE || data[7:0] == OP_FLUSH) begin
        fail($sformatf("configuration packet (opcode %h) on dout", data[7:0]));
        return;
      end
      if (pending[slot].size() == 0) begin
        fail($sformatf("unexpected output on slot %0d, WQE %h", slot, data[31:16]));
        return;
      end
      id = pending[slot].pop_front();
      if (data[511:0] != descs[id].data) begin
        fail($sformatf("slot %0d: output WQE %h, expected WQE %h in acceptance order (or data changed)",
                       slot, data[31:16], descs[id].wqe));
        return;
      end
      check_sidecar(id, data[639:512], at);
      descs[id].released = at;
      descs[id].sidecar = data[639:512];

      // Check that everything ahead of a waiting register write has left
      while (oldest_held < descs.size() && (descs[oldest_held].released >= 0 || descs[oldest_held].dropped))
        oldest_held++;
      if (oldest_held < descs[id].write_bound)
        fail($sformatf("slot %0d WQE %h, accepted behind a write to KEY_TABLE_BASE, PAGE_TABLE_BASE or MODE, left while slot %0d WQE %h from ahead of the write was still held",
                       slot, descs[id].wqe, descs[oldest_held].slot, descs[oldest_held].wqe));
      in_flight--;
      total_released++;
      slot_release_log[slot].push_back(at);
      if (descs[id].inv) begin
        inv_pending--;
        if (inv_change.exists(descs[id].inv_key) && inv_change[descs[id].inv_key].size() > 0) begin
          address = key_address(descs[id].translate, descs[id].key_base, descs[id].page_base, descs[id].inv_key, at);
          mem_change(address, inv_change[descs[id].inv_key][0][63:0], at);
          mem_change(address + 64'd8, inv_change[descs[id].inv_key][0][127:64], at);
          void'(inv_change[descs[id].inv_key].pop_front());
        end
      end
      if (descs[id].group != 0 && descs[id].group == group_current) begin
        group_release_cycles.push_back(at);
        latency = int'(descs[id].first_valid - descs[id].accepted - 1);
        if (latency > group_latency_max)
          group_latency_max = latency;
        if (latency < group_latency_min)
          group_latency_min = latency;
      end
    endfunction

    // Every descriptor held is lost at a core reset
    function void core_reset_model();
      for (int s = 0; s < SLOTS; s++) begin
        foreach (pending[s][i])
          descs[pending[s][i]].dropped = 1'b1;
        pending[s].delete();
        reg_enable[s] = 1'b0;
        reg_pd[s] = '0;
      end
      in_flight = 0;
      inv_pending = 0;
      fence_last.delete();
      inv_change.delete();
      active.delete();
      reg_key_base = '0;
      reg_page_base = '0;
      reg_translate = 1'b0;
      global_write_seen = 1'b0;
      reset_lo = cycle;
      reads.delete();
      response_log.delete();
      rsp_busy = 1'b0;
      dout_hold = 1'b0;
      req_hold = 1'b0;
      dout_head_seen = 1'b0;
    endfunction

    // Read wanted by a descriptor that names the key
    function bit read_wanted(input bit kind, input logic [63:0] address, input longint at);
      int remove[$];
      desc_t d;
      foreach (active[id]) begin
        d = descs[id];
        if (d.dropped || (d.released >= 0 && d.released < at - 256)) begin
          remove.push_back(id);
          continue;
        end
        for (int n = 0; n < d.count; n++) begin
          if (kind) begin
            if (d.translate && pte_address(d.page_base, d.keys[n]) == address)
              return 1'b1;
          end else begin
            if (key_address(d.translate, d.key_base, d.page_base, d.keys[n], at) == address)
              return 1'b1;
          end
        end
      end
      foreach (remove[i])
        active.delete(remove[i]);
      return 1'b0;
    endfunction

    function void on_request(input logic [95:0] request, input longint at);
      read_t read;
      logic [64:0] count_key;
      read.tag = request[67:64];
      read.kind = request[68];
      read.address = request[63:0];
      read.issued = at;
      total_requests++;
      request_cycles.push_back(at);
      if (request[95:69] != '0)
        fail($sformatf("fetch request bits [95:69] %h", request[95:69]));
      foreach (reads[i])
        if (reads[i].tag == read.tag)
          fail($sformatf("tag %0d reused while its read is outstanding", read.tag));
      if (reads.size() >= TAGS)
        fail("more than 16 reads outstanding");
      if (!read_wanted(read.kind, read.address, at))
        fail($sformatf("%s read of %h that no accepted descriptor needs", read.kind ? "page-table" : "context", read.address));
      if (read.kind) begin
        read.error = mem_error.exists(read.address);
        read.data = {rnd64(), word_at(read.address, at)};
      end else begin
        read.error = mem_error.exists(read.address);
        read.data = {word_at(read.address + 64'd8, at), word_at(read.address, at)};
      end
      if (read.error)
        read.data = {rnd64(), rnd64()};
      if (!read.kind && ready_fixed.exists(read.address))
        read.ready_at = ready_fixed[read.address];
      else if (!read.kind && delay_override.exists(read.address))
        read.ready_at = at + delay_override[read.address];
      else
        read.ready_at = at + delay_min + rnd(delay_max - delay_min + 1);
      reads.push_back(read);
      if (reads.size() > outstanding_peak)
        outstanding_peak = reads.size();
      count_key = {read.kind, read.address};
      if (req_count.exists(count_key))
        req_count[count_key] = req_count[count_key] + 1;
      else
        req_count[count_key] = 1;
    endfunction

    function int request_count(input bit kind, input logic [63:0] address);
      logic [64:0] count_key;
      count_key = {kind, address};
      return req_count.exists(count_key) ? req_count[count_key] : 0;
    endfunction

  endclass

endpackage
