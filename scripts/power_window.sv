// The array bench with its activity written as SAIF from time 0 to a given end
`timescale 1ns/1ps
module power_window;

  array_tb bench ();

  // The simulator counts a dump's time from 0 whenever it starts, so a window
  // is taken as the difference of two dumps that end at its two edges. Without
  // an end the bench runs as it does alone, to its own verdict.
  real end_ns;
  string file;

  initial begin
    if ($value$plusargs("power_end_ns=%f", end_ns) && $value$plusargs("power_file=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(end_ns);
      $dumpflush;
      $display("POWER dump to %0.3f ns in %s", end_ns, file);
      $finish;
    end
  end

endmodule
