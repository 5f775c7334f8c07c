`timescale 1ns/1ps

module patterns_tb;

  localparam int INPUTS = 28;
  localparam int OUTPUTS = 12;
  localparam int CLOCK_INDEX = 9;
  localparam int SHOWN = 10;
  localparam string INPUT_NAMES = {"smp_clk,smp_i[3],smp_i[2],smp_i[1],smp_i[0],smp_q[3],smp_q[2],smp_q[1],smp_q[0],",
    "clk_core,rst_n,spi_sclk,spi_csn,spi_mosi,tck,tms,tdi,trst_n,",
    "scan_in[7],scan_in[6],scan_in[5],scan_in[4],scan_in[3],scan_in[2],scan_in[1],scan_in[0],scan_en,test_mode"};
  localparam string OUTPUT_NAMES = {"spi_miso,irq,busy,tdo,",
    "scan_out[7],scan_out[6],scan_out[5],scan_out[4],scan_out[3],scan_out[2],scan_out[1],scan_out[0]"};

  logic [INPUTS-1:0] applied = 'x;
  logic clk_core = 1'bx;
  wire  spi_miso;
  wire  irq;
  wire  busy;
  wire  tdo;
  wire  [7:0] scan_out;
  wire  [OUTPUTS-1:0] seen = {spi_miso, irq, busy, tdo, scan_out};

  // applied holds the inputs in the vector file's order, first name in its top bit
  pinafore_chip dut (
    .smp_clk   (applied[27]),
    .smp_i     (applied[26:23]),
    .smp_q     (applied[22:19]),
    .clk_core  (clk_core),
    .rst_n     (applied[17]),
    .spi_sclk  (applied[16]),
    .spi_csn   (applied[15]),
    .spi_mosi  (applied[14]),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .busy      (busy),
    .tck       (applied[13]),
    .tms       (applied[12]),
    .tdi       (applied[11]),
    .tdo       (tdo),
    .trst_n    (applied[10]),
    .scan_in   (applied[9:2]),
    .scan_out  (scan_out),
    .scan_en   (applied[1]),
    .test_mode (applied[0])
  );

  string vector_path;
  string seen_path;
  int    period_ps;
  int    drive_ps;
  int    clock_ps;
  int    rise_ps;
  int    fall_ps;
  int    strobe_ps;
  bit    stop_on_miss;
  bit    stop_on_known_miss;
  int    last_pattern;
  bit    stopped = 1'b0;

  int    file;
  int    seen_file;
  int    step;
  int    tag;
  string inputs;
  string outputs;
  string header_inputs;
  string header_outputs;
  int    vectors = 0;
  int    compared[int];
  int    missed[int];
  int    known_missed[int];
  int    total_compared = 0;
  int    total_missed = 0;
  int    first_miss = -1;
  // a miss where the netlist gives X or Z is a miss on the tester as well, but no proof of a difference
  int    total_unknown = 0;
  int    first_known_miss = -1;
  int    first_unknown_miss = -1;
  int    missed_signal[OUTPUTS];
  bit    seen_step[5];
  realtime start;

  function automatic string output_name(int index);
    string name = "";
    int    field = 0;
    for (int position = 0; position < OUTPUT_NAMES.len(); position++) begin
      if (OUTPUT_NAMES[position] == ",") begin
        field++;
      end else if (field == index) begin
        name = {name, OUTPUT_NAMES.substr(position, position)};
      end
    end
    return name;
  endfunction

  task automatic announce();
    if (step == 1 && !seen_step[1]) begin
      $display("S1 at %0.0f ns: test_setup, test_mode 1, scan_en 1, rst_n 1, trst_n 0, clk_core stopped", $realtime);
    end else if (step == 2 && !seen_step[2]) begin
      $display("S2 at %0.0f ns: load_unload of pattern %0d, chains shifted by clk_core pulses", $realtime, tag + 1);
    end else if (step == 3 && !seen_step[3]) begin
      $display("S3 at %0.0f ns: capture of pattern %0d, scan_en low and one clk_core pulse", $realtime, tag);
    end else if (step == 2 && seen_step[3] && !seen_step[4]) begin
      $display("S4 at %0.0f ns: S2 and S3 repeat for every further pattern, a last S2 unloads the last response",
        $realtime);
      seen_step[4] = 1'b1;
    end
    if (step >= 1 && step <= 3) begin
      seen_step[step] = 1'b1;
    end
  endtask

  task automatic apply_inputs();
    for (int index = 0; index < INPUTS; index++) begin
      if (index != CLOCK_INDEX) begin
        applied[INPUTS-1-index] = inputs[index] == "1";
      end
    end
  endtask

  task automatic compare_outputs();
    for (int index = 0; index < OUTPUTS; index++) begin
      logic expected;
      logic value;
      if (outputs[index] != "L" && outputs[index] != "H") begin
        continue;
      end
      expected = outputs[index] == "H";
      value = seen[OUTPUTS-1-index];
      compared[tag]++;
      total_compared++;
      if (value !== expected) begin
        missed[tag]++;
        missed_signal[index]++;
        total_missed++;
        if (first_miss < 0) begin
          first_miss = tag;
        end
        if ($isunknown(value)) begin
          total_unknown++;
          if (first_unknown_miss < 0) begin
            first_unknown_miss = tag;
          end
        end else begin
          known_missed[tag]++;
          if (first_known_miss < 0) begin
            first_known_miss = tag;
          end
        end
        if (total_missed <= SHOWN) begin
          $display("MISS pattern %0d vector %0d step S%0d at %0.0f ns: %s expected %s, seen %b", tag, vectors, step,
            $realtime, output_name(index), outputs.substr(index, index), value);
        end
      end
    end
  endtask

  task automatic clock_waveform();
    if (inputs[CLOCK_INDEX] == "P") begin
      #(rise_ps / 1000.0);
      clk_core = 1'b1;
      #((fall_ps - rise_ps) / 1000.0);
      clk_core = 1'b0;
    end else begin
      #(clock_ps / 1000.0);
      clk_core = inputs[CLOCK_INDEX] == "1";
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_path)) begin
      $fatal(1, "no vector file given (+vectors=)");
    end
    if (!$value$plusargs("period_ps=%d", period_ps) || !$value$plusargs("drive_ps=%d", drive_ps)
        || !$value$plusargs("clock_ps=%d", clock_ps) || !$value$plusargs("rise_ps=%d", rise_ps)
        || !$value$plusargs("fall_ps=%d", fall_ps) || !$value$plusargs("strobe_ps=%d", strobe_ps)) begin
      $fatal(1, "timing of the waveform table incomplete");
    end
    stop_on_miss = $test$plusargs("stop_on_miss");
    stop_on_known_miss = $test$plusargs("stop_on_known_miss");
    if (!$value$plusargs("last_pattern=%d", last_pattern)) begin
      last_pattern = -1;
    end
    seen_file = 0;
    if ($value$plusargs("seen=%s", seen_path)) begin
      seen_file = $fopen(seen_path, "w");
    end
    $display("timing: period %0d ps, inputs at %0d ps, clk_core at %0d ps or pulsed %0d to %0d ps, strobe at %0d ps",
      period_ps, drive_ps, clock_ps, rise_ps, fall_ps, strobe_ps);

    file = $fopen(vector_path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", vector_path);
    end
    if ($fscanf(file, "%s %s", header_inputs, header_outputs) != 2 || header_inputs != INPUT_NAMES
        || header_outputs != OUTPUT_NAMES) begin
      $fatal(1, "the vector file's signal order is not the testbench's");
    end

    while ($fscanf(file, "%d %d %s %s", step, tag, inputs, outputs) == 4) begin
      if (inputs.len() != INPUTS || outputs.len() != OUTPUTS) begin
        $fatal(1, "vector %0d: %0d inputs and %0d outputs", vectors + 1, inputs.len(), outputs.len());
      end
      if (last_pattern >= 0 && tag > last_pattern) begin
        stopped = 1'b1;
        break;
      end
      vectors++;
      announce();
      if (!compared.exists(tag)) begin
        compared[tag] = 0;
        missed[tag] = 0;
        known_missed[tag] = 0;
      end
      start = $realtime;
      fork
        clock_waveform();
        begin
          #(drive_ps / 1000.0);
          apply_inputs();
        end
        begin
          #(strobe_ps / 1000.0);
          compare_outputs();
          if (seen_file != 0) begin
            $fdisplay(seen_file, "%b", seen);
          end
        end
      join
      #(start + period_ps / 1000.0 - $realtime);
      if (stop_on_miss && total_missed > 0 || stop_on_known_miss && first_known_miss >= 0) begin
        stopped = 1'b1;
        break;
      end
    end
    if (!stopped && !$feof(file)) begin
      $fatal(1, "vector %0d: line not understood", vectors + 1);
    end

    foreach (compared[number]) begin
      $display("pattern %0d: %0d compared, %0d missed, %0d with a known value", number, compared[number],
        missed[number], known_missed[number]);
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      if (missed_signal[index] > 0) begin
        $display("signal %s: %0d missed", output_name(index), missed_signal[index]);
      end
    end
    $display("MISSES: %0d with a known value, the first in pattern %0d; %0d with X or Z, the first in pattern %0d",
      total_missed - total_unknown, first_known_miss, total_unknown, first_unknown_miss);
    if (total_missed == 0) begin
      $display("PATTERNS PASS: %0d vectors, %0d strobes compared, 0 missed", vectors, total_compared);
    end else begin
      $display("PATTERNS FAIL: %0d vectors, %0d strobes compared, %0d missed, the first in pattern %0d", vectors,
        total_compared, total_missed, first_miss);
    end
    if (seen_file != 0) begin
      $fclose(seen_file);
    end
    $finish;
  end

endmodule
