module single_port_bench
  import observe_pkg::*;
#(
  parameter int WIDTH = 32
) (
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

  localparam logic [63:0] USED = (WIDTH == 64) ? '1 : 64'hffff_ffff;

  logic             men = 1'b0;
  logic             wen = 1'b0;
  logic             ren = 1'b0;
  logic [9:0]       addr = '0;
  logic [WIDTH-1:0] wdata = '0;
  logic [WIDTH-1:0] wmask = '0;
  logic [WIDTH-1:0] rdata;
  logic             bist_en = 1'b0;
  logic             bist_men = 1'b0;
  logic             bist_wen = 1'b0;
  logic             bist_ren = 1'b0;
  logic [9:0]       bist_addr = '0;
  logic             bist_data = 1'b0;
  logic             bist_compare = 1'b0;
  logic             bist_expect = 1'b0;
  logic             bist_clear = 1'b0;
  logic             bist_fail;

  if (WIDTH == 32) begin : g_narrow
    sram_1p_1024x32 dut (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .men          (men),
      .wen          (wen),
      .ren          (ren),
      .addr         (addr),
      .wdata        (wdata),
      .wmask        (wmask),
      .rdata        (rdata),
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
  end else begin : g_wide
    sram_1p_1024x64 dut (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .men          (men),
      .wen          (wen),
      .ren          (ren),
      .addr         (addr),
      .wdata        (wdata),
      .wmask        (wmask),
      .rdata        (rdata),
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
  end

  // stimulus
  logic [63:0] state = '0;
  logic [9:0]  window = '0;

  function automatic logic [63:0] draw();
    state = next_random(state);
    return state;
  endfunction

  // compaction model, by position: write data, mask, address, ungated enables, BIST enables, address and data, tie net
  function automatic logic [63:0] observed_model();
    logic [63:0] word;
    int base;
    word = '0;
    base = 2 * WIDTH;
    for (int i = 0; i < WIDTH; i++) begin
      word = word ^ at(i, WIDTH, wdata[i]);
      word = word ^ at(WIDTH + i, WIDTH, wmask[i]);
    end
    for (int i = 0; i < 10; i++) begin
      word = word ^ at(base + i, WIDTH, addr[i]);
      word = word ^ at(base + 17 + i, WIDTH, bist_addr[i]);
    end
    word = word ^ at(base + 10, WIDTH, men);
    word = word ^ at(base + 11, WIDTH, wen);
    word = word ^ at(base + 12, WIDTH, ren);
    word = word ^ at(base + 13, WIDTH, bist_en);
    word = word ^ at(base + 14, WIDTH, bist_men);
    word = word ^ at(base + 15, WIDTH, bist_wen);
    word = word ^ at(base + 16, WIDTH, bist_ren);
    word = word ^ at(base + 27, WIDTH, bist_data);
    word = word ^ at(base + 28, WIDTH, 1'b1);
    return word;
  endfunction

  // memory and output register model; a bit is checked only once it has been written
  logic [63:0] memory [1024];
  logic [63:0] known [1024];
  logic [63:0] dout_model = '0;
  logic [63:0] dout_known = '0;
  logic        read_last_model = 1'b0;
  logic [63:0] rdata_model = '0;
  logic [63:0] rdata_known = '0;
  bit          test_loaded = 1'b0;
  bit          read_loaded = 1'b0;

  initial begin
    errors = 0;
    test_checks = 0;
    read_checks = 0;
    for (int i = 0; i < 1024; i++) begin
      memory[i] = '0;
      known[i] = '0;
    end
  end

  always @(posedge clk) begin
    logic        bist_en_pin;
    logic        access;
    logic        write;
    logic        read;
    logic [9:0]  address;
    logic [63:0] data;
    logic [63:0] mask;

    test_loaded = test_mode;
    read_loaded = !test_mode && read_last_model;
    if (test_mode) begin
      rdata_model = observed_model();
      rdata_known = USED;
    end else if (read_last_model) begin
      rdata_model = dout_model;
      rdata_known = dout_known;
    end
    read_last_model = !test_mode && ((men && ren) || (bist_men && bist_ren));

    bist_en_pin = bist_en && !test_mode;
    if (bist_en_pin) begin
      access = bist_men && !test_mode;
      write = bist_wen;
      read = bist_ren;
      address = bist_addr;
      data = {64{bist_data}};
      mask = '1;
    end else begin
      access = men && !test_mode;
      write = wen;
      read = ren;
      address = addr;
      data = 64'(wdata);
      mask = 64'(wmask);
    end
    if (access && write) begin
      memory[address] = (memory[address] & ~mask) | (data & mask);
      known[address] = known[address] | (mask & USED);
    end else if (access && read) begin
      dout_model = memory[address];
      dout_known = known[address];
    end
  end

  always @(negedge clk) begin
    logic [63:0] difference;
    logic [63:0] choice;

    // check what the last edge loaded
    difference = (64'(rdata) ^ rdata_model) & rdata_known;
    if (difference !== '0) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR: %0d-bit wrapper at %0.1f ns: rdata %h, expected %h (checked bits %h, %s)", WIDTH, $realtime,
                 rdata, rdata_model[WIDTH-1:0], rdata_known[WIDTH-1:0], test_loaded ? "test mode" : "read");
      end
    end
    if (test_loaded) begin
      test_checks++;
    end else if (read_loaded && (rdata_known != '0)) begin
      read_checks++;
    end

    // next inputs
    if (state == '0) begin
      state = seed;
      window = draw() & 10'h3f0;
    end
    choice = draw();
    wdata = WIDTH'(draw());
    wmask = WIDTH'(draw());
    addr = window | 10'(choice[3:0]);
    bist_addr = window | 10'(choice[7:4]);
    bist_data = choice[8];
    bist_compare = 1'b0;
    bist_expect = 1'b0;
    bist_clear = 1'b0;
    men = 1'b0;
    wen = 1'b0;
    ren = 1'b0;
    bist_en = 1'b0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    case (traffic)
      IDLE: begin
        bist_en = bist_select;
      end
      // a write, a read or neither, sometimes with the macro disabled; the enables that bist_en leaves unselected
      // still move, since they load rdata
      FUNCTION: begin
        men = choice[11:9] != 3'd0;
        wen = choice[13:12] == 2'd1;
        ren = choice[13:12] >= 2'd2;
        {bist_men, bist_wen, bist_ren} = choice[50:48];
      end
      BIST: begin
        bist_en = 1'b1;
        bist_men = choice[11:9] != 3'd0;
        bist_wen = choice[13:12] == 2'd1;
        bist_ren = choice[13:12] >= 2'd2;
        {men, wen, ren} = choice[50:48];
      end
      TEST: begin
        addr = choice[25:16];
        bist_addr = choice[35:26];
        {men, wen, ren, bist_en, bist_men, bist_wen, bist_ren} = choice[42:36];
        {bist_compare, bist_expect, bist_clear} = choice[45:43];
      end
      default: begin
      end
    endcase
  end

endmodule
