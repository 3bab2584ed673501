package l2_pkg;

  localparam int CORES = 6;
  localparam int PORTS = 7;
  localparam int FABRIC = 6;
  localparam int BANKS = 4;
  localparam int LINES = 256;
  localparam int BEATS = 8;
  localparam int ENTRY_BITS = 4;

  // Access from the request crossbar into one bank
  typedef struct packed {
    logic [2:0]  port;
    logic        write;
    logic        single;
    logic [7:0]  line;
    logic [2:0]  beat;
    logic [63:0] wdata;
    logic [7:0]  be;
    logic [3:0]  tag;
  } bank_req_t;

  // One read beat out of a bank's response buffer
  typedef struct packed {
    logic [2:0]  port;
    logic [63:0] data;
    logic [3:0]  tag;
    logic        last;
    logic        error;
  } read_beat_t;

  // Store acknowledge out of a bank
  typedef struct packed {
    logic [2:0] port;
    logic [3:0] tag;
    logic       error;
  } store_ack_t;

  // ECC events of one bank in one cycle, one bit per half
  typedef struct packed {
    logic [1:0]      single;
    logic [1:0]      double;
    logic [10:0]     word;
    logic [1:0][6:0] syndrome;
  } ecc_event_t;

endpackage
