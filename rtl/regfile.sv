module regfile #(
  parameter int DOPPLER_BINS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [6:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        search_start,
  output logic        search_stop,
  output logic [7:0]  search_blocks,
  output logic [3:0]  search_stride,
  output logic [3:0]  search_phase,
  output logic [10:0] doppler_base,
  output logic [10:0] doppler_step,
  output logic [5:0]  grid_scale,
  input  logic        busy,
  input  logic        search_done,
  input  logic        search_error,
  input  logic [2:0]  error_cause,
  input  logic [31:0] start_block,
  input  logic [16:0] block_cycles,
  input  logic [31:0] block_count,
  input  logic [15:0] peak_value,
  input  logic [10:0] peak_phase,
  input  logic [2:0]  peak_bin,
  input  logic [29:0] grid_sum,
  input  logic        fifo_overflow,
  output logic        fe_reset_request,
  input  logic        fe_reset_active,
  input  logic        bist_hold,
  output logic        quiet,
  output logic        host_grid_clock,
  output logic        host_mem_request,
  output logic        host_mem_write,
  output logic [2:0]  host_mem_select,
  output logic [9:0]  host_mem_addr,
  output logic [63:0] host_mem_wdata,
  input  logic [63:0] host_mem_rdata,
  input  logic        host_mem_ack,
  output logic        irq
);

  localparam logic [6:0] ADDR_ID           = 7'h00;
  localparam logic [6:0] ADDR_CTRL         = 7'h01;
  localparam logic [6:0] ADDR_STATUS       = 7'h02;
  localparam logic [6:0] ADDR_IRQ_EN       = 7'h03;
  localparam logic [6:0] ADDR_SEARCH       = 7'h04;
  localparam logic [6:0] ADDR_DOPPLER      = 7'h05;
  localparam logic [6:0] ADDR_BLOCK_COUNT  = 7'h06;
  localparam logic [6:0] ADDR_START_BLOCK  = 7'h07;
  localparam logic [6:0] ADDR_PEAK         = 7'h08;
  localparam logic [6:0] ADDR_BLOCK_CYCLES = 7'h09;
  localparam logic [6:0] ADDR_GRID_SUM     = 7'h0A;
  localparam logic [6:0] ADDR_MEM_ADDR     = 7'h10;
  localparam logic [6:0] ADDR_MEM_WDATA_LO = 7'h11;
  localparam logic [6:0] ADDR_MEM_WDATA_HI = 7'h12;
  localparam logic [6:0] ADDR_MEM_RDATA_LO = 7'h13;
  localparam logic [6:0] ADDR_MEM_RDATA_HI = 7'h14;

  localparam logic [31:0] ID_VALUE = 32'h5041_4302;

  // register strobes
  logic write_ctrl;
  logic write_status;
  logic write_irq_en;
  logic write_search;
  logic write_doppler;
  logic write_mem_addr;
  logic write_wdata_lo;
  logic write_wdata_hi;
  logic read_rdata_hi;

  assign write_ctrl = reg_write & (reg_addr == ADDR_CTRL);
  assign write_status = reg_write & (reg_addr == ADDR_STATUS);
  assign write_irq_en = reg_write & (reg_addr == ADDR_IRQ_EN);
  assign write_search = reg_write & (reg_addr == ADDR_SEARCH);
  assign write_doppler = reg_write & (reg_addr == ADDR_DOPPLER);
  assign write_mem_addr = reg_write & (reg_addr == ADDR_MEM_ADDR);
  assign write_wdata_lo = reg_write & (reg_addr == ADDR_MEM_WDATA_LO);
  assign write_wdata_hi = reg_write & (reg_addr == ADDR_MEM_WDATA_HI);
  assign read_rdata_hi = reg_read & (reg_addr == ADDR_MEM_RDATA_HI);

  // clock gates
  // each gate opens for at least the union of the load conditions behind it, and every
  // register keeps its own condition, so that gating changes no register value; the gates
  // also open in reset, so that their registers see clock edges while it is held
  logic write_clock;
  logic read_clock;
  logic memory_clock;
  logic memory_load;

  clock_gate u_cg_write (
    .clk         (clk),
    .enable      (reg_write | ~rst_n),
    .test_enable (scan_en),
    .gclk        (write_clock)
  );

  clock_gate u_cg_read (
    .clk         (clk),
    .enable      (reg_read | ~rst_n),
    .test_enable (scan_en),
    .gclk        (read_clock)
  );

  clock_gate u_cg_memory (
    .clk         (clk),
    .enable      (memory_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (memory_clock)
  );

  // settings
  logic [1:0] irq_enable;

  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else if (write_irq_en) begin
      irq_enable <= reg_wdata[1:0];
    end
  end

  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      search_blocks <= '0;
      search_stride <= '0;
      search_phase <= '0;
      grid_scale <= '0;
    end else if (write_search) begin
      search_blocks <= reg_wdata[7:0];
      search_stride <= reg_wdata[11:8];
      search_phase <= reg_wdata[15:12];
      grid_scale <= reg_wdata[21:16];
    end
  end

  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      doppler_base <= '0;
      doppler_step <= '0;
    end else if (write_doppler) begin
      doppler_base <= reg_wdata[10:0];
      doppler_step <= reg_wdata[26:16];
    end
  end

  // host memory port
  localparam int GRID_MACROS = (DOPPLER_BINS + 1) / 2;

  logic [2:0]  mem_select;
  logic [9:0]  mem_word;
  logic [31:0] wdata_lo;
  logic [31:0] wdata_hi;
  logic [31:0] rdata_lo;
  logic [31:0] rdata_hi;
  logic        start_pending;
  logic        mem_access;
  logic        mem_blocked;
  logic [2:0]  select_next;
  logic        select_absent;
  logic        access_begin;
  logic        access_refused;
  logic        access_skipped;
  logic        access_busy;
  logic        access_wait;
  logic        access_end;

  // a start that is pending or just issued counts as busy, since busy follows it
  assign mem_access = write_mem_addr | write_wdata_hi | read_rdata_hi;
  assign mem_blocked = busy | bist_hold | start_pending | search_start;
  assign select_next = write_mem_addr ? reg_wdata[14:12] : mem_select;
  assign select_absent = select_next > 3'(GRID_MACROS);
  assign access_refused = mem_access & mem_blocked;
  assign access_skipped = mem_access & (mem_blocked | select_absent);
  assign access_begin = mem_access & ~mem_blocked & ~select_absent;

  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      mem_select <= '0;
    end else if (write_mem_addr) begin
      mem_select <= reg_wdata[14:12];
    end
  end

  // the word address moves on after every data access, refused or not
  logic       word_load;
  logic [9:0] word_next;

  assign word_load = write_mem_addr | read_rdata_hi | (host_mem_request & host_mem_write) | (write_wdata_hi & access_skipped);

  always_comb begin
    if (write_mem_addr) begin
      word_next = reg_wdata[9:0];
    end else begin
      word_next = mem_word + 10'd1;
    end
  end

  always_ff @(posedge memory_clock or negedge rst_n) begin
    if (!rst_n) begin
      mem_word <= '0;
    end else if (word_load) begin
      mem_word <= word_next;
    end
  end

  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      wdata_lo <= '0;
    end else if (write_wdata_lo) begin
      wdata_lo <= reg_wdata;
    end
  end

  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      wdata_hi <= '0;
    end else if (write_wdata_hi) begin
      wdata_hi <= reg_wdata;
    end
  end

  // access sequence: grid clock on, a one-cycle request, then wait for the ack
  assign access_end = host_mem_ack & (host_mem_request | access_wait);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_busy <= 1'b0;
      host_mem_request <= 1'b0;
      access_wait <= 1'b0;
    end else begin
      if (access_begin) begin
        access_busy <= 1'b1;
      end else if (access_end) begin
        access_busy <= 1'b0;
      end
      host_mem_request <= access_busy & ~host_mem_request & ~access_wait & ~access_end;
      if (access_end) begin
        access_wait <= 1'b0;
      end else if (host_mem_request) begin
        access_wait <= 1'b1;
      end
    end
  end

  always_ff @(posedge memory_clock or negedge rst_n) begin
    if (!rst_n) begin
      host_mem_write <= 1'b0;
    end else if (access_begin) begin
      host_mem_write <= write_wdata_hi;
    end
  end

  assign host_grid_clock = access_busy;
  assign quiet = ~access_busy;
  assign host_mem_select = mem_select;
  assign host_mem_addr = mem_word;
  assign host_mem_wdata = {wdata_hi, wdata_lo};

  // read data, zero after a refused access or a read of a missing grid macro
  logic rdata_load;
  logic rdata_clear;

  assign rdata_load = access_end & ~host_mem_write;
  assign rdata_clear = access_refused | (access_skipped & ~write_wdata_hi);
  assign memory_load = word_load | access_begin | rdata_load | rdata_clear;

  always_ff @(posedge memory_clock or negedge rst_n) begin
    if (!rst_n) begin
      rdata_lo <= '0;
      rdata_hi <= '0;
    end else if (rdata_load | rdata_clear) begin
      rdata_lo <= rdata_clear ? 32'd0 : host_mem_rdata[31:0];
      rdata_hi <= rdata_clear ? 32'd0 : host_mem_rdata[63:32];
    end
  end

  // search control
  logic start_request;
  logic stop_request;
  logic start_refused;
  logic start_issue;

  assign stop_request = write_ctrl & reg_wdata[1];
  assign start_request = write_ctrl & reg_wdata[0] & ~reg_wdata[1];
  // the sequencer drops a start that meets the hold, so a start issued as the hold rises is refused here
  assign start_refused = (start_request & (busy | bist_hold | start_pending | search_start)) | ((start_pending | search_start) & bist_hold);
  assign start_issue = start_pending & ~access_busy & ~bist_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else if (stop_request | start_issue | bist_hold) begin
      start_pending <= 1'b0;
    end else if (start_request & ~busy & ~search_start) begin
      start_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_start <= 1'b0;
      search_stop <= 1'b0;
      fe_reset_request <= 1'b0;
    end else begin
      search_start <= start_issue;
      search_stop <= stop_request;
      fe_reset_request <= write_ctrl & reg_wdata[2];
    end
  end

  // status
  logic       status_done;
  logic       status_error;
  logic [2:0] status_cause;
  logic       status_refused;
  logic       status_overflow;
  logic       refused_set;

  assign refused_set = access_refused | start_refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_done <= 1'b0;
    end else if (search_done | (write_status & reg_wdata[1])) begin
      status_done <= search_done;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_error <= 1'b0;
    end else if (search_error | (write_status & reg_wdata[2])) begin
      status_error <= search_error;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_cause <= '0;
    end else if (search_error) begin
      status_cause <= error_cause;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_refused <= 1'b0;
    end else if (refused_set | (write_status & reg_wdata[6])) begin
      status_refused <= refused_set;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_overflow <= 1'b0;
    end else if (fifo_overflow | (write_status & reg_wdata[7])) begin
      status_overflow <= fifo_overflow;
    end
  end

  // busy falls with the sequencer's done or error pulse, one edge before the sticky bits load it,
  // so the pulse and its cause are shown in that cycle as well
  logic       done_bit;
  logic       error_bit;
  logic [2:0] cause_field;

  assign done_bit = status_done | search_done;
  assign error_bit = status_error | search_error;
  assign cause_field = search_error ? error_cause : status_cause;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= (done_bit & irq_enable[0]) | (error_bit & irq_enable[1]);
    end
  end

  // register read, held for the serial port
  logic [31:0] read_value;

  always_comb begin
    case (reg_addr)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_STATUS:       read_value = {22'd0, bist_hold, fe_reset_active, status_overflow, status_refused, cause_field, error_bit, done_bit, busy};
      ADDR_IRQ_EN:       read_value = {30'd0, irq_enable};
      ADDR_SEARCH:       read_value = {10'd0, grid_scale, search_phase, search_stride, search_blocks};
      ADDR_DOPPLER:      read_value = {5'd0, doppler_step, 5'd0, doppler_base};
      ADDR_BLOCK_COUNT:  read_value = block_count;
      ADDR_START_BLOCK:  read_value = start_block;
      ADDR_PEAK:         read_value = {1'b0, peak_bin, 1'b0, peak_phase, peak_value};
      ADDR_BLOCK_CYCLES: read_value = {15'd0, block_cycles};
      ADDR_GRID_SUM:     read_value = {2'd0, grid_sum};
      ADDR_MEM_ADDR:     read_value = {17'd0, mem_select, 2'd0, mem_word};
      ADDR_MEM_WDATA_LO: read_value = wdata_lo;
      ADDR_MEM_WDATA_HI: read_value = wdata_hi;
      ADDR_MEM_RDATA_LO: read_value = rdata_lo;
      ADDR_MEM_RDATA_HI: read_value = rdata_hi;
      default:           read_value = 32'd0;
    endcase
  end

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (reg_read) begin
      reg_rdata <= read_value;
    end
  end

endmodule
