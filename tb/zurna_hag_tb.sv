// Zurna-HAG testbench
`timescale 1ns/1ps

module zurna_hag_tb;

  // space point fields
  localparam int TIME_FAULT = 123;
  localparam int OUT_OF_ORDER = 124;

  // expected point flags
  localparam int MAY_DROP = 1;
  localparam int MAY_VANISH = 2;
  localparam int IN_ORDER = 4;

  // figures a case asks for
  localparam int FIGURE_THROUGHPUT = 1;
  localparam int FIGURE_LATENCY = 2;
  localparam int FIGURE_LOST = 4;

  // stalls of the stimulus
  localparam int STALL_NONE = 0;
  localparam int STALL_QUIET = 1;
  localparam int STALL_DRAIN = 2;
  localparam int STALL_RESET = 3;

  localparam real REG_PERIOD_NS = 40.0;
  localparam int ACK_LIMIT = 400;

  typedef struct {
    byte kind;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] expect_value;
    logic [31:0] alternative;
    logic [31:0] mask;
    int chain;
    int reset_kind;
    int lead;
    int nanoseconds;
    int phase;
    int limit;
    bit write;
  } register_op_t;

  // ports
  logic clk;
  logic rst_n;
  logic [15:0] chain_valid;
  logic [1023:0] chain_data;
  logic sp_valid;
  logic [127:0] sp_data;
  logic sp_ready;
  logic trig_valid;
  logic [39:0] trig_time;
  logic sync_valid;
  logic [15:0] sync_chains;
  logic [23:0] sync_local;
  logic [39:0] sync_time;
  logic reg_clk;
  logic reg_rst_n;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode;
  logic scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.8125;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #13.3;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // edges since each reset was released
  longint edge_count = 0;
  int core_released = 0;
  int register_released = 0;

  always @(posedge clk) edge_count <= edge_count + 1;

  // Entry e holds the points taken at edges up to e. The monitor records a
  // take before its edge, so the count pushed at the edge includes it.
  initial taken_by_edge.push_back(0);
  always @(posedge clk) taken_by_edge.push_back(taken_count);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) core_released <= 0;
    else if (core_released < 1000) core_released <= core_released + 1;
  end

  always @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) register_released <= 0;
    else if (register_released < 1000) register_released <= register_released + 1;
  end

  // case data
  string test_name;
  string case_folder;
  string stimulus [$];
  int line_index = 0;
  int drain_cycles = 2000;
  longint limit_edges = 200000;
  int figures = 0;
  int window_start = -1;
  int window_end = -1;
  logic [31:0] random_state = 32'h1234_5678;

  logic [127:0] alternative_value [];
  int group_first [];
  int group_count [];
  int group_flags [];
  int group_latency_min [];
  int group_latency_max [];
  bit group_issued [];
  bit group_matched [];
  bit group_reported [];
  longint group_edge [];
  int group_section [];
  int key_group [logic [51:0]];
  int groups = 0;

  // results
  int error_count = 0;
  int issued_count = 0;
  int matched_count = 0;
  int resolved_count = 0;
  int taken_count = 0;
  int flagged_count = 0;
  int window_taken = 0;
  longint window_start_edge = -1;
  longint window_end_edge = -1;
  longint last_take_edge = 0;
  longint drain_start_edge = 0;
  int latency_worst = 0;
  int latency_best = 1 << 30;
  int latency_points = 0;

  // latency bound counted at the output
  int counted_points = 0;
  int counted_k_max = 0;
  int counted_k_group = -1;
  int counted_margin_least = 1 << 30;
  int counted_margin_group = -1;
  int counted_idle = 0;
  bit overdue_idle [longint];
  int taken_by_edge [$];

  // progress sections, one for each message line
  int section = 0;
  string section_name = "";
  int section_points = 0;
  int section_k_max = 0;
  int section_margin_least = 1 << 30;
  int section_margin_group = -1;
  int section_idle = 0;
  longint drops_read [16];
  longint lane_drops_read [16];
  int drops_missing [16];

  // output order state
  bit last_valid = 1'b0;
  logic [39:0] last_time = '0;
  bit hold_pending = 1'b0;
  logic [127:0] hold_data = '0;
  bit reset_seen = 1'b0;
  bit checking = 1'b0;
  bit powering_up = 1'b0;

  // stimulus state
  int ready_mode = 1;
  int ready_probability = 256;
  register_op_t register_queue [$];
  bit register_busy = 1'b0;
  bit started = 1'b0;
  bit verbose = 1'b0;
  int errors_shown = 40;
  int reset_nanoseconds = 200;
  bit reset_register_side = 1'b0;
  bit reset_junk = 1'b0;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= errors_shown) $display("ERROR at edge %0d: %s", edge_count + 1, text);
    if (error_count == errors_shown) $display("further errors are counted only");
  endfunction

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit time_before(logic [39:0] a, logic [39:0] b);
    logic [39:0] difference;
    difference = a - b;
    return difference[39];
  endfunction

  // first character of the n-th word of a line
  function automatic byte word_char(string line, int n);
    int word;
    word = 0;
    for (int i = 0; i < line.len(); i++) begin
      if (i == 0 || (line.getc(i - 1) == " " && line.getc(i) != " ")) begin
        if (word == n) return line.getc(i);
        word++;
      end
    end
    return 0;
  endfunction

  function automatic int line_cycle(string line);
    int cycle;
    void'($sscanf(line.substr(2, line.len() - 1), "%d", cycle));
    return cycle;
  endfunction

  // files
  task automatic load_expected(string path);
    int fd;
    int code;
    int group;
    int flags;
    int latency_min;
    int latency_max;
    int alternatives;
    int index;
    string line;
    logic [127:0] value;
    logic [51:0] key;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("BENCH FAIL: cannot open %s", path);
      $error("missing case file");
      $finish;
    end
    index = 0;
    while ($fgets(line, fd) != 0) begin
      if (line.getc(0) == "#") begin
        if ($sscanf(line, "# %d %d", group, alternatives) == 2) begin
          groups = group;
          alternative_value = new[alternatives];
          group_first = new[groups];
          group_count = new[groups];
          group_flags = new[groups];
          group_latency_min = new[groups];
          group_latency_max = new[groups];
          group_issued = new[groups];
          group_matched = new[groups];
          group_reported = new[groups];
          group_edge = new[groups];
          group_section = new[groups];
          for (int g = 0; g < groups; g++) begin
            group_count[g] = 0;
            group_issued[g] = 1'b0;
            group_matched[g] = 1'b0;
            group_reported[g] = 1'b0;
          end
        end
        continue;
      end
      code = $sscanf(line, "%d %d %d %d %h", group, flags, latency_min, latency_max, value);
      if (code != 5) continue;
      if (group_count[group] == 0) group_first[group] = index;
      group_count[group]++;
      group_flags[group] = flags;
      group_latency_min[group] = latency_min;
      group_latency_max[group] = latency_max;
      alternative_value[index] = value;
      key = {value[51:40], value[39:0]};
      key_group[key] = group;
      index++;
    end
    $fclose(fd);
  endtask

  task automatic load_stimulus(string path);
    int fd;
    int value;
    int second;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("BENCH FAIL: cannot open %s", path);
      $error("missing case file");
      $finish;
    end
    while ($fgets(line, fd) != 0) begin
      if (line.getc(0) == "#") continue;
      if (line.getc(0) == "G") begin
        if ($sscanf(line, "G drain %d", value) == 1) drain_cycles = value;
        if ($sscanf(line, "G seed %d", value) == 1) random_state = 32'h9E37_79B9 ^ value;
        if ($sscanf(line, "G limit %d", value) == 1) limit_edges = value;
        if ($sscanf(line, "G figures %d", value) == 1) figures = value;
        if ($sscanf(line, "G window %d %d", value, second) == 2) begin
          window_start = value;
          window_end = second;
        end
        continue;
      end
      stimulus.push_back(line);
    end
    $fclose(fd);
  endtask

  // latency bound counted at the output
  // A point sampled at edge S with a LATENCY_MAX of -n is due at edge S + n. Every
  // point taken from that edge up to its own adds one to k, so the bound fails
  // exactly when the output idles while the point is due.
  task automatic check_counted_bound(int group, int latency, longint take_edge);
    int k;
    int bound;
    int margin;
    int idle;
    int newly_idle;
    longint overdue_edge;
    overdue_edge = group_edge[group] - longint'(group_latency_max[group]);
    k = 0;
    idle = 0;
    newly_idle = 0;
    if (take_edge > overdue_edge) begin
      k = taken_by_edge[take_edge - 1] - taken_by_edge[overdue_edge - 1];
      idle = int'(take_edge - overdue_edge) - k;
      for (longint e = overdue_edge; e < take_edge; e++) begin
        if (taken_by_edge[e] == taken_by_edge[e - 1] && !overdue_idle.exists(e)) begin
          overdue_idle[e] = 1'b1;
          newly_idle++;
        end
      end
    end
    bound = -group_latency_max[group] + k;
    margin = bound - latency;
    latency_points++;
    if (latency > latency_worst) latency_worst = latency;
    if (latency < latency_best) latency_best = latency;
    counted_idle += newly_idle;
    if (k > counted_k_max || counted_k_group < 0) begin
      counted_k_max = k;
      counted_k_group = group;
    end
    if (margin < counted_margin_least) begin
      counted_margin_least = margin;
      counted_margin_group = group;
    end
    if (group_section[group] == section) begin
      section_idle += newly_idle;
      if (k > section_k_max) section_k_max = k;
      if (margin < section_margin_least) begin
        section_margin_least = margin;
        section_margin_group = group;
      end
    end
    if (latency < group_latency_min[group] || margin < 0) begin
      report_error($sformatf("point %0d took %0d cycles, allowed %0d to %0d + k = %0d (k %0d, output idle %0d cycles since it was due)",
                             group, latency, group_latency_min[group], -group_latency_max[group], bound,
                             k, idle));
    end
  endtask

  // results of a section with counted bounds, as it ends
  task automatic close_section();
    int taken;
    int dropped;
    int lost;
    if (section_points > 0) begin
      taken = 0;
      dropped = 0;
      lost = 0;
      for (int g = 0; g < groups; g++) begin
        if (group_section[g] != section || group_latency_max[g] >= 0 || !group_issued[g]) continue;
        if (group_matched[g]) taken++;
        else if ((group_flags[g] & MAY_DROP) != 0) dropped++;
        else lost++;
      end
      $display("section \"%s\": %0d points with a counted bound, %0d taken, %0d dropped where allowed, %0d lost, k up to %0d, least margin %0d at point %0d, %0d idle cycles with a point overdue",
               section_name, section_points, taken, dropped, lost, section_k_max, section_margin_least,
               section_margin_group, section_idle);
    end
    section++;
    section_points = 0;
    section_k_max = 0;
    section_margin_least = 1 << 30;
    section_margin_group = -1;
    section_idle = 0;
  endtask

  // take one point from the output
  task automatic take_point(logic [127:0] data, longint take_edge);
    logic [51:0] key;
    logic [127:0] plain;
    int group;
    int latency;
    bit found;
    bit flagged;
    bit expected_flag;
    taken_count++;
    last_take_edge = take_edge;
    if (take_edge >= window_start_edge && window_start_edge >= 0
        && (window_end_edge < 0 || take_edge < window_end_edge)) window_taken++;
    if ($isunknown(data)) begin
      report_error($sformatf("space point with unknown bits %h", data));
      return;
    end
    key = {data[51:40], data[39:0]};
    if (!key_group.exists(key)) begin
      report_error($sformatf("unexpected space point %h", data));
      return;
    end
    group = key_group[key];
    if (verbose) begin
      $display("take edge %0d point %0d sent at edge %0d time %h pixel %h charge %h drift %h depth %h flags %b",
               take_edge, group, group_edge[group], data[39:0], data[51:40], data[67:52], data[91:68],
               data[122:92], data[127:123]);
    end
    if (!group_issued[group]) begin
      report_error($sformatf("point %0d %h left before its packet was sent", group, data));
      return;
    end
    if (group_matched[group]) begin
      report_error($sformatf("point %0d %h delivered twice", group, data));
      return;
    end
    group_matched[group] = 1'b1;
    matched_count++;
    resolved_count++;

    // compare with the allowed values
    plain = data;
    plain[OUT_OF_ORDER] = 1'b0;
    found = 1'b0;
    for (int a = group_first[group]; a < group_first[group] + group_count[group]; a++) begin
      if (alternative_value[a] == plain) found = 1'b1;
    end
    if (!found) begin
      report_error($sformatf("point %0d is %h, expected %h%s", group, plain,
                             alternative_value[group_first[group]],
                             group_count[group] > 1 ? " or another allowed value" : ""));
    end

    // check the out-of-order flag from the output sequence
    flagged = data[OUT_OF_ORDER];
    if (data[TIME_FAULT]) begin
      if (flagged) report_error($sformatf("time-faulted point %0d flagged out of order", group));
    end else begin
      expected_flag = last_valid && time_before(data[39:0], last_time);
      if (flagged != expected_flag) begin
        report_error($sformatf("point %0d at time %h has out-of-order flag %0d, last unflagged time %h",
                               group, data[39:0], flagged, last_time));
      end
      if (expected_flag && (group_flags[group] & IN_ORDER) != 0) begin
        report_error($sformatf("point %0d at time %h left after time %h although its order is guaranteed",
                               group, data[39:0], last_time));
      end
      if (!expected_flag) begin
        last_valid = 1'b1;
        last_time = data[39:0];
      end
    end
    if (flagged) flagged_count++;

    // latency
    latency = int'(take_edge - group_edge[group]);
    if (group_latency_max[group] > 0) begin
      latency_points++;
      if (latency > latency_worst) latency_worst = latency;
      if (latency < latency_best) latency_best = latency;
      if (latency < group_latency_min[group] || latency > group_latency_max[group]) begin
        report_error($sformatf("point %0d took %0d cycles, allowed %0d to %0d", group, latency,
                               group_latency_min[group], group_latency_max[group]));
      end
    end else if (group_latency_max[group] < 0) begin
      check_counted_bound(group, latency, take_edge);
    end
  endtask

  // output monitor, once before each clk edge
  task automatic monitor();
    if (!rst_n) begin
      if (reset_seen && sp_valid !== 1'b0) report_error("sp_valid not low during rst_n");
      if (!reset_seen) begin
        for (int g = 0; g < groups; g++) begin
          if (group_issued[g] && !group_matched[g] && !group_reported[g]
              && (group_flags[g] & MAY_VANISH) != 0) begin
            group_reported[g] = 1'b1;
            resolved_count++;
          end
        end
      end
      reset_seen = 1'b1;
      hold_pending = 1'b0;
      last_valid = 1'b0;
      return;
    end
    reset_seen = 1'b0;
    if (!checking) return;
    if (sp_valid !== 1'b0 && sp_valid !== 1'b1) begin
      report_error("sp_valid unknown");
      return;
    end
    if (hold_pending && (sp_valid !== 1'b1 || sp_data !== hold_data)) begin
      report_error($sformatf("offered point %h withdrawn or changed while sp_ready was low", hold_data));
    end
    if (sp_valid && sp_ready) take_point(sp_data, edge_count + 1);
    hold_pending = sp_valid && !sp_ready;
    hold_data = sp_data;
  endtask

  // drive values for the coming edge
  logic [15:0] next_valid = '0;
  logic [1023:0] next_data = '0;
  int next_groups [$];
  bit next_sync = 1'b0;
  logic [15:0] next_sync_chains = '0;
  logic [23:0] next_sync_local = '0;
  logic [39:0] next_sync_time = '0;
  bit next_trigger = 1'b0;
  logic [39:0] next_trigger_time = '0;

  function automatic logic [63:0] junk_packet();
    logic [63:0] packet;
    packet = {next_random(), next_random()};
    packet[62:61] = 2'b01;
    packet[63] = ~^packet[62:0];
    return packet;
  endfunction

  task automatic drive_edge(bit apply, bit junk);
    logic [31:0] random_word;
    case (ready_mode)
      0: sp_ready = 1'b0;
      1: sp_ready = 1'b1;
      2: sp_ready = (next_random() & 32'hFF) < ready_probability;
      default: sp_ready = ~sp_ready;
    endcase
    monitor();
    chain_valid = '0;
    sync_valid = 1'b0;
    trig_valid = 1'b0;
    if (junk) begin
      random_word = next_random();
      chain_valid = random_word[15:0];
      for (int c = 0; c < 16; c++) chain_data[64 * c +: 64] = junk_packet();
      random_word = next_random();
      sync_valid = random_word[0];
      trig_valid = random_word[1];
      sync_chains = random_word[31:16];
      random_word = next_random();
      sync_local = random_word[23:0];
      sync_time = {random_word[31:24], next_random()};
      random_word = next_random();
      trig_time = {random_word[7:0], next_random()};
    end else if (apply) begin
      chain_valid = next_valid;
      for (int c = 0; c < 16; c++) begin
        if (next_valid[c]) chain_data[64 * c +: 64] = next_data[64 * c +: 64];
      end
      foreach (next_groups[i]) begin
        group_issued[next_groups[i]] = 1'b1;
        group_edge[next_groups[i]] = edge_count + 1;
        group_section[next_groups[i]] = section;
        if (group_latency_max[next_groups[i]] < 0) begin
          section_points++;
          counted_points++;
        end
        issued_count++;
      end
      if (next_sync) begin
        sync_valid = 1'b1;
        sync_chains = next_sync_chains;
        sync_local = next_sync_local;
        sync_time = next_sync_time;
      end
      if (next_trigger) begin
        trig_valid = 1'b1;
        trig_time = next_trigger_time;
      end
      next_valid = '0;
      next_groups.delete();
      next_sync = 1'b0;
      next_trigger = 1'b0;
    end
  endtask

  // one line of the stimulus; returns the stall it starts
  task automatic apply_line(string line, output int stall, output bit finished);
    byte kind;
    int cycle;
    int chain;
    int group;
    int value;
    int second;
    int third;
    logic [63:0] packet;
    logic [39:0] time_value;
    register_op_t op;
    stall = STALL_NONE;
    finished = 1'b0;
    kind = line.getc(0);
    case (kind)
      "P": begin
        void'($sscanf(line, "P %d %d %h %d", cycle, chain, packet, group));
        next_valid[chain] = 1'b1;
        next_data[64 * chain +: 64] = packet;
        if (group >= 0) next_groups.push_back(group);
      end
      "S": begin
        void'($sscanf(line, "S %d %h %h %h", cycle, next_sync_chains, next_sync_local, next_sync_time));
        next_sync = 1'b1;
      end
      "T": begin
        void'($sscanf(line, "T %d %h", cycle, time_value));
        next_trigger = 1'b1;
        next_trigger_time = time_value;
      end
      "K": begin
        void'($sscanf(line, "K %d %d %d", cycle, value, second));
        ready_mode = value;
        ready_probability = second;
      end
      "M": begin
        value = 2;
        while (value < line.len() && line.getc(value) != " ") value++;
        close_section();
        section_name = line.substr(value + 1, line.len() - 2);
        $display("[edge %0d] %s", edge_count, section_name);
      end
      "R": begin
        op.kind = word_char(line, 2);
        op.mask = '1;
        op.limit = ACK_LIMIT;
        case (op.kind)
          "W": void'($sscanf(line, "R %d W %h %h", cycle, op.address, op.data));
          "C": void'($sscanf(line, "R %d C %h %h %h %h %d", cycle, op.address, op.expect_value,
                             op.alternative, op.mask, op.limit));
          "N": void'($sscanf(line, "R %d N %h %h %h %h", cycle, op.address, op.expect_value,
                             op.alternative, op.mask));
          "A": void'($sscanf(line, "R %d A %h %d", cycle, op.address, op.chain));
          "Y": void'($sscanf(line, "R %d Y %d", cycle, op.nanoseconds));
          "T": begin
            void'($sscanf(line, "R %d T %d %d %d %d %d %h %h %h %h", cycle, op.reset_kind, op.lead,
                          op.nanoseconds, op.phase, value, op.address, op.data, op.expect_value,
                          op.alternative));
            op.write = value[0];
          end
          default: report_error({"unknown register operation: ", line});
        endcase
        register_queue.push_back(op);
      end
      "Q": stall = STALL_QUIET;
      "D": begin
        stall = STALL_DRAIN;
        drain_start_edge = edge_count;
      end
      "X": begin
        void'($sscanf(line, "X %d %d %d %d", cycle, value, second, third));
        reset_nanoseconds = value;
        reset_register_side = second[1];
        reset_junk = third[0];
        stall = STALL_RESET;
      end
      "E": finished = 1'b1;
      default: report_error({"unknown stimulus line: ", line});
    endcase
  endtask

  task automatic pulse_resets(bit core, bit register_side, real nanoseconds);
    if (core) rst_n = 1'b0;
    if (register_side) begin
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
    end
    #(nanoseconds);
    if (core) rst_n = 1'b1;
    if (register_side) reg_rst_n = 1'b1;
  endtask

  function automatic bit quiet_now();
    return register_queue.size() == 0 && !register_busy && rst_n && reg_rst_n
           && core_released >= 4 && register_released >= 4;
  endfunction

  task automatic drain_report();
    for (int g = 0; g < groups; g++) begin
      if (group_issued[g] && !group_matched[g] && !group_reported[g]
          && (group_flags[g] & (MAY_DROP | MAY_VANISH)) == 0) begin
        report_error($sformatf("point %0d still missing %0d cycles after the output went quiet",
                               g, drain_cycles));
        group_reported[g] = 1'b1;
      end
    end
  endtask

  // final accounting
  task automatic finish_case();
    int lost;
    int dropped;
    int lost_by_chain;
    real throughput;
    close_section();
    lost = 0;
    dropped = 0;
    for (int c = 0; c < 16; c++) drops_missing[c] = 0;
    for (int g = 0; g < groups; g++) begin
      if (group_matched[g]) continue;
      if (!group_issued[g]) begin
        report_error($sformatf("point %0d was never sent", g));
        continue;
      end
      if ((group_flags[g] & MAY_VANISH) != 0) continue;
      lost++;
      if ((group_flags[g] & MAY_DROP) != 0) begin
        drops_missing[alternative_value[group_first[g]][51:48]]++;
        dropped++;
      end else if (!group_reported[g]) begin
        report_error($sformatf("point %0d %h lost", g, alternative_value[group_first[g]]));
      end
    end
    for (int c = 0; c < 16; c++) begin
      lost_by_chain = 0;
      for (int g = 0; g < groups; g++) begin
        if (!group_matched[g] && (group_flags[g] & MAY_VANISH) == 0
            && alternative_value[group_first[g]][51:48] == c) lost_by_chain++;
      end
      if (lost_by_chain != 0 || drops_read[c] != 0) begin
        $display("chain %0d: %0d points missing, %0d lane drops and %0d reorder drops counted", c,
                 lost_by_chain, lane_drops_read[c], drops_read[c] - lane_drops_read[c]);
      end
      if (drops_read[c] != drops_missing[c]) begin
        report_error($sformatf("chain %0d lost %0d droppable points but counted %0d drops",
                               c, drops_missing[c], drops_read[c]));
      end
    end
    $display("points: %0d expected, %0d sent, %0d delivered, %0d flagged out of order, %0d dropped where allowed, %0d lost otherwise",
             groups, issued_count, matched_count, flagged_count, dropped, lost - dropped);
    if ((figures & FIGURE_THROUGHPUT) != 0 && window_end_edge > window_start_edge && window_start_edge >= 0) begin
      throughput = real'(window_taken) / real'(window_end_edge - window_start_edge);
      $display("steady window from edge %0d to %0d", window_start_edge, window_end_edge);
      $display("FIGURE sp_per_cycle %0.4f", throughput);
      $display("FIGURE window_start_ns %0.1f", real'(window_start_edge) * period_ns);
      $display("FIGURE window_end_ns %0.1f", real'(window_end_edge) * period_ns);
    end
    if ((figures & FIGURE_LOST) != 0) $display("FIGURE lost_hits %0d", lost);
    if ((figures & FIGURE_LATENCY) != 0) begin
      $display("latency from %0d to %0d cycles over %0d points", latency_best, latency_worst, latency_points);
      $display("FIGURE latency_cycles %0d", latency_worst);
    end
    if (counted_points > 0) begin
      $display("counted bounds: %0d points, largest k %0d at point %0d, least margin %0d cycles at point %0d, %0d idle cycles with a point overdue",
               counted_points, counted_k_max, counted_k_group, counted_margin_least, counted_margin_group,
               counted_idle);
    end
    $display("FIGURE cycles %0d", edge_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
      $error("testbench found %0d errors", error_count);
    end
    $finish;
  endtask

  // stimulus on clk
  initial begin
    int stall;
    int virtual_cycle;
    bit finished;
    bit ending;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    chain_valid = '0;
    chain_data = '0;
    sp_ready = 1'b0;
    trig_valid = 1'b0;
    trig_time = '0;
    sync_valid = 1'b0;
    sync_chains = '0;
    sync_local = '0;
    sync_time = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int c = 0; c < 16; c++) begin
      drops_read[c] = 0;
      lane_drops_read[c] = 0;
    end

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.8125;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("errors=%d", errors_shown));
    $display("case %s from %s, clk period %0.4f ns", test_name, case_folder, period_ns);
    load_expected({case_folder, "/", test_name, ".exp"});
    load_stimulus({case_folder, "/", test_name, ".stim"});
    $display("%0d expected points, %0d stimulus lines, drain after %0d quiet cycles, watchdog at %0d cycles",
             groups, stimulus.size(), drain_cycles, limit_edges);

    // Pulse both resets twice at power-on. A random start can leave an
    // internal reset already low, and flops on gated clocks then see no
    // reset edge until the second pulse.
    for (int pulse = 0; pulse < 2; pulse++) begin
      #1;
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      powering_up = pulse == 1;
      #250;
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
      do @(negedge clk); while (core_released < 4 || register_released < 4);
    end
    if (reg_ack !== 1'b0 || reg_rdata !== '0) report_error("reg_ack or reg_rdata not low after reset");
    checking = 1'b1;
    started = 1'b1;
    powering_up = 1'b0;

    stall = STALL_NONE;
    virtual_cycle = 0;
    finished = 1'b0;
    ending = 1'b0;
    forever begin
      @(negedge clk);
      if (edge_count > limit_edges) begin
        report_error($sformatf("watchdog: no end after %0d edges", limit_edges));
        finish_case();
      end
      if (edge_count % 5000 == 0) begin
        $display("[edge %0d] cycle %0d of the case, %0d points delivered", edge_count, virtual_cycle,
                 matched_count);
      end

      // a stall holds the stimulus
      if (stall == STALL_QUIET && quiet_now()) stall = STALL_NONE;
      if (stall == STALL_RESET && rst_n && core_released >= 4
          && (!reset_register_side || (reg_rst_n && register_released >= 4))) stall = STALL_NONE;
      if (stall == STALL_DRAIN) begin
        if (resolved_count == issued_count) stall = STALL_NONE;
        else if (edge_count - last_take_edge >= drain_cycles
                 && edge_count - drain_start_edge >= drain_cycles) begin
          drain_report();
          stall = STALL_NONE;
        end
      end
      if (stall != STALL_NONE) begin
        drive_edge(1'b0, stall == STALL_RESET && reset_junk && !rst_n);
        continue;
      end
      if (ending) begin
        drive_edge(1'b0, 1'b0);
        if (quiet_now()) finish_case();
        continue;
      end

      // collect this cycle's lines
      if (virtual_cycle == window_start) window_start_edge = edge_count + 1;
      if (virtual_cycle == window_end) window_end_edge = edge_count + 1;
      while (line_index < stimulus.size() && line_cycle(stimulus[line_index]) <= virtual_cycle) begin
        apply_line(stimulus[line_index], stall, finished);
        line_index++;
        if (finished) ending = 1'b1;
        if (stall != STALL_NONE) break;
      end
      if (line_index >= stimulus.size()) ending = 1'b1;
      if (stall == STALL_RESET) begin
        fork
          pulse_resets(1'b1, reset_register_side, reset_nanoseconds);
        join_none
        #0;
        drive_edge(1'b0, reset_junk);
        continue;
      end
      if (stall != STALL_NONE) begin
        drive_edge(1'b0, 1'b0);
        continue;
      end
      drive_edge(1'b1, 1'b0);
      virtual_cycle++;
    end
  end

  // quiet outputs from the second power-on pulse until the case starts
  always @(negedge clk) begin
    if (powering_up && sp_valid !== 1'b0) report_error($sformatf("sp_valid is %b at power-on", sp_valid));
  end

  always @(negedge reg_clk) begin
    if (powering_up && (reg_ack !== 1'b0 || reg_rdata !== '0)) begin
      report_error($sformatf("reg_ack %b, reg_rdata %h at power-on", reg_ack, reg_rdata));
    end
  end

  // reg_ack stays low between transfers
  always @(negedge reg_clk) begin
    if (started && !register_busy && reg_rst_n && register_released >= 4 && reg_ack !== 1'b0) begin
      report_error($sformatf("reg_ack is %b with no transfer", reg_ack));
    end
  end

  // register requester on reg_clk
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          input int limit, output logic [31:0] read_data, output bit abandoned);
    int waited;
    abandoned = 1'b0;
    read_data = '0;
    if (reg_ack !== 1'b0) report_error($sformatf("reg_ack is %b before a request", reg_ack));
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (!reg_rst_n) begin
        abandoned = 1'b1;
        return;
      end
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) report_error("reg_ack unknown");
      if (waited == limit + 1 && limit < ACK_LIMIT) begin
        report_error($sformatf("access to %h not acknowledged within %0d reg_clk cycles", address, limit));
      end
      if (waited > ACK_LIMIT) begin
        report_error($sformatf("no reg_ack for access to %h after %0d reg_clk cycles", address, waited));
        reg_req = 1'b0;
        return;
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (!reg_rst_n) return;
      if (reg_ack === 1'b1 && !write && reg_rdata !== read_data) begin
        report_error($sformatf("reg_rdata changed from %h to %h while reg_ack was high", read_data, reg_rdata));
      end
      if (waited > ACK_LIMIT) begin
        report_error($sformatf("reg_ack stays high after access to %h", address));
        return;
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic check_read(register_op_t op, logic [31:0] read_data);
    if ((read_data & op.mask) !== (op.expect_value & op.mask)
        && (read_data & op.mask) !== (op.alternative & op.mask)) begin
      if (op.expect_value == op.alternative) begin
        report_error($sformatf("read of %h gave %h, expected %h (mask %h)", op.address, read_data,
                               op.expect_value, op.mask));
      end else begin
        report_error($sformatf("read of %h gave %h, expected %h or %h (mask %h)", op.address,
                               read_data, op.expect_value, op.alternative, op.mask));
      end
    end
  endtask

  // a reset pulse placed in a chosen reg_clk cycle of a transfer
  task automatic transfer_with_reset(register_op_t op);
    int step;
    int reset_step;
    int request_step;
    int state;
    bit core;
    bit register_side;
    bit abandoned;
    logic [31:0] read_data;
    core = op.reset_kind != 1;
    register_side = op.reset_kind != 0;
    reset_step = op.lead >= 0 ? op.lead : 0;
    request_step = op.lead >= 0 ? 0 : -op.lead;
    state = 0;
    step = 0;
    abandoned = 1'b0;
    read_data = '0;
    forever begin
      if (step == reset_step) begin
        fork
          begin
            #(op.phase);
            pulse_resets(core, register_side, op.nanoseconds);
          end
        join_none
      end
      if (state == 0 && step == request_step) begin
        reg_write = op.write;
        reg_addr = op.address;
        reg_wdata = op.data;
        reg_req = 1'b1;
        state = 1;
      end else if (state == 1 && reg_ack === 1'b1) begin
        read_data = reg_rdata;
        reg_req = 1'b0;
        state = 2;
      end else if (state == 2 && reg_ack === 1'b0) begin
        state = 3;
      end
      if (state == 3 && step > reset_step + 1 && rst_n && reg_rst_n && core_released >= 4
          && register_released >= 4) break;
      if (step > ACK_LIMIT) begin
        report_error($sformatf("transfer to %h with a reset in cycle %0d did not end", op.address, op.lead));
        reg_req = 1'b0;
        break;
      end
      @(negedge reg_clk);
      step++;
      if (!reg_rst_n) begin
        if ((reg_ack !== 1'b0 || reg_rdata !== '0) && step > reset_step + 1) begin
          report_error("reg_ack or reg_rdata not low during reg_rst_n");
        end
        abandoned = 1'b1;
        state = 3;
      end
    end
    if (!abandoned && !op.write) check_read(op, read_data);
  endtask

  initial begin
    register_op_t op;
    logic [31:0] read_data;
    bit abandoned;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    wait (started);
    forever begin
      if (register_queue.size() != 0 && reg_rst_n && register_released >= 4) begin
        op = register_queue.pop_front();
        register_busy = 1'b1;
        case (op.kind)
          "W": begin
            transfer(1'b1, op.address, op.data, op.limit, read_data, abandoned);
            if (abandoned) report_error($sformatf("write of %h abandoned by reg_rst_n", op.address));
          end
          "C", "N", "A": begin
            transfer(1'b0, op.address, '0, op.limit, read_data, abandoned);
            if (abandoned) report_error($sformatf("read of %h abandoned by reg_rst_n", op.address));
            else if (op.kind == "C") check_read(op, read_data);
            else if (op.kind == "A") begin
              drops_read[op.chain] += read_data;
              if (op.address[4:2] == 3'd5) lane_drops_read[op.chain] += read_data;
            end
            else if ((read_data & op.mask) < op.expect_value || (read_data & op.mask) > op.alternative) begin
              report_error($sformatf("read of %h gave %h, expected %h to %h (mask %h)", op.address,
                                     read_data & op.mask, op.expect_value, op.alternative, op.mask));
            end
          end
          "Y": begin
            pulse_resets(1'b0, 1'b1, op.nanoseconds);
            do @(negedge reg_clk); while (register_released < 4);
          end
          "T": transfer_with_reset(op);
          default: ;
        endcase
        register_busy = 1'b0;
        continue;
      end
      @(negedge reg_clk);
    end
  end

endmodule
