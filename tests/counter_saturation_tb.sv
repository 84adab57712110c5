// Counter saturation testbench
`timescale 1ns / 1ps

module counter_saturation_tb;

  localparam real CLK_PERIOD_NS = 7.8125;
  localparam real REG_PERIOD_NS = 40.0;
  localparam int CHAIN = 9;
  localparam int COUNTER = 2;
  localparam logic [15:0] COUNTER_ADDRESS = 16'h0100 + 16'h20 * CHAIN + 16'h4 * COUNTER;
  localparam logic [31:0] PRELOAD = 32'hFFFF_FFFA;
  localparam int ACK_LIMIT = 100;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic [15:0] chain_valid = '0;
  logic [1023:0] chain_data = '0;
  logic sp_ready = 1'b1;
  logic trig_valid = 1'b0;
  logic [39:0] trig_time = '0;
  logic sync_valid = 1'b0;
  logic [15:0] sync_chains = '0;
  logic [23:0] sync_local = '0;
  logic [39:0] sync_time = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] scan_in = '0;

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
    .sp_ready(sp_ready),
    .trig_valid(trig_valid),
    .trig_time(trig_time),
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
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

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
    if (reg_ack !== 1'b1) begin
      $display("ERROR: no reg_ack for the access to %h", address);
      error_count++;
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_LIMIT);
  endtask

  task automatic check_counter(input string step, input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, COUNTER_ADDRESS, '0, value);
    if (value === expected) begin
      $display("%s: counter %0d of chain %0d reads %h", step, COUNTER, CHAIN, value);
    end else begin
      $display("ERROR: %s: counter %0d of chain %0d reads %h, expected %h", step, COUNTER, CHAIN,
               value, expected);
      error_count++;
    end
  endtask

  // Send packets of the data type with even parity, which the block counts as errors.
  task automatic send_errors(input int count);
    logic [63:0] packet;
    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      packet = {1'b0, 2'b01, 8'h00, 6'(index), 24'(index), 8'h00, 15'h0000};
      packet[63] = ^packet[62:0];
      chain_data[64 * CHAIN +: 64] = packet;
      chain_valid[CHAIN] = 1'b1;
    end
    @(negedge clk);
    chain_valid = '0;
    repeat (10) @(negedge clk);
  endtask

  // Load a state into the counter's upper bits, carry flag and low bits
  // between two edges of clk. The registers keep it when released, until
  // they next load. The load changes the count between two edges, so the
  // checks of reg_file are off until two edges later.
  task automatic preload(input logic [28:0] upper, input logic carry, input logic [2:0] low);
    $assertoff(0, dut.u_reg_file);
    force dut.u_reg_file.g_bank[CHAIN].g_counter[COUNTER].upper = upper;
    force dut.u_reg_file.g_bank[CHAIN].g_counter[COUNTER].carry = carry;
    force dut.u_reg_file.g_bank[CHAIN].g_counter[COUNTER].low = low;
    #1;
    release dut.u_reg_file.g_bank[CHAIN].g_counter[COUNTER].upper;
    release dut.u_reg_file.g_bank[CHAIN].g_counter[COUNTER].carry;
    release dut.u_reg_file.g_bank[CHAIN].g_counter[COUNTER].low;
    repeat (2) @(posedge clk);
    #1;
    $asserton(0, dut.u_reg_file);
  endtask

  initial begin
    logic [31:0] unused;

    // reset both sides
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #250;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(negedge reg_clk);
    check_counter("after reset", '0);

    // upper bits all ones
    $display("preloading the counter with %h", PRELOAD);
    @(negedge clk);
    preload(PRELOAD[31:3], 1'b0, PRELOAD[2:0]);
    check_counter("after the preload", PRELOAD);

    $display("sending 3 packets with bad parity on chain %0d", CHAIN);
    send_errors(3);
    check_counter("three below the top", PRELOAD + 3);

    $display("sending 10 more, 7 beyond the top");
    send_errors(10);
    check_counter("saturated", '1);

    $display("sending 40 more");
    send_errors(40);
    check_counter("still saturated", '1);

    $display("clearing the counter by a write");
    access(1'b1, COUNTER_ADDRESS, 32'h1234_5678, unused);
    check_counter("after the clear", '0);

    // upper bits one below all ones, and the low bits carry into them
    $display("preloading the counter with fffffff5");
    @(negedge clk);
    preload(29'h1FFF_FFFE, 1'b0, 3'd5);
    check_counter("below the last carry", 32'hFFFF_FFF5);

    $display("sending 3 packets, the last carrying into the upper bits");
    send_errors(3);
    check_counter("after the last carry", 32'hFFFF_FFF8);

    $display("sending 10 more, 3 beyond the top");
    send_errors(10);
    check_counter("saturated after the last carry", '1);

    // A read in a cycle in which the last carry is pending adds it. The state
    // is loaded in the cycle of the core request, so the carry is still
    // pending when the read selects the counter.
    $display("reading while the last carry is pending, upper bits one below all ones");
    fork
      check_counter("read with the last carry pending", 32'hFFFF_FFFD);
      begin
        @(posedge dut.u_reg_file.core_request);
        @(negedge clk);
        preload(29'h1FFF_FFFE, 1'b1, 3'd5);
      end
    join

    $display("sending 10 more, 8 beyond the top");
    send_errors(10);
    check_counter("saturated after the pending carry", '1);

    // An increment that meets low bits 7 while the last carry is still
    // pending must stop too. The bank adds a carry within 7 edges, so the low
    // bits cannot reach 7 before it is added; the state is loaded by force
    // just before the edge of the increment.
    $display("one packet at the top with the last carry pending");
    fork
      send_errors(1);
      begin
        @(negedge clk iff dut.u_reg_file.events_seen[CHAIN].error);
        preload(29'h1FFF_FFFE, 1'b1, 3'd7);
      end
    join
    check_counter("saturated with the last carry pending", '1);

    $display("clearing the counter by a write");
    access(1'b1, COUNTER_ADDRESS, 32'h0, unused);
    check_counter("after the second clear", '0);

    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
