module itp_select
  import itp_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // stage A
  input  logic lookup_thread,
  input  logic [1:0] lookup_kind,
  input  logic [5:0] lookup_pc_low,
  input  logic global_enable,
  input  logic [NUM_THREADS-1:0] thread_enable,
  input  logic [NUM_THREADS-1:0][ADDRESS_WIDTH-1:0] stack_top,

  // stage B
  input  logic [NUM_TABLES-1:0] hit,
  input  logic [NUM_TABLES-1:0] useful,
  input  entry_t [NUM_TABLES-1:0] entry,
  input  logic [NUM_TABLES-1:0][INDEX_WIDTH-1:0] index,
  input  logic [NUM_TABLES-1:0][TAG_WIDTH-1:0] tag,
  output logic [5:0] update_pc,
  output logic [5:0] update_target,

  // stage C
  output logic [REGION_POINTER_WIDTH-1:0] rebuild_pointer,
  input  logic [REGION_WIDTH-1:0] rebuild_upper,
  output logic prediction_hit,
  output logic [ADDRESS_WIDTH-1:0] prediction_target,
  output logic [META_WIDTH-1:0] prediction_meta
);

  localparam int LOW_WIDTH = OFFSET_WIDTH;
  localparam int HIGH_WIDTH = ADDRESS_WIDTH - OFFSET_WIDTH;

  // stage B register
  logic [1:0] stage_b_kind;
  logic stage_b_enable;
  logic [5:0] stage_b_pc_low;
  logic [ADDRESS_WIDTH-1:0] stage_b_return_target;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_b_kind <= '0;
      stage_b_enable <= 1'b0;
    end else begin
      stage_b_kind <= lookup_kind;
      stage_b_enable <= global_enable && thread_enable[lookup_thread];
    end
  end

  always_ff @(posedge clk) begin
    stage_b_pc_low <= lookup_pc_low;
    stage_b_return_target <= stack_top[lookup_thread];
  end

  // longest match
  logic [NUM_TABLES-1:0] provider_select;

  for (genvar k = 0; k < NUM_TABLES; k++) begin : longest
    assign provider_select[k] = hit[k] && (hit >> (k + 1)) == '0;
  end

  logic [OFFSET_WIDTH-1:0] selected_offset;
  logic [REGION_POINTER_WIDTH-1:0] selected_region;
  logic [CONFIDENCE_WIDTH-1:0] selected_confidence;
  logic [PROVIDER_WIDTH-1:0] provider;

  always_comb begin
    selected_offset = '0;
    selected_region = '0;
    selected_confidence = '0;
    provider = '0;
    for (int k = 0; k < NUM_TABLES; k++) begin
      selected_offset |= {OFFSET_WIDTH{provider_select[k]}} & entry[k].offset;
      selected_region |= {REGION_POINTER_WIDTH{provider_select[k]}} & entry[k].region;
      selected_confidence |= {CONFIDENCE_WIDTH{provider_select[k]}} & entry[k].confidence;
      provider |= {PROVIDER_WIDTH{provider_select[k]}} & PROVIDER_WIDTH'(k);
    end
  end

  // prediction
  logic table_prediction;
  logic return_prediction;
  logic table_hit;
  logic predicted;
  logic [5:0] target_low_bits;

  assign table_prediction = stage_b_enable && (stage_b_kind == KIND_INDIRECT_JUMP || stage_b_kind == KIND_INDIRECT_CALL);
  assign return_prediction = stage_b_enable && stage_b_kind == KIND_RETURN;
  assign table_hit = table_prediction && hit != '0;
  assign predicted = return_prediction || table_hit;

  assign target_low_bits = ({6{table_prediction}} & selected_offset[5:0]) | ({6{return_prediction}} & stage_b_return_target[5:0]);
  assign update_pc = stage_b_pc_low;
  assign update_target = target_low_bits;

  // metadata
  logic [META_WIDTH-1:0] meta;

  always_comb begin
    meta = '0;
    for (int i = 1; i < NUM_TABLES; i++) begin
      meta[TABLE_META_WIDTH*(i-1) +: INDEX_WIDTH] = index[i];
      meta[TABLE_META_WIDTH*(i-1) + INDEX_WIDTH +: TAG_WIDTH] = tag[i];
      meta[TABLE_META_WIDTH*(i-1) + INDEX_WIDTH + TAG_WIDTH] = hit[i];
      meta[TABLE_META_WIDTH*(i-1) + INDEX_WIDTH + TAG_WIDTH + 1] = useful[i];
    end
    meta[META_BASE_INDEX_LSB +: INDEX_WIDTH] = index[0];
    meta[META_CONFIDENCE_LSB +: CONFIDENCE_WIDTH] = selected_confidence;
    meta[META_PROVIDER_LSB +: PROVIDER_WIDTH] = provider;
  end

  // stage C register
  logic stage_c_hit;
  logic stage_c_use_region;
  logic [REGION_POINTER_WIDTH-1:0] stage_c_region;
  logic [LOW_WIDTH-1:0] stage_c_target_low;
  logic [HIGH_WIDTH-1:0] stage_c_target_high;
  logic [META_WIDTH-1:0] stage_c_meta;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_c_hit <= 1'b0;
      stage_c_use_region <= 1'b0;
      stage_c_region <= '0;
    end else begin
      stage_c_hit <= predicted;
      stage_c_use_region <= table_hit;
      stage_c_region <= selected_region;
    end
  end

  always_ff @(posedge clk) begin
    stage_c_target_low <= ({LOW_WIDTH{table_prediction}} & selected_offset) | ({LOW_WIDTH{return_prediction}} & stage_b_return_target[LOW_WIDTH-1:0]);
    stage_c_target_high <= {HIGH_WIDTH{return_prediction}} & stage_b_return_target[ADDRESS_WIDTH-1:LOW_WIDTH];
    stage_c_meta <= meta;
  end

  // target rebuild
  assign rebuild_pointer = stage_c_region;
  assign prediction_hit = stage_c_hit;
  assign prediction_target = {stage_c_use_region ? rebuild_upper : stage_c_target_high, stage_c_target_low};
  assign prediction_meta = stage_c_meta;

endmodule
