// One slow-queue payload macro with its clock gates and BIST port.
module ldq_payload_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_shift,
  input  logic        mbist_mode,
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata,
  input  logic        bist_ren,
  input  logic        bist_wen,
  input  logic [4:0]  bist_addr,
  input  logic        bist_data
);

  logic        read_enable;
  logic        write_enable;
  logic [4:0]  read_address;
  logic [4:0]  write_address;
  logic [45:0] write_data;
  logic        rclk;
  logic        wclk;

  // PORT SELECT
  // The macro sits outside the scan chains, so it is deselected in test mode.
  assign read_enable = ~test_mode & (mbist_mode ? bist_ren : ren);
  assign write_enable = ~test_mode & (mbist_mode ? bist_wen : wen);
  assign read_address = mbist_mode ? bist_addr : raddr;
  assign write_address = mbist_mode ? bist_addr : waddr;
  assign write_data = mbist_mode ? {46{bist_data}} : wdata;

  // CLOCK GATES
  // Test enables are tied low to keep the macro clocks off during shift and capture.
  ldq_icg u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .scan_shift  (scan_shift),
    .test_enable (1'b0),
    .gclk        (rclk)
  );

  ldq_icg u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .scan_shift  (scan_shift),
    .test_enable (1'b0),
    .gclk        (wclk)
  );

  // MACRO
  fakeregfile_32x46 u_macro (
    .rdata_out (rdata),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .wdata_in  (write_data),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wmask_in  ({46{1'b1}}),
    .rclk      (rclk),
    .wclk      (wclk)
  );

endmodule
