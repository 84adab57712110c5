// Output FIFO
module output_fifo (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,

  // points from the depth unit
  input  logic in_valid,
  input  logic [127:0] in_point,
  output logic in_ready,

  // framer port
  output logic sp_valid,
  output logic [127:0] sp_data,
  input  logic sp_ready,

  output logic [9:0] fill_level
);

  localparam int MEMORIES = 4;
  localparam int WORDS = 512;
  localparam int QUEUE = 4;

  // framer handshake, as seen one edge late through the port register
  logic ready_port;
  logic shown;
  logic taken;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ready_port <= 1'b0;
      shown <= 1'b0;
    end else begin
      ready_port <= sp_ready;
      shown <= sp_valid;
    end
  end

  assign taken = ready_port & shown;

  // output queue state
  logic [127:0] queue [QUEUE];
  logic [1:0] queue_head;
  logic [2:0] queue_count;

  // memory and read pipeline state
  logic [8:0] write_address;
  logic [8:0] read_address;
  logic [9:0] stored;
  logic memory_full;
  logic read_issued;
  logic read_captured;
  logic [127:0] capture;
  logic bypass_valid;
  logic [127:0] bypass_point;

  // Each read lands in the queue two edges after it is issued, and a take
  // is seen one edge late, so a queue place is reserved when the read or
  // bypass starts. Four places keep one point a cycle flowing.
  logic [3:0] reserved;
  logic room;
  logic memory_empty;
  logic bypass_now;
  logic read_now;
  logic write_now;

  assign reserved = 4'(queue_count) + 4'(bypass_valid) + 4'(read_issued) + 4'(read_captured);
  assign room = reserved < 4'(QUEUE) + 4'(taken);
  assign memory_empty = stored == '0;
  assign bypass_now = in_valid & memory_empty & !read_issued & room;
  assign read_now = !memory_empty & room;
  assign write_now = in_valid & !memory_full & !bypass_now;
  assign in_ready = !memory_full;

  // memories, 32 bits of the point each
  logic [127:0] read_data;

  for (genvar m = 0; m < MEMORIES; m++) begin : g_memory
    fifo_ram u_ram (
      .clk(clk),
      .write_enable(write_now),
      .write_address(write_address),
      .write_data(in_point[32 * m +: 32]),
      .read_enable(read_now),
      .read_address(read_address),
      .read_data(read_data[32 * m +: 32])
    );
  end

  // Capture the read data straight from the macro pins every cycle. The
  // data is valid late in the cycle, so nothing may sit in front of these
  // registers, and the read data holds between reads.
  always_ff @(posedge clk) begin
    capture <= read_data;
  end

  // pointers and counts
  logic [9:0] stored_next;

  assign stored_next = stored + 10'(write_now) - 10'(read_now);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_address <= '0;
      read_address <= '0;
      stored <= '0;
      memory_full <= 1'b0;
      read_issued <= 1'b0;
      read_captured <= 1'b0;
      bypass_valid <= 1'b0;
      fill_level <= '0;
    end else begin
      write_address <= write_address + 9'(write_now);
      read_address <= read_address + 9'(read_now);
      stored <= stored_next;
      memory_full <= stored_next == 10'(WORDS);
      read_issued <= read_now;
      read_captured <= read_issued;
      bypass_valid <= bypass_now;
      fill_level <= fill_level + 10'(in_valid & in_ready) - 10'(taken);
    end
  end

  // bypass stage
  always_ff @(posedge clk) begin
    if (bypass_now) begin
      bypass_point <= in_point;
    end
  end

  // output queue
  logic arrival_valid;
  logic [127:0] arrival;
  logic [1:0] queue_tail;

  assign arrival_valid = read_captured | bypass_valid;
  assign arrival = read_captured ? capture : bypass_point;
  assign queue_tail = queue_head + queue_count[1:0];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      queue_head <= '0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head + 2'(taken);
      queue_count <= queue_count + 3'(arrival_valid) - 3'(taken);
    end
  end

  for (genvar entry = 0; entry < QUEUE; entry++) begin : g_queue
    logic entry_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(arrival_valid && queue_tail == 2'(entry)),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    logic [127:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= arrival;
    end

    assign queue[entry] = stored;
  end

  // Show the point after the one just taken, so sp_data moves on without
  // the port register standing in the way.
  assign sp_valid = taken ? (queue_count > 3'd1) : (queue_count != '0);
  assign sp_data = taken ? queue[queue_head + 2'd1] : queue[queue_head];

  // checks
  one_arrival: assert property (@(posedge clk) disable iff (!reset_n)
    !(read_captured && bypass_valid));

  queue_fits: assert property (@(posedge clk) disable iff (!reset_n)
    4'(queue_count) + 4'(arrival_valid) <= 4'(QUEUE) + 4'(taken));

  no_read_of_write: assert property (@(posedge clk) disable iff (!reset_n)
    read_now && write_now |-> read_address != write_address);

endmodule
