`timescale 1ns/1ps

module scheduler_tb;

  logic         clk = 1'b0;
  logic         srst_n = 1'b0;
  logic [3:0]   lane_avail;
  logic [3:0]   lane_rd_en;
  logic [127:0] lane_rd_data;
  logic [3:0]   lane_rd_mark;
  logic         issue_valid;
  logic [1:0]   issue_antenna;
  logic [31:0]  issue_data;
  logic         issue_mark;

  wiq_scheduler dut (
    .clk           (clk),
    .srst_n        (srst_n),
    .lane_avail    (lane_avail),
    .lane_rd_en    (lane_rd_en),
    .lane_rd_data  (lane_rd_data),
    .lane_rd_mark  (lane_rd_mark),
    .issue_valid   (issue_valid),
    .issue_antenna (issue_antenna),
    .issue_data    (issue_data),
    .issue_mark    (issue_mark)
  );

  always #0.5 clk = ~clk;

  // lane queues of eight words with programmable arrival rates; 0 stops a lane. Bit 32 of a word is its gap
  // mark, and a lane with no word shows a mark that must never issue
  int          rate [4];
  logic [32:0] queue [4][$];
  int          pushed [4];
  int          served [4];
  int          waited [4];
  int          errors = 0;
  int          idle_with_work = 0;
  logic [3:0]  popped = '0;
  logic        expect_valid = 1'b0;
  logic [1:0]  expect_antenna;
  logic [31:0] expect_data;
  logic        expect_mark;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_avail[lane] = queue[lane].size() != 0;
      lane_rd_data[32*lane +: 32] = lane_avail[lane] ? queue[lane][0][31:0] : 32'hdead_0000 + 32'(lane);
      lane_rd_mark[lane] = lane_avail[lane] ? queue[lane][0][32] : 1'b1;
    end
  end

  always @(posedge clk) begin
    // issue register holds what was read on the edge before
    if (srst_n) begin
      if (issue_valid !== expect_valid || (expect_valid && (issue_antenna !== expect_antenna || issue_data !== expect_data
                                                             || issue_mark !== expect_mark))) begin
        errors++;
        $display("%t issue %b %0d %h mark %b, expected %b %0d %h mark %b", $time, issue_valid, issue_antenna, issue_data,
                 issue_mark, expect_valid, expect_antenna, expect_data, expect_mark);
      end
    end
    expect_valid = 1'b0;
    if ($countones(lane_rd_en) > 1 || (lane_rd_en & ~lane_avail) != 0) begin
      errors++;
      $display("%t bad read enables %b with lanes %b", $time, lane_rd_en, lane_avail);
    end
    if (srst_n && lane_avail != 0 && lane_rd_en == 0) begin
      idle_with_work++;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_rd_en[lane] && lane_avail[lane]) begin
        expect_valid = 1'b1;
        expect_antenna = 2'(lane);
        expect_data = queue[lane][0][31:0];
        expect_mark = queue[lane][0][32];
        popped[lane] = 1'b1;
        served[lane]++;
        for (int other = 0; other < 4; other++) begin
          if (other != lane && lane_avail[other]) begin
            waited[other]++;
            if (waited[other] > 3) begin
              errors++;
              $display("%t lane %0d passed over %0d times", $time, other, waited[other]);
            end
          end
        end
        waited[lane] = 0;
      end
    end
  end

  // reads and arrivals change the lanes after the edge, away from the
  // edge at which the scheduler samples them
  always @(negedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (popped[lane]) begin
        void'(queue[lane].pop_front());
        popped[lane] = 1'b0;
      end
      if (rate[lane] != 0 && $urandom_range(1, 100) <= rate[lane] && queue[lane].size() < 8) begin
        queue[lane].push_back({$urandom_range(7) == 0, 8'(lane), 24'(pushed[lane])});
        pushed[lane]++;
      end
    end
  end

  task automatic phase(string name, int r0, int r1, int r2, int r3, int cycles);
    int start_count [4];
    rate[0] = r0;
    rate[1] = r1;
    rate[2] = r2;
    rate[3] = r3;
    for (int lane = 0; lane < 4; lane++) begin
      start_count[lane] = served[lane];
    end
    repeat (cycles) @(posedge clk);
    $display("%s: served %0d %0d %0d %0d", name, served[0] - start_count[0], served[1] - start_count[1], served[2] - start_count[2], served[3] - start_count[3]);
  endtask

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      rate[lane] = 0;
      pushed[lane] = 0;
      served[lane] = 0;
      waited[lane] = 0;
    end
    repeat (4) @(posedge clk);
    srst_n = 1'b1;

    // all four lanes saturated: strict rotation, a quarter each
    phase("saturated", 100, 100, 100, 100, 2000);
    // nominal rates, one lane stopped, a late lane, jittered arrivals
    phase("nominal", 22, 22, 22, 22, 2000);
    phase("lane 2 stopped", 22, 22, 0, 22, 2000);
    phase("lane 0 late", 0, 40, 40, 40, 1000);
    phase("lane 0 joins", 100, 40, 40, 40, 1000);
    phase("single lane", 0, 0, 0, 100, 500);
    phase("mixed", 90, 5, 60, 30, 3000);
    phase("drain", 0, 0, 0, 0, 2000);

    for (int lane = 0; lane < 4; lane++) begin
      if (queue[lane].size() != 0) begin
        errors++;
        $display("lane %0d still holds %0d samples", lane, queue[lane].size());
      end
      if (served[lane] != pushed[lane]) begin
        errors++;
        $display("lane %0d served %0d of %0d", lane, served[lane], pushed[lane]);
      end
    end
    if (idle_with_work != 0) begin
      errors++;
      $display("%0d cycles without a read while a lane had a sample", idle_with_work);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("scheduler bench: %0d errors", errors);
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
