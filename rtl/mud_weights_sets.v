// Estimate set bookkeeping of the weight engine.
// Entries from ce_* are registered, framed into sets of 256 and written into a free half of the
// estimate memory, or dropped when their plan entry is rejected or skipped. A loaded half waits
// for its entry to fire, is converted (B sent, W written back) or sent late, and is streamed once
// its burst has started, one memory job at a time and the older half first. A set whose burst has
// started before its first entry arrives passes through to the pair pipeline instead, beside a
// stream job of another partition. A set that is not whole (framing error, or cut or missing at a
// disarm) takes a half as a zero set, whose jobs send zero words, or, passing through, has its
// missing words sent as zeros.
module mud_weights_sets (
  input wire clk,
  input wire rst_n,
  input wire armed,
  input wire armed_now,
  input wire arm,
  input wire disarm,

  input wire [63:0] ce_data,
  input wire ce_last,
  input wire ce_valid,
  output reg ce_ready,

  output wire claim,
  output wire [7:0] finish,
  input wire next_known,
  input wire [2:0] next_slot,
  input wire next_orphan,
  input wire [7:0] disarm_zero,
  input wire [15:0] slot_part,
  input wire [7:0] slot_resolved,
  input wire [7:0] slot_fired,
  input wire [7:0] slot_started,

  output wire load_write,
  output wire [8:0] load_address,
  output wire [63:0] load_data,
  input wire port_wanted,

  output reg job_start,
  output reg [1:0] job_mode,
  output reg job_half,
  output reg [1:0] job_part,
  output reg job_zero,
  input wire job_done,

  output wire pass_start,
  output wire [1:0] pass_part,
  output wire pass_cut,
  output wire pass_push,
  output wire [63:0] pass_data,
  input wire pass_active,
  input wire pass_done,
  input wire [2:0] pass_queue,

  output reg [7:0] sets_accepted,
  output reg [7:0] sets_discarded,
  output reg ce_framing_error
);

  localparam FREE = 3'd0;
  localparam LOAD = 3'd1;
  localparam FULL = 3'd2;
  localparam CONV = 3'd3;
  localparam BUSY = 3'd4;

  localparam MODE_CONVERT = 2'd0;
  localparam MODE_LATE = 2'd1;
  localparam MODE_STREAM = 2'd2;
  localparam QUEUE_DEPTH = 4'd4;

  // Input registers
  reg [63:0] capture_data;
  reg capture_last;
  reg capture_valid;
  reg ready_before;

  always @(posedge clk) begin
    capture_data <= ce_data;
    capture_last <= ce_last;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      ready_before <= 1'b0;
    end else begin
      capture_valid <= ce_valid;
      ready_before <= ce_ready;
    end
  end

  wire capture_take = capture_valid & ready_before;

  // A first entry that finds no place waits here
  reg [63:0] hold_data;
  reg hold_last;
  reg hold_valid;

  wire word_valid = hold_valid | capture_take;
  wire [63:0] word_data = hold_valid ? hold_data : capture_data;
  wire word_last = hold_valid ? hold_last : capture_last;

  // Halves
  reg [2:0] half_state [0:1];
  reg [2:0] half_slot [0:1];
  reg [1:0] half_mode [0:1];
  reg [1:0] half_zero;
  reg last_half;
  reg older_half;

  wire [1:0] half_free;
  wire [1:0] half_skipped;
  wire [1:0] half_fired;
  wire [1:0] half_started;

  genvar g;
  generate
    for (g = 0; g < 2; g = g + 1) begin : halves
      assign half_free[g] = half_state[g] == FREE;
      assign half_skipped[g] = slot_resolved[half_slot[g]] & ~slot_fired[half_slot[g]];
      assign half_fired[g] = slot_fired[half_slot[g]];
      assign half_started[g] = slot_started[half_slot[g]];
    end
  endgenerate

  wire pick = (half_free[0] & half_free[1]) ? ~last_half : ~half_free[0];

  // Partitions that still have a set in a half
  wire [1:0] half_part0 = slot_part[2 * half_slot[0] +: 2];
  wire [1:0] half_part1 = slot_part[2 * half_slot[1] +: 2];
  wire [3:0] part_held = ({4{~half_free[0]}} & (4'b0001 << half_part0)) | ({4{~half_free[1]}} & (4'b0001 << half_part1));

  // Open set
  reg set_open;
  reg set_store;
  reg set_pass;
  reg set_half;
  reg [2:0] set_slot;
  reg [7:0] set_count;
  reg set_resync;

  // A set whose burst has started passes through once the pipeline and its partition are free.
  // The memory jobs that use the pipeline go first, since their sets are older.
  wire next_drop = slot_resolved[next_slot] & ~slot_fired[next_slot];
  wire next_started = slot_started[next_slot];
  wire [1:0] next_part = slot_part[2 * next_slot +: 2];
  wire pipeline_free;
  wire can_pass = next_started & pipeline_free & ~part_held[next_part];
  wire can_load = ~next_started & (next_drop | (|half_free));
  wire can_open = next_known & ~next_orphan & (can_pass | can_load);
  wire accept = armed & word_valid & (set_open | can_open);
  wire opening = accept & ~set_open;
  wire pass_now = opening ? next_started : set_pass;
  wire store = opening ? ~next_drop & ~next_started : set_store;
  wire half_now = opening ? pick : set_half;
  wire [2:0] slot_now = opening ? next_slot : set_slot;
  wire [7:0] count_now = opening ? 8'd0 : set_count;
  wire resync_now = ~opening & set_resync;
  wire last_entry = count_now == 8'd255;

  wire good_close = accept & ~resync_now & word_last & last_entry;
  wire early_error = accept & ~resync_now & word_last & ~last_entry;
  wire long_error = accept & ~resync_now & ~word_last & last_entry;
  wire framing_error = early_error | long_error;
  wire close = good_close | framing_error;
  wire resync_end = accept & resync_now & word_last;
  wire skipped_now = slot_resolved[slot_now] & ~slot_fired[slot_now];
  wire close_drop = close & (framing_error | (~pass_now & (~store | skipped_now)));
  wire close_free = close & ~pass_now & (~store | skipped_now);
  wire close_zero = framing_error & store & ~skipped_now;

  // Slots fetched before a disarm get no data. A fired one is claimed with a free half as a zero
  // set, and any other is claimed and finished at once.
  wire orphan_claim = next_known & next_orphan & (next_drop | (|half_free));
  wire orphan_zero = orphan_claim & ~next_drop;

  // A disarm cuts the open set. It becomes a zero set when its entry has fired.
  wire cut = disarm & set_open & ~set_resync;

  // A disarm also cuts the set of every fired entry that is not yet claimed, which later takes a
  // zero set, and a set whose first entry waits in the hold. Each counts once, at the disarm.
  wire held_cut = disarm & hold_valid & ~(next_known & disarm_zero[next_slot]);
  reg [3:0] zero_count;
  integer z;

  always @* begin
    zero_count = 4'd0;
    for (z = 0; z < 8; z = z + 1) begin
      zero_count = zero_count + {3'd0, disarm & disarm_zero[z]};
    end
  end
  wire cut_zero = cut & set_store & slot_fired[set_slot];
  wire cut_drop = cut & ~cut_zero & ~set_pass;

  wire allocate = (opening & store) | orphan_zero;

  wire set_open_next = (set_open | opening) & ~(close & ~long_error) & ~resync_end;
  wire passing_next = set_open_next & pass_now;
  wire queue_tight = ({1'b0, pass_queue} + {3'd0, ce_ready}) >= QUEUE_DEPTH;
  wire hold_next = hold_valid ? ~accept : capture_take & ~accept;

  always @(posedge clk) begin
    if (~hold_valid) begin
      hold_data <= capture_data;
      hold_last <= capture_last;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      set_open <= 1'b0;
      set_store <= 1'b0;
      set_pass <= 1'b0;
      set_half <= 1'b0;
      set_slot <= 3'd0;
      set_count <= 8'd0;
      set_resync <= 1'b0;
      ce_ready <= 1'b0;
    end else if (!armed) begin
      hold_valid <= 1'b0;
      set_open <= 1'b0;
      set_resync <= 1'b0;
      ce_ready <= 1'b0;
    end else begin
      hold_valid <= hold_next;
      set_open <= set_open_next;
      if (opening) begin
        set_store <= store;
        set_pass <= next_started;
        set_half <= pick;
        set_slot <= next_slot;
      end
      if (accept) begin
        set_count <= count_now + 8'd1;
      end
      if (long_error) begin
        set_store <= 1'b0;
        set_resync <= 1'b1;
      end else if (resync_end) begin
        set_resync <= 1'b0;
      end

      // The source is held off every second cycle while a job uses the memory, so that loads
      // and the job share the single port. A set passing through only needs room in the queue
      // for the words that the present and the next ce_ready may bring.
      ce_ready <= armed_now & ~hold_next & (set_open_next | (can_open & ~opening)) & ~(port_wanted & ce_ready & ~passing_next) & ~(passing_next & queue_tight);
    end
  end

  assign claim = opening | orphan_claim;
  assign load_write = accept & store & ~resync_now;

  // Pass-through
  reg [2:0] pass_slot;
  reg [1:0] passing_part;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_slot <= 3'd0;
      passing_part <= 2'd0;
    end else if (pass_start) begin
      pass_slot <= next_slot;
      passing_part <= next_part;
    end
  end

  assign pass_start = opening & next_started;
  assign pass_part = pass_start ? next_part : passing_part;
  assign pass_cut = (framing_error & pass_now) | (cut & set_pass);
  assign pass_push = accept & pass_now & ~resync_now;
  assign pass_data = word_data;
  assign load_address = {half_now, count_now};
  assign load_data = word_data;

  // Job dispatch, older half first
  reg job_active;

  wire [1:0] eligible;
  assign eligible[0] = (half_state[0] == FULL & half_fired[0]) | (half_state[0] == CONV & half_started[0]);
  assign eligible[1] = (half_state[1] == FULL & half_fired[1]) | (half_state[1] == CONV & half_started[1]);

  // Fired sets keep going after a disarm. A job that computes waits while a set passes through.
  wire [1:0] computable;
  assign computable[0] = eligible[0] & ((half_state[0] == CONV) | ~pass_active);
  assign computable[1] = eligible[1] & ((half_state[1] == CONV) | ~pass_active);

  wire dispatch = ~job_active & (|computable);
  wire dispatch_half = computable[older_half] ? older_half : ~older_half;
  wire [1:0] dispatch_mode = (half_state[dispatch_half] == CONV) ? MODE_STREAM :
                             half_started[dispatch_half] ? MODE_LATE : MODE_CONVERT;

  assign pipeline_free = ~pass_active & ~(job_active & (job_mode != MODE_STREAM)) & ~(dispatch & (dispatch_mode != MODE_STREAM));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_start <= 1'b0;
      job_mode <= MODE_CONVERT;
      job_half <= 1'b0;
      job_part <= 2'd0;
      job_zero <= 1'b0;
    end else begin
      job_start <= dispatch;
      if (dispatch) begin
        job_active <= 1'b1;
        job_mode <= dispatch_mode;
        job_half <= dispatch_half;
        job_part <= slot_part[2 * half_slot[dispatch_half] +: 2];
        job_zero <= half_zero[dispatch_half];
      end else if (job_done) begin
        job_active <= 1'b0;
      end
    end
  end

  // Half states
  reg [7:0] finish_mask [0:1];
  reg [1:0] half_discard;
  integer h;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (h = 0; h < 2; h = h + 1) begin
        half_state[h] <= FREE;
        half_slot[h] <= 3'd0;
        half_mode[h] <= MODE_CONVERT;
      end
      half_zero <= 2'b00;
      last_half <= 1'b1;
      older_half <= 1'b0;
    end else begin
      if (allocate) begin
        last_half <= pick;
        older_half <= half_free[~pick] ? pick : ~pick;
      end
      for (h = 0; h < 2; h = h + 1) begin
        case (half_state[h])
          FREE: begin
            if (allocate && pick == h[0]) begin
              half_state[h] <= (orphan_zero | close_zero) ? FULL : LOAD;
              half_slot[h] <= next_slot;
              half_zero[h] <= orphan_zero | close_zero;
            end
          end
          LOAD: begin
            if (cut) begin
              half_state[h] <= cut_zero ? FULL : FREE;
              half_zero[h] <= cut_zero;
            end else if (close && set_half == h[0]) begin
              half_state[h] <= close_free ? FREE : FULL;
              half_zero[h] <= close_zero;
            end
          end
          FULL: begin
            if (half_skipped[h]) begin
              half_state[h] <= FREE;
            end else if (dispatch && dispatch_half == h[0]) begin
              half_state[h] <= BUSY;
              half_mode[h] <= dispatch_mode;
            end
          end
          CONV: begin
            if (dispatch && dispatch_half == h[0]) begin
              half_state[h] <= BUSY;
              half_mode[h] <= dispatch_mode;
            end
          end
          default: begin
            if (job_done && job_half == h[0]) begin
              half_state[h] <= (half_mode[h] == MODE_CONVERT) ? CONV : FREE;
            end
          end
        endcase
      end
    end
  end

  // Slots whose sets are finished, and discarded sets. A zero set was counted at its cut, its
  // framing error or the disarm that left its entry unclaimed.
  always @* begin
    for (h = 0; h < 2; h = h + 1) begin
      finish_mask[h] = 8'd0;
      half_discard[h] = 1'b0;
      if (half_state[h] == FULL && half_skipped[h]) begin
        finish_mask[h][half_slot[h]] = 1'b1;
        half_discard[h] = ~half_zero[h];
      end
      if (half_state[h] == BUSY && job_done && job_half == h[0] && half_mode[h] != MODE_CONVERT) begin
        finish_mask[h][half_slot[h]] = 1'b1;
      end
    end
  end

  // Sets dropped without a half
  wire drop = close_free | cut_drop | (orphan_claim & next_drop);
  wire [2:0] drop_slot = (opening | orphan_claim) ? next_slot : set_slot;
  reg [7:0] drop_mask;

  always @* begin
    drop_mask = 8'd0;
    if (drop) begin
      drop_mask[drop_slot] = 1'b1;
    end
  end

  reg [7:0] pass_mask;

  always @* begin
    pass_mask = 8'd0;
    if (pass_done) begin
      pass_mask[pass_slot] = 1'b1;
    end
  end

  assign finish = finish_mask[0] | finish_mask[1] | drop_mask | pass_mask;

  // Counters, cleared by the arm
  wire [3:0] discard_count = {3'd0, close_drop | cut} + {3'd0, held_cut} + zero_count +
                             {3'd0, half_discard[0]} + {3'd0, half_discard[1]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sets_accepted <= 8'd0;
      sets_discarded <= 8'd0;
      ce_framing_error <= 1'b0;
    end else begin
      ce_framing_error <= framing_error;
      if (arm) begin
        sets_accepted <= 8'd0;
        sets_discarded <= 8'd0;
      end else begin
        sets_accepted <= sets_accepted + {7'd0, good_close};
        sets_discarded <= sets_discarded + {4'd0, discard_count};
      end
    end
  end

endmodule
