// Sixteen-chain merge tree
module merge_tree
  import zurna_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  // leaves, one per chain
  input  logic [CHAINS-1:0] leaf_present,
  input  logic [CHAINS-1:0] leaf_offer,
  input  hit_t [CHAINS-1:0] leaf_hit,
  input  logic [CHAINS-1:0] leaf_holding,
  input  logic [CHAINS-1:0][TIME_BITS-1:0] leaf_bound,
  output logic [CHAINS-1:0] leaf_take,

  // newest time of each chain
  input  logic [CHAINS-1:0][TIME_BITS-1:0] newest,
  input  logic [CHAINS-1:0] newest_valid,
  input  logic [31:0] lateness_limit,

  // merged stream
  output logic out_valid,
  output hit_t out_hit,
  input  logic out_ready,

  // lateness term of every chain's bound
  output logic [TIME_BITS-1:0] lateness_term,
  output logic lateness_term_valid
);

  // Nodes and leaves are numbered as a heap: node n has children 2n and
  // 2n+1, the root is 1, and chain c is leaf 16+c.
  localparam int NODES = 2 * CHAINS;

  logic offer [1:NODES-1];
  hit_t hit [1:NODES-1];
  logic head_valid [1:NODES-1];
  logic head_fault [1:NODES-1];
  logic [TIME_BITS-1:0] head_time [1:NODES-1];
  logic bound_valid [1:NODES-1];
  logic [TIME_BITS-1:0] bound [1:NODES-1];
  logic take [1:NODES-1];

  // leaf floors: the front hit and the chain's bound
  for (genvar c = 0; c < CHAINS; c++) begin : g_leaf
    assign offer[CHAINS + c] = leaf_offer[c];
    assign hit[CHAINS + c] = leaf_hit[c];
    assign head_valid[CHAINS + c] = leaf_present[c];
    assign head_fault[CHAINS + c] = leaf_hit[c].time_fault;
    assign head_time[CHAINS + c] = leaf_hit[c].time_stamp;
    assign bound_valid[CHAINS + c] = leaf_holding[c];
    assign bound[CHAINS + c] = leaf_bound[c];
    assign leaf_take[c] = take[CHAINS + c];
  end

  // four levels of nodes, level 1 at nodes 8 to 15
  for (genvar n = 1; n < CHAINS; n++) begin : g_node
    merge_node u_node (
      .clk(clk),
      .reset_n(reset_n),
      .left_offer(offer[2 * n]),
      .left_hit(hit[2 * n]),
      .left_head_valid(head_valid[2 * n]),
      .left_head_fault(head_fault[2 * n]),
      .left_head_time(head_time[2 * n]),
      .left_bound_valid(bound_valid[2 * n]),
      .left_bound(bound[2 * n]),
      .left_take(take[2 * n]),
      .right_offer(offer[2 * n + 1]),
      .right_hit(hit[2 * n + 1]),
      .right_head_valid(head_valid[2 * n + 1]),
      .right_head_fault(head_fault[2 * n + 1]),
      .right_head_time(head_time[2 * n + 1]),
      .right_bound_valid(bound_valid[2 * n + 1]),
      .right_bound(bound[2 * n + 1]),
      .right_take(take[2 * n + 1]),
      .out_offer(offer[n]),
      .out_hit(hit[n]),
      .out_head_valid(head_valid[n]),
      .out_head_fault(head_fault[n]),
      .out_head_time(head_time[n]),
      .out_bound_valid(bound_valid[n]),
      .out_bound(bound[n]),
      .out_take(take[n])
    );
  end

  // root
  assign out_valid = offer[1];
  assign out_hit = hit[1];
  assign take[1] = offer[1] & out_ready;

  // The root's floor has no reader.
  logic unused_root_floor;

  assign unused_root_floor = ^{head_valid[1], head_fault[1], head_time[1], bound_valid[1], bound[1]};

  // newest tile time, two levels of the tree per cycle: levels 1 and 3
  // (nodes 8 to 15 and 2 to 3) are combinational, and levels 2 and 4 (nodes
  // 4 to 7 and the root) are registered
  logic [TIME_BITS-1:0] latest [1:NODES-1];
  logic latest_valid [1:NODES-1];

  for (genvar c = 0; c < CHAINS; c++) begin : g_newest_leaf
    assign latest[CHAINS + c] = newest[c];
    assign latest_valid[CHAINS + c] = newest_valid[c];
  end

  for (genvar n = 1; n < CHAINS; n++) begin : g_newest_node
    // depth of node n below the root, 0 at the root
    localparam int DEPTH = $clog2(n + 1) - 1;

    logic right_later;
    logic [TIME_BITS-1:0] later;
    logic later_valid;

    assign right_later = time_before(latest[2 * n], latest[2 * n + 1]);
    assign later = (!latest_valid[2 * n] || (latest_valid[2 * n + 1] && right_later)) ? latest[2 * n + 1] : latest[2 * n];
    assign later_valid = latest_valid[2 * n] | latest_valid[2 * n + 1];

    if (DEPTH % 2 == 0) begin : g_registered
      always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
          latest[n] <= '0;
          latest_valid[n] <= 1'b0;
        end else begin
          latest[n] <= later;
          latest_valid[n] <= later_valid;
        end
      end
    end else begin : g_combinational
      assign latest[n] = later;
      assign latest_valid[n] = later_valid;
    end
  end

  // Form the lateness term once for all chains. It trails the chains'
  // newest times by 3 cycles: 2 in the tree and 1 here.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lateness_term <= '0;
      lateness_term_valid <= 1'b0;
    end else begin
      lateness_term <= latest[1] - {8'd0, lateness_limit};
      lateness_term_valid <= latest_valid[1];
    end
  end

endmodule
