// Trigger pairing and depth
module depth_unit
  import zurna_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  // merged hits
  input  logic in_valid,
  input  hit_t in_hit,
  output logic in_ready,

  // trigger port
  input  logic trig_valid,
  input  logic [TIME_BITS-1:0] trig_time,

  // settings
  input  logic [23:0] drift_min,
  input  logic [23:0] drift_max,
  input  logic [14:0] depth_factor,

  // epoch of the newest sync time, against which the triggers and the last
  // released time expire (time_expired of zurna_pkg)
  input  epoch_t now_epoch,
  input  logic now_valid,

  // space points
  output logic out_valid,
  output logic [127:0] out_point,
  input  logic out_ready,

  output logic [TIME_BITS-1:0] last_released,
  output logic last_released_valid
);

  localparam int TRIGGERS = 4;
  localparam int DRIFT_BITS = 24;
  localparam int FACTOR_BITS = 15;
  localparam int PRODUCT_BITS = DRIFT_BITS + FACTOR_BITS;
  localparam int CARRIED_ROWS = 7;

  typedef logic [PRODUCT_BITS-1:0] row_t;

  // carry-save adder, three rows to two
  function automatic row_t row_sum(input row_t a, input row_t b, input row_t c);
    return a ^ b ^ c;
  endfunction

  function automatic row_t row_carry(input row_t a, input row_t b, input row_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // trigger port register
  logic trig_valid_port;
  logic [TIME_BITS-1:0] trig_time_port;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      trig_valid_port <= 1'b0;
    end else begin
      trig_valid_port <= trig_valid;
    end
  end

  always_ff @(posedge clk) begin
    trig_time_port <= trig_time;
  end

  // last four triggers in arrival order, newest in slot 0
  // A trigger stops counting at the edge after it expires.
  logic [TIME_BITS-1:0] trigger [TRIGGERS];
  logic [TRIGGERS-1:0] trigger_valid;
  logic [TRIGGERS-1:0] trigger_kept;

  always_comb begin
    for (int k = 0; k < TRIGGERS; k++) begin
      trigger_kept[k] = trigger_valid[k] & !(now_valid & time_expired(now_epoch, trigger[k]));
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      trigger_valid <= '0;
    end else if (trig_valid_port) begin
      trigger_valid <= {trigger_kept[TRIGGERS-2:0], 1'b1};
    end else begin
      trigger_valid <= trigger_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (trig_valid_port) begin
      trigger[0] <= trig_time_port;
      for (int k = 1; k < TRIGGERS; k++) begin
        trigger[k] <= trigger[k - 1];
      end
    end
  end

  // stage handshake
  logic pair_valid;
  logic pair_advance;
  logic pair_load;

  assign pair_advance = !out_valid | out_ready;
  assign in_ready = !pair_valid | pair_advance;
  assign pair_load = in_valid & in_ready;

  // pairing: distance to each trigger, newest one at or before the hit
  logic [TIME_BITS-1:0] distance [TRIGGERS];
  logic [TRIGGERS-1:0] at_or_before;
  logic paired;
  logic [TIME_BITS-1:0] drift;

  always_comb begin
    for (int k = 0; k < TRIGGERS; k++) begin
      distance[k] = in_hit.time_stamp - trigger[k];
      at_or_before[k] = trigger_valid[k] & !distance[k][TIME_BITS-1];
    end

    paired = 1'b0;
    drift = '0;
    for (int k = TRIGGERS - 1; k >= 0; k--) begin
      if (at_or_before[k]) begin
        paired = 1'b1;
        drift = distance[k];
      end
    end
  end

  // faulted and unpaired hits get drift and depth 0
  logic [DRIFT_BITS-1:0] drift_used;
  logic drift_high;

  assign drift_used = (paired && !in_hit.time_fault) ? drift[DRIFT_BITS-1:0] : '0;
  assign drift_high = |drift[TIME_BITS-1:DRIFT_BITS];

  // Start the multiply here: form the partial products and reduce them to
  // seven carry-save rows, and finish the sum in the next stage.
  row_t product_row [FACTOR_BITS];
  row_t level_a [10];
  row_t carried_next [CARRIED_ROWS];

  always_comb begin
    for (int i = 0; i < FACTOR_BITS; i++) begin
      product_row[i] = depth_factor[i] ? (row_t'(drift_used) << i) : '0;
    end

    for (int g = 0; g < 5; g++) begin
      level_a[2 * g] = row_sum(product_row[3 * g], product_row[3 * g + 1], product_row[3 * g + 2]);
      level_a[2 * g + 1] = row_carry(product_row[3 * g], product_row[3 * g + 1], product_row[3 * g + 2]);
    end

    for (int g = 0; g < 3; g++) begin
      carried_next[2 * g] = row_sum(level_a[3 * g], level_a[3 * g + 1], level_a[3 * g + 2]);
      carried_next[2 * g + 1] = row_carry(level_a[3 * g], level_a[3 * g + 1], level_a[3 * g + 2]);
    end
    carried_next[6] = level_a[9];
  end

  // pairing stage registers
  hit_t pair_hit;
  logic pair_paired;
  logic pair_drift_high;
  logic [DRIFT_BITS-1:0] pair_drift;
  row_t carried [CARRIED_ROWS];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pair_valid <= 1'b0;
    end else if (in_ready) begin
      pair_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_load) begin
      pair_hit <= in_hit;
      pair_paired <= paired;
      pair_drift_high <= drift_high;
      pair_drift <= drift_used;
    end
  end

  // Keep only the bits of each carried row that can be 1. Partial product i
  // spans bits i to i + 23; a sum row spans the bits of its three rows, and a
  // carry row the bits where two of them overlap, one place up.
  localparam int ROW_LO [CARRIED_ROWS] = '{0, 3, 5, 7, 9, 12, 14};
  localparam int ROW_HI [CARRIED_ROWS] = '{28, 26, 31, 32, 37, 35, 37};

  for (genvar r = 0; r < CARRIED_ROWS; r++) begin : g_carried
    localparam row_t KEPT = row_t'(((40'd1 << (ROW_HI[r] + 1)) - 40'd1) & ~((40'd1 << ROW_LO[r]) - 40'd1));
    logic [ROW_HI[r]:ROW_LO[r]] kept;

    always_ff @(posedge clk) begin
      if (pair_load) begin
        kept <= carried_next[r][ROW_HI[r]:ROW_LO[r]];
      end
    end

    always_comb begin
      carried[r] = '0;
      carried[r][ROW_HI[r]:ROW_LO[r]] = kept;
    end

    carried_outside_zero: assert property (@(posedge clk) disable iff (!reset_n)
      pair_load |-> (carried_next[r] & ~KEPT) == '0);
  end

  // finish the multiply
  row_t level_c [5];
  row_t level_d [4];
  row_t level_e [3];
  row_t level_f [2];
  logic [30:0] depth;
  logic [7:0] unused_fraction;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      level_c[2 * g] = row_sum(carried[3 * g], carried[3 * g + 1], carried[3 * g + 2]);
      level_c[2 * g + 1] = row_carry(carried[3 * g], carried[3 * g + 1], carried[3 * g + 2]);
    end
    level_c[4] = carried[6];
    level_d[0] = row_sum(level_c[0], level_c[1], level_c[2]);
    level_d[1] = row_carry(level_c[0], level_c[1], level_c[2]);
    level_d[2] = level_c[3];
    level_d[3] = level_c[4];
    level_e[0] = row_sum(level_d[0], level_d[1], level_d[2]);
    level_e[1] = row_carry(level_d[0], level_d[1], level_d[2]);
    level_e[2] = level_d[3];
    level_f[0] = row_sum(level_e[0], level_e[1], level_e[2]);
    level_f[1] = row_carry(level_e[0], level_e[1], level_e[2]);
    {depth, unused_fraction} = level_f[0] + level_f[1];
  end

  // flags
  logic counted;
  logic out_of_order;
  logic outside_window;
  logic no_trigger;

  assign counted = !pair_hit.time_fault;
  assign out_of_order = counted & last_released_valid & time_before(pair_hit.time_stamp, last_released);
  assign outside_window = counted & pair_paired & (pair_drift_high | (pair_drift < drift_min) | (pair_drift > drift_max));
  assign no_trigger = counted & !pair_paired;

  // point
  logic [127:0] point;

  always_comb begin
    point = '0;
    point[SP_TIME_LO +: TIME_BITS] = pair_hit.time_stamp;
    point[SP_PIXEL_LO +: PIXEL_BITS] = pair_hit.pixel;
    point[SP_CHARGE_LO +: CHARGE_BITS] = pair_hit.charge;
    point[SP_DRIFT_LO +: DRIFT_BITS] = pair_drift;
    point[SP_DEPTH_LO +: 31] = depth;
    point[SP_TIME_FAULT] = pair_hit.time_fault;
    point[SP_OUT_OF_ORDER] = out_of_order;
    point[SP_OUTSIDE_WINDOW] = outside_window;
    point[SP_NO_TRIGGER] = no_trigger;
    point[SP_SATURATED] = pair_hit.saturated;
  end

  // depth stage registers and the last point released in order
  // The last released time stops counting at the edge after it expires.
  logic point_load;
  logic last_released_expired;

  assign point_load = pair_valid & pair_advance;
  assign last_released_expired = now_valid & time_expired(now_epoch, last_released);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      last_released <= '0;
      last_released_valid <= 1'b0;
    end else begin
      if (pair_advance) begin
        out_valid <= pair_valid;
      end
      if (point_load && counted && !out_of_order) begin
        last_released <= pair_hit.time_stamp;
        last_released_valid <= 1'b1;
      end else if (last_released_expired) begin
        last_released_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (point_load) begin
      out_point <= point;
    end
  end

  // checks
  faulted_point_bare: assert property (@(posedge clk) disable iff (!reset_n)
    point_load && pair_hit.time_fault |-> pair_drift == '0 && depth == '0 && !outside_window && !no_trigger);

endmodule
