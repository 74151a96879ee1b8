// Weight staging and hold-off of the partition.
// W words (four per bin pair, one per bank) and B words (b01 and gains of two bin
// pairs, placed by bank) are collected into groups of four. A closed group moves to
// the write register in the next cycle and is written from there in one stolen
// cycle, while the next group collects, so the port takes a word every cycle.
// wgt_ready is raised only when the next W word and the next B word in address order
// would both be allowed, counting every word that earlier allowances may still bring.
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
  output reg [127:0] words,
  output reg [1:0]   w_gen,
  output reg [7:0]   w_pairs,
  output reg [1:0]   b_gen,
  output     [7:0]   b_pairs
);

  reg [31:0] w_slot [0:3];
  reg [31:0] b_slot [0:3];
  reg        w_full;
  reg        b_full;
  reg [6:0]  w_pair;
  reg [5:0]  b_group;
  reg        b_group_slot;
  reg [1:0]  w_arrival_gen;
  reg [9:0]  w_arrived;
  reg [1:0]  b_arrival_gen;
  reg [8:0]  b_arrived;
  reg [6:0]  b_groups;

  wire is_w = valid && addr[9] == 1'b0;
  wire is_b = valid && addr[9:8] == 2'b10;
  wire closes_group = (is_w || is_b) && addr[1:0] == 2'd3;

  // Allowances not yet counted: the present one and those of the last three cycles,
  // the oldest of which brings the word at the input now
  reg  [2:0] ready_history;
  wire [2:0] pending = {2'b00, ready} + {2'b00, ready_history[0]} + {2'b00, ready_history[1]} + {2'b00, ready_history[2]};

  // The next W word (B word) lies between the words counted so far and the pending
  // allowances ahead of that. Counts of 512 W words and 256 B words and beyond belong
  // to the next set, and only the set and the bin pair of a count matter.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [9:0] w_high = w_arrived + {7'd0, pending};
  wire [8:0] b_high = b_arrived + {6'd0, pending};
  /* verilator lint_on UNUSEDSIGNAL */

  // A W word may overwrite the set before it once its own burst has started (the
  // block being received is of a later set) and the block being processed has
  // read its bin pair. Allowed stays allowed, so checking both ends of the range
  // covers the words between them. The operation count wraps to zero once the
  // first weighting has issued its last read.
  wire       w1_done = pass > 5'd4 || (pass == 5'd4 && pass_issued);
  wire       w1_running = pass == 5'd4;
  wire [1:0] w_old_low = w_arrived[9] ? w_arrival_gen : w_arrival_gen - 2'd1;
  wire [1:0] w_old_high = w_high[9] ? w_arrival_gen : w_arrival_gen - 2'd1;
  wire [6:0] pair_group = CMUL_COUNT == 3 ? 7'd3 : (CMUL_COUNT == 2 ? 7'd7 : 7'd1);
  wire       passed_low = w1_done || (w1_running && op > (w_arrived[8:2] | pair_group));
  wire       passed_high = w1_done || (w1_running && op > (w_high[8:2] | pair_group));
  wire       w_ok_low = fill_valid && fill_gen != w_old_low && !(busy && block_gen == w_old_low && !passed_low);
  wire       w_ok_high = fill_valid && fill_gen != w_old_high && !(busy && block_gen == w_old_high && !passed_high);

  // A new B set takes the slot of the set two before it once no block uses that set
  wire [1:0] b_old = b_arrival_gen - 2'd1;
  wire       b_slot_free = !(fill_valid && fill_gen == b_old) && !(busy && block_gen == b_old && pass <= 5'd14);
  wire       b_next_ok = !(b_arrived[8] || b_high[8]) || b_slot_free;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      ready_history <= 3'b000;
    end else begin
      ready <= w_ok_low && w_ok_high && b_next_ok;
      ready_history <= {ready_history[1:0], ready};
    end
  end

  // Staging
  wire [6:0] b_pair = addr[7:1];
  wire [1:0] b_pair_bank = b_pair[0] + b_pair[2:1] + b_pair[4:3] + b_pair[6:5];
  wire [1:0] b_bank = b_pair_bank + {addr[0], 1'b1};

  always @(posedge clk) begin
    if (is_w)
      w_slot[addr[1:0]] <= data;
    if (is_b)
      b_slot[b_bank] <= data;
  end

  // Arrival counts: a count of 512 W words (256 B words) closes a set
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_arrival_gen <= 2'd0;
      w_arrived <= 10'd512;
      b_arrival_gen <= 2'd0;
      b_arrived <= 9'd256;
    end else begin
      if (is_w) begin
        if (w_arrived[9]) begin
          w_arrival_gen <= w_arrival_gen + 2'd1;
          w_arrived <= 10'd1;
        end else begin
          w_arrived <= w_arrived + 10'd1;
        end
      end
      if (is_b) begin
        if (b_arrived[8]) begin
          b_arrival_gen <= b_arrival_gen + 2'd1;
          b_arrived <= 9'd1;
        end else begin
          b_arrived <= b_arrived + 9'd1;
        end
      end
    end
  end

  // Group writes. A group is granted in the cycle after it closes, because weight
  // groups have first claim on the A ports and only one group closes in a cycle.
  // The write register takes it at that edge, before the first word of the next
  // group of its kind can land in the staging.
  wire w_write = grant && w_full;
  wire b_write = grant && !w_full;

  always @(posedge clk) begin
    if (w_write)
      words <= {w_slot[3], w_slot[2], w_slot[1], w_slot[0]};
    else if (b_write)
      words <= {b_slot[3], b_slot[2], b_slot[1], b_slot[0]};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_full <= 1'b0;
      b_full <= 1'b0;
      w_pair <= 7'd0;
      b_group <= 6'd0;
      b_group_slot <= 1'b0;
      w_gen <= 2'd0;
      w_pairs <= 8'd128;
      b_gen <= 2'd0;
      b_groups <= 7'd64;
    end else begin
      if (closes_group && is_w) begin
        w_full <= 1'b1;
        w_pair <= addr[8:2];
      end
      if (closes_group && is_b) begin
        b_full <= 1'b1;
        b_group <= addr[7:2];
        b_group_slot <= b_arrival_gen[0];
      end
      if (w_write) begin
        w_full <= 1'b0;
        w_pairs <= {1'b0, w_pair} + 8'd1;
        if (w_pairs == 8'd128)
          w_gen <= w_gen + 2'd1;
      end
      if (b_write) begin
        b_full <= 1'b0;
        b_groups <= {1'b0, b_group} + 7'd1;
        if (b_groups == 7'd64)
          b_gen <= b_gen + 2'd1;
      end
    end
  end

  // B words are written two bin pairs at a time
  assign b_pairs = {b_groups, 1'b0};

  assign request = w_full || b_full;
  assign write_addr = w_full ? {2'b10, w_pair} : {2'b11, b_group_slot, b_group};

endmodule
