package smlc_pkg;

  // sizes
  localparam int TAG_BITS = 8;
  localparam int ID_BITS = 8;
  localparam int LINE_ADDR_BITS = 34;
  localparam int WBUF_LINES = 128;
  localparam int ROB_LINES = 64;
  localparam int REPLAY_SLOTS = 32;
  localparam int WINDOW_MAX = 31;
  localparam int STATUS_INTERVAL = 256;

  // flit types, first two bits
  localparam logic [1:0] FLIT_READ = 2'b00;
  localparam logic [1:0] FLIT_CONTROL = 2'b01;
  localparam logic [1:0] FLIT_WRITE_RESPONSE = 2'b10;

  // control symbol codes
  localparam logic [2:0] STYPE0_ACCEPTED = 3'b000;
  localparam logic [2:0] STYPE0_RETRY = 3'b001;
  localparam logic [2:0] STYPE0_NOT_ACCEPTED = 3'b010;
  localparam logic [2:0] STYPE0_STATUS = 3'b100;
  localparam logic [2:0] STYPE0_LINK_RESPONSE = 3'b110;
  localparam logic [2:0] STYPE1_LINK_REQUEST = 3'b100;
  localparam logic [2:0] STYPE1_NOP = 3'b111;
  localparam logic [2:0] CMD_RESET = 3'b011;
  localparam logic [2:0] CMD_INPUT_STATUS = 3'b100;

  // not-accepted causes
  localparam logic [4:0] CAUSE_CRC = 5'd1;
  localparam logic [4:0] CAUSE_ACKID = 5'd2;
  localparam logic [4:0] CAUSE_FRAMING = 5'd3;

  // AXI response codes
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // power states
  localparam logic [1:0] PWR_ACTIVE = 2'b00;
  localparam logic [1:0] PWR_STANDBY = 2'b01;
  localparam logic [1:0] PWR_SLEEP = 2'b10;
  localparam logic [1:0] PWR_TRANSITION = 2'b11;

  // link states
  localparam logic [1:0] LINK_INIT = 2'b00;
  localparam logic [1:0] LINK_UP = 2'b01;
  localparam logic [1:0] LINK_RECOVERY = 2'b10;

  // register values
  localparam logic [31:0] ID_VALUE = 32'h534D4C43;
  localparam logic [31:0] VERSION_VALUE = 32'h00010000;
  localparam logic [15:0] STANDBY_IDLE_RESET = 16'h0400;
  localparam logic [15:0] SLEEP_IDLE_RESET = 16'h4000;
  localparam logic [15:0] TIMEOUT_RESET = 16'h0800;
  localparam logic [15:0] TIMEOUT_MIN = 16'd64;

endpackage
