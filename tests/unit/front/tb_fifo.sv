`timescale 1ps / 1ps

module tb_fifo;

  int write_half;
  int read_half;
  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic rst_n = 1'b0;
  logic read_run = 1'b1;

  initial begin
    forever #(write_half) wr_clk = ~wr_clk;
  end

  initial begin
    forever begin
      #(read_half);
      if (read_run | rd_clk) begin
        rd_clk = ~rd_clk;
      end
    end
  end

  logic wr_rst_n;
  logic rd_rst_n;

  reset_sync u_rst_write (
    .clk       (wr_clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst_out_n (wr_rst_n)
  );

  reset_sync u_rst_read (
    .clk       (rd_clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst_out_n (rd_rst_n)
  );

  logic        wr_valid = 1'b0;
  logic [32:0] wr_data = '0;
  logic        wr_soft_reset;
  logic        rd_valid;
  logic [32:0] rd_data;
  logic        rd_pop;
  logic        rd_overflow;
  logic        fe_reset_request = 1'b0;
  logic        fe_reset_active;

  cdc_fifo u_fifo (
    .wr_clk           (wr_clk),
    .wr_rst_n         (wr_rst_n),
    .wr_valid         (wr_valid),
    .wr_data          (wr_data),
    .wr_soft_reset    (wr_soft_reset),
    .rd_clk           (rd_clk),
    .rd_rst_n         (rd_rst_n),
    .scan_en          (1'b0),
    .rd_valid         (rd_valid),
    .rd_data          (rd_data),
    .rd_pop           (rd_pop),
    .rd_overflow      (rd_overflow),
    .fe_reset_request (fe_reset_request),
    .fe_reset_active  (fe_reset_active)
  );

  // writer: a counting sequence, one word every few cycles
  int write_gap;
  int gap_count = 0;
  int written = 0;
  int first_after_reset = -1;
  logic soft_reset_last = 1'b0;
  logic free_writer = 1'b1;
  int write_budget = 0;

  always @(posedge wr_clk) begin
    soft_reset_last <= wr_soft_reset;
    if (wr_valid & wr_rst_n & ~wr_soft_reset) begin
      written++;
    end
    if (soft_reset_last & ~wr_soft_reset) begin
      first_after_reset = int'(wr_data[31:0]) + (wr_valid ? 0 : 1);
    end
    if (!free_writer) begin
      wr_valid <= write_budget > 0;
      if (write_budget > 0) begin
        wr_data <= wr_data + 33'd1;
        write_budget--;
      end
    end else if (gap_count == 0) begin
      wr_valid <= 1'b1;
      wr_data <= wr_data + 33'd1;
      gap_count = write_gap;
    end else begin
      wr_valid <= 1'b0;
      gap_count--;
    end
  end

  // drops seen on the sample side, each waiting for a report that follows it
  int drops = 0;
  longint unreported[$];

  always @(posedge wr_clk) begin
    if (wr_valid & u_fifo.full & ~wr_soft_reset) begin
      drops++;
      unreported.push_back($time);
    end
  end

  // reader: pops at random, with long stalls
  int stall = 0;
  int read_count = 0;
  int last_word = 0;
  int lost = 0;
  int overflows = 0;
  int errors = 0;
  int active_max = 0;
  int active_cycles = 0;
  logic reset_seen = 1'b0;
  logic started = 1'b0;

  logic pop_enable = 1'b0;
  logic stalls_on = 1'b1;
  logic check_latency = 1'b0;

  assign rd_pop = rd_valid & (stall == 0) & pop_enable;

  always @(negedge rd_clk) begin
    pop_enable <= $urandom % 2 == 0;
  end

  always @(posedge rd_clk) begin
    if (stall != 0) begin
      stall--;
    end else if (stalls_on && $urandom % 4000 == 0) begin
      stall = 200 + $urandom % 600;
    end
    // a report covers the drops at least three read cycles older than it
    if (rd_overflow) begin
      overflows++;
      if (overflows > drops) begin
        $display("ERROR: report %0d with only %0d drops", overflows, drops);
        errors++;
      end
      while (unreported.size() != 0 && unreported[0] < $time - 6 * read_half) begin
        void'(unreported.pop_front());
      end
    end
    if (check_latency && unreported.size() != 0 && $time - unreported[0] > 40 * write_half) begin
      $display("ERROR: drop at %0t not reported within 20 sample cycles", unreported[0]);
      errors++;
      void'(unreported.pop_front());
    end
    if (fe_reset_active) begin
      active_cycles++;
      if (active_cycles > active_max) begin
        active_max = active_cycles;
      end
      if (rd_valid) begin
        $display("ERROR: word offered during the front-end reset");
        errors++;
      end
      reset_seen <= 1'b1;
    end else begin
      active_cycles = 0;
    end
    if (rd_pop) begin
      read_count++;
      if (reset_seen) begin
        if (int'(rd_data[31:0]) != first_after_reset) begin
          $display("ERROR: first word after reset %0d, expected %0d", rd_data[31:0], first_after_reset);
          errors++;
        end
        reset_seen <= 1'b0;
      end else if (!started) begin
        started <= 1'b1;
      end else if (int'(rd_data[31:0]) <= last_word) begin
        $display("ERROR: word %0d after %0d", rd_data[31:0], last_word);
        errors++;
      end else begin
        lost += int'(rd_data[31:0]) - last_word - 1;
      end
      last_word = int'(rd_data[31:0]);
    end
  end

  int seed;
  int resets;
  int overflow_before;
  int drops_before;
  int lost_before;
  int burst_reports;
  int single_reports;
  int double_reports;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    write_half = 24437 + $urandom % 5000;
    read_half = 4888 + $urandom % 2000;
    write_gap = $urandom % 12;
    #(100_000 + $urandom % 50_000);
    rst_n = 1'b1;
    // stalls that overflow the FIFO
    check_latency = 1'b1;
    repeat (200_000) @(posedge rd_clk);
    stalls_on = 1'b0;
    repeat (1000) @(posedge rd_clk);
    check_latency = 1'b0;
    if (lost != drops) begin
      $display("ERROR: %0d words lost, %0d drops at the write side", lost, drops);
      errors++;
    end
    if (drops != 0 && overflows == 0) begin
      $display("ERROR: %0d drops and no report", drops);
      errors++;
    end
    if (unreported.size() != 0) begin
      $display("ERROR: %0d drops without a later report", unreported.size());
      errors++;
    end
    $display("stalls: %0d drops, %0d reports", drops, overflows);

    // bursts of 0 to 16 drops while the read clock is stopped, the second round
    // with a front-end reset as soon as the read clock runs again
    free_writer = 1'b0;
    single_reports = 0;
    double_reports = 0;
    for (int round = 0; round < 2; round++) begin
      for (int burst = 0; burst <= 16; burst++) begin
        repeat (30) @(posedge wr_clk);
        @(negedge rd_clk);
        read_run = 1'b0;
        drops_before = drops;
        overflow_before = overflows;
        lost_before = lost;
        repeat (3) @(posedge wr_clk);
        @(negedge wr_clk);
        write_budget = 8 + burst;
        wait (write_budget == 0);
        repeat (4) @(posedge wr_clk);
        if (drops - drops_before != burst) begin
          $display("ERROR: burst of %0d gave %0d drops", burst, drops - drops_before);
          errors++;
        end
        #($urandom % 20_000);
        read_run = 1'b1;
        if (round == 1) begin
          @(posedge rd_clk);
          fe_reset_request <= 1'b1;
          @(posedge rd_clk);
          fe_reset_request <= 1'b0;
        end
        repeat (40) @(posedge wr_clk);
        burst_reports = overflows - overflow_before;
        if (burst == 0 && burst_reports != 0) begin
          $display("ERROR: %0d reports without a drop (round %0d)", burst_reports, round);
          errors++;
        end
        if (burst != 0 && (burst_reports == 0 || burst_reports > burst)) begin
          $display("ERROR: burst of %0d drops gave %0d reports (round %0d)", burst, burst_reports, round);
          errors++;
        end
        if (unreported.size() != 0) begin
          $display("ERROR: burst of %0d left %0d drops without a later report (round %0d)", burst,
                   unreported.size(), round);
          errors++;
          unreported.delete();
        end
        single_reports += burst_reports == 1 ? 1 : 0;
        double_reports += burst_reports == 2 ? 1 : 0;

        // one more word shows the gap to the reader
        @(negedge wr_clk);
        write_budget = 1;
        repeat (30) @(posedge wr_clk);
        if (round == 0 && lost - lost_before != burst) begin
          $display("ERROR: burst of %0d lost %0d words", burst, lost - lost_before);
          errors++;
        end
      end
    end
    $display("bursts: %0d with one report, %0d with two", single_reports, double_reports);

    // drops while a report's acknowledge is still high at the sample side: the read clock stops in the
    // sample cycle in which the flag of one drop falls, so the acknowledge stays high while the writer
    // overflows the FIFO. The drop and the burst give two reports in all, the second once the read clock
    // runs again
    for (int round = 0; round < 3; round++) begin
      repeat (30) @(posedge wr_clk);
      @(negedge rd_clk);
      read_run = 1'b0;
      overflow_before = overflows;
      repeat (3) @(posedge wr_clk);
      @(negedge wr_clk);
      write_budget = 9;
      wait (write_budget == 0);
      repeat (4) @(posedge wr_clk);
      read_run = 1'b1;
      @(negedge u_fifo.overflow_flag);
      read_run = 1'b0;
      drops_before = drops;
      @(negedge wr_clk);
      write_budget = 12;
      wait (write_budget == 0);
      repeat (4) @(posedge wr_clk);
      if (drops == drops_before) begin
        $display("ERROR: no drop while the acknowledge was high (round %0d)", round);
        errors++;
      end
      #(round * 7_000);
      read_run = 1'b1;
      repeat (40) @(posedge wr_clk);
      burst_reports = overflows - overflow_before;
      if (burst_reports != 2) begin
        $display("ERROR: a drop and a burst during its acknowledge gave %0d reports, expected 2 (round %0d)",
                 burst_reports, round);
        errors++;
      end
      if (unreported.size() != 0) begin
        $display("ERROR: %0d drops during an acknowledge without a later report (round %0d)", unreported.size(),
                 round);
        errors++;
        unreported.delete();
      end
      @(negedge wr_clk);
      write_budget = 1;
      repeat (30) @(posedge wr_clk);
    end
    free_writer = 1'b1;

    // front-end resets at random points, some requested twice
    overflow_before = overflows;
    resets = 0;
    repeat (20) begin
      repeat (2000 + $urandom % 3000) @(posedge rd_clk);
      #($urandom % 10_000);
      @(posedge rd_clk);
      fe_reset_request <= 1'b1;
      @(posedge rd_clk);
      fe_reset_request <= 1'b0;
      if ($urandom % 3 == 0) begin
        repeat ($urandom % 40) @(posedge rd_clk);
        fe_reset_request <= 1'b1;
        @(posedge rd_clk);
        fe_reset_request <= 1'b0;
      end
      resets++;
    end
    repeat (3000) @(posedge rd_clk);
    if (overflows != overflow_before) begin
      $display("ERROR: overflow reported across front-end resets");
      errors++;
    end
    if (active_max > 8 * (2 * write_half / (2 * read_half)) + 24) begin
      $display("ERROR: front-end reset took %0d read cycles", active_max);
      errors++;
    end
    $display("written %0d, read %0d, lost %0d, overflows %0d, resets %0d, longest reset %0d cycles, gap %0d",
             written, read_count, lost, overflows, resets, active_max, write_gap);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
