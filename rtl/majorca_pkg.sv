// Majorca-RS shared constants
package majorca_pkg;

  // ring geometry
  localparam int RING_STOPS = 24;
  localparam int STOP_W = 5;
  localparam int NODE_W = 6;
  localparam int QUADRANT_STOPS = 6;
  localparam int BRIDGE_POSITION = 2;

  // flit payloads
  localparam int DATA_W = 320;
  localparam int ADDR_W = 80;

  // token protocol
  localparam int HISTORY = 25;
  localparam int TOKEN_REACH = 12;
  localparam int BRIDGE_TOKEN_REACH = 3;
  localparam int STARVE_REACH = 12;
  localparam int THRESHOLD_W = 8;
  localparam int THRESHOLD_FLOOR = 40;
  localparam int THRESHOLD_RESET = 64;

  // buffer depths
  localparam int ADDR_EJECT_DEPTH = 8;
  localparam int DATA_EJECT_DEPTH = 64;
  localparam int BRIDGE_DATA_DEPTH = 128;
  localparam int BRIDGE_ADDR_DEPTH = 8;
  localparam int INJECT_DEPTH = 2;
  localparam int INGRESS_DEPTH = 8;
  localparam int LINK_SETTLE = 16;

  // register port
  localparam int REG_ADDR_W = 10;
  localparam int REG_OFFSET_W = 7;
  localparam int REG_DATA_W = 32;
  // widest field of a ring-stop slice (Majorca-RS interface, Registers);
  // the stop drives its read data above it to zero
  localparam int STOP_FIELD_W = 8;

  // scan
  localparam int STOP_CHAINS = 8;
  localparam int QUADRANT_CHAINS = 16;

endpackage
