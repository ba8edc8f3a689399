module wiq_buffer (
  input  logic        clk,
  input  logic        ram_clk,
  input  logic        srst_n,

  // samples in capture order, two to a word
  input  logic        write_valid,
  input  logic [10:0] write_index,
  input  logic [31:0] write_data,

  // one word a request, read data three cycles later
  input  logic        read_request,
  input  logic [9:0]  read_word,
  output logic [63:0] read_data,

  // solver entries, written alike into SRAMs 0 to 2 and read from each at
  // its own word, with read data three cycles after the request
  input  logic        entry_mode,
  input  logic        entry_read,
  input  logic [7:0]  entry_x_word,
  input  logic [7:0]  entry_y_word,
  input  logic [7:0]  entry_z_word,
  input  logic        entry_write,
  input  logic [7:0]  entry_write_word,
  input  logic [63:0] entry_write_data,
  output logic [63:0] entry_x_data,
  output logic [63:0] entry_y_data,
  output logic [63:0] entry_z_data
);

  // access staging
  logic [3:0]  enable_q;
  logic        write_q;
  logic [7:0]  row_q [3];
  logic [31:0] low_q;
  logic [63:0] word_q;
  logic [3:0]  pending_q;
  logic [3:0]  select_q;
  logic        write_word;
  logic [9:0]  access_word;
  logic        entry_access;
  logic [7:0]  entry_word [3];

  assign write_word   = write_valid & write_index[0];
  assign access_word  = write_word ? write_index[10:1] : read_word;
  assign entry_access = entry_mode & (entry_read | entry_write);

  assign entry_word[0] = entry_write ? entry_write_word : entry_x_word;
  assign entry_word[1] = entry_write ? entry_write_word : entry_y_word;
  assign entry_word[2] = entry_write ? entry_write_word : entry_z_word;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      enable_q  <= '0;
      write_q   <= 1'b0;
      pending_q <= '0;
    end else begin
      for (int ram = 0; ram < 4; ram++) begin
        if (entry_mode) begin
          enable_q[ram] <= entry_access & (ram < 3);
        end else begin
          enable_q[ram] <= (write_word | read_request) & (access_word[9:8] == 2'(ram));
        end
      end
      write_q   <= entry_mode ? entry_write : write_word;
      pending_q <= write_q ? 4'b0000 : enable_q;
    end
  end

  // SRAM 3 shares the row of SRAM 0
  always_ff @(posedge clk) begin
    for (int ram = 0; ram < 3; ram++) begin
      row_q[ram] <= entry_mode ? entry_word[ram] : access_word[7:0];
    end
  end

  // write data
  always_ff @(posedge ram_clk) begin
    if (write_valid && !write_index[0]) begin
      low_q <= write_data;
    end
    if (entry_mode) begin
      if (entry_write) begin
        word_q <= entry_write_data;
      end
    end else if (write_word) begin
      word_q <= {write_data, low_q};
    end
  end

  // macros with their read registers
  logic [63:0] ram_data [4];
  logic [63:0] read_q [4];

  for (genvar ram = 0; ram < 4; ram++) begin : g_ram
    wiq_sram u_sram (
      .clk        (ram_clk),
      .enable     (enable_q[ram]),
      .write      (write_q),
      .address    (row_q[ram % 3]),
      .write_data (word_q),
      .read_data  (ram_data[ram])
    );

    // read data is unknown after an idle cycle, so only a read's own
    // result is taken
    always_ff @(posedge ram_clk) begin
      if (pending_q[ram]) begin
        read_q[ram] <= ram_data[ram];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      select_q <= '0;
    end else if (|pending_q) begin
      select_q <= pending_q;
    end
  end

  always_comb begin
    read_data = '0;
    for (int ram = 0; ram < 4; ram++) begin
      read_data = read_data | (read_q[ram] & {64{select_q[ram]}});
    end
  end

  assign entry_x_data = read_q[0];
  assign entry_y_data = read_q[1];
  assign entry_z_data = read_q[2];

  // every SRAM has one port, so a cycle is a read or a write
  entry_read_or_write: assert property (@(posedge clk) disable iff (!srst_n) entry_read |-> !entry_write);

endmodule
