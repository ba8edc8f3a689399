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
  output logic [63:0] read_data
);

  // access staging
  logic [3:0]  enable_q;
  logic        write_q;
  logic [7:0]  row_q;
  logic [31:0] low_q;
  logic [63:0] word_q;
  logic [3:0]  pending_q;
  logic [3:0]  select_q;
  logic        write_word;
  logic [9:0]  access_word;

  assign write_word  = write_valid & write_index[0];
  assign access_word = write_word ? write_index[10:1] : read_word;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      enable_q  <= '0;
      write_q   <= 1'b0;
      pending_q <= '0;
    end else begin
      for (int ram = 0; ram < 4; ram++) begin
        enable_q[ram] <= (write_word | read_request) & (access_word[9:8] == 2'(ram));
      end
      write_q   <= write_word;
      pending_q <= write_q ? 4'b0000 : enable_q;
    end
  end

  always_ff @(posedge clk) begin
    row_q <= access_word[7:0];
  end

  // write data
  always_ff @(posedge ram_clk) begin
    if (write_valid && !write_index[0]) begin
      low_q <= write_data;
    end
    if (write_word) begin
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
      .address    (row_q),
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

endmodule
