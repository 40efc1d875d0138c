// Register port, its clock crossing, and the core registers and counters.
module ldq_regs #(
  parameter int FAST_ENTRIES = 32
) (
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        scan_shift,
  input  logic [3:0]  group_te,
  input  logic        rst_core,
  input  logic        rst_reg,
  input  logic        rst_reg_core,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        mbist_mode,
  input  logic        init_done,
  input  logic        tag_error_set,
  input  logic [2:0]  dispatched_inc,
  input  logic [1:0]  issued_inc,
  input  logic [1:0]  moved_inc,
  input  logic [1:0]  requeued_inc,
  input  logic [7:0]  timeout_inc,
  input  logic [1:0]  train_drop_inc,
  input  logic [7:0]  flushed_inc,

  output logic        force_slow,
  output logic        force_fast,
  output logic [2:0]  hit_threshold,
  output logic [2:0]  bank_threshold,
  output logic [15:0] timeout_period,
  output logic        timeout_write,

  output logic        mbist_start,
  output logic [11:0] mbist_select,
  input  logic [11:0] mbist_fail,
  input  logic        mbist_done,
  input  logic        mbist_busy
);

  localparam int COUNTERS = 7;
  localparam int REG_GROUP = 0;
  localparam int CORE_GROUP = 1;
  localparam int COUNTER_GROUP = 2;

  // ADDRESS MAP
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_THRESH = 8'h02;
  localparam logic [7:0] ADDR_TIMEOUT = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_COUNTER = 8'h08;
  localparam logic [7:0] ADDR_MBIST_CTRL = 8'h10;
  localparam logic [7:0] ADDR_MBIST_STATUS = 8'h11;

  localparam logic [31:0] ID_VALUE = 32'h4C44_0000 + 32'(FAST_ENTRIES);

  // REG_CLK SIDE
  logic        reg_gclk;
  logic        command_gclk;
  logic        reply_gclk;
  logic        request;          // reg_req at the boundary
  logic        launch;           // request held toward the core
  logic        core_done_sync;
  logic        command_we;
  logic [7:0]  command_addr;
  logic [15:0] command_wdata;
  logic        command_start;    // MBIST_CTRL start bit
  logic        start_access;
  logic        finish_access;

  // CORE SIDE
  logic        core_gclk;
  logic        read_gclk;
  logic        config_gclk;
  logic        launch_sync;
  logic        core_done;
  logic [31:0] read_hold;
  logic        tag_error;
  logic        perform;
  logic        write;
  logic [31:0] read_value;
  logic        config_write;

  logic [COUNTERS-1:0][31:0] count;
  logic [COUNTERS-1:0][7:0]  increment;
  logic [COUNTERS-1:0]       count_clear;

  // HANDSHAKE, REG_CLK SIDE
  // A new access starts only once the previous acknowledge has left both
  // sides, so the command registers never change under a live request.
  assign start_access = request & ~launch & ~core_done_sync & ~reg_ack;
  assign finish_access = launch & core_done_sync;

  ldq_icg #(
    .GROUP (REG_GROUP)
  ) u_reg_gate (
    .clk         (reg_clk),
    .enable      (1'b1),
    .scan_shift  (scan_shift),
    .test_enable (group_te[REG_GROUP]),
    .gclk        (reg_gclk)
  );

  ldq_icg #(
    .GROUP (REG_GROUP)
  ) u_command_gate (
    .clk         (reg_clk),
    .enable      (start_access),
    .scan_shift  (scan_shift),
    .test_enable (group_te[REG_GROUP]),
    .gclk        (command_gclk)
  );

  ldq_icg #(
    .GROUP (REG_GROUP)
  ) u_reply_gate (
    .clk         (reg_clk),
    .enable      (finish_access | rst_reg),
    .scan_shift  (scan_shift),
    .test_enable (group_te[REG_GROUP]),
    .gclk        (reply_gclk)
  );

  always_ff @(posedge reg_gclk) begin
    if (rst_reg) begin
      request <= 1'b0;
      launch <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request <= reg_req;
      if (start_access) begin
        launch <= 1'b1;
      end else if (core_done_sync) begin
        launch <= 1'b0;
      end
      if (finish_access) begin
        reg_ack <= 1'b1;
      end else if (!request) begin
        reg_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge command_gclk) begin
    command_we <= reg_we;
    command_addr <= reg_addr;
    command_wdata <= reg_wdata[15:0];
    command_start <= reg_wdata[31];
  end

  always_ff @(posedge reply_gclk) begin
    if (rst_reg) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= read_hold;
    end
  end

  ldq_sync u_done_sync (
    .clk (reg_gclk),
    .d   (core_done),
    .q   (core_done_sync)
  );

  // HANDSHAKE, CORE SIDE
  // These flops take the register port reset, so a core reset never cuts an
  // acknowledge short. The access itself waits for the core reset to end.
  assign perform = launch_sync & ~core_done & ~rst_core & ~rst_reg_core;
  assign write = perform & command_we;

  ldq_icg #(
    .GROUP (CORE_GROUP)
  ) u_core_gate (
    .clk         (clk),
    .enable      (1'b1),
    .scan_shift  (scan_shift),
    .test_enable (group_te[CORE_GROUP]),
    .gclk        (core_gclk)
  );

  ldq_icg #(
    .GROUP (CORE_GROUP)
  ) u_read_gate (
    .clk         (clk),
    .enable      (perform),
    .scan_shift  (scan_shift),
    .test_enable (group_te[CORE_GROUP]),
    .gclk        (read_gclk)
  );

  ldq_sync u_launch_sync (
    .clk (core_gclk),
    .d   (launch),
    .q   (launch_sync)
  );

  always_ff @(posedge core_gclk) begin
    if (rst_reg_core) begin
      core_done <= 1'b0;
    end else if (perform) begin
      core_done <= 1'b1;
    end else if (!launch_sync) begin
      core_done <= 1'b0;
    end
  end

  always_ff @(posedge read_gclk) begin
    read_hold <= read_value;
  end

  // CONTROL REGISTERS
  // MBIST_CTRL ignores every write while the engine runs, so its select
  // mask can feed the engine directly.
  assign config_write = write & ((command_addr == ADDR_CTRL)
                               | (command_addr == ADDR_THRESH)
                               | (command_addr == ADDR_TIMEOUT)
                               | ((command_addr == ADDR_MBIST_CTRL) & ~mbist_busy));
  assign timeout_write = write & (command_addr == ADDR_TIMEOUT);

  ldq_icg #(
    .GROUP (CORE_GROUP)
  ) u_config_gate (
    .clk         (clk),
    .enable      (config_write | rst_core),
    .scan_shift  (scan_shift),
    .test_enable (group_te[CORE_GROUP]),
    .gclk        (config_gclk)
  );

  // The gate passes an edge only for a write to one of these registers, so
  // the decode below needs no write strobe.
  always_ff @(posedge config_gclk) begin
    if (rst_core) begin
      force_slow <= 1'b0;
      force_fast <= 1'b0;
      hit_threshold <= 3'd4;
      bank_threshold <= 3'd2;
      timeout_period <= 16'd1024;
      mbist_select <= 12'd0;
    end else begin
      if (command_addr == ADDR_CTRL) begin
        force_slow <= command_wdata[0];
        force_fast <= command_wdata[1];
      end
      if (command_addr == ADDR_THRESH) begin
        hit_threshold <= command_wdata[2:0];
        bank_threshold <= command_wdata[10:8];
      end
      if (command_addr == ADDR_TIMEOUT) begin
        timeout_period <= command_wdata[15:0];
      end
      if (command_addr == ADDR_MBIST_CTRL) begin
        mbist_select <= command_wdata[11:0];
      end
    end
  end

  // STATUS AND MBIST START
  // A new tag error wins over a W1C write in the same cycle.
  always_ff @(posedge core_gclk) begin
    if (rst_core) begin
      tag_error <= 1'b0;
      mbist_start <= 1'b0;
    end else begin
      if (tag_error_set) begin
        tag_error <= 1'b1;
      end else if (write & (command_addr == ADDR_STATUS) & command_wdata[1]) begin
        tag_error <= 1'b0;
      end
      mbist_start <= write & (command_addr == ADDR_MBIST_CTRL) & ~mbist_busy & command_start;
    end
  end

  // COUNTERS
  assign increment[0] = {5'd0, dispatched_inc};
  assign increment[1] = {6'd0, issued_inc};
  assign increment[2] = {6'd0, moved_inc};
  assign increment[3] = {6'd0, requeued_inc};
  assign increment[4] = timeout_inc;
  assign increment[5] = {6'd0, train_drop_inc};
  assign increment[6] = flushed_inc;

  // A clearing write wins over the increments of the same cycle.
  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic counter_gclk;

    assign count_clear[c] = write & (command_addr == ADDR_COUNTER + 8'(c));

    ldq_icg #(
      .GROUP (COUNTER_GROUP)
    ) u_counter_gate (
      .clk         (clk),
      .enable      ((|increment[c]) | count_clear[c] | rst_core),
      .scan_shift  (scan_shift),
      .test_enable (group_te[COUNTER_GROUP]),
      .gclk        (counter_gclk)
    );

    always_ff @(posedge counter_gclk) begin
      if (rst_core | count_clear[c]) begin
        count[c] <= 32'd0;
      end else begin
        count[c] <= count[c] + {24'd0, increment[c]};
      end
    end
  end

  // READ MUX
  always_comb begin
    case (command_addr)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_CTRL:         read_value = {30'd0, force_fast, force_slow};
      ADDR_THRESH:       read_value = {21'd0, bank_threshold, 5'd0, hit_threshold};
      ADDR_TIMEOUT:      read_value = {16'd0, timeout_period};
      ADDR_STATUS:       read_value = {29'd0, mbist_mode, tag_error, init_done};
      ADDR_COUNTER:      read_value = count[0];
      ADDR_COUNTER + 1:  read_value = count[1];
      ADDR_COUNTER + 2:  read_value = count[2];
      ADDR_COUNTER + 3:  read_value = count[3];
      ADDR_COUNTER + 4:  read_value = count[4];
      ADDR_COUNTER + 5:  read_value = count[5];
      ADDR_COUNTER + 6:  read_value = count[6];
      ADDR_MBIST_CTRL:   read_value = {20'd0, mbist_select};
      ADDR_MBIST_STATUS: read_value = {14'd0, mbist_busy, mbist_done, 4'd0, mbist_fail};
      default:           read_value = 32'd0;
    endcase
  end

endmodule
