module itp_retire
  import itp_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic retire_accept,
  input  logic [1:0] retire_kind,
  input  logic retire_mispredict,
  input  logic [ADDRESS_WIDTH-1:0] retire_target,
  input  logic [META_WIDTH-1:0] retire_meta,
  output logic retire_ready,
  output logic tables_ready,
  input  logic lookup_valid,
  input  logic [NUM_TABLES-1:0] lookup_bank,
  output logic [NUM_TABLES-1:0] access_valid,
  output logic [NUM_TABLES-1:0] access_write,
  output logic [NUM_TABLES-1:0] access_bank,
  output logic [NUM_TABLES-1:0][ROW_WIDTH-1:0] access_row,
  output logic [NUM_TABLES-1:0][WORD_WIDTH-1:0] access_data,
  output logic [NUM_TABLES-1:0] lookup_taken,
  output logic clear_valid,
  output logic [ROW_WIDTH-1:0] clear_row,
  input  logic [NUM_TABLES-1:0][1:0][WORD_WIDTH-1:0] read_word,
  output logic region_train_valid,
  output logic [REGION_WIDTH-1:0] region_train_upper,
  input  logic [REGION_POINTER_WIDTH-1:0] region_train_pointer,
  output logic [REGION_POINTER_WIDTH-1:0] region_debug_pointer,
  input  logic [REGION_WIDTH-1:0] region_debug_upper,
  input  logic debug_request,
  input  logic [TABLE_ID_WIDTH-1:0] debug_table,
  input  logic [INDEX_WIDTH-1:0] debug_index,
  output logic debug_done,
  output logic [WORD_WIDTH-1:0] debug_data,
  output logic debug_error
);

  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_POINTER_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int QUEUE_COUNT_WIDTH = QUEUE_POINTER_WIDTH + 1;
  localparam int WAIT_WIDTH = 5;
  localparam int BANK_BIT = INDEX_WIDTH - 1;

  // reset because they select tables and SRAM rows
  typedef struct packed {
    logic [PROVIDER_WIDTH-1:0] provider;
    logic [INDEX_WIDTH-1:0] provider_index;
    logic [INDEX_WIDTH-1:0] allocate_index;
  } queue_address_t;

  typedef struct packed {
    logic [TAG_WIDTH-1:0] provider_tag;
    logic [CONFIDENCE_WIDTH-1:0] provider_confidence;
    logic provider_useful;
    logic [TAG_WIDTH-1:0] allocate_tag;
    logic [REGION_POINTER_WIDTH-1:0] region;
    logic [OFFSET_WIDTH-1:0] offset;
  } queue_data_t;

  // table clear
  always_ff @(posedge clk) begin
    if (reset) begin
      tables_ready <= 1'b0;
      clear_row <= '0;
    end else if (!tables_ready) begin
      clear_row <= clear_row + 1'b1;
      if (clear_row == '1) begin
        tables_ready <= 1'b1;
      end
    end
  end

  assign clear_valid = !tables_ready;

  // retire register
  logic update_valid;
  logic update_mispredict;
  logic [META_WIDTH-1:0] update_meta;
  logic [ADDRESS_WIDTH-1:0] update_target;

  // only kinds 0 and 2 enter the queue because kinds 1 and 3 train nothing
  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
      update_mispredict <= 1'b0;
      update_meta <= '0;
    end else begin
      update_valid <= retire_accept && (retire_kind == KIND_INDIRECT_JUMP || retire_kind == KIND_INDIRECT_CALL);
      update_mispredict <= retire_mispredict;
      update_meta <= retire_meta;
    end
  end

  always_ff @(posedge clk) begin
    update_target <= retire_target;
  end

  assign region_train_valid = update_valid;
  assign region_train_upper = update_target[OFFSET_WIDTH +: REGION_WIDTH];

  // training rules
  logic [PROVIDER_WIDTH-1:0] provider;
  logic [CONFIDENCE_WIDTH-1:0] provider_confidence;
  logic [INDEX_WIDTH-1:0] provider_index;
  logic [TAG_WIDTH-1:0] provider_tag;
  logic allocate;
  logic [PROVIDER_WIDTH-1:0] allocate_table;
  logic [INDEX_WIDTH-1:0] allocate_index;
  logic [TAG_WIDTH-1:0] allocate_tag;
  logic [NUM_TABLES-1:0] update_tables;
  logic [NUM_TABLES-1:0] update_banks;

  always_comb begin
    provider = update_meta[META_PROVIDER_LSB +: PROVIDER_WIDTH];
    provider_index = update_meta[META_BASE_INDEX_LSB +: INDEX_WIDTH];
    provider_tag = '0;
    for (int i = 1; i <= NUM_TAGGED_TABLES; i++) begin
      if (provider == PROVIDER_WIDTH'(i)) begin
        provider_index = update_meta[TABLE_META_WIDTH * (i - 1) +: INDEX_WIDTH];
        provider_tag = update_meta[TABLE_META_WIDTH * (i - 1) + INDEX_WIDTH +: TAG_WIDTH];
      end
    end

    if (update_mispredict) begin
      provider_confidence = CONFIDENCE_WIDTH'(1);
    end else if (update_meta[META_CONFIDENCE_LSB +: CONFIDENCE_WIDTH] == '1) begin
      provider_confidence = '1;
    end else begin
      provider_confidence = update_meta[META_CONFIDENCE_LSB +: CONFIDENCE_WIDTH] + 1'b1;
    end

    // lowest table above the provider with its useful bit clear
    allocate = update_mispredict && (provider < PROVIDER_WIDTH'(NUM_TAGGED_TABLES));
    allocate_table = provider + 1'b1;
    for (int i = NUM_TAGGED_TABLES; i >= 1; i--) begin
      if (PROVIDER_WIDTH'(i) > provider && !update_meta[TABLE_META_WIDTH * (i - 1) + INDEX_WIDTH + TAG_WIDTH + 1]) begin
        allocate_table = PROVIDER_WIDTH'(i);
      end
    end

    allocate_index = '0;
    allocate_tag = '0;
    for (int i = 1; i <= NUM_TAGGED_TABLES; i++) begin
      if (allocate_table == PROVIDER_WIDTH'(i)) begin
        allocate_index = update_meta[TABLE_META_WIDTH * (i - 1) +: INDEX_WIDTH];
        allocate_tag = update_meta[TABLE_META_WIDTH * (i - 1) + INDEX_WIDTH +: TAG_WIDTH];
      end
    end

    for (int k = 0; k < NUM_TABLES; k++) begin
      update_tables[k] = (provider == PROVIDER_WIDTH'(k)) || (allocate && allocate_table == PROVIDER_WIDTH'(k));
      update_banks[k] = provider == PROVIDER_WIDTH'(k) ? provider_index[BANK_BIT] : allocate_index[BANK_BIT];
    end
  end

  // retire queue
  logic [QUEUE_DEPTH-1:0][NUM_TABLES-1:0] queue_tables;
  logic [QUEUE_DEPTH-1:0][NUM_TABLES-1:0] queue_banks;
  queue_address_t [QUEUE_DEPTH-1:0] queue_address;
  queue_data_t [QUEUE_DEPTH-1:0] queue_data;
  logic [QUEUE_POINTER_WIDTH-1:0] head;
  logic [QUEUE_POINTER_WIDTH-1:0] tail;
  logic [QUEUE_COUNT_WIDTH-1:0] count;
  logic [WAIT_WIDTH-1:0] write_wait;
  logic write_force;

  logic [NUM_TABLES-1:0] head_pending;
  logic [NUM_TABLES-1:0] head_banks;
  logic [QUEUE_POINTER_WIDTH-1:0] next_head;
  queue_address_t head_address;
  queue_data_t head_data;
  logic [WORD_WIDTH-1:0] provider_word;
  logic [WORD_WIDTH-1:0] allocate_word;
  logic [NUM_TABLES-1:0] write_grant;
  logic pop;

  assign next_head = head + 1'b1;
  assign head_address = queue_address[head];
  assign head_data = queue_data[head];
  assign write_force = write_wait[WAIT_WIDTH-1];
  assign pop = (count != '0) && ((head_pending & ~write_grant) == '0);

  assign provider_word = entry_to_word('{
    tag: head_data.provider_tag,
    confidence: head_data.provider_confidence,
    useful: head_data.provider_useful,
    region: head_data.region,
    offset: head_data.offset
  });

  assign allocate_word = entry_to_word('{
    tag: head_data.allocate_tag,
    confidence: CONFIDENCE_WIDTH'(1),
    useful: 1'b0,
    region: head_data.region,
    offset: head_data.offset
  });

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_tables <= '0;
      queue_banks <= '0;
      head_pending <= '0;
      head_banks <= '0;
      queue_address <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
      write_wait <= '0;
    end else begin
      if (update_valid) begin
        queue_tables[tail] <= update_tables;
        queue_banks[tail] <= update_banks;
        queue_address[tail] <= '{
          provider: provider,
          provider_index: provider_index,
          allocate_index: allocate_index
        };
        tail <= tail + 1'b1;
      end

      // the next head's tables and banks are loaded ahead so that arbitration starts from flops
      if (pop && count != QUEUE_COUNT_WIDTH'(1)) begin
        head_pending <= queue_tables[next_head];
        head_banks <= queue_banks[next_head];
      end else if (update_valid && (pop || count == '0)) begin
        head_pending <= update_tables;
        head_banks <= update_banks;
      end else begin
        head_pending <= head_pending & ~write_grant;
      end

      if (pop) begin
        head <= next_head;
      end
      count <= count + QUEUE_COUNT_WIDTH'(update_valid) - QUEUE_COUNT_WIDTH'(pop);

      // no saturation is needed because a forced write always pops the head
      if (pop || count == '0) begin
        write_wait <= '0;
      end else begin
        write_wait <= write_wait + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      queue_data[tail] <= '{
        provider_tag: provider_tag,
        provider_confidence: provider_confidence,
        provider_useful: !update_mispredict && provider != '0,
        allocate_tag: allocate_tag,
        region: region_train_pointer,
        offset: update_target[OFFSET_WIDTH-1:0]
      };
    end
  end

  // ready leaves room for two updates because it cannot see this cycle's acceptance
  always_ff @(posedge clk) begin
    if (reset) begin
      retire_ready <= 1'b0;
    end else begin
      retire_ready <= tables_ready && (count + QUEUE_COUNT_WIDTH'(update_valid) <= QUEUE_COUNT_WIDTH'(QUEUE_DEPTH - 2));
    end
  end

  // debug read request
  logic table_read;
  logic region_read;
  logic debug_waiting;
  logic [NUM_TABLES-1:0] debug_tables;
  logic [INDEX_WIDTH-1:0] debug_read_index;
  logic [WAIT_WIDTH-1:0] debug_wait;
  logic debug_force;
  logic [NUM_TABLES-1:0][1:0] capture_select;
  logic [NUM_TABLES-1:0] debug_grant;
  logic [WORD_WIDTH-1:0] captured_word;

  assign table_read = debug_request && tables_ready && debug_table <= TABLE_ID_WIDTH'(NUM_TAGGED_TABLES);
  assign region_read = debug_request && tables_ready && debug_table == TABLE_ID_WIDTH'(REGION_TABLE_ID);
  assign debug_force = debug_wait[WAIT_WIDTH-1];
  assign region_debug_pointer = debug_index[REGION_POINTER_WIDTH-1:0];

  // the request cycle already counts as waiting
  always_ff @(posedge clk) begin
    if (reset) begin
      debug_waiting <= 1'b0;
      debug_tables <= '0;
      debug_read_index <= '0;
      debug_wait <= '0;
      capture_select <= '0;
      debug_done <= 1'b0;
      debug_error <= 1'b0;
    end else begin
      if (table_read) begin
        debug_waiting <= 1'b1;
        for (int k = 0; k < NUM_TABLES; k++) begin
          debug_tables[k] <= debug_table == TABLE_ID_WIDTH'(k);
        end
        debug_read_index <= debug_index;
        debug_wait <= WAIT_WIDTH'(1);
      end else if (debug_grant != '0) begin
        debug_waiting <= 1'b0;
      end else if (debug_waiting && !debug_force) begin
        debug_wait <= debug_wait + 1'b1;
      end

      for (int k = 0; k < NUM_TABLES; k++) begin
        capture_select[k][0] <= debug_grant[k] && !debug_read_index[BANK_BIT];
        capture_select[k][1] <= debug_grant[k] && debug_read_index[BANK_BIT];
      end
      debug_done <= capture_select != '0 || (debug_request && !table_read);
      debug_error <= debug_request && !table_read && !region_read;
    end
  end

  // bank arbitration
  always_comb begin
    for (int k = 0; k < NUM_TABLES; k++) begin
      logic is_provider;
      logic [ROW_WIDTH-1:0] write_row;
      logic write_wanted;
      logic write_forced;
      logic debug_wanted;
      logic debug_forced;
      logic write_bank_idle;
      logic debug_bank_idle;

      is_provider = head_address.provider == PROVIDER_WIDTH'(k);
      write_row = is_provider ? head_address.provider_index[ROW_WIDTH-1:0] : head_address.allocate_index[ROW_WIDTH-1:0];
      write_wanted = head_pending[k];
      write_forced = write_wanted && write_force;
      debug_wanted = debug_waiting && debug_tables[k];
      debug_forced = debug_wanted && debug_force && !write_forced;
      write_bank_idle = !lookup_valid || lookup_bank[k] != head_banks[k];
      debug_bank_idle = !lookup_valid || lookup_bank[k] != debug_read_index[BANK_BIT];

      write_grant[k] = write_forced || (write_wanted && write_bank_idle && !(debug_wanted && debug_force));
      debug_grant[k] = debug_forced || (debug_wanted && !debug_force && debug_bank_idle && !write_grant[k]);

      access_valid[k] = write_grant[k] || debug_grant[k];
      access_write[k] = write_grant[k];
      access_bank[k] = write_grant[k] ? head_banks[k] : debug_read_index[BANK_BIT];
      access_row[k] = write_grant[k] ? write_row : debug_read_index[ROW_WIDTH-1:0];
      access_data[k] = is_provider ? provider_word : allocate_word;

      // only a forced access can meet the lookup on its bank, and this form keeps lookup_valid three gates from the output
      lookup_taken[k] = lookup_valid && ((write_forced && !write_bank_idle) || (debug_forced && !debug_bank_idle));
    end
  end

  // debug read data
  // one-hot flags select the word to keep the fan-out of the index bit low
  always_comb begin
    captured_word = '0;
    for (int k = 0; k < NUM_TABLES; k++) begin
      for (int b = 0; b < 2; b++) begin
        if (capture_select[k][b]) begin
          captured_word = captured_word | read_word[k][b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_select != '0) begin
      debug_data <= captured_word;
    end else if (debug_request) begin
      debug_data <= WORD_WIDTH'(region_debug_upper);
    end
  end

endmodule
