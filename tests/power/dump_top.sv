`timescale 1ns/1ps

module dump_top;

  pinafore_tb bench ();

  // one window of the run into its own file; without an end the bench ends the run
  string dump_file;
  realtime dump_from = 0.0;
  realtime dump_to = 0.0;

  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      void'($value$plusargs("dump_from_ns=%f", dump_from));
      void'($value$plusargs("dump_to_ns=%f", dump_to));
      #(dump_from);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      $display("DUMP from %0.0f ns", $realtime);
      if (dump_to > dump_from) begin
        #(dump_to - dump_from);
        $display("DUMP to %0.0f ns", $realtime);
        $dumpflush;
        $finish;
      end
    end
  end

endmodule
