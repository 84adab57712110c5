// The 1.0 merge node (commit 1508706), kept unchanged but renamed as the reference of tests/merge_node_equiv.sby
// Two-way merge node
module merge_node_v10
  import zurna_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  // left child, lower chains
  input  logic left_offer,
  input  hit_t left_hit,
  input  logic left_head_valid,
  input  logic left_head_fault,
  input  logic [TIME_BITS-1:0] left_head_time,
  input  logic left_bound_valid,
  input  logic [TIME_BITS-1:0] left_bound,
  output logic left_take,

  // right child, higher chains
  input  logic right_offer,
  input  hit_t right_hit,
  input  logic right_head_valid,
  input  logic right_head_fault,
  input  logic [TIME_BITS-1:0] right_head_time,
  input  logic right_bound_valid,
  input  logic [TIME_BITS-1:0] right_bound,
  output logic right_take,

  // towards the parent
  output logic out_offer,
  output hit_t out_hit,
  output logic out_head_valid,
  output logic out_head_fault,
  output logic [TIME_BITS-1:0] out_head_time,
  output logic out_bound_valid,
  output logic [TIME_BITS-1:0] out_bound,
  input  logic out_take
);

  // compare the two floors
  logic right_head_first;
  logic left_head_in_right_bound;
  logic right_head_in_left_bound;
  logic right_bound_first;

  assign right_head_first = time_before(right_head_time, left_head_time);
  assign left_head_in_right_bound = !time_before(right_bound, left_head_time);
  assign right_head_in_left_bound = !time_before(left_bound, right_head_time);
  assign right_bound_first = time_before(right_bound, left_bound);

  // A child's offer is its head, so each side is checked against the
  // other side's head and bound. Ties between heads go to the left, and a
  // head may leave at a bound equal to its time on either side.
  logic left_clear;
  logic right_clear;
  logic left_wins;

  assign left_clear = left_head_fault | ((!right_head_valid | (!right_head_fault & !right_head_first)) & (!right_bound_valid | left_head_in_right_bound));
  assign right_clear = right_head_fault | ((!left_head_valid | (!left_head_fault & right_head_first)) & (!left_bound_valid | right_head_in_left_bound));
  assign left_wins = left_offer & left_clear;

  // output buffer, two entries
  hit_t slot [2];
  logic [1:0] slot_valid;
  logic space;

  assign space = !slot_valid[1];
  assign left_take = left_wins & space;
  assign right_take = right_offer & right_clear & !left_wins & space;

  hit_t arrival;
  logic arrival_valid;

  assign arrival = left_take ? left_hit : right_hit;
  assign arrival_valid = left_take | right_take;

  hit_t front_next;
  logic front_valid_next;

  always_comb begin
    if (out_take) begin
      front_next = slot_valid[1] ? slot[1] : arrival;
      front_valid_next = slot_valid[1] | arrival_valid;
    end else begin
      front_next = slot_valid[0] ? slot[0] : arrival;
      front_valid_next = slot_valid[0] | arrival_valid;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_valid <= '0;
    end else if (out_take) begin
      slot_valid[0] <= slot_valid[1] | arrival_valid;
      slot_valid[1] <= slot_valid[1] & arrival_valid;
    end else begin
      slot_valid[0] <= slot_valid[0] | arrival_valid;
      slot_valid[1] <= slot_valid[1] | (slot_valid[0] & arrival_valid);
    end
  end

  always_ff @(posedge clk) begin
    slot[0] <= front_next;
    if (arrival_valid) begin
      slot[1] <= arrival;
    end
  end

  // least of the children's floors, passed on only while the buffer is empty
  logic least_head_valid;
  logic least_head_fault;
  logic [TIME_BITS-1:0] least_head_time;
  logic least_bound_valid;
  logic [TIME_BITS-1:0] least_bound;

  always_comb begin
    if (!left_head_valid) begin
      least_head_fault = right_head_fault;
      least_head_time = right_head_time;
    end else if (!right_head_valid || left_head_fault) begin
      least_head_fault = left_head_fault;
      least_head_time = left_head_time;
    end else if (right_head_fault || right_head_first) begin
      least_head_fault = right_head_fault;
      least_head_time = right_head_time;
    end else begin
      least_head_fault = left_head_fault;
      least_head_time = left_head_time;
    end
    least_head_valid = left_head_valid | right_head_valid;

    if (!left_bound_valid || (right_bound_valid && right_bound_first)) begin
      least_bound = right_bound;
    end else begin
      least_bound = left_bound;
    end
    least_bound_valid = left_bound_valid | right_bound_valid;
  end

  // A buffered hit is the node's whole floor. Children's later arrivals
  // that are earlier follow it out and are flagged, rather than waiting
  // behind a full buffer.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_head_valid <= 1'b0;
      out_head_fault <= 1'b0;
      out_head_time <= '0;
      out_bound_valid <= 1'b0;
      out_bound <= '0;
    end else if (front_valid_next) begin
      out_head_valid <= 1'b1;
      out_head_fault <= front_next.time_fault;
      out_head_time <= front_next.time_stamp;
      out_bound_valid <= 1'b0;
    end else begin
      out_head_valid <= least_head_valid;
      out_head_fault <= least_head_fault;
      out_head_time <= least_head_time;
      out_bound_valid <= least_bound_valid;
      out_bound <= least_bound;
    end
  end

  assign out_offer = slot_valid[0];
  assign out_hit = slot[0];

  // checks
  take_one_side: assert property (@(posedge clk) disable iff (!reset_n)
    !(left_take && right_take));

  take_only_offered: assert property (@(posedge clk) disable iff (!reset_n)
    out_take |-> out_offer);

  floor_is_front: assert property (@(posedge clk) disable iff (!reset_n)
    out_offer |-> out_head_valid && out_head_fault == slot[0].time_fault && out_head_time == slot[0].time_stamp);

  left_offer_is_head: assert property (@(posedge clk) disable iff (!reset_n)
    left_offer |-> left_head_valid && left_head_fault == left_hit.time_fault && left_head_time == left_hit.time_stamp);

  right_offer_is_head: assert property (@(posedge clk) disable iff (!reset_n)
    right_offer |-> right_head_valid && right_head_fault == right_hit.time_fault && right_head_time == right_hit.time_stamp);

endmodule
