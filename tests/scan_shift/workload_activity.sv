`timescale 1ns/1ps

module workload_activity;

  fennel_ldq_tb bench ();

  // RUN SETTINGS
  string vcd_path = "";
  int    skip_cycles = 1000;   // clk cycles into the bench's measured window
  int    window_cycles = 400;

  // The bench opens its issue-rate window after reset, the table clear and
  // 3000 cycles of warm-up, so the dump starts inside that window.
  initial begin
    realtime start_ns;
    void'($value$plusargs("vcd=%s", vcd_path));
    void'($value$plusargs("skip_cycles=%d", skip_cycles));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    if (vcd_path != "") begin
      wait (bench.window_on == 1'b1);
      repeat (skip_cycles) @(posedge bench.clk);
      start_ns = $realtime;
      $dumpfile(vcd_path);
      $dumpvars(0, bench.dut);
      repeat (window_cycles) @(posedge bench.clk);
      $display("WORKLOAD ACTIVITY %s scope workload_activity.bench.dut from %0.3f ns to %0.3f ns (%0d clk cycles)",
               vcd_path, start_ns, $realtime, window_cycles);
      $finish;
    end
  end

endmodule
