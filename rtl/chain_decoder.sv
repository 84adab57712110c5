// Chain packet decoder
module chain_decoder
  import zurna_pkg::*;
(
  input  logic clk,
  // table reset, taken as a synchronous reset because decoded_valid reaches
  // the table macros' pins through the lanes (zurna_hag)
  input  logic reset_n,
  input  logic chain_valid,
  input  logic [63:0] chain_data,
  output logic decoded_valid,
  output logic [23:0] decoded_stamp,
  output logic [7:0] decoded_pixel_low,
  output logic [7:0] decoded_adc,
  output logic packet,
  output logic config_reply,
  output logic error
);

  logic port_valid;
  logic [63:0] port_data;
  logic parity_good;
  logic [1:0] packet_type;
  logic type_data;
  logic type_config;

  // register the port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= chain_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= chain_data;
  end

  // check parity and type
  assign parity_good = ^port_data;
  assign packet_type = port_data[PKT_TYPE_HI:PKT_TYPE_LO];
  assign type_data = packet_type == TYPE_DATA;
  assign type_config = packet_type == TYPE_CONFIG;

  // register the decoded fields
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decoded_valid <= 1'b0;
      config_reply <= 1'b0;
      error <= 1'b0;
    end else begin
      decoded_valid <= port_valid & parity_good & type_data;
      config_reply <= port_valid & parity_good & type_config;
      error <= port_valid & ~(parity_good & (type_data | type_config));
    end
  end

  always_ff @(posedge clk) begin
    decoded_stamp <= port_data[PKT_STAMP_HI:PKT_STAMP_LO];
    decoded_pixel_low <= {port_data[PKT_CHIP_LO+1:PKT_CHIP_LO], port_data[PKT_CHANNEL_HI:PKT_CHANNEL_LO]};
    decoded_adc <= port_data[PKT_ADC_HI:PKT_ADC_LO];
  end

  // count data packets from the valid flop, not from a twin register
  assign packet = decoded_valid;

endmodule
