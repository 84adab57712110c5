// Miter of the merge node of release 1.0 (tests/merge_node_v10.sv) and the
// node of rtl/merge_node.sv, for tests/merge_node_equiv.sby. Both nodes see
// the same free inputs in every cycle. The checks are in
// merge_node_equiv_check (tests/merge_node_equiv_check.sv), which is read
// apart, because the nodes' own assertions use SVA that read_slang does not
// take and are left out here.
module merge_node_equiv
  import zurna_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  logic left_offer,
  input  hit_t left_hit,
  input  logic left_head_valid,
  input  logic left_head_fault,
  input  logic [TIME_BITS-1:0] left_head_time,
  input  logic left_bound_valid,
  input  logic [TIME_BITS-1:0] left_bound,

  input  logic right_offer,
  input  hit_t right_hit,
  input  logic right_head_valid,
  input  logic right_head_fault,
  input  logic [TIME_BITS-1:0] right_head_time,
  input  logic right_bound_valid,
  input  logic [TIME_BITS-1:0] right_bound,

  input  logic out_take
);

  // everything that each node drives
  logic old_left_take, new_left_take;
  logic old_right_take, new_right_take;
  logic old_offer, new_offer;
  hit_t old_hit, new_hit;
  logic old_head_valid, new_head_valid;
  logic old_head_fault, new_head_fault;
  logic [TIME_BITS-1:0] old_head_time, new_head_time;
  logic old_bound_valid, new_bound_valid;
  logic [TIME_BITS-1:0] old_bound, new_bound;

  merge_node_v10 u_old (
    .clk, .reset_n,
    .left_offer, .left_hit, .left_head_valid, .left_head_fault, .left_head_time,
    .left_bound_valid, .left_bound, .left_take(old_left_take),
    .right_offer, .right_hit, .right_head_valid, .right_head_fault, .right_head_time,
    .right_bound_valid, .right_bound, .right_take(old_right_take),
    .out_offer(old_offer), .out_hit(old_hit), .out_head_valid(old_head_valid),
    .out_head_fault(old_head_fault), .out_head_time(old_head_time),
    .out_bound_valid(old_bound_valid), .out_bound(old_bound), .out_take
  );

  merge_node u_new (
    .clk, .reset_n,
    .left_offer, .left_hit, .left_head_valid, .left_head_fault, .left_head_time,
    .left_bound_valid, .left_bound, .left_take(new_left_take),
    .right_offer, .right_hit, .right_head_valid, .right_head_fault, .right_head_time,
    .right_bound_valid, .right_bound, .right_take(new_right_take),
    .out_offer(new_offer), .out_hit(new_hit), .out_head_valid(new_head_valid),
    .out_head_fault(new_head_fault), .out_head_time(new_head_time),
    .out_bound_valid(new_bound_valid), .out_bound(new_bound), .out_take
  );

  merge_node_equiv_check u_check (
    .clk, .reset_n,
    .old_left_take, .new_left_take, .old_right_take, .new_right_take,
    .old_offer, .new_offer, .old_hit, .new_hit,
    .old_head_valid, .new_head_valid, .old_head_fault, .new_head_fault,
    .old_head_time, .new_head_time, .old_bound_valid, .new_bound_valid,
    .old_bound, .new_bound,
    // the second buffer entry, which only the induction needs
    .old_slot_valid(u_old.slot_valid), .new_slot_valid(u_new.slot_valid),
    .old_slot1(u_old.slot[1]), .new_slot1(u_new.slot[1])
  );

endmodule
