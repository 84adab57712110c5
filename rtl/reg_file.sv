// Register file
module reg_file
  import zurna_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  // table reset, taken as a synchronous reset (zurna_hag)
  input  logic table_reset_n,
  input  logic test_mode,
  input  logic core_request,
  input  logic core_write,
  input  logic [15:0] core_address,
  input  logic [31:0] core_wdata,
  output logic core_done,
  output logic [31:0] core_rdata,
  input  chain_events_t [CHAINS-1:0] events,
  input  logic [9:0] fill_level,
  input  logic [CHAINS-1:0] holding,
  output logic [LANES-1:0] table_request,
  output logic table_write,
  output logic [8:0] table_index,
  output logic [31:0] table_wdata,
  input  logic [LANES-1:0] table_done,
  input  logic [LANES-1:0][31:0] table_rdata,
  output settings_t settings
);

  localparam logic [31:0] BLOCK_ID = 32'h5A480100;

  // register numbers below 0x0040
  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_CHAIN_ENABLE = 4'd1;
  localparam logic [3:0] REG_REORDER_WINDOW = 4'd2;
  localparam logic [3:0] REG_LATENESS_LIMIT = 4'd3;
  localparam logic [3:0] REG_IDLE_TIMEOUT = 4'd4;
  localparam logic [3:0] REG_REFERENCE_LIFETIME = 4'd5;
  localparam logic [3:0] REG_DRIFT_MIN = 4'd6;
  localparam logic [3:0] REG_DRIFT_MAX = 4'd7;
  localparam logic [3:0] REG_DEPTH_FACTOR = 4'd8;
  localparam logic [3:0] REG_STATUS = 4'd9;
  localparam logic [3:0] REG_OUTPUT_PEAK = 4'd10;

  // address decode
  logic in_settings;
  logic in_counters;
  logic in_table;
  logic [3:0] register_number;
  logic [3:0] counter_chain;
  logic [2:0] counter_number;
  logic [2:0] table_lane;
  logic settings_write;
  logic counter_write;
  logic table_start;
  logic peak_write;

  // storage
  chain_events_t [CHAINS-1:0] events_seen;
  logic [CHAINS-1:0] bank_enable;
  logic [CHAINS-1:0] bank_clk;
  logic settings_enable;
  logic settings_clk;
  logic [2:0] access_lane;
  logic [31:0] read_value;
  logic table_finished;
  logic [1:0] unused_byte_address;
  logic [9:0] output_peak;

  // decode the address
  assign unused_byte_address = core_address[1:0];
  assign in_settings = core_address[15:6] == 10'd0;
  assign register_number = core_address[5:2];
  assign counter_chain = {core_address[9], core_address[7:5]};
  assign counter_number = core_address[4:2];
  assign in_counters = (core_address[15:10] == 6'd0) & (core_address[9] ^ core_address[8]) & (counter_number != 3'd7);
  assign in_table = core_address[15:14] == 2'b10;
  assign table_lane = core_address[13:11];

  assign settings_write = core_request & core_write & in_settings;
  assign counter_write = core_request & core_write & in_counters;
  assign peak_write = settings_write & (register_number == REG_OUTPUT_PEAK);

  // gate the settings bank
  // Every gate is open during reset, so that a two-state simulation that
  // starts with reset_n already low still loads the reset values.
  assign settings_enable = settings_write | ~reset_n;

  clock_gate u_settings_gate (
    .clk(clk),
    .enable(settings_enable),
    .test_mode(test_mode),
    .gated_clk(settings_clk)
  );

  // write the settings
  always_ff @(posedge settings_clk or negedge reset_n) begin
    if (!reset_n) begin
      settings.chain_enable <= 16'hFFFF;
      settings.reorder_window <= 32'd0;
      settings.lateness_limit <= 32'd0;
      settings.idle_timeout <= 32'h00000100;
      settings.reference_lifetime <= 32'h007FFC00;
      settings.drift_min <= 24'd0;
      settings.drift_max <= 24'hFFFFFF;
      settings.depth_factor <= 15'h0100;
    end else if (settings_write) begin
      case (register_number)
        REG_CHAIN_ENABLE: settings.chain_enable <= core_wdata[15:0];
        REG_REORDER_WINDOW: settings.reorder_window <= core_wdata;
        REG_LATENESS_LIMIT: settings.lateness_limit <= core_wdata;
        REG_IDLE_TIMEOUT: settings.idle_timeout <= core_wdata;
        REG_REFERENCE_LIFETIME: settings.reference_lifetime <= core_wdata;
        REG_DRIFT_MIN: settings.drift_min <= core_wdata[23:0];
        REG_DRIFT_MAX: settings.drift_max <= core_wdata[23:0];
        REG_DEPTH_FACTOR: settings.depth_factor <= core_wdata[14:0];
        default: ;
      endcase
    end
  end

  // follow the peak of the output stage
  // A write restarts the peak at the count of its own cycle. A new peak in
  // that cycle is the same count, so neither needs priority over the other.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      output_peak <= '0;
    end else if (peak_write || fill_level > output_peak) begin
      output_peak <= fill_level;
    end
  end

  // register the chain events
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      events_seen <= '0;
    end else begin
      events_seen <= events;
    end
  end

  // count the events of each chain
  // Each counter keeps its low 3 bits with an incrementer of its own. A carry
  // out of them sets the counter's carry flag, and the bank's 29-bit
  // incrementer adds it into the upper 29 bits in the counter's slot. The
  // slots take turns, counter 0 to 6, the same in every bank. The upper bits
  // of a counter load only in its slot, behind a clock gate of their own.
  //
  // No carry is lost: the low bits wrap at most once in 8 edges, and a carry
  // set at an edge is added at the next edge of its slot, one of the next 7,
  // so it waits at most 6 cycles behind the other six counters of the bank.
  // A write clears the low bits and the flag at its own edge, and the upper
  // bits at the edge of the counter's slot, that edge or one of the next 6.
  // Until then the low bits stay below 7 (1, then at most 5 increments), so
  // no carry is set, and the core makes no other request (the register
  // handshake spaces requests by at least a reg_clk cycle of 5 core cycles
  // plus the synchronizers), so no read sees the old upper bits.
  //
  // A write clears a counter, and an increment in the same cycle leaves 1.
  // A counter stops at 0xFFFFFFFF: low bits 7 and upper bits all ones, or one
  // below all ones with a carry pending.
  localparam int LOW_BITS = 3;
  localparam int UPPER_BITS = 32 - LOW_BITS;

  // a counter as stored: upper bits, carry flag and low bits
  typedef struct packed {
    logic [UPPER_BITS-1:0] upper;
    logic carry;
    logic [LOW_BITS-1:0] low;
  } stored_count_t;

  stored_count_t stored [CHAINS][8];
  logic [CHAINS-1:0][COUNTERS-1:0][31:0] count_now;
  logic [CHAINS-1:0][COUNTERS-1:0][31:0] count_next;
  logic [2:0] slot;
  logic clear_pending;
  logic clear_upper;

  // the slot of the carries, counter 0 to 6
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot <= '0;
    end else if (slot == 3'(COUNTERS - 1)) begin
      slot <= '0;
    end else begin
      slot <= slot + 3'd1;
    end
  end

  // clear the upper bits of the written counter in its slot
  // The counter is the one that core_address names, which holds until the
  // next request.
  assign clear_upper = (counter_write | clear_pending) & (counter_number == slot);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= (counter_write | clear_pending) & ~clear_upper;
    end
  end

  for (genvar c = 0; c < CHAINS; c++) begin : g_bank
    logic bank_write;
    logic bank_clear_upper;
    logic [UPPER_BITS-1:0] slot_upper;
    logic [UPPER_BITS-1:0] upper_next;

    assign bank_write = counter_write & (counter_chain == c[3:0]);
    assign bank_clear_upper = clear_upper & (counter_chain == c[3:0]);

    // the bank's incrementer, on the counter of the slot
    assign slot_upper = stored[c][slot].upper;
    assign upper_next = bank_clear_upper ? '0 : slot_upper + UPPER_BITS'(1);

    // the low bits and carry flags of the bank
    assign bank_enable[c] = (|events_seen[c]) | bank_write | stored[c][slot].carry | ~reset_n;

    clock_gate u_bank_gate (
      .clk(clk),
      .enable(bank_enable[c]),
      .test_mode(test_mode),
      .gated_clk(bank_clk[c])
    );

    // read the unused eighth place as 0
    assign stored[c][7] = '0;

    for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
      logic clear;
      logic increment;
      logic in_slot;
      logic saturated;
      logic step;
      logic wrap;
      logic upper_enable;
      logic upper_clk;
      logic [LOW_BITS-1:0] low;
      logic carry;
      logic [UPPER_BITS-1:0] upper;

      assign clear = bank_write & (counter_number == k[2:0]);
      assign increment = events_seen[c][k];
      assign in_slot = slot == k[2:0];
      assign saturated = (&low) & (&upper[UPPER_BITS-1:1]) & (upper[0] | carry);
      assign step = increment & ~saturated;
      assign wrap = step & (&low);

      always_ff @(posedge bank_clk[c] or negedge reset_n) begin
        if (!reset_n) begin
          low <= '0;
          carry <= 1'b0;
        end else if (clear) begin
          low <= {{(LOW_BITS - 1){1'b0}}, increment};
          carry <= 1'b0;
        end else begin
          low <= low + LOW_BITS'(step);
          carry <= wrap | (carry & ~in_slot);
        end
      end

      // the upper bits load in the slot, for a carry or a clear
      assign upper_enable = (in_slot & (carry | bank_clear_upper)) | ~reset_n;

      clock_gate u_upper_gate (
        .clk(clk),
        .enable(upper_enable),
        .test_mode(test_mode),
        .gated_clk(upper_clk)
      );

      always_ff @(posedge upper_clk or negedge reset_n) begin
        if (!reset_n) begin
          upper <= '0;
        end else begin
          upper <= upper_next;
        end
      end

      assign stored[c][k] = {upper, carry, low};

      // checks
      // the count that a read returns, with the upper bits of a write not yet
      // cleared taken as 0, and the count after the edge
      logic upper_stale;
      logic [31:0] value;

      assign upper_stale = clear_pending & (counter_chain == c[3:0]) & (counter_number == k[2:0]);
      assign value = {(upper_stale ? '0 : upper) + UPPER_BITS'(carry), low};
      assign count_now[c][k] = value;
      assign count_next[c][k] = clear ? 32'(increment) : value + 32'(step);

      // A carry is set only while none is pending, so none is lost.
      carry_not_lost: assert property (@(posedge clk) disable iff (!reset_n)
        wrap && !clear |-> !carry);

      // A pending carry never meets upper bits that are all ones, so the
      // bank's incrementer never wraps.
      carry_below_top: assert property (@(posedge clk) disable iff (!reset_n)
        carry |-> upper != '1);

      // The low bits of a cleared counter do not wrap before its upper bits clear.
      clear_before_wrap: assert property (@(posedge clk) disable iff (!reset_n)
        upper_stale |-> !wrap && !carry);

      // The counter stops exactly at 0xFFFFFFFF.
      stops_at_top: assert property (@(posedge clk) disable iff (!reset_n)
        saturated == (value == '1));
    end
  end

  // checks
  // Each edge adds the increment to every count, or clears it to the increment.
  // This one check covers all counters from outside the loops, because
  // in Verilator 5.046 $past shares one history between the copies of a loop.
  count_exact: assert property (@(posedge clk) disable iff (!reset_n)
    count_now == $past(count_next));

  // The written counter and the request stay until its upper bits clear.
  clear_alone: assert property (@(posedge clk) disable iff (!reset_n)
    clear_pending |-> !core_request && $stable(core_address));

  slot_in_range: assert property (@(posedge clk) disable iff (!reset_n)
    slot < 3'(COUNTERS));

  // Select the counter within each group of four chains a cycle ahead,
  // because the 112 counters spread too far for one level of multiplexers in
  // a cycle. The read is answered a cycle later to match, selects the group
  // and adds the pending carry then.
  localparam int GROUPS = CHAINS / 4;

  stored_count_t group_value [GROUPS];
  stored_count_t read_count;
  logic request_delayed;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_value[g] <= stored[{2'(g), counter_chain[1:0]}][counter_number];
    end
  end

  assign read_count = group_value[counter_chain[3:2]];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request_delayed <= 1'b0;
    end else begin
      request_delayed <= core_request & ~in_table;
    end
  end

  // select the read value
  always_comb begin
    read_value = '0;
    if (in_settings) begin
      case (register_number)
        REG_ID: read_value = BLOCK_ID;
        REG_CHAIN_ENABLE: read_value = {16'd0, settings.chain_enable};
        REG_REORDER_WINDOW: read_value = settings.reorder_window;
        REG_LATENESS_LIMIT: read_value = settings.lateness_limit;
        REG_IDLE_TIMEOUT: read_value = settings.idle_timeout;
        REG_REFERENCE_LIFETIME: read_value = settings.reference_lifetime;
        REG_DRIFT_MIN: read_value = {8'd0, settings.drift_min};
        REG_DRIFT_MAX: read_value = {8'd0, settings.drift_max};
        REG_DEPTH_FACTOR: read_value = {17'd0, settings.depth_factor};
        REG_STATUS: read_value = {holding, 6'd0, fill_level};
        REG_OUTPUT_PEAK: read_value = {22'd0, output_peak};
        default: read_value = '0;
      endcase
    end else if (in_counters) begin
      read_value = {read_count.upper + UPPER_BITS'(read_count.carry), read_count.low};
    end
  end

  // start a table access in the pixel's lane
  // The registers from here to the lanes form the table macros' pins, so
  // they take the table reset as a synchronous reset: its assertion and its
  // release are timed data paths, and they change only at clk edges. The
  // reset clears them at the first edge at which table_reset_n is low.
  //
  // core_request is cleared by reset_n at once, between edges, so it is
  // registered alone in table_start before it loads the request, the lane,
  // the index and the data. An assertion of rst_n then never reaches those
  // registers' inputs near an edge, and they load one whole request or none.
  // The address and data from the bridge hold until the next request, which
  // waits for core_done.
  //
  // The request stays high until the lane pulses table_done, and falls on the
  // edge that ends that cycle.
  always_ff @(posedge clk) begin
    if (!table_reset_n) begin
      table_start <= 1'b0;
    end else begin
      table_start <= core_request & in_table;
    end
  end

  always_ff @(posedge clk) begin
    if (!table_reset_n) begin
      table_request <= '0;
      access_lane <= '0;
      table_write <= 1'b0;
    end else if (table_start) begin
      table_request <= LANES'(1) << table_lane;
      access_lane <= table_lane;
      table_write <= core_write;
    end else begin
      table_request <= table_request & ~table_done;
    end
  end

  always_ff @(posedge clk) begin
    if (table_start) begin
      table_index <= core_address[10:2];
      table_wdata <= core_wdata;
    end
  end

  assign table_finished = |(table_request & table_done);

  // Register the lane's answer before it reaches the read port, because the
  // lanes span the whole core height.
  logic table_answered;
  logic [31:0] table_answer;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      table_answered <= 1'b0;
    end else begin
      table_answered <= table_finished;
    end
  end

  always_ff @(posedge clk) begin
    if (table_finished) begin
      table_answer <= table_rdata[access_lane];
    end
  end

  // answer the core request
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      core_done <= 1'b0;
    end else begin
      core_done <= request_delayed | table_answered;
    end
  end

  always_ff @(posedge clk) begin
    if (table_answered) begin
      core_rdata <= table_answer;
    end else if (request_delayed) begin
      core_rdata <= read_value;
    end
  end

endmodule
