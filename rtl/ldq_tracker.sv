// Load tracker: follows each issued load to its L1D result, then retires, moves and trains it.
module ldq_tracker
  import ldq_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic                                        scan_shift,
  input  logic [3:0]                                  group_te,

  input  logic [LOAD_PIPES-1:0]                       iss_valid,         // picker issue registers
  input  ldq_load_t [LOAD_PIPES-1:0]                  iss_load,
  input  logic                                        flush_valid,       // registered port
  input  logic                                        flush_thread,
  input  logic [ROB_ID_WIDTH-1:0]                     flush_rob_id,
  input  logic [LOAD_PIPES-1:0]                       res_valid,         // registered port
  input  logic [LOAD_PIPES-1:0][1:0]                  res_status,
  input  logic [LOAD_PIPES-1:0][LQ_ID_WIDTH-1:0]      res_lq_id,
  input  logic [LOAD_PIPES-1:0][FILL_ID_WIDTH-1:0]    res_fill_id,
  input  logic [LOAD_PIPES-1:0][1:0]                  res_bank,
  input  logic [1:0]                                  evt_valid,         // registered port
  input  logic [1:0]                                  evt_kind,
  input  logic [1:0]                                  evt_thread,
  input  logic [1:0][FILL_ID_WIDTH-1:0]               evt_fill_id,
  input  logic [1:0][1:0]                             evt_bank,

  output logic [SLOW_BANKS-1:0]                       move_valid,
  output ldq_move_t [SLOW_BANKS-1:0]                  move,
  output logic [LOAD_PIPES-1:0]                       train_valid,
  output ldq_train_t [LOAD_PIPES-1:0]                 train,
  output logic [SLOW_BANKS-1:0][BANK_COUNT_WIDTH-1:0] bank_count,
  output logic [4:0]                                  kill_count,
  output logic [1:0]                                  moved_count,
  output logic                                        tag_error
);

  // A line has one slot for each cycle that a load waits, RESULT_LATENCY
  // stages and the result stage. The slots are written in turn, and a load
  // stays in its slot until the slot comes round again, so each slot is
  // clocked once every STAGES cycles instead of shifting every cycle. The
  // slot to be written next holds the load in its result stage.
  localparam int STAGES = RESULT_LATENCY + 1;

  function automatic logic flush_hit(input logic thread, input logic [ROB_ID_WIDTH-1:0] rob_id);
    return flush_valid & (thread == flush_thread) & rob_at_or_after(rob_id, flush_rob_id);
  endfunction

  // CONTROL CLOCK
  logic control_clk;

  ldq_icg #(.GROUP(3)) u_control_gate (
    .clk         (clk),
    .enable      (1'b1),
    .scan_shift  (scan_shift),
    .test_enable (group_te[3]),
    .gclk        (control_clk)
  );

  // WRITE POINTER
  logic [STAGES-1:0] write_slot_q;   // one-hot

  always_ff @(posedge control_clk) begin
    if (rst) begin
      write_slot_q <= STAGES'(1);
    end else begin
      write_slot_q <= {write_slot_q[STAGES-2:0], write_slot_q[STAGES-1]};
    end
  end

  // SLOTS
  logic [LOAD_PIPES-1:0][STAGES-1:0] line_valid_q;
  ldq_load_t [LOAD_PIPES-1:0][STAGES-1:0] line_load;
  logic [LOAD_PIPES-1:0][STAGES-1:0] line_killed;
  logic [LOAD_PIPES-1:0]             issue_killed;
  ldq_load_t [LOAD_PIPES-1:0]        result_load;

  for (genvar k = 0; k < LOAD_PIPES; k++) begin : g_pipe
    assign issue_killed[k] = iss_valid[k] & flush_hit(iss_load[k].thread, iss_load[k].rob_id);

    for (genvar s = 0; s < STAGES; s++) begin : g_slot
      logic      slot_clk;
      ldq_load_t load_q;

      ldq_icg #(.GROUP((k + s) % 4)) u_slot_gate (
        .clk         (clk),
        .enable      (write_slot_q[s] & iss_valid[k]),
        .scan_shift  (scan_shift),
        .test_enable (group_te[(k + s) % 4]),
        .gclk        (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        load_q <= iss_load[k];
      end

      assign line_load[k][s] = load_q;
      assign line_killed[k][s] = line_valid_q[k][s] & flush_hit(load_q.thread, load_q.rob_id);
    end

    always_comb begin
      result_load[k] = '0;
      for (int s = 0; s < STAGES; s++) begin
        result_load[k] = result_load[k] | ({$bits(ldq_load_t){write_slot_q[s]}} & line_load[k][s]);
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      line_valid_q <= '0;
    end else begin
      for (int k = 0; k < LOAD_PIPES; k++) begin
        for (int s = 0; s < STAGES; s++) begin
          if (write_slot_q[s]) begin
            line_valid_q[k][s] <= iss_valid[k] & ~issue_killed[k];
          end else begin
            line_valid_q[k][s] <= line_valid_q[k][s] & ~line_killed[k][s];
          end
        end
      end
    end
  end

  // RESULT STAGE
  // A tracked load without a result retires as a hit without training and
  // raises the tag error, so a lost result cannot hold a bank count forever.
  logic [LOAD_PIPES-1:0]       tracked;
  logic [LOAD_PIPES-1:0]       answered;
  logic [LOAD_PIPES-1:0]       moving;
  logic [LOAD_PIPES-1:0]       mismatch;
  ldq_move_t [LOAD_PIPES-1:0]  result_move;
  ldq_train_t [LOAD_PIPES-1:0] result_train;

  for (genvar k = 0; k < LOAD_PIPES; k++) begin : g_result
    logic       miss;
    logic       conflict;
    logic       fill_match;
    logic       bank_match;

    assign tracked[k] = |(write_slot_q & line_valid_q[k] & ~line_killed[k]);
    assign answered[k] = tracked[k] & res_valid[k];
    assign miss = res_status[k] == STATUS_MISS;
    assign conflict = res_status[k] == STATUS_CONFLICT;
    assign moving[k] = answered[k] & (miss | conflict);
    assign mismatch[k] = tracked[k] & (~res_valid[k] | (res_lq_id[k] != result_load[k].lq_id));

    // Events of the result cycle wake the load on its way in
    always_comb begin
      fill_match = 1'b0;
      bank_match = 1'b0;
      for (int j = 0; j < 2; j++) begin
        fill_match = fill_match | (evt_valid[j] & (evt_kind[j] == KIND_FILL)
                                   & (evt_thread[j] == result_load[k].thread)
                                   & (evt_fill_id[j] == res_fill_id[k]));
        bank_match = bank_match | (evt_valid[j] & (evt_kind[j] == KIND_BANK) & (evt_bank[j] == res_bank[k]));
      end
    end

    assign result_move[k].load = result_load[k];
    assign result_move[k].kind = miss ? KIND_FILL : KIND_BANK;
    assign result_move[k].fill_id = res_fill_id[k];
    assign result_move[k].key_bank = res_bank[k];
    assign result_move[k].ready = miss ? fill_match : bank_match;

    assign result_train[k].status = (miss | conflict) ? res_status[k] : STATUS_HIT;
    assign result_train[k].thread = result_load[k].thread;
    assign result_train[k].pc_hash = result_load[k].pc_hash;
    assign result_train[k].field = result_load[k].field;
    assign result_train[k].result_bank = res_bank[k];
  end

  // MOVE REGISTER
  // Loads of one result cycle were issued together, one per bank, so each
  // storage bank receives at most one move. The payload is steered by the
  // stage valid bits alone, which keeps the flush compare and the status off
  // the select of the wide mux.
  logic [SLOW_BANKS-1:0]                 move_valid_next;
  logic [SLOW_BANKS-1:0][LOAD_PIPES-1:0] move_source;
  ldq_move_t [SLOW_BANKS-1:0]            move_next;
  logic [SLOW_BANKS-1:0]                 move_valid_q;

  always_comb begin
    for (int b = 0; b < SLOW_BANKS; b++) begin
      move_next[b] = '0;
      for (int k = 0; k < LOAD_PIPES; k++) begin
        move_source[b][k] = (|(write_slot_q & line_valid_q[k])) & (result_load[k].field[1:0] == 2'(b));
        move_next[b] = move_next[b] | ({$bits(ldq_move_t){move_source[b][k]}} & result_move[k]);
      end
      move_valid_next[b] = |(move_source[b] & moving);
    end
  end

  for (genvar b = 0; b < SLOW_BANKS; b++) begin : g_move
    logic      move_clk;
    ldq_move_t move_q;

    ldq_icg #(.GROUP(b)) u_move_gate (
      .clk         (clk),
      .enable      (|move_source[b]),
      .scan_shift  (scan_shift),
      .test_enable (group_te[b]),
      .gclk        (move_clk)
    );

    always_ff @(posedge move_clk) begin
      move_q <= move_next[b];
    end

    assign move[b] = move_q;
  end

  assign move_valid = move_valid_q;

  // TRAINING REQUESTS
  logic [LOAD_PIPES-1:0]       train_valid_q;
  ldq_train_t [LOAD_PIPES-1:0] train_q;
  logic                        train_clk;

  ldq_icg #(.GROUP(2)) u_train_gate (
    .clk         (clk),
    .enable      (|answered),
    .scan_shift  (scan_shift),
    .test_enable (group_te[2]),
    .gclk        (train_clk)
  );

  always_ff @(posedge train_clk) begin
    train_q <= result_train;
  end

  assign train_valid = train_valid_q;
  assign train = train_q;

  // COUNTS
  logic [SLOW_BANKS-1:0][BANK_COUNT_WIDTH-1:0] bank_count_next;
  logic [SLOW_BANKS-1:0][BANK_COUNT_WIDTH-1:0] bank_count_q;
  logic [LOAD_PIPES-1:0][2:0]                  pipe_kills_q;      // kills per line, summed a cycle later
  logic [4:0]                                  kill_count_q;
  logic [1:0]                                  moved_count_q;
  logic                                        tag_error_q;

  always_comb begin
    for (int b = 0; b < SLOW_BANKS; b++) begin
      bank_count_next[b] = BANK_COUNT_WIDTH'(move_valid_q[b]);
      for (int k = 0; k < LOAD_PIPES; k++) begin
        for (int s = 0; s < STAGES; s++) begin
          bank_count_next[b] = bank_count_next[b]
                               + BANK_COUNT_WIDTH'(line_valid_q[k][s] & (line_load[k][s].field[1:0] == 2'(b)));
        end
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      move_valid_q <= '0;
      train_valid_q <= '0;
      bank_count_q <= '0;
      pipe_kills_q <= '0;
      kill_count_q <= '0;
      moved_count_q <= '0;
      tag_error_q <= 1'b0;
    end else begin
      move_valid_q <= move_valid_next;
      train_valid_q <= answered;
      bank_count_q <= bank_count_next;
      for (int k = 0; k < LOAD_PIPES; k++) begin
        pipe_kills_q[k] <= 3'(count_ones(64'({line_killed[k], issue_killed[k]})));
      end
      kill_count_q <= 5'(pipe_kills_q[0]) + 5'(pipe_kills_q[1]) + 5'(pipe_kills_q[2]);
      moved_count_q <= 2'(count_ones(64'(moving)));
      tag_error_q <= |mismatch;
    end
  end

  assign bank_count = bank_count_q;
  assign kill_count = kill_count_q;
  assign moved_count = moved_count_q;
  assign tag_error = tag_error_q;

  // CHECKS
  for (genvar b = 0; b < SLOW_BANKS; b++) begin : g_check
    assert property (@(posedge clk) disable iff (rst) $onehot0(move_source[b]));
  end

endmodule
