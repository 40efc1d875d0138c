// March C- engine for the four table copies and the eight payload macros.
module ldq_mbist (
  input  logic         clk,
  input  logic         scan_shift,
  input  logic [3:0]   group_te,
  input  logic         rst_core,
  input  logic         mbist_mode,
  input  logic         start,
  input  logic [11:0]  select,         // 0..3 table copies, 4..11 payload macros
  output logic [11:0]  fail,
  output logic         done,
  output logic         busy,
  output logic [11:0]  bist_ren,
  output logic [11:0]  bist_wen,
  output logic [6:0]   bist_addr,
  output logic         bist_data,
  input  logic [255:0] table_rdata,
  input  logic [367:0] payload_rdata
);

  localparam int GROUP = 3;

  // MARCH ELEMENTS
  localparam logic [2:0] UP_W0 = 3'd0;
  localparam logic [2:0] UP_R0_W1 = 3'd1;
  localparam logic [2:0] UP_R1_W0 = 3'd2;
  localparam logic [2:0] DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] UP_R0 = 3'd5;

  logic        gclk;
  logic [2:0]  pending;      // sessions still to run, lowest first
  logic [2:0]  element;
  logic [6:0]  address;
  logic        finish;
  logic [11:0] check_mask;   // macros whose read data arrives this cycle
  logic        check_value;

  logic        accept;
  logic        running;
  logic [2:0]  session;
  logic [11:0] active;
  logic [6:0]  last_address;
  logic        reading;
  logic        writing;
  logic        descending;
  logic        element_end;
  logic        session_end;
  logic [2:0]  next_element;
  logic        next_descending;
  logic [11:0] mismatch;

  assign accept = start & mbist_mode & ~busy;
  assign running = |pending;
  assign busy = running | finish;

  // SESSION
  // Sessions run in turn to hold the macro power below the full-load figure.
  assign session = pending & ~(pending - 3'd1);
  assign active = select & {{4{session[2]}}, {4{session[1]}}, {4{session[0]}}};
  assign last_address = session[0] ? 7'd127 : 7'd31;

  // ELEMENT AND ADDRESS
  assign reading = running & (element != UP_W0);
  assign writing = running & (element != UP_R0);
  assign descending = (element == DOWN_R0_W1) | (element == DOWN_R1_W0);
  assign element_end = descending ? (address == 7'd0) : (address == last_address);
  assign session_end = running & element_end & (element == UP_R0);
  assign next_element = element + 3'd1;
  assign next_descending = (next_element == DOWN_R0_W1) | (next_element == DOWN_R1_W0);

  // MACRO PINS
  assign bist_ren = {12{reading}} & active;
  assign bist_wen = {12{writing}} & active;
  assign bist_addr = address;
  assign bist_data = (element == UP_R0_W1) | (element == DOWN_R0_W1);

  // COMPARE
  for (genvar m = 0; m < 4; m++) begin : g_table_compare
    assign mismatch[m] = |(table_rdata[64*m +: 64] ^ {64{check_value}});
  end

  for (genvar m = 0; m < 8; m++) begin : g_payload_compare
    assign mismatch[4+m] = |(payload_rdata[46*m +: 46] ^ {46{check_value}});
  end

  // CLOCK GATE
  ldq_icg #(
    .GROUP (GROUP)
  ) u_gate (
    .clk         (clk),
    .enable      (accept | busy | rst_core),
    .scan_shift  (scan_shift),
    .test_enable (group_te[GROUP]),
    .gclk        (gclk)
  );

  // SEQUENCER
  always_ff @(posedge gclk) begin
    if (rst_core) begin
      pending <= 3'b000;
      finish <= 1'b0;
    end else if (accept) begin
      pending <= {|select[11:8], |select[7:4], |select[3:0]};
      finish <= ~|select;
    end else if (session_end) begin
      pending <= pending & ~session;
      finish <= (pending == session);
    end else begin
      finish <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (accept | session_end) begin
      element <= UP_W0;
      address <= 7'd0;
    end else if (element_end) begin
      element <= next_element;
      address <= next_descending ? last_address : 7'd0;
    end else if (descending) begin
      address <= address - 7'd1;
    end else begin
      address <= address + 7'd1;
    end
  end

  // RESULTS
  // A read returns data one cycle later, so the compare runs a cycle behind
  // the access and done rises only after the last compare.
  always_ff @(posedge gclk) begin
    check_mask <= bist_ren;
    check_value <= (element == UP_R1_W0) | (element == DOWN_R1_W0);
  end

  always_ff @(posedge gclk) begin
    if (rst_core | accept) begin
      fail <= 12'd0;
      done <= 1'b0;
    end else begin
      fail <= fail | (check_mask & mismatch);
      done <= done | finish;
    end
  end

endmodule
