// One confidence table copy with its clock gates and BIST port.
module ldq_table_ram #(
  parameter int GROUP = 0
) (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_shift,
  input  logic        mbist_mode,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        bist_ren,
  input  logic        bist_wen,
  input  logic [6:0]  bist_addr,
  input  logic        bist_data
);

  logic        read_enable;
  logic        write_enable;
  logic [6:0]  read_address;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic        rclk;
  logic        wclk;

  // PORT SELECT
  // The macro is outside the scan chains, so test mode deselects it.
  assign read_enable = ~test_mode & (mbist_mode ? bist_ren : ren);
  assign write_enable = ~test_mode & (mbist_mode ? bist_wen : wen);
  assign read_address = mbist_mode ? bist_addr : raddr;
  assign write_address = mbist_mode ? bist_addr : waddr;
  assign write_data = mbist_mode ? {64{bist_data}} : wdata;
  assign write_mask = mbist_mode ? {64{1'b1}} : wmask;

  // CLOCK GATES
  // Test enables are tied low so that the macro clocks stay off in shift and capture.
  ldq_icg #(.GROUP(GROUP)) u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .scan_shift  (scan_shift),
    .test_enable (1'b0),
    .gclk        (rclk)
  );

  ldq_icg #(.GROUP(GROUP)) u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .scan_shift  (scan_shift),
    .test_enable (1'b0),
    .gclk        (wclk)
  );

  // MACRO
  fakeregfile_128x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .wdata_in  (write_data),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wmask_in  (write_mask),
    .rclk      (rclk),
    .wclk      (wclk)
  );

endmodule
