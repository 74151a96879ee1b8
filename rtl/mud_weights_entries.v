// Plan entries of the weight engine.
// Every fetched entry gets a slot in a ring of eight, in fetch order, and keeps it until its set
// is finished and the entry is resolved. A resolution applies to the oldest unresolved slot, and a
// burst start marks the fired slots of its partition as started. A second entry that fires for a
// partition whose first has not started yet is on the same boundary, so it is resolved as dropped.
// A disarm keeps the fired slots, drops the others, and marks all of them as orphans, whose sets
// no longer come from the source.
module mud_weights_entries (
  input wire clk,
  input wire rst_n,
  input wire disarm,

  input wire ent_fetch_valid,
  input wire [1:0] ent_fetch_part,
  input wire ent_fetch_reject,
  output wire ent_fetch_ready,
  input wire ent_done_valid,
  input wire ent_done_fired,
  input wire [3:0] burst_fire,

  input wire claim,
  input wire [7:0] finish,
  output wire next_known,
  output wire [2:0] next_slot,
  output wire next_orphan,
  output reg [7:0] disarm_zero,

  output reg [15:0] slot_part,
  output reg [7:0] slot_resolved,
  output reg [7:0] slot_fired,
  output reg [7:0] slot_started
);

  reg [3:0] head;
  reg [3:0] claim_pointer;
  reg [3:0] tail;
  reg [7:0] slot_used;
  reg [7:0] slot_finished;
  reg [7:0] slot_orphan;
  reg fetch_ready;

  wire fetch_take = ent_fetch_valid & fetch_ready;

  // Resolutions and burst starts, registered at the interface. They keep their order against
  // each other, and a resolution still comes after the fetch of its entry.
  reg done_valid;
  reg done_fired_in;
  reg [3:0] fire;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_fired_in <= 1'b0;
      fire <= 4'b0000;
    end else begin
      done_valid <= ent_done_valid;
      done_fired_in <= ent_done_fired;
      fire <= burst_fire;
    end
  end

  // Oldest unresolved slot, one-hot: the lowest open slot at or after the head, else the lowest
  // open slot of the wrapped part
  reg [7:0] from_head;
  reg [7:0] oldest_open;
  integer i;
  integer j;

  always @* begin
    for (i = 0; i < 8; i = i + 1) begin
      from_head[i] = i[2:0] >= head[2:0];
    end
  end

  wire [7:0] open_slots = slot_used & ~slot_resolved;
  wire [7:0] open_ahead = open_slots & from_head;
  wire [7:0] open_search = (|open_ahead) ? open_ahead : open_slots;

  always @* begin
    oldest_open = 8'd0;
    for (j = 7; j >= 0; j = j - 1) begin
      if (open_search[j]) begin
        oldest_open = 8'd1 << j;
      end
    end
  end

  wire done_on_slot = done_valid & (|open_slots);

  // Fired entries waiting for their burst start, by partition
  reg [3:0] waiting_start;
  reg [1:0] done_part;
  integer k;

  always @* begin
    waiting_start = 4'b0000;
    done_part = 2'd0;
    for (k = 0; k < 8; k = k + 1) begin
      if (slot_used[k] & slot_fired[k] & ~slot_started[k]) begin
        waiting_start[slot_part[2 * k +: 2]] = 1'b1;
      end
      if (oldest_open[k]) begin
        done_part = done_part | slot_part[2 * k +: 2];
      end
    end
  end

  wire duplicate = waiting_start[done_part] & ~fire[done_part];
  wire done_fired = done_fired_in & ~duplicate;

  // The head slot retires once its set is finished and its entry resolved
  wire retire = (head != claim_pointer) & slot_finished[head[2:0]] & slot_resolved[head[2:0]];

  // Slot state
  integer s;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_part <= 16'd0;
      slot_resolved <= 8'd0;
      slot_fired <= 8'd0;
      slot_started <= 8'd0;
      slot_used <= 8'd0;
      slot_finished <= 8'd0;
      slot_orphan <= 8'd0;
    end else begin
      for (s = 0; s < 8; s = s + 1) begin
        if (disarm && slot_used[s]) begin
          slot_resolved[s] <= 1'b1;
          slot_orphan[s] <= 1'b1;
        end
        if (fire[slot_part[2 * s +: 2]] & slot_fired[s]) begin
          slot_started[s] <= 1'b1;
        end
        if (done_on_slot && oldest_open[s]) begin
          slot_resolved[s] <= 1'b1;
          slot_fired[s] <= done_fired;
        end
        if (finish[s]) begin
          slot_finished[s] <= 1'b1;
        end
        if (retire && head[2:0] == s[2:0]) begin
          slot_used[s] <= 1'b0;
        end
        if (fetch_take && tail[2:0] == s[2:0]) begin
          slot_used[s] <= 1'b1;
          slot_part[2 * s +: 2] <= ent_fetch_part;
          slot_resolved[s] <= ent_fetch_reject;
          slot_fired[s] <= 1'b0;
          slot_started[s] <= 1'b0;
          slot_finished[s] <= 1'b0;
          slot_orphan[s] <= 1'b0;
        end
      end
    end
  end

  // Slots that a disarm in this cycle leaves fired and unclaimed, each of which will take a zero
  // set. A resolution in the same cycle still counts, and an orphan of an earlier disarm does not.
  reg [3:0] unclaimed_offset;
  wire [3:0] unclaimed_count = tail - claim_pointer;
  integer u;

  always @* begin
    for (u = 0; u < 8; u = u + 1) begin
      unclaimed_offset = {1'b0, u[2:0] - claim_pointer[2:0]};
      disarm_zero[u] = unclaimed_offset < unclaimed_count & ~slot_orphan[u] &
                       (slot_fired[u] | (done_on_slot & oldest_open[u] & done_fired));
    end
  end

  // Pointers, and the fetch allowance for the next cycle
  wire [3:0] head_next = head + {3'd0, retire};
  wire [3:0] tail_next = tail + {3'd0, fetch_take};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 4'd0;
      claim_pointer <= 4'd0;
      tail <= 4'd0;
      fetch_ready <= 1'b1;
    end else begin
      head <= head_next;
      claim_pointer <= claim_pointer + {3'd0, claim};
      tail <= tail_next;
      fetch_ready <= (tail_next - head_next) != 4'd8;
    end
  end

  assign ent_fetch_ready = fetch_ready;
  assign next_known = claim_pointer != tail;
  assign next_slot = claim_pointer[2:0];
  assign next_orphan = slot_orphan[claim_pointer[2:0]];

endmodule
