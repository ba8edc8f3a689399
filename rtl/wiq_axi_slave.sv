module wiq_axi_slave (
  input  logic        clk,
  input  logic        arst_n,
  input  logic        srst_n,
  input  logic        core_arst_n,
  input  logic        core_srst_n,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // level request and acknowledge towards the register file on core_clk
  output logic        req,
  output logic        req_write,
  output logic [11:2] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  // ready flops
  logic       ready_rst_n;
  logic       aw_held;
  logic       w_held;
  logic       ar_held;
  logic       aw_held_next;
  logic       w_held_next;
  logic       ar_held_next;
  logic [2:0] ready_q;

  // either reset clears the readies at once through their asynchronous
  // clear. Their release waits for both synchronous resets, so the rise of
  // core_arst_n never reaches a port.
  assign ready_rst_n = arst_n & core_arst_n;

  always_ff @(posedge clk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      ready_q <= 3'b000;
    end else begin
      ready_q <= ~{aw_held_next, w_held_next, ar_held_next} & {3{srst_n & core_srst_n}};
    end
  end

  // the core reset as the engine judges it: cleared at once by core_arst_n,
  // so that no access outstanding when core_rst_n falls is answered OKAY, and
  // set from core_srst_n, so that it rises no later than the readies. It
  // falls between ctl_clk edges, so at any edge it decides one error bit, or
  // one phase bit and one valid, whose outcomes are all safe (see the
  // response below)
  logic core_up_q;

  always_ff @(posedge clk or negedge core_arst_n) begin
    if (!core_arst_n) begin
      core_up_q <= 1'b0;
    end else begin
      core_up_q <= core_srst_n;
    end
  end

  assign s_axi_awready = ready_q[2];
  assign s_axi_wready  = ready_q[1];
  assign s_axi_arready = ready_q[0];

  logic aw_accept;
  logic w_accept;
  logic ar_accept;
  logic b_done;
  logic r_done;

  assign aw_accept = s_axi_awvalid & s_axi_awready;
  assign w_accept  = s_axi_wvalid & s_axi_wready;
  assign ar_accept = s_axi_arvalid & s_axi_arready;
  assign b_done    = s_axi_bvalid & s_axi_bready;
  assign r_done    = s_axi_rvalid & s_axi_rready;

  logic [11:0] aw_addr;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic [11:0] ar_addr;

  // address and data holding, freed by the response handshake
  always_comb begin
    aw_held_next = aw_held;
    w_held_next  = w_held;
    ar_held_next = ar_held;
    if (aw_accept) begin
      aw_held_next = 1'b1;
    end else if (b_done) begin
      aw_held_next = 1'b0;
    end
    if (w_accept) begin
      w_held_next = 1'b1;
    end else if (b_done) begin
      w_held_next = 1'b0;
    end
    if (ar_accept) begin
      ar_held_next = 1'b1;
    end else if (r_done) begin
      ar_held_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      aw_held <= 1'b0;
      w_held  <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held  <= w_held_next;
      ar_held <= ar_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_accept) begin
      aw_addr <= s_axi_awaddr;
    end
    if (w_accept) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
    if (ar_accept) begin
      ar_addr <= s_axi_araddr;
    end
  end

  // issue, write first. The phases are two plain flops, so that leaving the
  // request changes one register alone
  logic   setup_q;
  logic   request_q;
  logic   idle;
  logic   write_pending;
  logic   read_pending;
  logic   issue_write;
  logic   issue_read;
  logic   misaligned;

  assign idle          = ~setup_q & ~request_q;
  assign write_pending = aw_held & w_held & ~s_axi_bvalid;
  assign read_pending  = ar_held & ~s_axi_rvalid;
  assign issue_write   = idle & write_pending;
  assign issue_read    = idle & read_pending & ~write_pending;
  assign misaligned    = issue_write ? |aw_addr[1:0] : |ar_addr[1:0];

  always_ff @(posedge clk) begin
    if (issue_write | issue_read) begin
      req_write <= issue_write;
      req_addr  <= issue_write ? aw_addr[11:2] : ar_addr[11:2];
    end
    if (issue_write) begin
      req_wdata <= w_data;
      req_wstrb <= w_strb;
    end
  end

  // handshake with the register file and responses
  logic op_write;
  logic answered;
  logic respond;
  logic respond_error;
  logic b_error;
  logic r_error;
  logic [31:0] r_data;

  assign op_write = idle ? issue_write : req_write;
  assign answered = op_write ? s_axi_bvalid : s_axi_rvalid;

  // in a request with ack high the engine responds whatever core_up_q is,
  // and core_up_q sets only the error bit. Otherwise it sets the valid and
  // ends the phase, and the error is 1 either way. If those two split, the
  // access is issued again and refused, or the phase ends on the next edge
  // because its response is already valid, so it is answered exactly once
  always_comb begin
    respond       = 1'b0;
    respond_error = 1'b1;
    if (idle) begin
      respond = (issue_write | issue_read) & misaligned;
    end else begin
      respond       = ((request_q & ack) | ~core_up_q) & ~answered;
      respond_error = ~(request_q & ack & core_up_q & ~ack_error);
    end
  end

  // address and data keep their values through a ctl_clk reset, so a request
  // that clears can never pair with a cleared address
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      setup_q   <= 1'b0;
      request_q <= 1'b0;
    end else begin
      if ((issue_write | issue_read) & ~misaligned) begin
        setup_q <= 1'b1;
      end else if (setup_q & (respond | answered)) begin
        setup_q <= 1'b0;
      end else if (setup_q & ~ack) begin
        setup_q   <= 1'b0;
        request_q <= 1'b1;
      end else if (request_q & (respond | answered)) begin
        request_q <= 1'b0;
      end
    end
  end

  assign req = request_q;

  // the error bits and the read data follow the access until the response
  // is valid, so that the valid alone decides when it is given
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      s_axi_bvalid <= 1'b0;
      b_error      <= 1'b0;
      s_axi_rvalid <= 1'b0;
      r_error      <= 1'b0;
    end else begin
      if (op_write & ~s_axi_bvalid & (~idle | respond)) begin
        b_error <= respond_error;
      end
      if (respond & op_write) begin
        s_axi_bvalid <= 1'b1;
      end else if (b_done) begin
        s_axi_bvalid <= 1'b0;
      end

      if (~op_write & ~s_axi_rvalid & (~idle | respond)) begin
        r_error <= respond_error;
      end
      if (respond & ~op_write) begin
        s_axi_rvalid <= 1'b1;
      end else if (r_done) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_q & ~op_write & ~s_axi_rvalid) begin
      r_data <= ack_rdata;
    end
  end

  // a failed read returns 0, gated by the one error register
  assign s_axi_rdata = r_data & {32{~r_error}};
  assign s_axi_bresp = {b_error, 1'b0};
  assign s_axi_rresp = {r_error, 1'b0};

endmodule
