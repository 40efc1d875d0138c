// Training queue and the shared write port of the confidence table copies.
module ldq_trainer
  import ldq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_shift,
  input  logic [3:0]                    group_te,
  input  logic                          mbist_mode,

  input  logic [LOAD_PIPES-1:0]         train_valid,
  input  ldq_train_t [LOAD_PIPES-1:0]   train,

  output logic                          table_wen,
  output logic [6:0]                    table_waddr,
  output logic [63:0]                   table_wdata,
  output logic [63:0]                   table_wmask,
  output logic                          init_done,
  output logic [1:0]                    drop_count
);

  localparam int DEPTH = 8;
  localparam int ROWS = 128;

  typedef struct packed {
    logic [6:0]             row;
    logic [2:0]             column;
    logic [FIELD_WIDTH-1:0] value;
  } update_t;

  // STATE
  update_t [DEPTH-1:0]     queue;
  logic [2:0]              head_q;
  logic [2:0]              tail_q;
  logic [3:0]              used_q;
  logic                    clear_q;          // post-reset clear in progress
  logic [6:0]              clear_row_q;
  logic                    init_done_q;
  logic                    table_wen_q;
  logic [6:0]              table_waddr_q;
  logic [FIELD_WIDTH-1:0]  table_value_q;
  logic [63:0]             table_wmask_q;
  logic [1:0]              drop_count_q;

  // NEW FIELD VALUES
  update_t [LOAD_PIPES-1:0] update;

  for (genvar k = 0; k < LOAD_PIPES; k++) begin : g_update
    logic [2:0] hit_count;
    logic [2:0] bank_count;
    logic [1:0] bank;
    logic       hit;
    logic       miss;
    logic       same_bank;
    logic [2:0] new_hit_count;
    logic [2:0] new_bank_count;

    assign hit_count = train[k].field[7:5];
    assign bank_count = train[k].field[4:2];
    assign bank = train[k].field[1:0];
    assign hit = train[k].status == STATUS_HIT;
    assign miss = train[k].status == STATUS_MISS;
    assign same_bank = train[k].result_bank == bank;

    always_comb begin
      if (hit) begin
        new_hit_count = (hit_count == 3'd7) ? hit_count : hit_count + 3'd1;
      end else if (miss) begin
        new_hit_count = 3'd0;
      end else begin
        new_hit_count = hit_count;
      end

      if (~same_bank) begin
        new_bank_count = 3'd0;
      end else if (hit | miss) begin
        new_bank_count = (bank_count == 3'd7) ? bank_count : bank_count + 3'd1;
      end else begin
        new_bank_count = (bank_count == 3'd0) ? bank_count : bank_count - 3'd1;
      end
    end

    assign update[k].row = {train[k].thread, train[k].pc_hash[PC_HASH_WIDTH-1:3]};
    assign update[k].column = train[k].pc_hash[2:0];
    assign update[k].value = {new_hit_count, new_bank_count, train[k].result_bank};
  end

  // PIPE ROTATION
  // The pipe that is served first moves on by one every cycle. Pipes carry
  // banks in a fixed order, so a fixed order would let the lowest bank take
  // almost every training slot under full load.
  logic [1:0]                 first_pipe_q;
  logic [LOAD_PIPES-1:0]      request_valid;
  update_t [LOAD_PIPES-1:0]   request;

  always_comb begin
    for (int p = 0; p < LOAD_PIPES; p++) begin
      logic [2:0] sum;
      logic [1:0] source;
      sum = 3'(p) + {1'b0, first_pipe_q};
      source = (sum >= 3'(LOAD_PIPES)) ? 2'(sum - 3'(LOAD_PIPES)) : sum[1:0];
      request_valid[p] = train_valid[source];
      request[p] = update[source];
    end
  end

  // QUEUE PUSH
  // Requests are taken in rotated pipe order while there is room after this
  // cycle's write, and the rest are dropped.
  logic                    pop;
  logic [3:0]              room;
  logic [LOAD_PIPES-1:0]   push;
  logic [LOAD_PIPES-1:0][2:0] push_slot;
  logic [1:0]              push_count;
  logic [1:0]              drop_count_next;
  logic [DEPTH-1:0]        slot_write;
  update_t [DEPTH-1:0]     slot_update;

  assign pop = (used_q != 4'd0) & ~clear_q;
  assign room = 4'(DEPTH) - used_q + {3'b0, pop};

  always_comb begin
    push_count = '0;
    drop_count_next = '0;
    for (int k = 0; k < LOAD_PIPES; k++) begin
      push[k] = request_valid[k] & (4'(push_count) < room);
      push_slot[k] = tail_q + 3'(push_count);
      push_count = push_count + {1'b0, push[k]};
      drop_count_next = drop_count_next + {1'b0, request_valid[k] & ~push[k]};
    end
    for (int i = 0; i < DEPTH; i++) begin
      slot_write[i] = 1'b0;
      slot_update[i] = '0;
      for (int k = 0; k < LOAD_PIPES; k++) begin
        if (push[k] & (push_slot[k] == i[2:0])) begin
          slot_write[i] = 1'b1;
          slot_update[i] = request[k];
        end
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic slot_clk;

    ldq_icg #(.GROUP(i % 4)) u_slot_gate (
      .clk         (clk),
      .enable      (slot_write[i]),
      .scan_shift  (scan_shift),
      .test_enable (group_te[i % 4]),
      .gclk        (slot_clk)
    );

    update_t update_q;

    always_ff @(posedge slot_clk) begin
      update_q <= slot_update[i];
    end

    assign queue[i] = update_q;
  end

  // TABLE WRITE
  // The clear after reset writes zeros over full rows and holds the queue.
  update_t                 head_update;
  logic                    write_next;
  logic                    write_clk;

  assign head_update = queue[head_q];
  assign write_next = (clear_q & ~mbist_mode) | pop;

  ldq_icg #(.GROUP(1)) u_write_gate (
    .clk         (clk),
    .enable      (write_next),
    .scan_shift  (scan_shift),
    .test_enable (group_te[1]),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (clear_q) begin
      table_waddr_q <= clear_row_q;
      table_value_q <= '0;
      table_wmask_q <= '1;
    end else begin
      table_waddr_q <= head_update.row;
      table_value_q <= head_update.value;
      table_wmask_q <= 64'hFF << (FIELD_WIDTH * head_update.column);
    end
  end

  // CONTROL FLOPS
  logic control_clk;

  ldq_icg #(.GROUP(2)) u_control_gate (
    .clk         (clk),
    .enable      (1'b1),
    .scan_shift  (scan_shift),
    .test_enable (group_te[2]),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      head_q <= '0;
      tail_q <= '0;
      used_q <= '0;
      clear_q <= 1'b1;
      clear_row_q <= '0;
      init_done_q <= 1'b0;
      table_wen_q <= 1'b0;
      drop_count_q <= '0;
      first_pipe_q <= '0;
    end else begin
      head_q <= head_q + {2'b0, pop};
      tail_q <= tail_q + {1'b0, push_count};
      used_q <= used_q + {2'b0, push_count} - {3'b0, pop};
      if (clear_q & ~mbist_mode) begin
        clear_row_q <= clear_row_q + 7'd1;
        if (clear_row_q == 7'(ROWS - 1)) begin
          clear_q <= 1'b0;
          init_done_q <= 1'b1;
        end
      end
      table_wen_q <= write_next;
      drop_count_q <= drop_count_next;
      first_pipe_q <= (first_pipe_q == 2'(LOAD_PIPES - 1)) ? 2'd0 : first_pipe_q + 2'd1;
    end
  end

  assign table_wen = table_wen_q;
  assign table_waddr = table_waddr_q;
  assign table_wdata = {(64 / FIELD_WIDTH){table_value_q}};
  assign table_wmask = table_wmask_q;
  assign init_done = init_done_q;
  assign drop_count = drop_count_q;

endmodule
