module wiq_lane_fifo (
  input  logic        write_clk,
  input  logic        write_arst_n,
  input  logic        write,
  input  logic [32:0] write_data,
  output logic        full,

  input  logic        read_clk,
  input  logic        read_srst_n,
  input  logic        read,
  output logic        empty,
  output logic [32:0] read_data
);

  // bit 32 of a word is the gap mark
  logic [32:0] memory_q [8];
  logic [3:0]  read_gray_q;

  // write side, cleared asynchronously so that a stopped lane clock is cleared too
  logic [3:0] write_pointer_q;
  logic [3:0] write_gray_q;
  logic [3:0] write_next;
  logic [3:0] read_gray_sync;

  assign write_next = write_pointer_q + 4'd1;

  always_ff @(posedge write_clk or negedge write_arst_n) begin
    if (!write_arst_n) begin
      write_pointer_q <= '0;
      write_gray_q <= '0;
    end else if (write) begin
      write_pointer_q <= write_next;
      write_gray_q <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write) begin
      memory_q[write_pointer_q[2:0]] <= write_data;
    end
  end

  wiq_sync #(
    .WIDTH (4)
  ) u_read_sync (
    .clk      (write_clk),
    .async_in (read_gray_q),
    .sync_out (read_gray_sync)
  );

  assign full = write_gray_q == {~read_gray_sync[3:2], read_gray_sync[1:0]};

  // read side, reading only behind the synchronized write pointer
  logic [3:0] read_pointer_q;
  logic [3:0] read_next;
  logic [3:0] write_gray_sync;

  assign read_next = read_pointer_q + 4'd1;

  always_ff @(posedge read_clk) begin
    if (!read_srst_n) begin
      read_pointer_q <= '0;
      read_gray_q <= '0;
    end else if (read) begin
      read_pointer_q <= read_next;
      read_gray_q <= read_next ^ (read_next >> 1);
    end
  end

  wiq_sync #(
    .WIDTH (4)
  ) u_write_sync (
    .clk      (read_clk),
    .async_in (write_gray_q),
    .sync_out (write_gray_sync)
  );

  assign empty = read_gray_q == write_gray_sync;
  assign read_data = memory_q[read_pointer_q[2:0]];

endmodule
