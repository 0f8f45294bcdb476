// ============================================================================
// power_window.sv  Switching activity dump over a time window
// ============================================================================

`timescale 1ns/1ps

module power_window;

  real   from_ns;
  real   to_ns;
  string file;

  initial begin
    // Without the window the run only checks the function
    if (!$test$plusargs("dump_from_ns") && !$test$plusargs("dump_to_ns") && !$test$plusargs("dump_file")) begin
    end else if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)
                 || !$value$plusargs("dump_file=%s", file)) begin
      $display("power_window: +dump_from_ns, +dump_to_ns and +dump_file go together");
      $fatal(1);
    end else if (to_ns <= from_ns) begin
      $display("power_window: empty window %.1f to %.1f ns", from_ns, to_ns);
      $fatal(1);
    end else begin
      // The run ends with the window, after the function was checked in a full run
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, rse_tb.dut);
      #(to_ns - from_ns);
      $display("power_window: dumped %.1f to %.1f ns", from_ns, to_ns);
      $finish;
    end
  end

endmodule

bind rse_tb power_window window ();
