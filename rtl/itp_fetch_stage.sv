module itp_fetch_stage
  import itp_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // fetch request
  input  logic fetch_valid,
  input  logic fetch_thread,
  input  logic [1:0] fetch_kind,
  input  logic [ADDRESS_WIDTH-1:0] fetch_pc,
  output logic [NUM_THREADS-1:0] fetch_ready,

  // ready conditions
  input  logic tables_ready,
  input  logic resolve_accept,
  input  logic [NUM_THREADS-1:0] repair_hold,
  input  logic retire_accept,
  input  logic retire_thread,

  // repair
  input  logic discard_valid,
  input  logic discard_thread,
  input  logic discard_flush,
  input  logic [SLOT_WIDTH-1:0] discard_oldest,
  input  logic [SLOT_WIDTH-1:0] discard_age,
  input  logic [SLOT_WIDTH-1:0] discard_first,
  input  logic [SLOT_COUNT_WIDTH-1:0] keep_count,

  // credits back from the prediction queue
  input  logic output_return,
  input  logic output_thread,
  input  logic [NUM_THREADS-1:0][1:0] queue_return,

  // lookup pipeline
  output logic stage_a_valid,
  output logic stage_a_thread,
  output logic [1:0] stage_a_kind,
  output logic [ADDRESS_WIDTH-1:0] stage_a_pc,
  output logic [SLOT_WIDTH-1:0] stage_a_slot,
  output logic stage_b_valid,
  output logic stage_b_thread,
  output logic stage_c_thread,
  output logic [SLOT_WIDTH-1:0] stage_c_slot,
  output logic stage_c_write,

  // slot state
  output logic [NUM_THREADS-1:0][SLOT_WIDTH-1:0] oldest_slot,
  output logic [NUM_THREADS-1:0][SLOT_COUNT_WIDTH-1:0] slots_in_use,
  output logic [NUM_THREADS-1:0] slot_held
);

  logic accept;
  logic [NUM_THREADS-1:0][SLOT_WIDTH-1:0] next_slot;
  logic [SLOT_WIDTH-1:0] stage_b_slot;
  logic stage_c_valid;

  assign accept = fetch_valid && fetch_ready[fetch_thread];

  // request register
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_a_thread <= 1'b0;
      stage_a_kind <= '0;
      stage_a_pc <= '0;
      stage_a_slot <= '0;
    end else if (accept) begin
      stage_a_thread <= fetch_thread;
      stage_a_kind <= fetch_kind;
      stage_a_pc <= fetch_pc;
      stage_a_slot <= next_slot[fetch_thread];
    end
  end

  // discard by slot
  // a lookup is discarded when it is younger than the resolved slot, or is that slot in a flush
  logic [SLOT_WIDTH-1:0] a_age;
  logic [SLOT_WIDTH-1:0] b_age;
  logic [SLOT_WIDTH-1:0] c_age;
  logic a_discard;
  logic b_discard;
  logic c_discard;

  assign a_age = stage_a_slot - discard_oldest;
  assign b_age = stage_b_slot - discard_oldest;
  assign c_age = stage_c_slot - discard_oldest;
  assign a_discard = stage_a_valid && discard_valid && stage_a_thread == discard_thread && (a_age > discard_age || (discard_flush && a_age == discard_age));
  assign b_discard = stage_b_valid && discard_valid && stage_b_thread == discard_thread && (b_age > discard_age || (discard_flush && b_age == discard_age));
  assign c_discard = stage_c_valid && discard_valid && stage_c_thread == discard_thread && (c_age > discard_age || (discard_flush && c_age == discard_age));
  assign stage_c_write = stage_c_valid && !c_discard;

  // stages B and C
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_a_valid <= 1'b0;
      stage_b_valid <= 1'b0;
      stage_b_thread <= 1'b0;
      stage_b_slot <= '0;
      stage_c_valid <= 1'b0;
      stage_c_thread <= 1'b0;
      stage_c_slot <= '0;
    end else begin
      stage_a_valid <= accept;
      stage_b_valid <= stage_a_valid && !a_discard;
      stage_b_thread <= stage_a_thread;
      stage_b_slot <= stage_a_slot;
      stage_c_valid <= stage_b_valid && !b_discard;
      stage_c_thread <= stage_b_thread;
      stage_c_slot <= stage_b_slot;
    end
  end

  // slots, credits and ready of each thread
  for (genvar t = 0; t < NUM_THREADS; t++) begin : threads
    logic accept_here;
    logic rewind_here;
    logic retire_here;
    logic retire_frees;
    logic [1:0] stage_return;
    logic [SLOT_COUNT_WIDTH-1:0] count_base;
    logic slot_available;
    logic [SLOT_WIDTH-1:0] next;
    logic [SLOT_WIDTH-1:0] oldest;
    logic [SLOT_COUNT_WIDTH-1:0] in_use;
    logic [1:0] credits;
    logic ready;

    assign accept_here = accept && fetch_thread == 1'(t);
    assign rewind_here = discard_valid && discard_thread == 1'(t);
    assign retire_here = retire_accept && retire_thread == 1'(t);

    // a retire with no slot in use changes nothing
    assign count_base = rewind_here ? keep_count : in_use;
    assign retire_frees = retire_here && count_base != '0;

    // the retire input arrives late, so it only selects between two counts built from registers
    (* keep *) logic [SLOT_COUNT_WIDTH-1:0] count_after_accept;
    (* keep *) logic [SLOT_COUNT_WIDTH-1:0] count_after_retire;

    assign count_after_accept = count_base + SLOT_COUNT_WIDTH'(accept_here);
    assign count_after_retire = count_after_accept - SLOT_COUNT_WIDTH'(1);

    always_ff @(posedge clk) begin
      if (reset) begin
        next <= '0;
        oldest <= '0;
        in_use <= '0;
      end else begin
        if (rewind_here)
          next <= discard_first;
        else if (accept_here)
          next <= next + SLOT_WIDTH'(1);
        if (retire_frees)
          oldest <= oldest + SLOT_WIDTH'(1);
        in_use <= retire_frees ? count_after_retire : count_after_accept;
      end
    end

    // credits and ready
    // the transfer return follows pred_ready late in the cycle, so credits and ready are built for
    // both of its values and the return only selects
    logic [2:0] early_return;
    logic output_here;
    (* keep *) logic [1:0][1:0] credits_choice;
    (* keep *) logic [1:0] ready_choice;

    assign stage_return = 2'(a_discard && stage_a_thread == 1'(t))
                        + 2'(b_discard && stage_b_thread == 1'(t))
                        + 2'(c_discard && stage_c_thread == 1'(t));
    assign early_return = 3'(stage_return) + 3'(queue_return[t]);
    assign output_here = output_thread == 1'(t);
    assign slot_available = count_base < SLOT_COUNT_WIDTH'(MAX_SLOTS_IN_USE) || retire_frees;

    for (genvar r = 0; r < 2; r++) begin : return_case
      logic [2:0] returned;

      assign returned = early_return + 3'(r == 1 && output_here);
      assign credits_choice[r] = 2'(3'(credits) + returned - 3'(accept_here));
      assign ready_choice[r] = tables_ready && !accept_here && (credits != '0 || returned != '0) && slot_available && !resolve_accept && !repair_hold[t];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        credits <= 2'(CREDITS);
        ready <= 1'b0;
      end else begin
        credits <= credits_choice[output_return];
        ready <= ready_choice[output_return];
      end
    end

    assign next_slot[t] = next;
    assign oldest_slot[t] = oldest;
    assign slots_in_use[t] = in_use;
    assign slot_held[t] = count_base != '0;
    assign fetch_ready[t] = ready;
  end

endmodule
