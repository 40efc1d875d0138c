// Flop models for netlist simulation, written for RVT and renamed for the other Vt flavours.
module ldq_sim_flop #(
  parameter FALLING = 0
) (
  output reg QN,
  input      D,
  input      CLK
);

`ifdef VERILATOR
  generate
    if (FALLING) begin : g_falling
      always @(negedge CLK) QN <= ~D;
    end else begin : g_rising
      always @(posedge CLK) QN <= ~D;
    end
  endgenerate
`else
  // FOUR-STATE CLOCKING
  // An edge through X or Z keeps the stored bit only where it already equals
  // the new one, as the kit's flop primitive does.
  reg clock_last;
  wire active_from = FALLING ? 1'b1 : 1'b0;
  wire active_to = FALLING ? 1'b0 : 1'b1;

  always @(CLK) begin
    if (clock_last === active_from && CLK === active_to) begin
      QN <= ~D;
    end else if ((clock_last === active_from && CLK !== 1'b0 && CLK !== 1'b1) ||
                 (clock_last !== 1'b0 && clock_last !== 1'b1 && CLK === active_to)) begin
      QN <= (QN === ~D) ? QN : 1'bx;
    end
    clock_last = CLK;
  end
`endif

endmodule

// PLAIN FLOPS
module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  ldq_sim_flop #(0) flop (.QN(QN), .D(D), .CLK(CLK));
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  ldq_sim_flop #(0) flop (.QN(QN), .D(D), .CLK(CLK));
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  ldq_sim_flop #(0) flop (.QN(QN), .D(D), .CLK(CLK));
endmodule

module DFFLQNx1_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  ldq_sim_flop #(1) flop (.QN(QN), .D(D), .CLK(CLK));
endmodule

module DFFLQNx2_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  ldq_sim_flop #(1) flop (.QN(QN), .D(D), .CLK(CLK));
endmodule

module DFFLQNx3_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  ldq_sim_flop #(1) flop (.QN(QN), .D(D), .CLK(CLK));
endmodule

// SCAN FLOPS
// SE selects SI, and QN is the only output, so the shifted bit is inverted.
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  ldq_sim_flop #(0) flop (.QN(QN), .D(SE ? SI : D), .CLK(CLK));
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  ldq_sim_flop #(0) flop (.QN(QN), .D(SE ? SI : D), .CLK(CLK));
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  ldq_sim_flop #(0) flop (.QN(QN), .D(SE ? SI : D), .CLK(CLK));
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  ldq_sim_flop #(0) flop (.QN(QN), .D(SE ? SI : D), .CLK(CLK));
endmodule

module SDFLx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  ldq_sim_flop #(1) flop (.QN(QN), .D(SE ? SI : D), .CLK(CLK));
endmodule

module SDFLx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  ldq_sim_flop #(1) flop (.QN(QN), .D(SE ? SI : D), .CLK(CLK));
endmodule

module SDFLx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  ldq_sim_flop #(1) flop (.QN(QN), .D(SE ? SI : D), .CLK(CLK));
endmodule

module SDFLx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  ldq_sim_flop #(1) flop (.QN(QN), .D(SE ? SI : D), .CLK(CLK));
endmodule
