// PINS OF fennel_ldq FOR THE NETLIST BENCHES
// Included inside a bench module, which then instantiates the block with
// `fennel_ldq dut (.*);`. Every input starts at 0 and stays there unless the
// bench drives it. A bench that needs the test enables high from time 0
// defines TB_TEST_MODE_INIT and TB_SCAN_EN_INIT before the include.
`ifndef TB_TEST_MODE_INIT
  `define TB_TEST_MODE_INIT 1'b0
`endif
`ifndef TB_SCAN_EN_INIT
  `define TB_SCAN_EN_INIT 1'b0
`endif

  // Clocks, resets and test controls
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         scan_clk = 1'b0;
  logic         test_mode = `TB_TEST_MODE_INIT;
  logic         scan_en = `TB_SCAN_EN_INIT;
  logic         scan_phase_clear = 1'b0;
  logic         mbist_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // Dispatch and flush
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

  // Issue
  logic [2:0]   iss_valid;
  logic [2:0]   iss_thread;
  logic [20:0]  iss_lq_id;
  logic [23:0]  iss_rob_id;
  logic [191:0] iss_uop;
  logic [5:0]   iss_bank;

  // L1D results and events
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

  // Register port
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
