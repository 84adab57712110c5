// Zurna-HAG hit concentrator
module zurna_hag
  import zurna_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // chain ports
  input  logic [CHAINS-1:0] chain_valid,
  input  logic [64*CHAINS-1:0] chain_data,

  // space points
  output logic sp_valid,
  output logic [127:0] sp_data,
  input  logic sp_ready,

  // trigger and sync
  input  logic trig_valid,
  input  logic [TIME_BITS-1:0] trig_time,
  input  logic sync_valid,
  input  logic [CHAINS-1:0] sync_chains,
  input  logic [23:0] sync_local,
  input  logic [TIME_BITS-1:0] sync_time,

  // register port
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // test
  input  logic test_mode,
  input  logic scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  logic reset_n;
  logic reg_reset_n;
  logic table_reset_n;

  logic sync_valid_q;
  logic [CHAINS-1:0] sync_chains_q;
  logic [23:0] sync_local_q;
  logic [TIME_BITS-1:0] sync_time_q;
  epoch_t now_epoch;
  logic now_valid;

  logic [CHAINS-1:0] decoded_valid;
  logic [CHAINS-1:0][23:0] decoded_stamp;
  logic [CHAINS-1:0][7:0] decoded_pixel_low;
  logic [CHAINS-1:0][7:0] decoded_adc;

  logic [CHAINS-1:0] rebased_valid;
  lane_hit_t [CHAINS-1:0] rebased;
  logic [CHAINS-1:0] reference_valid;

  logic [LANES-1:0] lane_hit_valid;
  logic [LANES-1:0] lane_hit_chain;
  hit_t [LANES-1:0] lane_hit;
  logic [LANES-1:0] table_request;
  logic table_write;
  logic [8:0] table_index;
  logic [31:0] table_wdata;
  logic [LANES-1:0] table_done;
  logic [LANES-1:0][31:0] table_rdata;

  logic [CHAINS-1:0] insert_valid;
  hit_t [CHAINS-1:0] insert_hit;
  logic [CHAINS-1:0] leaf_present;
  logic [CHAINS-1:0] leaf_offer;
  hit_t [CHAINS-1:0] leaf_hit;
  logic [CHAINS-1:0][TIME_BITS-1:0] leaf_bound;
  logic [CHAINS-1:0] leaf_take;
  logic [CHAINS-1:0][TIME_BITS-1:0] newest;
  logic [CHAINS-1:0] newest_valid;
  logic [CHAINS-1:0] holding;
  logic [TIME_BITS-1:0] lateness_term;
  logic lateness_term_valid;

  logic merged_valid;
  hit_t merged_hit;
  logic merged_ready;
  logic point_valid;
  logic [127:0] point;
  logic point_ready;
  logic [TIME_BITS-1:0] last_released;
  logic last_released_valid;
  logic [9:0] fill_level;

  logic core_request;
  logic core_write;
  logic [15:0] core_address;
  logic [31:0] core_wdata;
  logic core_done;
  logic [31:0] core_rdata;
  settings_t settings;
  chain_events_t [CHAINS-1:0] events;

  logic [CHAINS-1:0] packet_event;
  logic [CHAINS-1:0] config_reply_event;
  logic [CHAINS-1:0] error_event;
  logic [CHAINS-1:0] time_fault_event;
  logic [CHAINS-1:0] masked_event;
  logic [CHAINS-1:0] lane_drop_event;
  logic [CHAINS-1:0] reorder_drop_event;

  // resets
  reset_sync u_core_reset (
    .clk(clk),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(reset_n)
  );

  reset_sync u_reg_reset (
    .clk(reg_clk),
    .reset_in_n(reg_rst_n),
    .test_mode(test_mode),
    .reset_out_n(reg_reset_n)
  );

  // The table macros' enable, write enable, read enable and address are
  // formed from registers of the chain decoders, the calibration lanes and
  // the table request. Those registers take table_reset_n as a synchronous
  // reset, so the reset reaches the macros' pins only through clk edges, on
  // timed paths. table_reset_n is reset_n passed through two more flops: it
  // falls after the second edge after reset_n falls, so the registers clear
  // at the third, and it rises after the second edge after reset_n rises, so
  // they run from the third.
  logic [1:0] table_reset_stage;

  always_ff @(posedge clk) begin
    table_reset_stage <= {table_reset_stage[0], reset_n};
  end

  // scan controls the reset from its port, as reset_sync does
  assign table_reset_n = test_mode ? rst_n : table_reset_stage[1];

  // sync port register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sync_valid_q <= 1'b0;
      sync_chains_q <= '0;
      sync_local_q <= '0;
      sync_time_q <= '0;
    end else begin
      sync_valid_q <= sync_valid;
      sync_chains_q <= sync_chains;
      sync_local_q <= sync_local;
      sync_time_q <= sync_time;
    end
  end

  // Epoch of the newest sync time, against which every kept time expires
  // (time_expired of zurna_pkg)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      now_epoch <= '0;
      now_valid <= 1'b0;
    end else if (sync_valid_q) begin
      now_epoch <= sync_time_q[TIME_BITS-1:EPOCH_LO];
      now_valid <= 1'b1;
    end
  end

  // chain front ends
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    chain_decoder u_decoder (
      .clk(clk),
      .reset_n(table_reset_n),
      .chain_valid(chain_valid[chain]),
      .chain_data(chain_data[64*chain +: 64]),
      .decoded_valid(decoded_valid[chain]),
      .decoded_stamp(decoded_stamp[chain]),
      .decoded_pixel_low(decoded_pixel_low[chain]),
      .decoded_adc(decoded_adc[chain]),
      .packet(packet_event[chain]),
      .config_reply(config_reply_event[chain]),
      .error(error_event[chain])
    );

    chain_rebase u_rebase (
      .clk(clk),
      .reset_n(reset_n),
      .test_mode(test_mode),
      .sync_load(sync_valid_q & sync_chains_q[chain]),
      .sync_local(sync_local_q),
      .sync_time(sync_time_q),
      .decoded_valid(decoded_valid[chain]),
      .decoded_stamp(decoded_stamp[chain]),
      .decoded_pixel_low(decoded_pixel_low[chain]),
      .decoded_adc(decoded_adc[chain]),
      .reference_lifetime(settings.reference_lifetime),
      .rebased_valid(rebased_valid[chain]),
      .rebased(rebased[chain]),
      .reference_valid(reference_valid[chain]),
      .time_fault(time_fault_event[chain])
    );
  end

  // calibration lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cal_lane #(
      .LANE(lane)
    ) u_lane (
      .clk(clk),
      .reset_n(table_reset_n),
      .test_mode(test_mode),
      .rebased_valid(rebased_valid[2*lane +: 2]),
      .rebased(rebased[2*lane +: 2]),
      .table_request(table_request[lane]),
      .table_write(table_write),
      .table_index(table_index),
      .table_wdata(table_wdata),
      .table_done(table_done[lane]),
      .table_rdata(table_rdata[lane]),
      .hit_valid(lane_hit_valid[lane]),
      .hit_chain(lane_hit_chain[lane]),
      .hit(lane_hit[lane]),
      .masked(masked_event[2*lane +: 2]),
      .lane_drop(lane_drop_event[2*lane +: 2])
    );

    assign insert_valid[2*lane] = lane_hit_valid[lane] & !lane_hit_chain[lane];
    assign insert_valid[2*lane+1] = lane_hit_valid[lane] & lane_hit_chain[lane];
    assign insert_hit[2*lane] = lane_hit[lane];
    assign insert_hit[2*lane+1] = lane_hit[lane];
  end

  // Copy the window setting next to each group of four reorder buffers, because the setting
  // register sits in the register file, across the die from most chains.
  logic [CHAINS/4-1:0][31:0] window_copy;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      window_copy <= '0;
    end else begin
      window_copy <= {(CHAINS/4){settings.reorder_window}};
    end
  end

  // reorder buffers
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_reorder
    reorder_buffer #(
      .CHAIN(chain)
    ) u_reorder (
      .clk(clk),
      .reset_n(reset_n),
      .test_mode(test_mode),
      .insert_valid(insert_valid[chain]),
      .insert_hit(insert_hit[chain]),
      .chain_enable(settings.chain_enable[chain]),
      .reference_valid(reference_valid[chain]),
      .reorder_window(window_copy[chain / 4]),
      .idle_timeout(settings.idle_timeout),
      .lateness_term(lateness_term),
      .lateness_term_valid(lateness_term_valid),
      .last_released(last_released),
      .last_released_valid(last_released_valid),
      .now_epoch(now_epoch),
      .now_valid(now_valid),
      .leaf_present(leaf_present[chain]),
      .leaf_offer(leaf_offer[chain]),
      .leaf_hit(leaf_hit[chain]),
      .leaf_bound(leaf_bound[chain]),
      .leaf_take(leaf_take[chain]),
      .newest(newest[chain]),
      .newest_valid(newest_valid[chain]),
      .holding(holding[chain]),
      .reorder_drop(reorder_drop_event[chain])
    );
  end

  // merge
  merge_tree u_merge (
    .clk(clk),
    .reset_n(reset_n),
    .leaf_present(leaf_present),
    .leaf_offer(leaf_offer),
    .leaf_hit(leaf_hit),
    .leaf_holding(holding),
    .leaf_bound(leaf_bound),
    .leaf_take(leaf_take),
    .newest(newest),
    .newest_valid(newest_valid),
    .lateness_limit(settings.lateness_limit),
    .out_valid(merged_valid),
    .out_hit(merged_hit),
    .out_ready(merged_ready),
    .lateness_term(lateness_term),
    .lateness_term_valid(lateness_term_valid)
  );

  // depth and output
  depth_unit u_depth (
    .clk(clk),
    .reset_n(reset_n),
    .in_valid(merged_valid),
    .in_hit(merged_hit),
    .in_ready(merged_ready),
    .trig_valid(trig_valid),
    .trig_time(trig_time),
    .drift_min(settings.drift_min),
    .drift_max(settings.drift_max),
    .depth_factor(settings.depth_factor),
    .now_epoch(now_epoch),
    .now_valid(now_valid),
    .out_valid(point_valid),
    .out_point(point),
    .out_ready(point_ready),
    .last_released(last_released),
    .last_released_valid(last_released_valid)
  );

  output_fifo u_output (
    .clk(clk),
    .reset_n(reset_n),
    .test_mode(test_mode),
    .in_valid(point_valid),
    .in_point(point),
    .in_ready(point_ready),
    .sp_valid(sp_valid),
    .sp_data(sp_data),
    .sp_ready(sp_ready),
    .fill_level(fill_level)
  );

  // register path
  reg_bridge u_reg_bridge (
    .reg_clk(reg_clk),
    .reg_reset_n(reg_reset_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .reset_n(reset_n),
    .core_done(core_done),
    .core_rdata(core_rdata),
    .core_request(core_request),
    .core_write(core_write),
    .core_address(core_address),
    .core_wdata(core_wdata)
  );

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_events
    assign events[chain].packet = packet_event[chain];
    assign events[chain].config_reply = config_reply_event[chain];
    assign events[chain].error = error_event[chain];
    assign events[chain].masked = masked_event[chain];
    assign events[chain].time_fault = time_fault_event[chain];
    assign events[chain].lane_drop = lane_drop_event[chain];
    assign events[chain].reorder_drop = reorder_drop_event[chain];
  end

  reg_file u_reg_file (
    .clk(clk),
    .reset_n(reset_n),
    .table_reset_n(table_reset_n),
    .test_mode(test_mode),
    .core_request(core_request),
    .core_write(core_write),
    .core_address(core_address),
    .core_wdata(core_wdata),
    .core_done(core_done),
    .core_rdata(core_rdata),
    .events(events),
    .fill_level(fill_level),
    .holding(holding),
    .table_request(table_request),
    .table_write(table_write),
    .table_index(table_index),
    .table_wdata(table_wdata),
    .table_done(table_done),
    .table_rdata(table_rdata),
    .settings(settings)
  );

  // scan outputs stay low until the chains are stitched
  assign scan_out = '0;

endmodule
