module itp_hash
  import itp_pkg::*;
(
  input  logic lookup_thread,
  input  logic [ADDRESS_WIDTH-1:0] lookup_pc,
  input  logic [NUM_THREADS-1:0][NUM_TAGGED_TABLES-1:0][INDEX_WIDTH-1:0] index_fold,
  input  logic [NUM_THREADS-1:0][NUM_TAGGED_TABLES-1:0][TAG_WIDTH-1:0] tag_fold,
  input  logic [NUM_THREADS-1:0][STACK_FOLD_WIDTH-1:0] stack_fold,
  input  logic [NUM_TABLES-1:0][31:0] seed,
  output logic [NUM_TABLES-1:0][INDEX_WIDTH-1:0] lookup_index,
  output logic [NUM_TABLES-1:0][TAG_WIDTH-1:0] lookup_tag,
  output logic [NUM_TABLES-1:0] lookup_bank
);

  logic [INDEX_WIDTH-1:0] pc_index;
  logic [TAG_WIDTH-1:0] pc_tag;
  logic [NUM_TAGGED_TABLES-1:0][INDEX_WIDTH-1:0] thread_index_fold;
  logic [NUM_TAGGED_TABLES-1:0][TAG_WIDTH-1:0] thread_tag_fold;
  logic [STACK_FOLD_WIDTH-1:0] thread_stack_fold;
  logic [TAG_WIDTH-1:0] swapped_stack_fold;

  // pc folds
  always_comb begin
    pc_index = '0;
    pc_tag = '0;
    for (int j = 0; j < ADDRESS_WIDTH; j++) begin
      pc_index[j % INDEX_WIDTH] ^= lookup_pc[j];
      pc_tag[j % TAG_WIDTH] ^= lookup_pc[j];
    end
  end

  assign thread_index_fold = index_fold[lookup_thread];
  assign thread_tag_fold = tag_fold[lookup_thread];
  assign thread_stack_fold = stack_fold[lookup_thread];
  assign swapped_stack_fold = {thread_stack_fold[7:0], thread_stack_fold[15:8]};

  // base table
  assign lookup_index[0] = pc_index ^ seed[0][INDEX_WIDTH-1:0];
  assign lookup_tag[0] = '0;

  // tagged tables
  for (genvar i = 1; i < NUM_TABLES; i++) begin : tagged_table
    assign lookup_index[i] = pc_index ^ thread_index_fold[i-1] ^ thread_stack_fold[INDEX_WIDTH-1:0] ^ seed[i][INDEX_WIDTH-1:0];
    assign lookup_tag[i] = pc_tag ^ thread_tag_fold[i-1] ^ swapped_stack_fold ^ seed[i][31:16];
  end

  for (genvar k = 0; k < NUM_TABLES; k++) begin : bank
    assign lookup_bank[k] = lookup_index[k][INDEX_WIDTH-1];
  end

endmodule
