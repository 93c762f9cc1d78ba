module ule_crc32 #(
  parameter int WIDTH = 256
) (
  input  logic [31:0]      crc_in,
  input  logic [WIDTH-1:0] data,
  output logic [31:0]      crc_out
);

  // reflected CRC-32, polynomial 0xEDB88320, bit 0 of byte 0 first
  localparam int TERMS = WIDTH + 32;
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // Each output bit is the parity of a fixed set of input bits. The sets are found
  // here by running the serial register over dependency masks, so that the logic is
  // one balanced parity tree per bit instead of a chain as deep as the data.
  function automatic logic [31:0][TERMS-1:0] parity_sets();
    logic [31:0][TERMS-1:0] state;
    logic [TERMS-1:0] feedback;
    for (int k = 0; k < 32; k++) begin
      state[k] = TERMS'(1) << k;
    end
    for (int i = 0; i < WIDTH; i++) begin
      feedback = state[0] ^ (TERMS'(1) << (32 + i));
      for (int k = 0; k < 31; k++) begin
        state[k] = state[k+1] ^ (POLYNOMIAL[k] ? feedback : '0);
      end
      state[31] = POLYNOMIAL[31] ? feedback : '0;
    end
    return state;
  endfunction

  localparam logic [31:0][TERMS-1:0] SETS = parity_sets();

  for (genvar j = 0; j < 32; j++) begin : gen_bit
    assign crc_out[j] = ^({data, crc_in} & SETS[j]);
  end

endmodule
