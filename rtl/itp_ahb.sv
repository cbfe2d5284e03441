module itp_ahb
  import itp_pkg::*;
(
  input  logic hclk,
  input  logic hresetn,
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic hreadyout,
  output logic [31:0] hrdata,
  output logic hresp,
  output logic commit_start,
  output logic [2:0] control,
  output logic [NUM_TABLES-1:0] table_enable,
  output logic [NUM_TABLES-1:0][31:0] seed,
  input  logic commit_busy,
  output logic debug_start,
  output logic [12:0] debug_command,
  input  logic debug_busy,
  input  logic debug_complete,
  input  logic [WORD_WIDTH-1:0] debug_result,
  input  logic debug_result_error,
  input  logic core_ready
);

  // register words, haddr[6:2]
  localparam logic [4:0] CONTROL_WORD = 5'd0;
  localparam logic [4:0] TABLE_ENABLE_WORD = 5'd1;
  localparam logic [4:0] COMMIT_WORD = 5'd2;
  localparam logic [4:0] STATUS_WORD = 5'd3;
  localparam logic [4:0] DEBUG_COMMAND_WORD = 5'd4;
  localparam logic [4:0] DEBUG_DATA_LOW_WORD = 5'd5;
  localparam logic [4:0] DEBUG_DATA_HIGH_WORD = 5'd6;
  localparam logic [4:0] SEED_WORD = 5'd16;

  logic ready_register;
  logic write_pending;
  logic [4:0] write_word;
  logic reset_commit;
  logic [12:0] debug_command_register;
  logic [WORD_WIDTH-1:0] debug_data;
  logic debug_failed;

  assign hreadyout = ready_register || !hresetn;

  // address phase decode
  logic transfer;
  logic [4:0] register_word;
  logic is_seed;
  logic mapped;
  logic read_only;
  logic commit_pending;
  logic debug_pending;
  logic error;
  logic accepted;

  assign transfer = hsel && hready && (htrans == 2'b10 || htrans == 2'b11);
  assign register_word = haddr[6:2];
  assign is_seed = register_word[4] && register_word[3:0] <= 4'(NUM_TAGGED_TABLES);
  assign mapped = haddr[11:7] == '0 && (register_word <= DEBUG_DATA_HIGH_WORD || is_seed);
  assign read_only = register_word == STATUS_WORD || register_word == DEBUG_DATA_LOW_WORD || register_word == DEBUG_DATA_HIGH_WORD;
  assign commit_pending = commit_busy || commit_start || reset_commit;
  assign debug_pending = debug_busy || debug_start;

  assign error = hsize != 3'd2
              || haddr[1:0] != 2'b00
              || !mapped
              || (hwrite && read_only)
              || (hwrite && register_word == COMMIT_WORD && commit_pending)
              || (hwrite && register_word == DEBUG_COMMAND_WORD && debug_pending);
  assign accepted = transfer && !error;

  // register values after this cycle's data phase
  logic [2:0] control_next;
  logic [NUM_TABLES-1:0] table_enable_next;
  logic [NUM_TABLES-1:0][31:0] seed_next;
  logic [12:0] debug_command_next;

  always_comb begin
    control_next = control;
    table_enable_next = table_enable;
    seed_next = seed;
    debug_command_next = debug_command_register;
    if (write_pending) begin
      if (write_word == CONTROL_WORD) begin
        control_next = hwdata[2:0];
      end
      if (write_word == TABLE_ENABLE_WORD) begin
        table_enable_next = hwdata[NUM_TABLES-1:0];
      end
      if (write_word == DEBUG_COMMAND_WORD) begin
        debug_command_next = hwdata[12:0];
      end
      for (int k = 0; k < NUM_TABLES; k++) begin
        if (write_word == SEED_WORD + 5'(k)) begin
          seed_next[k] = hwdata;
        end
      end
    end
  end

  assign debug_command = hwdata[12:0];

  // read data, written values forwarded
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (register_word)
      CONTROL_WORD: read_value = 32'(control_next);
      TABLE_ENABLE_WORD: read_value = 32'(table_enable_next);
      STATUS_WORD: read_value = {28'd0, core_ready, debug_failed, debug_pending, commit_pending};
      DEBUG_COMMAND_WORD: read_value = 32'(debug_command_next);
      DEBUG_DATA_LOW_WORD: read_value = debug_data[31:0];
      DEBUG_DATA_HIGH_WORD: read_value = debug_data[63:32];
      default: begin
        for (int k = 0; k < NUM_TABLES; k++) begin
          if (register_word == SEED_WORD + 5'(k)) begin
            read_value = seed_next[k];
          end
        end
      end
    endcase
  end

  // response and data phase
  // the reset configuration is committed once after hresetn so that the core agrees with the registers
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ready_register <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      write_pending <= 1'b0;
      write_word <= '0;
      commit_start <= 1'b0;
      debug_start <= 1'b0;
      reset_commit <= 1'b1;
    end else begin
      if (!ready_register) begin
        ready_register <= 1'b1;
        hresp <= 1'b1;
      end else if (transfer && error) begin
        ready_register <= 1'b0;
        hresp <= 1'b1;
      end else begin
        ready_register <= 1'b1;
        hresp <= 1'b0;
      end

      hrdata <= accepted && !hwrite ? read_value : '0;
      write_pending <= accepted && hwrite;
      write_word <= register_word;
      commit_start <= reset_commit || (accepted && hwrite && register_word == COMMIT_WORD);
      debug_start <= accepted && hwrite && register_word == DEBUG_COMMAND_WORD;
      reset_commit <= 1'b0;
    end
  end

  // configuration registers
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      control <= 3'b111;
      table_enable <= '1;
      seed <= '0;
      debug_command_register <= '0;
      debug_failed <= 1'b0;
    end else begin
      control <= control_next;
      table_enable <= table_enable_next;
      seed <= seed_next;
      debug_command_register <= debug_command_next;
      if (debug_complete) begin
        debug_failed <= debug_result_error;
      end
    end
  end

  // debug data, not reset
  always_ff @(posedge hclk) begin
    if (debug_complete && !debug_result_error) begin
      debug_data <= debug_result;
    end
  end

endmodule
