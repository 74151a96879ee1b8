// Weight staging and hold-off of the partition.
// W words (four per bin pair, one per bank) and B words (b01 and gains of two bin
// pairs, placed by bank) are staged apart, each kind in two groups of four filled in
// address order. The port takes a word whenever both stages have room for it and for
// every word that earlier allowances may still bring, and the hold-off rules decide
// only when a full group is written to the banks in a stolen cycle.
module mud_part_wgt #(
  parameter CMUL_COUNT = 3
) (
  input              clk,
  input              rst_n,
  input      [31:0]  data,
  input      [9:0]   addr,
  input              valid,
  output reg         ready,

  // Readers of the old weights
  input              fill_valid,
  input      [1:0]   fill_gen,
  input              busy,
  input      [1:0]   block_gen,
  input      [4:0]   pass,
  input      [6:0]   op,
  input              pass_issued,

  // Group write
  input              grant,
  output             request,
  output     [8:0]   write_addr,
  output     [127:0] words,
  output reg [1:0]   w_gen,
  output reg [7:0]   w_pairs,
  output reg [1:0]   b_gen,
  output     [7:0]   b_pairs
);

  reg [31:0] w_slot [0:7];
  reg [31:0] b_slot [0:7];
  reg [1:0]  w_full;
  reg [1:0]  b_full;
  reg [3:0]  w_count;
  reg [3:0]  b_count;
  reg [6:0]  b_groups;

  wire is_w = valid && addr[9] == 1'b0;
  wire is_b = valid && addr[9:8] == 2'b10;
  wire closes_group = addr[1:0] == 2'd3;

  // Staging by group parity and bank
  wire [6:0] b_pair = addr[7:1];
  wire [1:0] b_pair_bank = b_pair[0] + b_pair[2:1] + b_pair[4:3] + b_pair[6:5];
  wire [1:0] b_bank = b_pair_bank + {addr[0], 1'b1};

  always @(posedge clk) begin
    if (is_w)
      w_slot[addr[2:0]] <= data;
    if (is_b)
      b_slot[{addr[2], b_bank}] <= data;
  end

  // Next group of each kind to write. Sets hold an even number of groups, so the
  // parity of the next group is that of the count written.
  wire       w_parity = w_pairs[0];
  wire       b_parity = b_groups[0];
  wire [6:0] w_next_pair = w_pairs[6:0];
  wire [1:0] w_next_gen = w_pairs[7] ? w_gen + 2'd1 : w_gen;
  wire [1:0] b_next_gen = b_groups[6] ? b_gen + 2'd1 : b_gen;

  // W pair k may overwrite the set before it once its own burst has started (the
  // block being received is of a later set) and the block being processed has
  // read pair k. The operation count wraps to zero once the first weighting has
  // issued its last read.
  wire [1:0] w_old = w_next_gen - 2'd1;
  wire       w1_done = pass > 5'd4 || (pass == 5'd4 && pass_issued);
  wire       w1_running = pass == 5'd4;
  wire [6:0] pair_group = CMUL_COUNT == 3 ? 7'd3 : (CMUL_COUNT == 2 ? 7'd7 : 7'd1);
  wire       passed = w1_done || (w1_running && op > (w_next_pair | pair_group));
  wire       w_allowed = fill_valid && fill_gen != w_old && !(busy && block_gen == w_old && !passed);

  // A new B set takes the slot of the set two before it once no block uses that set
  wire [1:0] b_old = b_next_gen - 2'd2;
  wire       b_slot_free = !(fill_valid && fill_gen == b_old) && !(busy && block_gen == b_old && pass <= 5'd14);
  wire       b_allowed = !b_groups[6] || b_slot_free;

  // Group writes, W first. At most two go in a row, so that a sample group that is
  // due waits no more than two cycles for the A ports.
  reg  [1:0] grant_history;
  wire       w_writable = w_full[w_parity] && w_allowed;
  wire       b_writable = b_full[b_parity] && b_allowed;
  wire       w_write = grant && w_writable;
  wire       b_write = grant && !w_writable;

  assign request = (w_writable || b_writable) && grant_history != 2'b11;
  assign write_addr = w_writable ? {2'b10, w_next_pair} : {2'b11, b_next_gen[0], b_groups[5:0]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_history <= 2'b00;
      w_full <= 2'b00;
      b_full <= 2'b00;
      w_gen <= 2'd0;
      w_pairs <= 8'd128;
      b_gen <= 2'd0;
      b_groups <= 7'd64;
    end else begin
      grant_history <= {grant_history[0], grant};
      if (is_w && closes_group)
        w_full[addr[2]] <= 1'b1;
      if (is_b && closes_group)
        b_full[addr[2]] <= 1'b1;
      if (w_write) begin
        w_full[w_parity] <= 1'b0;
        w_pairs <= {1'b0, w_next_pair} + 8'd1;
        w_gen <= w_next_gen;
      end
      if (b_write) begin
        b_full[b_parity] <= 1'b0;
        b_groups <= {1'b0, b_groups[5:0]} + 7'd1;
        b_gen <= b_next_gen;
      end
    end
  end

  // B words are written two bin pairs at a time
  assign b_pairs = {b_groups, 1'b0};

  // The banks take the granted group in the next cycle, straight from the staging.
  // No word can land on it by then, because the allowance for that word would have
  // counted a ninth place in the stage.
  reg         write_kind;
  reg         write_parity;
  wire [31:0] w_word [0:3];
  wire [31:0] b_word [0:3];

  always @(posedge clk) begin
    if (grant) begin
      write_kind <= !w_writable;
      write_parity <= w_writable ? w_parity : b_parity;
    end
  end

  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : g_word
      assign w_word[e] = write_parity ? w_slot[4 + e] : w_slot[e];
      assign b_word[e] = write_parity ? b_slot[4 + e] : b_slot[e];
      assign words[e * 32 +: 32] = write_kind ? b_word[e] : w_word[e];
    end
  endgenerate

  // Allowances not yet counted: the present one and those of the last three cycles,
  // the oldest of which brings the word at the input now. Any of them may bring a
  // word of either kind, and a group written now leaves its stage at this edge.
  reg  [2:0] ready_history;
  wire [4:0] pending = {4'd0, ready} + {4'd0, ready_history[0]} + {4'd0, ready_history[1]} + {4'd0, ready_history[2]};
  wire [4:0] w_room = w_write ? 5'd12 : 5'd8;
  wire [4:0] b_room = b_write ? 5'd12 : 5'd8;
  wire       w_fits = {1'b0, w_count} + pending + 5'd1 <= w_room;
  wire       b_fits = {1'b0, b_count} + pending + 5'd1 <= b_room;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      ready_history <= 3'b000;
      w_count <= 4'd0;
      b_count <= 4'd0;
    end else begin
      ready <= w_fits && b_fits;
      ready_history <= {ready_history[1:0], ready};
      w_count <= w_count + {3'd0, is_w} - (w_write ? 4'd4 : 4'd0);
      b_count <= b_count + {3'd0, is_b} - (b_write ? 4'd4 : 4'd0);
    end
  end

endmodule
