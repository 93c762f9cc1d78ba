module ule_top_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         check_enable,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [1:0]   host_req_op,
  input  logic [39:0]  host_req_addr,
  input  logic [7:0]   host_req_tid,
  input  logic [63:0]  host_req_be,
  input  logic [511:0] host_req_data,
  input  logic         release_valid,
  input  logic [7:0]   release_tid,
  output logic         head_valid,
  output logic         head_stale,
  output logic [1:0]   head_op,
  output logic [39:0]  head_addr,
  output logic [7:0]   head_tid,
  output logic [63:0]  head_be,
  output logic [511:0] head_data,
  input  logic         pop
);

  logic [1:0]   entry_valid;
  logic [1:0]   entry_stale;
  logic [1:0]   entry_op [2];
  logic [39:0]  entry_addr [2];
  logic [7:0]   entry_tid [2];
  logic [63:0]  entry_be [2];
  logic [511:0] entry_data [2];
  logic         write_pointer;
  logic         read_pointer;
  logic         push;
  logic [1:0]   count;
  logic [1:0]   count_next;

  assign push = host_req_valid & host_req_ready;
  assign count = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // ready for the next cycle
  // a full skid drops ready one cycle ahead, so a request taken in that
  // cycle still finds the second entry free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_req_ready <= 1'b0;
    end else begin
      host_req_ready <= enable & (count_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (push) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer <= !read_pointer;
      end
    end
  end

  // requests taken before a completion of their tid left the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_stale <= 2'b00;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (push & (write_pointer == k[0])) begin
          entry_stale[k] <= 1'b0;
        end else if (release_valid & entry_valid[k] & (entry_tid[k] == release_tid)) begin
          entry_stale[k] <= 1'b1;
        end
      end
    end
  end

  // entry banks, loaded straight from the pins
  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic gated_clk;

    ule_icg u_icg (
      .clk         (clk),
      .enable      ((host_req_ready & (write_pointer == k[0])) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [1:0]   op;
    logic [39:0]  addr;
    logic [7:0]   tid;
    logic [63:0]  be;
    logic [511:0] data;

    always_ff @(posedge gated_clk) begin
      op <= host_req_op;
      addr <= host_req_addr;
      tid <= host_req_tid;
      be <= host_req_be;
      data <= host_req_data;
    end

    assign entry_op[k] = op;
    assign entry_addr[k] = addr;
    assign entry_tid[k] = tid;
    assign entry_be[k] = be;
    assign entry_data[k] = data;
  end

  assign head_valid = entry_valid[read_pointer];
  assign head_stale = entry_stale[read_pointer];
  assign head_op = entry_op[read_pointer];
  assign head_addr = entry_addr[read_pointer];
  assign head_tid = entry_tid[read_pointer];
  assign head_be = entry_be[read_pointer];
  assign head_data = entry_data[read_pointer];

  assert property (@(posedge clk) disable iff (check_enable !== 1'b1) pop |-> head_valid);

endmodule
