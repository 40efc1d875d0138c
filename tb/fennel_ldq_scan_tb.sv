`timescale 1ns/1ps

module fennel_ldq_scan_tb;

  // REGISTER ADDRESSES
  localparam bit [7:0] A_ID = 8'h00;
  localparam bit [7:0] A_CTRL = 8'h01;
  localparam bit [7:0] A_THRESH = 8'h02;
  localparam bit [7:0] A_TIMEOUT = 8'h03;
  localparam bit [7:0] A_STATUS = 8'h04;
  localparam bit [7:0] A_MBIST_CTRL = 8'h10;
  localparam bit [7:0] A_MBIST_STATUS = 8'h11;

  localparam int TABLE_ROWS = 128;

  // PINS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         scan_clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_phase_clear = 1'b0;
  logic         mbist_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic [3:0]   disp_valid = '0;
  logic         disp_thread = 1'b0;
  logic [27:0]  disp_lq_id = '0;
  logic [31:0]  disp_rob_id = '0;
  logic [35:0]  disp_pc_hash = '0;
  logic [255:0] disp_uop = '0;
  logic         disp_ready;
  logic         flush_valid = 1'b0;
  logic         flush_thread = 1'b0;
  logic [7:0]   flush_rob_id = '0;

  logic [2:0]   iss_valid;
  logic [2:0]   iss_thread;
  logic [20:0]  iss_lq_id;
  logic [23:0]  iss_rob_id;
  logic [191:0] iss_uop;
  logic [5:0]   iss_bank;

  logic [2:0]   l1d_res_valid = '0;
  logic [5:0]   l1d_res_status = '0;
  logic [20:0]  l1d_res_lq_id = '0;
  logic [11:0]  l1d_res_fill_id = '0;
  logic [5:0]   l1d_res_bank = '0;
  logic [1:0]   l1d_evt_valid = '0;
  logic [1:0]   l1d_evt_kind = '0;
  logic [1:0]   l1d_evt_thread = '0;
  logic [7:0]   l1d_evt_fill_id = '0;
  logic [3:0]   l1d_evt_bank = '0;
  logic [3:0]   l1d_bank_busy = '0;

  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  fennel_ldq dut (.*);

  // RUN SETTINGS
  string test_name = "rotation";
  int    seed = 1;
  int    rounds = 24;
  real   clk_period = 1.25;
  real   reg_period = 5.0;
  real   scan_period = 10.0;
  int    errors = 0;
  int    edge_count = 0;

  // CLOCKS
  // clk and reg_clk are held low in test mode, where both roots carry
  // scan_clk, so that the run spends its time on scan_clk edges.
  bit clocks_held = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.25;
    forever #(clk_period / 2.0) clk = clocks_held ? 1'b0 : ~clk;
  end

  initial begin
    #0.37;
    forever #(reg_period / 2.0) reg_clk = clocks_held ? 1'b0 : ~reg_clk;
  end

  initial begin
    #1.13;
    forever #(scan_period / 2.0) scan_clk = ~scan_clk;
  end

  // REPORTING
  function automatic void fail(string msg);
    errors++;
    $display("BENCH FAIL edge %0d: %s", edge_count, msg);
    if (errors >= 40) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string msg);
    $display("[%0d] %s", edge_count, msg);
  endfunction

  function automatic int urand(int lo, int hi);
    if (hi <= lo) return lo;
    return int'($urandom_range(hi, lo));
  endfunction

  function automatic bit chance(int pct);
    return int'($urandom_range(99, 0)) < pct;
  endfunction

  // MODE RULE
  realtime rst_low_since = 0;
  realtime reg_rst_low_since = 0;
  realtime mode_changed_at = 0;
  bit      prev_test_mode = 1'b0;
  bit      prev_mbist_mode = 1'b0;

  always @(rst_n or reg_rst_n) begin
    if (!rst_n && rst_low_since < 0) rst_low_since = $realtime;
    if (rst_n) rst_low_since = -1;
    if (!reg_rst_n && reg_rst_low_since < 0) reg_rst_low_since = $realtime;
    if (reg_rst_n) reg_rst_low_since = -1;
    if (rst_n || reg_rst_n) begin
      realtime need;
      need = test_mode ? 4 * scan_period : 4 * reg_period;
      if ($realtime - mode_changed_at < need) fail("reset released less than four cycles after a mode change");
    end
  end

  always @(test_mode or mbist_mode) begin
    if (test_mode !== prev_test_mode || mbist_mode !== prev_mbist_mode) begin
      if (rst_n || reg_rst_n) fail("test_mode or mbist_mode changed outside reset");
      if (test_mode && mbist_mode) fail("test_mode and mbist_mode both set");
      if (rst_low_since < 0 || $realtime - rst_low_since < 4 * scan_period)
        fail("mode changed less than four cycles into rst_n");
      if (reg_rst_low_since < 0 || $realtime - reg_rst_low_since < 4 * scan_period)
        fail("mode changed less than four cycles into reg_rst_n");
      mode_changed_at = $realtime;
    end
    prev_test_mode = test_mode;
    prev_mbist_mode = mbist_mode;
  end

  // REGISTER ACCESS IN FUNC MODE
  task automatic reg_access(input bit we, input bit [7:0] addr, input bit [31:0] wdata, output bit [31:0] rdata);
    int guard;
    rdata = '0;
    @(negedge reg_clk);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    guard = 0;
    do begin
      @(negedge reg_clk);
      guard++;
    end while (!reg_ack && guard < 13);
    if (!reg_ack) fail($sformatf("no acknowledge for register %02x", addr));
    rdata = reg_rdata;
    reg_req = 1'b0;
    guard = 0;
    while (reg_ack && guard < 13) begin
      @(negedge reg_clk);
      guard++;
    end
    if (reg_ack) fail($sformatf("acknowledge for register %02x did not fall", addr));
  endtask

  task automatic reg_expect(input bit [7:0] addr, input bit [31:0] value, input string what);
    bit [31:0] data;
    reg_access(1'b0, addr, '0, data);
    if (data !== value) fail($sformatf("%s: register %02x reads %08x, expected %08x", what, addr, data, value));
  endtask

  // OUTPUT GROUPS
  // The clock gates in the RTL put iss_valid, reg_ack and reg_rdata in shift
  // group 0, the issue payload in group 1 and disp_ready in group 3. No
  // output comes from group 2, which holds init_done, so group 2 is seen
  // through STATUS and disp_ready.
  function automatic logic [35:0] group0_pins();
    return {iss_valid, reg_ack, reg_rdata};
  endfunction

  function automatic logic [254:0] group1_pins();
    return {iss_thread, iss_lq_id, iss_rob_id, iss_uop, iss_bank};
  endfunction

  // SHIFT PHASE RING
  int ring_state = 0;       // state during the current scan_clk cycle
  bit ring_known = 0;
  int edges_since_clear = 0;

  // REGISTER MODEL
  // The read path and its groups are taken from the RTL: the command
  // registers in group 0, read_hold and the control registers in group 1,
  // reg_rdata in group 0. In test mode their gates open at their group's
  // edges whatever the handshake does. The command registers then take
  // reg_addr and reg_wdata, read_hold the register that the command address
  // selects, and reg_rdata the read_hold. A control register takes the
  // command data whenever the command address selects it, because its D
  // input has no write strobe. Every reset follows the rst_n pin.
  typedef struct {
    bit        command_known;
    bit [7:0]  command_address;
    bit [15:0] command_data;
    bit        config_known;
    bit        force_slow;
    bit        force_fast;
    bit [2:0]  hit_threshold;
    bit [2:0]  bank_threshold;
    bit [15:0] timeout_period;
    bit [11:0] mbist_select;
    bit        hold_known;
    bit [31:0] read_hold;
    bit        rdata_known;
    bit [31:0] rdata;
    bit        quiet;           // no traffic since a reset of every group
    bit        init_known;
    bit        init_done;
    int        clear_rows;
    bit        ready_known;
    bit        ready;
  } model_t;

  model_t    model;
  bit [31:0] id_value;
  bit        traffic = 0;

  function automatic void read_value(input model_t now, output bit known, output bit [31:0] value);
    known = now.command_known;
    value = '0;
    case (now.command_address)
      A_ID:           value = id_value;
      A_CTRL:         value = {30'd0, now.force_fast, now.force_slow};
      A_THRESH:       value = {21'd0, now.bank_threshold, 5'd0, now.hit_threshold};
      A_TIMEOUT:      value = {16'd0, now.timeout_period};
      A_STATUS:       value = {31'd0, now.init_done};
      A_MBIST_CTRL:   value = {20'd0, now.mbist_select};
      A_MBIST_STATUS: value = '0;
      default:        value = '0;
    endcase
    if (now.command_address inside {A_CTRL, A_THRESH, A_TIMEOUT, A_MBIST_CTRL}) known &= now.config_known;
    if (now.command_address == A_STATUS) known &= now.quiet & now.init_known;
    if (now.command_address inside {[8'h08 : 8'h0E]}) known = 0;
  endfunction

  function automatic model_t model_step(input model_t now, input bit [3:0] clocked, input bit reset);
    model_t next;
    next = now;
    if (traffic) next.quiet = 0;
    else if (reset && clocked == 4'b1111) next.quiet = 1;
    if (clocked[0]) begin
      next.command_known = 1;
      next.command_address = reg_addr;
      next.command_data = reg_wdata[15:0];
      next.rdata_known = reset || now.hold_known;
      next.rdata = reset ? '0 : now.read_hold;
    end
    if (clocked[1]) begin
      read_value(now, next.hold_known, next.read_hold);
      if (reset) begin
        next.config_known = 1;
        next.force_slow = 0;
        next.force_fast = 0;
        next.hit_threshold = 3'd4;
        next.bank_threshold = 3'd2;
        next.timeout_period = 16'd1024;
        next.mbist_select = '0;
      end else if (!now.command_known) begin
        next.config_known = 0;
      end else begin
        case (now.command_address)
          A_CTRL: begin
            next.force_slow = now.command_data[0];
            next.force_fast = now.command_data[1];
          end
          A_THRESH: begin
            next.hit_threshold = now.command_data[2:0];
            next.bank_threshold = now.command_data[10:8];
          end
          A_TIMEOUT: next.timeout_period = now.command_data;
          A_MBIST_CTRL: next.mbist_select = now.command_data[11:0];
          default: ;
        endcase
      end
    end
    if (clocked[2]) begin
      if (reset) begin
        next.init_known = 1;
        next.init_done = 0;
        next.clear_rows = 0;
      end else if (now.init_known && !now.init_done) begin
        next.clear_rows = now.clear_rows + 1;
        next.init_done = next.clear_rows == TABLE_ROWS;
      end
    end
    if (clocked[3]) begin
      next.ready_known = next.quiet && (reset || now.init_known);
      next.ready = !reset && now.init_done;
    end
    return next;
  endfunction

  // WHAT THE CHECKS SAW
  int shift_edges [4];
  int shift_changes [4];      // shift edges at which a modelled value of the group changed
  int later_changes [4];      // the same, four or more edges after the last clear
  int reset_shift_edges = 0;  // shift edges with rst_n low
  int request_shift_edges = 0;
  int restarts = 0;           // clears sampled in ring states 0 to 2
  int restart_changes = 0;    // changes within four edges of such a clear
  int quiet_capture_changes [2];
  int group2_probes = 0;
  int traffic_changes [2];
  int last_restart = -100;
  bit quiet_capture = 0;      // capture with every enable of the read path low

  initial begin
    for (int g = 0; g < 4; g++) begin
      shift_edges[g] = 0;
      shift_changes[g] = 0;
      later_changes[g] = 0;
    end
    for (int g = 0; g < 2; g++) begin
      quiet_capture_changes[g] = 0;
      traffic_changes[g] = 0;
    end
  end

  function automatic string edge_text(bit [3:0] clocked);
    if (clocked == 4'b1111) return "capture edge";
    return $sformatf("shift edge of group %0d, %0d edges after the clear", $clog2(clocked), edges_since_clear + 1);
  endfunction

  // SCAN EDGE
  // The pins for the coming edge are already driven. The model steps with
  // them, the edge passes, and the outputs are compared just after it.
  task automatic scan_edge();
    bit [3:0]     clocked;
    bit           reset;
    model_t       next;
    logic [35:0]  group0_before;
    logic [254:0] group1_before;
    logic         ready_before;
    bit [3:0]     changed;

    if (!test_mode) fail("bench: scan edge outside test mode");
    reset = !rst_n;
    if (!scan_en) begin
      clocked = 4'b1111;
    end else begin
      if (!ring_known) fail("bench: shift before the first scan_phase_clear");
      clocked = 4'b0001 << ring_state;
    end
    next = model_step(model, clocked, reset);
    changed[0] = next.rdata_known && model.rdata_known && next.rdata != model.rdata;
    changed[1] = next.hold_known && model.hold_known && next.read_hold != model.read_hold;
    changed[2] = next.init_known && model.init_known && next.init_done != model.init_done;
    changed[3] = next.ready_known && model.ready_known && next.ready != model.ready;
    group0_before = group0_pins();
    group1_before = group1_pins();
    ready_before = disp_ready;

    @(posedge scan_clk);
    #0.2;
    edge_count++;
    model = next;

    // Values
    if (model.rdata_known && reg_rdata !== model.rdata)
      fail($sformatf("reg_rdata is %08x, expected %08x (%s)", reg_rdata, model.rdata, edge_text(clocked)));
    if (model.ready_known && disp_ready !== model.ready)
      fail($sformatf("disp_ready is %b, expected %b (%s)", disp_ready, model.ready, edge_text(clocked)));
    if (model.quiet && iss_valid !== 3'd0) fail($sformatf("iss_valid is %b with no load offered", iss_valid));
    if (scan_out !== '0) fail($sformatf("scan_out is %04x, expected 0 in the RTL", scan_out));

    // Stillness
    if (!clocked[0] && group0_pins() !== group0_before)
      fail($sformatf("a group 0 output changed (%s)", edge_text(clocked)));
    if (!clocked[1] && group1_pins() !== group1_before)
      fail($sformatf("a group 1 output changed (%s)", edge_text(clocked)));
    if (!clocked[3] && disp_ready !== ready_before)
      fail($sformatf("disp_ready changed (%s)", edge_text(clocked)));

    // Counts
    if (scan_en) begin
      for (int g = 0; g < 4; g++) begin
        if (!clocked[g]) continue;
        shift_edges[g]++;
        if (changed[g]) begin
          shift_changes[g]++;
          if (edges_since_clear >= 4) later_changes[g]++;
          if (edge_count - last_restart <= 4) restart_changes++;
        end
      end
      if (reset) reset_shift_edges++;
      if (reg_req) request_shift_edges++;
      if (reset && clocked[2] && changed[2]) group2_probes++;
      if (traffic && clocked[0] && iss_valid !== group0_before[35:33]) traffic_changes[0]++;
      if (traffic && clocked[1] && group1_pins() !== group1_before) traffic_changes[1]++;
    end else if (quiet_capture) begin
      if (changed[0]) quiet_capture_changes[0]++;
      if (changed[1]) quiet_capture_changes[1]++;
    end

    // Ring
    if (scan_phase_clear) begin
      if (ring_known && ring_state != 3) begin
        restarts++;
        last_restart = edge_count;
      end
      ring_state = 0;
      ring_known = 1;
      edges_since_clear = 0;
    end else begin
      ring_state = (ring_state + 1) % 4;
      edges_since_clear++;
    end
    #0.3;
  endtask

  // STIMULUS
  localparam bit [7:0] READ_ADDRESSES [10] = '{A_ID, A_CTRL, A_THRESH, A_TIMEOUT, A_STATUS, A_MBIST_CTRL,
                                               A_MBIST_STATUS, 8'h05, 8'h3F, 8'hC4};

  function automatic bit [3:0] next_clocked();
    return scan_en ? 4'b0001 << ring_state : 4'b1111;
  endfunction

  // Every access is a read, so that none clears a counter or starts the
  // BIST engine behind the model's back.
  task automatic drive_register_pins(bit requests);
    bit [7:0] addr;
    do addr = READ_ADDRESSES[urand(0, 9)];
    while (traffic && addr == A_STATUS);
    reg_addr = addr;
    reg_wdata = $urandom;
    if (traffic && addr == A_CTRL) reg_wdata[1:0] = 2'b10;
    reg_we = 1'b0;
    if (!requests) reg_req = 1'b0;
    else if (chance(30)) reg_req = !reg_req;
  endtask

  // Results and events come at random and need not match any load.
  task automatic drive_traffic();
    if (chance(30)) begin
      disp_valid = 4'($urandom);
      disp_thread = 1'($urandom);
      disp_lq_id = {$urandom, $urandom};
      disp_rob_id = $urandom;
      disp_pc_hash = {$urandom, $urandom};
      disp_uop = {8{$urandom}};
    end else begin
      disp_valid = '0;
    end
    flush_valid = chance(4);
    flush_thread = 1'($urandom);
    flush_rob_id = 8'($urandom);
    l1d_res_valid = chance(20) ? 3'($urandom) : 3'd0;
    l1d_res_status = 6'($urandom);
    l1d_res_lq_id = 21'($urandom);
    l1d_res_bank = 6'($urandom);
    l1d_evt_valid = chance(10) ? 2'($urandom) : 2'd0;
    l1d_evt_kind = 2'($urandom);
    l1d_evt_thread = 2'($urandom);
    l1d_evt_fill_id = 8'($urandom);
    l1d_evt_bank = 4'($urandom);
    if (chance(10)) l1d_bank_busy = 4'($urandom);
  endtask

  task automatic traffic_off();
    disp_valid = '0;
    flush_valid = 1'b0;
    l1d_res_valid = '0;
    l1d_evt_valid = '0;
    l1d_bank_busy = '0;
  endtask

  task automatic to_next_edge();
    @(posedge scan_clk);
    #0.5;
  endtask

  // A reset in capture, then the table clear in capture. With no request
  // and no access in flight, every gate of the read path has its functional
  // enable low.
  task automatic capture_restart();
    traffic = 0;
    traffic_off();
    scan_en = 1'b0;
    rst_n = 1'b0;
    repeat (3) begin
      drive_register_pins(0);
      scan_phase_clear = chance(30);
      scan_edge();
    end
    rst_n = 1'b1;
    for (int i = 0; i < TABLE_ROWS + 12; i++) begin
      drive_register_pins(0);
      scan_phase_clear = i == 4 || chance(4);
      quiet_capture = i >= 2;
      scan_edge();
    end
    quiet_capture = 0;
    if (!disp_ready || !model.init_done) fail("table clear did not end in capture");
  endtask

  // Shift with clears at random, rst_n low at random edges that do not
  // clock group 2, requests at random, and now and then a capture edge.
  // A probe puts rst_n low at one group 2 edge near the end.
  task automatic shift_window(int length, bit probe);
    bit probed;
    probed = 0;
    for (int i = 0; i < length; i++) begin
      bit [3:0] clocked;
      scan_en = !chance(4);
      clocked = next_clocked();
      if (!scan_en) rst_n = 1'b1;
      else if (clocked[2]) rst_n = !(probe && !probed && i >= length - 12);
      else rst_n = !chance(40);
      probed |= !rst_n && clocked[2];
      scan_phase_clear = chance(i == 0 ? 50 : 10);
      drive_register_pins(1);
      if (traffic) drive_traffic();
      scan_edge();
    end
    reg_req = 1'b0;
    scan_en = 1'b0;
    scan_phase_clear = 1'b0;
    rst_n = 1'b1;
  endtask

  // Traffic with shift and capture mixed, and short rst_n pulses. The pulses
  // miss group 2, since a new table clear would close dispatch for the rest
  // of the window.
  task automatic traffic_window(int length);
    traffic = 1;
    for (int i = 0; i < length; i++) begin
      scan_en = !chance(10);
      rst_n = !(scan_en && !next_clocked()[2] && chance(4));
      scan_phase_clear = chance(6);
      drive_register_pins(1);
      drive_traffic();
      scan_edge();
    end
    traffic_off();
    reg_req = 1'b0;
    scan_en = 1'b0;
    scan_phase_clear = 1'b0;
    rst_n = 1'b1;
  endtask

  // MODE CHANGES
  task automatic power_on();
    bit [31:0] data;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(8 * scan_period);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready(128, 136, "after power-on");
    reg_access(1'b0, A_ID, '0, data);
    if (data[31:16] !== 16'h4C44) fail($sformatf("ID reads %08x", data));
    id_value = data;
  endtask

  task automatic wait_ready(int earliest, int latest, string what);
    int cycles;
    cycles = 0;
    while (!disp_ready && cycles <= latest) begin
      @(posedge clk);
      #0.05;
      cycles++;
    end
    if (!disp_ready || cycles > latest)
      fail($sformatf("%s disp_ready did not rise within %0d clk cycles after rst_n", what, latest));
    else if (cycles < earliest)
      fail($sformatf("%s disp_ready rose %0d clk cycles after rst_n, expected %0d to %0d", what, cycles, earliest,
                     latest));
  endtask

  task automatic enter_test_mode();
    rst_n = 1'b0;
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    #(5 * scan_period);
    test_mode = 1'b1;
    #(5 * scan_period);
    clocks_held = 1;
    to_next_edge();
  endtask

  task automatic leave_test_mode();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(5 * scan_period);
    test_mode = 1'b0;
    clocks_held = 0;
    #(5 * scan_period);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready(128, 136, "after scan test");
    reg_expect(A_CTRL, 32'h0000_0000, "CTRL after scan test");
    reg_expect(A_THRESH, 32'h0000_0204, "THRESH after scan test");
    reg_expect(A_TIMEOUT, 32'h0000_0400, "TIMEOUT after scan test");
    reg_expect(A_STATUS, 32'h0000_0001, "STATUS after scan test");
  endtask

  // TESTS
  task automatic test_rotation();
    power_on();
    enter_test_mode();
    for (int r = 0; r < rounds; r++) begin
      capture_restart();
      shift_window(urand(24, 72), 1);
    end
    leave_test_mode();

    note($sformatf("shift edges by group %0d %0d %0d %0d, changes %0d %0d %0d %0d, in later rotations %0d %0d %0d %0d",
                   shift_edges[0], shift_edges[1], shift_edges[2], shift_edges[3],
                   shift_changes[0], shift_changes[1], shift_changes[2], shift_changes[3],
                   later_changes[0], later_changes[1], later_changes[2], later_changes[3]));
    note($sformatf("group 2 probes %0d, restarts %0d with %0d changes after them, shift edges with rst_n low %0d, with reg_req high %0d",
                   group2_probes, restarts, restart_changes, reset_shift_edges, request_shift_edges));
    note($sformatf("capture with the read path's enables low: %0d group 0 and %0d group 1 changes",
                   quiet_capture_changes[0], quiet_capture_changes[1]));
    for (int g = 0; g < 4; g++) begin
      if (g != 2 && later_changes[g] == 0) fail($sformatf("no change of group %0d seen in a later rotation", g));
    end
    if (group2_probes < rounds / 2) fail($sformatf("only %0d group 2 probes took effect", group2_probes));
    if (restart_changes == 0) fail("no change seen just after a restart of the ring");
    if (reset_shift_edges == 0 || request_shift_edges == 0) fail("no shift edge with an enable forced high");
    if (quiet_capture_changes[0] == 0 || quiet_capture_changes[1] == 0)
      fail("no change seen in capture with the enables low");
  endtask

  task automatic test_traffic();
    power_on();
    enter_test_mode();
    for (int r = 0; r < rounds; r++) begin
      capture_restart();

      // CTRL.force_fast, so that loads go to the fast picker
      reg_addr = A_CTRL;
      reg_wdata = 32'h0000_0002;
      repeat (2) scan_edge();

      traffic_window(urand(400, 700));
    end
    capture_restart();
    leave_test_mode();

    note($sformatf("issue outputs changed at %0d group 0 and %0d group 1 shift edges",
                   traffic_changes[0], traffic_changes[1]));
    if (traffic_changes[0] == 0 || traffic_changes[1] == 0) fail("traffic never reached the issue port in shift");
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($urandom(seed));
    model = '{default: 0};
    note($sformatf("test %s seed %0d rounds %0d clk %0.3f ns", test_name, seed, rounds, clk_period));
    if (test_name == "rotation") test_rotation();
    else if (test_name == "traffic") test_traffic();
    else fail($sformatf("unknown test %s", test_name));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #1000000;
    fail("watchdog: run exceeded 1 ms of simulated time");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
