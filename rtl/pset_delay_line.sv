// Delay line for the cluster lists. We keep the list of every crossing in four
// two-port SRAMs (X row 0, X row 1, Y row 0, Y row 1) at the crossing number
// modulo 256, and write the finder words through port 0 as they leave the
// finders, X then Y. In the second cycle of crossing k we read through port 1
// the list that crossing k + 1 pairs with, that of crossing k + 1 - L, and the
// lanes load it with list_load two cycles later.
//
// With regular framing and crossing j starting at edge s, its X and Y words
// are sampled at s + 3 and s + 4, and the read of its entry for crossing
// j + L is sampled at s + 2L, two edges after the Y write when L = 3. With
// L = 2 the read would share edge s + 4 with the Y write, and a port 1 read of
// the word that port 0 writes at the same edge does not return the new word,
// so 3 is the smallest latency that works.
//
// A crossing that the next one follows at once has no second cycle, and the
// finder words after its X words are the next crossing's X clusters. We write
// its Y rows as empty slots at the edge of its X write instead. The Y port is
// free at that edge, since only a crossing that started one cycle earlier
// could write there, and that one has no second cycle either. The read of
// any entry then comes at least one edge after its last write, whatever the
// crossings in between last.
module pset_delay_line
  import pset_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         crossing_start,
  input  logic         words_first,
  input  logic         words_next_first,
  input  logic [63:0]  words,
  input  logic [7:0]   latency,
  output logic [127:0] list,
  output logic         list_load
);

  // Crossing count
  // The wrapped bit stays set from crossing 256 on, so together with the
  // number it compares as a count that saturates above every latency.
  logic [7:0] crossing_number;
  logic       crossings_wrapped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_number <= '0;
      crossings_wrapped <= 1'b0;
    end else if (crossing_start) begin
      crossing_number <= crossing_number + 8'd1;
      if (crossing_number == 8'd255)
        crossings_wrapped <= 1'b1;
    end
  end

  // Crossing steps
  logic [2:0] start_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      start_delay <= '0;
    else
      start_delay <= {start_delay[1:0], crossing_start};
  end

  assign list_load = start_delay[2];

  // Write addresses follow the finder words
  logic [7:0]  x_address;
  logic [7:0]  y_address;
  logic        y_write;
  logic        y_enable;
  logic [7:0]  y_write_address;
  logic [63:0] y_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_address <= '0;
      y_address <= '0;
      y_write <= 1'b0;
    end else begin
      x_address <= crossing_number;
      y_address <= x_address;
      y_write <= words_first && !words_next_first;
    end
  end

  // Empty Y rows of a crossing without a second cycle
  assign y_enable = y_write || (words_first && words_next_first);
  assign y_write_address = y_write ? y_address : x_address;
  assign y_words = y_write ? words : LIST_EMPTY[63:0];

  // Read request
  // We read in the second cycle of the crossing rather than the first, so the
  // capture registers can load every cycle and still hold the list while
  // list_load is high, with no enable or clock gate in front of them.
  logic       read_enable;
  logic [7:0] read_address;
  logic       read_done;
  logic       list_valid;

  assign read_enable = start_delay[0] && {crossings_wrapped, crossing_number} >= {1'b0, latency};
  assign read_address = crossing_number + 8'd1 - latency;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      list_valid <= 1'b0;
    end else begin
      read_done <= read_enable;
      list_valid <= read_done;
    end
  end

  // List SRAMs
  logic [31:0] read_data [4];

  pset_sram_256x32 u_sram_x0 (
    .clk        (clk),
    .enable0    (words_first),
    .write0     (1'b1),
    .address0   (x_address),
    .write_data0(words[31:0]),
    .read_data0 (),
    .enable1    (read_enable),
    .address1   (read_address),
    .read_data1 (read_data[0])
  );

  pset_sram_256x32 u_sram_x1 (
    .clk        (clk),
    .enable0    (words_first),
    .write0     (1'b1),
    .address0   (x_address),
    .write_data0(words[63:32]),
    .read_data0 (),
    .enable1    (read_enable),
    .address1   (read_address),
    .read_data1 (read_data[1])
  );

  pset_sram_256x32 u_sram_y0 (
    .clk        (clk),
    .enable0    (y_enable),
    .write0     (1'b1),
    .address0   (y_write_address),
    .write_data0(y_words[31:0]),
    .read_data0 (),
    .enable1    (read_enable),
    .address1   (read_address),
    .read_data1 (read_data[2])
  );

  pset_sram_256x32 u_sram_y1 (
    .clk        (clk),
    .enable0    (y_enable),
    .write0     (1'b1),
    .address0   (y_write_address),
    .write_data0(y_words[63:32]),
    .read_data0 (),
    .enable1    (read_enable),
    .address1   (read_address),
    .read_data1 (read_data[3])
  );

  // Capture registers
  // The SRAM data arrives late in the cycle, so these registers load straight
  // from the macro outputs with no logic in front. They need no reset because
  // list_valid selects LIST_EMPTY until the first read has been captured.
  logic [127:0] captured;

  always_ff @(posedge clk) begin
    captured <= {read_data[3], read_data[2], read_data[1], read_data[0]};
  end

  assign list = list_valid ? captured : LIST_EMPTY;

endmodule
