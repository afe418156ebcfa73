// Release queues, readiness and pick

module release_queues
  import kpf_pkg::*;
#(
  parameter int KW_ENTRIES = 27,
  parameter int RECORD_BITS = 38
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  // Insert at P1
  input  logic                     insert_valid,
  input  logic [4:0]               insert_queue,
  input  logic [HOLD_ID_BITS-1:0]  insert_slot,
  input  logic                     insert_slot_free,
  input  logic [RECORD_BITS-1:0]   insert_record,

  // Readiness
  input  logic [KW_ENTRIES-1:0]    entry_ready,
  input  logic [QUEUES-1:0]        slot_enable,
  input  logic [QUEUES-1:0]        slot_valid,
  input  logic [QUEUES-1:0]        slot_stale,
  input  logic [QUEUES*16-1:0]     slot_producer,
  input  logic                     record_valid,
  input  logic [4:0]               record_slot,
  input  logic [15:0]              record_producer,
  input  logic                     sent_valid,
  input  logic [4:0]               sent_queue,
  input  logic [15:0]              sent_wqe,
  input  logic [QUEUES*16-1:0]     slot_pd,

  // Pick at P7
  input  logic                     pick_allowed,
  output logic                     pick_fire,
  output logic                     pick_valid,
  output logic [HOLD_ID_BITS-1:0]  pick_slot,
  output logic [RECORD_BITS-1:0]   pick_record,
  output logic [15:0]              pick_pd,
  output logic                     pick_enabled,

  // Occupancy
  output logic [QUEUES-1:0]        slot_busy,
  output logic                     queues_empty
);

  localparam int FRONT_BITS = HOLD_ID_BITS + RECORD_BITS;

  logic [RECORD_BITS-1:0]   row_record [HOLD_SLOTS];
  logic [HOLD_ID_BITS-1:0]  row_next [HOLD_SLOTS];

  logic [QUEUES-1:0]        front0_valid;
  logic [QUEUES-1:0]        front1_valid;
  logic [QUEUES-1:0]        front2_valid;
  logic [QUEUES-1:0]        rest_valid;
  logic [QUEUES-1:0]        head_ready;
  logic [FRONT_BITS-1:0]    front0 [QUEUES];
  logic [FRONT_BITS-1:0]    front1 [QUEUES];
  logic [FRONT_BITS-1:0]    front2 [QUEUES];
  logic [HOLD_ID_BITS-1:0]  rest_head [QUEUES];
  logic [HOLD_ID_BITS-1:0]  rest_tail [QUEUES];

  logic [63:0]              ready_entries;
  logic [QUEUES-1:0]        front0_ready;
  logic [QUEUES-1:0]        front1_ready;
  logic [QUEUES-1:0]        front0_withdrawn;
  logic [QUEUES-1:0]        front1_withdrawn;
  logic [QUEUES-1:0]        masked_request;
  logic [QUEUES-1:0]        grant_masked;
  logic [QUEUES-1:0]        grant_any;
  logic [QUEUES-1:0]        grant;
  logic [QUEUES-1:0]        pick;
  logic [QUEUES-1:0]        round_mask;
  logic [QUEUES-1:0]        granted_and_below;

  logic [HOLD_ID_BITS-1:0]  staged_slot;
  logic [RECORD_BITS-1:0]   staged_record;
  logic                     staged_free;
  logic [FRONT_BITS-1:0]    staged;
  logic [QUEUES-1:0]        staged_here;
  logic                     staged_enable;
  logic                     staged_doorbell;
  logic [15:0]              staged_producer;
  logic                     staged_ready;
  logic [QUEUES-1:0]        front0_staged;
  logic [QUEUES-1:0]        front1_staged;
  logic [QUEUES-1:0]        front2_staged;
  logic [QUEUES-1:0]        refill_queue;
  logic [QUEUES-1:0]        refill_next_queue;
  logic [HOLD_ID_BITS-1:0]  granted_head;
  logic                     refill_again;
  logic [HOLD_ID_BITS-1:0]  refill_slot;
  logic [FRONT_BITS-1:0]    refill;
  logic [HOLD_SLOTS-1:0]    refill_select;
  logic [RECORD_BITS-1:0]   refill_record;
  logic [HOLD_ID_BITS-1:0]  refill_next;
  logic                     link_valid;
  logic [HOLD_ID_BITS-1:0]  link_row;

  localparam logic [1:0]    SETTLE_CYCLES = 2'd3;

  logic [QUEUES-1:0]        accepted;
  logic [1:0]               quiet [QUEUES];
  logic [QUEUES-1:0]        settled;
  logic [QUEUES-1:0]        stale_ready;
  logic [QUEUES-1:0]        head_stale;
  logic [QUEUES-1:0]        head_withdrawn;
  logic [7:0]               outstanding [QUEUES];
  logic [7:0]               withdrawn_left [QUEUES];

  logic [FRONT_BITS-1:0]    selected;
  logic [15:0]              selected_pd;
  logic                     pick_clk;

  // Release at once for a disabled or stale slot, or a withdrawn doorbell,
  // else on keys and doorbell
  function automatic logic descriptor_ready(
    input logic [20:0]            binding,
    input logic [15:0]            wqe,
    input logic [63:0]            entries,
    input logic                   enabled,
    input logic                   doorbell_valid,
    input logic                   stale,
    input logic                   withdrawn,
    input logic [15:0]            producer
  );
    logic        keys_ready;
    logic [15:0] distance;
    keys_ready = (~binding[18] | entries[binding[5:0]]) & (~binding[19] | entries[binding[11:6]]) & (~binding[20] | entries[binding[17:12]]);
    distance = producer - wqe;
    return ~enabled | stale | withdrawn | (keys_ready & doorbell_valid & (distance != 16'd0) & ~distance[15]);
  endfunction

  // A withdrawn doorbell counts once the producer index in force does not
  // cover the WQE index
  function automatic logic doorbell_withdrawn(
    input logic                   withdrawn,
    input logic [15:0]            wqe,
    input logic                   doorbell_valid,
    input logic [15:0]            producer
  );
    logic [15:0] distance;
    distance = producer - wqe;
    return withdrawn & ~(doorbell_valid & (distance != 16'd0) & ~distance[15]);
  endfunction

  // Keep the lowest set bit, with a log-depth prefix OR to keep the pick short
  function automatic logic [QUEUES-1:0] lowest_one(input logic [QUEUES-1:0] bits);
    logic [QUEUES-1:0] below;
    below = bits << 1;
    for (int shift = 1; shift < QUEUES; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return bits & ~below;
  endfunction

  assign ready_entries = 64'(entry_ready);

  // Register the P1 descriptor, which reaches its front or slot row one edge
  // later. The late accept decision then loads these flops alone.
  always_ff @(posedge clk) begin
    staged_slot <= insert_slot;
    staged_record <= insert_record;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_free <= 1'b0;
    end else begin
      staged_free <= insert_slot_free;
    end
  end

  assign staged = {staged_slot, staged_record};
  assign staged_here = front0_staged | front1_staged | front2_staged;

  // Select the slot state of the staged queue by its one-hot staged bits
  always_comb begin
    staged_producer = '0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      staged_producer = staged_producer | (slot_producer[queue*16 +: 16] & {16{staged_here[queue]}});
    end
  end

  assign staged_enable = |(slot_enable & staged_here);
  assign staged_doorbell = |(slot_valid & staged_here);
  assign staged_ready = descriptor_ready(staged_record[20:0], staged_record[RECORD_BITS-1 -: 16], ready_entries, staged_enable, staged_doorbell, 1'b0, 1'b0, staged_producer);

  // Count the cycles since each queue last took a descriptor. A stale slot
  // and a withdrawn doorbell release descriptors with S[120] set, but only
  // once the queue has taken none for three cycles, because a record sent
  // ahead of a descriptor can still be in the doorbell FIFO when the
  // descriptor reaches its queue.
  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_settle
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        accepted[queue] <= 1'b0;
        quiet[queue] <= SETTLE_CYCLES;
      end else begin
        accepted[queue] <= insert_valid & (insert_queue == 5'(queue));
        if (accepted[queue]) begin
          quiet[queue] <= '0;
        end else if (quiet[queue] != SETTLE_CYCLES) begin
          quiet[queue] <= quiet[queue] + 2'd1;
        end
      end
    end

    assign settled[queue] = ~accepted[queue] & (quiet[queue] == SETTLE_CYCLES);
  end

  assign stale_ready = slot_enable & slot_stale & settled;

  // Count the descriptors that a record withdraws its doorbell from. A
  // record that moves a slot's producer index back, or the first record of
  // a slot after a reset, withdraws it from every descriptor of the slot
  // taken on din_ before it. These are the oldest descriptors of the slot,
  // so a count of them that each pick lowers marks them at the front.
  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_withdraw
    logic       sent_here;
    logic       record_here;
    logic [15:0] back;
    logic       moved_back;

    assign sent_here = sent_valid & (sent_queue == 5'(queue));
    assign record_here = record_valid & (record_slot == 5'(queue));
    assign back = slot_producer[queue*16 +: 16] - record_producer;
    assign moved_back = ~slot_valid[queue] | ((back != 16'd0) & ~back[15]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[queue] <= '0;
        withdrawn_left[queue] <= '0;
      end else begin
        outstanding[queue] <= outstanding[queue] + 8'(sent_here) - 8'(pick[queue]);
        if (record_here & moved_back) begin
          withdrawn_left[queue] <= outstanding[queue] - 8'(pick[queue]);
        end else if (pick[queue] & (withdrawn_left[queue] != '0)) begin
          withdrawn_left[queue] <= withdrawn_left[queue] - 8'd1;
        end
      end
    end
  end

  // Readiness of the first two descriptors, a staged one from its register.
  // A staged descriptor was taken in the last cycle, so its queue is not
  // settled and its doorbell not judged withdrawn.
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      front0_withdrawn[queue] = ~front0_staged[queue] & settled[queue] & doorbell_withdrawn(withdrawn_left[queue] != '0, front0[queue][RECORD_BITS-1 -: 16], slot_valid[queue], slot_producer[queue*16 +: 16]);
      front1_withdrawn[queue] = ~front1_staged[queue] & settled[queue] & doorbell_withdrawn(withdrawn_left[queue] > 8'd1, front1[queue][RECORD_BITS-1 -: 16], slot_valid[queue], slot_producer[queue*16 +: 16]);
      front0_ready[queue] = front0_staged[queue] ? staged_ready : front0_valid[queue] & descriptor_ready(front0[queue][20:0], front0[queue][RECORD_BITS-1 -: 16], ready_entries, slot_enable[queue], slot_valid[queue], stale_ready[queue], front0_withdrawn[queue], slot_producer[queue*16 +: 16]);
      front1_ready[queue] = front1_staged[queue] ? staged_ready : front1_valid[queue] & descriptor_ready(front1[queue][20:0], front1[queue][RECORD_BITS-1 -: 16], ready_entries, slot_enable[queue], slot_valid[queue], stale_ready[queue], front1_withdrawn[queue], slot_producer[queue*16 +: 16]);
    end
  end

  // Round-robin pick over ready heads. Apply pick_allowed after the grant and
  // not to the requests, because it fans out from the output buffer to every
  // queue and would otherwise head the deepest path of P7.
  assign masked_request = head_ready & round_mask;
  assign grant_masked = lowest_one(masked_request);
  assign grant_any = lowest_one(head_ready);
  assign grant = (|masked_request) ? grant_masked : grant_any;
  assign pick_fire = pick_allowed & (|head_ready);
  assign pick = grant & {QUEUES{pick_fire}};
  assign granted_and_below = grant | (grant - 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_mask <= '0;
    end else if (pick_fire) begin
      round_mask <= ~granted_and_below;
    end
  end

  // Refill the third front of the queue picked in the last cycle. Register
  // the list head of the granted queue with it, so that the row read starts
  // at a register. A pick of the queue in refill takes the head after it.
  always_comb begin
    granted_head = '0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      granted_head = granted_head | (rest_head[queue] & {HOLD_ID_BITS{grant[queue]}});
    end
  end

  assign refill_again = |(pick & refill_queue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_queue <= '0;
    end else begin
      refill_queue <= refill_next_queue;
    end
  end

  always_ff @(posedge clk) begin
    refill_slot <= refill_again ? refill_next : granted_head;
  end

  // Read the slot rows through a one-hot select, which maps smaller than a binary mux tree
  always_comb begin
    refill_select = '0;
    refill_select[refill_slot] = 1'b1;
    refill_record = '0;
    refill_next = '0;
    for (int row = 0; row < HOLD_SLOTS; row++) begin
      refill_record = refill_record | (row_record[row] & {RECORD_BITS{refill_select[row]}});
      refill_next = refill_next | (row_next[row] & {HOLD_ID_BITS{refill_select[row]}});
    end
  end

  assign refill = {refill_slot, refill_record};

  // Queue state
  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue
    logic pick_here;
    logic insert_match;
    logic insert_here;
    logic refill_here;
    logic third_valid;
    logic rest_single;
    logic rest_left;
    logic append;
    logic front0_load;
    logic front1_load;
    logic front2_load;
    logic front0_clk;
    logic front1_clk;
    logic front2_clk;
    logic [FRONT_BITS-1:0] third;
    logic [FRONT_BITS-1:0] front0_data;
    logic [FRONT_BITS-1:0] front1_data;
    logic [FRONT_BITS-1:0] front2_data;

    assign pick_here = pick[queue];
    assign insert_match = insert_queue == 5'(queue);
    assign insert_here = insert_valid & insert_match;

    // Take the third descriptor from the row read while the third front refills
    assign refill_here = refill_queue[queue];
    assign third_valid = front2_valid[queue] | refill_here;
    assign third = refill_here ? refill : (front2_staged[queue] ? staged : front2[queue]);

    // A refill takes the list head, so the list can end in this cycle
    assign rest_single = rest_head[queue] == rest_tail[queue];
    assign rest_left = rest_valid[queue] & ~(refill_here & rest_single);
    assign append = insert_here & (pick_here ? rest_left : third_valid);
    assign refill_next_queue[queue] = pick_here & rest_left;

    // Load a front on a pick or from the staged descriptor. A staged first
    // front is never picked, and a staged second front has no third behind
    // it, so the data selects do not wait for the pick.
    assign front0_load = pick_here | front0_staged[queue];
    assign front1_load = pick_here | front1_staged[queue];
    assign front2_load = refill_here | front2_staged[queue];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        front0_valid[queue] <= 1'b0;
        front1_valid[queue] <= 1'b0;
        front2_valid[queue] <= 1'b0;
        front0_staged[queue] <= 1'b0;
        front1_staged[queue] <= 1'b0;
        front2_staged[queue] <= 1'b0;
        rest_valid[queue] <= 1'b0;
        head_ready[queue] <= 1'b0;
        head_stale[queue] <= 1'b0;
        head_withdrawn[queue] <= 1'b0;
      end else begin
        head_stale[queue] <= stale_ready[queue];
        if (pick_here) begin
          front0_valid[queue] <= front1_valid[queue] | insert_here;
          front1_valid[queue] <= third_valid | (front1_valid[queue] & insert_here);
          front2_valid[queue] <= third_valid & ~rest_left & insert_here;
          front0_staged[queue] <= ~front1_valid[queue] & insert_here;
          front1_staged[queue] <= front1_valid[queue] & ~third_valid & insert_here;
          front2_staged[queue] <= third_valid & ~rest_left & insert_here;
          head_ready[queue] <= front1_ready[queue];
          head_withdrawn[queue] <= front1_withdrawn[queue];
        end else begin
          front0_valid[queue] <= front0_valid[queue] | insert_here;
          front1_valid[queue] <= front1_valid[queue] | (front0_valid[queue] & insert_here);
          front2_valid[queue] <= third_valid | (front1_valid[queue] & insert_here);
          front0_staged[queue] <= ~front0_valid[queue] & insert_here;
          front1_staged[queue] <= front0_valid[queue] & ~front1_valid[queue] & insert_here;
          front2_staged[queue] <= front1_valid[queue] & ~third_valid & insert_here;
          head_ready[queue] <= front0_ready[queue];
          head_withdrawn[queue] <= front0_withdrawn[queue];
        end
        rest_valid[queue] <= rest_left | append;
      end
    end

    kpf_clock_gate u_front0_gate (
      .clk(clk),
      .enable(front0_load),
      .test_enable(test_enable),
      .gated_clk(front0_clk)
    );

    always_ff @(posedge front0_clk) begin
      front0_data <= (front0_staged[queue] | front1_staged[queue]) ? staged : front1[queue];
    end

    assign front0[queue] = front0_data;

    kpf_clock_gate u_front1_gate (
      .clk(clk),
      .enable(front1_load),
      .test_enable(test_enable),
      .gated_clk(front1_clk)
    );

    always_ff @(posedge front1_clk) begin
      front1_data <= front1_staged[queue] ? staged : third;
    end

    assign front1[queue] = front1_data;

    // A pick empties the third front or leaves it to a refill or a staged
    // descriptor, so the load on a pick in the same cycle is a don't-care
    kpf_clock_gate u_front2_gate (
      .clk(clk),
      .enable(front2_load),
      .test_enable(test_enable),
      .gated_clk(front2_clk)
    );

    always_ff @(posedge front2_clk) begin
      front2_data <= refill_here ? refill : staged;
    end

    assign front2[queue] = front2_data;

    always_ff @(posedge clk) begin
      if (refill_here & ~rest_single) begin
        rest_head[queue] <= refill_next;
      end else if (append & ~rest_left) begin
        rest_head[queue] <= insert_slot;
      end
      if (append) begin
        rest_tail[queue] <= insert_slot;
      end
    end
  end

  // Link the P1 slot behind the tail of its queue's list without waiting for
  // the late insert_valid. The tail's link is read only once a later append
  // has made another row the tail, and that append writes the link again, so
  // a link written for a descriptor that is not taken is never read.
  assign link_row = rest_tail[insert_queue];
  assign link_valid = rest_valid[insert_queue];

  // Slot rows
  for (genvar row = 0; row < HOLD_SLOTS; row++) begin : g_row
    logic row_write;
    logic row_clk;
    logic [RECORD_BITS-1:0] record_data;

    // Write the row of a free staged slot without waiting for the late
    // insert_valid. The hold buffer frees a slot at its read after the pick,
    // when no list holds it, so nothing reads a free row. A refill reads a
    // row no earlier than two cycles after its P1, one after this write.
    assign row_write = staged_free & (staged_slot == 7'(row));

    kpf_clock_gate u_row_gate (
      .clk(clk),
      .enable(row_write),
      .test_enable(test_enable),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      record_data <= staged_record;
    end

    assign row_record[row] = record_data;

    always_ff @(posedge clk) begin
      if (link_valid & (link_row == 7'(row))) begin
        row_next[row] <= insert_slot;
      end
    end
  end

  // Register the pick with the slot's PD and enable
  always_comb begin
    selected = '0;
    selected_pd = '0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      selected = selected | (front0[queue] & {FRONT_BITS{grant[queue]}});
      selected_pd = selected_pd | (slot_pd[queue*16 +: 16] & {16{grant[queue]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= pick_fire;
    end
  end

  kpf_clock_gate u_pick_gate (
    .clk(clk),
    .enable(pick_fire),
    .test_enable(test_enable),
    .gated_clk(pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_slot <= selected[FRONT_BITS-1 -: HOLD_ID_BITS];
    pick_record <= selected[RECORD_BITS-1:0];
    pick_pd <= selected_pd;
    pick_enabled <= |(slot_enable & ~head_stale & ~head_withdrawn & grant);
  end

  assign slot_busy = front0_valid;
  assign queues_empty = ~|front0_valid;

  // Check that a pick finds a valid front, a refill a gap in front of the
  // list, and an insert a free row
  always_ff @(posedge clk) begin
    if (rst_n) begin
      pick_front_valid: assert ((grant & ~front0_valid) == '0)
        else $error("pick of a queue whose front is not valid");
      pick_front_written: assert ((grant & front0_staged) == '0)
        else $error("pick of a queue whose front is still staged");
      staged_second_last: assert ((front1_staged & (front2_valid | refill_queue)) == '0)
        else $error("staged second front with a third descriptor behind it");
      staged_one: assert ($onehot0({front0_staged, front1_staged, front2_staged}))
        else $error("staged descriptor in more than one front");
      refill_one: assert ($onehot0(refill_queue))
        else $error("refill of more than one queue");
      refill_head: assert (refill_queue == '0 || refill_slot == rest_head[$clog2(refill_queue)])
        else $error("refill slot %0d is not the list head of its queue", refill_slot);
      refill_gap: assert ((refill_queue & ~(front0_valid & front1_valid & ~front2_valid & rest_valid)) == '0)
        else $error("refill of a queue without a gap at its third front");
      list_behind_fronts: assert ((rest_valid & ~(front2_valid | refill_queue)) == '0)
        else $error("list holds descriptors while the third front is empty");
      insert_row_free: assert (!insert_valid || insert_slot_free)
        else $error("insert into hold slot %0d, which is not free", insert_slot);
    end
  end

endmodule
