module ule_top_apb (
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        core_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic [11:2] access_addr,
  output logic [31:0] access_wdata,
  output logic        access_write,
  input  logic        acknowledge,
  input  logic [31:0] core_rdata,
  input  logic        core_error
);

  logic core_up;
  logic acknowledge_seen;
  logic waiting;
  logic access;

  // crossings from the core domain
  // both read as high after an APB reset, so that an access waits until the
  // synchronizers hold the core's real state, and no request starts before
  // the core has dropped an acknowledge left from a cut access
  ule_sync #(.RESET_VALUE(1'b1)) u_core_up (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (core_rst_n),
    .q     (core_up)
  );

  ule_sync #(.RESET_VALUE(1'b1)) u_acknowledge (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign access = apb_psel & apb_penable & !apb_pready;

  // request and acknowledge handshake
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      waiting <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= 1'b0;
      if (!waiting) begin
        if (access & !core_up) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= 32'd0;
        end else if (access & !acknowledge_seen) begin
          request <= 1'b1;
          waiting <= 1'b1;
        end
      end else if (!core_up) begin
        request <= 1'b0;
        waiting <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= 32'd0;
      end else if (acknowledge_seen) begin
        request <= 1'b0;
        waiting <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= core_error;
        apb_prdata <= core_error ? 32'd0 : core_rdata;
      end
    end
  end

  // held for the core while the request is up
  always_ff @(posedge apb_pclk) begin
    if (!waiting & access & core_up & !acknowledge_seen) begin
      access_addr <= apb_paddr;
      access_wdata <= apb_pwdata;
      access_write <= apb_pwrite;
    end
  end

endmodule
