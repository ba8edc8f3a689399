`timescale 1ns/1ps

module lane_tb;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        core_arst_n;
  logic        core_srst_n;
  logic        rx_fclk = 1'b0;
  logic [7:0]  rx_data = '0;
  logic        rx_frame = 1'b0;
  logic        lane_enable = 1'b0;
  logic        lane_reset = 1'b0;
  logic        rd_avail;
  logic        rd_en = 1'b0;
  logic [31:0] rd_data;
  logic        rd_mark;
  logic        ready;
  logic        locked;
  logic        overflow_event;
  logic        frame_error_event;

  wiq_reset_sync u_core_reset (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .scan_en (1'b0),
    .arst_n  (core_arst_n),
    .srst_n  (core_srst_n)
  );

  wiq_lane dut (
    .rx_fclk           (rx_fclk),
    .rx_data           (rx_data),
    .rx_frame          (rx_frame),
    .core_clk          (core_clk),
    .core_arst_n       (core_arst_n),
    .core_srst_n       (core_srst_n),
    .scan_en           (1'b0),
    .lane_enable       (lane_enable),
    .lane_reset        (lane_reset),
    .rd_avail          (rd_avail),
    .rd_en             (rd_en),
    .rd_data           (rd_data),
    .rd_mark           (rd_mark),
    .ready             (ready),
    .locked            (locked),
    .overflow_event    (overflow_event),
    .frame_error_event (frame_error_event)
  );

  // core clock at 1.125 GHz
  always #0.44445 core_clk = ~core_clk;

  // lane source: center-aligned DDR, four beats a sample, data changing a
  // quarter period before each edge, with jitter on every quarter
  real    lane_period = 2.0345;
  logic   lane_running = 1'b1;
  logic   lane_sending = 1'b1;
  int     send_seq = 0;
  int     frame_fault = 0;
  int     errors = 0;
  bit     misframed [int];

  function automatic logic [31:0] sample_of(int seq);
    return {16'(seq), 16'(seq) ^ 16'h5a3c};
  endfunction

  task automatic quarter();
    #(lane_period / 4.0 + (int'($urandom_range(0, 40)) - 20) * 0.001);
  endtask

  task automatic lane_cycle(logic [7:0] rise_byte, logic rise_frame, logic [7:0] fall_byte, logic fall_frame);
    rx_data = rise_byte;
    rx_frame = rise_frame;
    quarter();
    if (lane_running) begin
      rx_fclk = 1'b1;
    end
    quarter();
    rx_data = fall_byte;
    rx_frame = fall_frame;
    quarter();
    rx_fclk = 1'b0;
    quarter();
  endtask

  initial begin
    logic [31:0] word;
    quarter();
    forever begin
      if (!lane_running || !lane_sending) begin
        lane_cycle(8'h00, 1'b0, 8'h00, 1'b0);
      end else begin
        word = sample_of(send_seq);
        if (frame_fault != 0) begin
          misframed[send_seq] = 1'b1;
        end
        send_seq++;
        // frame_fault: 1 breaks a pair, 2 repeats the I pair, 3 inserts an idle cycle
        if (frame_fault == 1) begin
          lane_cycle(word[31:24], 1'b1, word[23:16], 1'b0);
          frame_fault = 0;
        end else if (frame_fault == 2) begin
          lane_cycle(word[31:24], 1'b1, word[23:16], 1'b1);
          frame_fault = 0;
        end else if (frame_fault == 3) begin
          lane_cycle(8'h00, 1'b0, 8'h00, 1'b0);
          frame_fault = 0;
        end
        lane_cycle(word[31:24], 1'b1, word[23:16], 1'b1);
        lane_cycle(word[15:8], 1'b0, word[7:0], 1'b0);
      end
    end
  end

  // reader standing in for the scheduler, with a programmable stall
  int  read_percent = 100;
  int  last_seq = -1;
  int  boundary = -1;
  int  received = 0;
  int  missing = 0;
  int  overflows = 0;
  int  frame_errors = 0;
  int  marks = 0;
  logic gap_allowed = 1'b1;
  logic realigning = 1'b0;

  always @(negedge core_clk) begin
    rd_en <= rd_avail && ($urandom_range(1, 100) <= read_percent);
  end

  // the first word written after a dropped or misframed sample carries the mark, and no other does. A frame
  // error is told from an overflow by the samples that the source broke
  function automatic void check_mark(int seq);
    bit framed;
    framed = 1'b0;
    for (int missing_seq = last_seq + 1; missing_seq < seq; missing_seq++) begin
      if (misframed.exists(missing_seq)) begin
        framed = 1'b1;
      end
    end
    if (rd_mark !== 1'b0 && rd_mark !== 1'b1) begin
      errors++;
      $display("%t mark unknown on word %0d", $time, seq);
    end else if (gap_allowed) begin
      if (rd_mark) begin
        errors++;
        $display("%t mark on word %0d, the first read after a reset", $time, seq);
      end
    end else if (seq != last_seq + 1 && !rd_mark && framed) begin
      errors++;
      $display("%t no mark on word %0d after a frame error", $time, seq);
    end else if (seq != last_seq + 1 && !rd_mark) begin
      errors++;
      $display("%t no mark on word %0d after an overflow", $time, seq);
    end else if (seq == last_seq + 1 && rd_mark) begin
      errors++;
      $display("%t mark on word %0d, which follows word %0d with no gap", $time, seq, last_seq);
    end
    if (rd_mark === 1'b1) begin
      marks++;
    end
  endfunction

  always @(posedge core_clk) begin
    int seq;
    if (rd_en) begin
      if (!rd_avail) begin
        errors++;
        $display("%t read without a sample", $time);
      end
      seq = int'(rd_data[31:16]);
      if (rd_data !== sample_of(seq)) begin
        errors++;
        $display("%t corrupt sample %h", $time, rd_data);
      end else if (seq <= boundary) begin
        errors++;
        $display("%t stale sample %0d, boundary %0d", $time, seq, boundary);
      end else if (seq <= last_seq) begin
        errors++;
        $display("%t sample %0d out of order after %0d", $time, seq, last_seq);
      end else begin
        check_mark(seq);
        if (seq != last_seq + 1 && !gap_allowed && !realigning) begin
          missing = missing + seq - last_seq - 1;
        end
      end
      if (seq > last_seq) begin
        last_seq = seq;
      end
      gap_allowed = 1'b0;
      received++;
    end
    // status is judged only once reset has acted
    if (overflow_event && core_srst_n) begin
      overflows++;
    end
    if (frame_error_event && core_srst_n) begin
      frame_errors++;
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic expect_counts(string phase, int frame_count, int overflow_minimum, int received_minimum);
    if (frame_errors != frame_count) begin
      errors++;
      $display("%s: %0d frame errors, expected %0d", phase, frame_errors, frame_count);
    end
    if (overflows < overflow_minimum || (overflow_minimum == 0 && overflows != 0)) begin
      errors++;
      $display("%s: %0d overflows, expected at least %0d", phase, overflows, overflow_minimum);
    end
    if (missing != overflows) begin
      errors++;
      $display("%s: %0d samples missing against %0d overflow events", phase, missing, overflows);
    end
    if (received < received_minimum) begin
      errors++;
      $display("%s: %0d samples received, expected at least %0d", phase, received, received_minimum);
    end
    $display("%s: received %0d, frame errors %0d, overflows %0d, marks %0d", phase, received, frame_errors, overflows,
             marks);
    received = 0;
    marks = 0;
    missing = 0;
    overflows = 0;
    frame_errors = 0;
  endtask

  // a held lane drops everything; samples sent before the release are stale
  task automatic release_boundary();
    boundary = send_seq;
    gap_allowed = 1'b1;
  endtask

  task automatic expect_ready(logic value, string phase);
    if (ready !== value || (value == 1'b0 && rd_avail !== 1'b0)) begin
      errors++;
      $display("%s: ready %b rd_avail %b, expected ready %b", phase, ready, rd_avail, value);
    end
  endtask

  // a held lane is cleared at once, without its clock
  task automatic expect_cleared(string phase);
    if (dut.u_fifo.write_pointer_q !== '0 || dut.u_fifo.write_gray_q !== '0 || dut.u_capture.locked_q !== 1'b0 || dut.reset_done_q !== 1'b0
        || dut.u_capture.mark_pending_q !== 1'b0) begin
      errors++;
      $display("%s: write pointer %h, Gray %h, locked %b, reset done %b, mark pending %b", phase, dut.u_fifo.write_pointer_q,
               dut.u_fifo.write_gray_q, dut.u_capture.locked_q, dut.reset_done_q, dut.u_capture.mark_pending_q);
    end
  endtask

  // words between the pointers, and whether one of them carries the mark
  function automatic int queued_words();
    return int'(4'(dut.u_fifo.write_pointer_q - dut.u_fifo.read_pointer_q));
  endfunction

  function automatic bit marked_word_queued();
    for (int i = 0; i < queued_words(); i++) begin
      if (dut.u_fifo.memory_q[3'(dut.u_fifo.read_pointer_q + 4'(i))][32] === 1'b1) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // a run that cannot reach the state it needs fails
  task automatic wait_mark(string phase, bit queued);
    int waited;
    waited = 0;
    while (!(queued ? marked_word_queued() : dut.u_capture.mark_pending_q === 1'b1) && waited < 400) begin
      core_cycles(1);
      waited++;
    end
    if (waited >= 400 && queued) begin
      errors++;
      $display("%s: no marked word queued after %0d cycles", phase, waited);
    end else if (waited >= 400) begin
      errors++;
      $display("%s: no mark pending after %0d cycles", phase, waited);
    end
  endtask

  initial begin
    core_cycles(20);
    core_rst_n = 1'b1;
    core_cycles(10);
    expect_ready(1'b0, "disabled after reset");

    // start-up and steady streaming
    lane_enable = 1'b1;
    release_boundary();
    core_cycles(20);
    expect_ready(1'b1, "enabled");
    core_cycles(2000);
    if (!locked) begin
      errors++;
      $display("lane not locked");
    end
    expect_counts("streaming", 0, 0, 400);

    // frame faults of each kind while locked
    for (int fault = 1; fault <= 3; fault++) begin
      // the broken sample and the two that lock again are lost
      frame_fault = fault;
      realigning = 1'b1;
      core_cycles(60);
      realigning = 1'b0;
      core_cycles(400);
      if (!locked) begin
        errors++;
        $display("lane did not lock again after fault %0d", fault);
      end
    end
    expect_counts("frame faults", 3, 0, 200);

    // reader stalled: the FIFO fills and the lane counts what it drops
    read_percent = 0;
    core_cycles(300);
    read_percent = 100;
    core_cycles(300);
    read_percent = 20;
    core_cycles(1500);
    read_percent = 100;
    core_cycles(300);
    expect_counts("overflow", 0, 30, 100);

    // lane reset bit alone, mid-traffic and with words in the FIFO
    read_percent = 30;
    core_cycles(37);
    lane_reset = 1'b1;
    core_cycles(1);
    expect_ready(1'b0, "lane reset");
    core_cycles(3);
    lane_reset = 1'b0;
    release_boundary();
    read_percent = 100;
    core_cycles(10);
    expect_ready(1'b1, "after lane reset");
    core_cycles(600);
    expect_counts("lane reset", 0, 0, 100);

    // disabled with words in the FIFO, enabled again later
    read_percent = 0;
    core_cycles(50);
    lane_enable = 1'b0;
    core_cycles(1);
    expect_ready(1'b0, "disabled");
    core_cycles(200);
    expect_ready(1'b0, "still disabled");
    lane_enable = 1'b1;
    release_boundary();
    read_percent = 100;
    core_cycles(600);
    // the stalled reader let the lane drop samples before the disable
    overflows = 0;
    missing = 0;
    expect_counts("disable", 0, 0, 100);

    // lane clock stopped across a core reset, restarted late
    read_percent = 0;
    core_cycles(40);
    lane_running = 1'b0;
    core_cycles(10);
    core_rst_n = 1'b0;
    core_cycles(16);
    expect_cleared("core reset without a lane clock");
    core_rst_n = 1'b1;
    core_cycles(5);
    lane_enable = 1'b1;
    read_percent = 100;
    core_cycles(200);
    expect_ready(1'b0, "lane clock stopped");
    release_boundary();
    lane_running = 1'b1;
    core_cycles(10);
    expect_ready(1'b1, "lane clock restarted");
    core_cycles(600);
    overflows = 0;
    missing = 0;
    expect_counts("stopped clock", 0, 0, 100);

    // lane clock stopped mid-traffic with a lane reset, then a faster lane
    lane_running = 1'b0;
    core_cycles(30);
    lane_reset = 1'b1;
    core_cycles(4);
    expect_cleared("lane reset without a lane clock");
    lane_reset = 1'b0;
    core_cycles(30);
    expect_ready(1'b0, "reset without a lane clock");
    release_boundary();
    lane_period = 1.6;
    lane_running = 1'b1;
    core_cycles(800);
    expect_counts("fast lane", 0, 0, 150);

    // the shortest lane reset, started in each core cycle of a sample's
    // transfer into the FIFO
    lane_period = 2.0345;
    core_cycles(100);
    for (int offset = 0; offset < 10; offset++) begin
      @(posedge dut.write);
      core_cycles(offset);
      lane_reset = 1'b1;
      core_cycles(4);
      lane_reset = 1'b0;
      release_boundary();
      core_cycles(60);
    end
    core_cycles(300);
    expect_counts("reset sweep", 0, 0, 100);

    // core reset and lane reset together, mid-traffic
    lane_reset = 1'b1;
    core_rst_n = 1'b0;
    core_cycles(16);
    expect_cleared("core and lane reset");
    core_rst_n = 1'b1;
    core_cycles(3);
    lane_reset = 1'b0;
    release_boundary();
    core_cycles(600);
    expect_counts("core and lane reset", 0, 0, 100);

    // a slow lane with random reset lengths from 4 to 12 cycles
    lane_period = 3.1;
    for (int round = 0; round < 6; round++) begin
      core_cycles($urandom_range(20, 200));
      lane_reset = 1'b1;
      core_cycles($urandom_range(4, 12));
      lane_reset = 1'b0;
      release_boundary();
    end
    core_cycles(600);
    expect_counts("slow lane resets", 0, 0, 50);

    // a frame error with words queued ahead of the marked one
    lane_period = 2.0345;
    core_cycles(100);
    read_percent = 0;
    core_cycles(18);
    realigning = 1'b1;
    frame_fault = 1;
    wait_mark("frame error behind queued words", 1'b1);
    if (queued_words() < 3) begin
      errors++;
      $display("frame error behind queued words: %0d words queued with the marked one", queued_words());
    end
    read_percent = 100;
    core_cycles(60);
    realigning = 1'b0;
    core_cycles(300);
    expect_counts("frame error behind queued words", 1, 0, 50);

    // a lane reset and the core reset alone, each with the marked word queued behind others and with the mark
    // pending in a full FIFO. Neither mark may be read after the reset
    for (int variant = 0; variant < 4; variant++) begin
      string phase;
      phase = "lane reset";
      if (variant >= 2) begin
        phase = "core reset alone";
      end
      if (variant % 2 == 0) begin
        phase = {phase, " with a marked word queued"};
      end else begin
        phase = {phase, " with the mark pending"};
      end
      read_percent = 0;
      wait_mark(phase, 1'b0);
      if (variant % 2 == 0) begin
        read_percent = 100;
        core_cycles(3);
        read_percent = 0;
        wait_mark(phase, 1'b1);
      end
      core_cycles(2);
      if (variant < 2) begin
        lane_reset = 1'b1;
        core_cycles(4);
        expect_cleared(phase);
        lane_reset = 1'b0;
      end else begin
        core_rst_n = 1'b0;
        core_cycles(16);
        expect_cleared(phase);
        core_rst_n = 1'b1;
      end
      release_boundary();
      read_percent = 100;
      core_cycles(600);
      overflows = 0;
      missing = 0;
      expect_counts(phase, 0, 0, 100);
    end

    // a frame error while the lane aligns after a reset is not counted and leaves no mark
    lane_reset = 1'b1;
    core_cycles(4);
    lane_reset = 1'b0;
    release_boundary();
    wait (dut.reset_done_q === 1'b1);
    frame_fault = 2;
    wait (frame_fault == 0);
    if (dut.u_capture.locked_q !== 1'b0) begin
      errors++;
      $display("frame error before the lock: the lane was locked when the broken frame was sent");
    end
    core_cycles(600);
    expect_counts("frame error before the lock", 0, 0, 100);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("lane bench: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
