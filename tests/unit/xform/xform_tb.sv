module xform_tb;

  localparam logic [2:0] FWD_FIRST = 3'd0;
  localparam logic [2:0] FWD_MIDDLE = 3'd1;
  localparam logic [2:0] FWD_LAST = 3'd2;
  localparam logic [2:0] INV_FIRST = 3'd3;
  localparam logic [2:0] INV_MIDDLE = 3'd4;
  localparam logic [2:0] INV_LAST = 3'd5;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        rst_n;
  logic        flush;
  logic        pass_start;
  logic [2:0]  pass_kind;
  logic [3:0]  pass_index;
  logic [10:0] doppler;
  logic        pass_done;
  logic        cap_read_request;
  logic [9:0]  cap_read_address;
  logic        cap_read_taken;
  logic [31:0] cap_rdata;
  logic [9:0]  tw_index;
  logic        tw_inverse;
  logic [31:0] twiddle;
  logic        bank0_ren;
  logic [9:0]  bank0_raddr;
  logic        bank0_wen;
  logic [9:0]  bank0_waddr;
  logic [31:0] bank0_wdata;
  logic [31:0] bank0_rdata;
  logic        bank1_ren;
  logic [9:0]  bank1_raddr;
  logic        bank1_wen;
  logic [9:0]  bank1_waddr;
  logic [31:0] bank1_wdata;
  logic [31:0] bank1_rdata;
  logic        spec_men;
  logic        spec_wen;
  logic        spec_ren;
  logic [9:0]  spec_addr;
  logic [63:0] spec_wdata;
  logic [63:0] spec_rdata;
  logic        rep_ren;
  logic [9:0]  rep_addr;
  logic [63:0] rep_rdata;
  logic        out_valid;
  logic [9:0]  out_index;
  logic [31:0] out_low;
  logic [31:0] out_high;
  logic [5:0]  out_exponent;

  xform_path u_path (
    .clk              (clk),
    .rst_n            (rst_n),
    .flush            (flush),
    .pass_start       (pass_start),
    .pass_kind        (pass_kind),
    .pass_index       (pass_index),
    .doppler          (doppler),
    .pass_done        (pass_done),
    .cap_read_request (cap_read_request),
    .cap_read_address (cap_read_address),
    .cap_read_taken   (cap_read_taken),
    .cap_rdata        (cap_rdata),
    .tw_index         (tw_index),
    .tw_inverse       (tw_inverse),
    .twiddle          (twiddle),
    .bank0_ren        (bank0_ren),
    .bank0_raddr      (bank0_raddr),
    .bank0_wen        (bank0_wen),
    .bank0_waddr      (bank0_waddr),
    .bank0_wdata      (bank0_wdata),
    .bank0_rdata      (bank0_rdata),
    .bank1_ren        (bank1_ren),
    .bank1_raddr      (bank1_raddr),
    .bank1_wen        (bank1_wen),
    .bank1_waddr      (bank1_waddr),
    .bank1_wdata      (bank1_wdata),
    .bank1_rdata      (bank1_rdata),
    .spec_men         (spec_men),
    .spec_wen         (spec_wen),
    .spec_ren         (spec_ren),
    .spec_addr        (spec_addr),
    .spec_wdata       (spec_wdata),
    .spec_rdata       (spec_rdata),
    .rep_ren          (rep_ren),
    .rep_addr         (rep_addr),
    .rep_rdata        (rep_rdata),
    .out_valid        (out_valid),
    .out_index        (out_index),
    .out_low          (out_low),
    .out_high         (out_high),
    .out_exponent     (out_exponent)
  );

  twiddle_rom u_twiddle (
    .clk     (clk),
    .index   (tw_index),
    .inverse (tw_inverse),
    .twiddle (twiddle)
  );

  // memory models with the wrappers' timing: the macro samples at the end of the
  // read cycle and the wrapper register shows the word two cycles after the read
  logic [31:0] bank0_memory [1024];
  logic [31:0] bank1_memory [1024];
  logic [63:0] spectrum_memory [1024];
  logic [31:0] capture_memory [1024];
  logic [63:0] replica_memory [1024];

  logic [31:0] bank0_out;
  logic [31:0] bank1_out;
  logic        bank0_read_last;
  logic        bank1_read_last;

  always @(posedge clk) begin
    if (bank0_ren) begin
      bank0_out <= bank0_memory[bank0_raddr];
    end
    if (bank1_ren) begin
      bank1_out <= bank1_memory[bank1_raddr];
    end
    if (bank0_wen) begin
      bank0_memory[bank0_waddr] <= bank0_wdata;
    end
    if (bank1_wen) begin
      bank1_memory[bank1_waddr] <= bank1_wdata;
    end
    bank0_read_last <= bank0_ren;
    bank1_read_last <= bank1_ren;
    if (bank0_read_last) begin
      bank0_rdata <= bank0_out;
    end
    if (bank1_read_last) begin
      bank1_rdata <= bank1_out;
    end
  end

  logic [63:0] spectrum_out;
  logic        spectrum_read_last;

  always @(posedge clk) begin
    if (spec_men && spec_ren) begin
      spectrum_out <= spectrum_memory[spec_addr];
    end
    if (spec_men && spec_wen) begin
      spectrum_memory[spec_addr] <= spec_wdata;
    end
    spectrum_read_last <= spec_men && spec_ren;
    if (spectrum_read_last) begin
      spec_rdata <= spectrum_out;
    end
  end

  // capture: a write takes the port now and then, the read address is registered when taken
  int          bubble_percent;
  logic        capture_write;
  logic        capture_ram_read;
  logic [9:0]  capture_ram_address;
  logic [31:0] capture_out;
  logic        capture_read_last;

  assign cap_read_taken = cap_read_request && !capture_write;

  always @(posedge clk) begin
    capture_write <= ($urandom_range(99) < bubble_percent);
    capture_ram_read <= cap_read_taken;
    capture_ram_address <= cap_read_address;
    if (capture_ram_read) begin
      capture_out <= capture_memory[capture_ram_address];
    end
    capture_read_last <= capture_ram_read;
    if (capture_read_last) begin
      cap_rdata <= capture_out;
    end
  end

  // replica: one register stage in front of the macro
  logic        replica_read;
  logic [9:0]  replica_address;
  logic [63:0] replica_out;
  logic        replica_read_last;

  always @(posedge clk) begin
    replica_read <= rep_ren;
    replica_address <= rep_addr;
    if (replica_read) begin
      replica_out <= replica_memory[replica_address];
    end
    replica_read_last <= replica_read;
    if (replica_read_last) begin
      rep_rdata <= replica_out;
    end
  end

  // expected data
  string       case_directory;
  logic [31:0] capture_image [1024];
  logic [63:0] replica_image [1024];
  logic [63:0] spectrum_image [1024];
  logic [31:0] forward_banks [20480];
  logic [31:0] inverse_banks [20480];
  logic [63:0] inverse_out [1024];
  logic [31:0] settings [16];

  int passed;
  int failed;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL at %0t: %s", $time, message);
      end
    end
  endtask

  // cycle monitor
  int        cycle;
  int        bubbles;
  int        taken_count;
  int        expected_index;
  int        expected_exponent;
  bit        stream_checked;
  bit        out_valid_last;
  bit [15:0] read_history;
  bit        replica_read_last_cycle;
  bit        read_event;
  bit        write_event;

  assign read_event = bank0_ren || (spec_men && spec_ren) || capture_ram_read;
  assign write_event = bank0_wen || (spec_men && spec_wen) || out_valid;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n && !flush) begin
      check(write_event == read_history[8], $sformatf("write %0b nine cycles after read %0b", write_event, read_history[8]));
      check(bank0_ren == bank1_ren && bank0_wen == bank1_wen, "banks enabled together");
      if (spec_men && spec_ren) begin
        check(replica_read_last_cycle, "replica read one cycle before the spectrum read");
      end
      if (cap_read_request && !cap_read_taken) begin
        bubbles = bubbles + 1;
      end
      if (cap_read_taken) begin
        check(cap_read_address == taken_count[9:0], $sformatf("capture word %0d read in order", cap_read_address));
        taken_count = taken_count + 1;
      end
      check(!(out_valid && out_valid_last), "out_valid at most every second cycle");
      if (out_valid && stream_checked) begin
        check(out_index == expected_index[9:0], $sformatf("out_index %0d, expected %0d", out_index, expected_index));
        check({out_high, out_low} == inverse_out[out_index], $sformatf("output %0d: %h, expected %h", out_index, {out_high, out_low}, inverse_out[out_index]));
        check(out_exponent == expected_exponent[5:0], $sformatf("out_exponent %0d, expected %0d", out_exponent, expected_exponent));
        expected_index = expected_index + 1;
      end
    end
    read_history = {read_history[14:0], read_event};
    replica_read_last_cycle = rep_ren;
    out_valid_last = out_valid;
  end

  // sequencer
  int start_cycle;

  task automatic run_pass(input logic [2:0] kind, input int index, input int bin_doppler, input int expected_cycles, input bit checked);
    int gap;
    gap = $urandom_range(2);
    repeat (gap) @(negedge clk);
    bubbles = 0;
    taken_count = 0;
    pass_start = 1'b1;
    pass_kind = kind;
    pass_index = 4'(index);
    doppler = 11'(bin_doppler);
    start_cycle = cycle;
    @(negedge clk);
    pass_start = 1'b0;
    pass_kind = 3'(gap);
    pass_index = 4'(gap);
    while (!pass_done) begin
      @(negedge clk);
      if (cycle - start_cycle > 3000) begin
        check(0, "pass never done");
        return;
      end
    end
    if (checked) begin
      check(cycle - start_cycle == expected_cycles + bubbles, $sformatf("pass kind %0d index %0d took %0d cycles with %0d bubbles", kind, index, cycle - start_cycle, bubbles));
    end
    @(negedge clk);
  endtask

  task automatic compare_banks(ref logic [31:0] image [20480], input int pass_number, input string name);
    int mismatches;
    mismatches = 0;
    for (int word = 0; word < 1024; word++) begin
      if (bank0_memory[word] !== image[(2 * pass_number) * 1024 + word]) begin
        mismatches++;
      end
      if (bank1_memory[word] !== image[(2 * pass_number + 1) * 1024 + word]) begin
        mismatches++;
      end
    end
    check(mismatches == 0, $sformatf("%s pass %0d: %0d bank words differ", name, pass_number + 1, mismatches));
  endtask

  task automatic run_forward(input int stop_pass);
    for (int s = 1; s <= 11; s++) begin
      logic [2:0] kind;
      kind = (s == 1) ? FWD_FIRST : (s == 11) ? FWD_LAST : FWD_MIDDLE;
      if (s == stop_pass) begin
        interrupt(kind, s, 0);
        return;
      end
      run_pass(kind, s, 0, 1033, 1'b1);
      if (s < 11) begin
        compare_banks(forward_banks, s - 1, "forward");
      end
    end
    begin
      int mismatches;
      mismatches = 0;
      for (int word = 0; word < 1024; word++) begin
        if (spectrum_memory[word] !== spectrum_image[word]) begin
          mismatches++;
        end
      end
      check(mismatches == 0, $sformatf("spectrum: %0d words differ", mismatches));
    end
  endtask

  task automatic run_inverse(input int bin_number, input int stop_pass);
    int bin_doppler;
    $readmemh($sformatf("%s/inverse%0d_banks.hex", case_directory, bin_number), inverse_banks);
    $readmemh($sformatf("%s/inverse%0d_out.hex", case_directory, bin_number), inverse_out);
    bin_doppler = int'(settings[3 + 2 * bin_number]);
    expected_exponent = int'(settings[4 + 2 * bin_number]);
    expected_index = 0;
    stream_checked = 1'b1;
    for (int s = 1; s <= 11; s++) begin
      logic [2:0] kind;
      kind = (s == 1) ? INV_FIRST : (s == 11) ? INV_LAST : INV_MIDDLE;
      if (s == stop_pass) begin
        stream_checked = 1'b0;
        interrupt(kind, s, bin_doppler);
        return;
      end
      run_pass(kind, s, bin_doppler, (s == 1 || s == 11) ? 2057 : 1033, 1'b1);
      if (s < 11) begin
        compare_banks(inverse_banks, s - 1, $sformatf("inverse bin %0d", bin_number));
      end
    end
    check(expected_index == 1024, $sformatf("bin %0d: %0d outputs", bin_number, expected_index));
    stream_checked = 1'b0;
  endtask

  // flush in mid-pass, then nothing may move
  task automatic interrupt(input logic [2:0] kind, input int index, input int bin_doppler);
    int quiet;
    pass_start = 1'b1;
    pass_kind = kind;
    pass_index = 4'(index);
    doppler = 11'(bin_doppler);
    @(negedge clk);
    pass_start = 1'b0;
    repeat ($urandom_range(900, 20)) @(negedge clk);
    flush = 1'b1;
    repeat (16) @(negedge clk);
    flush = 1'b0;
    quiet = 0;
    repeat (40) begin
      if (bank0_ren || bank1_ren || bank0_wen || bank1_wen || spec_men || rep_ren || out_valid || pass_done || cap_read_request) begin
        quiet++;
      end
      @(negedge clk);
    end
    check(quiet == 0, $sformatf("%0d active cycles after a flush in pass kind %0d", quiet, kind));
  endtask

  task automatic run_case(input int forward_stop, input int inverse_stop);
    if (settings[0] == 0) begin
      run_forward(forward_stop);
      if (forward_stop <= 11) begin
        return;
      end
    end
    for (int bin_number = 0; bin_number < int'(settings[1]); bin_number++) begin
      run_inverse(bin_number, (bin_number == int'(settings[1]) - 1) ? inverse_stop : 12);
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_directory)) begin
      case_directory = "cases/random";
    end
    if (!$value$plusargs("bubbles=%d", bubble_percent)) begin
      bubble_percent = 5;
    end
    $readmemh({case_directory, "/capture.hex"}, capture_image);
    $readmemh({case_directory, "/replica.hex"}, replica_image);
    $readmemh({case_directory, "/spectrum.hex"}, spectrum_image);
    $readmemh({case_directory, "/forward_banks.hex"}, forward_banks);
    $readmemh({case_directory, "/settings.hex"}, settings);
    for (int word = 0; word < 1024; word++) begin
      capture_memory[word] = capture_image[word];
      replica_memory[word] = replica_image[word];
      spectrum_memory[word] = (settings[0] != 0) ? spectrum_image[word] : 64'd0;
    end
    passed = 0;
    failed = 0;
    cycle = 0;
    stream_checked = 1'b0;
    read_history = '0;
    rst_n = 1'b0;
    flush = 1'b0;
    pass_start = 1'b0;
    pass_kind = '0;
    pass_index = '0;
    doppler = '0;
    repeat (3) @(negedge clk);
    check(!$isunknown({pass_done, cap_read_request, bank0_ren, bank1_ren, bank0_wen, bank1_wen, spec_men, rep_ren, out_valid}), "control outputs known in reset");
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    check(!$isunknown({pass_done, cap_read_request, bank0_ren, bank1_ren, bank0_wen, bank1_wen, spec_men, rep_ren, out_valid, tw_inverse}), "control outputs known after reset");

    // whole search block, then a flush in the forward transform and another in the
    // last inverse pass, each followed by a full repeat
    run_case(12, 12);
    run_case(5, 12);
    run_case(12, 12);
    if (settings[0] == 0) begin
      run_case(12, 1);
      run_case(12, 12);
    end
    run_case(12, 11);
    run_case(12, 12);

    $display("%s: %0d passed, %0d failed", case_directory, passed, failed);
    if (failed != 0) begin
      $fatal(1, "unit test failed");
    end
    $finish;
  end

endmodule
