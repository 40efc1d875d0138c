module fakeregfile_32x46 (
  output reg [45:0] rdata_out,
  input      [4:0]  raddr_in,
  input             ren_in,
  input      [45:0] wdata_in,
  input      [4:0]  waddr_in,
  input             wen_in,
  input      [45:0] wmask_in,
  input             rclk,
  input             wclk
);

  reg [45:0] memory [0:31];

  // FAULT INJECTION
  reg              fault_enable;
  reg  [4:0]       fault_address;
  reg  [45:0]      fault_bits;
  reg  [8*32-1:0]  fault_text;
  integer          index;
  integer          character;
  integer          parsed_address;
  integer          parsed_bit;
  integer          address_digits;
  integer          bit_digits;
  integer          colons;
  integer          other_characters;
  wire [45:0]      stuck_bits;

  // The argument is parsed by hand because simulators differ in how $sscanf
  // treats the zero padding of a string held in a vector.
`ifndef SYNTHESIS
  initial begin
    fault_enable = 1'b0;
    fault_address = {5{1'b0}};
    fault_bits = {46{1'b0}};
    if ($value$plusargs("ram_fault_32x46=%s", fault_text)) begin
      parsed_address = 0;
      parsed_bit = 0;
      address_digits = 0;
      bit_digits = 0;
      colons = 0;
      other_characters = 0;
      for (index = 31; index >= 0; index = index - 1) begin
        character = {24'd0, fault_text[8*index +: 8]};
        if (character >= "0" && character <= "9" && colons == 0) begin
          parsed_address = parsed_address * 10 + character - "0";
          address_digits = address_digits + 1;
        end else if (character >= "0" && character <= "9") begin
          parsed_bit = parsed_bit * 10 + character - "0";
          bit_digits = bit_digits + 1;
        end else if (character == ":") begin
          colons = colons + 1;
        end else if (character != 0) begin
          other_characters = other_characters + 1;
        end
      end
      if (address_digits > 0 && bit_digits > 0 && colons == 1 && other_characters == 0 && parsed_address < 32 && parsed_bit < 46) begin
        fault_enable = 1'b1;
        fault_address = parsed_address[4:0];
        fault_bits[parsed_bit] = 1'b1;
      end else begin
        $display("ERROR fakeregfile_32x46: +ram_fault_32x46 takes ADDR:BIT in decimal within 32 words of 46 bits");
        $finish;
      end
    end
  end
`endif

  assign stuck_bits = (fault_enable && raddr_in == fault_address) ? fault_bits : {46{1'b0}};

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // The read samples the array before this edge's write lands, so a read of
  // the address being written returns the old word.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in] | stuck_bits;
    end else begin
      rdata_out <= {46{1'bx}};
    end
  end

endmodule
