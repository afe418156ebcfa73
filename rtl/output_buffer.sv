// Output register and overflow FIFO

module output_buffer
  import kpf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  // P10 result
  input  logic                      in_valid,
  input  logic [639:0]              in_data,
  input  logic                      in_inv,
  input  logic [FENCE_ID_BITS-1:0]  in_row,

  // Credit for the pick
  input  logic                      pick_fire,
  output logic                      pick_allowed,

  // Output port
  output logic                      dout_valid,
  output logic [639:0]              dout_data,
  input  logic                      dout_ready,

  // Fence drop
  output logic                      drop_valid,
  output logic [FENCE_ID_BITS-1:0]  drop_row
);

  // Five credits cover a pick at E7 and its transfer four edges later at full rate
  localparam int CREDITS = 5;
  localparam int DEPTH = 4;
  localparam int ITEM_BITS = 640 + 1 + FENCE_ID_BITS;

  logic [ITEM_BITS-1:0]  entry [DEPTH];
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [2:0]            fill;
  logic [2:0]            outstanding;
  logic [2:0]            outstanding_next;

  logic                  handshake;
  logic                  output_free;
  logic                  from_fifo;
  logic                  bypass;
  logic                  push;
  logic                  output_load;
  logic                  output_clk;
  logic [ITEM_BITS-1:0]  incoming;
  logic                  dout_inv;
  logic [FENCE_ID_BITS-1:0] dout_row;

  assign incoming = {in_row, in_inv, in_data};
  assign handshake = dout_valid & dout_ready;
  assign output_free = ~dout_valid | handshake;
  assign from_fifo = output_free & (fill != 3'd0);
  assign bypass = output_free & (fill == 3'd0) & in_valid;
  assign push = in_valid & ~bypass;
  assign output_load = from_fifo | bypass;

  // FIFO behind the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer <= read_pointer + {1'b0, from_fifo};
      fill <= fill + {2'b0, push} - {2'b0, from_fifo};
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;
    logic [ITEM_BITS-1:0] entry_data;

    kpf_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push & (write_pointer == 2'(index))),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= incoming;
    end

    assign entry[index] = entry_data;
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dout_valid <= 1'b0;
    end else if (output_free) begin
      dout_valid <= (fill != 3'd0) | in_valid;
    end
  end

  kpf_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(test_enable),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    {dout_row, dout_inv, dout_data} <= from_fifo ? entry[read_pointer] : incoming;
  end

  // Count picks not yet transferred
  assign outstanding_next = outstanding + {2'b0, pick_fire} - {2'b0, handshake};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      pick_allowed <= 1'b1;
    end else begin
      outstanding <= outstanding_next;
      pick_allowed <= outstanding_next < 3'(CREDITS);
    end
  end

  // Drop the fence one cycle after a LOCAL_INV leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= handshake & dout_inv;
    end
  end

  always_ff @(posedge clk) begin
    drop_row <= dout_row;
  end

endmodule
