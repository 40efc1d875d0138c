// Slow queue: wait keys in flops beside four payload macro pairs, with event wakeup and requeue.
module ldq_slow_queue
  import ldq_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic                                        scan_shift,
  input  logic [3:0]                                  group_te,

  input  logic                                        flush_valid,       // registered port
  input  logic                                        flush_thread,
  input  logic [ROB_ID_WIDTH-1:0]                     flush_rob_id,
  input  logic [1:0]                                  evt_valid,         // registered port
  input  logic [1:0]                                  evt_kind,
  input  logic [1:0]                                  evt_thread,
  input  logic [1:0][FILL_ID_WIDTH-1:0]               evt_fill_id,
  input  logic [1:0][1:0]                             evt_bank,
  input  logic [SLOW_BANKS-1:0]                       bank_busy,         // registered port
  input  logic [15:0]                                 timeout_period,
  input  logic                                        timeout_write,

  input  logic [SLOW_BANKS-1:0]                       move_valid,
  input  ldq_move_t [SLOW_BANKS-1:0]                  move,
  input  logic [SLOW_BANKS-1:0]                       insert_valid,
  input  ldq_load_t [SLOW_BANKS-1:0]                  insert_load,

  output logic [1:0]                                  requeue_valid,
  output ldq_load_t [1:0]                             requeue_load,
  input  logic [1:0]                                  requeue_accept,

  output logic [2*SLOW_BANKS-1:0]                     payload_ren,
  output logic [2*SLOW_BANKS-1:0][4:0]                payload_raddr,
  input  logic [2*SLOW_BANKS-1:0][45:0]               payload_rdata,
  output logic [2*SLOW_BANKS-1:0]                     payload_wen,
  output logic [2*SLOW_BANKS-1:0][4:0]                payload_waddr,
  output logic [2*SLOW_BANKS-1:0][45:0]               payload_wdata,

  output logic [SLOW_BANKS-1:0][BANK_COUNT_WIDTH-1:0] bank_count,
  output logic [7:0]                                  kill_count,
  output logic [7:0]                                  timeout_count
);

  localparam int ENTRIES = SLOW_BANK_ENTRIES;
  localparam int INDEX_WIDTH = $clog2(SLOW_BANK_ENTRIES);

  // PAYLOAD WORD
  typedef struct packed {
    logic [3:0]               spare;
    logic [FIELD_WIDTH-1:0]   field;
    logic [PC_HASH_WIDTH-1:0] pc_hash;
    logic [LQ_ID_WIDTH-1:0]   lq_id;
    logic [UOP_WIDTH-1:0]     uop;
  } word_t;

  // HELPERS
  function automatic word_t pack_word(input ldq_load_t load);
    word_t word;
    word.spare = '0;
    word.field = load.field;
    word.pc_hash = load.pc_hash;
    word.lq_id = load.lq_id;
    word.uop = load.uop;
    return word;
  endfunction

  function automatic ldq_load_t unpack_word(
    input word_t                   word,
    input logic                    thread,
    input logic [ROB_ID_WIDTH-1:0] rob_id
  );
    ldq_load_t load;
    load.uop = word.uop;
    load.lq_id = word.lq_id;
    load.rob_id = rob_id;
    load.pc_hash = word.pc_hash;
    load.thread = thread;
    load.field = word.field;
    return load;
  endfunction

  // A log-depth prefix OR keeps the priority chain off the select path.
  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] request);
    logic [ENTRIES-1:0] prefix;
    prefix = request;
    for (int span = 1; span < ENTRIES; span = span * 2) begin
      for (int i = ENTRIES - 1; i >= span; i--) begin
        prefix[i] = prefix[i] | prefix[i-span];
      end
    end
    return request & ~{prefix[ENTRIES-2:0], 1'b0};
  endfunction

  function automatic logic [INDEX_WIDTH-1:0] encode(input logic [ENTRIES-1:0] onehot);
    logic [INDEX_WIDTH-1:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      index = index | (INDEX_WIDTH'(i) & {INDEX_WIDTH{onehot[i]}});
    end
    return index;
  endfunction

  function automatic logic flush_hit(input logic thread, input logic [ROB_ID_WIDTH-1:0] rob_id);
    return flush_valid & (thread == flush_thread) & rob_at_or_after(rob_id, flush_rob_id);
  endfunction

  // EVENT DECODE
  logic [1:0]            fill_event;
  logic [SLOW_BANKS-1:0] bank_freed;

  always_comb begin
    bank_freed = '0;
    for (int j = 0; j < 2; j++) begin
      fill_event[j] = evt_valid[j] & (evt_kind[j] == KIND_FILL);
      for (int b = 0; b < SLOW_BANKS; b++) begin
        bank_freed[b] = bank_freed[b] | (evt_valid[j] & (evt_kind[j] == KIND_BANK) & (evt_bank[j] == 2'(b)));
      end
    end
  end

  function automatic logic event_match(
    input logic                     kind,
    input logic                     thread,
    input logic [FILL_ID_WIDTH-1:0] fill_id,
    input logic [1:0]               key_bank
  );
    logic fill_match;
    fill_match = 1'b0;
    for (int j = 0; j < 2; j++) begin
      fill_match = fill_match | (fill_event[j] & (thread == evt_thread[j]) & (fill_id == evt_fill_id[j]));
    end
    return (kind == KIND_FILL) ? fill_match : bank_freed[key_bank];
  endfunction

  // CONTROL CLOCK
  logic control_clk;

  ldq_icg #(.GROUP(0)) u_control_gate (
    .clk         (clk),
    .enable      (1'b1),
    .scan_shift  (scan_shift),
    .test_enable (group_te[0]),
    .gclk        (control_clk)
  );

  // TIMEOUT TICK
  logic        tick_clk;
  logic [15:0] tick_count_q;
  logic        tick_q;
  logic [15:0] tick_count_next;
  logic        tick_due;

  assign tick_count_next = tick_count_q + 16'd1;
  assign tick_due = (timeout_period != '0) & (tick_count_next == timeout_period);

  ldq_icg #(.GROUP(1)) u_tick_gate (
    .clk         (clk),
    .enable      (rst | timeout_write | tick_q | (timeout_period != '0)),
    .scan_shift  (scan_shift),
    .test_enable (group_te[1]),
    .gclk        (tick_clk)
  );

  always_ff @(posedge tick_clk) begin
    if (rst) begin
      tick_count_q <= '0;
      tick_q <= 1'b0;
    end else if (timeout_write) begin
      tick_count_q <= '0;
      tick_q <= 1'b0;
    end else if (tick_due) begin
      tick_count_q <= '0;
      tick_q <= 1'b1;
    end else begin
      tick_count_q <= tick_count_next;
      tick_q <= 1'b0;
    end
  end

  // REQUEUE ROOM
  // The macro word is out for one cycle only, so a pair is selected only when
  // the requeue buffer can take it in the next cycle even if the picker then
  // takes nothing. Room is counted after this cycle's picker writes, with the
  // select stage already inside, which puts requeue_accept on this path.
  logic [1:0]                    front_valid_q;
  ldq_load_t [1:0]               front_load_q;
  logic [1:0]                    back_valid_q;
  ldq_load_t [1:0]               back_load_q;
  logic [1:0]                    front_killed;
  logic [1:0]                    back_killed;
  logic [1:0]                    front_left;
  logic [1:0]                    back_left;
  logic [1:0]                    arriving;
  logic                          front_holds;
  logic                          back_holds;
  logic                          stage_holds;
  logic                          read_room;
  logic                          select_room;

  for (genvar s = 0; s < 2; s++) begin : g_buffer_kill
    assign front_killed[s] = front_valid_q[s] & flush_hit(front_load_q[s].thread, front_load_q[s].rob_id);
    assign back_killed[s] = back_valid_q[s] & flush_hit(back_load_q[s].thread, back_load_q[s].rob_id);
  end

  // Nothing is offered in a flush apply cycle, so the picker's accept path
  // starts at flops. Killed loads leave the buffer at the edge.
  assign requeue_valid = front_valid_q & {2{~flush_valid}};
  assign requeue_load = front_load_q;
  assign front_left = front_valid_q & ~front_killed & ~requeue_accept;
  assign back_left = back_valid_q & ~back_killed;
  assign front_holds = |front_left;
  assign back_holds = |back_left;
  assign stage_holds = |arriving;
  assign read_room = ~(back_holds & stage_holds);
  assign select_room = read_room & ~(front_holds & (back_holds | stage_holds));

  // BANK SELECT
  logic [1:0]                         pointer_q;
  logic [SLOW_BANKS-1:0]              has_ready;
  logic [1:0]                         slot_valid;
  logic [1:0][1:0]                    slot_bank;
  logic [SLOW_BANKS-1:0]              chosen;
  logic [1:0]                         pointer_next;

  // Two banks are chosen in rotating order from the pointer, and the pair
  // then goes out in bank order, which is the age order the picker gives it.
  always_comb begin
    logic [1:0] served;
    logic       pair_full;
    chosen = '0;
    served = pointer_q;
    pair_full = 1'b0;
    for (int k = 0; k < SLOW_BANKS; k++) begin
      logic [1:0] bank;
      bank = pointer_q + 2'(k);
      if (has_ready[bank] & ~pair_full) begin
        pair_full = |chosen;
        chosen[bank] = 1'b1;
        served = bank;
      end
    end
    pointer_next = served + 2'd1;
    slot_valid = '0;
    slot_bank = '0;
    for (int b = SLOW_BANKS - 1; b >= 0; b--) begin
      if (chosen[b]) begin
        slot_valid = {slot_valid[0], 1'b1};
        slot_bank = {slot_bank[0], 2'(b)};
      end
    end
  end

  // BANKS
  logic [SLOW_BANKS-1:0]                         bank_write;
  logic [SLOW_BANKS-1:0]                         move_killed;
  logic [SLOW_BANKS-1:0]                         selected_thread;
  logic [SLOW_BANKS-1:0][ROB_ID_WIDTH-1:0]       selected_rob_id;
  logic [SLOW_BANKS-1:0]                         selected_killed;
  logic [SLOW_BANKS-1:0][BANK_COUNT_WIDTH-1:0]   held_keys;
  logic [SLOW_BANKS-1:0][BANK_COUNT_WIDTH-1:0]   timed_out_keys;

  for (genvar b = 0; b < SLOW_BANKS; b++) begin : g_bank
    logic [ENTRIES-1:0]                    valid_q;
    logic [ENTRIES-1:0]                    ready_q;
    logic [ENTRIES-1:0][1:0]               age_q;
    logic [ENTRIES-1:0]                    thread;
    logic [ENTRIES-1:0][ROB_ID_WIDTH-1:0]  rob_id;

    // INCOMING KEY
    // A tracker move wins the write port. An insert is keyed on its own bank
    // and is woken only by events from its write cycle on.
    logic                     incoming_kind;
    logic [1:0]               incoming_key_bank;
    logic                     incoming_ready;
    ldq_load_t                incoming_load;
    word_t                    incoming_word;

    assign move_killed[b] = move_valid[b] & flush_hit(move[b].load.thread, move[b].load.rob_id);
    assign bank_write[b] = move_valid[b] ? ~move_killed[b] : insert_valid[b];
    assign incoming_load = move_valid[b] ? move[b].load : insert_load[b];
    assign incoming_kind = move_valid[b] ? move[b].kind : KIND_BANK;
    assign incoming_key_bank = move_valid[b] ? move[b].key_bank : 2'(b);
    assign incoming_ready = (move_valid[b] & (move[b].ready
                                              | event_match(move[b].kind, move[b].load.thread,
                                                            move[b].fill_id, move[b].key_bank)))
                            | ((incoming_kind == KIND_BANK) & ~bank_busy[incoming_key_bank]);
    assign incoming_word = pack_word(incoming_load);

    // FREE ENTRY
    logic [ENTRIES-1:0]     free_onehot;
    logic [ENTRIES-1:0]     write_select;
    logic [INDEX_WIDTH-1:0] write_index;

    assign free_onehot = lowest(~valid_q);
    assign write_select = free_onehot & {ENTRIES{bank_write[b]}};
    assign write_index = encode(free_onehot);

    // KEY MATCH
    logic [ENTRIES-1:0] waiting;
    logic [ENTRIES-1:0] woken;
    logic [ENTRIES-1:0] aged_out;
    logic [ENTRIES-1:0] killed;
    logic [ENTRIES-1:0] timed_out;   // made ready by the last tick

    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
      logic                     key_clk;
      logic                     kind_q;
      logic                     thread_q;
      logic [FILL_ID_WIDTH-1:0] fill_id_q;
      logic [1:0]               key_bank_q;
      logic [ROB_ID_WIDTH-1:0]  rob_id_q;

      ldq_icg #(.GROUP(b)) u_key_gate (
        .clk         (clk),
        .enable      (write_select[i]),
        .scan_shift  (scan_shift),
        .test_enable (group_te[b]),
        .gclk        (key_clk)
      );

      always_ff @(posedge key_clk) begin
        kind_q <= incoming_kind;
        thread_q <= incoming_load.thread;
        fill_id_q <= move[b].fill_id;
        key_bank_q <= incoming_key_bank;
        rob_id_q <= incoming_load.rob_id;
      end

      assign thread[i] = thread_q;
      assign rob_id[i] = rob_id_q;

      assign waiting[i] = valid_q[i] & ~ready_q[i];
      assign woken[i] = waiting[i] & event_match(kind_q, thread_q, fill_id_q, key_bank_q);
      assign aged_out[i] = waiting[i] & tick_q & (age_q[i] == 2'd2);
      assign killed[i] = valid_q[i] & flush_hit(thread_q, rob_id_q);
      assign timed_out[i] = valid_q[i] & (age_q[i] == 2'd3);
    end

    // REQUEUE SELECT
    // The select takes the lowest ready entry above the one it took last, and
    // wraps to the lowest ready entry when none is above. Taking the lowest
    // ready entry alone would let ready inserts into the low entries, which
    // the select frees, hold back the ready entries above them for as long as
    // another thread kept inserting. One lowest-ready search serves both
    // cases: it runs on the ready entries above the last taken when any is
    // ready, else on all ready entries.
    logic [ENTRIES-1:0]     ready_entries;
    logic [ENTRIES-1:0]     above_last;
    logic [ENTRIES-1:0]     ready_above;
    logic [ENTRIES-1:0]     select_onehot;
    logic [INDEX_WIDTH-1:0] select_index;
    logic [INDEX_WIDTH-1:0] last_taken_q;
    logic [ENTRIES-1:0]     taken;

    for (genvar i = 0; i < ENTRIES; i++) begin : g_above
      assign above_last[i] = INDEX_WIDTH'(i) > last_taken_q;
    end

    assign ready_entries = valid_q & ready_q;
    assign ready_above = ready_entries & above_last;
    assign select_onehot = lowest((|ready_above) ? ready_above : ready_entries);
    assign select_index = encode(select_onehot);
    assign has_ready[b] = |ready_entries;
    assign taken = select_onehot & {ENTRIES{chosen[b] & select_room}};

    always_comb begin
      selected_rob_id[b] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        selected_rob_id[b] = selected_rob_id[b] | (rob_id[i] & {ROB_ID_WIDTH{select_onehot[i]}});
      end
    end

    assign selected_thread[b] = |(select_onehot & thread);
    assign selected_killed[b] = |(select_onehot & killed);

    // ENTRY STATE
    logic bank_clk;

    ldq_icg #(.GROUP(b)) u_bank_gate (
      .clk         (clk),
      .enable      (rst | bank_write[b] | (|valid_q)),
      .scan_shift  (scan_shift),
      .test_enable (group_te[b]),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (rst) begin
        valid_q <= '0;
      end else begin
        valid_q <= write_select | (valid_q & ~killed & ~taken);
      end
    end

    always_ff @(posedge bank_clk) begin
      if (rst) begin
        last_taken_q <= '0;
      end else if (chosen[b] & select_room) begin
        last_taken_q <= select_index;
      end
    end

    // An entry that reaches age 3 was made ready by that tick and not by an
    // event. The next tick moves it back to 0, so the timeout count reads
    // age 3 from flops in the cycle after a tick instead of after the event
    // compare.
    always_ff @(posedge bank_clk) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (write_select[i]) begin
          ready_q[i] <= incoming_ready;
          age_q[i] <= 2'd0;
        end else if (waiting[i]) begin
          ready_q[i] <= woken[i] | aged_out[i];
          if (tick_q & ~woken[i]) begin
            age_q[i] <= age_q[i] + 2'd1;
          end
        end else if (tick_q & (age_q[i] == 2'd3)) begin
          age_q[i] <= 2'd0;
        end
      end
    end

    // PAYLOAD MACROS
    assign payload_ren[2*b] = chosen[b] & read_room;
    assign payload_ren[2*b+1] = chosen[b] & read_room;
    assign payload_raddr[2*b] = select_index;
    assign payload_raddr[2*b+1] = select_index;
    assign payload_wen[2*b] = bank_write[b];
    assign payload_wen[2*b+1] = bank_write[b];
    assign payload_waddr[2*b] = write_index;
    assign payload_waddr[2*b+1] = write_index;
    assign payload_wdata[2*b] = incoming_word[45:0];
    assign payload_wdata[2*b+1] = incoming_word[91:46];

    // BANK STATUS
    assign held_keys[b] = BANK_COUNT_WIDTH'(count_ones(64'(valid_q)));
    assign timed_out_keys[b] = BANK_COUNT_WIDTH'(count_ones(64'(timed_out)));

    // The in-flight count reserves an entry for every load of the bank.
    assert property (@(posedge clk) disable iff (rst) !(bank_write[b] & (&valid_q)));
  end

  // SELECT STAGE
  logic [1:0]                         select_valid_q;
  logic [1:0][1:0]                    select_bank_q;
  logic [1:0]                         select_thread_q;
  logic [1:0][ROB_ID_WIDTH-1:0]       select_rob_id_q;
  logic                               select_clk;

  ldq_icg #(.GROUP(2)) u_select_gate (
    .clk         (clk),
    .enable      (|slot_valid),
    .scan_shift  (scan_shift),
    .test_enable (group_te[2]),
    .gclk        (select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int s = 0; s < 2; s++) begin
      select_bank_q[s] <= slot_bank[s];
      select_thread_q[s] <= selected_thread[slot_bank[s]];
      select_rob_id_q[s] <= selected_rob_id[slot_bank[s]];
    end
  end

  // MACRO WORDS
  ldq_load_t [1:0]                    stage_load;
  logic [1:0]                         stage_killed;

  for (genvar s = 0; s < 2; s++) begin : g_stage
    word_t word;

    assign word = {payload_rdata[{select_bank_q[s], 1'b1}], payload_rdata[{select_bank_q[s], 1'b0}]};
    assign stage_load[s] = unpack_word(word, select_thread_q[s], select_rob_id_q[s]);
    assign stage_killed[s] = select_valid_q[s] & flush_hit(select_thread_q[s], select_rob_id_q[s]);
    assign arriving[s] = select_valid_q[s] & ~stage_killed[s];
  end

  // REQUEUE BUFFER
  logic                               front_refill;
  logic                               front_clk;
  logic                               back_clk;

  assign front_refill = ~front_holds & (back_holds | stage_holds);

  ldq_icg #(.GROUP(3)) u_front_gate (
    .clk         (clk),
    .enable      (front_refill),
    .scan_shift  (scan_shift),
    .test_enable (group_te[3]),
    .gclk        (front_clk)
  );

  ldq_icg #(.GROUP(3)) u_back_gate (
    .clk         (clk),
    .enable      (stage_holds),
    .scan_shift  (scan_shift),
    .test_enable (group_te[3]),
    .gclk        (back_clk)
  );

  always_ff @(posedge front_clk) begin
    front_load_q <= back_holds ? back_load_q : stage_load;
  end

  always_ff @(posedge back_clk) begin
    back_load_q <= stage_load;
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      select_valid_q <= '0;
      front_valid_q <= '0;
      back_valid_q <= '0;
      pointer_q <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        select_valid_q[s] <= slot_valid[s] & select_room & ~selected_killed[slot_bank[s]];
      end
      if (front_holds) begin
        front_valid_q <= front_left;
        back_valid_q <= back_holds ? back_left : arriving;
      end else if (back_holds) begin
        front_valid_q <= back_left;
        back_valid_q <= arriving;
      end else begin
        front_valid_q <= arriving;
        back_valid_q <= '0;
      end
      if (|slot_valid & select_room) begin
        pointer_q <= pointer_next;
      end
    end
  end

  // COUNTS
  // A popcount after the flush compare would not fit the cycle, so killed
  // keys are counted a cycle later from the drop in each bank's held keys,
  // less the keys that were selected and plus the one that was written.
  logic [SLOW_BANKS-1:0][BANK_COUNT_WIDTH-1:0] bank_count_next;
  logic [SLOW_BANKS-1:0][BANK_COUNT_WIDTH-1:0] bank_count_q;
  logic [SLOW_BANKS-1:0][BANK_COUNT_WIDTH-1:0] held_keys_q;
  logic [SLOW_BANKS-1:0]                       wrote_q;
  logic [SLOW_BANKS-1:0]                       selected;
  logic [SLOW_BANKS-1:0][BANK_COUNT_WIDTH-1:0] killed_keys;
  logic [SLOW_BANKS-1:0][BANK_COUNT_WIDTH-1:0] killed_keys_q;
  logic [3:0]                                  killed_loads_q;   // moves, select stage and buffer
  logic                                        tick_seen_q;
  logic [SLOW_BANKS-1:0][BANK_COUNT_WIDTH-1:0] timed_out_keys_q;
  logic [7:0]                                  kill_count_q;
  logic [7:0]                                  timeout_count_q;

  always_comb begin
    for (int b = 0; b < SLOW_BANKS; b++) begin
      selected[b] = |(select_valid_q & {select_bank_q[1] == 2'(b), select_bank_q[0] == 2'(b)});
      killed_keys[b] = held_keys_q[b] + BANK_COUNT_WIDTH'(wrote_q[b]) - BANK_COUNT_WIDTH'(selected[b])
                       - held_keys[b];
      bank_count_next[b] = held_keys[b];
      for (int s = 0; s < 2; s++) begin
        bank_count_next[b] = bank_count_next[b]
                             + BANK_COUNT_WIDTH'(select_valid_q[s] & (select_bank_q[s] == 2'(b)))
                             + BANK_COUNT_WIDTH'(front_valid_q[s] & (front_load_q[s].field[1:0] == 2'(b)))
                             + BANK_COUNT_WIDTH'(back_valid_q[s] & (back_load_q[s].field[1:0] == 2'(b)));
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      bank_count_q <= '0;
      held_keys_q <= '0;
      wrote_q <= '0;
      killed_keys_q <= '0;
      killed_loads_q <= '0;
      tick_seen_q <= 1'b0;
      timed_out_keys_q <= '0;
      kill_count_q <= '0;
      timeout_count_q <= '0;
    end else begin
      bank_count_q <= bank_count_next;
      held_keys_q <= held_keys;
      wrote_q <= bank_write;
      killed_keys_q <= killed_keys;
      killed_loads_q <= 4'(count_ones(64'({move_killed, stage_killed, front_killed, back_killed})));
      tick_seen_q <= tick_q;
      timed_out_keys_q <= tick_seen_q ? timed_out_keys : '0;
      kill_count_q <= 8'(killed_keys_q[0]) + 8'(killed_keys_q[1]) + 8'(killed_keys_q[2]) + 8'(killed_keys_q[3])
                      + 8'(killed_loads_q);
      timeout_count_q <= 8'(timed_out_keys_q[0]) + 8'(timed_out_keys_q[1]) + 8'(timed_out_keys_q[2])
                         + 8'(timed_out_keys_q[3]);
    end
  end

  assign bank_count = bank_count_q;
  assign kill_count = kill_count_q;
  assign timeout_count = timeout_count_q;

  // CHECKS
  // The select room keeps a pair from arriving while both buffer pairs hold.
  assert property (@(posedge clk) disable iff (rst) !(front_holds & back_holds & stage_holds));

endmodule
