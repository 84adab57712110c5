// Calibration lane
module cal_lane
  import zurna_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic clk,
  // table reset, taken as a synchronous reset because the lane's registers
  // form the table macro's pins (zurna_hag)
  input  logic reset_n,
  input  logic test_mode,
  input  logic [1:0] rebased_valid,
  input  lane_hit_t [1:0] rebased,
  input  logic table_request,
  input  logic table_write,
  input  logic [8:0] table_index,
  input  logic [31:0] table_wdata,
  output logic table_done,
  output logic [31:0] table_rdata,
  output logic hit_valid,
  output logic hit_chain,
  output hit_t hit,
  output logic [1:0] masked,
  output logic [1:0] lane_drop
);

  localparam logic [2:0] LANE_BITS = LANE[2:0];

  // queue state
  // Each chain's queue is a shift register of three entries. A stored hit
  // enters entry 0 and moves the others up by one, so the oldest hit is in
  // entry count - 1 and the count is the only state besides the entries.
  localparam int QUEUE = 3;
  lane_hit_t queue_entry [2][QUEUE];
  logic [1:0] queue_count [2];
  logic [1:0] queue_empty;
  logic [1:0] queue_full;
  logic [1:0] offer;
  logic [1:0] grant;
  logic [1:0] pop;
  logic [1:0] store;
  logic [1:0] overflow;
  lane_hit_t queue_head [2];
  lane_hit_t candidate [2];
  lane_hit_t selected;
  logic serve;
  logic last_chain;

  // table access state
  logic table_issued;
  logic [3:0] table_wait;
  logic table_pending;
  logic table_starved;
  logic table_take;

  // memory pins
  logic memory_enable;
  logic memory_write;
  logic memory_read;
  logic [8:0] memory_address;
  logic [31:0] memory_data;

  // lane stage
  logic lane_valid;
  logic lane_chain;
  lane_hit_t lane_hit;

  // table word stage
  logic [31:0] word_in;
  logic [31:0] word;
  logic word_valid;
  logic word_chain;
  logic [39:0] word_time;
  logic [7:0] word_pixel_low;
  logic [7:0] word_adc;
  logic word_fault;
  logic [7:0] pedestal;
  logic [15:0] gain;
  logic mask;
  logic below;
  logic [7:0] difference;

  // product stage
  logic product_valid;
  logic product_chain;
  logic [39:0] product_time;
  logic [7:0] product_pixel_low;
  logic product_fault;
  logic product_below;
  logic [19:0] product_low;
  logic [19:0] product_high;
  logic [23:0] product;
  logic [3:0] unused_fraction;
  logic over;

  // output stage
  logic [39:0] hit_time;
  logic [7:0] hit_pixel_low;
  logic [15:0] hit_charge;
  logic hit_fault;
  logic hit_saturated;

  // offer the queue head, or the new hit when the queue is empty
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      queue_empty[c] = queue_count[c] == 2'd0;
      queue_full[c] = queue_count[c] == 2'(QUEUE);
      offer[c] = ~queue_empty[c] | rebased_valid[c];
      case (queue_count[c])
        2'd1: queue_head[c] = queue_entry[c][0];
        2'd2: queue_head[c] = queue_entry[c][1];
        default: queue_head[c] = queue_entry[c][2];
      endcase
      candidate[c] = queue_empty[c] ? rebased[c] : queue_head[c];
    end
  end

  // wait for a free cycle to reach the table
  // The request is a level that stays high through the cycle of table_done,
  // so it is not taken again while the access is in flight or done.
  assign table_pending = table_request & ~table_issued & ~table_done;

  // In its 16th waiting cycle the access takes the table even with hits
  // offered, so that a chain beyond its input contract cannot stall the
  // register port. Within the contract the lane is idle again within 10 cycles.
  assign table_starved = table_wait == 4'd15;
  assign table_take = table_pending & (~(offer[0] | offer[1]) | table_starved);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_wait <= '0;
    end else if (!table_pending) begin
      table_wait <= '0;
    end else if (!table_starved) begin
      table_wait <= table_wait + 4'd1;
    end
  end

  // grant one chain, in turn when both offer
  assign grant[0] = offer[0] & ~table_take & (~offer[1] | last_chain);
  assign grant[1] = offer[1] & ~table_take & (~offer[0] | ~last_chain);
  assign serve = grant[0] | grant[1];
  assign selected = grant[1] ? candidate[1] : candidate[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_chain <= 1'b1;
    end else if (serve) begin
      last_chain <= grant[1];
    end
  end

  // update the queues
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      pop[c] = grant[c] & ~queue_empty[c];
      overflow[c] = rebased_valid[c] & ~(grant[c] & queue_empty[c]) & queue_full[c] & ~pop[c];
      store[c] = rebased_valid[c] & ~(grant[c] & queue_empty[c]) & ~overflow[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int c = 0; c < 2; c++) begin
        queue_count[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        queue_count[c] <= queue_count[c] + {1'b0, store[c]} - {1'b0, pop[c]};
      end
    end
  end

  // A pop leaves the entries as they are and only lowers the count.
  for (genvar c = 0; c < 2; c++) begin : g_queue
    logic queue_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(store[c]),
      .test_mode(test_mode),
      .gated_clk(queue_clk)
    );

    // Keep the entries in a packed vector of their own, because an array
    // that two gated clocks write is read by sign-off as a memory it cannot map.
    lane_hit_t [QUEUE-1:0] entries;

    always_ff @(posedge queue_clk) begin
      entries <= {entries[QUEUE-2:0], rebased[c]};
    end

    for (genvar k = 0; k < QUEUE; k++) begin : g_entry
      assign queue_entry[c][k] = entries[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_drop <= '0;
    end else begin
      lane_drop <= overflow;
    end
  end

  // drive the memory
  assign memory_enable = serve | table_take;
  assign memory_write = table_take & table_write;
  assign memory_read = serve | (table_take & ~table_write);
  assign memory_address = table_take ? table_index : {grant[1], selected.pixel_low};
  assign memory_data = table_wdata;

  table_ram u_table (
    .clk(clk),
    .enable(memory_enable),
    .write_enable(memory_write),
    .read_enable(memory_read),
    .address(memory_address),
    .write_data(memory_data),
    .read_data(word_in)
  );

  // register the lane stage at e+2
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= serve;
    end
  end

  always_ff @(posedge clk) begin
    lane_chain <= grant[1];
    lane_hit <= selected;
  end

  // finish the table access
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_issued <= 1'b0;
      table_done <= 1'b0;
    end else begin
      table_issued <= table_take;
      table_done <= table_issued;
    end
  end

  assign table_rdata = word;

  // capture the table word at e+3
  // Keep the word flops free of any gate at their D pins, because the read
  // data leaves only about 0.5 ns at the slow corner.
  always_ff @(posedge clk) begin
    word <= word_in;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_chain <= lane_chain;
    word_time <= lane_hit.time_stamp;
    word_pixel_low <= lane_hit.pixel_low;
    word_adc <= lane_hit.adc;
    word_fault <= lane_hit.time_fault;
  end

  // subtract the pedestal
  assign pedestal = word[7:0];
  assign gain = word[23:8];
  assign mask = word[24];
  assign {below, difference} = {1'b0, word_adc} - {1'b0, pedestal};

  // form two partial products at e+4
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
      masked <= '0;
    end else begin
      product_valid <= word_valid & ~mask;
      masked[0] <= word_valid & mask & ~word_chain;
      masked[1] <= word_valid & mask & word_chain;
    end
  end

  always_ff @(posedge clk) begin
    product_chain <= word_chain;
    product_time <= word_time;
    product_pixel_low <= word_pixel_low;
    product_fault <= word_fault;
    product_below <= below;
    product_low <= difference[3:0] * gain;
    product_high <= difference[7:4] * gain;
  end

  // add the partial products, drop the four fraction bits and saturate
  // The product is split over two stages because the subtraction and a whole
  // 8 x 16 multiply do not fit one cycle at the slow corner.
  assign product = {product_high, 4'd0} + {4'd0, product_low};
  assign unused_fraction = product[3:0];
  assign over = product[23:20] != 4'd0;

  // register the hit at e+5
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    hit_chain <= product_chain;
    hit_time <= product_time;
    hit_pixel_low <= product_pixel_low;
    hit_fault <= product_fault;
    hit_saturated <= ~product_below & over;
    if (product_below) begin
      hit_charge <= '0;
    end else if (over) begin
      hit_charge <= '1;
    end else begin
      hit_charge <= product[19:4];
    end
  end

  // assemble the hit, with the lane number as a constant
  assign hit.time_stamp = hit_time;
  assign hit.pixel = {LANE_BITS, hit_chain, hit_pixel_low};
  assign hit.charge = hit_charge;
  assign hit.time_fault = hit_fault;
  assign hit.saturated = hit_saturated;

  // checks
  // The count taken one bit wider never passes 3 after an update, so no hit
  // is stored in a full queue and none is popped from an empty one. The
  // lane's reset is unknown for two edges after power-up, so the check waits
  // for it to be known and high.
  for (genvar c = 0; c < 2; c++) begin : g_queue_check
    queue_bound: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
      3'(queue_count[c]) + 3'(store[c]) - 3'(pop[c]) <= 3'(QUEUE));
  end

endmodule
