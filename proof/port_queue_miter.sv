module port_queue_miter
  import ule_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   beat_issue,
  input  logic                   push,
  input  logic                   push_op,
  input  logic [BEAT_ADDR_W-1:0] push_addr,
  input  logic [DRAM_TAG_W-1:0]  push_tag,
  input  logic [BEAT_W-1:0]      push_data,
  input  logic [31:0]            push_strb,
  input  logic                   push_last,
  input  logic                   dram_req_ready
);

  localparam int CONTROL_W = 1 + BEAT_ADDR_W + DRAM_TAG_W + 1;
  localparam int PAYLOAD_W = BEAT_W + 32;

  logic                 old_space, new_space;
  logic                 old_valid, new_valid;
  logic [CONTROL_W-1:0] old_control, new_control;
  logic [PAYLOAD_W-1:0] old_payload, new_payload;
  logic                 started;
  logic                 after_reset;

  ule_slice_port_shift u_old (
    .clk, .rst_n, .check_enable (1'b0),
    .beat_issue, .space (old_space),
    .push, .push_op, .push_addr, .push_tag, .push_data, .push_strb, .push_last,
    .dram_req_valid (old_valid), .dram_req_ready,
    .dram_req_op (old_control[CONTROL_W-1]),
    .dram_req_addr (old_control[CONTROL_W-2 -: BEAT_ADDR_W]),
    .dram_req_tag (old_control[1 +: DRAM_TAG_W]),
    .dram_req_last (old_control[0]),
    .dram_req_data (old_payload[32 +: BEAT_W]),
    .dram_req_strb (old_payload[0 +: 32])
  );

  ule_slice_port u_new (
    .clk, .rst_n, .check_enable (1'b0),
    .beat_issue, .space (new_space),
    .push, .push_op, .push_addr, .push_tag, .push_data, .push_strb, .push_last,
    .dram_req_valid (new_valid), .dram_req_ready,
    .dram_req_op (new_control[CONTROL_W-1]),
    .dram_req_addr (new_control[CONTROL_W-2 -: BEAT_ADDR_W]),
    .dram_req_tag (new_control[1 +: DRAM_TAG_W]),
    .dram_req_last (new_control[0]),
    .dram_req_data (new_payload[32 +: BEAT_W]),
    .dram_req_strb (new_payload[0 +: 32])
  );

  // the first cycle is a reset
  initial started = 1'b0;
  initial after_reset = 1'b0;
  always_ff @(posedge clk) begin
    started <= 1'b1;
    after_reset <= !rst_n;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // legal input, as the shift queue's own assertions state it
  always_comb begin
    if (started && rst_n) begin
      assume (!push || !u_old.valid[3] || u_old.pop);
      assume (!beat_issue || old_space);
    end
  end

  // the ports
  always_comb begin
    if (started) begin
      assert (new_valid == old_valid);
      assert (new_space == old_space);
      if (old_valid) assert (new_control == old_control && new_payload == old_payload);
      if (after_reset) assert (new_control == old_control);
    end
  end

  // The proof reads the RTL without its concurrent assertions, so the terms of
  // the queue's assertion on push are held to the shift queue's here.
  always_comb begin
    if (started) begin
      assert (u_new.full == u_old.valid[3]);
      assert (u_new.pop == u_old.pop);
    end
  end

  // invariants for the induction
  // The shift queue's entries, head first, stand in the ring from the read pointer on.
  logic [2:0] old_count;
  logic [2:0] new_count;

  assign old_count = 3'(u_old.valid[0]) + 3'(u_old.valid[1]) + 3'(u_old.valid[2]) + 3'(u_old.valid[3]);
  assign new_count = !u_new.head_valid ? 3'd0
                   : u_new.write_pointer == u_new.read_pointer ? 3'd4
                   : 3'(2'(u_new.write_pointer - u_new.read_pointer));

  always_comb begin
    if (started) begin
      assert (u_old.valid inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111});
      assert (old_count == new_count);
      assert (u_new.head_valid || u_new.write_pointer == u_new.read_pointer);
      assert (u_old.reserved == u_new.reserved);
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          if (3'(i) < old_count && 2'(j) == 2'(u_new.read_pointer + 2'(i))) begin
            assert (u_old.control[i] == u_new.control[j]);
            assert (u_old.payload[i] == u_new.payload[j]);
          end
        end
      end
      if (after_reset) begin
        assert (u_new.read_pointer == 2'd0 && u_new.control[0] == '0 && u_old.control[0] == '0);
      end
    end
  end

  // reachable corners, so that the proof is not empty
  always_comb begin
    if (started && rst_n) begin
      cover (old_count == 3'd4 && push && dram_req_ready);
      cover (old_count == 3'd1 && !push && dram_req_ready && u_new.read_pointer == 2'd3);
      cover (after_reset && push);
    end
  end

endmodule
