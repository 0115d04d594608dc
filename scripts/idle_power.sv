// =============================================================================
// idle_power.sv: activity recorder around the top-level testbench
// =============================================================================

`timescale 1ns/1ps

module idle_power_activity;

  vanikoro_bin_tb bench ();

  // The testbench must not write files, so the activity is recorded here
  // from time zero, with the whole run as the averaging window.
  initial begin
    string path;
    if ($value$plusargs("activity=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, bench.dut);
    end
  end

endmodule
