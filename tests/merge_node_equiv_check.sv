// Checks of the merge node miter (tests/merge_node_equiv.sv): the node of
// rtl/merge_node.sv shows its parent the same outputs in every cycle after
// the first reset as the node of release 1.0, and takes the same hits from
// its children. The inputs are free, and reset may come again at any time.
module merge_node_equiv_check
  import zurna_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  logic old_left_take,
  input  logic new_left_take,
  input  logic old_right_take,
  input  logic new_right_take,
  input  logic old_offer,
  input  logic new_offer,
  input  hit_t old_hit,
  input  hit_t new_hit,
  input  logic old_head_valid,
  input  logic new_head_valid,
  input  logic old_head_fault,
  input  logic new_head_fault,
  input  logic [TIME_BITS-1:0] old_head_time,
  input  logic [TIME_BITS-1:0] new_head_time,
  input  logic old_bound_valid,
  input  logic new_bound_valid,
  input  logic [TIME_BITS-1:0] old_bound,
  input  logic [TIME_BITS-1:0] new_bound,

  // buffer state inside the nodes
  input  logic [1:0] old_slot_valid,
  input  logic [1:0] new_slot_valid,
  input  hit_t old_slot1,
  input  hit_t new_slot1
);

  // Registers start at any value; the first cycle is in reset.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
  end

  always_comb begin
    if (started) begin
      // what the parent reads
      offer_same: assert (old_offer == new_offer);
      hit_same: assert (!old_offer || old_hit == new_hit);
      head_valid_same: assert (old_head_valid == new_head_valid);
      head_same: assert (!old_head_valid || (old_head_fault == new_head_fault && old_head_time == new_head_time));
      bound_valid_same: assert (old_bound_valid == new_bound_valid);
      bound_same: assert (!old_bound_valid || old_bound == new_bound);

      // what the children read
      left_take_same: assert (old_left_take == new_left_take);
      right_take_same: assert (old_right_take == new_right_take);

      // The second buffer entry is not seen until it moves to the front, so
      // the induction needs it to match while it holds a hit, and needs the
      // front entry to hold one then.
      slot_valid_same: assert (old_slot_valid == new_slot_valid);
      slots_in_order: assert (!old_slot_valid[1] || old_slot_valid[0]);
      slot1_same: assert (!old_slot_valid[1] || old_slot1 == new_slot1);
    end
  end

endmodule
