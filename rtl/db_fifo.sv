// Doorbell asynchronous FIFO

module db_fifo #(
  parameter int WIDTH = 21
) (
  // Write side
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,

  // Read side
  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_enable
);

  localparam int DEPTH = 16;

  logic [WIDTH-1:0] storage [DEPTH];

  logic       write_accept;
  logic [4:0] write_binary;
  logic [4:0] write_binary_next;
  logic [4:0] write_gray;
  logic [4:0] write_gray_next;
  logic [4:0] write_gray_synced;
  logic       write_full_next;

  logic       read_accept;
  logic [4:0] read_binary;
  logic [4:0] read_binary_next;
  logic [4:0] read_gray;
  logic [4:0] read_gray_next;
  logic [4:0] read_gray_synced;
  logic       read_side_live;

  // Advance the write pointer
  assign write_accept = write_valid & write_ready;
  assign write_binary_next = write_binary + {4'b0, write_accept};
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
    end
  end

  // Store the record
  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      storage[write_binary[3:0]] <= write_data;
    end
  end

  // Bring the read pointer and the read side reset across
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_read_sync
    kpf_sync_bit u_sync (
      .clk(write_clk),
      .rst_n(write_rst_n),
      .d(read_gray[bit_index]),
      .q(read_gray_synced[bit_index])
    );
  end

  kpf_sync_bit u_read_live_sync (
    .clk(write_clk),
    .rst_n(write_rst_n),
    .d(read_rst_n),
    .q(read_side_live)
  );

  // Register ready against the next full state
  assign write_full_next = write_gray_next == {~read_gray_synced[4:3], read_gray_synced[2:0]};

  // Clear ready asynchronously so that no record is taken during a reset
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= read_side_live & ~write_full_next;
    end
  end

  // Bring the write pointer across
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_write_sync
    kpf_sync_bit u_sync (
      .clk(read_clk),
      .rst_n(read_rst_n),
      .d(write_gray[bit_index]),
      .q(write_gray_synced[bit_index])
    );
  end

  // Advance the read pointer
  assign read_valid = read_gray != write_gray_synced;
  assign read_data = storage[read_binary[3:0]];
  assign read_accept = read_valid & read_enable;
  assign read_binary_next = read_binary + {4'b0, read_accept};
  assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
    end
  end

endmodule
