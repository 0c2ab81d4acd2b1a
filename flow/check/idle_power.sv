// Power run harness
`timescale 1ns / 100fs

module pnc_power_harness;

  // Hold the scan inputs low
  // The power of functional mode must not rest on the bench's own ties.
  initial begin
    force pnc_tb.scan_en = 1'b0;
    force pnc_tb.scan_in = '0;
  end

  // End the run at the window's end
  // The activity file then covers the window and nothing after it.
  initial begin
    real end_ns;
    if ($value$plusargs("window_end_ns=%f", end_ns)) begin
      #(end_ns);
      $display("power: window closed at %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule
