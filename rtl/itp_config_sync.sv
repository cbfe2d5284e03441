module itp_config_sync
  import itp_pkg::*;
(
  input  logic hclk,
  input  logic hresetn,
  input  logic commit_start,
  input  logic [2:0] control,
  input  logic [NUM_TABLES-1:0] table_enable_working,
  input  logic [NUM_TABLES-1:0][31:0] seed_working,
  output logic commit_busy,
  input  logic debug_start,
  input  logic [12:0] debug_command,
  output logic debug_busy,
  output logic debug_complete,
  output logic [WORD_WIDTH-1:0] debug_result,
  output logic debug_result_error,
  output logic core_ready,
  input  logic clk,
  input  logic reset,
  output logic global_enable,
  output logic [NUM_THREADS-1:0] thread_enable,
  output logic [NUM_TABLES-1:0] table_enable,
  output logic [NUM_TABLES-1:0][31:0] seed,
  input  logic tables_ready,
  output logic debug_request,
  output logic [TABLE_ID_WIDTH-1:0] debug_table,
  output logic [INDEX_WIDTH-1:0] debug_index,
  input  logic debug_done,
  input  logic [WORD_WIDTH-1:0] debug_data,
  input  logic debug_error
);

  logic fabric_reset;
  logic config_request;
  logic config_request_core;
  logic config_acknowledge;
  logic config_acknowledge_fabric;
  logic resend_request;
  logic resend_request_fabric;
  logic resend;
  logic raise_config;
  logic debug_read_request;
  logic debug_read_request_core;
  logic debug_read_acknowledge;
  logic debug_read_acknowledge_fabric;

  assign fabric_reset = !hresetn;

  // hold registers
  // no reset, because a fabric reset must not change them while the core may sample them
  logic [2:0] control_hold;
  logic [NUM_TABLES-1:0] table_enable_hold;
  logic [NUM_TABLES-1:0][31:0] seed_hold;
  logic [12:0] debug_hold;

  always_ff @(posedge hclk) begin
    if (commit_start) begin
      control_hold <= control;
      table_enable_hold <= table_enable_working;
      seed_hold <= seed_working;
    end
    if (debug_start) begin
      debug_hold <= debug_command;
    end
  end

  // synchronisers
  itp_sync u_config_request_sync (
    .clk(clk),
    .reset(reset),
    .data_in(config_request),
    .data_out(config_request_core)
  );

  itp_sync u_config_acknowledge_sync (
    .clk(hclk),
    .reset(fabric_reset),
    .data_in(config_acknowledge),
    .data_out(config_acknowledge_fabric)
  );

  itp_sync u_debug_request_sync (
    .clk(clk),
    .reset(reset),
    .data_in(debug_read_request),
    .data_out(debug_read_request_core)
  );

  itp_sync u_debug_acknowledge_sync (
    .clk(hclk),
    .reset(fabric_reset),
    .data_in(debug_read_acknowledge),
    .data_out(debug_read_acknowledge_fabric)
  );

  itp_sync u_resend_request_sync (
    .clk(hclk),
    .reset(fabric_reset),
    .data_in(resend_request),
    .data_out(resend_request_fabric)
  );

  itp_sync u_core_ready_sync (
    .clk(hclk),
    .reset(fabric_reset),
    .data_in(tables_ready),
    .data_out(core_ready)
  );

  // fabric side of the configuration handshake
  // the reset commit after hresetn is raised no later than this synchroniser can pass the request, so a resend never carries an unloaded hold register.
  assign resend = resend_request_fabric && !config_request && !config_acknowledge_fabric;
  assign commit_busy = config_request || config_acknowledge_fabric || resend_request_fabric;
  assign raise_config = commit_start || resend;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      config_request <= 1'b0;
    end else if (config_request && config_acknowledge_fabric) begin
      config_request <= 1'b0;
    end else if (raise_config) begin
      config_request <= 1'b1;
    end
  end

  // core side of the configuration handshake
  // resend_request is set by every core reset and stays set until a configuration is loaded, so a reset that comes after an earlier resend has landed still gets its own.
  always_ff @(posedge clk) begin
    if (reset) begin
      config_acknowledge <= 1'b0;
      resend_request <= 1'b1;
      global_enable <= 1'b1;
      thread_enable <= '1;
      table_enable <= '1;
      seed <= '0;
    end else if (config_request_core && !config_acknowledge) begin
      config_acknowledge <= 1'b1;
      resend_request <= 1'b0;
      global_enable <= control_hold[0];
      thread_enable <= control_hold[NUM_THREADS:1];
      table_enable <= table_enable_hold;
      seed <= seed_hold;
    end else if (!config_request_core) begin
      config_acknowledge <= 1'b0;
    end
  end

  // fabric side of the debug handshake
  assign debug_busy = debug_read_request || debug_read_acknowledge_fabric;
  assign debug_complete = debug_read_request && debug_read_acknowledge_fabric;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      debug_read_request <= 1'b0;
    end else if (debug_complete) begin
      debug_read_request <= 1'b0;
    end else if (debug_start) begin
      debug_read_request <= 1'b1;
    end
  end

  // core side of the debug handshake
  logic debug_active;
  logic debug_dropped;
  logic debug_take;

  assign debug_take = debug_read_request_core && !debug_active && !debug_read_acknowledge;

  // a read whose request fell while it ran belongs to a fabric reset, so it ends without an acknowledge
  always_ff @(posedge clk) begin
    if (reset) begin
      debug_request <= 1'b0;
      debug_table <= '0;
      debug_index <= '0;
      debug_active <= 1'b0;
      debug_dropped <= 1'b0;
      debug_read_acknowledge <= 1'b0;
    end else begin
      debug_request <= debug_take;
      if (debug_take) begin
        debug_table <= debug_hold[TABLE_ID_WIDTH-1:0];
        debug_index <= debug_hold[TABLE_ID_WIDTH +: INDEX_WIDTH];
      end

      if (debug_take) begin
        debug_active <= 1'b1;
      end else if (debug_done) begin
        debug_active <= 1'b0;
      end

      if (debug_take) begin
        debug_dropped <= 1'b0;
      end else if (debug_active && !debug_read_request_core) begin
        debug_dropped <= 1'b1;
      end

      if (debug_done && debug_read_request_core && !debug_dropped) begin
        debug_read_acknowledge <= 1'b1;
      end else if (!debug_read_request_core) begin
        debug_read_acknowledge <= 1'b0;
      end
    end
  end

  // no reset, because the fabric may take the result after a core reset has begun
  always_ff @(posedge clk) begin
    if (debug_done) begin
      debug_result <= debug_data;
      debug_result_error <= debug_error;
    end
  end

endmodule
