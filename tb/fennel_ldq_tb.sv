`timescale 1ns/1ps

module fennel_ldq_tb;

  // LOAD STATES
  localparam int ST_QUEUED = 0;
  localparam int ST_ISSUED = 1;
  localparam int ST_WAIT = 2;
  localparam int ST_DONE = 3;
  localparam int ST_KILLED = 4;

  localparam int RES_HIT = 0;
  localparam int RES_MISS = 1;
  localparam int RES_CONFLICT = 2;
  localparam int RES_NONE = 3;   // in a plan: the L1D sends no result

  localparam int STEER_UNKNOWN = 0;
  localparam int STEER_FAST = 1;
  localparam int STEER_SLOW = 2;

  localparam int NEVER = 32'h3fff_ffff;
  localparam int HIST = 256;

  // REGISTER ADDRESSES
  localparam bit [7:0] A_ID = 8'h00;
  localparam bit [7:0] A_CTRL = 8'h01;
  localparam bit [7:0] A_THRESH = 8'h02;
  localparam bit [7:0] A_TIMEOUT = 8'h03;
  localparam bit [7:0] A_STATUS = 8'h04;
  localparam bit [7:0] A_CNT_DISPATCHED = 8'h08;
  localparam bit [7:0] A_CNT_ISSUED = 8'h09;
  localparam bit [7:0] A_CNT_MOVED = 8'h0A;
  localparam bit [7:0] A_CNT_REQUEUED = 8'h0B;
  localparam bit [7:0] A_CNT_TIMEOUT = 8'h0C;
  localparam bit [7:0] A_CNT_TRAIN_DROP = 8'h0D;
  localparam bit [7:0] A_CNT_FLUSHED = 8'h0E;
  localparam bit [7:0] A_MBIST_CTRL = 8'h10;
  localparam bit [7:0] A_MBIST_STATUS = 8'h11;

  class Load;
    bit        thread;
    bit [6:0]  lq;
    bit [7:0]  rob;
    bit [8:0]  pc;
    bit [63:0] uop;
    int        seq;
    int        slot;
    int        disp_cyc = -1;
    int        state = ST_QUEUED;
    int        issues;
    int        issue_cyc[$];
    bit        bank_seen;
    bit [1:0]  bank;
    bit [1:0]  true_bank;
    int        res_cyc = -1;
    bit        key_fill;
    bit [3:0]  fill_id;
    bit [1:0]  key_bank;
    int        ready_lb = NEVER;    // earliest reissue from an event or a ready-at-once write
    int        timeout_lb = NEVER;  // earliest reissue from the timeout
    int        wake_cyc = -1;
    bit        lost;
    bit        after_kill;          // covered, may still reach the issue port
    int        kill_cyc = -1;
    int        kill_until = -1;
    int        steer = STEER_UNKNOWN;
    bit        field_known;
    bit [7:0]  field;
    bit        confident;
    int        plan_status[$];
    int        plan_bank[$];
    int        plan_delay[$];
    int        plan_fill[$];
    bit        skip_result;
    bit        wrong_tag;
  endclass

  class Group;
    int  at_cyc;
    bit  thread;
    Load slot_load[4];
    int  accept_cyc = -1;
  endclass

  class Event;
    int       at_cyc;
    int       slot = -1;   // event port 0 or 1, or the first free one
    bit       kind;
    bit       thread;
    bit [3:0] fill;
    bit [1:0] bank;
  endclass

  // PINS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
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
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_phase_clear = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         mbist_mode = 1'b0;

  fennel_ldq dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .disp_valid       (disp_valid),
    .disp_thread      (disp_thread),
    .disp_lq_id       (disp_lq_id),
    .disp_rob_id      (disp_rob_id),
    .disp_pc_hash     (disp_pc_hash),
    .disp_uop         (disp_uop),
    .disp_ready       (disp_ready),
    .flush_valid      (flush_valid),
    .flush_thread     (flush_thread),
    .flush_rob_id     (flush_rob_id),
    .iss_valid        (iss_valid),
    .iss_thread       (iss_thread),
    .iss_lq_id        (iss_lq_id),
    .iss_rob_id       (iss_rob_id),
    .iss_uop          (iss_uop),
    .iss_bank         (iss_bank),
    .l1d_res_valid    (l1d_res_valid),
    .l1d_res_status   (l1d_res_status),
    .l1d_res_lq_id    (l1d_res_lq_id),
    .l1d_res_fill_id  (l1d_res_fill_id),
    .l1d_res_bank     (l1d_res_bank),
    .l1d_evt_valid    (l1d_evt_valid),
    .l1d_evt_kind     (l1d_evt_kind),
    .l1d_evt_thread   (l1d_evt_thread),
    .l1d_evt_fill_id  (l1d_evt_fill_id),
    .l1d_evt_bank     (l1d_evt_bank),
    .l1d_bank_busy    (l1d_bank_busy),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_phase_clear (scan_phase_clear),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .mbist_mode       (mbist_mode)
  );

  // RUN SETTINGS
  string test_name = "workload";
  int    seed = 1;
  int    fast_entries = 24;
  real   clk_period = 1.25;
  real   reg_period = 5.0;
  real   scan_period = 10.0;
  int    errors = 0;
  int    cyc = 0;
  int    trace_first = -1;
  int    trace_last = -1;

  // CLOCKS
  // The slow clocks start off the core clock's edges, so the crossings see a
  // phase that the commensurate periods would otherwise fix at zero.
  bit clocks_held = 0;   // clk and reg_clk stopped low, for scan test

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
    $display("BENCH FAIL cycle %0d: %s", cyc, msg);
    if (errors >= 40) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string msg);
    $display("[%0d] %s", cyc, msg);
  endfunction

  function automatic int urand(int lo, int hi);
    if (hi <= lo) return lo;
    return int'($urandom_range(hi, lo));
  endfunction

  function automatic bit chance(int pct);
    return int'($urandom_range(99, 0)) < pct;
  endfunction

  function automatic bit rob_covered(bit [7:0] rob, bit [7:0] flush_rob);
    if (rob[7] == flush_rob[7]) return rob[6:0] >= flush_rob[6:0];
    return rob[6:0] < flush_rob[6:0];
  endfunction

  function automatic bit [7:0] train_update(bit [7:0] field, int status, bit [1:0] result_bank);
    int hit_count;
    int bank_count;
    bit [1:0] bank;
    hit_count = field[7:5];
    bank_count = field[4:2];
    bank = field[1:0];
    if (status == RES_MISS) hit_count = 0;
    else if (status != RES_CONFLICT && hit_count < 7) hit_count++;
    if (result_bank == bank) begin
      if (status == RES_CONFLICT) begin
        if (bank_count > 0) bank_count--;
      end else if (bank_count < 7) begin
        bank_count++;
      end
    end else begin
      bank = result_bank;
      bank_count = 0;
    end
    return {hit_count[2:0], bank_count[2:0], bank};
  endfunction

  // KNOBS
  int k_offer = 0;            // percent of ready cycles with a group
  int k_group_min = 1;
  int k_group_max = 4;
  bit k_contiguous = 0;
  bit k_alternate = 1;
  int k_threads = 3;          // mask of threads that dispatch
  int k_rob_gap = 2;
  int k_miss = 0;
  int k_conflict = 0;
  bit k_busy_conflict = 1;    // a load that meets a busy bank gets a conflict
  int k_res_bank_random = 0;
  int k_fill_same = 20;
  int k_fill_delay_max = 20;
  int k_fill_share = 20;
  int k_fill_lost = 0;
  int k_fill_extra = 0;
  int k_busy = 0;
  int k_busy_len_max = 20;
  int k_bankfree_extra = 0;
  bit k_no_bankfree = 0;      // a busy period ends without its bank-free event
  int k_flush = 0;
  int k_skip_covered = 50;
  int k_spurious_result = 0;
  bit k_junk = 1;
  int k_one_bank = -1;        // every load uses this bank
  bit k_stall_ok = 0;
  bit k_checks = 0;           // outputs are judged

  // RENAME STATE
  int  next_seq[2];
  int  lq_free[2][$];
  bit  next_thread = 0;
  bit [1:0] pc_bank[2][512];
  int  pc_pool[2][$];

  // SCOREBOARD
  int  issued_live[4];        // loads in flight that have issued, by bank
  int  bank_issues[4];        // loads at the issue port, by bank
  Load by_tag[256];
  Load killed_q[$];
  Load pipe_rec[8][3];
  Load bank_pending[$];
  Group dir_q[$];
  Event evt_q[$];
  int  live_count = 0;
  int  last_progress = 0;

  // L1D MODEL
  int  fill_state[2][16];     // 0 free, 1 pending
  int  fill_due[2][16];
  bit  fill_lost[2][16];
  int  bankfree_due[$];
  int  bankfree_bank[$];
  bit [3:0] busy_now = '0;
  int  busy_end[4];
  int  busy_force[4];
  bit [3:0] busy_hist[HIST];
  int  issue_hist[HIST];

  // RESET TRACKING
  int  core_rst_cmd = 0;
  int  rst_fall_cyc = 0;
  int  rst_rise_cyc = -1;
  bit  waiting_ready = 0;
  bit  ready_seen = 0;

  // EXPECTED COUNTS
  longint n_disp;
  longint n_issue;
  longint n_moved;
  longint n_flushed;
  longint n_to_min;
  longint n_to_max;
  longint rq_min;
  longint rq_max;
  longint n_results;
  int     tq[4];
  longint drop[4];
  bit     exp_tag_error;
  int     steer_now = STEER_UNKNOWN;
  bit     steer_model = 0;
  bit [7:0] table_model[2][512];
  int     th_hit = 4;
  int     th_bank = 2;
  bit     force_slow = 0;
  bit     force_fast = 0;
  int     timeout_period = 1024;
  longint window_issues;
  bit     window_on = 0;

  // MODE RULE
  // The environment must keep this rule, so a violation is a bench error.
  realtime rst_low_since = 0;
  realtime reg_rst_low_since = 0;
  realtime mode_changed_at = 0;
  bit      mode_rule_armed = 0;

  always @(rst_n or reg_rst_n) begin
    if (!rst_n && rst_low_since < 0) rst_low_since = $realtime;
    if (rst_n) rst_low_since = -1;
    if (!reg_rst_n && reg_rst_low_since < 0) reg_rst_low_since = $realtime;
    if (reg_rst_n) reg_rst_low_since = -1;
    if (mode_rule_armed && (rst_n || reg_rst_n)) begin
      realtime need;
      need = test_mode ? 4 * scan_period : 4 * reg_period;
      assert ($realtime - mode_changed_at >= need)
        else fail("reset released less than four cycles after a mode change");
    end
  end

  bit prev_test_mode = 1'b0;
  bit prev_mbist_mode = 1'b0;

  always @(test_mode or mbist_mode) begin
    if (mode_rule_armed && (test_mode !== prev_test_mode || mbist_mode !== prev_mbist_mode)) begin
      assert (!rst_n && !reg_rst_n)
        else fail("test_mode or mbist_mode changed outside reset");
      assert (!(test_mode && mbist_mode))
        else fail("test_mode and mbist_mode both set");
      assert (rst_low_since >= 0 && $realtime - rst_low_since >= 4 * scan_period)
        else fail("mode changed less than four cycles into rst_n");
      assert (reg_rst_low_since >= 0 && $realtime - reg_rst_low_since >= 4 * scan_period)
        else fail("mode changed less than four cycles into reg_rst_n");
      mode_changed_at = $realtime;
    end
    prev_test_mode = test_mode;
    prev_mbist_mode = mbist_mode;
  end

  // RENAME
  function automatic void rename_reset();
    for (int t = 0; t < 2; t++) begin
      lq_free[t].delete();
      for (int i = 0; i < 128; i++) lq_free[t].push_back(i);
    end
    for (int i = 0; i < 256; i++) by_tag[i] = null;
    live_count = 0;
  endfunction

  function automatic void pcs_setup(int count);
    for (int t = 0; t < 2; t++) begin
      int used[512];
      pc_pool[t].delete();
      for (int i = 0; i < 512; i++) used[i] = 0;
      for (int i = 0; i < count; i++) begin
        int pc;
        do pc = urand(0, 511); while (used[pc]);
        used[pc] = 1;
        pc_pool[t].push_back(pc);
        pc_bank[t][pc] = 2'(i % 4);
      end
    end
  endfunction

  function automatic int oldest_seq(bit thread);
    int oldest;
    oldest = next_seq[thread];
    for (int i = 0; i < 128; i++) begin
      Load l;
      l = by_tag[{thread, 7'(i)}];
      if (l != null && l.seq < oldest) oldest = l.seq;
    end
    return oldest;
  endfunction

  int fresh_used[2][512];

  // A PC that no load has used since the last table clear
  function automatic int fresh_pc(bit thread);
    int pc;
    bit in_pool;
    do begin
      pc = urand(0, 511);
      in_pool = 0;
      foreach (pc_pool[thread][i]) if (pc_pool[thread][i] == pc) in_pool = 1;
    end while (in_pool || fresh_used[thread][pc]);
    fresh_used[thread][pc] = 1;
    return pc;
  endfunction

  function automatic Load new_load(bit thread, int pc, int slot);
    Load l;
    l = new();
    l.thread = thread;
    l.pc = 9'(pc);
    l.slot = slot;
    l.uop = {$urandom, $urandom};
    l.true_bank = k_one_bank >= 0 ? 2'(k_one_bank) : pc_bank[thread][pc];
    return l;
  endfunction

  // Rename numbering is given at acceptance, so directed loads built ahead
  // of time still get ROB and queue indices in program order.
  function automatic bit number_load(Load l, int oldest);
    int gap;
    if (lq_free[l.thread].size() == 0) return 0;
    gap = urand(0, k_rob_gap);
    if (next_seq[l.thread] + gap - oldest > 110) gap = 0;
    if (next_seq[l.thread] + gap - oldest > 110) return 0;
    l.seq = next_seq[l.thread] + gap;
    next_seq[l.thread] = l.seq + 1;
    l.rob = 8'(l.seq);
    l.lq = 7'(lq_free[l.thread].pop_front());
    return 1;
  endfunction

  function automatic void drive_group_junk();
    disp_valid = k_junk ? 4'($urandom) : 4'd0;
    disp_thread = 1'($urandom);
    disp_lq_id = 28'($urandom);
    disp_rob_id = $urandom;
    disp_pc_hash = {4'($urandom), $urandom};
    for (int s = 0; s < 4; s++) disp_uop[64*s +: 64] = {$urandom, $urandom};
  endfunction

  function automatic void accept_load(Load l);
    l.disp_cyc = cyc;
    l.state = ST_QUEUED;
    l.ready_lb = cyc + 5;
    l.steer = steer_now;
    if (steer_model) begin
      l.field_known = 1;
      l.field = table_model[l.thread][l.pc];
      if (force_slow) l.confident = 0;
      else if (force_fast) l.confident = 1;
      else l.confident = (int'(l.field[7:5]) >= th_hit) && (int'(l.field[4:2]) >= th_bank);
      l.steer = l.confident ? STEER_FAST : STEER_SLOW;
    end
    n_disp++;
    if (!rst_n) begin
      // Accepted while the core reset is already on its way in
      l.state = ST_KILLED;
      lq_free[l.thread].push_back(l.lq);
      return;
    end
    by_tag[{l.thread, l.lq}] = l;
    live_count++;
    last_progress = cyc;
    if (age_check) age_q.push_back(l);
  endfunction

  function automatic void do_dispatch();
    Load loads[4];
    bit  thread;
    int  oldest;
    int  count;
    for (int s = 0; s < 4; s++) loads[s] = null;
    disp_this_cycle = 0;
    drive_group_junk();
    if (!disp_ready || test_mode) return;
    disp_valid = 4'd0;
    if (mbist_mode) return;

    // Directed group
    if (dir_q.size() > 0 && dir_q[0].at_cyc <= cyc) begin
      Group g;
      g = dir_q.pop_front();
      thread = g.thread;
      oldest = oldest_seq(thread);
      for (int s = 0; s < 4; s++) begin
        if (g.slot_load[s] != null) begin
          g.slot_load[s].thread = thread;
          if (!number_load(g.slot_load[s], oldest)) begin
            fail("directed group found no free load-queue index");
            g.slot_load[s] = null;
          end
          loads[s] = g.slot_load[s];
        end
      end
      g.accept_cyc = cyc;
    end else if (dir_q.size() == 0 && k_offer > 0 && chance(k_offer) && rst_n) begin
      int n;
      int mask;
      thread = k_alternate ? next_thread : 1'($urandom);
      if (!k_threads[thread]) thread = ~thread;
      if (!k_threads[thread]) return;
      oldest = oldest_seq(thread);
      n = urand(k_group_min, k_group_max);
      if (k_contiguous) mask = (1 << n) - 1;
      else begin
        mask = 0;
        while ($countones(mask) < n) mask |= 1 << urand(0, 3);
      end
      for (int s = 0; s < 4; s++) begin
        if (mask[s]) begin
          Load l;
          int pc;
          pc = pc_pool[thread][urand(0, pc_pool[thread].size() - 1)];
          l = new_load(thread, pc, s);
          if (number_load(l, oldest)) loads[s] = l;
        end
      end
    end else begin
      return;
    end

    count = 0;
    disp_thread = thread;
    disp_this_cycle = 0;
    for (int s = 0; s < 4; s++) begin
      if (loads[s] != null) begin
        disp_valid[s] = 1'b1;
        disp_lq_id[7*s +: 7] = loads[s].lq;
        disp_rob_id[8*s +: 8] = loads[s].rob;
        disp_pc_hash[9*s +: 9] = loads[s].pc;
        disp_uop[64*s +: 64] = loads[s].uop;
        loads[s].slot = s;
        accept_load(loads[s]);
        count++;
        disp_this_cycle++;
      end
    end
    if (count > 0) next_thread = ~thread;
  endfunction

  // FLUSH
  function automatic void kill_load(Load l, int flush_cyc);
    if (l.issues > 0) issued_live[l.bank]--;
    l.kill_cyc = flush_cyc;
    n_flushed++;
    // requeue bounds for a load that leaves without retiring
    if (l.issues > 0) begin
      rq_min += l.issues - 1 + (l.steer == STEER_SLOW ? 1 : 0);
      rq_max += l.issues - 1 + (l.steer != STEER_FAST ? 1 : 0);
    end
    if (l.state == ST_WAIT || (l.state == ST_QUEUED && l.steer != STEER_FAST)) rq_max++;
    if (l.state == ST_WAIT && timeout_period != 0 && flush_cyc >= l.res_cyc + 2 * timeout_period) n_to_max++;
    if (l.state == ST_QUEUED || l.state == ST_WAIT) begin
      l.after_kill = 1;
      l.kill_until = flush_cyc + 2;
      killed_q.push_back(l);
    end
    l.state = ST_KILLED;
    by_tag[{l.thread, l.lq}] = null;
    lq_free[l.thread].push_back(l.lq);
    live_count--;
    last_progress = cyc;
    for (int i = 0; i < age_q.size(); i++) begin
      if (age_q[i] == l) begin
        age_q.delete(i);
        break;
      end
    end
  endfunction

  int  flush_sched_thread[int];
  int  flush_sched_seq[int];
  Load flush_sched_load[int];
  int  flush_sched_mode[int];
  int  last_flush_cyc = -1;

  function automatic void apply_flush(bit thread, int fseq);
    bit [7:0] frob;
    frob = 8'(fseq);
    flush_valid = 1'b1;
    flush_thread = thread;
    flush_rob_id = frob;
    last_flush_cyc = cyc;
    for (int i = 0; i < 128; i++) begin
      Load l;
      l = by_tag[{thread, 7'(i)}];
      if (l != null) begin
        if ((l.seq >= fseq) != rob_covered(l.rob, frob)) begin
          fail($sformatf("bench keeps the ROB window too wide: seq %0d flush %0d", l.seq, fseq));
        end
        if (l.seq >= fseq) kill_load(l, cyc);
      end
    end
    if (fseq < next_seq[thread]) next_seq[thread] = fseq;
  endfunction

  function automatic void do_flush();
    flush_valid = 1'b0;
    flush_thread = 1'($urandom);
    flush_rob_id = 8'($urandom);
    if (!rst_n) begin
      flush_valid = 1'($urandom);
      return;
    end
    if (test_mode || mbist_mode) return;
    if (flush_sched_load.exists(cyc)) begin
      Load l;
      int mode;
      l = flush_sched_load[cyc];
      mode = flush_sched_mode[cyc];
      flush_sched_load.delete(cyc);
      flush_sched_mode.delete(cyc);
      // 1 covers the load, 0 only what is younger, 2 the other thread
      if (mode == 1 && l.disp_cyc >= 0) apply_flush(l.thread, l.seq);
      else if (mode == 2) apply_flush(!l.thread, next_seq[!l.thread]);
      else apply_flush(l.thread, next_seq[l.thread]);
    end else if (flush_sched_thread.exists(cyc)) begin
      apply_flush(1'(flush_sched_thread[cyc]), flush_sched_seq[cyc]);
      flush_sched_thread.delete(cyc);
      flush_sched_seq.delete(cyc);
    end else if (k_flush > 0 && chance(k_flush)) begin
      bit thread;
      int oldest;
      int fseq;
      int pick;
      Load cand[$];
      thread = 1'($urandom);
      oldest = oldest_seq(thread);
      for (int i = 0; i < 128; i++) if (by_tag[{thread, 7'(i)}] != null) cand.push_back(by_tag[{thread, 7'(i)}]);
      pick = urand(0, 99);
      if (cand.size() > 0 && pick < 60) fseq = cand[urand(0, cand.size() - 1)].seq;
      else if (pick < 75) fseq = next_seq[thread];
      else fseq = urand(oldest, next_seq[thread]);
      if (fseq < next_seq[thread] - 110) fseq = next_seq[thread] - 110;
      apply_flush(thread, fseq);
    end
  endfunction

  // ISSUE CHECKS
  function automatic bit payload_match(Load l, int k);
    return l.thread == iss_thread[k] && l.lq == iss_lq_id[7*k +: 7] && l.rob == iss_rob_id[8*k +: 8]
           && l.uop == iss_uop[64*k +: 64];
  endfunction

  function automatic void sample_issue();
    bit [3:0] banks;
    int count;
    Load age_picked[$];
    banks = 4'd0;
    count = 0;
    for (int k = 0; k < 3; k++) pipe_rec[cyc & 7][k] = null;

    // Covered loads past their window
    for (int i = killed_q.size() - 1; i >= 0; i--) if (killed_q[i].kill_until < cyc) killed_q.delete(i);

    issue_hist[cyc % HIST] = 0;
    if (test_mode || !k_checks) return;

    if (!rst_n && cyc >= rst_fall_cyc + 3) begin
      if (iss_valid != 3'd0) fail("iss_valid during core reset");
      if (disp_ready) fail("disp_ready during core reset");
    end

    for (int k = 0; k < 3; k++) begin
      Load l;
      bit [1:0] bank;
      bit [7:0] tag;
      bit found;
      if (!iss_valid[k]) continue;
      count++;
      n_issue++;
      bank = iss_bank[2*k +: 2];
      tag = {iss_thread[k], iss_lq_id[7*k +: 7]};
      if (banks[bank]) fail($sformatf("two loads of bank %0d issued in one cycle", bank));
      banks[bank] = 1'b1;
      bank_issues[bank]++;
      if (rst_rise_cyc >= 0 && cyc - 2 > rst_rise_cyc && busy_hist[(cyc - 2) % HIST][bank])
        fail($sformatf("pipe %0d issued a load of bank %0d two cycles after the bank was busy", k, bank));

      found = 0;
      for (int i = 0; i < killed_q.size(); i++) begin
        if (payload_match(killed_q[i], k)) begin
          l = killed_q[i];
          killed_q.delete(i);
          found = 1;
          break;
        end
      end
      if (found) begin
        pipe_rec[cyc & 7][k] = l;
        l.issues++;
        l.issue_cyc.push_back(cyc);
        if (l.bank_seen && l.bank != bank) fail($sformatf("covered load lq %0d changed its bank", l.lq));
        continue;
      end

      l = by_tag[tag];
      if (l == null) begin
        fail($sformatf("pipe %0d issued thread %0d lq %0d rob %02x, which is not in flight", k, tag[7],
                       tag[6:0], iss_rob_id[8*k +: 8]));
        continue;
      end
      if (!payload_match(l, k)) begin
        fail($sformatf("pipe %0d payload of thread %0d lq %0d differs from dispatch (rob %02x/%02x uop %016x/%016x)",
                       k, l.thread, l.lq, iss_rob_id[8*k +: 8], l.rob, iss_uop[64*k +: 64], l.uop));
        continue;
      end
      if (l.state == ST_ISSUED) begin
        fail($sformatf("thread %0d lq %0d issued again before its result", l.thread, l.lq));
        continue;
      end
      if (l.state == ST_QUEUED && cyc < l.ready_lb)
        fail($sformatf("thread %0d lq %0d issued %0d cycles after dispatch", l.thread, l.lq, cyc - l.disp_cyc));
      if (l.state == ST_WAIT) begin
        if (cyc < l.ready_lb && cyc < l.timeout_lb) begin
          if (l.ready_lb == NEVER)
            fail($sformatf("thread %0d lq %0d reissued %0d cycles after its result with no matching event",
                           l.thread, l.lq, cyc - l.res_cyc));
          else
            fail($sformatf("thread %0d lq %0d reissued at %0d, earliest is %0d", l.thread, l.lq, cyc, l.ready_lb));
        end
        if (l.ready_lb > cyc) begin
          n_to_min++;
          n_to_max++;
        end else if (timeout_period != 0 && l.wake_cyc >= l.res_cyc + 2 * timeout_period) begin
          n_to_max++;
        end
        if (l.lost) free_lost_fill(l);
      end
      if (l.bank_seen && l.bank != bank)
        fail($sformatf("thread %0d lq %0d reissued with bank %0d, first issue had %0d", l.thread, l.lq, bank, l.bank));
      if (l.field_known && l.field[1:0] != bank)
        fail($sformatf("thread %0d lq %0d pc %0d issued with bank %0d, table gives %0d (field %02x)", l.thread, l.lq, l.pc, bank,
                       l.field[1:0], l.field));
      // Every load that has issued is placed, so these never pass the 32
      // slow-queue entries of their bank.
      if (l.issues == 0) begin
        issued_live[bank]++;
        if (issued_live[bank] > 32)
          fail($sformatf("%0d loads of bank %0d in flight, more than its 32 slow-queue entries", issued_live[bank], bank));
      end
      if (age_check) begin
        if (l.issues != 0 || !l.field_known || !l.confident) fail("age check met a load that is not a first confident issue");
        age_picked.push_back(l);
      end
      l.bank_seen = 1;
      l.bank = bank;
      l.state = ST_ISSUED;
      l.issues++;
      l.issue_cyc.push_back(cyc);
      pipe_rec[cyc & 7][k] = l;
      last_progress = cyc;
    end
    if (age_check) check_age(age_picked, banks);
    issue_hist[cyc % HIST] = count;
    if (window_on) window_issues += count;
  endfunction

  // Picker age order, judged while every load in flight is a confident load
  // on its first issue with a known bank: a bank's loads leave oldest first,
  // and a bank whose oldest load is older than a picked one was not eligible.
  bit age_check = 0;
  Load age_q[$];

  function automatic bit older(Load a, Load b);
    return a.disp_cyc < b.disp_cyc || (a.disp_cyc == b.disp_cyc && a.slot < b.slot);
  endfunction

  // Covered loads still at the issue port take their bank's pick too.
  function automatic void check_age(Load picked[$], bit [3:0] issued_banks);
    Load head[4];
    for (int b = 0; b < 4; b++) head[b] = null;
    foreach (age_q[i]) begin
      Load y;
      y = age_q[i];
      if (head[y.field[1:0]] == null || older(y, head[y.field[1:0]])) head[y.field[1:0]] = y;
    end
    foreach (picked[i]) begin
      Load x;
      x = picked[i];
      if (head[x.field[1:0]] != null && older(head[x.field[1:0]], x))
        fail($sformatf("thread %0d lq %0d (dispatched %0d) picked ahead of thread %0d lq %0d of bank %0d (dispatched %0d), last flush %0d",
                       x.thread, x.lq, x.disp_cyc, head[x.field[1:0]].thread, head[x.field[1:0]].lq, x.field[1:0],
                       head[x.field[1:0]].disp_cyc, last_flush_cyc));
      for (int b = 0; b < 4; b++) begin
        if (!issued_banks[b] && head[b] != null && older(head[b], x) && !busy_hist[(cyc - 2) % HIST][b])
          fail($sformatf("oldest load of bank %0d (thread %0d lq %0d, dispatched %0d) passed over for thread %0d lq %0d of bank %0d (dispatched %0d), last flush %0d",
                         b, head[b].thread, head[b].lq, head[b].disp_cyc, x.thread, x.lq, x.field[1:0], x.disp_cyc, last_flush_cyc));
      end
    end
    foreach (picked[i]) begin
      for (int j = 0; j < age_q.size(); j++) begin
        if (age_q[j] == picked[i]) begin
          age_q.delete(j);
          break;
        end
      end
    end
  endfunction

  function automatic void check_ready();
    if (test_mode || !k_checks) return;
    if (mbist_mode && cyc >= rst_fall_cyc + 3 && disp_ready) fail("disp_ready in mbist mode");
    if (rst_n && waiting_ready) begin
      if (disp_ready) begin
        int d;
        d = cyc - rst_rise_cyc;
        if (d < 128 || d > 136) fail($sformatf("disp_ready rose %0d cycles after rst_n", d));
        waiting_ready = 0;
        ready_seen = 1;
      end else if (cyc - rst_rise_cyc > 136) begin
        fail("disp_ready did not rise within 136 cycles of rst_n");
        waiting_ready = 0;
      end
    end
  endfunction

  // BANK BUSY
  function automatic bit bankfree_owed(int bank);
    foreach (bankfree_bank[i]) if (bankfree_bank[i] == bank) return 1;
    return 0;
  endfunction

  function automatic void do_busy();
    bit [3:0] next;
    if (!rst_n) begin
      busy_now = k_junk ? 4'($urandom) : 4'd0;
      for (int b = 0; b < 4; b++) busy_end[b] = 0;
      l1d_bank_busy = busy_now;
      busy_hist[cyc % HIST] = busy_now;
      return;
    end
    next = busy_now;
    for (int b = 0; b < 4; b++) begin
      if (busy_force[b] >= 0) next[b] = busy_force[b][0];
      else if (busy_now[b]) next[b] = cyc < busy_end[b];
      else if (k_busy > 0 && chance(k_busy) && !bankfree_owed(b)) begin
        next[b] = 1'b1;
        busy_end[b] = cyc + urand(1, k_busy_len_max);
      end
      if (busy_now[b] && !next[b] && !k_no_bankfree) begin
        bankfree_due.push_back(cyc);
        bankfree_bank.push_back(b);
      end
    end
    busy_now = next;
    if (k_bankfree_extra > 0 && chance(k_bankfree_extra)) begin
      int b;
      b = urand(0, 3);
      if (!busy_now[b]) begin
        bankfree_due.push_back(cyc);
        bankfree_bank.push_back(b);
      end
    end
    l1d_bank_busy = busy_now;
    busy_hist[cyc % HIST] = busy_now;
  endfunction

  // RESULTS
  function automatic void retire(Load l);
    if (l.issues > 0) issued_live[l.bank]--;
    l.state = ST_DONE;
    by_tag[{l.thread, l.lq}] = null;
    lq_free[l.thread].push_back(l.lq);
    live_count--;
    rq_min += l.issues - 1 + (l.steer == STEER_SLOW ? 1 : 0);
    rq_max += l.issues - 1 + (l.steer != STEER_FAST ? 1 : 0);
    last_progress = cyc;
  endfunction

  function automatic int alloc_fill(bit thread, int delay, bit lost);
    int pending[$];
    int free_ids[$];
    for (int f = 0; f < 16; f++) begin
      if (fill_state[thread][f] == 0) free_ids.push_back(f);
      else if (!fill_lost[thread][f]) pending.push_back(f);
    end
    if (!lost && pending.size() > 0 && (chance(k_fill_share) || free_ids.size() == 0))
      return pending[urand(0, pending.size() - 1)];
    if (free_ids.size() > 0) begin
      int f;
      f = free_ids[urand(0, free_ids.size() - 1)];
      fill_state[thread][f] = 1;
      fill_due[thread][f] = cyc + delay;
      fill_lost[thread][f] = lost;
      return f;
    end
    if (pending.size() > 0) return pending[urand(0, pending.size() - 1)];
    fail("L1D model ran out of fill buffers");
    return 0;
  endfunction

  function automatic int count_waiters(bit thread, int fill);
    int n;
    n = 0;
    for (int i = 0; i < 128; i++) begin
      Load w;
      w = by_tag[{thread, 7'(i)}];
      if (w != null && w.state == ST_WAIT && w.key_fill && w.fill_id == fill) n++;
    end
    return n;
  endfunction

  function automatic void free_lost_fill(Load l);
    l.lost = 0;
    if (fill_lost[l.thread][l.fill_id] && count_waiters(l.thread, l.fill_id) <= 1) begin
      fill_state[l.thread][l.fill_id] = 0;
      fill_lost[l.thread][l.fill_id] = 0;
    end
  endfunction

  int train_requests;

  function automatic void do_results();
    train_requests = 0;
    for (int k = 0; k < 3; k++) begin
      Load l;
      int status;
      bit [1:0] rbank;
      bit [3:0] fill;
      int delay;
      bit lost;
      l = pipe_rec[(cyc - 4) & 7][k];
      pipe_rec[(cyc - 4) & 7][k] = null;
      l1d_res_valid[k] = 1'b0;
      l1d_res_status[2*k +: 2] = 2'($urandom);
      l1d_res_lq_id[7*k +: 7] = 7'($urandom);
      l1d_res_fill_id[4*k +: 4] = 4'($urandom);
      l1d_res_bank[2*k +: 2] = 2'($urandom);
      if (!rst_n) begin
        l1d_res_valid[k] = k_junk ? 1'($urandom) : 1'b0;
        continue;
      end
      if (test_mode || mbist_mode) continue;
      if (l == null) begin
        if (k_spurious_result > 0 && chance(k_spurious_result)) begin
          l1d_res_valid[k] = 1'b1;
          l1d_res_status[2*k +: 2] = 2'(urand(0, 2));
        end
        continue;
      end
      if (l.after_kill && l.state == ST_KILLED && chance(k_skip_covered)) continue;
      if (l.state == ST_ISSUED && l.plan_status.size() > 0 && l.plan_status[0] == RES_NONE) begin
        void'(l.plan_status.pop_front());
        if (l.plan_bank.size() > 0) void'(l.plan_bank.pop_front());
        if (l.plan_delay.size() > 0) void'(l.plan_delay.pop_front());
        l.skip_result = 1;
      end
      if (l.skip_result && l.state == ST_ISSUED) begin
        // idle fields that match the load, so only the valid bit tells
        l1d_res_lq_id[7*k +: 7] = l.lq;
        l1d_res_status[2*k +: 2] = 2'(RES_HIT);
        l.skip_result = 0;
        exp_tag_error = 1;
        retire(l);
        continue;
      end

      // Status and bank
      rbank = l.true_bank;
      if (k_res_bank_random > 0 && chance(k_res_bank_random)) rbank = 2'(urand(0, 3));
      delay = urand(1, k_fill_delay_max);
      if (chance(k_fill_same)) delay = 0;
      lost = k_fill_lost > 0 && chance(k_fill_lost);
      if (l.plan_status.size() > 0) begin
        status = l.plan_status.pop_front();
        if (l.plan_bank.size() > 0) rbank = 2'(l.plan_bank.pop_front());
        if (l.plan_delay.size() > 0) delay = l.plan_delay.pop_front();
        lost = delay < 0;
        if (delay < 0) delay = 0;
      end else begin
        int r;
        r = urand(0, 99);
        if (r < k_miss) status = RES_MISS;
        else if (r < k_miss + k_conflict) status = RES_CONFLICT;
        else status = RES_HIT;
        if (k_busy_conflict && (busy_hist[(cyc - 5) % HIST][rbank] || busy_hist[(cyc - 4) % HIST][rbank]))
          status = RES_CONFLICT;
      end
      fill = 4'(urand(0, 15));
      if (status == RES_MISS && l.plan_fill.size() > 0) begin
        fill = 4'(l.plan_fill.pop_front());
        if (fill_state[l.thread][fill] != 0 && !(lost && fill_lost[l.thread][fill])) fail("directed fill buffer is already in use");
        fill_state[l.thread][fill] = 1;
        fill_due[l.thread][fill] = cyc + delay;
        fill_lost[l.thread][fill] = lost;
      end else if (status == RES_MISS) begin
        fill = 4'(alloc_fill(l.thread, delay, lost));
      end

      l1d_res_valid[k] = 1'b1;
      l1d_res_status[2*k +: 2] = 2'(status);
      l1d_res_lq_id[7*k +: 7] = l.wrong_tag ? l.lq ^ 7'h15 : l.lq;
      l1d_res_fill_id[4*k +: 4] = fill;
      l1d_res_bank[2*k +: 2] = rbank;
      if (l.wrong_tag && l.state == ST_ISSUED) exp_tag_error = 1;
      l.wrong_tag = 0;
      if (l.state != ST_ISSUED) continue;

      // Tracked load
      n_results++;
      train_requests++;
      if (l.field_known) table_model[l.thread][l.pc] = train_update(l.field, status, rbank);
      if (status == RES_HIT) begin
        retire(l);
      end else begin
        n_moved++;
        l.state = ST_WAIT;
        l.res_cyc = cyc;
        l.wake_cyc = -1;
        l.ready_lb = NEVER;
        l.timeout_lb = timeout_period == 0 ? NEVER : cyc + 2 * timeout_period;
        l.key_fill = status == RES_MISS;
        l.fill_id = fill;
        l.key_bank = rbank;
        l.lost = status == RES_MISS && fill_lost[l.thread][fill];
        if (status == RES_CONFLICT) bank_pending.push_back(l);
      end
    end
  endfunction

  // A bank-keyed move is written in the cycle after its result stage, and
  // uses the registered bank busy of the cycle before that write.
  function automatic void decide_bank_keys();
    for (int i = bank_pending.size() - 1; i >= 0; i--) begin
      Load l;
      l = bank_pending[i];
      if (l.state != ST_WAIT || l.res_cyc != cyc - 1) begin
        if (l.state != ST_WAIT || l.res_cyc < cyc - 1) bank_pending.delete(i);
        continue;
      end
      if (!busy_now[l.key_bank] && l.ready_lb == NEVER) l.ready_lb = l.res_cyc + 7;
      bank_pending.delete(i);
    end
  endfunction

  // EVENTS
  function automatic void wake(bit kind, bit thread, bit [3:0] fill, bit [1:0] bank);
    for (int i = 0; i < 256; i++) begin
      Load l;
      l = by_tag[i];
      if (l == null || l.state != ST_WAIT || l.res_cyc > cyc || l.wake_cyc >= 0) continue;
      if (kind == 1'b0 && !(l.key_fill && l.thread == thread && l.fill_id == fill)) continue;
      if (kind == 1'b1 && !(!l.key_fill && l.key_bank == bank)) continue;
      l.wake_cyc = cyc;
      if (l.ready_lb == NEVER) l.ready_lb = (cyc + 6 > l.res_cyc + 7) ? cyc + 6 : l.res_cyc + 7;
    end
  endfunction

  bit [1:0] evt_used;

  function automatic int free_event_slot();
    if (!evt_used[0]) return 0;
    if (!evt_used[1]) return 1;
    return -1;
  endfunction

  function automatic void do_events();
    int slot;
    evt_used = 2'b00;
    l1d_evt_valid = 2'b00;
    l1d_evt_kind = 2'($urandom);
    l1d_evt_thread = 2'($urandom);
    l1d_evt_fill_id = 8'($urandom);
    l1d_evt_bank = 4'($urandom);
    if (!rst_n) begin
      l1d_evt_valid = k_junk ? 2'($urandom) : 2'b00;
      return;
    end
    if (test_mode || mbist_mode) return;

    // Directed events first, on their own port where they name one
    for (int i = 0; i < evt_q.size(); i++) begin
      if (evt_q[i].at_cyc != cyc) continue;
      slot = evt_q[i].slot >= 0 && !evt_used[evt_q[i].slot] ? evt_q[i].slot : free_event_slot();
      if (slot < 0) break;
      send_event(slot, evt_q[i].kind, evt_q[i].thread, evt_q[i].fill, evt_q[i].bank);
      evt_q.delete(i);
      i--;
    end

    // Bank-free events, each in a cycle where its bank is idle
    for (int i = 0; i < bankfree_due.size() && free_event_slot() >= 0; i++) begin
      if (bankfree_due[i] <= cyc && !busy_now[bankfree_bank[i]]) begin
        send_event(free_event_slot(), 1'b1, 1'($urandom), 4'($urandom), 2'(bankfree_bank[i]));
        bankfree_due.delete(i);
        bankfree_bank.delete(i);
        i--;
      end
    end

    // Fill events that are due, oldest first
    while (free_event_slot() >= 0) begin
      int best_t;
      int best_f;
      best_t = -1;
      best_f = -1;
      for (int t = 0; t < 2; t++) begin
        for (int f = 0; f < 16; f++) begin
          if (fill_state[t][f] == 1 && !fill_lost[t][f] && fill_due[t][f] <= cyc) begin
            if (best_t < 0 || fill_due[t][f] < fill_due[best_t][best_f]) begin
              best_t = t;
              best_f = f;
            end
          end
        end
      end
      if (best_t < 0) break;
      fill_state[best_t][best_f] = 0;
      send_event(free_event_slot(), 1'b0, 1'(best_t), 4'(best_f), 2'($urandom));
    end

    // Fill events for idle buffers, which match nothing
    if (free_event_slot() >= 0 && k_fill_extra > 0 && chance(k_fill_extra)) begin
      bit t;
      int f;
      t = 1'($urandom);
      f = urand(0, 15);
      if (fill_state[t][f] == 0) send_event(free_event_slot(), 1'b0, t, 4'(f), 2'($urandom));
    end
  endfunction

  function automatic void send_event(int slot, bit kind, bit thread, bit [3:0] fill, bit [1:0] bank);
    evt_used[slot] = 1'b1;
    l1d_evt_valid[slot] = 1'b1;
    l1d_evt_kind[slot] = kind;
    l1d_evt_thread[slot] = thread;
    l1d_evt_fill_id[4*slot +: 4] = fill;
    l1d_evt_bank[2*slot +: 2] = bank;
    wake(kind, thread, fill, bank);
  endfunction

  // TRAINING QUEUE
  // The order of the write and the new requests within one cycle is left
  // open, so four readings are followed and the counter must match one.
  function automatic void train_queue_step(int n);
    for (int v = 0; v < 4; v++) begin
      int q;
      int space;
      int taken;
      q = tq[v];
      if (v[0] && q > 0) q--;
      space = 8 - q;
      taken = n < space ? n : space;
      drop[v] += n - taken;
      q += taken;
      if (!v[0]) begin
        if (v[1]) begin
          if (q > 0) q--;
        end else if (tq[v] > 0) begin
          q--;
        end
      end
      tq[v] = q;
    end
  endfunction

  // CORE RESET
  function automatic void core_reset_fall();
    rst_fall_cyc = cyc;
    for (int b = 0; b < 4; b++) issued_live[b] = 0;
    for (int i = 0; i < 256; i++) begin
      Load l;
      l = by_tag[i];
      if (l != null) begin
        if (l.state == ST_QUEUED || l.state == ST_WAIT) begin
          l.after_kill = 1;
          l.kill_until = cyc + 2;
          killed_q.push_back(l);
        end
        l.state = ST_KILLED;
      end
    end
    rename_reset();
    bank_pending.delete();
    bankfree_due.delete();
    bankfree_bank.delete();
    evt_q.delete();
    for (int t = 0; t < 2; t++) begin
      for (int f = 0; f < 16; f++) begin
        fill_state[t][f] = 0;
        fill_lost[t][f] = 0;
      end
      for (int p = 0; p < 512; p++) begin
        table_model[t][p] = 8'd0;
        fresh_used[t][p] = 0;
      end
    end
    th_hit = 4;
    th_bank = 2;
    force_slow = 0;
    force_fast = 0;
    steer_now = STEER_UNKNOWN;
    timeout_period = 1024;
    waiting_ready = 0;
    ready_seen = 0;
  endfunction

  function automatic void clear_expected();
    n_disp = 0;
    n_issue = 0;
    n_moved = 0;
    n_flushed = 0;
    n_to_min = 0;
    n_to_max = 0;
    rq_min = 0;
    rq_max = 0;
    for (int v = 0; v < 4; v++) begin
      tq[v] = 0;
      drop[v] = 0;
    end
  endfunction

  function automatic bit tracing();
    return cyc >= trace_first && cyc <= trace_last;
  endfunction

  function automatic void trace_cycle();
    string line;
    line = $sformatf("T %0d rdy %0d busy %b", cyc, disp_ready, busy_now);
    for (int k = 0; k < 3; k++)
      if (iss_valid[k]) line = {line, $sformatf(" iss%0d t%0d lq%0d b%0d", k, iss_thread[k], iss_lq_id[7*k +: 7], iss_bank[2*k +: 2])};
    if (disp_this_cycle > 0) begin
      line = {line, $sformatf(" disp t%0d", disp_thread)};
      for (int s = 0; s < 4; s++)
        if (disp_valid[s]) line = {line, $sformatf(" s%0d:lq%0d/pc%0d", s, disp_lq_id[7*s +: 7], disp_pc_hash[9*s +: 9])};
    end
    if (flush_valid) line = {line, $sformatf(" flush t%0d rob %02x", flush_thread, flush_rob_id)};
    for (int k = 0; k < 3; k++)
      if (l1d_res_valid[k]) line = {line, $sformatf(" res%0d %0d lq%0d b%0d f%0d", k, l1d_res_status[2*k +: 2], l1d_res_lq_id[7*k +: 7],
                                                   l1d_res_bank[2*k +: 2], l1d_res_fill_id[4*k +: 4])};
    for (int j = 0; j < 2; j++)
      if (l1d_evt_valid[j]) line = {line, $sformatf(" evt%0d %s t%0d f%0d b%0d", j, l1d_evt_kind[j] ? "bank" : "fill", l1d_evt_thread[j],
                                                   l1d_evt_fill_id[4*j +: 4], l1d_evt_bank[2*j +: 2])};
    $display("%s", line);
  endfunction

  // CYCLE
  always @(negedge clk) begin
    cyc++;
    if (core_rst_cmd != int'(rst_n)) begin
      rst_n = core_rst_cmd[0];
      if (!rst_n) core_reset_fall();
      else begin
        rst_rise_cyc = cyc;
        waiting_ready = !mbist_mode && !test_mode;
        clear_expected();
        exp_tag_error = 0;
      end
    end
    sample_issue();
    check_ready();
    do_busy();
    do_dispatch();
    do_flush();
    do_results();
    decide_bank_keys();
    do_events();
    if (rst_n) train_queue_step(train_requests);
    if (tracing()) trace_cycle();
    if (k_checks && !k_stall_ok && live_count > 0 && cyc - last_progress > 3000) begin
      fail($sformatf("no progress for 3000 cycles with %0d loads in flight", live_count));
      dump_live();
      last_progress = cyc;
    end
  end

  function automatic void dump_live();
    int shown;
    shown = 0;
    for (int i = 0; i < 256 && shown < 12; i++) begin
      Load l;
      l = by_tag[i];
      if (l == null) continue;
      shown++;
      $display("  thread %0d lq %0d rob %02x state %0d disp %0d issues %0d res %0d key %s fill %0d bank %0d ready_lb %0d wake %0d",
               l.thread, l.lq, l.rob, l.state, l.disp_cyc, l.issues, l.res_cyc, l.key_fill ? "fill" : "bank",
               l.fill_id, l.key_bank, l.ready_lb, l.wake_cyc);
    end
  endfunction

  // REGISTER PORT
  int reg_req_cyc;
  int reg_ack_cyc;

  bit reg_aborted = 0;

  task automatic reg_access(input bit we, input bit [7:0] addr, input bit [31:0] wdata, output bit [31:0] rdata);
    int guard;
    reg_aborted = 0;
    rdata = '0;
    @(negedge reg_clk);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    reg_req_cyc = cyc;
    guard = 0;
    do begin
      @(negedge reg_clk);
      guard++;
    end while (!reg_ack && reg_rst_n && guard < 2000);
    if (!reg_rst_n) begin
      // the register port reset abandons the access
      reg_aborted = 1;
      reg_req = 1'b0;
      return;
    end
    if (!reg_ack) fail($sformatf("no acknowledge for register %02x", addr));
    rdata = reg_rdata;
    reg_ack_cyc = cyc;
    repeat (urand(0, 3)) @(negedge reg_clk);
    reg_req = 1'b0;
    reg_we = 1'($urandom);
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;
    guard = 0;
    while (reg_ack && reg_rst_n && guard < 2000) begin
      @(negedge reg_clk);
      guard++;
    end
    if (!reg_rst_n) reg_aborted = 1;
  endtask

  task automatic reg_write(input bit [7:0] addr, input bit [31:0] data);
    bit [31:0] unused;
    // loads accepted during the access may steer by either value
    if (addr == A_CTRL) steer_now = STEER_UNKNOWN;
    reg_access(1'b1, addr, data, unused);
    if (reg_aborted) return;
    if (addr == A_CTRL) begin
      force_slow = data[0];
      force_fast = data[1];
      steer_now = data[0] ? STEER_SLOW : data[1] ? STEER_FAST : STEER_UNKNOWN;
    end
    if (addr == A_THRESH) begin
      th_hit = data[2:0];
      th_bank = data[10:8];
    end
    if (addr == A_TIMEOUT) begin
      timeout_period = data[15:0];
      retime_timeouts();
    end
  endtask

  task automatic reg_read(input bit [7:0] addr, output bit [31:0] data);
    reg_access(1'b0, addr, $urandom, data);
  endtask

  task automatic reg_expect(input bit [7:0] addr, input bit [31:0] value, input string what);
    bit [31:0] data;
    reg_read(addr, data);
    if (data !== value) fail($sformatf("%s: register %02x reads %08x, expected %08x", what, addr, data, value));
  endtask

  // Entries keep their tick count over a period change, so one new period
  // from the write can already be the third tick.
  function automatic void retime_timeouts();
    for (int i = 0; i < 256; i++) begin
      Load l;
      l = by_tag[i];
      if (l == null || l.state != ST_WAIT) continue;
      if (timeout_period == 0) l.timeout_lb = NEVER;
      else if (reg_req_cyc + timeout_period < l.timeout_lb) l.timeout_lb = reg_req_cyc + timeout_period;
    end
  endfunction

  // Handshake monitor, sampled just after the rising edge. The request seen
  // there is still the one the block sampled, before the master can react
  // to a change of the acknowledge.
  int  mon_wait_rise = 0;
  int  mon_wait_fall = 0;
  int  mon_reg_rst_cycles = 0;
  bit  mon_prev_ack = 0;
  bit  mon_is_read = 0;
  bit [31:0] mon_rdata;
  bit  mon_armed = 0;

  always @(posedge reg_clk) begin
    #0.05;
    if (!reg_rst_n) mon_reg_rst_cycles++;
    else mon_reg_rst_cycles = 0;
    if (mon_armed && !test_mode) begin
      if (!reg_rst_n && mon_reg_rst_cycles > 3 && reg_ack) fail("reg_ack high during register port reset");
      if (reg_rst_n && mon_reg_rst_cycles == 0) begin
        if (reg_ack && !mon_prev_ack && !reg_req) fail("reg_ack rose without a request");
        if (!reg_ack && mon_prev_ack && reg_req) fail("reg_ack fell while reg_req was high");
        if (reg_ack && mon_prev_ack && mon_is_read && reg_rdata !== mon_rdata) fail("reg_rdata changed while reg_ack was high");
        if (reg_ack && !mon_prev_ack) begin
          mon_is_read = !reg_we;
          mon_rdata = reg_rdata;
        end
        if (reg_req && !reg_ack && rst_n) mon_wait_rise++;
        else mon_wait_rise = 0;
        if (!reg_req && reg_ack) mon_wait_fall++;
        else mon_wait_fall = 0;
        if (mon_wait_rise == 13) fail("reg_ack did not rise within 12 reg_clk cycles");
        if (mon_wait_fall == 13) fail("reg_ack did not fall within 12 reg_clk cycles");
      end else begin
        mon_wait_rise = 0;
        mon_wait_fall = 0;
      end
    end
    mon_prev_ack = reg_ack;
  end

  // SEQUENCING HELPERS
  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic reg_cycles(int n);
    repeat (n) @(negedge reg_clk);
  endtask

  task automatic core_reset_assert();
    core_rst_cmd = 0;
    cycles(2);
  endtask

  task automatic core_reset_release();
    core_rst_cmd = 1;
    cycles(2);
  endtask

  // Full power-on: both resets low long enough for every clock, then the
  // register port and the core leave reset.
  task automatic power_on(bit enter_mbist);
    mode_rule_armed = 1;
    core_rst_cmd = 0;
    #(8 * scan_period);
    if (enter_mbist) begin
      mbist_mode = 1'b1;
      #(8 * reg_period);
    end
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    mon_armed = 1;
    k_checks = 1;
    core_reset_release();
    if (!enter_mbist) wait_init();
  endtask

  task automatic wait_init();
    int guard;
    guard = 0;
    while (!ready_seen && guard < 400) begin
      cycles(1);
      guard++;
    end
    if (!ready_seen) fail("table clear never ended");
  endtask

  task automatic core_reset_pulse(int hold);
    core_reset_assert();
    cycles(hold);
    core_reset_release();
    wait_init();
  endtask

  task automatic send_group(Group g);
    int guard;
    g.at_cyc = cyc + 1;
    dir_q.push_back(g);
    guard = 0;
    while (g.accept_cyc < 0 && guard < 5000) begin
      cycles(1);
      guard++;
    end
    if (g.accept_cyc < 0) fail("directed group never accepted");
  endtask

  function automatic Group one_load_group(Load l);
    Group g;
    g = new();
    g.thread = l.thread;
    g.slot_load[l.slot] = l;
    return g;
  endfunction

  task automatic wait_gone(Load l, int limit);
    int guard;
    guard = 0;
    while (l.state != ST_DONE && l.state != ST_KILLED && guard < limit) begin
      cycles(1);
      guard++;
    end
    if (l.state != ST_DONE && l.state != ST_KILLED)
      fail($sformatf("thread %0d lq %0d still in flight after %0d cycles (state %0d)", l.thread, l.lq, limit, l.state));
  endtask

  task automatic traffic_off();
    k_offer = 0;
    k_flush = 0;
  endtask

  // Stop new work and let every load in flight retire.
  task automatic drain(int limit);
    int guard;
    traffic_off();
    k_miss = 0;
    k_conflict = 0;
    k_busy = 0;
    k_fill_lost = 0;
    for (int b = 0; b < 4; b++) busy_force[b] = 0;
    guard = 0;
    while ((live_count > 0 || dir_q.size() > 0) && guard < limit) begin
      cycles(1);
      guard++;
    end
    if (live_count > 0) begin
      fail($sformatf("%0d loads still in flight after draining for %0d cycles", live_count, limit));
      dump_live();
    end
    cycles(16);
    for (int b = 0; b < 4; b++) busy_force[b] = -1;
    if (ready_low_run > 0 && !mbist_mode) fail("disp_ready low while the block is idle");
  endtask

  task automatic check_counters(string what);
    bit [31:0] v;
    reg_expect(A_CNT_DISPATCHED, 32'(n_disp), {what, " CNT_DISPATCHED"});
    reg_expect(A_CNT_ISSUED, 32'(n_issue), {what, " CNT_ISSUED"});
    reg_expect(A_CNT_MOVED, 32'(n_moved), {what, " CNT_MOVED"});
    reg_expect(A_CNT_FLUSHED, 32'(n_flushed), {what, " CNT_FLUSHED"});
    reg_read(A_CNT_REQUEUED, v);
    if (v < rq_min || v > rq_max) fail($sformatf("%s CNT_REQUEUED %0d outside %0d..%0d", what, v, rq_min, rq_max));
    reg_read(A_CNT_TIMEOUT, v);
    if (v < n_to_min || v > n_to_max) fail($sformatf("%s CNT_TIMEOUT %0d outside %0d..%0d", what, v, n_to_min, n_to_max));
    reg_read(A_CNT_TRAIN_DROP, v);
    if (v != drop[0] && v != drop[1] && v != drop[2] && v != drop[3])
      fail($sformatf("%s CNT_TRAIN_DROP %0d, queue model gives %0d %0d %0d %0d", what, v, drop[0], drop[1], drop[2], drop[3]));
    reg_read(A_STATUS, v);
    if (v[1] !== exp_tag_error) fail($sformatf("%s STATUS.tag_error %0d, expected %0d", what, v[1], exp_tag_error));
    note($sformatf("%s: dispatched %0d issued %0d moved %0d flushed %0d requeued %0d..%0d timeouts %0d..%0d drops %0d/%0d/%0d/%0d",
                   what, n_disp, n_issue, n_moved, n_flushed, rq_min, rq_max, n_to_min, n_to_max, drop[0], drop[1], drop[2], drop[3]));
  endtask

  task automatic clear_counters();
    for (int a = A_CNT_DISPATCHED; a <= A_CNT_FLUSHED; a++) reg_write(8'(a), $urandom);
    clear_expected();
  endtask

  task automatic set_ctrl(bit slow, bit fast);
    reg_write(A_CTRL, {30'd0, fast, slow});
  endtask

  task automatic idle_defaults();
    k_offer = 0;
    k_group_min = 1;
    k_group_max = 4;
    k_contiguous = 0;
    k_alternate = 1;
    k_threads = 3;
    k_miss = 0;
    k_conflict = 0;
    k_res_bank_random = 0;
    k_fill_same = 20;
    k_fill_delay_max = 20;
    k_fill_share = 20;
    k_fill_lost = 0;
    k_fill_extra = 0;
    k_busy = 0;
    k_bankfree_extra = 0;
    k_flush = 0;
    k_spurious_result = 0;
    k_stall_ok = 0;
  endtask

  // Sends one load through an idle block and returns it once it is gone.
  task automatic run_single(Load l, int limit);
    send_group(one_load_group(l));
    wait_gone(l, limit);
  endtask

  // Train the field of each pool PC to its own bank with one hit.
  task automatic train_banks(int rounds);
    for (int r = 0; r < rounds; r++) begin
      for (int t = 0; t < 2; t++) begin
        foreach (pc_pool[t][i]) begin
          Load l;
          l = new_load(1'(t), pc_pool[t][i], urand(0, 3));
          l.plan_status.push_back(RES_HIT);
          send_group(one_load_group(l));
        end
      end
      drain(2000);
    end
  endtask

  // COMMON STEPS
  int ready_low_run = 0;
  int disp_this_cycle = 0;
  bit log_on = 0;
  int log_start = 0;
  int iss_log[$];
  int disp_log[$];
  int worst_wakeup = 0;

  always @(negedge clk) begin
    #0.01;
    ready_low_run = disp_ready ? 0 : ready_low_run + 1;
    if (log_on) begin
      iss_log.push_back(issue_hist[cyc % HIST]);
      disp_log.push_back(disp_this_cycle);
    end
  end

  bit forked_done = 1;

  task automatic wait_forked();
    while (!forked_done) @(negedge reg_clk);
  endtask

  task automatic both_resets_low();
    core_rst_cmd = 0;
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    #(5 * scan_period);
  endtask

  task automatic both_resets_release();
    #(5 * scan_period);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    core_reset_release();
  endtask

  // Offer full groups of bank-0 loads while bank 0 is busy, and count what
  // the block takes before it closes dispatch for good.
  task automatic fill_check(bit slow, string what);
    longint dispatched_start;
    int accepted;
    int expected;
    int guard;
    drain(3000);
    set_ctrl(slow, !slow);
    for (int b = 0; b < 4; b++) busy_force[b] = b == 0;
    k_stall_ok = 1;
    cycles(4);
    dispatched_start = n_disp;
    k_group_min = 4;
    k_group_max = 4;
    k_contiguous = 1;
    k_offer = 100;
    guard = 0;
    cycles(10);
    while (ready_low_run < 60 && guard < 3000) begin
      cycles(1);
      guard++;
    end
    k_offer = 0;
    cycles(2);
    accepted = int'(n_disp - dispatched_start);
    expected = slow ? 48 : ((fast_entries < 32 ? fast_entries : 32) + 16);
    if (accepted != expected) fail($sformatf("%s: %0d loads accepted with bank 0 busy, expected %0d", what, accepted, expected));
    else note($sformatf("%s: %0d loads accepted with bank 0 busy", what, accepted));
    busy_force[0] = 0;
    k_stall_ok = 0;
    k_contiguous = 0;
    k_group_min = 1;
    drain(3000);
    set_ctrl(0, 0);
  endtask

  // WORKLOAD
  task automatic test_workload();
    int start;
    int figure;
    realtime start_ns;
    idle_defaults();
    pcs_setup(32);
    power_on(0);
    k_rob_gap = 0;
    k_group_min = 4;
    k_group_max = 4;
    k_contiguous = 1;
    k_offer = 100;
    cycles(3000);
    window_issues = 0;
    window_on = 1;
    start = cyc;
    start_ns = $realtime;
    cycles(8000);
    window_on = 0;
    figure = int'(window_issues * 1000 / (cyc - start));
    $display("FIGURE issue_per_kcycle %0d", figure);
    $display("FIGURE workload_start_ns %0d", int'(start_ns));
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    note($sformatf("%0d loads issued in %0d cycles", window_issues, cyc - start));
    if (figure < 2970) fail($sformatf("sustained issue rate %0d per 1000 cycles is below 2970", figure));
    drain(2000);
    check_counters("workload");
  endtask

  // WAKEUP
  function automatic int pool_pc_of_bank(bit thread, int bank);
    foreach (pc_pool[thread][i]) if (pc_bank[thread][pc_pool[thread][i]] == bank) return pc_pool[thread][i];
    return pc_pool[thread][0];
  endfunction

  // Every slow-queue entry gets a load that missed: 32 groups of one load
  // per bank, the four loads of a group waiting on one fill buffer whose
  // event the L1D model never sends. Needs confident loads on trained banks.
  task automatic fill_slow_queue(output Load waiting[$]);
    int guard;
    int left;
    waiting.delete();
    k_rob_gap = 0;
    for (int j = 0; j < 32; j++) begin
      Group g;
      g = new();
      g.thread = 1'(j & 1);
      for (int b = 0; b < 4; b++) begin
        Load l;
        l = new_load(g.thread, pool_pc_of_bank(g.thread, b), b);
        l.plan_status.push_back(RES_MISS);
        l.plan_delay.push_back(-1);
        l.plan_fill.push_back(j >> 1);
        g.slot_load[b] = l;
        waiting.push_back(l);
      end
      send_group(g);
    end
    guard = 0;
    do begin
      cycles(1);
      guard++;
      left = 0;
      foreach (waiting[i]) if (waiting[i].state != ST_WAIT) left++;
    end while (left > 0 && guard < 600);
    if (left > 0) fail($sformatf("%0d loads never reached the slow queue", left));
    k_rob_gap = 2;
  endtask

  // One fill event per key while every entry waits. Each event wakes its
  // four loads and nothing else, and they issue within two cycles of the
  // uncontended six. Entries are filled in the same order every round, so
  // over the four rounds each entry sees its own event and the other
  // thread's event of its fill buffer on both event ports.
  task automatic wake_every_entry();
    for (int round = 0; round < 4; round++) begin
      Load waiting[$];
      bit first_thread;
      first_thread = round[0];
      fill_slow_queue(waiting);
      for (int f = 0; f < 16; f++) begin
        for (int n = 0; n < 2; n++) begin
          Event e;
          int at;
          bit thread;
          thread = n == 0 ? first_thread : !first_thread;
          at = cyc + 2;
          e = new();
          e.at_cyc = at;
          e.slot = n ^ round[1];
          e.kind = 1'b0;
          e.thread = thread;
          e.fill = 4'(f);
          evt_q.push_back(e);
          while (cyc < at + 10) cycles(1);
          foreach (waiting[i]) begin
            Load l;
            l = waiting[i];
            if (l.thread != thread || l.fill_id != f) continue;
            if (l.issue_cyc.size() != 2 || l.issue_cyc[1] < at + 6 || l.issue_cyc[1] > at + 8)
              fail($sformatf("thread %0d fill %0d on event port %0d: load of bank %0d reissued %0d cycles after its event", thread, f,
                             e.slot, l.bank, l.issue_cyc.size() == 2 ? l.issue_cyc[1] - at : -1));
          end
        end
      end
      drain(500);
    end
  endtask

  function automatic void record_wakeup(int latency, string what);
    if (latency > worst_wakeup) worst_wakeup = latency;
    if (latency != 6) fail($sformatf("%s: load reached the issue port %0d cycles after its event, expected 6", what, latency));
  endfunction

  // One load that goes out, gets its result on a busy bank and waits for
  // that bank. The bank falls busy at the offset from the result and, where
  // asked, rises again right away.
  task automatic bank_wait_case(bit thread, int own_bank, int key_bank, int fall_offset, int rise_again, int second_fall,
                                output Load l);
    int r;
    int guard;
    l = new_load(thread, pool_pc_of_bank(thread, own_bank), urand(0, 3));
    l.plan_status.push_back(RES_CONFLICT);
    l.plan_bank.push_back(key_bank);
    busy_force[key_bank] = 1;
    cycles(3);
    send_group(one_load_group(l));
    guard = 0;
    while (l.issues == 0 && guard < 200) begin
      cycles(1);
      guard++;
    end
    r = l.issue_cyc[0] + 4;
    while (cyc < r + fall_offset - 1) cycles(1);
    busy_force[key_bank] = 0;
    if (rise_again >= 0) begin
      while (cyc < r + rise_again - 1) cycles(1);
      busy_force[key_bank] = 1;
      while (cyc < r + second_fall - 1) cycles(1);
      busy_force[key_bank] = 0;
    end
    wait_gone(l, 500);
    busy_force[key_bank] = -1;
  endtask

  task automatic test_wakeup();
    idle_defaults();
    pcs_setup(8);
    steer_model = 1;
    power_on(0);
    train_banks(1);
    set_ctrl(0, 1);

    // Fill events from the result cycle on
    for (int d = 0; d <= 12; d++) begin
      for (int t = 0; t < 2; t++) begin
        Load l;
        int r;
        int e;
        l = new_load(1'(t), pool_pc_of_bank(1'(t), (d + t) % 4), urand(0, 3));
        l.plan_status.push_back(RES_MISS);
        l.plan_delay.push_back(d);
        run_single(l, 500);
        if (l.issues != 2) begin
          fail($sformatf("fill wait %0d: load issued %0d times", d, l.issues));
          continue;
        end
        r = l.issue_cyc[0] + 4;
        e = l.wake_cyc;
        if (l.issue_cyc[0] != l.disp_cyc + 5) fail($sformatf("idle fast load issued %0d cycles after dispatch, expected 5", l.issue_cyc[0] - l.disp_cyc));
        if (e != r + d) fail($sformatf("fill event went out at result + %0d instead of + %0d", e - r, d));
        if (d >= 2) record_wakeup(l.issue_cyc[1] - e, $sformatf("fill event %0d cycles after result", d));
        else if (l.issue_cyc[1] - r > 9) fail($sformatf("event at result + %0d: reissue %0d cycles after result, bound 9", d, l.issue_cyc[1] - r));
        else if (l.issue_cyc[1] - r != 7) fail($sformatf("event at result + %0d: reissue %0d cycles after result, pipeline gives 7", d, l.issue_cyc[1] - r));
        cycles(urand(2, 9));
      end
    end

    // Bank-free events around the result
    for (int d = -3; d <= 10; d++) begin
      Load l;
      int r;
      int own;
      int key;
      own = urand(0, 3);
      key = (own + urand(1, 3)) % 4;
      bank_wait_case(1'(d & 1), own, key, d, -1, 0, l);
      r = l.issue_cyc[0] + 4;
      if (l.issues != 2) fail($sformatf("bank wait %0d: load issued %0d times", d, l.issues));
      else if (d >= 2) record_wakeup(l.issue_cyc[1] - (r + d), $sformatf("bank-free %0d cycles after result", d));
      else if (l.issue_cyc[1] - r != 7) fail($sformatf("bank free at result %0d: reissue %0d cycles after result, expected 7", d, l.issue_cyc[1] - r));
      cycles(urand(2, 9));
    end

    // A bank-free event one cycle before the result, the bank busy again
    // at the write: the load waits for the next event.
    for (int second = 3; second <= 6; second++) begin
      Load l;
      int r;
      bank_wait_case(1'(second & 1), 0, 2, -1, 0, second, l);
      r = l.issue_cyc[0] + 4;
      if (l.issues == 2) record_wakeup(l.issue_cyc[1] - (r + second), "bank-free after an early event");
    end

    // A fill event for the same buffer one cycle before the miss result
    for (int d = 2; d <= 6; d += 2) begin
      Load l;
      Event early;
      int guard;
      l = new_load(1'b0, pool_pc_of_bank(1'b0, d % 4), urand(0, 3));
      l.plan_status.push_back(RES_MISS);
      l.plan_delay.push_back(d + 3);
      l.plan_fill.push_back(d + 5);
      send_group(one_load_group(l));
      guard = 0;
      while (l.issues == 0 && guard < 200) begin
        cycles(1);
        guard++;
      end
      early = new();
      early.at_cyc = l.issue_cyc[0] + 3;
      early.kind = 1'b0;
      early.thread = 1'b0;
      early.fill = 4'(d + 5);
      evt_q.push_back(early);
      wait_gone(l, 500);
      if (l.issues == 2) record_wakeup(l.issue_cyc[1] - l.wake_cyc, "fill event after an early event");
    end

    // Two waiting loads on one fill, in different banks
    begin
      Load a;
      Load b;
      Group g;
      a = new_load(1'b1, pool_pc_of_bank(1'b1, 1), 0);
      b = new_load(1'b1, pool_pc_of_bank(1'b1, 3), 1);
      a.plan_status.push_back(RES_MISS);
      a.plan_delay.push_back(8);
      b.plan_status.push_back(RES_MISS);
      b.plan_delay.push_back(8);
      k_fill_share = 100;
      g = new();
      g.thread = 1'b1;
      g.slot_load[0] = a;
      g.slot_load[1] = b;
      send_group(g);
      wait_gone(a, 500);
      wait_gone(b, 500);
      k_fill_share = 20;
      if (a.fill_id != b.fill_id) note("loads did not share a fill buffer");
      else if (a.issues == 2 && b.issues == 2 && (a.issue_cyc[1] - a.wake_cyc > 7 || b.issue_cyc[1] - b.wake_cyc > 7))
        fail("two loads woken by one fill took more than 7 cycles");
    end

    // Every entry of every bank, woken by its own fill event
    wake_every_entry();

    $display("FIGURE wakeup_cycles %0d", worst_wakeup);
    if (worst_wakeup > 7) fail($sformatf("wakeup latency %0d is above the bound of 7", worst_wakeup));
    drain(2000);
    check_counters("wakeup");
  endtask

  // REQUEUE FAIRNESS
  // Thread 0 leaves a backlog of uncertain loads in one slow-queue bank while
  // that bank is busy. From lead cycles before the bank falls free, thread 1
  // offers a full group of loads of the same bank whenever disp_ready is
  // high, so the bank takes a new ready key nearly every cycle once it is free.
  //
  // At most 31 other loads of a bank are requeued ahead of a ready entry. Here
  // no key of the bank is ready before the bank-free event, every load of the
  // bank reaches the picker through the requeue (force_slow, every result a
  // hit), and the picker issues one bank's loads in the order they were
  // written. The loads of the bank at the issue port ahead of a held load are
  // therefore loads that the bank requeued before it, and there can be at
  // most 31.
  localparam int FAIR_OTHERS = 31;
  localparam int FAIR_WINDOW = 300;

  int fair_worst_wait[4];
  int fair_worst_others[4];
  int fair_cases[4];

  // One hit per PC in the given bank. The loads read cleared fields, which
  // predict bank 0, so the hit moves each field to the new bank, and loads
  // accepted after the drain are predicted on it.
  task automatic train_fields(bit thread, int pcs[$], int bank);
    for (int i = 0; i < pcs.size(); i += 4) begin
      Group g;
      g = new();
      g.thread = thread;
      for (int s = 0; s < 4 && i + s < pcs.size(); s++) begin
        Load l;
        l = new_load(thread, pcs[i + s], s);
        l.plan_status.push_back(RES_HIT);
        l.plan_bank.push_back(bank);
        g.slot_load[s] = l;
      end
      send_group(g);
    end
  endtask

  task automatic starve_case(int bank, int backlog, int lead);
    Load held[$];
    int others[$];
    int backlog_pcs[$];
    int free_at;
    int served_from;
    int waiting;
    int worst_wait;
    int worst_others;
    bit over;
    string what;
    what = $sformatf("bank %0d, backlog %0d, stream from %0d cycles before the bank-free event", bank, backlog, lead);
    core_reset_pulse(6);
    set_ctrl(1, 0);
    reg_write(A_TIMEOUT, 0);
    k_one_bank = bank;
    pc_pool[1].delete();
    for (int i = 0; i < 16; i++) pc_pool[1].push_back(fresh_pc(1'b1));
    for (int i = 0; i < backlog; i++) backlog_pcs.push_back(fresh_pc(1'b0));

    // Fields trained to the bank
    if (bank != 0) begin
      train_fields(1'b0, backlog_pcs, bank);
      train_fields(1'b1, pc_pool[1], bank);
      drain(2000);
    end

    // Backlog written not ready
    for (int b = 0; b < 4; b++) busy_force[b] = b == bank;
    cycles(3);
    foreach (backlog_pcs[i]) begin
      Load l;
      l = new_load(1'b0, backlog_pcs[i], urand(0, 3));
      l.plan_status.push_back(RES_HIT);
      send_group(one_load_group(l));
      held.push_back(l);
      others.push_back(-1);
    end
    cycles(8);

    // Thread 1 stream, then the bank free
    free_at = cyc + lead + 2;
    while (cyc < free_at - lead - 1) cycles(1);
    k_threads = 2;
    k_rob_gap = 0;
    k_group_min = 4;
    k_group_max = 4;
    k_contiguous = 1;
    k_offer = 100;
    while (cyc < free_at - 1) cycles(1);
    busy_force[bank] = 0;
    cycles(1);
    served_from = bank_issues[bank];

    // Issues of the bank ahead of each held load
    over = 0;
    do begin
      cycles(1);
      waiting = 0;
      foreach (held[i]) begin
        if (held[i].issues == 0) waiting++;
        else if (others[i] < 0) others[i] = bank_issues[bank] - served_from - 1;
      end
      if (waiting > 0 && bank_issues[bank] - served_from > FAIR_OTHERS) begin
        string list;
        list = "";
        foreach (held[i]) if (held[i].issues == 0) list = {list, $sformatf(" %0d", held[i].lq)};
        fail($sformatf("%s of cycle %0d: %0d of %0d ready thread 0 loads (lq%s) still wait after bank %0d issued %0d other loads, bound %0d",
                       what, free_at, waiting, backlog, list, bank, bank_issues[bank] - served_from, FAIR_OTHERS));
        over = 1;
      end
    end while (waiting > 0 && !over && cyc < free_at + FAIR_WINDOW);
    if (waiting > 0 && !over)
      fail($sformatf("%s of cycle %0d: %0d ready thread 0 loads not issued within %0d cycles", what, free_at, waiting, FAIR_WINDOW));
    k_offer = 0;

    worst_wait = 0;
    worst_others = 0;
    foreach (held[i]) begin
      if (others[i] < 0) continue;
      if (held[i].issue_cyc[0] - free_at > worst_wait) worst_wait = held[i].issue_cyc[0] - free_at;
      if (others[i] > worst_others) worst_others = others[i];
    end
    if (waiting == 0) begin
      note($sformatf("requeue fairness, %s: longest wait %0d cycles after the event, at most %0d other bank-%0d issues ahead",
                     what, worst_wait, worst_others, bank));
      if (worst_wait > fair_worst_wait[bank]) fair_worst_wait[bank] = worst_wait;
      if (worst_others > fair_worst_others[bank]) fair_worst_others[bank] = worst_others;
      fair_cases[bank]++;
    end
    drain(3000);
    check_counters($sformatf("requeue fairness, bank %0d, backlog %0d, lead %0d", bank, backlog, lead));
    k_threads = 3;
    k_rob_gap = 2;
    k_group_min = 1;
    k_contiguous = 0;
    k_one_bank = -1;
  endtask

  task automatic test_starve();
    bit model_was;
    if (!k_checks) begin
      idle_defaults();
      pcs_setup(16);
      power_on(0);
    end
    if (test_mode || mbist_mode) begin
      fail("starve must start in func mode");
      return;
    end
    idle_defaults();
    model_was = steer_model;
    steer_model = 1;
    for (int b = 0; b < 4; b++) begin
      fair_worst_wait[b] = 0;
      fair_worst_others[b] = 0;
      fair_cases[b] = 0;
    end

    // Every bank, held loads up to entry 7
    for (int b = 0; b < 4; b++) begin
      starve_case(b, 6, 6);
      starve_case(b, 5, 4);
      starve_case(b, 8, 2);
    end

    // A backlog of 32 fills the bank, so a held load sits in every entry. The
    // in-flight count keeps the stream out until the first of them retires.
    for (int b = 0; b < 4; b++) starve_case(b, 32, 2);

    for (int b = 0; b < 4; b++)
      if (fair_cases[b] > 0)
        note($sformatf("requeue fairness, bank %0d over %0d cases: longest wait %0d cycles, at most %0d other issues ahead",
                       b, fair_cases[b], fair_worst_wait[b], fair_worst_others[b]));
    steer_model = model_was;
    set_ctrl(0, 0);
    reg_write(A_TIMEOUT, 32'h0000_0400);
  endtask

  // STEERING AND TRAINING
  bit [31:0] steer_requeued;

  // One load through the idle block with its results given in order. The
  // table model gives its path, its bank and the requeues it must cause.
  task automatic steer_one(bit thread, int pc, int slot, int plan[$], int plan_bank[$], int plan_delay[$]);
    Load l;
    bit [31:0] now;
    bit [31:0] expected;
    l = new_load(thread, pc, slot);
    foreach (plan[j]) begin
      l.plan_status.push_back(plan[j]);
      l.plan_bank.push_back(plan_bank[j]);
      l.plan_delay.push_back(plan_delay[j]);
    end
    run_single(l, 600);
    cycles(12);
    if (l.issues != plan.size()) fail($sformatf("pc %0d: load issued %0d times for %0d results", pc, l.issues, plan.size()));
    if (l.issues > 0) begin
      int first;
      first = l.issue_cyc[0] - l.disp_cyc;
      if (l.confident && first != 5) fail($sformatf("confident load issued %0d cycles after dispatch, expected 5", first));
      if (!l.confident && first != 8) fail($sformatf("uncertain load issued %0d cycles after dispatch, expected 8", first));
    end
    for (int j = 1; j < l.issues && j < plan.size(); j++) begin
      int r;
      int want;
      r = l.issue_cyc[j - 1] + 4;
      if (plan[j - 1] == RES_MISS && plan_delay[j - 1] >= 2) want = r + plan_delay[j - 1] + 6;
      else want = r + 7;
      if (l.issue_cyc[j] != want)
        fail($sformatf("reissue after %s came %0d cycles after the result, expected %0d",
                       plan[j - 1] == RES_MISS ? "miss" : "conflict", l.issue_cyc[j] - r, want - r));
    end
    reg_read(A_CNT_REQUEUED, now);
    expected = (l.confident ? 0 : 1) + (l.issues > 0 ? l.issues - 1 : 0);
    if (now - steer_requeued != expected)
      fail($sformatf("pc %0d (field %02x, %s): CNT_REQUEUED went up by %0d, expected %0d", pc, l.field,
                     l.confident ? "confident" : "uncertain", now - steer_requeued, expected));
    steer_requeued = now;
  endtask

  task automatic steer_random(int count);
    for (int i = 0; i < count; i++) begin
      int plan[$];
      int plan_bank[$];
      int plan_delay[$];
      int n;
      bit thread;
      int pc;
      if (i % 8 == 7) reg_write(A_THRESH, {21'd0, 3'(urand(0, 4)), 5'd0, 3'(urand(0, 5))});
      if (i % 16 == 15) begin
        int c;
        c = urand(0, 5);
        set_ctrl(c == 4 || c == 3, c == 5 || c == 3);
      end
      thread = 1'(urand(0, 1));
      pc = pc_pool[thread][urand(0, pc_pool[thread].size() - 1)];
      n = urand(1, 3);
      for (int j = 0; j < n; j++) begin
        int status;
        status = j == n - 1 || chance(30) ? RES_HIT : urand(RES_MISS, RES_CONFLICT);
        plan.push_back(status);
        plan_bank.push_back(chance(50) ? pc_bank[thread][pc] : urand(0, 3));
        plan_delay.push_back(urand(0, 6));
        if (status == RES_HIT) break;
      end
      steer_one(thread, pc, urand(0, 3), plan, plan_bank, plan_delay);
    end
  endtask

  // Repeated results of one kind on one field, in its predicted bank. A
  // reissue after a miss or conflict gets no result, so the table keeps the
  // miss or conflict update and not that of a later hit.
  task automatic steer_repeat(bit thread, int pc, int status, int count);
    for (int i = 0; i < count; i++) begin
      int plan[$];
      int plan_bank[$];
      int plan_delay[$];
      plan.push_back(status);
      plan_bank.push_back(table_model[thread][pc][1:0]);
      plan_delay.push_back(3);
      if (status != RES_HIT) begin
        plan.push_back(RES_NONE);
        plan_bank.push_back(0);
        plan_delay.push_back(0);
      end
      steer_one(thread, pc, i % 4, plan, plan_bank, plan_delay);
      if (status != RES_HIT) begin
        reg_write(A_STATUS, 32'h0000_0002);
        exp_tag_error = 0;
      end
    end
  endtask

  // Groups of loads on different fields, so that every picker write
  // position and requeue slot carries a load whose training the table
  // model follows
  task automatic steer_groups(int count);
    bit [31:0] now;
    for (int i = 0; i < count; i++) begin
      Group g;
      Load loads[$];
      int picks[$];
      int n;
      int expected;
      g = new();
      g.thread = 1'(urand(0, 1));
      n = urand(2, 4);
      while (picks.size() < n) begin
        int k;
        bit seen;
        k = urand(0, pc_pool[g.thread].size() - 1);
        seen = 0;
        foreach (picks[j]) if (picks[j] == k) seen = 1;
        if (!seen) picks.push_back(k);
      end
      foreach (picks[j]) begin
        Load l;
        int status;
        l = new_load(g.thread, pc_pool[g.thread][picks[j]], j);
        status = chance(60) ? RES_HIT : urand(RES_MISS, RES_CONFLICT);
        l.plan_status.push_back(status);
        l.plan_bank.push_back(chance(50) ? l.true_bank : urand(0, 3));
        l.plan_delay.push_back(urand(2, 5));
        if (status != RES_HIT) l.plan_status.push_back(RES_HIT);
        g.slot_load[j] = l;
        loads.push_back(l);
      end
      send_group(g);
      foreach (loads[j]) wait_gone(loads[j], 400);
      cycles(12);
      expected = 0;
      foreach (loads[j]) expected += (loads[j].confident ? 0 : 1) + loads[j].issues - 1;
      reg_read(A_CNT_REQUEUED, now);
      if (now - steer_requeued != expected)
        fail($sformatf("group of %0d loads: CNT_REQUEUED went up by %0d, expected %0d", n, now - steer_requeued, expected));
      steer_requeued = now;
    end
  endtask

  task automatic test_steer();
    int rows[3];
    int edge_pc[2];
    idle_defaults();
    steer_model = 1;
    rows[0] = urand(1, 62);
    rows[1] = (rows[0] + 17) % 62 + 1;
    rows[2] = (rows[0] + 40) % 62 + 1;
    edge_pc[0] = urand(0, 7);
    edge_pc[1] = 504 + urand(0, 7);
    for (int t = 0; t < 2; t++) begin
      pc_pool[t].delete();
      // neighbouring fields of one row show a write mask that is too wide
      pc_pool[t].push_back(rows[0] * 8 + 0);
      pc_pool[t].push_back(rows[0] * 8 + 1);
      pc_pool[t].push_back(rows[0] * 8 + 2);
      pc_pool[t].push_back(rows[1] * 8 + 6);
      pc_pool[t].push_back(rows[1] * 8 + 7);
      pc_pool[t].push_back(rows[2] * 8 + 4);
      // the first and last rows of the table
      pc_pool[t].push_back(edge_pc[t]);
      foreach (pc_pool[t][i]) pc_bank[t][pc_pool[t][i]] = 2'(urand(0, 3));
      pc_bank[t][edge_pc[t]] = 2'(urand(1, 3));
    end
    power_on(0);
    steer_requeued = 0;

    steer_random(72);
    steer_groups(16);
    steer_random(16);

    // force_slow wins when both force bits are set
    set_ctrl(1, 1);
    steer_random(6);
    set_ctrl(0, 1);
    steer_random(3);

    // Counts saturate at both ends
    reg_write(A_THRESH, 32'h0000_0707);
    set_ctrl(0, 0);
    steer_repeat(1'b0, pc_pool[0][1], RES_HIT, 10);
    steer_repeat(1'b0, pc_pool[0][1], RES_CONFLICT, 9);
    reg_write(A_THRESH, 32'h0000_0007);
    steer_repeat(1'b0, pc_pool[0][1], RES_HIT, 2);
    steer_repeat(1'b0, pc_pool[0][1], RES_MISS, 1);
    reg_expect(A_CNT_TRAIN_DROP, 0, "serial training");

    // A core reset clears every row, the first and last included
    for (int t = 0; t < 2; t++) begin
      int plan[$];
      int plan_bank[$];
      int plan_delay[$];
      plan.push_back(RES_HIT);
      plan_bank.push_back(pc_bank[t][edge_pc[t]]);
      plan_delay.push_back(0);
      steer_one(1'(t), edge_pc[t], 0, plan, plan_bank, plan_delay);
      steer_repeat(1'(t), edge_pc[t], RES_HIT, 2);
    end
    drain(500);
    check_counters("steer");
    core_reset_pulse(6);
    steer_requeued = 0;
    reg_write(A_THRESH, 32'h0000_0101);
    for (int t = 0; t < 2; t++) begin
      foreach (pc_pool[t][i]) begin
        int plan[$];
        int plan_bank[$];
        int plan_delay[$];
        plan.push_back(RES_HIT);
        plan_bank.push_back(pc_bank[t][pc_pool[t][i]]);
        plan_delay.push_back(0);
        steer_one(1'(t), pc_pool[t][i], urand(0, 3), plan, plan_bank, plan_delay);
      end
    end
    drain(500);
    check_counters("steer after core reset");
  endtask

  // MISS STORM
  task automatic test_miss_storm();
    idle_defaults();
    pcs_setup(64);
    power_on(0);

    // Uncertain dispatch into heavy misses
    set_ctrl(1, 0);
    k_offer = 90;
    k_group_min = 2;
    k_miss = 55;
    k_conflict = 5;
    k_fill_same = 30;
    k_fill_delay_max = 40;
    k_fill_share = 30;
    k_res_bank_random = 20;
    k_fill_extra = 10;
    k_bankfree_extra = 5;
    k_spurious_result = 3;
    cycles(3000);
    drain(4000);
    if (rq_min != rq_max) fail("requeue count not exact with every load uncertain");
    check_counters("uncertain miss storm");

    // Table steering with bursts of all-miss results, threads in any order
    set_ctrl(0, 0);
    k_alternate = 0;
    k_offer = 90;
    k_group_min = 1;
    for (int i = 0; i < 8; i++) begin
      k_miss = 25;
      cycles(200);
      k_miss = 100;
      cycles(30);
    end
    k_miss = 30;

    // Requeue bursts into a full picker
    set_ctrl(0, 1);
    k_fill_delay_max = 60;
    for (int i = 0; i < 4; i++) begin
      cycles(250);
      k_stall_ok = 1;
      for (int b = 0; b < 4; b++) busy_force[b] = 1;
      cycles(150);
      for (int b = 0; b < 4; b++) busy_force[b] = -1;
      k_stall_ok = 0;
    end
    drain(4000);
    check_counters("miss bursts");

    // Full slow-queue bank and full picker, from a cleared table. Every
    // result names bank 0, so training keeps every field on bank 0.
    core_reset_pulse(6);
    idle_defaults();
    k_one_bank = 0;
    fill_check(1, "uncertain loads into one bank");
    fill_check(0, "confident loads into one bank");
    check_counters("full bank");

    // Each bank in turn held alone at its in-flight limit by long misses,
    // with loads in the issue registers, the tracker and the move register
    // all the time. With one bank in use, no load of another bank shares its
    // pipes, so a count that misses a stage of its own bank is not made up
    // by loads of other banks.
    for (int b = 0; b < 4; b++) begin
      if (b > 0) begin
        k_one_bank = b;
        train_banks(1);
      end
      set_ctrl(0, 1);
      k_group_min = 4;
      k_contiguous = 1;
      k_offer = 100;
      k_miss = 85;
      k_fill_same = 0;
      k_fill_delay_max = 200;
      k_fill_share = 30;
      cycles(b == 0 ? 1500 : 1000);
      drain(3000);
      check_counters($sformatf("bank %0d at its limit", b));
    end
    k_contiguous = 0;
    k_group_min = 1;
    k_fill_same = 20;
    k_fill_delay_max = 20;
    set_ctrl(0, 0);

    // Every bank at its in-flight limit, with loads of each bank on every
    // pipe, in the issue registers and the tracker
    k_one_bank = -1;
    pcs_setup(32);
    train_banks(1);
    set_ctrl(0, 1);
    k_alternate = 0;
    k_offer = 100;
    k_miss = 90;
    k_fill_same = 0;
    k_fill_delay_max = 300;
    k_fill_share = 50;
    cycles(2000);
    drain(3000);
    check_counters("every bank at its limit");
    k_fill_same = 20;
    k_fill_delay_max = 20;
    k_fill_share = 20;
    k_alternate = 1;
    set_ctrl(0, 0);

    // Requeue buffer full behind a picker of bank-0 loads on a busy bank,
    // with ready uncertain loads of the other banks
    k_one_bank = -1;
    begin
      int trained[$];
      int picker_groups;
      for (int b = 1; b < 4; b++) begin
        for (int i = 0; i < 2; i++) begin
          Load l;
          l = new_load(1'b0, fresh_pc(1'b0), 0);
          l.true_bank = 2'(b);
          pc_bank[0][l.pc] = 2'(b);
          l.plan_status.push_back(RES_HIT);
          run_single(l, 300);
          trained.push_back(l.pc);
        end
      end
      drain(500);
      set_ctrl(0, 1);
      for (int b = 0; b < 4; b++) busy_force[b] = b == 0;
      k_stall_ok = 1;
      picker_groups = (fast_entries < 32 ? fast_entries : 32) / 4;
      for (int i = 0; i < picker_groups; i++) begin
        Group g;
        g = new();
        g.thread = 1'b1;
        for (int s = 0; s < 4; s++) g.slot_load[s] = new_load(1'b1, fresh_pc(1'b1), s);
        send_group(g);
      end
      cycles(10);
      set_ctrl(1, 0);
      for (int i = 0; i < 3; i++) begin
        Group g;
        g = new();
        g.thread = 1'b0;
        for (int s = 0; s < 4; s++) begin
          g.slot_load[s] = new_load(1'b0, trained[(4 * i + s) % trained.size()], s);
          g.slot_load[s].true_bank = pc_bank[0][g.slot_load[s].pc];
        end
        send_group(g);
      end
      cycles(30);
      busy_force[0] = 0;
      k_stall_ok = 0;
      drain(1000);
      set_ctrl(0, 0);
    end
    check_counters("requeue buffer held");
  endtask

  // CONFLICTS
  // One uncertain load on a bank held busy: the bank falls at fall_offset
  // from the dispatch cycle, rises again at rise_offset when that is not
  // negative, and falls for good at second_fall.
  task automatic dispatch_busy_case(int bank, int fall_offset, int rise_offset, int second_fall, int expected);
    Load l;
    Group g;
    int d;
    l = new_load(1'b0, pool_pc_of_bank(1'b0, bank), urand(0, 3));
    l.plan_status.push_back(RES_HIT);
    busy_force[bank] = 1;
    cycles(3);
    g = one_load_group(l);
    d = cyc + 4;
    g.at_cyc = d;
    dir_q.push_back(g);
    while (cyc < d + fall_offset - 1) cycles(1);
    busy_force[bank] = 0;
    if (rise_offset >= 0) begin
      while (cyc < d + rise_offset - 1) cycles(1);
      busy_force[bank] = 1;
      while (cyc < d + second_fall - 1) cycles(1);
      busy_force[bank] = 0;
    end
    wait_gone(l, 300);
    busy_force[bank] = -1;
    if (l.disp_cyc != d) fail("busy-bank case: load not accepted in its cycle");
    else if (l.issues != 1 || l.issue_cyc[0] != d + expected)
      fail($sformatf("uncertain load, bank free at +%0d%s: issued %0d cycles after dispatch, expected %0d", fall_offset,
                     rise_offset >= 0 ? $sformatf(" busy again at +%0d", rise_offset) : "", l.issue_cyc[0] - d, expected));
  endtask

  // Trained PCs not yet used by a bank-key phase, by thread and bank. Each
  // load of the phase gets its own, because its conflict moves the field to
  // the key bank while the other loads are still dispatched.
  int unused_pcs[2][4][$];

  task automatic bank_keys_full(int key);
    Load held[$];
    int guard;
    int left;
    k_rob_gap = 0;
    for (int b = 0; b < 4; b++) busy_force[b] = b == key;
    k_stall_ok = 1;
    cycles(3);
    for (int j = 0; j < 32; j++) begin
      Group g;
      int s;
      g = new();
      g.thread = 1'(j & 1);
      s = 0;
      for (int b = 0; b < 4; b++) begin
        Load l;
        if (b == key) continue;
        l = new_load(g.thread, unused_pcs[g.thread][b].pop_front(), s);
        l.plan_status.push_back(RES_CONFLICT);
        l.plan_bank.push_back(key);
        g.slot_load[s] = l;
        held.push_back(l);
        s++;
      end
      send_group(g);
    end
    guard = 0;
    do begin
      cycles(1);
      guard++;
      left = 0;
      foreach (held[i]) if (held[i].state != ST_WAIT) left++;
    end while (left > 0 && guard < 600);
    if (left > 0) fail($sformatf("%0d loads keyed on bank %0d never reached the slow queue", left, key));
    for (int i = 0; i < 24; i++) begin
      Event e;
      e = new();
      e.at_cyc = cyc + 2 + i;
      e.slot = i % 2;
      e.kind = 1'b1;
      e.bank = 2'((key + 1 + i % 3) % 4);
      evt_q.push_back(e);
    end
    cycles(40);
    busy_force[key] = 0;
    foreach (held[i]) wait_gone(held[i], 400);
    for (int b = 0; b < 4; b++) busy_force[b] = -1;

    // One bank-free event wakes every held load, so three banks hold ready
    // entries together. The rotating requeue select serves each of them
    // within two select cycles.
    begin
      int first[4];
      int earliest;
      earliest = NEVER;
      for (int b = 0; b < 4; b++) first[b] = NEVER;
      foreach (held[i]) begin
        if (held[i].issue_cyc.size() < 2) continue;
        if (held[i].issue_cyc[1] < first[held[i].bank]) first[held[i].bank] = held[i].issue_cyc[1];
      end
      for (int b = 0; b < 4; b++) if (first[b] < earliest) earliest = first[b];
      for (int b = 0; b < 4; b++) begin
        if (b == key) continue;
        if (first[b] > earliest + 3)
          fail($sformatf("loads keyed on bank %0d: first reissue of bank %0d came %0d cycles after that of the first bank",
                         key, b, first[b] - earliest));
      end
    end
    k_stall_ok = 0;
    k_rob_gap = 2;
  endtask

  task automatic test_conflict();
    idle_defaults();
    pcs_setup(8);
    steer_model = 1;
    power_on(0);
    train_banks(1);
    set_ctrl(0, 1);

    // Bank-free before the result, after it, and never busy
    for (int d = -3; d <= 6; d++) begin
      Load l;
      int r;
      int own;
      own = urand(0, 3);
      bank_wait_case(1'(urand(0, 1)), own, (own + urand(1, 3)) % 4, d, -1, 0, l);
      r = l.issue_cyc[0] + 4;
      if (l.issues != 2) fail($sformatf("conflict case %0d: %0d issues", d, l.issues));
      else if (d >= 2 && l.issue_cyc[1] != r + d + 6) fail($sformatf("bank free at result + %0d: reissue at result + %0d", d, l.issue_cyc[1] - r));
      else if (d < 2 && l.issue_cyc[1] != r + 7) fail($sformatf("bank free at result %0d: reissue at result + %0d, expected 7", d, l.issue_cyc[1] - r));
    end
    for (int i = 0; i < 4; i++) begin
      Load l;
      int r;
      l = new_load(1'(i & 1), pool_pc_of_bank(1'(i & 1), i), urand(0, 3));
      l.plan_status.push_back(RES_CONFLICT);
      l.plan_bank.push_back((i + 2) % 4);
      run_single(l, 300);
      r = l.issue_cyc[0] + 4;
      if (l.issues != 2 || l.issue_cyc[1] != r + 7) fail("conflict on an idle bank was not ready at once");
    end
    for (int second = 2; second <= 5; second++) begin
      Load l;
      int r;
      bank_wait_case(1'b1, 1, 3, -1, 0, second, l);
      r = l.issue_cyc[0] + 4;
      if (l.issues != 2 || l.issue_cyc[1] != r + second + 6)
        fail($sformatf("load woken by a bank-free event before its result (reissue at result + %0d)", l.issue_cyc[1] - r));
    end

    // Uncertain dispatch onto a busy bank. D3 writes the load in cycle D + 3
    // with the bank busy of D + 2. A bank-free event from the write cycle on
    // wakes it, and an earlier one does not.
    set_ctrl(1, 0);
    for (int k = -1; k <= 6; k++) dispatch_busy_case(k & 3, k, -1, 0, k <= 2 ? 8 : k + 6);
    dispatch_busy_case(1, 1, 2, 12, 18);
    dispatch_busy_case(2, 2, 3, 9, 11);

    // Three full banks of loads keyed on the fourth, busy bank, while the
    // idle banks send bank-free events
    set_ctrl(0, 1);
    pcs_setup(256);
    train_banks(1);
    for (int t = 0; t < 2; t++) begin
      for (int b = 0; b < 4; b++) unused_pcs[t][b].delete();
      foreach (pc_pool[t][i]) unused_pcs[t][pc_bank[t][pc_pool[t][i]]].push_back(pc_pool[t][i]);
    end
    for (int key = 0; key < 4; key++) bank_keys_full(key);

    // The trainer drops requests when the freed loads all hit together, so
    // the fields of the PCs used above are no longer known. Carry on with
    // the others.
    for (int t = 0; t < 2; t++) begin
      pc_pool[t].delete();
      for (int b = 0; b < 4; b++) foreach (unused_pcs[t][b][i]) pc_pool[t].push_back(unused_pcs[t][b][i]);
    end

    // Picker age order with a full picker and in steady traffic
    set_ctrl(0, 1);
    drain(1000);
    age_q.delete();
    age_check = 1;
    k_busy_conflict = 0;
    k_stall_ok = 1;
    for (int b = 0; b < 4; b++) busy_force[b] = 1;
    k_offer = 100;
    cycles(120);
    for (int b = 0; b < 4; b++) busy_force[b] = -1;
    k_stall_ok = 0;
    cycles(400);
    k_busy = 3;
    k_busy_len_max = 8;
    cycles(600);
    k_flush = 4;
    cycles(600);
    k_flush = 0;
    k_offer = 0;
    drain(1000);
    age_check = 0;
    k_busy_conflict = 1;

    set_ctrl(0, 0);
    steer_model = 0;
    drain(1000);
    check_counters("directed conflicts");

    // Random busy banks and conflicts, threads in any order
    pcs_setup(32);
    k_alternate = 0;
    k_offer = 80;
    k_busy = 2;
    k_busy_len_max = 40;
    k_conflict = 15;
    k_miss = 10;
    k_bankfree_extra = 5;
    k_res_bank_random = 15;
    k_fill_extra = 5;
    cycles(4000);
    drain(4000);
    check_counters("random conflicts");
  endtask

  // TIMEOUT
  task automatic test_timeout();
    int period;
    int first_reissue;
    idle_defaults();
    pcs_setup(16);
    power_on(0);
    period = 40;
    reg_write(A_TIMEOUT, period);
    set_ctrl(0, 1);

    // Lost fill events, one load at a time. Each reissue follows a tick by
    // the same number of cycles, so they lie a whole number of periods apart.
    first_reissue = -1;
    for (int i = 0; i < 8; i++) begin
      Load l;
      int r;
      l = new_load(1'(i & 1), pc_pool[i & 1][i % 16], urand(0, 3));
      l.plan_status.push_back(RES_MISS);
      l.plan_delay.push_back(-1);
      run_single(l, 600);
      r = l.issue_cyc[0] + 4;
      if (l.issues != 2) fail("load with a lost event was not reissued");
      else if (l.issue_cyc[1] < r + 2 * period || l.issue_cyc[1] > r + 3 * period + 9)
        fail($sformatf("load with a lost event reissued %0d cycles after its result, window %0d..%0d",
                       l.issue_cyc[1] - r, 2 * period, 3 * period + 9));
      if (l.issues == 2) begin
        if (first_reissue < 0) first_reissue = l.issue_cyc[1];
        else if ((l.issue_cyc[1] - first_reissue) % period != 0)
          fail($sformatf("reissues after timeouts %0d cycles apart, not a multiple of %0d", l.issue_cyc[1] - first_reissue, period));
      end
      cycles(urand(0, period));
    end

    // A period of 0 stops the ticks
    begin
      Load l;
      int write_cyc;
      reg_write(A_TIMEOUT, 0);
      l = new_load(1'b0, pc_pool[0][3], 2);
      l.plan_status.push_back(RES_MISS);
      l.plan_delay.push_back(-1);
      send_group(one_load_group(l));
      k_stall_ok = 1;
      cycles(700);
      if (l.state != ST_WAIT) fail("waiting load left the slow queue with the timeout stopped");
      reg_write(A_TIMEOUT, 16);
      write_cyc = reg_ack_cyc;
      wait_gone(l, 200);
      k_stall_ok = 0;
      if (l.issues == 2 && l.issue_cyc[1] > write_cyc + 3 * 16 + 9)
        fail($sformatf("load reissued %0d cycles after the new period was written", l.issue_cyc[1] - write_cyc));
      reg_write(A_TIMEOUT, period);
    end

    // A bank-free event sent while its bank is still busy, one cycle before
    // the D3 write, with no event after the busy period: the load waits for
    // the timeout and issues once.
    set_ctrl(1, 0);
    begin
      Load l;
      Group g;
      Event early;
      int d;
      int pc;
      pc = fresh_pc(1'b0);
      l = new_load(1'b0, pc, 1);
      l.plan_status.push_back(RES_HIT);
      for (int b = 0; b < 4; b++) busy_force[b] = b == 0;
      k_no_bankfree = 1;
      k_stall_ok = 1;
      cycles(3);
      g = one_load_group(l);
      d = cyc + 4;
      g.at_cyc = d;
      dir_q.push_back(g);
      early = new();
      early.at_cyc = d + 2;
      early.kind = 1'b1;
      early.bank = 2'd0;
      evt_q.push_back(early);
      while (cyc < d + 2) cycles(1);
      busy_force[0] = 0;
      wait_gone(l, 400);
      k_no_bankfree = 0;
      k_stall_ok = 0;
      for (int b = 0; b < 4; b++) busy_force[b] = -1;
      n_to_min++;
      n_to_max++;
      if (l.issues != 1 || l.issue_cyc[0] < d + 3 + 2 * period || l.issue_cyc[0] > d + 3 + 3 * period + 9)
        fail($sformatf("uncertain load missed by an early bank-free event issued %0d cycles after dispatch, window %0d..%0d",
                       l.issue_cyc.size() > 0 ? l.issue_cyc[0] - d : -1, 3 + 2 * period, 3 + 3 * period + 9));
    end
    set_ctrl(0, 1);

    // Bank keys held past the timeout
    begin
      Load held[$];
      for (int b = 0; b < 4; b++) busy_force[b] = b == 2 ? 1 : 0;
      k_stall_ok = 1;
      cycles(3);
      for (int i = 0; i < 6; i++) begin
        Load l;
        l = new_load(1'(i & 1), fresh_pc(1'(i & 1)), urand(0, 3));
        l.true_bank = 2'd0;
        l.plan_status.push_back(RES_CONFLICT);
        l.plan_bank.push_back(2);
        send_group(one_load_group(l));
        held.push_back(l);
        cycles(urand(1, 8));
      end
      foreach (held[i]) wait_gone(held[i], 400);
      foreach (held[i]) begin
        int r;
        r = held[i].issue_cyc[0] + 4;
        if (held[i].issue_cyc.size() < 2 || held[i].issue_cyc[1] < r + 2 * period || held[i].issue_cyc[1] > r + 3 * period + 12)
          fail("bank-keyed load on a busy bank did not time out within its window");
      end
      busy_force[2] = -1;
      for (int b = 0; b < 4; b++) busy_force[b] = -1;
      k_stall_ok = 0;
    end
    drain(1000);
    check_counters("directed timeouts");

    // Every entry of every bank released by the timeout
    begin
      Load waiting[$];
      train_banks(1);
      set_ctrl(0, 1);
      reg_write(A_TIMEOUT, 100);
      k_stall_ok = 1;
      fill_slow_queue(waiting);
      foreach (waiting[i]) wait_gone(waiting[i], 600);
      k_stall_ok = 0;
      foreach (waiting[i]) begin
        Load l;
        l = waiting[i];
        if (l.issue_cyc.size() == 2 && l.issue_cyc[1] - l.res_cyc > 3 * 100 + 80)
          fail($sformatf("entry of bank %0d released %0d cycles after its result", l.bank, l.issue_cyc[1] - l.res_cyc));
      end
      reg_write(A_TIMEOUT, period);
      drain(500);
      check_counters("every entry timed out");
    end

    // Traffic with lost events
    set_ctrl(0, 0);
    k_offer = 50;
    k_miss = 30;
    k_conflict = 5;
    k_fill_lost = 15;
    k_fill_delay_max = 25;
    cycles(3000);
    drain(1000);
    check_counters("lost events");
  endtask

  // FLUSH
  // One load into the idle block, and a flush at the offset from its dispatch.
  // The requeue of the load reaches the picker when the flush comes at
  // requeue_from or later. A negative value means the load never requeues.
  bit [31:0] last_requeued;
  bit [31:0] last_flushed;

  task automatic flush_case(int status, int delay, int offset, int coverage, int requeue_from, string what);
    Load l;
    Group g;
    int at;
    bit thread;
    bit [31:0] requeued;
    bit [31:0] flushed;
    int want_requeued;
    thread = 1'(urand(0, 1));
    l = new_load(thread, pc_pool[thread][urand(0, pc_pool[thread].size() - 1)], urand(0, 3));
    l.plan_status.push_back(status);
    l.plan_delay.push_back(delay);
    g = one_load_group(l);
    at = cyc + 2;
    g.at_cyc = at;
    dir_q.push_back(g);
    flush_sched_load[at + offset] = l;
    flush_sched_mode[at + offset] = coverage;
    while (cyc < at) cycles(1);
    if (g.accept_cyc != at) fail($sformatf("%s: load not accepted in its cycle", what));
    wait_gone(l, 400);
    if (coverage == 1 && l.kill_cyc >= 0 && l.issue_cyc.size() > 0 && l.issue_cyc[l.issue_cyc.size() - 1] > l.kill_cyc + 2)
      fail($sformatf("%s: covered load at the issue port %0d cycles after the flush", what,
                     l.issue_cyc[l.issue_cyc.size() - 1] - l.kill_cyc));
    if (coverage != 1 && l.state != ST_DONE) fail($sformatf("%s: flush killed a load it does not cover", what));
    cycles(10);
    if (l.kill_cyc >= 0) want_requeued = requeue_from >= 0 && offset >= requeue_from;
    else want_requeued = requeue_from >= 0;
    reg_read(A_CNT_REQUEUED, requeued);
    reg_read(A_CNT_FLUSHED, flushed);
    if (requeued - last_requeued != want_requeued)
      fail($sformatf("%s: CNT_REQUEUED went up by %0d, expected %0d", what, requeued - last_requeued, want_requeued));
    if (flushed - last_flushed != (l.kill_cyc >= 0 ? 1 : 0))
      fail($sformatf("%s: CNT_FLUSHED went up by %0d for %s load", what, flushed - last_flushed, l.kill_cyc >= 0 ? "a killed" : "a surviving"));
    last_requeued = requeued;
    last_flushed = flushed;
  endtask

  task automatic test_flush();
    idle_defaults();
    k_one_bank = 0;
    pcs_setup(32);
    power_on(0);

    // Every place a single load can be
    set_ctrl(0, 1);
    last_requeued = 0;
    last_flushed = 0;
    for (int d = 0; d <= 11; d++) flush_case(RES_HIT, 0, d, 1, -1, $sformatf("fast load, flush at +%0d", d));
    for (int d = 0; d <= 14; d++) flush_case(RES_MISS, 3, d + 5, 1, 16, $sformatf("miss, flush at +%0d", d + 5));
    for (int d = 0; d <= 10; d++) flush_case(RES_MISS, 0, d + 7, 1, 14, $sformatf("miss with event in the result cycle, flush at +%0d", d + 7));
    for (int d = 0; d <= 12; d++) flush_case(RES_CONFLICT, 0, d + 7, 1, 14, $sformatf("conflict, flush at +%0d", d + 7));
    for (int d = 0; d <= 16; d += 2) flush_case(RES_MISS, 3, d, urand(0, 1) * 2, 0, $sformatf("flush that covers nothing at +%0d", d));
    set_ctrl(1, 0);
    for (int d = 0; d <= 14; d++) flush_case(RES_HIT, 0, d, 1, 6, $sformatf("uncertain load, flush at +%0d", d));
    set_ctrl(0, 0);
    drain(500);
    check_counters("single-load flushes");

    // Skid, D1, D2 and D3 held behind a full picker
    set_ctrl(0, 1);
    for (int b = 0; b < 4; b++) busy_force[b] = b == 0;
    k_stall_ok = 1;
    for (int round = 0; round < 2; round++) begin
      Group groups[$];
      int first_seq;
      int fill_groups;
      fill_groups = (fast_entries < 32 ? fast_entries : 32) / 4;
      for (int i = 0; i < fill_groups + 4; i++) begin
        Group g;
        g = new();
        g.thread = i < fill_groups || round == 1 && i < fill_groups + 2 ? 1'b0 : 1'b1;
        if (round == 1 && i < fill_groups) continue;
        for (int s = 0; s < 4; s++) g.slot_load[s] = new_load(g.thread, pc_pool[g.thread][urand(0, 31)], s);
        g.at_cyc = cyc + 1;
        dir_q.push_back(g);
        groups.push_back(g);
      end
      while (dir_q.size() > 0 && ready_low_run < 2) cycles(1);
      cycles(40);
      first_seq = -1;
      foreach (groups[i]) if (groups[i].thread == 1'b1 && groups[i].accept_cyc >= 0 && first_seq < 0) first_seq = groups[i].slot_load[0].seq;
      if (dir_q.size() > 0) fail("held pipeline closed dispatch early");
      if (first_seq >= 0) begin
        flush_sched_thread[cyc + 2] = 1;
        flush_sched_seq[cyc + 2] = first_seq;
      end
      cycles(30);
    end
    busy_force[0] = 0;
    k_stall_ok = 0;
    drain(3000);
    check_counters("held pipeline flushes");

    // Random flushes with every load in bank 0
    set_ctrl(0, 0);
    k_offer = 70;
    k_flush = 4;
    k_miss = 15;
    k_conflict = 5;
    k_busy = 1;
    cycles(3000);
    k_flush = 100;
    cycles(12);
    k_flush = 4;
    cycles(500);
    drain(3000);
    check_counters("bank 0 flushes");

    // Bank counts come back after the flushes
    fill_check(1, "uncertain loads after flushes");
    fill_check(0, "confident loads after flushes");

    // Random flushes over every bank, threads in any order
    k_one_bank = -1;
    k_alternate = 0;
    k_offer = 80;
    k_flush = 5;
    k_miss = 15;
    k_conflict = 8;
    k_busy = 1;
    k_res_bank_random = 10;
    cycles(3000);
    drain(3000);
    check_counters("random flushes");
  endtask

  // RESETS
  task automatic check_reset_values(string what, bit init_done);
    reg_expect(A_ID, 32'h4C44_0000 + fast_entries, what);
    reg_expect(A_CTRL, 0, what);
    reg_expect(A_THRESH, 32'h0000_0204, what);
    reg_expect(A_TIMEOUT, 32'h0000_0400, what);
    reg_expect(A_STATUS, {31'd0, init_done}, what);
    for (int a = A_CNT_DISPATCHED; a <= A_CNT_FLUSHED; a++) reg_expect(8'(a), 0, what);
    reg_expect(A_MBIST_CTRL, 0, what);
    reg_expect(A_MBIST_STATUS, 0, what);
  endtask

  task automatic busy_traffic();
    k_offer = 80;
    k_miss = 15;
    k_conflict = 5;
    k_busy = 1;
    k_flush = 1;
  endtask

  task automatic test_resets();
    bit [31:0] value;
    bit [31:0] value_before;
    idle_defaults();
    pcs_setup(32);
    power_on(0);
    check_reset_values("after power-on", 1);

    // Core reset in mid-traffic, with a write raised during it
    reg_write(A_THRESH, 32'h0000_0305);
    reg_write(A_TIMEOUT, 32'h0000_0300);
    busy_traffic();
    cycles(800);
    core_reset_assert();
    cycles(3);
    forked_done = 0;
    fork
      begin
        reg_write(A_CTRL, 32'h0000_0002);
        forked_done = 1;
      end
    join_none
    cycles(12);
    traffic_off();
    core_reset_release();
    wait_forked();
    wait_init();
    reg_expect(A_CTRL, 32'h0000_0002, "write raised during core reset");
    reg_expect(A_THRESH, 32'h0000_0204, "THRESH after core reset");
    reg_expect(A_TIMEOUT, 32'h0000_0400, "TIMEOUT after core reset");
    reg_expect(A_STATUS, 32'h0000_0001, "STATUS after core reset");
    for (int a = A_CNT_DISPATCHED; a <= A_CNT_FLUSHED; a++) reg_expect(8'(a), 0, "counter after core reset");
    busy_traffic();
    cycles(600);
    drain(3000);
    check_counters("after core reset");

    // An access in the first register cycle after the core reset ends, with
    // every core register away from its reset value before it
    begin
      Load l;
      l = new_load(1'b1, pc_pool[1][3], 2);
      l.plan_status.push_back(RES_HIT);
      l.wrong_tag = 1;
      run_single(l, 200);
    end
    reg_write(A_CTRL, 32'h0000_0001);
    reg_write(A_THRESH, 32'h0000_0502);
    reg_write(A_TIMEOUT, 32'h0000_0077);
    reg_write(A_MBIST_CTRL, 32'h0000_05A5);
    reg_expect(A_STATUS, 32'h0000_0003, "STATUS before the core reset");
    core_reset_assert();
    cycles(6);
    core_rst_cmd = 1;
    @(negedge clk);
    #0.1;
    reg_read(A_STATUS, value);
    if (value !== 32'h0) fail($sformatf("STATUS read during the table clear gives %08x", value));
    wait_init();
    check_reset_values("after the second core reset", 1);

    // Core reset at every point of a read and of a write
    for (int k = 0; k <= 12; k++) begin
      busy_traffic();
      cycles(100);
      drain(3000);
      reg_read(A_CNT_DISPATCHED, value_before);
      forked_done = 0;
      fork
        begin
          reg_read(A_CNT_DISPATCHED, value);
          forked_done = 1;
        end
      join_none
      cycles(k);
      core_reset_assert();
      cycles(5);
      core_reset_release();
      wait_forked();
      if (value !== value_before && value !== 0) fail($sformatf("read cut by a core reset returned %08x", value));
      wait_init();
      forked_done = 0;
      fork
        begin
          reg_write(A_THRESH, 32'h0000_0103);
          forked_done = 1;
        end
      join_none
      cycles(k);
      core_reset_assert();
      cycles(5);
      core_reset_release();
      wait_forked();
      wait_init();
      reg_read(A_THRESH, value);
      if (value !== 32'h0000_0204 && value !== 32'h0000_0103) fail($sformatf("THRESH %08x after a write met a core reset", value));
      reg_write(A_THRESH, 32'h0000_0204);
      th_hit = 4;
      th_bank = 2;
    end

    // Register-port reset in mid-access, core traffic running
    reg_write(A_THRESH, 32'h0000_0305);
    reg_write(A_TIMEOUT, 32'h0000_0200);
    reg_write(A_CTRL, 32'h0000_0000);
    busy_traffic();
    k_flush = 0;
    for (int j = 0; j < 6; j++) begin
      bit [31:0] ctrl_new;
      cycles(100);
      ctrl_new = 32'(urand(1, 3));
      if (j % 2 == 0) begin
        forked_done = 0;
        fork
          begin
            reg_write(A_CTRL, ctrl_new);
            forked_done = 1;
          end
        join_none
      end else begin
        forked_done = 0;
        fork
          begin
            reg_read(A_CNT_ISSUED, value);
            forked_done = 1;
          end
        join_none
      end
      reg_cycles(j);
      reg_rst_n = 1'b0;
      reg_cycles(2);
      wait_forked();
      reg_req = 1'b1;
      reg_we = 1'b1;
      reg_addr = A_CTRL;
      reg_wdata = 32'h3;
      reg_cycles(3);
      reg_req = 1'b0;
      reg_cycles(2);
      reg_rst_n = 1'b1;
      reg_read(A_THRESH, value);
      if (value !== 32'h0000_0305) fail($sformatf("THRESH %08x after register-port reset", value));
      reg_expect(A_TIMEOUT, 32'h0000_0200, "TIMEOUT after register-port reset");
      reg_read(A_CTRL, value);
      if (value !== 0 && !(j % 2 == 0 && value == ctrl_new)) fail($sformatf("CTRL %08x after an abandoned write", value));
      reg_write(A_CTRL, 0);
      steer_now = STEER_UNKNOWN;
    end
    k_fill_lost = 0;
    drain(3000);
    check_counters("after register-port resets");
    reg_write(A_THRESH, 32'h0000_0204);
    reg_write(A_TIMEOUT, 32'h0000_0400);
  endtask

  // REGISTERS
  task automatic rw_check(bit [7:0] addr, bit [31:0] mask, string name);
    reg_write(addr, 32'hFFFF_FFFF);
    reg_expect(addr, mask, {name, " all ones"});
    for (int i = 0; i < 4; i++) begin
      bit [31:0] v;
      v = $urandom;
      if (addr == A_MBIST_CTRL) v[31] = 1'b0;
      reg_write(addr, v);
      reg_expect(addr, v & mask, name);
    end
    reg_write(addr, 0);
    reg_expect(addr, 0, {name, " zero"});
  endtask

  // The clear lands in one cycle of the access, and the count after it must
  // be the increments of the cycles after that one.
  function automatic bit clear_consistent(int first, int last, int log[$], int value);
    for (int w = first; w <= last; w++) begin
      longint sum;
      sum = 0;
      for (int c = w + 1; c < log.size(); c++) sum += log[c];
      if (sum == value) return 1;
    end
    return 0;
  endfunction

  task automatic test_regs();
    bit [31:0] value;
    int a1;
    int b1;
    int a2;
    int b2;
    idle_defaults();
    pcs_setup(32);

    // First access in the first register cycle after reset
    mode_rule_armed = 1;
    core_rst_cmd = 0;
    #(8 * scan_period);
    k_checks = 1;
    core_rst_cmd = 1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    mon_armed = 1;
    reg_read(A_STATUS, value);
    if (value !== 0) fail($sformatf("STATUS %08x during the table clear", value));
    wait_init();
    check_reset_values("reset values", 1);
    reg_expect(8'h05, 0, "unmapped 05");
    reg_expect(8'h07, 0, "unmapped 07");
    reg_expect(8'h0F, 0, "unmapped 0F");
    reg_expect(8'h12, 0, "unmapped 12");
    reg_expect(8'h40, 0, "unmapped 40");
    reg_expect(8'h90, 0, "unmapped 90");
    reg_expect(8'hFF, 0, "unmapped FF");

    // Read and write
    rw_check(A_CTRL, 32'h0000_0003, "CTRL");
    rw_check(A_THRESH, 32'h0000_0707, "THRESH");
    rw_check(A_TIMEOUT, 32'h0000_FFFF, "TIMEOUT");
    rw_check(A_MBIST_CTRL, 32'h0000_0FFF, "MBIST_CTRL");
    reg_write(A_ID, $urandom);
    reg_expect(A_ID, 32'h4C44_0000 + fast_entries, "ID after a write");
    reg_write(A_MBIST_STATUS, $urandom);
    reg_expect(A_MBIST_STATUS, 0, "MBIST_STATUS after a write");
    reg_write(A_STATUS, 32'hFFFF_FFFF);
    reg_expect(A_STATUS, 32'h0000_0001, "STATUS after a write of ones");
    reg_write(8'h05, 32'hFFFF_FFFF);
    reg_write(8'hC3, 32'hFFFF_FFFF);
    reg_expect(8'h05, 0, "unmapped after a write");
    reg_expect(8'hC3, 0, "unmapped after a write");
    reg_write(A_THRESH, 32'h0000_0204);
    reg_write(A_TIMEOUT, 32'h0000_0400);
    reg_write(A_CTRL, 0);
    check_reset_values("after the write tests", 1);

    // A start outside mbist mode does nothing
    reg_write(A_MBIST_CTRL, 32'h8000_0FFF);
    reg_expect(A_MBIST_CTRL, 32'h0000_0FFF, "MBIST_CTRL start bit");
    reg_expect(A_MBIST_STATUS, 0, "MBIST_STATUS after a start in func mode");
    cycles(300);
    reg_expect(A_MBIST_STATUS, 0, "MBIST_STATUS later");
    reg_write(A_MBIST_CTRL, 0);

    // Counters against the bench's own counts
    busy_traffic();
    k_fill_extra = 5;
    k_bankfree_extra = 5;
    k_spurious_result = 2;
    cycles(3000);
    drain(3000);
    check_counters("traffic");
    for (int a = A_CNT_DISPATCHED; a <= A_CNT_FLUSHED; a++) begin
      reg_write(8'(a), $urandom);
      reg_expect(8'(a), 0, "counter after a clearing write");
    end
    clear_expected();

    // Clearing writes while the counters run
    k_offer = 100;
    k_group_min = 3;
    cycles(200);
    iss_log.delete();
    disp_log.delete();
    log_start = cyc + 1;
    log_on = 1;
    cycles(100);
    reg_write(A_CNT_ISSUED, 32'h1234_5678);
    a1 = reg_req_cyc - log_start;
    b1 = reg_ack_cyc - log_start;
    cycles(57);
    reg_write(A_CNT_DISPATCHED, 32'hFFFF_FFFF);
    a2 = reg_req_cyc - log_start;
    b2 = reg_ack_cyc - log_start;
    cycles(50);
    traffic_off();
    drain(2000);
    log_on = 0;
    reg_read(A_CNT_ISSUED, value);
    if (!clear_consistent(a1, b1, iss_log, value)) fail($sformatf("CNT_ISSUED %0d does not follow a clear within its access", value));
    reg_read(A_CNT_DISPATCHED, value);
    if (!clear_consistent(a2, b2, disp_log, value)) fail($sformatf("CNT_DISPATCHED %0d does not follow a clear within its access", value));
    clear_counters();

    // Tag errors
    begin
      Load l;
      l = new_load(1'b0, pc_pool[0][0], 1);
      l.plan_status.push_back(RES_HIT);
      l.wrong_tag = 1;
      run_single(l, 200);
      cycles(10);
      reg_expect(A_STATUS, 32'h0000_0003, "STATUS after a wrong result tag");
      reg_write(A_STATUS, 32'h0000_0005);
      reg_expect(A_STATUS, 32'h0000_0003, "STATUS after writing its read-only bits");
      reg_write(A_STATUS, 32'h0000_0002);
      exp_tag_error = 0;
      reg_expect(A_STATUS, 32'h0000_0001, "STATUS after clearing tag_error");

      l = new_load(1'b1, pc_pool[1][2], 2);
      l.plan_status.push_back(RES_MISS);
      l.plan_delay.push_back(4);
      l.wrong_tag = 1;
      run_single(l, 300);
      if (l.issues != 2) fail("miss result with a wrong tag was not applied to the tracked load");
      cycles(10);
      reg_expect(A_STATUS, 32'h0000_0003, "STATUS after a wrong tag on a miss");
      reg_write(A_STATUS, 32'h0000_0002);
      exp_tag_error = 0;

      l = new_load(1'b0, pc_pool[0][5], 3);
      l.skip_result = 1;
      run_single(l, 200);
      cycles(20);
      reg_expect(A_STATUS, 32'h0000_0003, "STATUS after a missing result");
      reg_write(A_STATUS, 32'h0000_0002);
      exp_tag_error = 0;
      reg_expect(A_STATUS, 32'h0000_0001, "STATUS cleared");

      // Results on idle pipes are ignored
      k_spurious_result = 40;
      cycles(300);
      k_spurious_result = 0;
      cycles(10);
      check_counters("results on idle pipes");
    end
  endtask

  // MBIST
  task automatic run_bist(bit [11:0] mask, bit [11:0] fault_mask, int min_cycles);
    bit [31:0] value;
    int start_req;
    int start_ack;
    int guard;
    reg_write(A_MBIST_CTRL, {1'b1, 19'd0, mask});
    start_req = reg_req_cyc;
    start_ack = reg_ack_cyc;
    reg_expect(A_MBIST_CTRL, {20'd0, mask}, "MBIST_CTRL reads without start");
    if (mask != 0 && min_cycles > 200) begin
      reg_read(A_MBIST_STATUS, value);
      if (value[17:16] != 2'b10 || value[11:0] != 0) fail($sformatf("MBIST_STATUS %08x just after start", value));
      reg_write(A_MBIST_CTRL, 32'h8000_0001);
      reg_expect(A_MBIST_CTRL, {20'd0, mask}, "MBIST_CTRL written while busy");
    end
    guard = 0;
    do begin
      reg_read(A_MBIST_STATUS, value);
      guard++;
      if (value[17] && reg_req_cyc > start_ack + 1200) fail($sformatf("MBIST busy %0d cycles after start", reg_req_cyc - start_ack));
    end while (value[17] && guard < 200);
    if (!value[16]) fail($sformatf("MBIST_STATUS %08x without done", value));
    if (reg_ack_cyc < start_req + min_cycles) fail($sformatf("MBIST done after %0d cycles, a March C- of mask %03x needs %0d",
                                                             reg_ack_cyc - start_req, mask, min_cycles));
    if (value[11:0] != (fault_mask & mask)) fail($sformatf("MBIST mask %03x fail bits %03x, expected %03x", mask, value[11:0], fault_mask & mask));
    note($sformatf("MBIST mask %03x: status %08x after at most %0d cycles", mask, value, reg_ack_cyc - start_req));
  endtask

  function automatic int march_cycles(bit [11:0] mask);
    int n;
    n = 0;
    if (mask[3:0] != 0) n += 768;
    if (mask[7:4] != 0) n += 192;
    if (mask[11:8] != 0) n += 192;
    return n;
  endfunction

  task automatic test_mbist();
    bit [11:0] fault_mask;
    string arg;
    fault_mask = 12'h000;
    if ($value$plusargs("ram_fault_32x46=%s", arg)) fault_mask |= 12'hFF0;
    if ($value$plusargs("ram_fault_128x64=%s", arg)) fault_mask |= 12'h00F;
    idle_defaults();
    pcs_setup(16);
    power_on(1);
    k_offer = 100;
    cycles(150);
    reg_expect(A_STATUS, 32'h0000_0004, "STATUS in mbist mode");
    reg_expect(A_MBIST_STATUS, 0, "MBIST_STATUS before start");
    run_bist(12'hFFF, fault_mask, march_cycles(12'hFFF));
    run_bist(12'h0A5, fault_mask, march_cycles(12'h0A5));
    run_bist(12'hF00, fault_mask, march_cycles(12'hF00));
    run_bist(12'h012, fault_mask, march_cycles(12'h012));
    run_bist(12'h000, fault_mask, 0);

    // Core reset stops the engine
    reg_write(A_MBIST_CTRL, 32'h8000_0FFF);
    cycles(300);
    core_reset_pulse_mbist();
    reg_expect(A_MBIST_STATUS, 0, "MBIST_STATUS after core reset");
    reg_expect(A_MBIST_CTRL, 0, "MBIST_CTRL after core reset");
    cycles(200);
    reg_expect(A_STATUS, 32'h0000_0004, "STATUS: no table clear in mbist mode");
    k_offer = 0;

    // Back to func mode
    both_resets_low();
    mbist_mode = 1'b0;
    both_resets_release();
    wait_init();
    check_reset_values("after mbist mode", 1);
    if (fault_mask == 0) begin
      busy_traffic();
      cycles(1500);
      drain(3000);
      check_counters("func after mbist");
    end
  endtask

  task automatic core_reset_pulse_mbist();
    core_reset_assert();
    cycles(6);
    core_reset_release();
  endtask

  // MODES
  task automatic scan_activity(int n);
    for (int i = 0; i < n; i++) begin
      @(posedge scan_clk);
      #0.5;
      scan_phase_clear = i % 64 == 0;
      scan_en = (i % 64) < 60;
      scan_in = 16'($urandom);
    end
    @(posedge scan_clk);
    #0.5;
    scan_en = 1'b0;
    scan_phase_clear = 1'b0;
    scan_in = '0;
  endtask

  task automatic test_modes();
    idle_defaults();
    pcs_setup(32);
    power_on(0);
    busy_traffic();
    cycles(600);
    drain(3000);
    check_counters("func before scan");

    // Scan test entered and left under both resets
    for (int round = 0; round < 2; round++) begin
      both_resets_low();
      test_mode = 1'b1;
      #(5 * scan_period);
      core_rst_cmd = 1;
      scan_activity(200);
      if (round == 1) begin
        core_rst_cmd = 0;
        scan_activity(8);
        core_rst_cmd = 1;
        scan_activity(40);
      end
      both_resets_low();
      test_mode = 1'b0;
      both_resets_release();
      wait_init();
      check_reset_values("after scan test", 1);
      busy_traffic();
      cycles(800);
      drain(3000);
      check_counters("func after scan test");
    end

    // Scan test with clk and reg_clk stopped. Capture runs the block on
    // scan_clk alone, so the table clear opens dispatch, and a low rst_n
    // brings the outputs to their reset values within three scan cycles.
    both_resets_low();
    test_mode = 1'b1;
    #(5 * scan_period);
    clocks_held = 1;
    #(2 * scan_period);
    @(negedge scan_clk);
    rst_n = 1'b1;
    core_rst_cmd = 1;
    begin
      int edges;
      edges = 0;
      while (!disp_ready && edges < 200) begin
        @(negedge scan_clk);
        edges++;
      end
      if (edges < 120 || edges > 140)
        fail($sformatf("in scan capture disp_ready rose %0d scan_clk cycles after rst_n, expected 120 to 140", edges));
      repeat (20) @(negedge scan_clk);
      rst_n = 1'b0;
      core_rst_cmd = 0;
      repeat (3) @(negedge scan_clk);
      if (disp_ready || iss_valid != 3'd0 || reg_ack)
        fail("outputs not at reset values three scan_clk cycles after rst_n fell in scan test");
    end
    clocks_held = 0;
    both_resets_low();
    test_mode = 1'b0;
    both_resets_release();
    wait_init();
    check_reset_values("after scan test with stopped clocks", 1);
    busy_traffic();
    cycles(400);
    drain(3000);
    check_counters("func after scan test with stopped clocks");

    // Mbist mode closes dispatch
    both_resets_low();
    mbist_mode = 1'b1;
    both_resets_release();
    k_offer = 100;
    cycles(400);
    reg_expect(A_STATUS, 32'h0000_0004, "STATUS in mbist mode");
    k_offer = 0;
    both_resets_low();
    mbist_mode = 1'b0;
    both_resets_release();
    wait_init();
    check_reset_values("after mbist mode", 1);
    busy_traffic();
    cycles(800);
    drain(3000);
    check_counters("func after mbist mode");
  endtask

  // MAIN
  bit started = 0;

  // A run may name several tests, separated by commas, which run in turn.
  string test_list[$];
  int    test_turn = 0;

  function automatic void split_tests(string names);
    int from;
    from = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names.substr(i, i) == ",") begin
        test_list.push_back(names.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  function automatic int test_turn_of(string name);
    foreach (test_list[i]) if (test_list[i] == name) return i;
    return -1;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fast_entries=%d", fast_entries));
    begin
      string window;
      if ($value$plusargs("trace=%s", window)) void'($sscanf(window, "%d:%d", trace_first, trace_last));
    end
    void'($urandom(seed));
    for (int b = 0; b < 4; b++) begin
      busy_force[b] = -1;
      busy_end[b] = 0;
      issued_live[b] = 0;
      bank_issues[b] = 0;
    end
    for (int i = 0; i < HIST; i++) begin
      busy_hist[i] = 4'd0;
      issue_hist[i] = 0;
    end
    for (int t = 0; t < 2; t++) begin
      next_seq[t] = 0;
      for (int p = 0; p < 512; p++) begin
        table_model[t][p] = 8'd0;
        fresh_used[t][p] = 0;
        pc_bank[t][p] = 2'd0;
      end
      for (int f = 0; f < 16; f++) begin
        fill_state[t][f] = 0;
        fill_lost[t][f] = 0;
        fill_due[t][f] = 0;
      end
    end
    rename_reset();
    clear_expected();
    pcs_setup(64);
    rst_low_since = 0;
    reg_rst_low_since = 0;
    note($sformatf("test %s seed %0d clk %0.3f ns", test_name, seed, clk_period));
    split_tests(test_name);
    foreach (test_list[i]) begin
      if (!(test_list[i] inside {"workload", "wakeup", "miss_storm", "conflict", "timeout", "flush", "resets", "regs", "steer",
                                 "mbist", "modes", "starve"})) begin
        fail($sformatf("unknown test %s", test_list[i]));
        $finish;
      end
      if (test_turn_of(test_list[i]) != i) begin
        fail($sformatf("test %s named twice", test_list[i]));
        $finish;
      end
      // Only starve starts from a block that an earlier test left running.
      if (i > 0 && !(test_list[i] inside {"starve"})) begin
        fail($sformatf("test %s cannot follow another test", test_list[i]));
        $finish;
      end
    end
    started = 1;
  end

  task automatic finish_run();
    cycles(8);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  task automatic next_test();
    test_turn++;
    if (test_turn >= test_list.size()) finish_run();
  endtask

  // One process per test keeps each compiled coroutine to a single test.
  initial begin int turn; wait (started); turn = test_turn_of("workload"); if (turn >= 0) begin wait (test_turn == turn); test_workload(); next_test(); end end
  initial begin int turn; wait (started); turn = test_turn_of("wakeup"); if (turn >= 0) begin wait (test_turn == turn); test_wakeup(); next_test(); end end
  initial begin int turn; wait (started); turn = test_turn_of("miss_storm"); if (turn >= 0) begin wait (test_turn == turn); test_miss_storm(); next_test(); end end
  initial begin int turn; wait (started); turn = test_turn_of("conflict"); if (turn >= 0) begin wait (test_turn == turn); test_conflict(); next_test(); end end
  initial begin int turn; wait (started); turn = test_turn_of("timeout"); if (turn >= 0) begin wait (test_turn == turn); test_timeout(); next_test(); end end
  initial begin int turn; wait (started); turn = test_turn_of("flush"); if (turn >= 0) begin wait (test_turn == turn); test_flush(); next_test(); end end
  initial begin int turn; wait (started); turn = test_turn_of("resets"); if (turn >= 0) begin wait (test_turn == turn); test_resets(); next_test(); end end
  initial begin int turn; wait (started); turn = test_turn_of("regs"); if (turn >= 0) begin wait (test_turn == turn); test_regs(); next_test(); end end
  initial begin int turn; wait (started); turn = test_turn_of("steer"); if (turn >= 0) begin wait (test_turn == turn); test_steer(); next_test(); end end
  initial begin int turn; wait (started); turn = test_turn_of("mbist"); if (turn >= 0) begin wait (test_turn == turn); test_mbist(); next_test(); end end
  initial begin int turn; wait (started); turn = test_turn_of("modes"); if (turn >= 0) begin wait (test_turn == turn); test_modes(); next_test(); end end
  initial begin int turn; wait (started); turn = test_turn_of("starve"); if (turn >= 0) begin wait (test_turn == turn); test_starve(); next_test(); end end

  // WATCHDOG
  initial begin
    #400000;
    fail("watchdog: run exceeded 400 us of simulated time");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
