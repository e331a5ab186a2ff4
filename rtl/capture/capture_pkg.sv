package capture_pkg;

  localparam int LANES = 17;
  localparam int FRAME_LANE = 16;

  localparam logic [6:0] FRAME_WORD = 7'b1111000;

  // user test pattern, lane 0 of a channel sends 13:7 and lane 1 sends 6:0
  localparam logic [13:0] TRAIN_PATTERN = 14'b1011001_0100110;

  // frame lane bit delay, so data lanes can sit 3 bits either side of it
  localparam logic [2:0] FRAME_SLIP = 3'd3;

  localparam int FIFO_DEPTH_LOG2 = 4;
  localparam int FIFO_START = 3;

endpackage
