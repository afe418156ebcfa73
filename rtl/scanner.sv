// Input skid buffer, decode and registers

module scanner
  import kpf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Input port
  input  logic                  din_valid,
  input  logic [511:0]          din_data,
  output logic                  din_ready,

  // P1 to the window
  output logic                  p1_valid,
  output logic [4:0]            p1_queue,
  output logic                  p1_inv,
  output logic [KEY_BITS-1:0]   p1_inv_key,
  output logic [KEY_BITS-1:0]   p1_key0,
  output logic [KEY_BITS-1:0]   p1_key1,
  output logic [KEY_BITS-1:0]   p1_key2,
  output logic [KEY_BITS-1:0]   p1_match_key0,
  output logic [KEY_BITS-1:0]   p1_match_key1,
  output logic [KEY_BITS-1:0]   p1_match_key2,
  output logic [(MATCH_GROUPS-1)*KEY_BITS-1:0] p1_group_key0,
  output logic [(MATCH_GROUPS-1)*KEY_BITS-1:0] p1_group_key1,
  output logic [(MATCH_GROUPS-1)*KEY_BITS-1:0] p1_group_key2,
  output logic [4:0]            p1_match_queue,
  output logic [SGES-1:0]       p1_key_valid,
  output logic                  p1_flush,
  output logic                  p1_fire,
  input  logic                  win_ready,

  // P1 to the hold buffer and release
  output logic [15:0]           p1_wqe,
  output logic [511:0]          p1_data,
  input  logic                  hold_ready,

  // Descriptor taken on din_
  output logic                  sent_valid,
  output logic [4:0]            sent_queue,
  output logic [15:0]           sent_wqe,

  // Block state
  input  logic                  sweep_busy,
  input  logic                  fetch_idle,
  input  logic                  window_idle,
  input  logic                  release_idle,
  input  logic [QUEUES-1:0]     slot_busy,

  // Registers
  output logic [63:0]           key_table_base,
  output logic [63:0]           page_table_base,
  output logic                  translate,
  output logic [QUEUES-1:0]     slot_enable,
  output logic [QUEUES*16-1:0]  slot_pd
);

  logic         head_valid;
  logic         tail_valid;
  logic [511:0] buffer0_data;
  logic [511:0] buffer1_data;
  logic         write_pointer;
  logic         read_pointer;
  logic [15:0]  data_pointer;
  logic [511:0] head_data;
  logic [511:0] tail_data;
  logic [511:0] head_next;
  logic         push;
  logic         pop;
  logic         head_load;
  logic         head_valid_next;
  logic         tail_valid_next;

  logic [7:0]   next_opcode;
  logic         is_flush;
  logic         is_write;
  logic         is_inv;
  logic [1:0]   sge_count;

  logic [7:0]   write_address;
  logic [63:0]  write_value;
  logic         slot_write;
  logic [4:0]   write_slot;
  logic         global_write;
  logic         block_idle;
  logic         write_waits;
  logic         write_done;

  // Skid buffer
  assign push = din_valid & din_ready;
  assign head_load = (pop & tail_valid) | (push & (pop | ~head_valid));
  assign head_valid_next = (head_valid & ~pop) | tail_valid | push;
  assign tail_valid_next = (push & head_valid & (tail_valid | ~pop)) | (tail_valid & ~pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
    end
  end

  // Write a pushed descriptor at the write pointer and pop by moving the read
  // pointer. Pop comes late from the P1 match, and as a load enable it would
  // reach 1,024 flops on the west edge. The words have no clock gates because
  // din_data comes straight from the port.
  (* keep *)
  always_ff @(posedge clk) begin
    if (push & ~write_pointer) begin
      buffer0_data <= din_data;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (push & write_pointer) begin
      buffer1_data <= din_data;
    end
  end

  // Copy the read pointer for each 32-bit group of the hold write data. One
  // pointer flop reached all 512 selects through a tree of buffers ahead of
  // the long route to the hold macros.
  for (genvar group = 0; group < 16; group++) begin : g_data_pointer
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        data_pointer[group] <= 1'b0;
      end else begin
        data_pointer[group] <= data_pointer[group] ^ pop;
      end
    end

    assign p1_data[32*group +: 32] = data_pointer[group] ? buffer1_data[32*group +: 32] : buffer0_data[32*group +: 32];
  end

  assign head_data = read_pointer ? buffer1_data : buffer0_data;
  assign tail_data = read_pointer ? buffer0_data : buffer1_data;
  assign head_next = tail_valid ? tail_data : din_data;

  // Copy the SGE keys for the window and fence comparators, which would load
  // each key bit of the head about 40 times, and the queue for the fence
  // comparators and the slot enable. Decode the opcode into the copy as well,
  // so that the match does not wait for the head select. Besides the
  // pointers and the group copies below, only these flops load on pop. They
  // are kept, because Yosys merges a kept flop with an identical unkept one.
  assign next_opcode = head_next[7:0];

  (* keep *)
  always_ff @(posedge clk) begin
    if (head_load) begin
      p1_match_key0 <= head_next[128+40 +: KEY_BITS];
      p1_match_key1 <= head_next[256+40 +: KEY_BITS];
      p1_match_key2 <= head_next[384+40 +: KEY_BITS];
      p1_match_queue <= head_next[12:8];
      is_flush <= next_opcode == OP_FLUSH;
      is_write <= next_opcode == OP_REG_WRITE;
      is_inv <= next_opcode == OP_LOCAL_INV;
      sge_count <= head_next[33:32];
    end
  end

  // Copy the SGE keys once more for each further group of window entries.
  // With one copy, each key bit reached 27 entry compares through a buffer
  // tree on long wires before the window match began. The first copy serves
  // the first group.
  for (genvar group = 0; group < MATCH_GROUPS - 1; group++) begin : g_group_key
    (* keep *)
    always_ff @(posedge clk) begin
      if (head_load) begin
        p1_group_key0[group*KEY_BITS +: KEY_BITS] <= head_next[128+40 +: KEY_BITS];
        p1_group_key1[group*KEY_BITS +: KEY_BITS] <= head_next[256+40 +: KEY_BITS];
        p1_group_key2[group*KEY_BITS +: KEY_BITS] <= head_next[384+40 +: KEY_BITS];
      end
    end
  end

  // Note each descriptor as it is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= push & (din_data[7:0] != OP_FLUSH) & (din_data[7:0] != OP_REG_WRITE);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      sent_queue <= din_data[12:8];
      sent_wqe <= din_data[31:16];
    end
  end

  // Ready for the next cycle, low while the caches are swept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      din_ready <= 1'b0;
    end else begin
      din_ready <= ~tail_valid_next & ~sweep_busy & ~(p1_fire & p1_flush);
    end
  end

  // Decode the head
  assign p1_valid = head_valid & ~is_flush & ~is_write;
  assign p1_flush = head_valid & is_flush;
  assign p1_queue = head_data[12:8];
  assign p1_inv = is_inv;
  assign p1_inv_key = head_data[95:72];
  assign p1_key0 = head_data[128+40 +: KEY_BITS];
  assign p1_key1 = head_data[256+40 +: KEY_BITS];
  assign p1_key2 = head_data[384+40 +: KEY_BITS];
  assign p1_wqe = head_data[31:16];

  // Check the copies against the head
  always_ff @(posedge clk) begin
    if (rst_n && head_valid) begin
      head_copy: assert (p1_match_key0 == p1_key0 && p1_match_key1 == p1_key1 && p1_match_key2 == p1_key2
                         && p1_match_queue == p1_queue && sge_count == head_data[33:32]
                         && is_flush == (head_data[7:0] == OP_FLUSH) && is_write == (head_data[7:0] == OP_REG_WRITE)
                         && is_inv == (head_data[7:0] == OP_LOCAL_INV))
        else $error("P1 copies differ from the head");
    end
  end

  // Check the group copies against the first copy
  always_ff @(posedge clk) begin
    if (rst_n && head_valid) begin
      group_copy: assert (p1_group_key0 == {(MATCH_GROUPS-1){p1_match_key0}} && p1_group_key1 == {(MATCH_GROUPS-1){p1_match_key1}}
                          && p1_group_key2 == {(MATCH_GROUPS-1){p1_match_key2}})
        else $error("P1 group copies differ from the key copies");
    end
  end

  // Check the pointer copies
  always_ff @(posedge clk) begin
    if (rst_n) begin
      pointer_copy: assert (data_pointer == {16{read_pointer}})
        else $error("read pointer copies differ");
    end
  end

  // Bind only SGEs below the count of an enabled slot
  always_comb begin
    for (int sge = 0; sge < SGES; sge++) begin
      p1_key_valid[sge] = p1_valid & ~p1_inv & slot_enable[p1_match_queue] & (2'(sge) < sge_count);
    end
  end

  // Hold a register write until its rule is met
  assign write_address = head_data[23:16];
  assign write_value = head_data[127:64];
  assign slot_write = write_address[7:5] == REG_SLOT_CONFIG[7:5];
  assign write_slot = write_address[4:0];
  assign global_write = (write_address == REG_KEY_TABLE_BASE) | (write_address == REG_PAGE_TABLE_BASE) | (write_address == REG_MODE);
  assign block_idle = release_idle & window_idle & fetch_idle & ~sweep_busy;
  assign write_waits = (slot_write & write_value[16] & slot_busy[write_slot]) | (global_write & ~block_idle);
  assign write_done = head_valid & is_write & ~write_waits;

  // Fire a descriptor or a flush
  assign p1_fire = head_valid & ~sweep_busy & win_ready & (is_flush | (~is_write & hold_ready));
  assign pop = p1_fire | write_done;

  // Write the registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_table_base <= '0;
      page_table_base <= '0;
      translate <= 1'b0;
      slot_enable <= '0;
      slot_pd <= '0;
    end else if (write_done) begin
      if (write_address == REG_KEY_TABLE_BASE) begin
        key_table_base <= write_value;
      end
      if (write_address == REG_PAGE_TABLE_BASE) begin
        page_table_base <= write_value;
      end
      if (write_address == REG_MODE) begin
        translate <= write_value[0];
      end
      if (slot_write) begin
        slot_enable[write_slot] <= write_value[16];
      end
      // Write each slot's PD at a constant index
      for (int slot = 0; slot < QUEUES; slot++) begin
        if (slot_write & (write_slot == 5'(slot))) begin
          slot_pd[slot*16 +: 16] <= write_value[15:0];
        end
      end
    end
  end

endmodule
