module two_port_bench
  import observe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  traffic_t    traffic,
  input  logic        bist_select,
  input  logic [63:0] seed,
  output int          errors,
  output int          test_checks,
  output int          read_checks
);

  logic        ren = 1'b0;
  logic [9:0]  raddr = '0;
  logic [31:0] rdata;
  logic        wen = 1'b0;
  logic [9:0]  waddr = '0;
  logic [31:0] wdata = '0;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [9:0]  bist_addr = '0;
  logic        bist_data = 1'b0;
  logic        bist_compare = 1'b0;
  logic        bist_expect = 1'b0;
  logic        bist_clear = 1'b0;
  logic        bist_fail;

  sram_2p_1024x32 dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .ren          (ren),
    .raddr        (raddr),
    .rdata        (rdata),
    .wen          (wen),
    .waddr        (waddr),
    .wdata        (wdata),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  // stimulus
  logic [63:0] state = '0;
  logic [9:0]  window = '0;

  function automatic logic [63:0] draw();
    state = next_random(state);
    return state;
  endfunction

  // compaction model, by position: read address, write address, write data, ungated enables, BIST enables, address
  // and data, tie nets
  function automatic logic [31:0] observed_model();
    logic [63:0] word;
    word = '0;
    for (int i = 0; i < 10; i++) begin
      word = word ^ at(i, 32, raddr[i]);
      word = word ^ at(10 + i, 32, waddr[i]);
      word = word ^ at(58 + i, 32, bist_addr[i]);
    end
    for (int i = 0; i < 32; i++) begin
      word = word ^ at(20 + i, 32, wdata[i]);
    end
    word = word ^ at(52, 32, ren);
    word = word ^ at(53, 32, wen);
    word = word ^ at(54, 32, bist_en);
    word = word ^ at(55, 32, bist_men);
    word = word ^ at(56, 32, bist_wen);
    word = word ^ at(57, 32, bist_ren);
    word = word ^ at(68, 32, bist_data);
    word = word ^ at(69, 32, 1'b1);
    word = word ^ at(70, 32, 1'b0);
    return word[31:0];
  endfunction

  // memory and output register model; a word is checked only once it has been written
  logic [31:0] memory [1024];
  logic        known [1024];
  logic [31:0] dout_model = '0;
  logic        dout_known = 1'b0;
  logic        read_last_model = 1'b0;
  logic [31:0] rdata_model = '0;
  logic        rdata_known = 1'b0;
  bit          test_loaded = 1'b0;
  bit          read_loaded = 1'b0;

  initial begin
    errors = 0;
    test_checks = 0;
    read_checks = 0;
    for (int i = 0; i < 1024; i++) begin
      memory[i] = '0;
      known[i] = 1'b0;
    end
  end

  always @(posedge clk) begin
    logic       bist_en_pin;
    logic       read;
    logic       write;
    logic [9:0] read_address;
    logic [9:0] write_address;
    logic [31:0] data;

    test_loaded = test_mode;
    read_loaded = !test_mode && read_last_model;
    if (test_mode) begin
      rdata_model = observed_model();
      rdata_known = 1'b1;
    end else if (read_last_model) begin
      rdata_model = dout_model;
      rdata_known = dout_known;
    end
    read_last_model = !test_mode && (ren || (bist_men && bist_ren));

    // port A reads and port B writes
    bist_en_pin = bist_en && !test_mode;
    if (bist_en_pin) begin
      read = bist_men && bist_ren && !test_mode;
      write = bist_men && bist_wen && !test_mode;
      read_address = bist_addr;
      write_address = bist_addr;
      data = {32{bist_data}};
    end else begin
      read = ren && !test_mode;
      write = wen && !test_mode;
      read_address = raddr;
      write_address = waddr;
      data = wdata;
    end
    if (read) begin
      dout_model = memory[read_address];
      dout_known = known[read_address];
    end
    if (write) begin
      memory[write_address] = data;
      known[write_address] = 1'b1;
    end
  end

  always @(negedge clk) begin
    logic [63:0] choice;

    // check what the last edge loaded
    if (rdata_known && (rdata !== rdata_model)) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR: two-port wrapper at %0.1f ns: rdata %h, expected %h (%s)", $realtime, rdata, rdata_model,
                 test_loaded ? "test mode" : "read");
      end
    end
    if (test_loaded) begin
      test_checks++;
    end else if (read_loaded && rdata_known) begin
      read_checks++;
    end

    // next inputs; the ports never meet on one address, whose read is undefined
    if (state == '0) begin
      state = seed;
      window = draw() & 10'h3f0;
    end
    choice = draw();
    wdata = draw();
    raddr = window | 10'(choice[3:0]);
    waddr = window | 10'(choice[7:4]);
    if (waddr == raddr) begin
      waddr = waddr ^ 10'd1;
    end
    bist_addr = window | 10'(choice[17:14]);
    bist_data = choice[8];
    bist_compare = 1'b0;
    bist_expect = 1'b0;
    bist_clear = 1'b0;
    ren = 1'b0;
    wen = 1'b0;
    bist_en = 1'b0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    case (traffic)
      IDLE: begin
        bist_en = bist_select;
      end
      // the enables that bist_en leaves unselected still move, since they load rdata
      FUNCTION: begin
        ren = choice[10:9] != 2'd0;
        wen = choice[12:11] == 2'd1;
        {bist_men, bist_wen, bist_ren} = choice[58:56];
      end
      BIST: begin
        bist_en = 1'b1;
        bist_men = choice[11:9] != 3'd0;
        bist_wen = choice[13:12] == 2'd1;
        bist_ren = choice[13:12] >= 2'd2;
        {ren, wen} = choice[57:56];
      end
      TEST: begin
        raddr = choice[25:16];
        waddr = choice[35:26];
        bist_addr = choice[45:36];
        {ren, wen, bist_en, bist_men, bist_wen, bist_ren, bist_compare, bist_expect, bist_clear} = choice[54:46];
      end
      default: begin
      end
    endcase
  end

endmodule
