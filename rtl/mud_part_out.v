// Symbol readout of the partition.
// A finished block is read back two symbol pairs (four words, one per bank) at a time
// on stolen cycles, mapped to 12 bits and queued for the output port. The readout
// must stay ahead of the refill of its buffer. A sample group written over a group
// not yet read cuts the block, which is then closed with a zero pair carrying
// sym_last, and a dropped block sends only that closing pair. A cut or dropped job
// leaves the job queue as soon as its reads are back and becomes one owed closing
// pair; owed pairs go out, in block order, ahead of the next job's reads. However
// long the port stalls, every block thus ends with one pair carrying sym_last. The
// count of owed pairs saturates at 65,535 blocks.
module mud_part_out (
  input              clk,
  input              rst_n,

  // Jobs
  input              finished,
  input              finished_buffer,
  input              dropped,
  input              dropped_buffer,

  // Refill of a buffer
  input              refill,
  input              refill_buffer,
  input      [5:0]   refill_group,

  // Bank reads
  input              grant,
  input              capture,
  input      [127:0] lanes,
  output             request,
  output     [8:0]   read_addr,
  output     [7:0]   read_select,

  // Symbol port
  input              ready,
  output reg [47:0]  data,
  output reg         last,
  output reg         valid,
  output reg         overrun
);

  // Job queue, head first
  reg       job_valid [0:1];
  reg       job_buffer [0:1];
  reg       job_closing [0:1];
  reg [6:0] next_group;
  reg [6:0] captured;
  reg [1:0] in_flight;
  reg [15:0] owed;

  // Output queue
  reg [48:0] queue [0:3];
  reg [1:0]  queue_read;
  reg [2:0]  queue_count;

  wire       head_reading = job_valid[0] && !job_closing[0] && !next_group[6] && owed == 16'd0;
  wire [3:0] queue_need = {1'b0, queue_count} + {1'b0, in_flight, 1'b0} + 4'd2;
  wire       room_for_group = queue_need <= 4'd4;

  assign request = head_reading && room_for_group;
  assign read_addr = {2'b00, job_buffer[0], next_group[5:0]};

  wire [1:0] group_bank = next_group[1:0] + next_group[3:2] + next_group[5:4];
  assign read_select = {group_bank + 2'd3, group_bank + 2'd2, group_bank + 2'd1, group_bank};

  // Output mapping
  wire [47:0] pair_even = {map(lanes[95:80]), map(lanes[79:64]), map(lanes[31:16]), map(lanes[15:0])};
  wire [47:0] pair_odd = {map(lanes[127:112]), map(lanes[111:96]), map(lanes[63:48]), map(lanes[47:32])};
  wire        last_group = captured[5:0] == 6'd63;

  // Head completion
  wire head_done = job_valid[0] && !job_closing[0] && captured[6];
  wire closing_pop = job_valid[0] && job_closing[0] && in_flight == 2'd0;
  wire pop_job = head_done || closing_pop;

  // Owed closing pairs. No read is in flight while one is owed, so no capture shares the
  // queue's write with a closing pair.
  wire closing_push = owed != 16'd0 && queue_count != 3'd4;

  // Refill overtaking a readout
  wire cut_head = refill && job_valid[0] && !job_closing[0] && job_buffer[0] == refill_buffer && next_group <= {1'b0, refill_group};
  wire cut_next = refill && job_valid[1] && !job_closing[1] && job_buffer[1] == refill_buffer;

  // A pair is shown for one cycle at a time. The port's ready of that cycle, seen a
  // cycle later, decides whether the next pair or the same one is shown next.
  reg  shown;
  wire taken = shown && ready;
  wire [2:0] queue_left = queue_count - {2'b00, taken};
  wire [1:0] show_index = queue_read + {1'b0, taken};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid[0] <= 1'b0;
      job_valid[1] <= 1'b0;
      job_buffer[0] <= 1'b0;
      job_buffer[1] <= 1'b0;
      job_closing[0] <= 1'b0;
      job_closing[1] <= 1'b0;
      next_group <= 7'd0;
      captured <= 7'd0;
      in_flight <= 2'd0;
      owed <= 16'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
      shown <= 1'b0;
      valid <= 1'b0;
      last <= 1'b0;
      overrun <= 1'b0;
    end else begin
      overrun <= cut_head || cut_next;

      // Reads and captures
      if (grant) begin
        next_group <= next_group + 7'd1;
      end
      if (capture)
        captured <= captured + 7'd1;
      in_flight <= in_flight + {1'b0, grant} - {1'b0, capture};

      // Cuts
      if (cut_head)
        job_closing[0] <= 1'b1;
      if (cut_next)
        job_closing[1] <= 1'b1;

      // Queue of jobs
      if (pop_job) begin
        job_valid[0] <= job_valid[1];
        job_buffer[0] <= job_buffer[1];
        job_closing[0] <= job_closing[1] || cut_next;
        job_valid[1] <= 1'b0;
        next_group <= 7'd0;
        captured <= 7'd0;
      end
      if (finished || dropped) begin
        if (!job_valid[0] || (pop_job && !job_valid[1])) begin
          job_valid[0] <= 1'b1;
          job_buffer[0] <= dropped ? dropped_buffer : finished_buffer;
          job_closing[0] <= dropped;
        end else if (!job_valid[1] || pop_job) begin
          job_valid[1] <= 1'b1;
          job_buffer[1] <= dropped ? dropped_buffer : finished_buffer;
          job_closing[1] <= dropped;
        end
      end

      // Owed closing pairs
      if (closing_pop && !closing_push && owed != 16'hFFFF)
        owed <= owed + 16'd1;
      else if (closing_push && !closing_pop)
        owed <= owed - 16'd1;

      // Output queue and port
      shown <= valid;
      valid <= !valid && queue_left != 3'd0;
      last <= !valid && queue_left != 3'd0 && queue[show_index][48];
      queue_read <= queue_read + {1'b0, taken};
      queue_count <= queue_left + (capture ? 3'd2 : 3'd0) + {2'b00, closing_push};
    end
  end

  always @(posedge clk) begin
    data <= queue[show_index][47:0];
    if (capture) begin
      queue[queue_read + queue_count[1:0]] <= {1'b0, pair_even};
      queue[queue_read + queue_count[1:0] + 2'd1] <= {last_group, pair_odd};
    end
    if (closing_push)
      queue[queue_read + queue_count[1:0]] <= {1'b1, 48'd0};
  end

  // The two rounded-off bits are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  function [11:0] map;
    input [15:0] word;
    reg   [16:0] rounded;
    begin
      rounded = {word[15], word} + 17'd2;
      if (!rounded[16] && rounded[15:13] != 3'b000)
        map = 12'h7FF;
      else if (rounded[16] && rounded[15:13] != 3'b111)
        map = 12'h800;
      else
        map = rounded[13:2];
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
