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

  output reg [15:0] slot_part,
  output reg [7:0] slot_resolved,
  output reg [7:0] slot_fired,
  output reg [7:0] slot_started
);

  reg [3:0] head;
  reg [3:0] claim_pointer;
  reg [3:0] tail;
  reg [7:0] slot_finished;
  reg [7:0] slot_orphan;

  wire [3:0] count = tail - head;
  wire fetch_take = ent_fetch_valid & (count != 4'd8);

  // Slots in use
  reg [7:0] slot_used;
  reg [2:0] offset;
  integer i;

  always @* begin
    for (i = 0; i < 8; i = i + 1) begin
      offset = i[2:0] - head[2:0];
      slot_used[i] = {1'b0, offset} < count;
    end
  end

  // Oldest unresolved slot
  wire [7:0] open_slots = slot_used & ~slot_resolved;
  wire [15:0] open_twice = {open_slots, open_slots};
  wire [7:0] open_from_head = open_twice[{1'b0, head[2:0]} +: 8];
  reg [2:0] first_open;
  integer j;

  always @* begin
    first_open = 3'd0;
    for (j = 7; j >= 0; j = j - 1) begin
      if (open_from_head[j]) begin
        first_open = j[2:0];
      end
    end
  end

  wire open_found = |open_slots;
  wire [2:0] done_slot = head[2:0] + first_open;
  wire done_on_fetch = ent_done_valid & ~open_found & fetch_take & ~ent_fetch_reject;
  wire done_on_slot = ent_done_valid & open_found;

  // Fired entries waiting for their burst start, by partition
  reg [3:0] waiting_start;
  integer k;

  always @* begin
    waiting_start = 4'b0000;
    for (k = 0; k < 8; k = k + 1) begin
      if (slot_used[k] & slot_fired[k] & ~slot_started[k]) begin
        waiting_start[slot_part[2 * k +: 2]] = 1'b1;
      end
    end
  end

  wire [1:0] done_part = done_on_slot ? slot_part[2 * done_slot +: 2] : ent_fetch_part;
  wire duplicate = waiting_start[done_part] & ~burst_fire[done_part];
  wire done_fired = ent_done_fired & ~duplicate;

  // Slot state
  integer s;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_part <= 16'd0;
      slot_resolved <= 8'd0;
      slot_fired <= 8'd0;
      slot_started <= 8'd0;
      slot_finished <= 8'd0;
      slot_orphan <= 8'd0;
    end else begin
      for (s = 0; s < 8; s = s + 1) begin
        if (disarm && slot_used[s]) begin
          slot_resolved[s] <= 1'b1;
          slot_orphan[s] <= 1'b1;
        end
        if (burst_fire[slot_part[2 * s +: 2]] & slot_fired[s]) begin
          slot_started[s] <= 1'b1;
        end
        if (done_on_slot && done_slot == s[2:0]) begin
          slot_resolved[s] <= 1'b1;
          slot_fired[s] <= done_fired;
        end
        if (finish[s]) begin
          slot_finished[s] <= 1'b1;
        end
        if (fetch_take && tail[2:0] == s[2:0]) begin
          slot_part[2 * s +: 2] <= ent_fetch_part;
          slot_resolved[s] <= ent_fetch_reject | done_on_fetch;
          slot_fired[s] <= done_on_fetch & done_fired;
          slot_started[s] <= 1'b0;
          slot_finished[s] <= 1'b0;
          slot_orphan[s] <= 1'b0;
        end
      end
    end
  end

  // Pointers
  wire retire = (head != claim_pointer) & slot_finished[head[2:0]] & slot_resolved[head[2:0]];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 4'd0;
      claim_pointer <= 4'd0;
      tail <= 4'd0;
    end else begin
      head <= head + {3'd0, retire};
      claim_pointer <= claim_pointer + {3'd0, claim};
      tail <= tail + {3'd0, fetch_take};
    end
  end

  assign ent_fetch_ready = count != 4'd8;
  assign next_known = claim_pointer != tail;
  assign next_slot = claim_pointer[2:0];
  assign next_orphan = slot_orphan[claim_pointer[2:0]];

endmodule
