`timescale 1ns/1ps

module four_state_tb #(parameter int META_WIDTH = 176);

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic fetch_valid = 1'b0;
  logic fetch_thread = 1'b0;
  logic [1:0] fetch_kind = '0;
  logic [47:2] fetch_pc = '0;
  logic [1:0] fetch_ready;
  logic pred_valid;
  logic pred_thread;
  logic pred_hit;
  logic [47:2] pred_target;
  logic [5:0] pred_ckpt;
  logic [META_WIDTH-1:0] pred_meta;
  logic pred_ready = 1'b1;
  logic resolve_valid = 1'b0;
  logic resolve_thread = 1'b0;
  logic resolve_flush = 1'b0;
  logic [1:0] resolve_kind = '0;
  logic [5:0] resolve_ckpt = '0;
  logic [47:2] resolve_pc = '0;
  logic [47:2] resolve_target = '0;
  logic resolve_ready;
  logic retire_valid = 1'b0;
  logic retire_thread = 1'b0;
  logic [1:0] retire_kind = '0;
  logic retire_mispredict = 1'b0;
  logic [47:2] retire_target = '0;
  logic [META_WIDTH-1:0] retire_meta = '0;
  logic retire_ready;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  itp dut (.*);

  // hclk is offset so that its edges sweep across clk
  always #0.625 clk = !clk;
  initial begin
    #0.31;
    forever #1.25 hclk = !hclk;
  end

  // checks
  // every control output must be 0 or 1 from the third clk cycle of the first reset on
  int unknown = 0;
  int lookups = 0;
  int ready_cycles = 0;
  bit checking = 1'b0;

  task automatic flag(input string name, input logic [7:0] value);
    if (^value === 1'bx) begin
      unknown++;
      if (unknown <= 10) $display("unknown %s = %b at %t", name, value, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      flag("fetch_ready", 8'(fetch_ready));
      flag("pred_valid", 8'(pred_valid));
      flag("resolve_ready", 8'(resolve_ready));
      flag("retire_ready", 8'(retire_ready));
      if (pred_valid === 1'b1) begin
        flag("pred_hit", 8'(pred_hit));
        flag("pred_thread", 8'(pred_thread));
        lookups += int'(pred_ready);
      end
      ready_cycles += int'(fetch_ready !== 2'b00 && retire_ready === 1'b1 && resolve_ready === 1'b1);
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      flag("hreadyout", 8'(hreadyout));
      flag("hresp", 8'(hresp));
    end
  end

  // core traffic: both threads request in every cycle
  logic [47:2] next_pc = 46'h1234_5678_9ab;
  always @(posedge clk) begin
    if (rst_n) begin
      fetch_valid <= 1'b1;
      fetch_thread <= !fetch_thread;
      fetch_kind <= fetch_kind + 2'd1;
      next_pc <= {next_pc[46:2], next_pc[47] ^ next_pc[42] ^ next_pc[21]};
      fetch_pc <= next_pc;
    end else begin
      fetch_valid <= 1'b0;
    end
  end

  // fabric transfers
  task automatic ahb(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    hsel <= 1'b1;
    htrans <= 2'b10;
    hwrite <= write;
    haddr <= address;
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwdata <= data;
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
  endtask

  task automatic reset_both();
    rst_n <= 1'b0;
    hresetn <= 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk) rst_n <= 1'b1;
    @(posedge hclk) hresetn <= 1'b1;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (3) @(posedge clk);
    checking = 1'b1;
    reset_both();

    // a debug read while the tables are being cleared, then a commit
    ahb(1'b1, 12'h010, 32'h0000_0010);
    ahb(1'b1, 12'h000, 32'h0000_0007);
    ahb(1'b1, 12'h008, 32'h0000_0001);
    repeat (400) @(posedge clk);
    ahb(1'b0, 12'h00c, 32'h0);
    ahb(1'b1, 12'h010, 32'h0000_0021);

    // each reset alone, in mid-traffic
    repeat (50) @(posedge clk);
    @(negedge clk) rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk) rst_n <= 1'b1;
    repeat (300) @(posedge clk);
    @(posedge hclk) hresetn <= 1'b0;
    repeat (3) @(posedge hclk);
    hresetn <= 1'b1;
    ahb(1'b0, 12'h00c, 32'h0);
    repeat (100) @(posedge clk);

    if (lookups == 0 || ready_cycles == 0) begin
      $display("FOUR-STATE FAIL: the run never left reset (%0d predictions, %0d cycles with every ready high)", lookups, ready_cycles);
    end else if (unknown != 0) begin
      $display("FOUR-STATE FAIL: %0d unknown control outputs", unknown);
    end else begin
      $display("FOUR-STATE PASS: no unknown control output, %0d predictions, %0d cycles with every ready high", lookups, ready_cycles);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("FOUR-STATE FAIL: time-out");
    $finish;
  end

endmodule
