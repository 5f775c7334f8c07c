module mbist_ctrl #(
  parameter int MACROS = 11
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              request,
  output logic              hold,
  output logic              active,
  input  logic              quiet,
  output logic              idle,
  output logic              bist_en,
  output logic              bist_men,
  output logic              bist_wen,
  output logic              bist_ren,
  output logic [9:0]        bist_addr,
  output logic              bist_data,
  output logic              bist_compare,
  output logic              bist_expect,
  output logic              bist_clear,
  input  logic [MACROS-1:0] fail,
  output logic              done,
  output logic [MACROS-1:0] result
);

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_HOLD,
    STATE_CLEAR,
    STATE_CLEAR_GAP,
    STATE_ENABLE,
    STATE_ENABLE_GAP,
    STATE_MARCH,
    STATE_MEN_OFF,
    STATE_ENABLE_OFF,
    STATE_DISABLE_GAP,
    STATE_DONE
  } state_t;

  state_t state;
  state_t state_next;

  // march elements
  localparam logic [2:0] ELEMENT_UP_W0    = 3'd0;
  localparam logic [2:0] ELEMENT_UP_R0W1  = 3'd1;
  localparam logic [2:0] ELEMENT_UP_R1W0  = 3'd2;
  localparam logic [2:0] ELEMENT_DOWN_R0W1 = 3'd3;
  localparam logic [2:0] ELEMENT_DOWN_R1W0 = 3'd4;
  localparam logic [2:0] ELEMENT_UP_R0    = 3'd5;

  logic [2:0] element;
  logic       second;
  logic [2:0] element_next;
  logic       second_next;
  logic [9:0] addr_next;
  logic       element_last_op;
  logic       element_down;
  logic       element_end;
  logic       march_end;

  assign element_last_op = (element == ELEMENT_UP_W0) | (element == ELEMENT_UP_R0) | second;
  assign element_down = (element == ELEMENT_DOWN_R0W1) | (element == ELEMENT_DOWN_R1W0);
  assign element_end = element_last_op & (bist_addr == (element_down ? 10'd0 : 10'd1023));
  assign march_end = element_end & (element == ELEMENT_UP_R0);

  // step through the addresses of each element, then to the next element
  always_comb begin
    element_next = element;
    second_next = 1'b0;
    addr_next = bist_addr;
    if (!element_last_op) begin
      second_next = 1'b1;
    end else if (element_end) begin
      element_next = element + 3'd1;
      if ((element_next == ELEMENT_DOWN_R0W1) | (element_next == ELEMENT_DOWN_R1W0)) begin
        addr_next = 10'd1023;
      end else begin
        addr_next = 10'd0;
      end
    end else if (element_down) begin
      addr_next = bist_addr - 10'd1;
    end else begin
      addr_next = bist_addr + 10'd1;
    end
  end

  // operation of the next step
  logic op_read;
  logic op_write;
  logic op_data;
  logic op_expect;
  logic march_expect;

  always_comb begin
    op_read = (element_next != ELEMENT_UP_W0) & ~second_next;
    op_write = (element_next == ELEMENT_UP_W0) | (second_next & (element_next != ELEMENT_UP_R0));
    op_data = (element_next == ELEMENT_UP_R0W1) | (element_next == ELEMENT_DOWN_R0W1);
    op_expect = (element_next == ELEMENT_UP_R1W0) | (element_next == ELEMENT_DOWN_R1W0);
  end

  // hold until the other units have been quiet for three cycles in a row,
  // because a unit may answer for a request made just before the hold
  logic [1:0] quiet_count;
  logic       quiet_settled;

  assign quiet_settled = quiet & (quiet_count == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if ((state != STATE_HOLD) | ~quiet) begin
      quiet_count <= '0;
    end else if (quiet_count != 2'd3) begin
      quiet_count <= quiet_count + 2'd1;
    end
  end

  // a run counts as complete only when the last element ended
  logic march_complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      march_complete <= 1'b0;
    end else if (state == STATE_ENABLE) begin
      march_complete <= 1'b0;
    end else if ((state == STATE_MARCH) & march_end & request) begin
      march_complete <= 1'b1;
    end
  end

  // sequence
  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (request) begin
          state_next = STATE_HOLD;
        end
      end
      STATE_HOLD: begin
        if (!request) begin
          state_next = STATE_IDLE;
        end else if (quiet_settled) begin
          state_next = STATE_CLEAR;
        end
      end
      STATE_CLEAR: begin
        state_next = STATE_CLEAR_GAP;
      end
      STATE_CLEAR_GAP: begin
        state_next = request ? STATE_ENABLE : STATE_IDLE;
      end
      STATE_ENABLE: begin
        state_next = STATE_ENABLE_GAP;
      end
      STATE_ENABLE_GAP: begin
        state_next = request ? STATE_MARCH : STATE_MEN_OFF;
      end
      STATE_MARCH: begin
        if (!request | march_end) begin
          state_next = STATE_MEN_OFF;
        end
      end
      STATE_MEN_OFF: begin
        state_next = STATE_ENABLE_OFF;
      end
      STATE_ENABLE_OFF: begin
        state_next = STATE_DISABLE_GAP;
      end
      STATE_DISABLE_GAP: begin
        state_next = march_complete ? STATE_DONE : STATE_IDLE;
      end
      STATE_DONE: begin
        if (!request) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // unit controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b1;
      hold <= 1'b0;
      active <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      idle <= state_next == STATE_IDLE;
      hold <= state_next != STATE_IDLE;
      active <= state_next != STATE_IDLE;
      bist_clear <= state_next == STATE_CLEAR;
    end
  end

  // BIST_EN from the enable step to the disable step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
    end else if (state_next == STATE_ENABLE) begin
      bist_en <= 1'b1;
    end else if (state_next == STATE_ENABLE_OFF) begin
      bist_en <= 1'b0;
    end
  end

  // macro inputs
  logic march_run;

  assign march_run = state_next == STATE_MARCH;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= 1'b0;
      bist_ren <= 1'b0;
      bist_wen <= 1'b0;
      bist_data <= 1'b0;
      bist_addr <= '0;
      element <= ELEMENT_UP_W0;
      second <= 1'b0;
      march_expect <= 1'b0;
    end else if (state == STATE_ENABLE_GAP) begin
      bist_men <= march_run;
      bist_ren <= 1'b0;
      bist_wen <= march_run;
      bist_data <= 1'b0;
      bist_addr <= '0;
      element <= ELEMENT_UP_W0;
      second <= 1'b0;
      march_expect <= 1'b0;
    end else if (state == STATE_MARCH) begin
      bist_men <= march_run;
      bist_ren <= march_run & op_read;
      bist_wen <= march_run & op_write;
      bist_data <= op_data;
      bist_addr <= addr_next;
      element <= element_next;
      second <= second_next;
      march_expect <= op_expect;
    end
  end

  // compare two cycles after each read, when the wrapper's output register
  // holds the word, because the collar samples compare, expect and data together
  logic compare_delay;
  logic expect_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_delay <= 1'b0;
      expect_delay <= 1'b0;
      bist_compare <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      compare_delay <= bist_men & bist_ren;
      expect_delay <= march_expect;
      bist_compare <= compare_delay;
      bist_expect <= expect_delay;
    end
  end

  // result, latched once the last compare has reached the fail bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= state_next == STATE_DONE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else if ((state == STATE_DISABLE_GAP) & march_complete) begin
      result <= fail;
    end
  end

endmodule
