// Zurna-HAG shared types
package zurna_pkg;

  localparam int CHAINS = 16;
  localparam int LANES = 8;
  localparam int REORDER_DEPTH = 4;
  localparam int TIME_BITS = 40;
  localparam int PIXEL_BITS = 12;
  localparam int CHARGE_BITS = 16;
  localparam int COUNTERS = 7;

  // packet fields
  localparam int PKT_PARITY = 63;
  localparam int PKT_TYPE_HI = 62;
  localparam int PKT_TYPE_LO = 61;
  localparam int PKT_CHIP_LO = 53;
  localparam int PKT_CHANNEL_HI = 52;
  localparam int PKT_CHANNEL_LO = 47;
  localparam int PKT_STAMP_HI = 46;
  localparam int PKT_STAMP_LO = 23;
  localparam int PKT_ADC_HI = 22;
  localparam int PKT_ADC_LO = 15;

  localparam logic [1:0] TYPE_DATA = 2'b01;
  localparam logic [1:0] TYPE_CONFIG = 2'b10;

  // space point fields
  localparam int SP_TIME_LO = 0;
  localparam int SP_PIXEL_LO = 40;
  localparam int SP_CHARGE_LO = 52;
  localparam int SP_DRIFT_LO = 68;
  localparam int SP_DEPTH_LO = 92;
  localparam int SP_TIME_FAULT = 123;
  localparam int SP_OUT_OF_ORDER = 124;
  localparam int SP_OUTSIDE_WINDOW = 125;
  localparam int SP_NO_TRIGGER = 126;
  localparam int SP_SATURATED = 127;

  // hit after calibration, as held in a reorder buffer
  typedef struct packed {
    logic [TIME_BITS-1:0] time_stamp;
    logic [PIXEL_BITS-1:0] pixel;
    logic [CHARGE_BITS-1:0] charge;
    logic time_fault;
    logic saturated;
  } hit_t;

  // hit after rebase, waiting in a lane queue
  typedef struct packed {
    logic [TIME_BITS-1:0] time_stamp;
    logic [7:0] pixel_low;
    logic [7:0] adc;
    logic time_fault;
  } lane_hit_t;

  // settings from the register file
  typedef struct packed {
    logic [CHAINS-1:0] chain_enable;
    logic [31:0] reorder_window;
    logic [31:0] lateness_limit;
    logic [31:0] idle_timeout;
    logic [31:0] reference_lifetime;
    logic [23:0] drift_min;
    logic [23:0] drift_max;
    logic [14:0] depth_factor;
  } settings_t;

  // per-chain counter events, one cycle each
  typedef struct packed {
    logic reorder_drop;
    logic lane_drop;
    logic time_fault;
    logic masked;
    logic error;
    logic config_reply;
    logic packet;
  } chain_events_t;

  // a before b, modulo 2^40
  function automatic logic time_before(input logic [TIME_BITS-1:0] a, input logic [TIME_BITS-1:0] b);
    logic [TIME_BITS-1:0] difference;
    difference = a - b;
    return difference[TIME_BITS-1];
  endfunction

  // Times that the block keeps expire against the newest sync time, counted in
  // epochs of 2^36 ticks: a kept time has expired when the newest sync time's
  // epoch is 2 to 7 epochs after its own. It has then lain at least 2^36 + 1
  // ticks behind that time, and it expires at the latest 2^37 ticks behind it,
  // well before the order of two times breaks at 2^39.
  localparam int EPOCH_LO = 36;
  localparam int EPOCH_BITS = TIME_BITS - EPOCH_LO;

  typedef logic [EPOCH_BITS-1:0] epoch_t;

  function automatic logic time_expired(input epoch_t now, input logic [TIME_BITS-1:0] kept);
    epoch_t gap;
    gap = now - kept[TIME_BITS-1:EPOCH_LO];
    return !gap[EPOCH_BITS-1] && (gap[EPOCH_BITS-2:1] != '0);
  endfunction

endpackage
