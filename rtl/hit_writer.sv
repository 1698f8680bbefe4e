// Write port of one hit bank: clear sweep, accepted hits and the slot scrub.
module hit_writer (
  input  logic        clk,
  input  logic        rst,
  input  logic        acc_valid,
  input  logic [6:0]  acc_cell,
  input  logic [16:0] acc_time,
  input  logic        sweep,
  input  logic [8:0]  sweep_addr,
  input  logic        bx_seen,
  input  logic [1:0]  bx_period,
  output logic        wr_en,
  output logic [8:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic        scrub_miss
);

  // SCRUB STATE
  logic       started;                    // bx_seen of the previous cycle
  logic [1:0] period;                     // bx_period of the previous cycle
  logic [6:0] scrub_cell;
  logic [6:0] scrub_next;                 // cell to scrub in this cycle
  logic       scrub_done;
  logic       restart;
  logic       hit_write;
  logic       scrub_step;
  logic       scrub_write;

  // The count stops at cell 120 and never passes it, which leaves bits [6:3] to detect the end.
  assign scrub_done = (scrub_cell[6:3] == 4'b1111);
  assign restart = bx_seen && (!started || (bx_period != period));
  assign hit_write = acc_valid && !sweep;
  assign scrub_next = restart ? 7'd0 : scrub_cell;
  // The scrub moves on in every cycle of the clear sweep as well: the sweep writes zero to every word,
  // the slot in scrub included, so those cells need no write of their own.
  assign scrub_step = (restart || !scrub_done) && (sweep || !acc_valid);
  assign scrub_write = scrub_step && !sweep;

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      period <= '0;
      scrub_cell <= 7'd120;
      scrub_miss <= 1'b0;
    end else begin
      started <= bx_seen;
      period <= bx_period;
      scrub_miss <= restart && started && !scrub_done;
      scrub_cell <= scrub_step ? scrub_next + 7'd1 : scrub_next;
    end
  end

  // WRITE PORT
  always_comb begin
    wr_en = sweep || acc_valid || scrub_write;
    wr_data = '0;
    if (sweep) begin
      wr_addr = sweep_addr;
    end else if (acc_valid) begin
      wr_addr = {acc_cell, acc_time[12:11]};
    end else begin
      wr_addr = {scrub_next, bx_period + 2'd1};
    end
    if (hit_write) begin
      wr_data = {14'b0, 1'b1, acc_time};
    end
  end

endmodule
