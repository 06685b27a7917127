package packetizer_pkg;

  // sizes
  localparam int MAX_STREAMS = 5;
  localparam int BANK_WORDS = 512;
  localparam int POINTER_BITS = 10;
  localparam int DESCRIPTOR_ENTRIES = 16;
  localparam int READ_AHEAD_WORDS = 16;
  localparam int MAX_SEGMENT_BYTES = 64;
  localparam logic [2:0] TUNNEL_SOURCE = 3'd7;

  // core copy of the configuration registers
  typedef struct packed {
    logic [MAX_STREAMS-1:0]      stream_on;
    logic [3:0][2:0]             vc_map;
    logic [MAX_STREAMS-1:0][7:0] weight;
    logic [7:0]                  tunnel_weight;
    logic [1:0]                  lane_enable;
    logic                        scramble;
    logic                        drop_corrected;
    logic                        drop_crc;
  } config_t;

  // packet descriptor, written by the ingress at commit
  typedef struct packed {
    logic [12:0] bytes;
    logic        crc_error;
    logic        ecc_corrected;
    logic        mismatch;
  } descriptor_t;

endpackage
