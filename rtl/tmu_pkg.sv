// ENAMEL-TMU shared types

package tmu_pkg;

  // pool and list geometry
  localparam int BANKS = 8;
  localparam int ROWS = 256;
  localparam int ENTRY_BITS = 11;
  localparam int POOL_ENTRIES = BANKS * ROWS;
  localparam int BINS = 64;
  localparam int BIN_BITS = 6;
  localparam int POST_RESERVE = 192;

  // completion window
  localparam int WINDOW = 128;
  localparam int SLOT_BITS = 7;
  localparam int SEQ_BITS = 16;

  localparam int MAX_ENGINES = 6;

  typedef logic [ENTRY_BITS-1:0] entry_t;

  // key word, same layout as the low half of hdr_data and cmd_data
  typedef struct packed {
    logic [31:0] tag;
    logic [15:0] source;
    logic [15:0] comm;
  } key_t;

  // link word
  typedef struct packed {
    logic [2:0] reserved;
    logic any_tag;
    logic any_source;
    logic [31:0] handle;
    logic [SEQ_BITS-1:0] seq;
    entry_t next;
  } link_t;

  // bin table row
  typedef struct packed {
    entry_t tail;
    entry_t head;
  } row_t;

  // operation handed from an ingress queue to dispatch
  typedef struct packed {
    logic [SEQ_BITS-1:0] seq;
    logic any_tag;
    logic any_source;
    logic [31:0] handle;
    key_t key;
    logic [BIN_BITS-1:0] bin;
  } op_t;

  // completion, same layout as cpl_data
  typedef struct packed {
    logic [31:0] message_handle;
    logic [31:0] receive_handle;
    logic [31:0] tag;
    logic [15:0] source;
    logic [SEQ_BITS-1:0] seq;
  } completion_t;

  // engine index
  localparam int ENGINE_BITS = $clog2(MAX_ENGINES);

  // bank access kinds
  typedef logic [1:0] access_t;

  localparam access_t ACCESS_READ = 2'd0;
  localparam access_t ACCESS_LINK = 2'd1;
  localparam access_t ACCESS_ENTRY = 2'd2;

  // engine request to a bank
  typedef struct packed {
    access_t kind;
    logic [7:0] row;
    key_t key;
    link_t link;
  } bank_request_t;

  // key and link word of one entry
  typedef struct packed {
    key_t key;
    link_t link;
  } entry_word_t;

  // owner of a bin table read
  typedef struct packed {
    logic [ENGINE_BITS-1:0] engine;
    logic target;
  } row_tag_t;

  // operation handed from dispatch to an engine
  typedef struct packed {
    op_t op;
    logic is_post;
    logic search_only;
    logic [1:0] reserve;
    logic search_valid;
    logic target_valid;
    logic meet;
  } dispatch_t;

  function automatic logic [BIN_BITS-1:0] bin_hash(input logic [15:0] comm);
    bin_hash = comm[5:0] ^ comm[11:6] ^ {2'b00, comm[15:12]};
  endfunction

  function automatic logic [63:0] wildcard_mask(input logic any_source, input logic any_tag);
    wildcard_mask = {{32{any_tag}}, {16{any_source}}, 16'h0000};
  endfunction

endpackage
