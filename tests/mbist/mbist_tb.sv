`timescale 1ns/1ps

module mbist_tb;

  // PINS
  `include "dut_pins.svh"

  fennel_ldq dut (.*);

  // CLOCKS
  initial forever #0.625 clk = ~clk;
  initial begin
    #0.37;
    forever #2.5 reg_clk = ~reg_clk;
  end
  initial begin
    #1.13;
    forever #5 scan_clk = ~scan_clk;
  end

  // REGISTERS AND LIMITS
  localparam logic [7:0] A_ID = 8'h00;
  localparam logic [7:0] A_STATUS = 8'h04;
  localparam logic [7:0] A_MBIST_CTRL = 8'h10;
  localparam logic [7:0] A_MBIST_STATUS = 8'h11;
  localparam int MACROS = 12;
  localparam int MARCH_CYCLES = 6 * 128 + 6 * 32 + 6 * 32;   // three sessions, none overlapping
  localparam int RUN_LIMIT = 1200;                            // clk cycles with all twelve selected
  localparam int HANDSHAKE_LIMIT = 12;                        // reg_clk cycles per handshake phase

  // FAULT LOG AND MACRO SIZES
  int faults = 0;
  int clk_cycle = 0;

  function automatic void fault(string text);
    faults++;
    if (faults <= 20) $display("MBIST FAULT at %0t ps: %s", $realtime, text);
  endfunction

  always @(posedge clk) clk_cycle++;

  function automatic int macro_words(int macro);
    return macro < 4 ? 128 : 32;
  endfunction

  function automatic int macro_width(int macro);
    return macro < 4 ? 64 : 46;
  endfunction

  function automatic string macro_name(int macro);
    return macro < 4 ? $sformatf("table copy %0d", macro) : $sformatf("payload macro %0d", macro - 4);
  endfunction

  // MODE RULE
  // Mode pins change only with both resets low, at least 4 cycles of each
  // clock after both fell and at least 4 before either rises.
  int clk_low = 0;
  int reg_low = 0;
  int clk_settled = 0;
  int reg_settled = 0;
  logic [1:0] modes = 2'b00;

  always @(posedge clk) begin
    clk_low = (!rst_n && !reg_rst_n) ? clk_low + 1 : 0;
    clk_settled++;
  end
  always @(posedge reg_clk) begin
    reg_low = (!rst_n && !reg_rst_n) ? reg_low + 1 : 0;
    reg_settled++;
  end

  always @(mbist_mode or test_mode) begin
    if ({test_mode, mbist_mode} !== modes) begin
      if (rst_n !== 1'b0 || reg_rst_n !== 1'b0) fault("mode pins changed with a reset released");
      if (clk_low < 4 || reg_low < 4)
        fault($sformatf("mode pins changed after %0d clk and %0d reg_clk cycles of both resets low", clk_low, reg_low));
      if (mbist_mode && test_mode) fault("test_mode and mbist_mode both 1");
      modes = {test_mode, mbist_mode};
      clk_settled = 0;
      reg_settled = 0;
    end
  end
  always @(posedge rst_n or posedge reg_rst_n) begin
    if (clk_settled < 4 || reg_settled < 4)
      fault($sformatf("reset released %0d clk and %0d reg_clk cycles after a mode change", clk_settled, reg_settled));
  end

  // MACRO PORT WATCH
  // Every word of every macro must be written with solid 0 and solid 1 words
  // under the full mask and be read, within the run.
  bit             counting = 0;
  bit [127:0]     written_zero [MACROS];
  bit [127:0]     written_one [MACROS];
  bit [127:0]     read_words [MACROS];
  int             writes [MACROS];
  int             reads [MACROS];
  int             odd_writes [MACROS];

  function automatic void note_write(int macro, logic enable, int address, logic [63:0] data, logic [63:0] mask);
    logic [63:0] ones;
    if (!counting || enable !== 1'b1) return;
    ones = {64{1'b1}} >> (64 - macro_width(macro));
    writes[macro]++;
    if (mask !== ones) odd_writes[macro]++;
    else if (data === '0) written_zero[macro][address] = 1'b1;
    else if (data === ones) written_one[macro][address] = 1'b1;
    else odd_writes[macro]++;
  endfunction

  function automatic void note_read(int macro, logic enable, int address);
    if (!counting || enable !== 1'b1) return;
    reads[macro]++;
    read_words[macro][address] = 1'b1;
  endfunction

  function automatic void check_coverage();
    for (int m = 0; m < MACROS; m++) begin
      int words;
      words = macro_words(m);
      $display("MBIST %s: %0d writes, %0d reads, %0d, %0d and %0d words written 0, written 1 and read", macro_name(m),
               writes[m], reads[m], $countones(written_zero[m]), $countones(written_one[m]), $countones(read_words[m]));
      if ($countones(written_zero[m]) != words || $countones(written_one[m]) != words || $countones(read_words[m]) != words)
        fault($sformatf("%s: not every word was written with 0 and 1 and read", macro_name(m)));
      if (writes[m] != 5 * words || reads[m] != 5 * words)
        fault($sformatf("%s: %0d writes and %0d reads, March C- takes %0d of each", macro_name(m), writes[m], reads[m],
                        5 * words));
      if (odd_writes[m] != 0) fault($sformatf("%s: %0d writes without a solid word or the full mask", macro_name(m),
                                              odd_writes[m]));
    end
  endfunction

  // FAULT INJECTION
  // The cell is overwritten at every falling clk edge, between the macro's
  // write and read edges, so it behaves as a stuck-at cell of the array.
  int   fault_macro = -1;
  int   fault_address = 0;
  int   fault_bit = 0;
  int   fault_value = 0;

  `include "macro_map.svh"

  // REGISTER PORT
  int request_cycle;
  int ack_cycle;

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    int waited;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    request_cycle = clk_cycle;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) fault($sformatf("no acknowledge for address %02h", address));
    value = reg_rdata;
    ack_cycle = clk_cycle;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < HANDSHAKE_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) fault($sformatf("acknowledge held after an access of address %02h", address));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_access(1'b0, address, '0, value);
    if (value !== expected) fault($sformatf("%s reads %08h, expected %08h", what, value, expected));
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] status;
    logic [31:0] id;
    logic [11:0] expected_fail;
    int          start_request;
    int          start_ack;
    int          busy_request;
    int          polls;

    void'($value$plusargs("fault_macro=%d", fault_macro));
    void'($value$plusargs("fault_address=%d", fault_address));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));
    expected_fail = '0;
    if (fault_macro >= 0) begin
      if (fault_macro >= MACROS || fault_address < 0 || fault_address >= macro_words(fault_macro) || fault_bit < 0 ||
          fault_bit >= macro_width(fault_macro) || fault_value < 0 || fault_value > 1)
        $fatal(1, "MBIST FAIL no such fault: macro %0d, address %0d, bit %0d, value %0d", fault_macro, fault_address,
               fault_bit, fault_value);
      expected_fail[fault_macro] = 1'b1;
      $display("MBIST %s address %0d bit %0d stuck at %0d", macro_name(fault_macro), fault_address, fault_bit,
               fault_value);
    end

    // Mbist mode entered under both resets
    repeat (8) @(posedge reg_clk);
    @(negedge reg_clk);
    mbist_mode = 1'b1;
    repeat (8) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // State before the start
    reg_access(1'b0, A_ID, '0, id);
    if (id[31:16] !== 16'h4C44) fault($sformatf("ID reads %08h", id));
    reg_expect(A_STATUS, 32'h0000_0004, "STATUS in mbist mode");
    reg_expect(A_MBIST_STATUS, 32'h0000_0000, "MBIST_STATUS before the start");

    // March C- on all twelve macros
    counting = 1;
    reg_write(A_MBIST_CTRL, 32'h8000_0FFF);
    start_request = request_cycle;
    start_ack = ack_cycle;
    busy_request = start_ack;
    polls = 0;
    do begin
      reg_access(1'b0, A_MBIST_STATUS, '0, status);
      polls++;
      if (polls == 1 && status[17:16] !== 2'b10) fault($sformatf("MBIST_STATUS %08h just after the start", status));
      if (status[17] === 1'b1) busy_request = request_cycle;
    end while (status[17] === 1'b1 && request_cycle < start_ack + 3 * RUN_LIMIT);
    counting = 0;

    if (status[17] === 1'b1) fault($sformatf("still busy %0d clk cycles after the start", request_cycle - start_ack));
    if (busy_request - start_ack > RUN_LIMIT)
      fault($sformatf("busy %0d clk cycles after the start, the limit is %0d", busy_request - start_ack, RUN_LIMIT));
    if (ack_cycle - start_request < MARCH_CYCLES)
      fault($sformatf("done within %0d clk cycles, the three sessions take %0d", ack_cycle - start_request,
                      MARCH_CYCLES));
    $display("MBIST done between %0d and %0d clk cycles after the start, %0d polls", busy_request - start_ack,
             ack_cycle - start_request, polls);
    if (status !== {14'd0, 2'b01, 4'd0, expected_fail})
      fault($sformatf("MBIST_STATUS reads %08h, expected %08h", status, {14'd0, 2'b01, 4'd0, expected_fail}));
    reg_expect(A_MBIST_CTRL, 32'h0000_0FFF, "MBIST_CTRL after the run");
    reg_expect(A_STATUS, 32'h0000_0004, "STATUS after the run");
    check_coverage();

    if (faults == 0) begin
      $display("MBIST PASS MBIST_STATUS %08h, fail bits %03h as expected, every macro covered", status, status[11:0]);
      $finish;
    end else begin
      $fatal(1, "MBIST FAIL %0d faults, MBIST_STATUS %08h, expected fail bits %03h", faults, status, expected_fail);
    end
  end

endmodule
