// Dispatch input, table read, steering stages and D3 placement.
module ldq_dispatch
  import ldq_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic                                        scan_shift,
  input  logic [3:0]                                  group_te,

  input  logic [DISPATCH_WIDTH-1:0]                   disp_valid,
  input  logic                                        disp_thread,
  input  logic [DISPATCH_WIDTH*LQ_ID_WIDTH-1:0]       disp_lq_id,
  input  logic [DISPATCH_WIDTH*ROB_ID_WIDTH-1:0]      disp_rob_id,
  input  logic [DISPATCH_WIDTH*PC_HASH_WIDTH-1:0]     disp_pc_hash,
  input  logic [DISPATCH_WIDTH*UOP_WIDTH-1:0]         disp_uop,
  output logic                                        disp_ready,

  input  logic                                        mbist_mode,
  input  logic                                        init_done,
  input  logic                                        flush_valid,
  input  logic                                        flush_thread,
  input  logic [ROB_ID_WIDTH-1:0]                     flush_rob_id,

  output logic [DISPATCH_WIDTH-1:0]                   table_ren,
  output logic [DISPATCH_WIDTH-1:0][6:0]              table_raddr,
  output logic [DISPATCH_WIDTH-1:0][2:0]              table_field_select,
  input  logic [DISPATCH_WIDTH-1:0][FIELD_WIDTH-1:0]  table_field,
  output logic [DISPATCH_WIDTH-1:0][FIELD_WIDTH-1:0]  steer_field,
  input  logic [DISPATCH_WIDTH-1:0]                   steer_confident,

  output logic [DISPATCH_WIDTH-1:0]                   fast_request,
  output ldq_load_t [DISPATCH_WIDTH-1:0]              fast_load,
  input  logic [DISPATCH_WIDTH-1:0]                   fast_accept,
  output logic [SLOW_BANKS-1:0]                       insert_valid,
  output ldq_load_t [SLOW_BANKS-1:0]                  insert_load,
  input  logic [SLOW_BANKS-1:0]                       move_valid,

  input  logic [SLOW_BANKS-1:0][BANK_COUNT_WIDTH-1:0] picker_bank_count,
  input  logic [SLOW_BANKS-1:0][BANK_COUNT_WIDTH-1:0] tracker_bank_count,
  input  logic [SLOW_BANKS-1:0][BANK_COUNT_WIDTH-1:0] slow_bank_count,

  output logic [2:0]                                  dispatched_count,
  output logic [4:0]                                  kill_count
);

  localparam int S = DISPATCH_WIDTH;

  typedef struct packed {
    logic [UOP_WIDTH-1:0]     uop;
    logic [LQ_ID_WIDTH-1:0]   lq_id;
    logic [ROB_ID_WIDTH-1:0]  rob_id;
    logic [PC_HASH_WIDTH-1:0] pc_hash;
  } slot_t;

  // STATE
  logic                            disp_ready_q;
  logic [1:0][S-1:0]               in_valid_q;       // two input registers, one of them the skid
  logic [1:0]                      in_thread;
  slot_t [1:0][S-1:0]              in_slot;
  logic                            in_head_q;        // input register holding the D1 group
  logic [1:0]                      in_written_q;
  logic                            d1_read_q;
  logic                            d1_have_field_q;
  logic [S-1:0][FIELD_WIDTH-1:0]   d1_field_q;
  logic [S-1:0]                    d2_valid_q;
  logic                            d2_thread_q;
  slot_t [S-1:0]                   d2_slot;
  logic [S-1:0][FIELD_WIDTH-1:0]   d2_field_q;
  logic                            d2_ram_q;         // the D2 word is on the table read data
  logic [S-1:0]                    d3_pending_q;
  ldq_load_t [S-1:0]               d3_load;
  logic [S-1:0]                    d3_confident;
  logic [SLOW_BANKS-1:0][S:0]      bank_room_q;      // bank_room_q[b][k]: k more loads fit
  logic [SLOW_BANKS-1:0][2:0]      bank_placed_q;    // placed in the last cycle
  logic [SLOW_BANKS-1:0][2:0]      bank_placed_old_q; // placed the cycle before
  logic [SLOW_BANKS-1:0][BANK_COUNT_WIDTH-1:0] tracker_count_q;
  logic [SLOW_BANKS-1:0][BANK_COUNT_WIDTH-1:0] slow_count_q;
  logic                            d3_held_q;        // D3 kept its group at the last edge
  logic [2:0]                      dispatched_count_q;
  logic [4:0]                      kill_count_q;

  // PORT SLOTS
  slot_t [S-1:0]                   port_slot;
  logic                            port_accept;

  for (genvar s = 0; s < S; s++) begin : g_port_slot
    assign port_slot[s].uop = disp_uop[UOP_WIDTH*s +: UOP_WIDTH];
    assign port_slot[s].lq_id = disp_lq_id[LQ_ID_WIDTH*s +: LQ_ID_WIDTH];
    assign port_slot[s].rob_id = disp_rob_id[ROB_ID_WIDTH*s +: ROB_ID_WIDTH];
    assign port_slot[s].pc_hash = disp_pc_hash[PC_HASH_WIDTH*s +: PC_HASH_WIDTH];
  end

  assign port_accept = disp_ready_q & |disp_valid;

  // FLUSH COMPARE
  logic [1:0][S-1:0]               in_kill;
  logic [S-1:0]                    d2_kill;
  logic [S-1:0]                    d3_kill;

  for (genvar s = 0; s < S; s++) begin : g_kill
    for (genvar e = 0; e < 2; e++) begin : g_input
      assign in_kill[e][s] = flush_valid & in_valid_q[e][s] & (in_thread[e] == flush_thread)
                             & rob_at_or_after(in_slot[e][s].rob_id, flush_rob_id);
    end
    assign d2_kill[s] = flush_valid & d2_valid_q[s] & (d2_thread_q == flush_thread)
                        & rob_at_or_after(d2_slot[s].rob_id, flush_rob_id);
    assign d3_kill[s] = flush_valid & d3_pending_q[s] & (d3_load[s].thread == flush_thread)
                        & rob_at_or_after(d3_load[s].rob_id, flush_rob_id);
  end

  // D3 PLACEMENT
  // A load may enter only while its bank stays within SLOW_BANK_ENTRIES loads
  // in flight. The room comes from a register and may count high (see BANK
  // OCCUPANCY). Nothing is placed in the cycle a flush is applied, so that
  // the requests need no flush compare.
  logic [S-1:0][1:0]               d3_bank;
  logic [S-1:0]                    d3_live;
  logic [S-1:0]                    room_ok;
  logic [S-1:0]                    slow_place;
  logic [S-1:0]                    placed;
  logic                            d3_free;

  for (genvar s = 0; s < S; s++) begin : g_d3_bank
    assign d3_bank[s] = d3_load[s].field[1:0];
    assign d3_live[s] = d3_pending_q[s] & ~d3_kill[s];
  end

  always_comb begin
    for (int s = 0; s < S; s++) begin
      logic [S:1] need;
      logic       port_taken;
      need = S'(1);
      port_taken = 1'b0;
      for (int v = 0; v < s; v++) begin
        if (d3_pending_q[v] & (d3_bank[v] == d3_bank[s])) begin
          need = need << 1;
          port_taken = port_taken | ~d3_confident[v];
        end
      end
      room_ok[s] = d3_held_q ? bank_room_q[d3_bank[s]][0] : |(need & bank_room_q[d3_bank[s]][S:1]);
      fast_request[s] = d3_pending_q[s] & ~flush_valid & d3_confident[s] & room_ok[s];
      slow_place[s] = d3_pending_q[s] & ~flush_valid & ~d3_confident[s] & room_ok[s]
                      & ~move_valid[d3_bank[s]] & ~port_taken;
    end
  end

  assign fast_load = d3_load;
  assign placed = fast_accept | slow_place;
  assign d3_free = ~|(d3_live & ~placed);

  // SLOW QUEUE INSERTS
  always_comb begin
    for (int b = 0; b < SLOW_BANKS; b++) begin
      insert_valid[b] = 1'b0;
      insert_load[b] = '0;
      for (int s = 0; s < S; s++) begin
        if (slow_place[s] & (d3_bank[s] == b[1:0])) begin
          insert_valid[b] = 1'b1;
          insert_load[b] = insert_load[b] | d3_load[s];
        end
      end
    end
  end

  // STAGE ADVANCE
  logic [1:0]                      in_occupied;
  logic                            d1_valid;
  logic [S-1:0]                    d1_slot_valid;
  slot_t [S-1:0]                   d1_slot;
  logic                            d1_thread;
  logic                            d1_leave;
  logic                            d1_release;
  logic                            d2_occupied;
  logic                            d2_leave;
  logic                            in_tail;

  assign in_occupied[0] = |in_valid_q[0];
  assign in_occupied[1] = |in_valid_q[1];
  assign d1_valid = in_occupied[in_head_q];
  assign d1_slot_valid = in_valid_q[in_head_q];
  assign d1_slot = in_slot[in_head_q];
  assign d1_thread = in_thread[in_head_q];
  assign d2_occupied = |d2_valid_q;
  assign d2_leave = d2_occupied & d3_free;
  assign d1_leave = d1_valid & (~d2_occupied | d2_leave);
  assign d1_release = d1_leave | (d1_valid & ~|(d1_slot_valid & ~in_kill[in_head_q]));
  assign in_tail = in_occupied[in_head_q] ? ~in_head_q : in_head_q;

  // INPUT REGISTERS
  logic [1:0][S-1:0]               in_valid_next;
  logic                            in_head_next;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      if (port_accept & (in_tail == e[0])) begin
        in_valid_next[e] = disp_valid;
      end else if (d1_leave & (in_head_q == e[0])) begin
        in_valid_next[e] = '0;
      end else begin
        in_valid_next[e] = in_valid_q[e] & ~in_kill[e];
      end
    end
    in_head_next = (|in_valid_next[in_head_q] | ~|in_valid_next[~in_head_q]) ? in_head_q : ~in_head_q;
  end

  for (genvar e = 0; e < 2; e++) begin : g_input
    for (genvar s = 0; s < S; s++) begin : g_slot
      logic input_clk;

      ldq_icg #(.GROUP(s)) u_input_gate (
        .clk         (clk),
        .enable      (port_accept & (in_tail == e[0])),
        .scan_shift  (scan_shift),
        .test_enable (group_te[s]),
        .gclk        (input_clk)
      );

      slot_t slot_q;

      always_ff @(posedge input_clk) begin
        slot_q <= port_slot[s];
      end

      assign in_slot[e][s] = slot_q;

      if (s == 0) begin : g_thread
        logic thread_q;

        always_ff @(posedge input_clk) begin
          thread_q <= disp_thread;
        end

        assign in_thread[e] = thread_q;
      end
    end
  end

  // D1 TABLE READ
  // Each group reads its table copies once, in its first D1 cycle. A group
  // still waiting in D1 when its word arrives keeps the field in d1_field_q,
  // and D2 keeps its own after its first cycle, because a later read replaces
  // the word on the macro output.
  for (genvar s = 0; s < S; s++) begin : g_table_read
    assign table_ren[s] = d1_valid & ~d1_read_q & d1_slot_valid[s];
    assign table_raddr[s] = {d1_thread, d1_slot[s].pc_hash[PC_HASH_WIDTH-1:3]};
    assign table_field_select[s] = d2_ram_q ? d2_slot[s].pc_hash[2:0] : d1_slot[s].pc_hash[2:0];
  end

  logic d1_field_clk;

  ldq_icg #(.GROUP(0)) u_d1_field_gate (
    .clk         (clk),
    .enable      (d1_read_q & ~d1_have_field_q),
    .scan_shift  (scan_shift),
    .test_enable (group_te[0]),
    .gclk        (d1_field_clk)
  );

  always_ff @(posedge d1_field_clk) begin
    d1_field_q <= table_field;
  end

  // D2 STEERING
  logic [S-1:0][FIELD_WIDTH-1:0]   d2_field;

  assign d2_field = d2_ram_q ? table_field : d2_field_q;
  assign steer_field = d2_field;

  for (genvar s = 0; s < S; s++) begin : g_d2
    logic d2_clk;

    ldq_icg #(.GROUP(s)) u_d2_gate (
      .clk         (clk),
      .enable      (d1_leave & d1_slot_valid[s]),
      .scan_shift  (scan_shift),
      .test_enable (group_te[s]),
      .gclk        (d2_clk)
    );

    slot_t slot_q;

    always_ff @(posedge d2_clk) begin
      slot_q <= d1_slot[s];
    end

    assign d2_slot[s] = slot_q;
  end

  logic d2_field_clk;

  ldq_icg #(.GROUP(1)) u_d2_field_gate (
    .clk         (clk),
    .enable      (d1_leave | d2_ram_q),
    .scan_shift  (scan_shift),
    .test_enable (group_te[1]),
    .gclk        (d2_field_clk)
  );

  always_ff @(posedge d2_field_clk) begin
    if (d1_leave) begin
      d2_thread_q <= d1_thread;
      d2_field_q <= d1_have_field_q ? d1_field_q : table_field;
    end else begin
      d2_field_q <= table_field;
    end
  end

  // D3 REGISTERS
  for (genvar s = 0; s < S; s++) begin : g_d3
    logic d3_clk;

    ldq_icg #(.GROUP(s)) u_d3_gate (
      .clk         (clk),
      .enable      (d2_leave & d2_valid_q[s]),
      .scan_shift  (scan_shift),
      .test_enable (group_te[s]),
      .gclk        (d3_clk)
    );

    ldq_load_t load_q;
    logic      confident_q;

    always_ff @(posedge d3_clk) begin
      load_q.uop <= d2_slot[s].uop;
      load_q.lq_id <= d2_slot[s].lq_id;
      load_q.rob_id <= d2_slot[s].rob_id;
      load_q.pc_hash <= d2_slot[s].pc_hash;
      load_q.thread <= d2_thread_q;
      load_q.field <= d2_field[s];
      confident_q <= steer_confident[s];
    end

    assign d3_load[s] = load_q;
    assign d3_confident[s] = confident_q;
  end

  // BANK OCCUPANCY
  // The picker counts the loads it held two edges ago, the tracker and the
  // slow queue one edge ago. Their counts are delayed here by one more cycle
  // so that all three describe the same edge, because a load moving between
  // units counted at different edges could be missed. The room for the next
  // cycle adds the placements of the last two cycles and every load pending
  // in D3 now, since any of them may be placed this cycle. A group that stays
  // in D3 is already fully counted and needs no further room.
  logic [SLOW_BANKS-1:0][8:0]      bank_limit_next;
  logic [SLOW_BANKS-1:0][S:0]      bank_room_next;
  logic [SLOW_BANKS-1:0][2:0]      bank_placed_next;

  always_comb begin
    for (int b = 0; b < SLOW_BANKS; b++) begin
      logic [2:0] pending_count;
      pending_count = '0;
      bank_placed_next[b] = '0;
      for (int s = 0; s < S; s++) begin
        pending_count = pending_count + {2'b0, d3_pending_q[s] & (d3_bank[s] == b[1:0])};
        bank_placed_next[b] = bank_placed_next[b] + {2'b0, placed[s] & (d3_bank[s] == b[1:0])};
      end
      bank_limit_next[b] = 9'(picker_bank_count[b]) + 9'(tracker_count_q[b]) + 9'(slow_count_q[b])
                           + 9'(bank_placed_old_q[b]) + 9'(bank_placed_q[b]) + 9'(pending_count);
      for (int k = 0; k <= S; k++) begin
        bank_room_next[b][k] = bank_limit_next[b] <= 9'(SLOW_BANK_ENTRIES - k);
      end
    end
  end

  // COUNTS
  logic [2:0]                      dispatched_count_next;
  logic [4:0]                      kill_count_next;

  always_comb begin
    dispatched_count_next = '0;
    kill_count_next = '0;
    for (int s = 0; s < S; s++) begin
      dispatched_count_next = dispatched_count_next
                              + {2'b0, |(in_written_q & {in_valid_q[1][s], in_valid_q[0][s]})};
      kill_count_next = kill_count_next + {4'b0, in_kill[0][s]} + {4'b0, in_kill[1][s]}
                        + {4'b0, d2_kill[s]} + {4'b0, d3_kill[s]};
    end
  end

  // CONTROL FLOPS
  logic control_clk;

  ldq_icg #(.GROUP(3)) u_control_gate (
    .clk         (clk),
    .enable      (1'b1),
    .scan_shift  (scan_shift),
    .test_enable (group_te[3]),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      disp_ready_q <= 1'b0;
      in_valid_q <= '0;
      in_head_q <= 1'b0;
      in_written_q <= '0;
      d1_read_q <= 1'b0;
      d1_have_field_q <= 1'b0;
      d2_valid_q <= '0;
      d2_ram_q <= 1'b0;
      d3_pending_q <= '0;
      bank_room_q <= '0;
      bank_placed_q <= '0;
      bank_placed_old_q <= '0;
      tracker_count_q <= '0;
      slow_count_q <= '0;
      d3_held_q <= 1'b0;
      dispatched_count_q <= '0;
      kill_count_q <= '0;
    end else begin
      disp_ready_q <= init_done & ~mbist_mode & ~(|in_valid_next[0] & |in_valid_next[1]);
      in_valid_q <= in_valid_next;
      in_head_q <= in_head_next;
      in_written_q[0] <= port_accept & ~in_tail;
      in_written_q[1] <= port_accept & in_tail;
      d1_read_q <= ~d1_release & d1_valid;
      d1_have_field_q <= ~d1_release & d1_read_q;
      if (d1_leave) begin
        d2_valid_q <= d1_slot_valid & ~in_kill[in_head_q];
        d2_ram_q <= ~d1_read_q;
      end else begin
        d2_valid_q <= d2_valid_q & ~d2_kill & ~{S{d2_leave}};
        d2_ram_q <= 1'b0;
      end
      if (d2_leave) begin
        d3_pending_q <= d2_valid_q & ~d2_kill;
      end else begin
        d3_pending_q <= d3_live & ~placed;
      end
      bank_room_q <= bank_room_next;
      bank_placed_q <= bank_placed_next;
      bank_placed_old_q <= bank_placed_q;
      tracker_count_q <= tracker_bank_count;
      slow_count_q <= slow_bank_count;
      d3_held_q <= ~d2_leave;
      dispatched_count_q <= dispatched_count_next;
      kill_count_q <= kill_count_next;
    end
  end

  assign disp_ready = disp_ready_q;
  assign dispatched_count = dispatched_count_q;
  assign kill_count = kill_count_q;

endmodule
