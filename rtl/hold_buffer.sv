// Descriptor hold buffer

module hold_buffer
  import kpf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Write at P1
  input  logic                     write_valid,
  input  logic [511:0]             write_data,
  output logic                     write_ready,
  output logic [HOLD_ID_BITS-1:0]  write_slot,

  // Read at P8, data in P9
  input  logic                     read_valid,
  input  logic [HOLD_ID_BITS-1:0]  read_slot,
  output logic [511:0]             read_data
);

  localparam int BANK_SLOTS = HOLD_SLOTS / 2;

  logic [BANK_SLOTS-1:0] free_slots [2];
  logic [1:0]            has_free;
  logic [5:0]            first_free [2];
  logic [1:0]            bank_read;
  logic [1:0]            bank_write;
  logic                  write_bank;
  logic [5:0]            write_index;
  logic                  read_bank_last;
  logic [511:0]          bank_data [2];

  // Find the lowest free slot of each bank
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      has_free[bank] = |free_slots[bank];
      first_free[bank] = '0;
      for (int slot = BANK_SLOTS - 1; slot >= 0; slot--) begin
        if (free_slots[bank][slot]) begin
          first_free[bank] = 6'(slot);
        end
      end
    end
  end

  // Write into the bank that is not read at this edge
  assign bank_read[0] = read_valid & ~read_slot[6];
  assign bank_read[1] = read_valid & read_slot[6];
  assign write_bank = bank_read[0] | (~bank_read[1] & ~has_free[0]);
  assign write_ready = has_free[write_bank];
  assign write_index = first_free[write_bank];
  assign write_slot = {write_bank, write_index};
  assign bank_write[0] = write_valid & ~write_bank;
  assign bank_write[1] = write_valid & write_bank;

  // Two macros side by side in each bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       bank_enable;
    logic [5:0] bank_address;

    assign bank_enable = bank_read[bank] | bank_write[bank];
    assign bank_address = bank_read[bank] ? read_slot[5:0] : write_index;

    for (genvar half = 0; half < 2; half++) begin : g_half
      kpf_sram_hold u_sram (
        .clk(clk),
        .enable(bank_enable),
        .write(bank_write[bank]),
        .address(bank_address),
        .write_data(write_data[256*half +: 256]),
        .read_data(bank_data[bank][256*half +: 256])
      );
    end
  end

  // Take a slot at its write, give it back at its read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slots[0] <= '1;
      free_slots[1] <= '1;
    end else begin
      if (write_valid) begin
        free_slots[write_bank][write_index] <= 1'b0;
      end
      if (read_valid) begin
        free_slots[read_slot[6]][read_slot[5:0]] <= 1'b1;
      end
    end
  end

  // Select the bank read at the last edge
  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_bank_last <= read_slot[6];
    end
  end

  assign read_data = read_bank_last ? bank_data[1] : bank_data[0];

  // Check that no bank is read and written at one edge
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(bank_read[0] && bank_write[0]));
      assert (!(bank_read[1] && bank_write[1]));
    end
  end

  // Check that a slot is read only after its write
  always_ff @(posedge clk) begin
    if (rst_n && read_valid) begin
      assert (!free_slots[read_slot[6]][read_slot[5:0]]);
    end
  end

  // Check that a write always finds a slot
  always_ff @(posedge clk) begin
    if (rst_n && write_valid) begin
      assert (write_ready);
    end
  end

endmodule
