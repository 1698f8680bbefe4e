`timescale 1ns/1ps

module reset_x_tb;

  localparam int UNKNOWN_EDGES      = 8;     // core edges in reset with every input unknown
  localparam int CORE_RESET_EDGES   = 32;    // 24 required
  localparam int FABRIC_RESET_EDGES = 8;     // 4 required
  localparam int CHECK_CYCLES       = 640;   // core cycles after release, past the end of the clear sweep at edge 520
  localparam int CONTROLS           = 4;

  // PORTS
  logic         core_clk     = 0;
  logic         core_rst_n   = 0;
  logic         fabric_clk   = 0;
  logic         fabric_rst_n = 0;
  logic [7:0]   hit_valid    = 'x;
  logic [55:0]  hit_cell     = 'x;
  logic [135:0] hit_time     = 'x;
  logic [11:0]  bx_id        = 'x;
  logic         bx_strobe    = 'x;
  wire  [1:0]   seg_valid;
  wire  [79:0]  seg_data;
  logic         ahb_hsel     = 'x;
  logic [15:0]  ahb_haddr    = 'x;
  logic [1:0]   ahb_htrans   = 'x;
  logic         ahb_hwrite   = 'x;
  logic [2:0]   ahb_hsize    = 'x;
  logic [31:0]  ahb_hwdata   = 'x;
  logic         ahb_hready   = 'x;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  logic         scan_en      = 'x;
  logic [15:0]  scan_in      = 'x;
  wire  [15:0]  scan_out;

  segfind dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .hit_valid     (hit_valid),
    .hit_cell      (hit_cell),
    .hit_time      (hit_time),
    .bx_id         (bx_id),
    .bx_strobe     (bx_strobe),
    .seg_valid     (seg_valid),
    .seg_data      (seg_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // The fabric clock is offset by 3.7 ns, which keeps its edges clear of the core edges for the whole run.
  always #4.1665 core_clk = ~core_clk;

  initial begin
    #3.7;
    forever #12.5 fabric_clk = ~fabric_clk;
  end

  // IDLE INPUTS
  // Both resets are low from the start. The required reset length is counted only from here,
  // because a scan-stitched netlist passes every flop's D through the scan multiplexer and
  // scan_en must be 0 for the reset to reach the flops.
  event idle;

  initial begin
    repeat (UNKNOWN_EDGES) @(posedge core_clk);
    @(negedge core_clk);
    hit_valid = '0;
    bx_strobe = 0;
    scan_en = 0;
    -> idle;
    @(negedge fabric_clk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hready = 1;
  end

  // CORE RESET
  int core_edge = 0;                         // 1 is the first edge that samples core_rst_n high

  initial begin
    @(idle);
    repeat (CORE_RESET_EDGES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    forever begin
      @(posedge core_clk);
      core_edge++;
    end
  end

  // FABRIC RESET
  int fabric_edge = 0;

  initial begin
    @(idle);
    @(negedge fabric_clk);
    repeat (FABRIC_RESET_EDGES) @(posedge fabric_clk);
    @(negedge fabric_clk);
    fabric_rst_n = 1;
    forever begin
      @(posedge fabric_clk);
      fabric_edge++;
    end
  end

  // CHECKS
  // Outputs are sampled at the falling edge, half a cycle after the rising edge that set them.
  string control_name [CONTROLS] = '{"seg_valid[0]", "seg_valid[1]", "ahb_hreadyout", "ahb_hresp"};
  logic  control_idle [CONTROLS] = '{1'b0, 1'b0, 1'b1, 1'b0};
  int    first_bad [CONTROLS] = '{0, 0, 0, 0};
  int    failures = 0;
  int    core_checked = 0;
  int    fabric_checked = 0;

  function automatic void check(int index, logic value, string clock, int edge_number);
    string problem;
    if (value === 1'bx || value === 1'bz)
      problem = $sformatf("is %b", value);
    else if (value !== control_idle[index])
      problem = $sformatf("is %b, idle value %b", value, control_idle[index]);
    else
      return;
    if (first_bad[index] == 0) begin
      first_bad[index] = edge_number;
      if (failures == 0)
        $display("FAIL reset_x: %s %s after %s edge %0d (%.3f ns)", control_name[index], problem, clock, edge_number, $realtime);
      else
        $display("also: %s %s after %s edge %0d (%.3f ns)", control_name[index], problem, clock, edge_number, $realtime);
      failures++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_edge > 0 && core_edge <= CHECK_CYCLES) begin
      check(0, seg_valid[0], "core", core_edge);
      check(1, seg_valid[1], "core", core_edge);
      core_checked++;
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_edge > 0 && core_edge <= CHECK_CYCLES) begin
      check(2, ahb_hreadyout, "fabric", fabric_edge);
      check(3, ahb_hresp, "fabric", fabric_edge);
      fabric_checked++;
    end
  end

  // END
  initial begin
    wait (core_edge > CHECK_CYCLES);
    if (core_checked != CHECK_CYCLES || fabric_checked < CHECK_CYCLES / 4) begin
      $display("FAIL reset_x: only %0d core and %0d fabric edges were checked", core_checked, fabric_checked);
      $fatal(1);
    end
    if (failures > 0) begin
      $display("FAIL reset_x: %0d of %0d control outputs unknown or not idle after reset", failures, CONTROLS);
      $fatal(1);
    end
    $display("PASS reset_x: %0d control outputs known and idle on %0d core and %0d fabric edges after reset",
             CONTROLS, core_checked, fabric_checked);
    $finish;
  end

  initial begin
    #20us;
    $display("FAIL reset_x: time-out at %.3f ns", $realtime);
    $fatal(1);
  end

endmodule
