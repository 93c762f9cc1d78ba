module ule_hold_buffer
  import ule_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              check_enable,
  input  logic              scan_en,

  // free slots
  output logic              free_any,
  output logic [4:0]        free_index,
  input  logic              alloc,
  input  logic              release_head,
  input  logic [4:0]        release_head_slot,
  input  logic              release_issue,
  input  logic [4:0]        release_issue_slot,

  // line of the input head
  input  logic [63:0]       head_be,
  input  logic [LINE_W-1:0] head_data,

  // write port
  input  logic              write,
  input  logic [4:0]        write_slot,
  input  logic              write_high,
  input  logic              write_masked,
  input  logic              merge_strobes,
  input  logic [4:0]        merge_slot,

  // read port
  input  logic              read,
  input  logic [5:0]        read_row,
  output logic [BEAT_W-1:0] read_data,
  input  logic [4:0]        strobe_slot,
  output logic [63:0]       strobes
);

  logic [HOLD_SLOTS-1:0] busy;
  logic [63:0]           slot_strobes [HOLD_SLOTS];
  logic [BEAT_W-1:0]     write_data;
  logic [BEAT_W-1:0]     write_mask;
  logic [31:0]           half_be;

  // free-slot list
  assign free_any = !(&busy);

  always_comb begin
    free_index = '0;
    for (int s = HOLD_SLOTS - 1; s >= 0; s--) begin
      if (!busy[s]) begin
        free_index = 5'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int s = 0; s < HOLD_SLOTS; s++) begin
        if (alloc && free_index == 5'(s)) begin
          busy[s] <= 1'b1;
        end else if ((release_head && release_head_slot == 5'(s)) || (release_issue && release_issue_slot == 5'(s))) begin
          busy[s] <= 1'b0;
        end
      end
    end
  end

  // byte strobes of each slot, merged by OR
  for (genvar s = 0; s < HOLD_SLOTS; s++) begin : gen_strobe
    logic        strobe_clk;
    logic        set_here;
    logic        merge_here;
    logic [63:0] bits;

    assign set_here = alloc & (free_index == 5'(s));
    assign merge_here = merge_strobes & (merge_slot == 5'(s));

    ule_icg u_strobe_gate (
      .clk         (clk),
      .enable      (set_here | merge_here | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (strobe_clk)
    );

    always_ff @(posedge strobe_clk) begin
      bits <= merge_here ? (bits | head_be) : head_be;
    end

    assign slot_strobes[s] = bits;
  end

  assign strobes = slot_strobes[strobe_slot];

  // a merge writes only the bytes that it enables
  assign half_be = write_high ? head_be[63:32] : head_be[31:0];
  assign write_data = write_high ? head_data[LINE_W-1:BEAT_W] : head_data[BEAT_W-1:0];

  for (genvar b = 0; b < 32; b++) begin : gen_mask
    assign write_mask[8*b +: 8] = {8{half_be[b] | !write_masked}};
  end

  ule_ram_buffer u_ram (
    .clk          (clk),
    .rst_n        (rst_n),
    .check_enable (check_enable),
    .scan_en      (scan_en),
    .write_enable (write),
    .write_row    ({write_slot, write_high}),
    .write_data   (write_data),
    .write_mask   (write_mask),
    .read_enable  (read),
    .read_row     (read_row),
    .read_data    (read_data)
  );

  // a slot is taken only when free, and released only when held
  assert property (@(posedge clk) disable iff (!check_enable) alloc |-> free_any);
  assert property (@(posedge clk) disable iff (!check_enable) release_issue |-> busy[release_issue_slot]);

endmodule
