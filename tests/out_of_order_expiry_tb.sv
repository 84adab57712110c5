// Out-of-order expiry testbench
`timescale 1ns / 1fs

module out_of_order_expiry_tb;

  localparam real CLK_PERIOD_NS = 7.8125;
  localparam real REG_PERIOD_NS = 40.0;
  localparam int ACK_LIMIT = 100;
  localparam int REPORT_LIMIT = 10;

  localparam int SENDING_CHAINS = 8;
  localparam int BURST_CYCLES = 300;
  localparam int HITS = BURST_CYCLES / 2;
  localparam int BURSTS = 2;
  localparam int QUIET_CYCLES = 600;
  localparam int MOVES = 5;
  localparam int MOVE_GAP_CYCLES = 40;
  localparam int DRAIN_LIMIT_CYCLES = 2000;

  // The start time sits in epoch 6, and the moves end in epoch 1 after the
  // tile time has wrapped through 2^40. Each move is a whole number of
  // local rollovers, so every sync gives the same sync_local.
  localparam logic [39:0] START_TIME = 40'h6A_1234_5000;
  localparam logic [39:0] MOVE = (40'd1 << 37) + (40'd1 << 34);
  localparam logic [23:0] SYNC_LOCAL = 24'hFF_FF80;
  localparam int FIRST_DISTANCE = 64;

  // settings
  localparam logic [15:0] REORDER_WINDOW_ADDRESS = 16'h0008;
  localparam logic [15:0] LATENESS_LIMIT_ADDRESS = 16'h000C;
  localparam logic [15:0] IDLE_TIMEOUT_ADDRESS = 16'h0010;
  localparam logic [15:0] REFERENCE_LIFETIME_ADDRESS = 16'h0014;
  localparam logic [31:0] REORDER_WINDOW = 32'd20;
  localparam logic [31:0] LATENESS_LIMIT = 32'hFFFF_FFFF;
  localparam logic [31:0] IDLE_TIMEOUT = 32'd300;
  localparam logic [31:0] REFERENCE_LIFETIME = 32'h007F_FC00;

  // table word: gain 2.0, pedestal 0, unmasked
  localparam logic [15:0] GAIN = 16'h0020;
  localparam logic [31:0] TABLE_WORD = {7'd0, 1'b0, GAIN, 8'd0};

  // chain counters
  localparam int TIME_FAULT_COUNTER = 4;
  localparam int LANE_DROP_COUNTER = 5;
  localparam int REORDER_DROP_COUNTER = 6;

  localparam int TIME_FAULT_BIT = 123;
  localparam int OUT_OF_ORDER_BIT = 124;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic [15:0] chain_valid = '0;
  logic [1023:0] chain_data = '0;
  logic sync_valid = 1'b0;
  logic [15:0] sync_chains = '0;
  logic [23:0] sync_local = '0;
  logic [39:0] sync_time = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  wire sp_valid;
  wire [127:0] sp_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [31:0] scan_out;

  int error_count = 0;

  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #13.3;
    forever #(REG_PERIOD_NS / 2) reg_clk = ~reg_clk;
  end

  zurna_hag dut (
    .clk(clk),
    .rst_n(rst_n),
    .chain_valid(chain_valid),
    .chain_data(chain_data),
    .sp_valid(sp_valid),
    .sp_data(sp_data),
    .sp_ready(1'b1),
    .trig_valid(1'b0),
    .trig_time(40'h0),
    .sync_valid(sync_valid),
    .sync_chains(sync_chains),
    .sync_local(sync_local),
    .sync_time(sync_time),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(32'h0),
    .scan_out(scan_out)
  );

  function automatic logic earlier(input logic [39:0] a, input logic [39:0] b);
    logic [39:0] difference;
    difference = a - b;
    return difference[39];
  endfunction

  task automatic report_error(input string message);
    error_count++;
    if (error_count <= REPORT_LIMIT) $display("ERROR: %s", message);
  endtask

  // count the core cycles
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // one register access, four-phase on reg_clk
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);
    if (reg_ack !== 1'b1) report_error($sformatf("no reg_ack for the access to %h", address));
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_LIMIT);
  endtask

  task automatic write_register(input string name, input logic [15:0] address, input logic [31:0] value);
    logic [31:0] read_back;
    access(1'b1, address, value, read_back);
    access(1'b0, address, '0, read_back);
    if (read_back !== value) report_error($sformatf("%s reads %h after a write of %h", name, read_back, value));
    else $display("%s set to %0d (%h)", name, value, value);
  endtask

  function automatic logic [15:0] counter_address(input int chain, input int counter);
    return 16'h0100 + 16'(32 * chain) + 16'(4 * counter);
  endfunction

  // expected hits of both bursts
  // Hit i of a burst goes to chain i mod 8 at burst cycle 2i, 2 ticks after
  // the hit before it.
  logic [39:0] sync_base [BURSTS];
  logic [39:0] hit_time [BURSTS][HITS];
  logic [11:0] hit_pixel [HITS];
  logic [7:0] hit_adc [HITS];
  int hit_of_time [logic [39:0]];
  bit hit_seen [BURSTS][HITS];

  function automatic int hit_chain(input int hit);
    return hit % SENDING_CHAINS;
  endfunction

  function automatic logic [63:0] hit_packet(input int hit);
    logic [63:0] packet;
    int round = hit / SENDING_CHAINS;
    packet = '0;
    packet[62:61] = 2'b01;
    packet[60:53] = 8'(round % 4);
    packet[52:47] = 6'(round);
    packet[46:23] = SYNC_LOCAL + 24'(FIRST_DISTANCE + 2 * hit);
    packet[22:15] = hit_adc[hit];
    packet[14:0] = 15'(hit * 37);
    packet[63] = ~^packet[62:0];
    return packet;
  endfunction

  task automatic plan_hits();
    int round;
    for (int burst = 0; burst < BURSTS; burst++) begin
      sync_base[burst] = START_TIME + 40'(burst * MOVES) * MOVE;
    end
    for (int hit = 0; hit < HITS; hit++) begin
      round = hit / SENDING_CHAINS;
      hit_pixel[hit] = {4'(hit_chain(hit)), 2'(round % 4), 6'(round)};
      hit_adc[hit] = 8'(1 + (hit * 53) % 255);
      for (int burst = 0; burst < BURSTS; burst++) begin
        hit_time[burst][hit] = sync_base[burst] + 40'(FIRST_DISTANCE + 2 * hit);
        hit_of_time[hit_time[burst][hit]] = burst * HITS + hit;
        hit_seen[burst][hit] = 1'b0;
      end
    end
  endtask

  // check the points as the framer takes them
  int points_taken = 0;
  int points_matched [BURSTS] = '{0, 0};
  int flagged_out_of_order [BURSTS] = '{0, 0};
  int flagged_time_fault [BURSTS] = '{0, 0};
  int order_breaks [BURSTS] = '{0, 0};
  bit previous_valid [BURSTS] = '{1'b0, 1'b0};
  logic [39:0] previous_time [BURSTS];

  task automatic take_point(input logic [127:0] point);
    logic [39:0] point_time = point[39:0];
    logic [11:0] pixel = point[51:40];
    logic [15:0] charge = point[67:52];
    int burst;
    int hit;

    points_taken++;
    if (!hit_of_time.exists(point_time)) begin
      report_error($sformatf("point at cycle %0d with time %h, pixel %h matches no hit", cycle, point_time, pixel));
      return;
    end
    burst = hit_of_time[point_time] / HITS;
    hit = hit_of_time[point_time] % HITS;

    if (hit_seen[burst][hit]) begin
      report_error($sformatf("burst %0d hit %0d (time %h) arrived twice", burst, hit, point_time));
      return;
    end
    hit_seen[burst][hit] = 1'b1;
    points_matched[burst]++;

    if (pixel !== hit_pixel[hit]) begin
      report_error($sformatf("burst %0d hit %0d (time %h) has pixel %h, expected %h",
                             burst, hit, point_time, pixel, hit_pixel[hit]));
    end
    if (charge !== 16'((32'(hit_adc[hit]) * 32'(GAIN)) / 16)) begin
      report_error($sformatf("burst %0d hit %0d (time %h) has charge %0d, expected %0d",
                             burst, hit, point_time, charge, (hit_adc[hit] * GAIN) / 16));
    end
    if (point[TIME_FAULT_BIT]) begin
      flagged_time_fault[burst]++;
      report_error($sformatf("burst %0d hit %0d (time %h) carries the time fault flag", burst, hit, point_time));
    end
    if (point[OUT_OF_ORDER_BIT]) begin
      flagged_out_of_order[burst]++;
      report_error($sformatf("burst %0d hit %0d (time %h, pixel %h) carries the out-of-order flag",
                             burst, hit, point_time, pixel));
    end
    if (previous_valid[burst] && earlier(point_time, previous_time[burst])) begin
      order_breaks[burst]++;
      report_error($sformatf("burst %0d hit %0d (time %h) arrived after time %h",
                             burst, hit, point_time, previous_time[burst]));
    end
    previous_valid[burst] = 1'b1;
    previous_time[burst] = point_time;
  endtask

  // take each point before the edge at which the framer takes it
  always @(negedge clk) begin
    if (rst_n && sp_valid === 1'b1) take_point(sp_data);
  end

  // sync every chain
  longint sync_cycle = -1;

  task automatic sync_all(input logic [39:0] tile_time);
    @(negedge clk);
    sync_valid = 1'b1;
    sync_chains = 16'hFFFF;
    sync_local = SYNC_LOCAL;
    sync_time = tile_time;
    sync_cycle = cycle + 1;
    @(negedge clk);
    sync_valid = 1'b0;
  endtask

  // check each packet against the input contract
  // Every chain sends one packet in 16 cycles, far inside the contract, so
  // this only guards a later change of the spacing.
  longint packet_cycles [SENDING_CHAINS][$];

  task automatic check_contract(input int chain, input longint sample_cycle);
    longint window;
    longint packets;
    packet_cycles[chain].push_back(sample_cycle);
    packets = 0;
    for (int k = packet_cycles[chain].size() - 1; k >= 0; k--) begin
      packets++;
      window = sample_cycle - packet_cycles[chain][k] + 1;
      if (packets > 5 + window / 16) begin
        report_error($sformatf("chain %0d breaks the input contract: %0d packets in %0d cycles",
                               chain, packets, window));
        return;
      end
    end
  endtask

  // send one burst, one hit every 2 cycles
  task automatic send_burst(input int burst);
    int chain;
    for (int step = 0; step < BURST_CYCLES; step++) begin
      @(negedge clk);
      chain_valid = '0;
      if (step % 2 == 0) begin
        chain = hit_chain(step / 2);
        chain_data[64 * chain +: 64] = hit_packet(step / 2);
        chain_valid[chain] = 1'b1;
        check_contract(chain, cycle + 1);
        if (cycle + 1 - sync_cycle > longint'(REFERENCE_LIFETIME)) begin
          report_error($sformatf("hit %0d sent after the reference lifetime", step / 2));
        end
      end
    end
    @(negedge clk);
    chain_valid = '0;
  endtask

  task automatic check_counters();
    logic [31:0] value;
    int counters [3] = '{TIME_FAULT_COUNTER, LANE_DROP_COUNTER, REORDER_DROP_COUNTER};
    string names [3] = '{"time faults", "lane drops", "reorder drops"};
    int checked = 0;
    for (int chain = 0; chain < SENDING_CHAINS; chain++) begin
      for (int k = 0; k < 3; k++) begin
        access(1'b0, counter_address(chain, counters[k]), '0, value);
        if (value !== 0) report_error($sformatf("chain %0d counts %0d %s", chain, value, names[k]));
        else checked++;
      end
    end
    $display("%0d of %0d counters of chains 0 to %0d read 0 (time faults, lane drops, reorder drops)",
             checked, 3 * SENDING_CHAINS, SENDING_CHAINS - 1);
  endtask

  task automatic report_burst(input int burst);
    $display("cycle %0d: burst %0d, %0d of %0d points arrived, %0d out of order, %0d time faulted, %0d out of time order",
             cycle, burst, points_matched[burst], HITS, flagged_out_of_order[burst], flagged_time_fault[burst],
             order_breaks[burst]);
    for (int hit = 0; hit < HITS; hit++) begin
      if (!hit_seen[burst][hit]) begin
        report_error($sformatf("burst %0d hit %0d (chain %0d, pixel %h, time %h) did not arrive",
                               burst, hit, hit_chain(hit), hit_pixel[hit], hit_time[burst][hit]));
      end
    end
  endtask

  task automatic wait_for_points(input int count);
    int waited = 0;
    while (points_matched[0] + points_matched[1] < count && waited < DRAIN_LIMIT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
  endtask

  initial begin
    logic [39:0] tile_time;
    logic [31:0] read_data;

    plan_hits();

    // reset both sides
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #250;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(negedge reg_clk);

    // set the merge registers
    write_register("reorder_window", REORDER_WINDOW_ADDRESS, REORDER_WINDOW);
    write_register("lateness_limit", LATENESS_LIMIT_ADDRESS, LATENESS_LIMIT);
    write_register("idle_timeout", IDLE_TIMEOUT_ADDRESS, IDLE_TIMEOUT);
    access(1'b0, REFERENCE_LIFETIME_ADDRESS, '0, read_data);
    if (read_data !== REFERENCE_LIFETIME) report_error($sformatf("reference_lifetime reads %h", read_data));

    // load the table words of the pixels in use
    for (int hit = 0; hit < HITS; hit++) begin
      access(1'b1, 16'h8000 + 16'(4 * hit_pixel[hit]), TABLE_WORD, read_data);
    end
    $display("loaded %0d table words with %h", HITS, TABLE_WORD);

    // send the first burst
    sync_all(sync_base[0]);
    $display("cycle %0d: synced every chain at tile time %h", sync_cycle, sync_base[0]);
    repeat (10) @(negedge clk);
    $display("cycle %0d: burst 0, %0d hits on chains 0 to %0d, times %h to %h",
             cycle, HITS, SENDING_CHAINS - 1, hit_time[0][0], hit_time[0][HITS - 1]);
    send_burst(0);
    repeat (QUIET_CYCLES) @(negedge clk);
    report_burst(0);

    // move the tile time
    tile_time = sync_base[0];
    for (int move = 1; move <= MOVES; move++) begin
      tile_time += MOVE;
      sync_all(tile_time);
      $display("cycle %0d: move %0d, synced every chain at tile time %h", sync_cycle, move, tile_time);
      repeat (MOVE_GAP_CYCLES) @(negedge clk);
    end
    if (tile_time !== sync_base[1]) report_error($sformatf("the moves end at %h, not %h", tile_time, sync_base[1]));

    // send the second burst
    $display("cycle %0d: burst 1, %0d hits on chains 0 to %0d, times %h to %h",
             cycle, HITS, SENDING_CHAINS - 1, hit_time[1][0], hit_time[1][HITS - 1]);
    send_burst(1);
    wait_for_points(BURSTS * HITS);
    repeat (QUIET_CYCLES) @(negedge clk);
    report_burst(1);

    // read the drop and fault counters
    check_counters();

    $display("%0d points taken, %0d of %0d matched to their hits, %0d out of order, %0d time faulted, %0d out of time order",
             points_taken, points_matched[0] + points_matched[1], BURSTS * HITS,
             flagged_out_of_order[0] + flagged_out_of_order[1], flagged_time_fault[0] + flagged_time_fault[1],
             order_breaks[0] + order_breaks[1]);
    if (error_count > REPORT_LIMIT) $display("%0d errors in all, the first %0d shown", error_count, REPORT_LIMIT);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
