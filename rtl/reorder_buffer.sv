// Chain reorder buffer
module reorder_buffer
  import zurna_pkg::*;
#(
  parameter int DEPTH = REORDER_DEPTH,
  // chain number, bits 11:8 of the pixel ID of every hit of the buffer
  parameter int CHAIN = 0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,

  // calibrated hit of this chain
  input  logic insert_valid,
  input  hit_t insert_hit,

  // settings and chain state
  input  logic chain_enable,
  input  logic reference_valid,
  input  logic [31:0] reorder_window,
  input  logic [31:0] idle_timeout,

  // tile state
  input  logic [TIME_BITS-1:0] lateness_term,
  input  logic lateness_term_valid,
  input  logic [TIME_BITS-1:0] last_released,
  input  logic last_released_valid,
  input  epoch_t now_epoch,
  input  logic now_valid,

  // leaf of the merge tree
  output logic leaf_present,
  output logic leaf_offer,
  output hit_t leaf_hit,
  output logic [TIME_BITS-1:0] leaf_bound,
  input  logic leaf_take,

  // chain state out
  output logic [TIME_BITS-1:0] newest,
  output logic newest_valid,
  output logic holding,
  output logic reorder_drop
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  typedef logic [INDEX_BITS-1:0] index_t;

  // A hit as stored, without the chain number in the top bits of its pixel
  // ID, which every hit of buffer CHAIN carries alike.
  localparam int PIXEL_LOW_BITS = 8;
  localparam int CHAIN_BITS = PIXEL_BITS - PIXEL_LOW_BITS;

  typedef struct packed {
    logic [TIME_BITS-1:0] time_stamp;
    logic [PIXEL_LOW_BITS-1:0] pixel_low;
    logic [CHARGE_BITS-1:0] charge;
    logic time_fault;
    logic saturated;
  } stored_t;

  function automatic stored_t to_stored(input hit_t hit);
    stored_t result;
    result.time_stamp = hit.time_stamp;
    result.pixel_low = hit.pixel[PIXEL_LOW_BITS-1:0];
    result.charge = hit.charge;
    result.time_fault = hit.time_fault;
    result.saturated = hit.saturated;
    return result;
  endfunction

  function automatic hit_t to_hit(input stored_t stored);
    hit_t result;
    result.time_stamp = stored.time_stamp;
    result.pixel = {CHAIN_BITS'(CHAIN), stored.pixel_low};
    result.charge = stored.charge;
    result.time_fault = stored.time_fault;
    result.saturated = stored.saturated;
    return result;
  endfunction

  // Carry out of the low n bits of a sum, from its generate and propagate
  // bits and a carry in, combined pairwise in a tree of six levels.
  function automatic logic carry_tree(
    input logic [TIME_BITS-1:0] g,
    input logic [TIME_BITS-1:0] p,
    input logic carry_in,
    input int n
  );
    logic [63:0] gg;
    logic [63:0] pp;
    for (int i = 0; i < 64; i++) begin
      gg[i] = i < n ? g[i] : 1'b0;
      pp[i] = i < n ? p[i] : 1'b1;
    end
    gg[0] = gg[0] | (pp[0] & carry_in);
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int k = 0; k < width; k++) begin
        gg[k] = gg[2*k+1] | (pp[2*k+1] & gg[2*k]);
        pp[k] = pp[2*k+1] & pp[2*k];
      end
    end
    return gg[0];
  endfunction

  // time_before of zurna_pkg, a before b modulo 2^40: the sign of
  // a - b = a + ~b + 1, with its carry formed in a tree. Every compare of
  // the buffer uses it, because synthesis builds the buffer from it with
  // less area and more slack than from the subtraction of time_before.
  function automatic logic before_tree(
    input logic [TIME_BITS-1:0] a,
    input logic [TIME_BITS-1:0] b
  );
    logic [TIME_BITS-1:0] nb;
    nb = ~b;
    return a[TIME_BITS-1] ^ nb[TIME_BITS-1] ^ carry_tree(a & nb, a | nb, 1'b1, TIME_BITS - 1);
  endfunction

  // faulted hits sort first and keep their arrival order
  function automatic logic sorts_before(
    input logic a_fault,
    input logic [TIME_BITS-1:0] a_time,
    input logic b_fault,
    input logic [TIME_BITS-1:0] b_time
  );
    logic result;
    if (b_fault) begin
      result = 1'b0;
    end else if (a_fault) begin
      result = 1'b1;
    end else begin
      result = before_tree(a_time, b_time);
    end
    return result;
  endfunction

  // Hits stay in the slot that they arrived in. Rank k of the time order is
  // held by slot order[k], and order is always a permutation of the slots:
  // the ranks at and above the occupancy name the free slots.
  stored_t slot [DEPTH];
  index_t order [DEPTH];
  logic [DEPTH-1:0] entry_valid;
  stored_t head;
  stored_t push_hit;
  logic push_valid;

  logic [TIME_BITS-1:0] bound;
  logic [TIME_BITS-1:0] pushed_term;
  logic pushed_term_valid;
  logic [TIME_BITS-1:0] start_term;
  logic start_term_valid;

  logic [31:0] idle_count;

  assign head = slot[order[0]];

  // place of the arrival among the ranks
  logic [DEPTH-1:0] before_slot;
  logic [DEPTH-1:0] goes_before;
  logic [DEPTH-1:0] goes_before_next;

  always_comb begin
    for (int s = 0; s < DEPTH; s++) begin
      before_slot[s] = sorts_before(insert_hit.time_fault, insert_hit.time_stamp, slot[s].time_fault, slot[s].time_stamp);
    end
    for (int k = 0; k < DEPTH; k++) begin
      goes_before[k] = !entry_valid[k] | before_slot[order[k]];
    end
    for (int k = 0; k < DEPTH - 1; k++) begin
      goes_before_next[k] = goes_before[k + 1];
    end
    goes_before_next[DEPTH - 1] = 1'b1;
  end

  // head release and push decisions
  logic full;
  logic head_leaves;
  logic push_event;
  logic push_free;
  logic pop;
  logic insert_lands;
  stored_t pushed_hit;

  assign full = entry_valid[DEPTH - 1];
  assign head_leaves = leaf_take & !push_valid;
  assign push_event = insert_valid & full & !head_leaves;
  assign push_free = !push_valid | leaf_take;
  assign pop = head_leaves | (push_event & !goes_before[0]);
  assign insert_lands = insert_valid & !(push_event & goes_before[0]);
  assign pushed_hit = goes_before[0] ? to_stored(insert_hit) : head;

  // The arrival takes the slot of the first free rank, or the head's slot
  // when the buffer is full. Both depend on registers only.
  logic [DEPTH-1:0] first_free;
  index_t arrival_slot;

  always_comb begin
    first_free[0] = !entry_valid[0] | full;
    for (int k = 1; k < DEPTH; k++) begin
      first_free[k] = entry_valid[k - 1] & !entry_valid[k];
    end
    arrival_slot = '0;
    for (int k = 0; k < DEPTH; k++) begin
      arrival_slot |= first_free[k] ? order[k] : '0;
    end
  end

  // slot storage, one clock gate per slot
  for (genvar s = 0; s < DEPTH; s++) begin : g_slot
    logic slot_clk;
    stored_t stored;

    clock_gate u_gate (
      .clk(clk),
      .enable(insert_lands && arrival_slot == index_t'(s)),
      .test_mode(test_mode),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= to_stored(insert_hit);
    end

    assign slot[s] = stored;
  end

  // Shift the ranks on an insert or a pop. On a pop the free ranks rotate as
  // well and the top rank takes the head's slot, so that no index is lost.
  for (genvar k = 0; k < DEPTH; k++) begin : g_rank
    index_t above;
    index_t below;
    logic below_valid;
    logic below_moves;
    logic lands_below_on_pop;
    index_t order_next;

    if (k == 0) begin : g_first
      assign below = arrival_slot;
      assign below_valid = 1'b1;
      assign below_moves = 1'b0;
      assign lands_below_on_pop = 1'b0;
    end else begin : g_rest
      assign below = order[k - 1];
      assign below_valid = entry_valid[k - 1];
      assign below_moves = goes_before[k - 1];
      assign lands_below_on_pop = insert_lands & goes_before_next[k - 1];
    end

    assign above = order[(k + 1) % DEPTH];

    always_comb begin
      order_next = order[k];
      if (pop) begin
        if (!entry_valid[k]) begin
          order_next = above;
        end else if (lands_below_on_pop) begin
          order_next = order[k];
        end else if (insert_lands && goes_before_next[k]) begin
          order_next = arrival_slot;
        end else begin
          order_next = above;
        end
      end else if (insert_lands && goes_before[k] && below_valid) begin
        order_next = below_moves ? below : arrival_slot;
      end
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        order[k] <= index_t'(k);
      end else begin
        order[k] <= order_next;
      end
    end
  end

  // occupancy, packed from rank 0 up
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else if (pop && !insert_lands) begin
      entry_valid <= entry_valid >> 1;
    end else if (!pop && insert_lands) begin
      entry_valid <= {entry_valid[DEPTH-2:0], 1'b1};
    end
  end

  // push register, read by the leaf ahead of the head
  logic push_load;
  logic push_clk;

  assign push_load = push_event & push_free;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      push_valid <= 1'b0;
      reorder_drop <= 1'b0;
    end else begin
      if (push_load) begin
        push_valid <= 1'b1;
      end else if (leaf_take) begin
        push_valid <= 1'b0;
      end
      reorder_drop <= push_event & !push_free;
    end
  end

  clock_gate u_push_gate (
    .clk(clk),
    .enable(push_load),
    .test_mode(test_mode),
    .gated_clk(push_clk)
  );

  always_ff @(posedge push_clk) begin
    push_hit <= pushed_hit;
  end

  // idle count and holding
  logic good_insert;
  logic holding_next;

  assign good_insert = insert_valid & !insert_hit.time_fault;

  // The count runs one ahead, so that it is the number of cycles since the
  // last good hit as of the next edge and meets the timeout without an adder.
  // Whether the chain has a newest time is newest_valid, which is set by a
  // good hit and cleared by reset and when the newest time expires, so a
  // chain whose newest time expires stops holding at the next edge.
  always_comb begin
    if (good_insert) begin
      holding_next = chain_enable & reference_valid & (idle_timeout != '0);
    end else begin
      holding_next = chain_enable & reference_valid & newest_valid & (idle_count < idle_timeout);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      idle_count <= '0;
      holding <= 1'b0;
    end else begin
      if (good_insert) begin
        idle_count <= 32'd1;
      end else if (idle_count != '1) begin
        idle_count <= idle_count + 32'd1;
      end
      holding <= holding_next;
    end
  end

  // newest time of the chain
  // Each kept time (the newest time and the pushed and start terms) stops
  // counting at the edge after it expires against the newest sync time
  // (time_expired of zurna_pkg). A hit rebased on a sync reaches the buffer
  // several edges after the sync, so every kept time that the sync expires
  // has stopped counting before such a hit is compared with it.
  logic newest_expired;
  logic pushed_expired;
  logic start_expired;
  logic newest_load;
  logic newest_clk;

  assign newest_expired = now_valid & time_expired(now_epoch, newest);
  assign pushed_expired = now_valid & time_expired(now_epoch, pushed_term);
  assign start_expired = now_valid & time_expired(now_epoch, start_term);

  assign newest_load = good_insert & (!newest_valid | before_tree(newest, insert_hit.time_stamp));

  // The gates of registers with a reset also open during reset, so that a
  // simulation that starts with the reset already low loads the reset values.
  clock_gate u_newest_gate (
    .clk(clk),
    .enable(newest_load | !reset_n),
    .test_mode(test_mode),
    .gated_clk(newest_clk)
  );

  always_ff @(posedge newest_clk or negedge reset_n) begin
    if (!reset_n) begin
      newest <= '0;
    end else begin
      newest <= insert_hit.time_stamp;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      newest_valid <= 1'b0;
    end else begin
      newest_valid <= newest_load | (newest_valid & !newest_expired);
    end
  end

  // valid bits of the pushed and start terms
  logic pushed_load;

  assign pushed_load = push_event & !pushed_hit.time_fault;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pushed_term_valid <= 1'b0;
      start_term_valid <= 1'b0;
    end else begin
      pushed_term_valid <= holding_next & ((pushed_term_valid & !pushed_expired) | pushed_load);
      start_term_valid <= holding_next & (holding ? start_term_valid & !start_expired : last_released_valid);
    end
  end

  // pushed term, on its own clock gate
  logic pushed_clk;

  clock_gate u_pushed_gate (
    .clk(clk),
    .enable(pushed_load | !reset_n),
    .test_mode(test_mode),
    .gated_clk(pushed_clk)
  );

  always_ff @(posedge pushed_clk or negedge reset_n) begin
    if (!reset_n) begin
      pushed_term <= '0;
    end else begin
      pushed_term <= pushed_hit.time_stamp;
    end
  end

  // Take the last released time in every cycle before holding starts, so
  // that the start term keeps the value of the cycle in which it started.
  logic start_clk;

  clock_gate u_start_gate (
    .clk(clk),
    .enable(!holding | !reset_n),
    .test_mode(test_mode),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk or negedge reset_n) begin
    if (!reset_n) begin
      start_term <= '0;
    end else begin
      start_term <= last_released;
    end
  end

  // Until a term reaches the bound after the first hit, hold the bound a
  // quarter of the time range behind that hit, which is before any hit
  // that the chain can still deliver.
  localparam logic [TIME_BITS-1:0] BOUND_SEED_DISTANCE = 40'h40_0000_0000;

  // Bound, latest of the four terms in one stage. Each term and its valid
  // bit are registers (the lateness term those of merge_tree), so the bound
  // is current one cycle after a term moves. The window term is formed here
  // from the newest time. Every term is taken with its valid bit of the same
  // cycle, so the bound only ever holds a term that release 1.0 held valid,
  // and a term whose valid bit drops (the pushed and start terms when the
  // chain stops holding) leaves the bound at the next edge.
  logic [TIME_BITS-1:0] window_term;
  logic window_term_valid;

  assign window_term = newest - {8'd0, reorder_window};
  assign window_term_valid = newest_valid;

  // The latest is picked as a tournament, the window term against the pushed
  // term and the lateness term against the start term, and then the two
  // winners. All six pairwise compares run in parallel and the winners only
  // select among them, so that the path is the window subtraction, one
  // compare and a few selects deep. The tournament is that of 1.0, so the
  // same term wins also when the terms lie more than half the time range
  // apart.
  logic window_before_pushed;
  logic lateness_before_start;
  logic window_before_lateness;
  logic window_before_start;
  logic pushed_before_lateness;
  logic pushed_before_start;

  assign window_before_pushed = before_tree(window_term, pushed_term);
  assign window_before_lateness = before_tree(window_term, lateness_term);
  assign window_before_start = before_tree(window_term, start_term);
  assign lateness_before_start = before_tree(lateness_term, start_term);
  assign pushed_before_lateness = before_tree(pushed_term, lateness_term);
  assign pushed_before_start = before_tree(pushed_term, start_term);

  logic chain_is_window;
  logic chain_valid;
  logic tile_is_lateness;
  logic tile_valid;
  logic chain_before_tile;
  logic bound_is_chain;
  logic term_valid;

  assign chain_is_window = !pushed_term_valid | (window_term_valid & !window_before_pushed);
  assign chain_valid = window_term_valid | pushed_term_valid;
  assign tile_is_lateness = !start_term_valid | (lateness_term_valid & !lateness_before_start);
  assign tile_valid = lateness_term_valid | start_term_valid;

  always_comb begin
    case ({chain_is_window, tile_is_lateness})
      2'b11: chain_before_tile = window_before_lateness;
      2'b10: chain_before_tile = window_before_start;
      2'b01: chain_before_tile = pushed_before_lateness;
      default: chain_before_tile = pushed_before_start;
    endcase
  end

  assign bound_is_chain = !tile_valid | (chain_valid & !chain_before_tile);
  assign term_valid = chain_valid | tile_valid;

  logic [TIME_BITS-1:0] bound_next;

  always_comb begin
    if (!term_valid) begin
      bound_next = insert_hit.time_stamp - BOUND_SEED_DISTANCE;
    end else begin
      case ({bound_is_chain, bound_is_chain ? chain_is_window : tile_is_lateness})
        2'b11: bound_next = window_term;
        2'b10: bound_next = pushed_term;
        2'b01: bound_next = lateness_term;
        default: bound_next = start_term;
      endcase
    end
  end

  // The bound keeps its value only while no term is valid and no good hit
  // arrives, so it is clocked through a gate instead of a hold path.
  logic bound_load;
  logic bound_clk;

  assign bound_load = term_valid | good_insert;

  clock_gate u_bound_gate (
    .clk(clk),
    .enable(bound_load | !reset_n),
    .test_mode(test_mode),
    .gated_clk(bound_clk)
  );

  always_ff @(posedge bound_clk or negedge reset_n) begin
    if (!reset_n) begin
      bound <= '0;
    end else begin
      bound <= bound_next;
    end
  end

  // Release the head against the bound. It holds the window term one cycle
  // after the newest time moves, as the separate window term of 1.0 did.
  logic head_due;

  assign head_due = head.time_fault | !holding | !before_tree(bound, head.time_stamp);

  assign leaf_present = push_valid | entry_valid[0];
  assign leaf_offer = push_valid | (entry_valid[0] & head_due);
  assign leaf_hit = to_hit(push_valid ? push_hit : head);
  assign leaf_bound = bound;

  // ranks stay in time order
  for (genvar k = 0; k < DEPTH - 1; k++) begin : g_order_check
    entries_sorted: assert property (@(posedge clk) disable iff (!reset_n)
      entry_valid[k + 1] |-> !sorts_before(slot[order[k + 1]].time_fault, slot[order[k + 1]].time_stamp,
                                          slot[order[k]].time_fault, slot[order[k]].time_stamp));
  end

  occupancy_packed: assert property (@(posedge clk) disable iff (!reset_n)
    ((entry_valid >> 1) & ~entry_valid) == '0);

  // every slot is named by exactly one rank
  for (genvar s = 0; s < DEPTH; s++) begin : g_slot_check
    logic [DEPTH-1:0] named;

    always_comb begin
      for (int k = 0; k < DEPTH; k++) begin
        named[k] = order[k] == index_t'(s);
      end
    end

    slot_named_once: assert property (@(posedge clk) disable iff (!reset_n)
      $onehot(named));
  end

  // every hit of the buffer comes from its chain
  insert_from_chain: assert property (@(posedge clk) disable iff (!reset_n)
    insert_valid |-> insert_hit.pixel[PIXEL_BITS-1:PIXEL_LOW_BITS] == CHAIN_BITS'(CHAIN));

  take_when_offered: assert property (@(posedge clk) disable iff (!reset_n)
    leaf_take |-> leaf_offer);

endmodule
