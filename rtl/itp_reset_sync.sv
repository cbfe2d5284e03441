module itp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  // asynchronous set so that reset asserts without a clock
  logic [1:0] stages;

  // kept, because synthesis would otherwise merge the core and ready copies into one chain
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 2'b11;
    end else begin
      stages <= {stages[0], 1'b0};
    end
  end

  assign reset = stages[1];

endmodule
