// Confidence field select and steering of the loads in D2.
module ldq_steer
  import ldq_pkg::*;
(
  input  logic [DISPATCH_WIDTH-1:0][63:0]            table_word,
  input  logic [DISPATCH_WIDTH-1:0][2:0]             field_select,
  output logic [DISPATCH_WIDTH-1:0][FIELD_WIDTH-1:0] table_field,
  input  logic [DISPATCH_WIDTH-1:0][FIELD_WIDTH-1:0] steer_field,
  input  logic                                       force_slow,
  input  logic                                       force_fast,
  input  logic [2:0]                                 hit_threshold,
  input  logic [2:0]                                 bank_threshold,
  output logic [DISPATCH_WIDTH-1:0]                  confident
);

  for (genvar s = 0; s < DISPATCH_WIDTH; s++) begin : g_slot
    logic [2:0] hit_count;
    logic [2:0] bank_count;
    logic       above_thresholds;

    // FIELD SELECT
    assign table_field[s] = table_word[s][FIELD_WIDTH*field_select[s] +: FIELD_WIDTH];

    // THRESHOLD COMPARE
    assign hit_count = steer_field[s][7:5];
    assign bank_count = steer_field[s][4:2];
    assign above_thresholds = (hit_count >= hit_threshold) & (bank_count >= bank_threshold);

    // force_slow wins over force_fast
    assign confident[s] = ~force_slow & (force_fast | above_thresholds);
  end

endmodule
