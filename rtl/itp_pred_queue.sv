module itp_pred_queue
  import itp_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // stage C
  input  logic write_valid,
  input  logic write_thread,
  input  logic [SLOT_WIDTH-1:0] write_slot,
  input  logic write_hit,
  input  logic [ADDRESS_WIDTH-1:0] write_target,
  input  logic [META_WIDTH-1:0] write_meta,

  // repair
  input  logic discard_valid,
  input  logic discard_thread,
  input  logic discard_flush,
  input  logic [SLOT_WIDTH-1:0] discard_oldest,
  input  logic [SLOT_WIDTH-1:0] discard_age,

  // prediction port
  output logic pred_valid,
  output logic pred_thread,
  output logic pred_hit,
  output logic [ADDRESS_WIDTH-1:0] pred_target,
  output logic [SLOT_WIDTH-1:0] pred_ckpt,
  output logic [META_WIDTH-1:0] pred_meta,
  input  logic pred_ready,

  // credits
  output logic output_return,
  output logic [NUM_THREADS-1:0][1:0] queue_return
);

  // the output register holds the oldest item, so the entries behind it need one place fewer
  // than the credits of both threads
  localparam int ENTRIES = NUM_THREADS * CREDITS - 1;

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_discard;
  logic [ENTRIES-1:0] live;
  logic [ENTRIES-1:0] oldest;
  logic [ENTRIES-1:0] free_select;
  logic [ENTRIES-1:0] entry_thread;
  logic [ENTRIES-1:0][SLOT_WIDTH-1:0] entry_slot;
  logic [ENTRIES-1:0] entry_hit;
  logic [ENTRIES-1:0][ADDRESS_WIDTH-1:0] entry_target;
  logic [ENTRIES-1:0][META_WIDTH-1:0] entry_meta;
  logic any_live;
  logic output_discard;
  logic output_held;
  logic [ENTRIES-1:0] entry_store;

  // output register state
  logic [SLOT_WIDTH-1:0] output_age;

  assign output_age = pred_ckpt - discard_oldest;
  assign output_discard = pred_valid && discard_valid && pred_thread == discard_thread && (output_age > discard_age || (discard_flush && output_age == discard_age));
  assign output_held = pred_valid && !output_discard;
  assign output_return = pred_valid && (pred_ready || output_discard);

  // entries
  for (genvar e = 0; e < ENTRIES; e++) begin : entry
    logic entry_clk;
    logic thread;
    logic [SLOT_WIDTH-1:0] slot;
    logic hit;
    logic [ADDRESS_WIDTH-1:0] target;
    logic [META_WIDTH-1:0] meta;
    logic [SLOT_WIDTH-1:0] age;
    logic [ENTRIES-1:0] older;

    itp_clock_gate u_gate (
      .clk(clk),
      .enable(entry_store[e]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      thread <= write_thread;
      slot <= write_slot;
      hit <= write_hit;
      target <= write_target;
      meta <= write_meta;
    end

    assign age = slot - discard_oldest;
    assign entry_discard[e] = entry_valid[e] && discard_valid && thread == discard_thread && (age > discard_age || (discard_flush && age == discard_age));
    assign entry_thread[e] = thread;
    assign entry_slot[e] = slot;
    assign entry_hit[e] = hit;
    assign entry_target[e] = target;
    assign entry_meta[e] = meta;

    // bit j is set when this entry is older than entry j. The rows change for every arriving
    // item, also one that goes straight to the output, because the entry left empty gets its row
    // again when it is next written.
    always_ff @(posedge clk) begin
      if (reset)
        older <= '0;
      else if (write_valid && free_select[e])
        older <= '0;
      else if (write_valid)
        older <= older | free_select;
    end

    assign oldest[e] = live[e] && (live & ~older & ~(ENTRIES'(1) << e)) == '0;
  end

  // live entries and the lowest free entry
  assign live = entry_valid & ~entry_discard;
  assign any_live = live != '0;
  assign free_select = ~entry_valid & (entry_valid + ENTRIES'(1));

  // control for either value of pred_ready
  // pred_ready arrives late, so every term that depends on it is built twice from registers and
  // the input only selects. An item from stage C goes straight to the output register when no
  // older item waits.
  (* keep *) logic [1:0][ENTRIES-1:0] valid_choice;
  (* keep *) logic [1:0][ENTRIES-1:0] store_choice;
  (* keep *) logic [1:0] load_choice;
  (* keep *) logic [1:0] pred_valid_choice;

  for (genvar r = 0; r < 2; r++) begin : ready_case
    logic output_free;
    logic store;

    assign output_free = r == 1 || !output_held;
    assign store = write_valid && !(output_free && !any_live);
    assign store_choice[r] = free_select & {ENTRIES{store}};
    assign valid_choice[r] = (entry_valid & ~entry_discard & ~(oldest & {ENTRIES{output_free}})) | store_choice[r];
    assign load_choice[r] = output_free && (any_live || write_valid);
    assign pred_valid_choice[r] = output_free ? any_live || write_valid : pred_valid;
  end

  assign entry_store = store_choice[pred_ready];

  // next output
  logic candidate_thread;
  logic [SLOT_WIDTH-1:0] candidate_slot;
  logic candidate_hit;
  logic [ADDRESS_WIDTH-1:0] candidate_target;
  logic [META_WIDTH-1:0] candidate_meta;

  always_comb begin
    if (any_live) begin
      candidate_thread = 1'b0;
      candidate_slot = '0;
      candidate_hit = 1'b0;
      candidate_target = '0;
      candidate_meta = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        candidate_thread |= oldest[e] && entry_thread[e];
        candidate_slot |= {SLOT_WIDTH{oldest[e]}} & entry_slot[e];
        candidate_hit |= oldest[e] && entry_hit[e];
        candidate_target |= {ADDRESS_WIDTH{oldest[e]}} & entry_target[e];
        candidate_meta |= {META_WIDTH{oldest[e]}} & entry_meta[e];
      end
    end else begin
      candidate_thread = write_thread;
      candidate_slot = write_slot;
      candidate_hit = write_hit;
      candidate_target = write_target;
      candidate_meta = write_meta;
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (reset)
      entry_valid <= '0;
    else
      entry_valid <= valid_choice[pred_ready];
  end

  // output register
  logic output_clk;

  always_ff @(posedge clk) begin
    if (reset)
      pred_valid <= 1'b0;
    else
      pred_valid <= pred_valid_choice[pred_ready];
  end

  itp_clock_gate u_output_gate (
    .clk(clk),
    .enable(load_choice[pred_ready] || reset),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      pred_thread <= 1'b0;
      pred_hit <= 1'b0;
      pred_ckpt <= '0;
    end else begin
      pred_thread <= candidate_thread;
      pred_hit <= candidate_hit;
      pred_ckpt <= candidate_slot;
    end
  end

  always_ff @(posedge output_clk) begin
    pred_target <= candidate_target;
    pred_meta <= candidate_meta;
  end

  // credits of discarded entries
  logic [2:0] discarded;

  always_comb begin
    discarded = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      discarded += 3'(entry_discard[e]);
    end
  end

  for (genvar t = 0; t < NUM_THREADS; t++) begin : thread_return
    assign queue_return[t] = discard_thread == 1'(t) ? 2'(discarded) : 2'b00;
  end

endmodule
