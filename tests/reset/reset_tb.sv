`timescale 1ns/1ps

module reset_tb;

  // PINS
  `include "dut_pins.svh"

  fennel_ldq dut (.*);

  // SCAN FLOP PROBES
  `include "scan_map.svh"

  // RUN SETTINGS
  int seed = 1;
  int hold_cycles = 8;     // reg_clk cycles with both resets low
  int run_cycles = 600;    // clk cycles after the core reset is released

  // CLOCKS
  // Periods and offsets as in the block testbench
  initial forever #0.625 clk = ~clk;
  initial begin
    #0.37;
    forever #2.5 reg_clk = ~reg_clk;
  end
  initial begin
    #1.13;
    forever #5 scan_clk = ~scan_clk;
  end

  // CONTROL OUTPUT CHECKS
  // Outputs must reach their reset values within three cycles of their clock
  // after the reset pin falls, which here is time 0.
  int  clk_edges = 0;
  int  reg_edges = 0;
  int  clk_samples = 0;
  int  reg_samples = 0;
  int  faults = 0;
  bit  core_released = 0;
  bit  reg_released = 0;
  int  release_edge = 0;
  int  groups = 0;
  int  issued = 0;

  function automatic void fault(string text);
    faults++;
    if (faults <= 20) $display("RESET FAULT at %0t ps: %s", $realtime, text);
  endfunction

  always @(posedge clk) begin
    clk_edges++;
    if (core_released && disp_ready === 1'b1 && disp_valid != '0) groups++;
    for (int k = 0; k < 3; k++) if (core_released && iss_valid[k] === 1'b1) issued++;
  end
  always @(posedge reg_clk) reg_edges++;

  always @(negedge clk) begin
    if (clk_edges >= 3) begin
      clk_samples++;
      if ($isunknown(disp_ready)) fault($sformatf("disp_ready is %b", disp_ready));
      for (int k = 0; k < 3; k++) begin
        if ($isunknown(iss_valid[k])) fault($sformatf("iss_valid[%0d] is %b", k, iss_valid[k]));
      end
      if (!core_released && disp_ready !== 1'b0) fault($sformatf("disp_ready is %b during core reset", disp_ready));
      if (!core_released && iss_valid !== 3'b000) fault($sformatf("iss_valid is %b during core reset", iss_valid));
    end
  end

  always @(negedge reg_clk) begin
    if (reg_edges >= 3) begin
      reg_samples++;
      if ($isunknown(reg_ack)) fault($sformatf("reg_ack is %b", reg_ack));
      if (!reg_released && reg_ack !== 1'b0) fault($sformatf("reg_ack is %b during register reset", reg_ack));
    end
  end

  // L1D RESPONDER
  // Every issued load gets a hit on its pipe four cycles after its issue.
  logic [2:0]  issued_valid [3];
  logic [20:0] issued_lq_id [3];
  logic [5:0]  issued_bank [3];

  initial begin
    for (int d = 0; d < 3; d++) begin
      issued_valid[d] = '0;
      issued_lq_id[d] = '0;
      issued_bank[d] = '0;
    end
  end

  always @(posedge clk) begin
    for (int d = 2; d > 0; d--) begin
      issued_valid[d] <= issued_valid[d - 1];
      issued_lq_id[d] <= issued_lq_id[d - 1];
      issued_bank[d] <= issued_bank[d - 1];
    end
    for (int k = 0; k < 3; k++) issued_valid[0][k] <= core_released && iss_valid[k] === 1'b1;
    issued_lq_id[0] <= $isunknown(iss_lq_id) ? '0 : iss_lq_id;
    issued_bank[0] <= $isunknown(iss_bank) ? '0 : iss_bank;
    l1d_res_valid <= issued_valid[2];
    l1d_res_lq_id <= issued_lq_id[2];
    l1d_res_bank <= issued_bank[2];
    l1d_res_status <= '0;
    l1d_res_fill_id <= 12'($urandom);
    l1d_evt_kind <= 2'($urandom);
    l1d_evt_thread <= 2'($urandom);
    l1d_evt_fill_id <= 8'($urandom);
    l1d_evt_bank <= 4'($urandom);
    flush_thread <= 1'($urandom);
    flush_rob_id <= 8'($urandom);
  end

  // DISPATCH
  // Groups of random loads are offered in about half the cycles with
  // disp_ready high. Indices count up per thread, so loads in flight stay unique.
  logic [6:0] next_lq [2];
  logic [7:0] next_rob [2];
  bit         dispatching = 0;
  bit         ready_rose = 0;

  initial begin
    next_lq[0] = '0;
    next_lq[1] = '0;
    next_rob[0] = '0;
    next_rob[1] = '0;
  end

  always @(posedge clk) begin
    #0.1;
    disp_uop <= {8{$urandom}};
    disp_pc_hash <= {$urandom, 4'($urandom)};
    if (dispatching && disp_ready === 1'b1 && $urandom_range(1, 0) == 1) begin
      logic thread;
      logic [3:0] valid;
      thread = 1'($urandom);
      valid = 4'($urandom_range(15, 1));
      disp_thread <= thread;
      disp_valid <= valid;
      for (int s = 0; s < 4; s++) begin
        disp_lq_id[7 * s +: 7] <= next_lq[thread] + 7'(s);
        disp_rob_id[8 * s +: 8] <= next_rob[thread] + 8'(s);
      end
      next_lq[thread] = next_lq[thread] + 7'd4;
      next_rob[thread] = next_rob[thread] + 8'd4;
    end else begin
      disp_valid <= '0;
      disp_thread <= 1'($urandom);
      disp_lq_id <= {$urandom};
      disp_rob_id <= $urandom;
    end
  end

  // REGISTER PORT
  task automatic reg_read(input logic [7:0] address);
    int wait_cycles;
    @(negedge reg_clk);
    reg_we = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    wait_cycles = 0;
    while (reg_ack !== 1'b1 && wait_cycles < 16) begin
      @(negedge reg_clk);
      wait_cycles++;
    end
    if (reg_ack !== 1'b1) fault($sformatf("no acknowledge for a read of address %0h", address));
    else $display("RESET read of address %02h returned %h", address, reg_rdata);
    reg_req = 1'b0;
    wait_cycles = 0;
    while (reg_ack !== 1'b0 && wait_cycles < 16) begin
      @(negedge reg_clk);
      wait_cycles++;
    end
    if (reg_ack !== 1'b0) fault($sformatf("acknowledge held after a read of address %0h", address));
  endtask

  // FLOP CENSUS
  function automatic int unknown_flops();
    int count;
    logic [LONGEST-1:0] state;
    count = 0;
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      state = chain_state[c];
      for (int k = 0; k < chain_length(c); k++) begin
        if ($isunknown(state[k])) count++;
      end
    end
    return count;
  endfunction

  // SEQUENCE
  initial begin
    int flops;
    int unknown_at_start;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("hold_cycles=%d", hold_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    void'($urandom(seed));
    flops = 0;
    for (int c = 0; c < CHAIN_COUNT; c++) flops += chain_length(c);

    // A flop that starts known would hide a missing reset
    #0.3;
    unknown_at_start = unknown_flops();
    $display("RESET %0d of %0d scan flops unknown before the first clock edge", unknown_at_start, flops);
    if (unknown_at_start != flops) fault("scan flops do not start unknown");

    // Inputs other than the resets carry random known values while the resets are held
    repeat (hold_cycles) begin
      @(posedge reg_clk);
      l1d_bank_busy = 4'($urandom);
      l1d_evt_valid = 2'($urandom);
      flush_valid = 1'($urandom);
      reg_req = 1'($urandom);
      reg_we = 1'($urandom);
      reg_addr = 8'($urandom);
      reg_wdata = $urandom;
      scan_in = 16'($urandom);
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
    l1d_bank_busy = '0;
    l1d_evt_valid = '0;
    flush_valid = 1'b0;
    reg_rst_n = 1'b1;
    reg_released = 1;
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1;
    release_edge = clk_edges;
    $display("RESET both resets released at %0t ps after %0d clk and %0d reg_clk edges", $realtime, clk_edges,
             reg_edges);

    // Table clear, traffic and register reads
    fork
      begin
        wait (disp_ready === 1'b1);
        ready_rose = 1;
        $display("RESET disp_ready rose %0d clk edges after release", clk_edges - release_edge);
        dispatching = 1;
      end
      begin
        reg_read(8'h00);
        reg_read(8'h04);
      end
    join_none
    repeat (run_cycles) @(posedge clk);
    dispatching = 0;
    reg_read(8'h04);
    reg_read(8'h09);
    repeat (40) @(posedge clk);
    if (!ready_rose) fault("disp_ready never rose after the table clear");

    $display("RESET %0d groups accepted, %0d loads issued", groups, issued);
    $display("RESET %0d clk samples of disp_ready and iss_valid[2:0], %0d reg_clk samples of reg_ack",
             clk_samples, reg_samples);
    $display("RESET %0d of %0d scan flops still unknown at the end", unknown_flops(), flops);
    if (faults == 0 && clk_samples > 0 && reg_samples > 0) begin
      $display("RESET PASS control outputs disp_ready, iss_valid[2:0] and reg_ack known at every sample");
      $finish;
    end
    $fatal(1, "RESET FAIL %0d faults", faults);
  end

endmodule
