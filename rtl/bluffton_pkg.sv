// Sizes and word codes shared by the core units
package bluffton_pkg;

  localparam int COLUMNS = 8;
  localparam int REGIONS = 4;
  localparam int QUEUE_DEPTH = 16;
  localparam int FIFO_WORDS = 512;
  localparam int AGE_LIMIT = 120;

  localparam logic [1:0] WEST_IDLE = 2'b00;
  localparam logic [1:0] WEST_HIT = 2'b01;
  localparam logic [1:0] WEST_TRIGGER = 2'b10;

  localparam logic [1:0] EAST_HIT = 2'b01;
  localparam logic [1:0] EAST_HEADER = 2'b10;
  localparam logic [1:0] EAST_TRAILER = 2'b11;

  localparam logic [15:0] CHIP_ID = 16'hB1EC;
  localparam logic [6:0] WINDOW_RESET = 7'd8;
  localparam logic [15:0] CROSSING_STEP_RESET = 16'd22216;

endpackage
