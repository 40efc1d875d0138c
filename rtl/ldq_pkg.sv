// Shared sizes and load formats of the load scheduler.
package ldq_pkg;

  // SIZES
  localparam int RESULT_LATENCY = 4;
  localparam int SLOW_BANKS = 4;
  localparam int SLOW_BANK_ENTRIES = 32;
  localparam int LOAD_PIPES = 3;
  localparam int DISPATCH_WIDTH = 4;

  // FIELD WIDTHS
  localparam int UOP_WIDTH = 64;
  localparam int LQ_ID_WIDTH = 7;
  localparam int ROB_ID_WIDTH = 8;
  localparam int PC_HASH_WIDTH = 9;
  localparam int FIELD_WIDTH = 8;
  localparam int FILL_ID_WIDTH = 4;
  localparam int BANK_COUNT_WIDTH = 6;

  // RESULT STATUS
  localparam logic [1:0] STATUS_HIT = 2'd0;
  localparam logic [1:0] STATUS_MISS = 2'd1;
  localparam logic [1:0] STATUS_CONFLICT = 2'd2;

  // WAIT KEY KIND
  localparam logic KIND_FILL = 1'b0;
  localparam logic KIND_BANK = 1'b1;

  // LOAD PAYLOAD
  // The table field carries the predicted bank in its two low bits.
  typedef struct packed {
    logic [UOP_WIDTH-1:0]     uop;
    logic [LQ_ID_WIDTH-1:0]   lq_id;
    logic [ROB_ID_WIDTH-1:0]  rob_id;
    logic [PC_HASH_WIDTH-1:0] pc_hash;
    logic                     thread;
    logic [FIELD_WIDTH-1:0]   field;
  } ldq_load_t;

  // TRACKER MOVE
  typedef struct packed {
    ldq_load_t                load;
    logic                     kind;     // KIND_FILL or KIND_BANK
    logic [FILL_ID_WIDTH-1:0] fill_id;
    logic [1:0]               key_bank;
    logic                     ready;    // an event already matched on the way in
  } ldq_move_t;

  // TRAINING REQUEST
  typedef struct packed {
    logic [1:0]               status;   // STATUS_HIT, STATUS_MISS or STATUS_CONFLICT
    logic                     thread;
    logic [PC_HASH_WIDTH-1:0] pc_hash;
    logic [FIELD_WIDTH-1:0]   field;
    logic [1:0]               result_bank;
  } ldq_train_t;

  // POPULATION COUNT
  // Pairwise sums keep the adder tree balanced at any width up to 64.
  function automatic logic [6:0] count_ones(input logic [63:0] bits);
    logic [6:0] sum [64];
    for (int i = 0; i < 64; i++) begin
      sum[i] = {6'b0, bits[i]};
    end
    for (int step = 1; step < 64; step = step * 2) begin
      for (int i = 0; i < 64; i = i + 2 * step) begin
        sum[i] = sum[i] + sum[i+step];
      end
    end
    return sum[0];
  endfunction

  // FLUSH RANGE
  // The wrap bit tells whether the index part is compared directly or inverted.
  function automatic logic rob_at_or_after(
    input logic [ROB_ID_WIDTH-1:0] rob_id,
    input logic [ROB_ID_WIDTH-1:0] flush_rob_id
  );
    logic same_wrap;
    logic index_ge;
    same_wrap = rob_id[ROB_ID_WIDTH-1] == flush_rob_id[ROB_ID_WIDTH-1];
    index_ge = rob_id[ROB_ID_WIDTH-2:0] >= flush_rob_id[ROB_ID_WIDTH-2:0];
    return same_wrap ? index_ge : ~index_ge;
  endfunction

endpackage
