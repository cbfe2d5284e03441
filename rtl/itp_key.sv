module itp_key
  import itp_pkg::*;
#(
  parameter int THREAD = 0
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // stage A
  input  logic lookup_valid,
  input  logic lookup_thread,
  input  logic [1:0] lookup_kind,
  input  logic [ADDRESS_WIDTH-1:0] lookup_pc,

  // stage B
  input  logic update_valid,
  input  logic update_thread,
  input  logic [5:0] history_update,

  // repair
  input  logic restore_valid,
  input  logic restore_thread,
  input  logic [HISTORY_WIDTH-1:0] restore_history,
  input  logic [STACK_POINTER_WIDTH-1:0] restore_stack_pointer,
  input  logic [STACK_POINTER_WIDTH-1:0] restore_entry_index,
  input  logic [ADDRESS_WIDTH-1:0] restore_entry,

  output logic [HISTORY_WIDTH-1:0] history,
  output logic [NUM_TAGGED_TABLES-1:0][INDEX_WIDTH-1:0] index_fold,
  output logic [NUM_TAGGED_TABLES-1:0][TAG_WIDTH-1:0] tag_fold,
  output logic [STACK_POINTER_WIDTH-1:0] stack_pointer,
  output logic [STACK_FOLD_WIDTH-1:0] stack_fold,
  output logic [ADDRESS_WIDTH-1:0] stack_top,
  output logic [ADDRESS_WIDTH-1:0] stack_next
);

  localparam int UPDATE_WIDTH = 6;
  localparam logic [STACK_POINTER_WIDTH-1:0] ONE = 1;
  localparam logic [STACK_POINTER_WIDTH-1:0] TWO = 2;

  logic lookup_here;
  logic push;
  logic pop;
  logic update_here;
  logic restore_here;

  assign lookup_here = lookup_valid && lookup_thread == 1'(THREAD);
  assign push = lookup_here && (lookup_kind == KIND_DIRECT_CALL || lookup_kind == KIND_INDIRECT_CALL);
  assign pop = lookup_here && lookup_kind == KIND_RETURN;
  assign update_here = update_valid && update_thread == 1'(THREAD);
  assign restore_here = restore_valid && restore_thread == 1'(THREAD);

  // stack pointer
  always_ff @(posedge clk) begin
    if (reset)
      stack_pointer <= '0;
    else if (restore_here)
      stack_pointer <= restore_stack_pointer;
    else if (push)
      stack_pointer <= stack_pointer + ONE;
    else if (pop)
      stack_pointer <= stack_pointer - ONE;
  end

  // stack entries
  logic [STACK_POINTER_WIDTH-1:0] write_index;
  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [STACK_DEPTH-1:0][ADDRESS_WIDTH-1:0] stack;

  assign write_index = restore_here ? restore_entry_index : stack_pointer + ONE;

  always_comb begin
    if (reset)
      write_address = '0;
    else if (restore_here)
      write_address = restore_entry;
    else
      write_address = lookup_pc + ADDRESS_WIDTH'(1);
  end

  // every entry shares the write bus and loads only on its own gated clock, reset included
  for (genvar e = 0; e < STACK_DEPTH; e++) begin : stack_entry
    logic write;
    logic entry_clk;
    logic [ADDRESS_WIDTH-1:0] address;

    assign write = reset || ((push || restore_here) && write_index == STACK_POINTER_WIDTH'(e));

    itp_clock_gate u_gate (
      .clk(clk),
      .enable(write),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      address <= write_address;
    end

    assign stack[e] = address;
  end

  // registered stack reads
  logic [ADDRESS_WIDTH-1:0] top_entry;
  logic [ADDRESS_WIDTH-1:0] second_entry;
  logic [ADDRESS_WIDTH-1:0] third_entry;
  logic [3*STACK_FOLD_WIDTH-1:0] fold_input;
  logic [STACK_FOLD_WIDTH-1:0] fold_value;

  assign top_entry = stack[stack_pointer];
  assign second_entry = stack[stack_pointer - ONE];
  assign third_entry = stack[stack_pointer - TWO];
  assign fold_input = {2'b00, top_entry} ^ {1'b0, second_entry, 1'b0} ^ {third_entry, 2'b00};
  assign fold_value = fold_input[15:0] ^ fold_input[31:16] ^ fold_input[47:32];

  always_ff @(posedge clk) begin
    if (reset) begin
      stack_fold <= '0;
      stack_top <= '0;
      stack_next <= '0;
    end else begin
      stack_fold <= fold_value;
      stack_top <= top_entry;
      stack_next <= stack[stack_pointer + ONE];
    end
  end

  // next history and folds
  logic [HISTORY_WIDTH-1:0] shifted_history;
  logic [HISTORY_WIDTH-1:0] lookup_history;
  logic [NUM_TAGGED_TABLES-1:0][INDEX_WIDTH-1:0] lookup_index_fold;
  logic [NUM_TAGGED_TABLES-1:0][TAG_WIDTH-1:0] lookup_tag_fold;
  logic [NUM_TAGGED_TABLES-1:0][INDEX_WIDTH-1:0] restore_index_fold;
  logic [NUM_TAGGED_TABLES-1:0][TAG_WIDTH-1:0] restore_tag_fold;

  assign shifted_history = {history[HISTORY_WIDTH-4:0], 3'b000};
  assign lookup_history = shifted_history ^ {{(HISTORY_WIDTH-UPDATE_WIDTH){1'b0}}, history_update};

  for (genvar i = 0; i < NUM_TAGGED_TABLES; i++) begin : table_fold
    localparam int LENGTH = history_length(i + 1);
    localparam int UPDATE_LENGTH = LENGTH < UPDATE_WIDTH ? LENGTH : UPDATE_WIDTH;

    logic [INDEX_WIDTH-1:0] shifted_index;
    logic [TAG_WIDTH-1:0] shifted_tag;
    logic [INDEX_WIDTH-1:0] update_index;
    logic [TAG_WIDTH-1:0] update_tag;
    logic [INDEX_WIDTH-1:0] restored_index;
    logic [TAG_WIDTH-1:0] restored_tag;

    always_comb begin
      shifted_index = '0;
      shifted_tag = '0;
      restored_index = '0;
      restored_tag = '0;
      for (int j = 0; j < LENGTH; j++) begin
        shifted_index[j % INDEX_WIDTH] ^= shifted_history[j];
        shifted_tag[(LENGTH - 1 - j) % TAG_WIDTH] ^= shifted_history[j];
        restored_index[j % INDEX_WIDTH] ^= restore_history[j];
        restored_tag[(LENGTH - 1 - j) % TAG_WIDTH] ^= restore_history[j];
      end
    end

    // the update bits arrive late in cycle B, so they join the fold last
    always_comb begin
      update_index = '0;
      update_tag = '0;
      for (int j = 0; j < UPDATE_LENGTH; j++) begin
        update_index[j % INDEX_WIDTH] ^= history_update[j];
        update_tag[(LENGTH - 1 - j) % TAG_WIDTH] ^= history_update[j];
      end
    end

    assign lookup_index_fold[i] = shifted_index ^ update_index;
    assign lookup_tag_fold[i] = shifted_tag ^ update_tag;
    assign restore_index_fold[i] = restored_index;
    assign restore_tag_fold[i] = restored_tag;
  end

  // history registers
  logic history_load;
  logic history_clk;

  assign history_load = reset || update_here || restore_here;

  itp_clock_gate u_history_gate (
    .clk(clk),
    .enable(history_load),
    .test_enable(scan_en),
    .gated_clk(history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (reset) begin
      history <= '0;
      index_fold <= '0;
      tag_fold <= '0;
    end else if (restore_here) begin
      history <= restore_history;
      index_fold <= restore_index_fold;
      tag_fold <= restore_tag_fold;
    end else begin
      history <= lookup_history;
      index_fold <= lookup_index_fold;
      tag_fold <= lookup_tag_fold;
    end
  end

endmodule
