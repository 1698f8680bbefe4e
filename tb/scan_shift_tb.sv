`timescale 1ns/1ps

module scan_shift_tb;
  localparam realtime CORE_PERIOD   = 8.333;
  localparam realtime FABRIC_PERIOD = 25.0;
  localparam realtime FABRIC_START  = 3.1;  // keeps the fabric edges off the core edges

  // PORTS
  logic         core_clk   = 0;
  logic         fabric_clk = 0;
  logic [15:0]  core_scan_in   = '0;
  logic [15:0]  fabric_scan_in = '0;
  logic [15:0]  fabric_chains  = 16'h8000;
  wire  [15:0]  scan_in = (core_scan_in & ~fabric_chains) | (fabric_scan_in & fabric_chains);
  wire  [15:0]  scan_out;
  wire  [1:0]   seg_valid;
  wire  [79:0]  seg_data;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;

  segfind dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (1'b1),
    .hit_valid     (8'd0),
    .hit_cell      (56'd0),
    .hit_time      (136'd0),
    .bx_id         (12'd0),
    .bx_strobe     (1'b0),
    .seg_valid     (seg_valid),
    .seg_data      (seg_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SHIFT
  // Each clock takes new scan_in bits on its falling edge, and scan_out is logged just before
  // every rising edge, so a chain of N flops returns the bit logged at edge k at edge k + N.
  integer log_file;
  integer core_cycles   = 0;
  integer fabric_cycles = 0;
  integer core_seed     = 1;
  integer fabric_seed   = 2;
  string  log_name      = "scan_shift.log";

  initial begin
    void'($value$plusargs("core_cycles=%d", core_cycles));
    void'($value$plusargs("fabric_cycles=%d", fabric_cycles));
    void'($value$plusargs("fabric_chains=%h", fabric_chains));
    void'($value$plusargs("seed=%d", core_seed));
    void'($value$plusargs("log=%s", log_name));
    fabric_seed = core_seed + 1;
    log_file = $fopen(log_name, "w");
    if (log_file == 0) begin
      $display("ERROR cannot write %s", log_name);
      $finish;
    end

    fork
      for (int edge_index = 1; edge_index <= core_cycles; edge_index++) begin
        core_scan_in = $random(core_seed);
        #(CORE_PERIOD / 2);
        $fdisplay(log_file, "core_clk %0d %b %b", edge_index, scan_in, scan_out);
        core_clk = 1;
        #(CORE_PERIOD / 2);
        core_clk = 0;
      end
      begin
        #(FABRIC_START);
        for (int edge_index = 1; edge_index <= fabric_cycles; edge_index++) begin
          fabric_scan_in = $random(fabric_seed);
          #(FABRIC_PERIOD / 2);
          $fdisplay(log_file, "fabric_clk %0d %b %b", edge_index, scan_in, scan_out);
          fabric_clk = 1;
          #(FABRIC_PERIOD / 2);
          fabric_clk = 0;
        end
      end
    join

    $fdisplay(log_file, "end");
    $fclose(log_file);
    $finish;
  end
endmodule
