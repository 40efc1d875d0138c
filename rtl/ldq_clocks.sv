// Clock roots, scan shift phases and reset synchronizers.
module ldq_clocks (
  input  logic       clk,
  input  logic       reg_clk,
  input  logic       scan_clk,
  input  logic       rst_n,
  input  logic       reg_rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       scan_phase_clear,
  output logic       clk_root,
  output logic       reg_clk_root,
  output logic [3:0] group_te,
  output logic       scan_shift,    // test_mode & scan_en: the chains shift
  output logic       rst_core,      // clk_root domain
  output logic       rst_reg,       // reg_clk_root domain
  output logic       rst_reg_core   // register port reset in the clk_root domain
);

  // CLOCK ROOTS
  ldq_clock_mux u_clk_mux (
    .clk0    (clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_root)
  );

  ldq_clock_mux u_reg_clk_mux (
    .clk0    (reg_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (reg_clk_root)
  );

  // SHIFT PHASE RING
  // The ring has no reset of its own. A one enters only when the three lower
  // bits are clear, so any power-up state becomes one-hot within three edges
  // even before the tester pulses scan_phase_clear.
  logic [3:0] phase;

  always_ff @(posedge scan_clk) begin
    if (scan_phase_clear) begin
      phase <= 4'b0001;
    end else begin
      phase <= {phase[2:0], ~|phase[2:0]};
    end
  end

  assign group_te = {4{test_mode}} & ({4{~scan_en}} | phase);

  // One signal forces every leaf gate's functional enable off while the
  // chains shift. In capture (scan_en low) group_te opens every gate whatever
  // the functional enables are, and outside test mode it is low.
  assign scan_shift = test_mode & scan_en;

  // RESET SYNCHRONIZERS
  logic core_rst_n_sync;
  logic reg_rst_n_sync;
  logic reg_core_rst_n_sync;

  ldq_sync u_core_rst_sync (
    .clk (clk_root),
    .d   (rst_n),
    .q   (core_rst_n_sync)
  );

  ldq_sync u_reg_rst_sync (
    .clk (reg_clk_root),
    .d   (reg_rst_n),
    .q   (reg_rst_n_sync)
  );

  ldq_sync u_reg_core_rst_sync (
    .clk (clk_root),
    .d   (reg_rst_n),
    .q   (reg_core_rst_n_sync)
  );

  // In test mode every reset follows the rst_n pin, so that ATPG controls
  // all of them from one input and the synchronizers drop out of the paths.
  assign rst_core = ~(test_mode ? rst_n : core_rst_n_sync);
  assign rst_reg = ~(test_mode ? rst_n : reg_rst_n_sync);
  assign rst_reg_core = ~(test_mode ? rst_n : reg_core_rst_n_sync);

endmodule
