module fakeregfile_64x64 (
  input  wire        wclk,
  input  wire        rclk,
  input  wire [5:0]  waddr_in,
  input  wire [5:0]  raddr_in,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] mem [0:63];

  // write port, bit mask selects the bits written
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read port, output unknown after a cycle without a read
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
