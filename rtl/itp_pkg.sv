package itp_pkg;

  // sizing
  localparam int NUM_TAGGED_TABLES = 6;
  localparam int NUM_TABLES = NUM_TAGGED_TABLES + 1;
  localparam int NUM_THREADS = 2;

  // address and key widths
  localparam int ADDRESS_WIDTH = 46;
  localparam int HISTORY_WIDTH = 64;
  localparam int STACK_DEPTH = 32;
  localparam int STACK_POINTER_WIDTH = 5;
  localparam int STACK_FOLD_WIDTH = 16;
  localparam int SLOT_WIDTH = 6;
  localparam int SLOT_COUNT_WIDTH = 7;
  localparam int MAX_SLOTS_IN_USE = 63;
  localparam int CREDITS = 3;

  // table geometry
  localparam int INDEX_WIDTH = 9;
  localparam int ROW_WIDTH = 8;
  localparam int TAG_WIDTH = 16;
  localparam int CONFIDENCE_WIDTH = 2;
  localparam int REGION_POINTER_WIDTH = 4;
  localparam int REGION_ENTRIES = 16;
  localparam int REGION_WIDTH = 16;
  localparam int OFFSET_WIDTH = 30;
  localparam int WORD_WIDTH = 64;
  localparam int TABLE_ID_WIDTH = 4;
  localparam int REGION_TABLE_ID = 15;

  // entry word layout
  localparam int ENTRY_TAG_LSB = 0;
  localparam int ENTRY_CONFIDENCE_LSB = 16;
  localparam int ENTRY_USEFUL_BIT = 18;
  localparam int ENTRY_REGION_LSB = 19;
  localparam int ENTRY_OFFSET_LSB = 23;

  // metadata layout
  localparam int PROVIDER_WIDTH = $clog2(NUM_TABLES);
  localparam int TABLE_META_WIDTH = INDEX_WIDTH + TAG_WIDTH + 2;
  localparam int META_BASE_INDEX_LSB = TABLE_META_WIDTH * NUM_TAGGED_TABLES;
  localparam int META_CONFIDENCE_LSB = META_BASE_INDEX_LSB + INDEX_WIDTH;
  localparam int META_PROVIDER_LSB = META_CONFIDENCE_LSB + CONFIDENCE_WIDTH;
  localparam int META_WIDTH = META_PROVIDER_LSB + PROVIDER_WIDTH;

  // history lengths, longest last; table i uses entry 8 - N + i - 1
  localparam int HISTORY_LENGTHS [8] = '{4, 8, 12, 16, 24, 32, 48, 64};

  // branch kinds
  localparam logic [1:0] KIND_INDIRECT_JUMP = 2'd0;
  localparam logic [1:0] KIND_DIRECT_CALL = 2'd1;
  localparam logic [1:0] KIND_INDIRECT_CALL = 2'd2;
  localparam logic [1:0] KIND_RETURN = 2'd3;

  typedef struct packed {
    logic [TAG_WIDTH-1:0] tag;
    logic [CONFIDENCE_WIDTH-1:0] confidence;
    logic useful;
    logic [REGION_POINTER_WIDTH-1:0] region;
    logic [OFFSET_WIDTH-1:0] offset;
  } entry_t;

  function automatic int history_length(input int table_number);
    return HISTORY_LENGTHS[8 - NUM_TAGGED_TABLES + table_number - 1];
  endfunction

  function automatic logic [WORD_WIDTH-1:0] entry_to_word(input entry_t entry);
    logic [WORD_WIDTH-1:0] word;
    word = '0;
    word[ENTRY_TAG_LSB +: TAG_WIDTH] = entry.tag;
    word[ENTRY_CONFIDENCE_LSB +: CONFIDENCE_WIDTH] = entry.confidence;
    word[ENTRY_USEFUL_BIT] = entry.useful;
    word[ENTRY_REGION_LSB +: REGION_POINTER_WIDTH] = entry.region;
    word[ENTRY_OFFSET_LSB +: OFFSET_WIDTH] = entry.offset;
    return word;
  endfunction

  function automatic entry_t word_to_entry(input logic [WORD_WIDTH-1:0] word);
    entry_t entry;
    entry.tag = word[ENTRY_TAG_LSB +: TAG_WIDTH];
    entry.confidence = word[ENTRY_CONFIDENCE_LSB +: CONFIDENCE_WIDTH];
    entry.useful = word[ENTRY_USEFUL_BIT];
    entry.region = word[ENTRY_REGION_LSB +: REGION_POINTER_WIDTH];
    entry.offset = word[ENTRY_OFFSET_LSB +: OFFSET_WIDTH];
    return entry;
  endfunction

endpackage
