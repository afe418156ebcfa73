// Doorbell ingress and slot table

module db_ingress
  import kpf_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  pcie_clk,
  input  logic                  core_rst_n,
  input  logic                  core_side_rst_n,
  input  logic                  pcie_side_rst_n,

  // Doorbell port
  input  logic                  db_valid,
  input  logic [63:0]           db_data,
  output logic                  db_ready,

  // Slot table
  output logic [QUEUES-1:0]     slot_valid,
  output logic [QUEUES-1:0]     slot_stale,
  output logic [QUEUES*16-1:0]  slot_producer,

  // Record written into the slot table
  output logic                  record_valid,
  output logic [4:0]            record_slot,
  output logic [15:0]           record_producer
);

  logic [20:0] record;

  // Keep the slot and the producer index of each record
  db_fifo #(
    .WIDTH(21)
  ) u_fifo (
    .write_clk(pcie_clk),
    .write_rst_n(pcie_side_rst_n),
    .write_valid(db_valid),
    .write_data({db_data[31:16], db_data[4:0]}),
    .write_ready(db_ready),
    .read_clk(core_clk),
    .read_rst_n(core_side_rst_n),
    .read_valid(record_valid),
    .read_data(record),
    .read_enable(1'b1)
  );

  assign record_slot = record[4:0];
  assign record_producer = record[20:5];

  // Mark the slot valid on its first record
  always_ff @(posedge core_clk) begin
    if (!core_side_rst_n) begin
      slot_valid <= '0;
    end else if (record_valid) begin
      slot_valid[record_slot] <= 1'b1;
    end
  end

  // Mark every slot stale at a PCIe reset until its next record
  // A core reset alone clears the stale bits, since it clears the held
  // descriptors as well.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_stale <= '0;
    end else if (!core_side_rst_n) begin
      slot_stale <= '1;
    end else if (record_valid) begin
      slot_stale[record_slot] <= 1'b0;
    end
  end

  // Replace the producer index
  // Write each slot at a constant index. A variable part-select here becomes
  // a partly out-of-range select in the elaborated netlist, and the 5.046
  // release of the Verilator simulator gets that select wrong.
  always_ff @(posedge core_clk) begin
    for (int slot = 0; slot < QUEUES; slot++) begin
      if (record_valid & (record_slot == 5'(slot))) begin
        slot_producer[slot*16 +: 16] <= record_producer;
      end
    end
  end

endmodule
