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

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_SETUP,
    PHASE_REQUEST
  } phase_t;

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
  // set from core_srst_n, so that it rises no later than the readies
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

  // issue, write first
  phase_t phase;
  logic   write_pending;
  logic   read_pending;
  logic   issue_write;
  logic   issue_read;
  logic   misaligned;

  assign write_pending = aw_held & w_held & ~s_axi_bvalid;
  assign read_pending  = ar_held & ~s_axi_rvalid;
  assign issue_write   = (phase == PHASE_IDLE) & write_pending;
  assign issue_read    = (phase == PHASE_IDLE) & read_pending & ~write_pending;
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
  logic        op_write;
  logic        respond;
  logic        respond_error;
  logic [31:0] respond_data;
  logic        b_error;
  logic        r_error;

  assign op_write = (phase == PHASE_IDLE) ? issue_write : req_write;

  always_comb begin
    respond       = 1'b0;
    respond_error = 1'b1;
    respond_data  = '0;
    if (phase == PHASE_IDLE) begin
      respond = (issue_write | issue_read) & misaligned;
    end else if (phase == PHASE_SETUP) begin
      respond = ~core_up_q;
    end else begin
      respond = ~core_up_q | ack;
      if (core_up_q & ~ack_error) begin
        respond_error = 1'b0;
        respond_data  = ack_rdata;
      end
    end
  end

  // only req is reset. Address and data keep their values through a ctl_clk
  // reset, so a request that clears can never pair with a cleared address.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      phase <= PHASE_IDLE;
      req   <= 1'b0;
    end else begin
      if (phase == PHASE_IDLE) begin
        if ((issue_write | issue_read) & ~misaligned) begin
          phase <= PHASE_SETUP;
        end
      end else if (phase == PHASE_SETUP) begin
        if (!core_up_q) begin
          phase <= PHASE_IDLE;
        end else if (!ack) begin
          phase <= PHASE_REQUEST;
          req   <= 1'b1;
        end
      end else if (respond) begin
        phase <= PHASE_IDLE;
        req   <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      s_axi_bvalid <= 1'b0;
      b_error      <= 1'b0;
      s_axi_rvalid <= 1'b0;
      r_error      <= 1'b0;
    end else begin
      if (respond & op_write) begin
        s_axi_bvalid <= 1'b1;
        b_error      <= respond_error;
      end else if (b_done) begin
        s_axi_bvalid <= 1'b0;
      end

      if (respond & ~op_write) begin
        s_axi_rvalid <= 1'b1;
        r_error      <= respond_error;
      end else if (r_done) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (respond & ~op_write) begin
      s_axi_rdata <= respond_data;
    end
  end

  assign s_axi_bresp = {b_error, 1'b0};
  assign s_axi_rresp = {r_error, 1'b0};

endmodule
