// Pass-through job of the weight engine.
// A set whose burst has already started when it reaches the head of the estimate stream takes no
// half of the memory. Its entries go from the input through a four-entry queue straight into the
// pair pipeline, and W and B go to the partition in one pass. When the set is cut short (disarm,
// early or missing ce_last), the pipeline runs on with zero entries to bin pair 127 and every word
// not yet sent goes out as zero, so the partition still gets exactly one whole set.
module mud_weights_pass (
  input wire clk,
  input wire rst_n,

  input wire start,
  input wire [1:0] start_part,
  input wire cut,
  input wire push,
  input wire [63:0] push_data,
  output reg active,
  output reg done,
  output reg [1:0] part,
  output wire [2:0] queue_next,
  input wire [15:0] noise0,
  input wire [15:0] noise1,
  input wire [15:0] noise2,
  input wire [15:0] noise3,

  output wire pair_advance,
  output wire pair_start,
  output reg [15:0] pair_noise,
  output wire [63:0] pair_entry,
  input wire take_even,
  input wire take_odd,
  input wire w_strobe,
  input wire [1:0] w_index,
  input wire b_strobe,
  input wire b_index,
  input wire [31:0] w00,
  input wire [31:0] w01,
  input wire [31:0] w10,
  input wire [31:0] w11,
  input wire [31:0] b01,
  input wire [31:0] gains,

  output wire send,
  output reg [31:0] send_word,
  output reg [9:0] send_address,
  input wire [3:0] wgt_ready
);

  // Allowances, as for the memory jobs
  reg [3:0] ready_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 4'b0000;
    end else begin
      ready_seen <= wgt_ready;
    end
  end

  wire allowed = ready_seen[part];

  // Entry queue
  reg [63:0] queue_data [0:3];
  reg [1:0] queue_head;
  reg [2:0] queue_count;
  reg fill;

  wire entry_available = fill | (queue_count != 3'd0);
  wire [63:0] entry_data = fill ? 64'd0 : queue_data[queue_head];

  // Pair pipeline control
  reg [7:0] pairs_started;
  reg [6:0] w_pair;
  reg [6:0] b_pair;

  wire pairs_left = ~pairs_started[7];
  wire need_even = take_even & pairs_left;
  wire need_entry = need_even | take_odd;
  wire entry_missing = need_entry & ~entry_available;
  wire bus_needed = w_strobe | b_strobe;
  wire bus_blocked = bus_needed & ~allowed;

  assign pair_advance = active & ~entry_missing & ~bus_blocked;
  assign pair_start = need_even;
  assign pair_entry = entry_data;

  wire entry_take = pair_advance & need_entry;
  wire last_gains = b_strobe & b_index & (b_pair == 7'd127);
  wire finished = pair_advance & last_gains;

  // A cut empties the queue, since every later word is zero anyway
  wire pop = entry_take & ~fill & (queue_count != 3'd0);
  wire [2:0] count_after = queue_count + {2'd0, push} - {2'd0, pop};

  assign queue_next = cut ? 3'd0 : count_after;

  always @(posedge clk) begin
    if (push) begin
      queue_data[queue_head + queue_count[1:0]] <= push_data;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_count <= 3'd0;
    end else if (cut) begin
      queue_head <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      queue_head <= queue_head + {1'b0, pop};
      queue_count <= count_after;
    end
  end

  // Job state
  reg zero;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      done <= 1'b0;
      part <= 2'd0;
      fill <= 1'b0;
      zero <= 1'b0;
      pairs_started <= 8'd0;
      w_pair <= 7'd0;
      b_pair <= 7'd0;
    end else begin
      done <= finished;
      if (start) begin
        active <= 1'b1;
        part <= start_part;
        fill <= cut;
        zero <= cut;
        pairs_started <= 8'd0;
        w_pair <= 7'd0;
        b_pair <= 7'd0;
      end else begin
        if (finished) begin
          active <= 1'b0;
        end
        if (cut) begin
          fill <= 1'b1;
          zero <= 1'b1;
        end
        if (pair_advance & need_even) begin
          pairs_started <= pairs_started + 8'd1;
        end
        if (pair_advance & w_strobe & (w_index == 2'd3)) begin
          w_pair <= w_pair + 7'd1;
        end
        if (pair_advance & b_strobe & b_index) begin
          b_pair <= b_pair + 7'd1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (start) begin
      case (start_part)
        2'd0: pair_noise <= noise0;
        2'd1: pair_noise <= noise1;
        2'd2: pair_noise <= noise2;
        default: pair_noise <= noise3;
      endcase
    end
  end

  // Bus words. A word in the cycle of the cut is already zero.
  assign send = pair_advance & bus_needed;

  always @* begin
    if (b_strobe) begin
      send_word = b_index ? gains : b01;
      send_address = {2'b10, b_pair, b_index};
    end else begin
      case (w_index)
        2'd0: send_word = w00;
        2'd1: send_word = w01;
        2'd2: send_word = w10;
        default: send_word = w11;
      endcase
      send_address = {1'b0, w_pair, w_index};
    end
    if (zero | cut) begin
      send_word = 32'd0;
    end
  end

endmodule
