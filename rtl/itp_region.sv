module itp_region
  import itp_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic [REGION_POINTER_WIDTH-1:0] rebuild_pointer,
  output logic [REGION_WIDTH-1:0] rebuild_upper,
  input  logic train_valid,
  input  logic [REGION_WIDTH-1:0] train_upper,
  output logic [REGION_POINTER_WIDTH-1:0] train_pointer,
  input  logic [REGION_POINTER_WIDTH-1:0] debug_pointer,
  output logic [REGION_WIDTH-1:0] debug_upper
);

  logic [REGION_ENTRIES-1:0][REGION_WIDTH-1:0] entries;
  logic [REGION_POINTER_WIDTH-1:0] replace_pointer;
  logic match_found;
  logic [REGION_POINTER_WIDTH-1:0] match_pointer;

  assign rebuild_upper = entries[rebuild_pointer];
  assign debug_upper = entries[debug_pointer];

  // lowest matching entry
  always_comb begin
    match_found = 1'b0;
    match_pointer = '0;
    for (int i = REGION_ENTRIES - 1; i >= 0; i--) begin
      if (entries[i] == train_upper) begin
        match_found = 1'b1;
        match_pointer = REGION_POINTER_WIDTH'(i);
      end
    end
  end

  assign train_pointer = match_found ? match_pointer : replace_pointer;

  // replacement
  always_ff @(posedge clk) begin
    if (reset) begin
      entries <= '0;
      replace_pointer <= '0;
    end else if (train_valid && !match_found) begin
      entries[replace_pointer] <= train_upper;
      replace_pointer <= replace_pointer + 1'b1;
    end
  end

endmodule
