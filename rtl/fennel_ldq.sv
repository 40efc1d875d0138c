// Two-level load scheduler: confidence steering, fast picker and slow queue.
module fennel_ldq
  import ldq_pkg::*;
#(
  parameter int FAST_ENTRIES = 24
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   disp_valid,
  input  logic         disp_thread,
  input  logic [27:0]  disp_lq_id,
  input  logic [31:0]  disp_rob_id,
  input  logic [35:0]  disp_pc_hash,
  input  logic [255:0] disp_uop,
  output logic         disp_ready,

  input  logic         flush_valid,
  input  logic         flush_thread,
  input  logic [7:0]   flush_rob_id,

  output logic [2:0]   iss_valid,
  output logic [2:0]   iss_thread,
  output logic [20:0]  iss_lq_id,
  output logic [23:0]  iss_rob_id,
  output logic [191:0] iss_uop,
  output logic [5:0]   iss_bank,

  input  logic [2:0]   l1d_res_valid,
  input  logic [5:0]   l1d_res_status,
  input  logic [20:0]  l1d_res_lq_id,
  input  logic [11:0]  l1d_res_fill_id,
  input  logic [5:0]   l1d_res_bank,
  input  logic [1:0]   l1d_evt_valid,
  input  logic [1:0]   l1d_evt_kind,
  input  logic [1:0]   l1d_evt_thread,
  input  logic [7:0]   l1d_evt_fill_id,
  input  logic [3:0]   l1d_evt_bank,
  input  logic [3:0]   l1d_bank_busy,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         scan_phase_clear,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         mbist_mode
);

  // CLOCKS AND RESETS
  logic       clk_root;
  logic       reg_clk_root;
  logic [3:0] group_te;
  logic       scan_shift;
  logic       rst_core;
  logic       rst_reg;
  logic       rst_reg_core;

  ldq_clocks u_clocks (
    .clk              (clk),
    .reg_clk          (reg_clk),
    .scan_clk         (scan_clk),
    .rst_n            (rst_n),
    .reg_rst_n        (reg_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_phase_clear (scan_phase_clear),
    .clk_root         (clk_root),
    .reg_clk_root     (reg_clk_root),
    .group_te         (group_te),
    .scan_shift       (scan_shift),
    .rst_core         (rst_core),
    .rst_reg          (rst_reg),
    .rst_reg_core     (rst_reg_core)
  );

  // PORT REGISTERS
  logic                                 port_clk;
  logic                                 flush_valid_q;
  logic                                 flush_thread_q;
  logic [ROB_ID_WIDTH-1:0]              flush_rob_id_q;
  logic [LOAD_PIPES-1:0]                res_valid_q;
  logic [LOAD_PIPES-1:0][1:0]           res_status_q;
  logic [LOAD_PIPES-1:0][LQ_ID_WIDTH-1:0] res_lq_id_q;
  logic [LOAD_PIPES-1:0][FILL_ID_WIDTH-1:0] res_fill_id_q;
  logic [LOAD_PIPES-1:0][1:0]           res_bank_q;
  logic [1:0]                           evt_valid_q;
  logic [1:0]                           evt_kind_q;
  logic [1:0]                           evt_thread_q;
  logic [1:0][FILL_ID_WIDTH-1:0]        evt_fill_id_q;
  logic [1:0][1:0]                      evt_bank_q;
  logic [SLOW_BANKS-1:0]                bank_busy_q;
  logic                                 mbist_mode_q;

  ldq_icg #(.GROUP(2)) u_port_gate (
    .clk         (clk_root),
    .enable      (1'b1),
    .scan_shift  (scan_shift),
    .test_enable (group_te[2]),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (rst_core) begin
      flush_valid_q <= 1'b0;
      res_valid_q <= '0;
      evt_valid_q <= '0;
      bank_busy_q <= '0;
    end else begin
      flush_valid_q <= flush_valid;
      res_valid_q <= l1d_res_valid;
      evt_valid_q <= l1d_evt_valid;
      bank_busy_q <= l1d_bank_busy;
    end
  end

  always_ff @(posedge port_clk) begin
    flush_thread_q <= flush_thread;
    flush_rob_id_q <= flush_rob_id;
    res_status_q <= l1d_res_status;
    res_lq_id_q <= l1d_res_lq_id;
    res_fill_id_q <= l1d_res_fill_id;
    res_bank_q <= l1d_res_bank;
    evt_kind_q <= l1d_evt_kind;
    evt_thread_q <= l1d_evt_thread;
    evt_fill_id_q <= l1d_evt_fill_id;
    evt_bank_q <= l1d_evt_bank;
    mbist_mode_q <= mbist_mode;
  end

  // UNIT CONNECTIONS
  logic [DISPATCH_WIDTH-1:0]                   table_ren;
  logic [DISPATCH_WIDTH-1:0][6:0]              table_raddr;
  logic [DISPATCH_WIDTH-1:0][63:0]             table_rdata;
  logic                                        table_wen;
  logic [6:0]                                  table_waddr;
  logic [63:0]                                 table_wdata;
  logic [63:0]                                 table_wmask;
  logic [DISPATCH_WIDTH-1:0][2:0]              table_field_select;
  logic [DISPATCH_WIDTH-1:0][FIELD_WIDTH-1:0]  table_field;
  logic [DISPATCH_WIDTH-1:0][FIELD_WIDTH-1:0]  steer_field;
  logic [DISPATCH_WIDTH-1:0]                   steer_confident;

  logic [DISPATCH_WIDTH-1:0]                   fast_request;
  ldq_load_t [DISPATCH_WIDTH-1:0]              fast_load;
  logic [DISPATCH_WIDTH-1:0]                   fast_accept;
  logic [SLOW_BANKS-1:0]                       insert_valid;
  ldq_load_t [SLOW_BANKS-1:0]                  insert_load;
  logic [1:0]                                  requeue_valid;
  ldq_load_t [1:0]                             requeue_load;
  logic [1:0]                                  requeue_accept;

  logic [LOAD_PIPES-1:0]                       pick_valid;
  ldq_load_t [LOAD_PIPES-1:0]                  pick_load;

  logic [SLOW_BANKS-1:0]                       move_valid;
  ldq_move_t [SLOW_BANKS-1:0]                  move;
  logic [LOAD_PIPES-1:0]                       train_valid;
  ldq_train_t [LOAD_PIPES-1:0]                 train;

  logic [SLOW_BANKS-1:0][BANK_COUNT_WIDTH-1:0] picker_bank_count;
  logic [SLOW_BANKS-1:0][BANK_COUNT_WIDTH-1:0] tracker_bank_count;
  logic [SLOW_BANKS-1:0][BANK_COUNT_WIDTH-1:0] slow_bank_count;

  logic [7:0]                                  payload_ren;
  logic [7:0][4:0]                             payload_raddr;
  logic [7:0][45:0]                            payload_rdata;
  logic [7:0]                                  payload_wen;
  logic [7:0][4:0]                             payload_waddr;
  logic [7:0][45:0]                            payload_wdata;

  logic                                        force_slow;
  logic                                        force_fast;
  logic [2:0]                                  hit_threshold;
  logic [2:0]                                  bank_threshold;
  logic [15:0]                                 timeout_period;
  logic                                        timeout_write;
  logic                                        init_done;
  logic                                        tag_error;

  logic                                        mbist_start;
  logic [11:0]                                 mbist_select;
  logic [11:0]                                 mbist_fail;
  logic                                        mbist_done;
  logic                                        mbist_busy;
  logic [11:0]                                 bist_ren;
  logic [11:0]                                 bist_wen;
  logic [6:0]                                  bist_addr;
  logic                                        bist_data;

  logic [2:0]                                  dispatched_count;
  logic [1:0]                                  issued_count;
  logic [1:0]                                  moved_count;
  logic [1:0]                                  requeued_count;
  logic [7:0]                                  timeout_count;
  logic [1:0]                                  train_drop_count;
  logic [4:0]                                  dispatch_kill_count;
  logic [5:0]                                  picker_kill_count;
  logic [4:0]                                  tracker_kill_count;
  logic [7:0]                                  slow_kill_count;
  logic [7:0]                                  flushed_count_q;

  // DISPATCH AND STEERING
  ldq_dispatch u_dispatch (
    .clk                (clk_root),
    .rst                (rst_core),
    .scan_shift         (scan_shift),
    .group_te           (group_te),
    .disp_valid         (disp_valid),
    .disp_thread        (disp_thread),
    .disp_lq_id         (disp_lq_id),
    .disp_rob_id        (disp_rob_id),
    .disp_pc_hash       (disp_pc_hash),
    .disp_uop           (disp_uop),
    .disp_ready         (disp_ready),
    .mbist_mode         (mbist_mode_q),
    .init_done          (init_done),
    .flush_valid        (flush_valid_q),
    .flush_thread       (flush_thread_q),
    .flush_rob_id       (flush_rob_id_q),
    .table_ren          (table_ren),
    .table_raddr        (table_raddr),
    .table_field_select (table_field_select),
    .table_field        (table_field),
    .steer_field        (steer_field),
    .steer_confident    (steer_confident),
    .fast_request       (fast_request),
    .fast_load          (fast_load),
    .fast_accept        (fast_accept),
    .insert_valid       (insert_valid),
    .insert_load        (insert_load),
    .move_valid         (move_valid),
    .picker_bank_count  (picker_bank_count),
    .tracker_bank_count (tracker_bank_count),
    .slow_bank_count    (slow_bank_count),
    .dispatched_count   (dispatched_count),
    .kill_count         (dispatch_kill_count)
  );

  ldq_steer u_steer (
    .table_word     (table_rdata),
    .field_select   (table_field_select),
    .table_field    (table_field),
    .steer_field    (steer_field),
    .force_slow     (force_slow),
    .force_fast     (force_fast),
    .hit_threshold  (hit_threshold),
    .bank_threshold (bank_threshold),
    .confident      (steer_confident)
  );

  // CONFIDENCE TABLE COPIES
  for (genvar s = 0; s < DISPATCH_WIDTH; s++) begin : g_table
    ldq_table_ram #(.GROUP(s)) u_table_ram (
      .clk        (clk_root),
      .test_mode  (test_mode),
      .scan_shift (scan_shift),
      .mbist_mode (mbist_mode_q),
      .ren        (table_ren[s]),
      .raddr      (table_raddr[s]),
      .rdata      (table_rdata[s]),
      .wen        (table_wen),
      .waddr      (table_waddr),
      .wdata      (table_wdata),
      .wmask      (table_wmask),
      .bist_ren   (bist_ren[s]),
      .bist_wen   (bist_wen[s]),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data)
    );
  end

  // FAST PICKER
  ldq_fast_picker #(.FAST_ENTRIES(FAST_ENTRIES)) u_fast_picker (
    .clk            (clk_root),
    .rst            (rst_core),
    .scan_shift     (scan_shift),
    .group_te       (group_te),
    .bank_busy      (bank_busy_q),
    .flush_valid    (flush_valid_q),
    .flush_thread   (flush_thread_q),
    .flush_rob_id   (flush_rob_id_q),
    .requeue_valid  (requeue_valid),
    .requeue_load   (requeue_load),
    .requeue_accept (requeue_accept),
    .fast_request   (fast_request),
    .fast_load      (fast_load),
    .fast_accept    (fast_accept),
    .iss_valid      (pick_valid),
    .iss_load       (pick_load),
    .bank_count     (picker_bank_count),
    .kill_count     (picker_kill_count),
    .issued_count   (issued_count),
    .requeued_count (requeued_count)
  );

  // ISSUE PORTS
  for (genvar k = 0; k < LOAD_PIPES; k++) begin : g_issue
    assign iss_thread[k] = pick_load[k].thread;
    assign iss_lq_id[LQ_ID_WIDTH*k +: LQ_ID_WIDTH] = pick_load[k].lq_id;
    assign iss_rob_id[ROB_ID_WIDTH*k +: ROB_ID_WIDTH] = pick_load[k].rob_id;
    assign iss_uop[UOP_WIDTH*k +: UOP_WIDTH] = pick_load[k].uop;
    assign iss_bank[2*k +: 2] = pick_load[k].field[1:0];
  end

  assign iss_valid = pick_valid;

  // TRACKER
  ldq_tracker u_tracker (
    .clk          (clk_root),
    .rst          (rst_core),
    .scan_shift   (scan_shift),
    .group_te     (group_te),
    .iss_valid    (pick_valid),
    .iss_load     (pick_load),
    .flush_valid  (flush_valid_q),
    .flush_thread (flush_thread_q),
    .flush_rob_id (flush_rob_id_q),
    .res_valid    (res_valid_q),
    .res_status   (res_status_q),
    .res_lq_id    (res_lq_id_q),
    .res_fill_id  (res_fill_id_q),
    .res_bank     (res_bank_q),
    .evt_valid    (evt_valid_q),
    .evt_kind     (evt_kind_q),
    .evt_thread   (evt_thread_q),
    .evt_fill_id  (evt_fill_id_q),
    .evt_bank     (evt_bank_q),
    .move_valid   (move_valid),
    .move         (move),
    .train_valid  (train_valid),
    .train        (train),
    .bank_count   (tracker_bank_count),
    .kill_count   (tracker_kill_count),
    .moved_count  (moved_count),
    .tag_error    (tag_error)
  );

  // SLOW QUEUE
  ldq_slow_queue u_slow_queue (
    .clk            (clk_root),
    .rst            (rst_core),
    .scan_shift     (scan_shift),
    .group_te       (group_te),
    .flush_valid    (flush_valid_q),
    .flush_thread   (flush_thread_q),
    .flush_rob_id   (flush_rob_id_q),
    .evt_valid      (evt_valid_q),
    .evt_kind       (evt_kind_q),
    .evt_thread     (evt_thread_q),
    .evt_fill_id    (evt_fill_id_q),
    .evt_bank       (evt_bank_q),
    .bank_busy      (bank_busy_q),
    .timeout_period (timeout_period),
    .timeout_write  (timeout_write),
    .move_valid     (move_valid),
    .move           (move),
    .insert_valid   (insert_valid),
    .insert_load    (insert_load),
    .requeue_valid  (requeue_valid),
    .requeue_load   (requeue_load),
    .requeue_accept (requeue_accept),
    .payload_ren    (payload_ren),
    .payload_raddr  (payload_raddr),
    .payload_rdata  (payload_rdata),
    .payload_wen    (payload_wen),
    .payload_waddr  (payload_waddr),
    .payload_wdata  (payload_wdata),
    .bank_count     (slow_bank_count),
    .kill_count     (slow_kill_count),
    .timeout_count  (timeout_count)
  );

  // SLOW QUEUE PAYLOAD MACROS
  for (genvar m = 0; m < 8; m++) begin : g_payload
    ldq_payload_ram u_payload_ram (
      .clk        (clk_root),
      .test_mode  (test_mode),
      .scan_shift (scan_shift),
      .mbist_mode (mbist_mode_q),
      .ren        (payload_ren[m]),
      .raddr      (payload_raddr[m]),
      .rdata      (payload_rdata[m]),
      .wen        (payload_wen[m]),
      .waddr      (payload_waddr[m]),
      .wdata      (payload_wdata[m]),
      .bist_ren   (bist_ren[4+m]),
      .bist_wen   (bist_wen[4+m]),
      .bist_addr  (bist_addr[4:0]),
      .bist_data  (bist_data)
    );
  end

  // TRAINER
  ldq_trainer u_trainer (
    .clk          (clk_root),
    .rst          (rst_core),
    .scan_shift   (scan_shift),
    .group_te     (group_te),
    .mbist_mode   (mbist_mode_q),
    .train_valid  (train_valid),
    .train        (train),
    .table_wen    (table_wen),
    .table_waddr  (table_waddr),
    .table_wdata  (table_wdata),
    .table_wmask  (table_wmask),
    .init_done    (init_done),
    .drop_count   (train_drop_count)
  );

  // FLUSH COUNT
  always_ff @(posedge port_clk) begin
    if (rst_core) begin
      flushed_count_q <= '0;
    end else begin
      flushed_count_q <= 8'(dispatch_kill_count) + 8'(picker_kill_count)
                         + 8'(tracker_kill_count) + slow_kill_count;
    end
  end

  // REGISTERS
  ldq_regs #(.FAST_ENTRIES(FAST_ENTRIES)) u_regs (
    .clk              (clk_root),
    .reg_clk          (reg_clk_root),
    .scan_shift       (scan_shift),
    .group_te         (group_te),
    .rst_core         (rst_core),
    .rst_reg          (rst_reg),
    .rst_reg_core     (rst_reg_core),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .mbist_mode       (mbist_mode_q),
    .force_slow       (force_slow),
    .force_fast       (force_fast),
    .hit_threshold    (hit_threshold),
    .bank_threshold   (bank_threshold),
    .timeout_period   (timeout_period),
    .timeout_write    (timeout_write),
    .mbist_start      (mbist_start),
    .mbist_select     (mbist_select),
    .init_done        (init_done),
    .tag_error_set    (tag_error),
    .mbist_fail       (mbist_fail),
    .mbist_done       (mbist_done),
    .mbist_busy       (mbist_busy),
    .dispatched_inc   (dispatched_count),
    .issued_inc       (issued_count),
    .moved_inc        (moved_count),
    .requeued_inc     (requeued_count),
    .timeout_inc      (timeout_count),
    .train_drop_inc   (train_drop_count),
    .flushed_inc      (flushed_count_q)
  );

  // MEMORY BIST
  ldq_mbist u_mbist (
    .clk           (clk_root),
    .scan_shift    (scan_shift),
    .group_te      (group_te),
    .rst_core      (rst_core),
    .mbist_mode    (mbist_mode_q),
    .start         (mbist_start),
    .select        (mbist_select),
    .fail          (mbist_fail),
    .done          (mbist_done),
    .busy          (mbist_busy),
    .bist_ren      (bist_ren),
    .bist_wen      (bist_wen),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .table_rdata   (table_rdata),
    .payload_rdata (payload_rdata)
  );

  // SCAN
  // The chains are stitched after synthesis, which rewires scan_in and scan_out.
  assign scan_out = '0;

endmodule
