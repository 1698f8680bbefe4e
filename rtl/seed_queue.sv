// Seed queue of one superlayer: a 256-word FIFO in a two-port SRAM with a prefetched head.
module seed_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        push,
  input  logic [31:0] push_word,
  output logic        dropped,
  output logic        head_valid,
  output logic [31:0] head_word,
  input  logic        pop
);

  // POINTERS
  logic [8:0]  write_ptr;                 // bit 8 counts laps
  logic [8:0]  read_ptr;                  // address of the oldest word held
  logic [8:0]  fetch_ptr;                 // address of the next word to read
  logic        full;
  logic        unread;
  logic        write;
  logic        fetch;
  logic        fetched;                   // DOUT holds a word that the head has not taken
  logic        consume;
  logic        head_load;
  logic [31:0] read_data;

  assign full = (write_ptr[8] != read_ptr[8]) && (write_ptr[7:0] == read_ptr[7:0]);
  assign unread = (write_ptr != fetch_ptr);
  assign write = push && !full;
  assign consume = pop && head_valid;

  // The head word and the word on DOUT stay in the SRAM until they are popped, so a full queue holds
  // 256 words in all and the read never meets the write address at the same edge. The head takes
  // DOUT whenever it is empty or popped, and the next word is read in the same cycle, so a head can
  // be popped in every cycle. DOUT holds its word while no read is made.
  assign head_load = !head_valid || consume;
  assign fetch = unread && (!fetched || head_load);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fetch_ptr <= '0;
      fetched <= 1'b0;
      head_valid <= 1'b0;
      dropped <= 1'b0;
    end else begin
      dropped <= push && full;
      if (write) begin
        write_ptr <= write_ptr + 9'd1;
      end
      if (consume) begin
        read_ptr <= read_ptr + 9'd1;
      end
      if (fetch) begin
        fetch_ptr <= fetch_ptr + 9'd1;
      end
      fetched <= fetch || (fetched && !head_load);
      if (head_load) begin
        head_valid <= fetched;
      end
    end
  end

  // STORAGE
  sram_2p_256x32 u_sram (
    .clk     (clk),
    .a_write (write),
    .a_addr  (write_ptr[7:0]),
    .a_data  (push_word),
    .b_read  (fetch),
    .b_addr  (fetch_ptr[7:0]),
    .b_data  (read_data)
  );

  // HEAD REGISTER
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_word <= read_data;
    end
  end

endmodule
