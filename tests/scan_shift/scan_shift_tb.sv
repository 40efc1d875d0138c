`timescale 1ns/1ps

module scan_shift_tb;

  // PINS
  // Functional inputs stay at 0, since shift does not look at them.
  `define TB_TEST_MODE_INIT 1'b1
  `define TB_SCAN_EN_INIT 1'b1
  `include "dut_pins.svh"

  fennel_ldq dut (.*);

  // CHAIN PROBES
  `include "scan_map.svh"
  `include "capture_map.svh"

  wire [3:0] group_te = {dut.\u_clocks.group_te[3] , dut.\u_clocks.group_te[2] ,
                         dut.\u_clocks.group_te[1] , dut.\u_clocks.group_te[0] };

  // RUN SETTINGS
  int    seed = 1;
  int    loads = 2;
  int    captures = 4;     // each after a load and unloaded by the next one
  string flop_list = "scan_flops.txt";
  string vcd_path = "";
  int    window_load = 3;      // the dump starts in this load, counted from 0
  int    window_offset = 100;  // scan_clk cycles into that load
  int    window_cycles = 100;

  always #5 scan_clk = ~scan_clk;

  // FLOP NAMES
  string flop_name [CHAIN_COUNT][LONGEST];

  task automatic read_flop_list();
    int handle;
    int chain;
    int position;
    string name;
    int count;
    handle = $fopen(flop_list, "r");
    if (handle == 0) begin
      $fatal(1, "SCAN SHIFT FAIL cannot open %s", flop_list);
    end
    count = 0;
    while ($fscanf(handle, "%d %d %s\n", chain, position, name) == 3) begin
      flop_name[chain][position] = name;
      count++;
    end
    $fclose(handle);
    if (count == 0) begin
      $fatal(1, "SCAN SHIFT FAIL %s holds no flops", flop_list);
    end
  endtask

  // SHIFT MODEL
  // The model follows the phase ring as the interface describes it and knows
  // a position once a bit from scan_in has reached it.
  logic [LONGEST-1:0] length_mask [CHAIN_COUNT];
  logic [LONGEST-1:0] model [CHAIN_COUNT];
  logic [LONGEST-1:0] known [CHAIN_COUNT];
  logic [LONGEST-1:0] previous [CHAIN_COUNT];
  int                 shifts [CHAIN_COUNT];
  longint             compared [CHAIN_COUNT];
  int                 mismatches [CHAIN_COUNT];
  int                 phase = 0;
  bit                 phase_known = 0;
  bit                 edge_known = 0;  // the groups clocked at the last edge are known
  logic [3:0]         clocked = '0;
  int                 edges = 0;
  int                 checked_edges = 0;
  longint             still_checks = 0;
  int                 phase_checks = 0;
  int                 phase_faults = 0;
  int                 reports = 0;
  bit                 checking = 0;

  // CAPTURE STATE
  logic [LONGEST-1:0] capture_data [CHAIN_COUNT];    // QN due from D at the edge
  logic [LONGEST-1:0] capture_before [CHAIN_COUNT];
  logic [LONGEST-1:0] capture_after [CHAIN_COUNT];
  logic [LONGEST-1:0] capture_clocked [CHAIN_COUNT];
  logic [LONGEST-1:0] unloaded [CHAIN_COUNT];
  logic [LONGEST-1:0] unload_value [CHAIN_COUNT];
  logic [LONGEST-1:0] ever_missed [CHAIN_COUNT];
  logic [LONGEST-1:0] ever_changed [CHAIN_COUNT];
  int                 unload_shifts [CHAIN_COUNT];
  int                 capture_count = 0;
  int                 capture_edge = 0;
  int                 capture_ring = 0;
  int                 capture_faults = 0;
  int                 clock_reports = 0;
  int                 value_reports = 0;
  bit                 unloading = 0;

  initial begin
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      length_mask[c] = '0;
      for (int k = 0; k < chain_length(c); k++) length_mask[c][k] = 1'b1;
      model[c] = '0;
      known[c] = '0;
      previous[c] = '0;
      shifts[c] = 0;
      compared[c] = 0;
      mismatches[c] = 0;
      ever_missed[c] = '0;
      ever_changed[c] = '0;
      unload_shifts[c] = 0;
    end
  end

  always @(posedge scan_clk) begin
    edges++;
    if (test_mode && scan_en && phase_known) begin
      clocked = 4'b0001 << phase;
      edge_known = 1;
    end else begin
      clocked = 4'b1111;
      edge_known = 0;
    end
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      if (!edge_known) begin
        known[c] = '0;
      end else if (clocked[chain_group(c)]) begin
        model[c] = ~((model[c] << 1) | LONGEST'(scan_in[c])) & length_mask[c];
        known[c] = ((known[c] << 1) | LONGEST'(1)) & length_mask[c];
        shifts[c]++;
        unload_shifts[c]++;
      end
    end
    if (scan_phase_clear) begin
      phase = 0;
      phase_known = 1;
    end else begin
      phase = (phase + 1) % 4;
    end
  end

  function automatic void report(string text);
    reports++;
    if (reports <= 20) $display("SCAN SHIFT MISMATCH edge %0d: %s", edges, text);
  endfunction

  // CHECKS
  // Half a cycle after each edge every known position must hold the model's
  // bit, and every chain of a group that was not clocked must be unchanged.
  always @(negedge scan_clk) begin
    if (checking) begin
      checked_edges++;
      if (test_mode && scan_en && phase_known) begin
        phase_checks++;
        if (group_te !== 4'b0001 << phase) begin
          report($sformatf("group test enables are %b in ring state %0d", group_te, phase));
          phase_faults++;
        end
      end
      for (int c = 0; c < CHAIN_COUNT; c++) begin
        logic [LONGEST-1:0] state;
        logic [LONGEST-1:0] diff;
        int last;
        state = chain_state[c];
        last = chain_length(c) - 1;
        diff = (state ^ model[c]) & known[c];
        compared[c] += $countones(known[c]);
        if (diff != '0) begin
          for (int k = 0; k < chain_length(c); k++) begin
            if (diff[k]) begin
              mismatches[c]++;
              report($sformatf("chain %0d position %0d %s holds %b, expected %b",
                               c, k, flop_name[c][k], state[k], model[c][k]));
            end
          end
        end
        if (known[c][last]) begin
          compared[c]++;
          if (scan_out[c] !== model[c][last]) begin
            mismatches[c]++;
            report($sformatf("chain %0d scan_out is %b, expected %b from position %0d", c, scan_out[c],
                             model[c][last], last));
          end
        end
        if (edge_known && !clocked[chain_group(c)]) begin
          still_checks++;
          if (state != previous[c]) begin
            mismatches[c]++;
            report($sformatf("chain %0d of group %0d changed at an edge that clocked group %0d only",
                             c, chain_group(c), $clog2(clocked)));
          end
        end
        previous[c] = state;
      end
    end
  end

  // UNLOAD
  // Each captured bit is read at scan_out once the chain has shifted it to the
  // end, and it has been inverted by every flop it passed on the way.
  always @(negedge scan_clk) begin
    if (unloading) begin
      for (int c = 0; c < CHAIN_COUNT; c++) begin
        int position;
        position = chain_length(c) - 1 - unload_shifts[c];
        if (position >= 0 && !unloaded[c][position]) begin
          unloaded[c][position] = 1'b1;
          unload_value[c][position] = scan_out[c] ^ 1'(unload_shifts[c]);
        end
      end
    end
  end

  // STIMULUS
  task automatic next_cycle();
    @(posedge scan_clk);
    #1;
    scan_in = 16'($urandom);
  endtask

  // CAPTURE
  // Called just after the last shift edge of a load. D and the clock pins are
  // sampled half a cycle before the edge, when scan_en is already low.
  task automatic capture();
    // The ring keeps turning, so idle shifts place successive captures in every ring state
    repeat (capture_count % 4) next_cycle();
    scan_en = 1'b0;

    @(negedge scan_clk);
    capture_ring = phase;
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      capture_data[c] = ~chain_data[c] & length_mask[c];
      capture_before[c] = chain_state[c];
      capture_clocked[c] = ~chain_clock[c];
      unloaded[c] = '0;
      unload_value[c] = '0;
    end

    next_cycle();
    scan_en = 1'b1;
    capture_edge = edges;
    capture_count++;
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      capture_clocked[c] &= chain_clock[c];
      capture_after[c] = chain_state[c];
      unload_shifts[c] = 0;
    end
    unloading = 1;
  endtask

  // Called once the load after a capture has shifted every chain out
  task automatic finish_capture();
    int flops [4];
    int clocked_flops [4];
    int took [4];
    int changed [4];
    for (int g = 0; g < 4; g++) begin
      flops[g] = 0;
      clocked_flops[g] = 0;
      took[g] = 0;
      changed[g] = 0;
    end

    for (int c = 0; c < CHAIN_COUNT; c++) begin
      int g;
      g = chain_group(c);
      for (int k = 0; k < chain_length(c); k++) begin
        bit clock_rose;
        bit took_data;
        clock_rose = capture_clocked[c][k];
        took_data = unloaded[c][k] && unload_value[c][k] === capture_data[c][k];
        flops[g]++;
        if (clock_rose) clocked_flops[g]++;
        if (took_data) took[g]++;
        if (took_data && capture_data[c][k] !== capture_before[c][k]) begin
          changed[g]++;
          ever_changed[c][k] = 1'b1;
        end
        if (!clock_rose || !took_data) begin
          string clock_text;
          string unload_text;
          ever_missed[c][k] = 1'b1;
          capture_faults++;
          // Clock faults are reported apart, because a flop that does not shift
          // spoils the unload of every flop before it in the chain.
          if (clock_rose) begin
            value_reports++;
            clock_text = "rose";
          end else begin
            clock_reports++;
            clock_text = "did not rise";
          end
          unload_text = unloaded[c][k] ? $sformatf("%b at unload", unload_value[c][k]) : "never unloaded";
          if ((clock_rose && value_reports <= 10) || (!clock_rose && clock_reports <= 10)) begin
            $display("SCAN CAPTURE MISMATCH capture %0d chain %0d position %0d %s: clock pin %s, QN %b before the edge, %b after it and %s, %b expected from D",
                     capture_count, c, k, flop_name[c][k], clock_text, capture_before[c][k],
                     capture_after[c][k], unload_text, capture_data[c][k]);
          end
        end
      end
    end

    for (int g = 0; g < 4; g++) begin
      $display("SCAN CAPTURE %0d edge %0d ring state %0d group %0d flops %4d clocked %4d took D %4d changed %4d",
               capture_count, capture_edge, capture_ring, g, flops[g], clocked_flops[g], took[g], changed[g]);
      if (clocked_flops[g] == 0 || changed[g] == 0) begin
        $display("SCAN CAPTURE group %0d took no edge at capture %0d", g, capture_count);
        capture_faults++;
      end
    end
    unloading = 0;
  endtask

  task automatic capture_summary();
    int flops [4];
    int took [4];
    int changed [4];
    int total_took;
    for (int g = 0; g < 4; g++) begin
      flops[g] = 0;
      took[g] = 0;
      changed[g] = 0;
    end
    total_took = 0;
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      for (int k = 0; k < chain_length(c); k++) begin
        flops[chain_group(c)]++;
        if (!ever_missed[c][k]) took[chain_group(c)]++;
        if (ever_changed[c][k]) changed[chain_group(c)]++;
      end
    end
    for (int g = 0; g < 4; g++) begin
      $display("SCAN CAPTURE group %0d flops %4d took D at every capture %4d changed at least once %4d",
               g, flops[g], took[g], changed[g]);
      total_took += took[g];
    end
    if (capture_count != captures) begin
      $display("SCAN CAPTURE only %0d of %0d captures ran", capture_count, captures);
      capture_faults++;
    end
    if (capture_faults == 0) begin
      $display("SCAN CAPTURE PASS %0d captures, %0d flops clocked and took D at each", capture_count, total_took);
    end else begin
      $display("SCAN CAPTURE FAIL %0d faults", capture_faults);
    end
  endtask

  task automatic start_window();
    if (vcd_path != "") begin
      $display("SCAN SHIFT ACTIVITY %s scope scan_shift_tb.dut from %0d ns to %0d ns (%0d scan_clk cycles)",
               vcd_path, $time, $time + window_cycles * 10, window_cycles);
      $dumpfile(vcd_path);
      $dumpvars(1, dut);
    end
  endtask

  task automatic summary();
    int total_mismatches;
    int flops;
    int shortest;
    int longest_seen;
    total_mismatches = 0;
    flops = 0;
    shortest = LONGEST;
    longest_seen = 0;
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      $display("SCAN SHIFT chain %2d group %0d length %3d shifts %5d bits compared %8d mismatches %0d",
               c, chain_group(c), chain_length(c), shifts[c], compared[c], mismatches[c]);
      total_mismatches += mismatches[c];
      flops += chain_length(c);
      if (chain_length(c) < shortest) shortest = chain_length(c);
      if (chain_length(c) > longest_seen) longest_seen = chain_length(c);
      // A chain that never reached scan_out with known data proves nothing
      if (shifts[c] < 2 * chain_length(c) && vcd_path == "") begin
        $display("SCAN SHIFT chain %0d shifted only %0d times", c, shifts[c]);
        total_mismatches++;
      end
    end
    $display("SCAN SHIFT %0d edges checked, %0d unclocked-chain checks, %0d group test enable checks with %0d faults",
             checked_edges, still_checks, phase_checks, phase_faults);
    total_mismatches += phase_faults;
    if (total_mismatches == 0 && checked_edges > 0 && phase_checks > 0) begin
      $display("SCAN SHIFT PASS %0d chains, %0d flops, lengths %0d to %0d", CHAIN_COUNT, flops, shortest,
               longest_seen);
    end else begin
      $fatal(1, "SCAN SHIFT FAIL %0d mismatches", total_mismatches);
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("loads=%d", loads));
    void'($value$plusargs("captures=%d", captures));
    void'($value$plusargs("flops=%s", flop_list));
    void'($value$plusargs("vcd=%s", vcd_path));
    void'($value$plusargs("window_load=%d", window_load));
    void'($value$plusargs("window_offset=%d", window_offset));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    void'($urandom(seed));
    read_flop_list();
    if (vcd_path != "" && loads <= window_load) loads = window_load + 1;
    if (vcd_path != "") captures = 0;

    // Reset held for four scan_clk cycles in test mode, then released as for capture
    repeat (4) next_cycle();
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    next_cycle();
    checking = 1;

    // Each load starts with a one-cycle phase clear and lasts four shifts per position
    for (int load = 0; load < loads + captures; load++) begin
      if (load >= loads) begin
        if (unloading) finish_capture();
        capture();
      end
      scan_phase_clear = 1'b1;
      next_cycle();
      scan_phase_clear = 1'b0;
      for (int cycle = 0; cycle < 4 * LONGEST; cycle++) begin
        if (vcd_path != "" && load == window_load && cycle == window_offset) start_window();
        if (vcd_path != "" && load == window_load && cycle == window_offset + window_cycles) begin
          summary();
          $finish;
        end
        next_cycle();
      end
    end
    @(negedge scan_clk);
    if (vcd_path != "") $fatal(1, "SCAN SHIFT FAIL the activity window was not reached");
    if (unloading) finish_capture();
    if (captures > 0) capture_summary();
    summary();
    if (capture_faults > 0) $fatal(1, "capture check failed");
    $finish;
  end

endmodule
