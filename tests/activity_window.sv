`timescale 1ns / 1ps

// Runs beside wacc_tb as a second top. Verilator ignores $dumpoff, so the run ends with the window.
module activity_window;

  string file;
  real   from_ns;
  real   to_ns;

  initial begin
    if ($value$plusargs("activity=%s", file)) begin
      if (!$value$plusargs("activity_from_ns=%f", from_ns) || !$value$plusargs("activity_to_ns=%f", to_ns)
          || to_ns <= from_ns) begin
        $display("ERROR activity window not given");
        $finish;
      end
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, wacc_tb.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("ACTIVITY %s from %0.1f ns to %0.1f ns", file, from_ns, to_ns);
      $finish;
    end
  end

endmodule
