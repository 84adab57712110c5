// Table reset testbench
`timescale 1ns / 1fs

module table_reset_tb;

  localparam real CLK_PERIOD_NS = 7.8125;
  localparam real REG_PERIOD_NS = 40.0;
  localparam int LANES = 8;
  localparam int ACK_LIMIT = 100;
  localparam int REPORT_LIMIT = 10;

  // rst_n falls this long before the edge that closes the write cycle
  localparam int OFFSETS = 8;
  localparam real OFFSET_NS [OFFSETS] = '{0.1, 0.2, 0.3, 0.5, 1.0, 2.5, 4.5, 7.5};

  localparam int WRITES = LANES * OFFSETS;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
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

  // run the clocks
  realtime edge_time = 0.0;

  initial begin
    forever begin
      #(CLK_PERIOD_NS / 2);
      edge_time = $realtime;
      clk = 1'b1;
      #(CLK_PERIOD_NS / 2);
      clk = 1'b0;
    end
  end

  initial begin
    #13.3;
    forever #(REG_PERIOD_NS / 2) reg_clk = ~reg_clk;
  end

  zurna_hag dut (
    .clk(clk),
    .rst_n(rst_n),
    .chain_valid(16'h0000),
    .chain_data(1024'b0),
    .sp_valid(sp_valid),
    .sp_data(sp_data),
    .sp_ready(1'b1),
    .trig_valid(1'b0),
    .trig_time(40'h0),
    .sync_valid(1'b0),
    .sync_chains(16'h0000),
    .sync_local(24'h0),
    .sync_time(40'h0),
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

  // watch the table macro pins
  // The clock process stamps edge_time before it raises clk, so a change that
  // an edge causes carries that same time. A change at any other time was
  // made between edges.
  bit watching = 1'b0;
  int pin_changes = 0;
  int changes_in_reset = 0;
  int pin_errors = 0;
  logic [LANES-1:0] lane_writing;
  logic [LANES-1:0][8:0] lane_address;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_watch
    wire enable = dut.g_lane[lane].u_lane.u_table.u_macro.A_MEN;
    wire write_enable = dut.g_lane[lane].u_lane.u_table.u_macro.A_WEN;
    wire [8:0] address = dut.g_lane[lane].u_lane.u_table.u_macro.A_ADDR;

    assign lane_writing[lane] = enable & write_enable;
    assign lane_address[lane] = address;

    always @(enable or write_enable or address) begin
      if (watching) begin
        pin_changes++;
        if (!rst_n) changes_in_reset++;
        if ($realtime != edge_time) begin
          pin_errors++;
          if (pin_errors <= REPORT_LIMIT) begin
            $display("ERROR: lane %0d macro pins changed at %.5f ns, %.5f ns after the edge at %.5f ns: A_MEN %b A_WEN %b A_ADDR %0d, rst_n %b",
                     lane, $realtime, $realtime - edge_time, edge_time, enable, write_enable, address, rst_n);
          end
        end
      end
    end
  end

  // make one four-phase register access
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

  // keep the expected table words
  logic [31:0] expected [int];

  function automatic logic [15:0] table_address(input int pixel);
    return 16'h8000 + 16'(4 * pixel);
  endfunction

  task automatic write_word(input int pixel, input logic [31:0] value);
    logic [31:0] unused;
    access(1'b1, table_address(pixel), value, unused);
    expected[pixel] = value;
  endtask

  task automatic check_word(input string step, input int pixel);
    logic [31:0] value;
    access(1'b0, table_address(pixel), '0, value);
    if (value !== expected[pixel]) begin
      $display("ERROR: %s: pixel %h reads %h, expected %h", step, 12'(pixel), value, expected[pixel]);
      error_count++;
    end
  endtask

  // pick the pixel of each write and its neighbours
  // The neighbours are the words on either side in the same macro and the
  // same index in the next lane. The lane is pixel bits 11:9, the index bits 8:0.
  function automatic int write_pixel(input int write);
    int lane = write % LANES;
    int index = (write * 73 + 11) % 512;
    return lane * 512 + index;
  endfunction

  function automatic int neighbour(input int pixel, input int which);
    int lane = pixel / 512;
    int index = pixel % 512;
    case (which)
      0: return lane * 512 + (index + 511) % 512;
      1: return lane * 512 + (index + 1) % 512;
      default: return ((lane + 1) % LANES) * 512 + index;
    endcase
  endfunction

  // assert rst_n inside the write cycle of the lane
  task automatic reset_during_write(input int lane, input logic [8:0] index, input real offset,
                                    input real low_time);
    realtime write_start;
    wait (lane_writing[lane] && lane_address[lane] == index);
    write_start = $realtime;
    if (write_start != edge_time) begin
      $display("ERROR: the write of lane %0d started at %.5f ns, off the edge", lane, write_start);
      error_count++;
    end
    #(CLK_PERIOD_NS - offset);
    if (!(lane_writing[lane] && lane_address[lane] == index)) begin
      $display("ERROR: lane %0d no longer writes index %0d as rst_n falls", lane, index);
      error_count++;
    end
    rst_n = 1'b0;
    #(low_time);
    rst_n = 1'b1;
  endtask

  initial begin
    int pixel;
    int lane;
    int offset_number;
    real low_time;
    logic [31:0] value;

    // reset both sides
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #250;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(negedge reg_clk);
    watching = 1'b1;

    // load the words of every write and their neighbours
    for (int write = 0; write < WRITES; write++) begin
      pixel = write_pixel(write);
      write_word(pixel, 32'hC0DE_0000 | 32'(pixel));
      for (int which = 0; which < 3; which++) begin
        write_word(neighbour(pixel, which), 32'hC0DE_0000 | 32'(neighbour(pixel, which)));
      end
    end
    $display("loaded %0d table words", expected.size());

    // write with rst_n falling in the write cycle
    // Each lane meets every offset once, and the low time steps from the
    // 200 ns minimum upwards.
    for (int write = 0; write < WRITES; write++) begin
      pixel = write_pixel(write);
      lane = pixel / 512;
      offset_number = (write / LANES + write) % OFFSETS;
      low_time = 200.0 + 37.3 * (write % 4);
      value = {8'(write), 4'h5, 8'hA7, 12'(pixel)};

      fork
        write_word(pixel, value);
        reset_during_write(lane, 9'(pixel % 512), OFFSET_NS[offset_number], low_time);
      join

      check_word($sformatf("write %0d", write), pixel);
      for (int which = 0; which < 3; which++) begin
        check_word($sformatf("write %0d", write), neighbour(pixel, which));
      end
      $display("write %0d: lane %0d pixel %h, rst_n fell %.1f ns before the edge, low %.1f ns, %0d pin errors so far",
               write, lane, 12'(pixel), OFFSET_NS[offset_number], low_time, pin_errors);
    end

    // read every word once more
    foreach (expected[word]) check_word("final read", word);

    watching = 1'b0;
    $display("%0d writes under rst_n, %0d offsets, %0d macro pin changes checked, %0d of them with rst_n low",
             WRITES, OFFSETS, pin_changes, changes_in_reset);
    error_count += pin_errors;
    if (pin_errors > REPORT_LIMIT) $display("ERROR: %0d pin changes between edges in all", pin_errors);
    if (changes_in_reset == 0) begin
      $display("ERROR: no pin changed while rst_n was low");
      error_count++;
    end
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
