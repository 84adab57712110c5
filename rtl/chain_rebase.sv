// Chain rebase to tile time
module chain_rebase
  import zurna_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  input  logic sync_load,
  input  logic [23:0] sync_local,
  input  logic [39:0] sync_time,
  input  logic decoded_valid,
  input  logic [23:0] decoded_stamp,
  input  logic [7:0] decoded_pixel_low,
  input  logic [7:0] decoded_adc,
  input  logic [31:0] reference_lifetime,
  output logic rebased_valid,
  output lane_hit_t rebased,
  output logic reference_valid,
  output logic time_fault
);

  logic [23:0] reference_local;
  logic [39:0] reference_time;
  logic [31:0] reference_age;
  logic [23:0] distance;
  logic [39:0] tile_time;
  logic expired;
  logic faulted;

  // load the reference
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reference_valid <= 1'b0;
    end else if (sync_load) begin
      reference_valid <= 1'b1;
    end
  end

  logic reference_clk;

  clock_gate u_reference_gate (
    .clk(clk),
    .enable(sync_load),
    .test_mode(test_mode),
    .gated_clk(reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    reference_local <= sync_local;
    reference_time <= sync_time;
  end

  // count the reference age
  // The age restarts at 0 on the edge that loads the reference, so while a
  // packet sits in the decode register the age equals its sampling edge
  // minus that of the sync.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reference_age <= '0;
    end else if (sync_load) begin
      reference_age <= '0;
    end else if (reference_age != '1) begin
      reference_age <= reference_age + 32'd1;
    end
  end

  // add the signed distance
  assign distance = decoded_stamp - reference_local;
  assign tile_time = reference_time + {{16{distance[23]}}, distance};

  // fault on no reference or an old one
  assign expired = reference_age > reference_lifetime;
  assign faulted = ~reference_valid | expired;

  // form the lane hit
  assign rebased_valid = decoded_valid;
  assign rebased.time_stamp = faulted ? {16'b0, decoded_stamp} : tile_time;
  assign rebased.pixel_low = decoded_pixel_low;
  assign rebased.adc = decoded_adc;
  assign rebased.time_fault = faulted;

  // flag each faulted hit
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      time_fault <= 1'b0;
    end else begin
      time_fault <= decoded_valid & faulted;
    end
  end

endmodule
