// Memory job executor of the weight engine.
// It reads a half of the estimate memory in entry order into a two-entry buffer and either feeds
// the pair pipeline (convert or late job) or streams the stored W words to the job's partition
// (stream job). The pipeline runs in lockstep and emits each result in a fixed cycle of its slot,
// so it is held whenever an entry is missing, the partition's allowance is absent or a write-back's
// window closes before the word has gone. A job of a zero set runs the same way and sends zero
// words.
module mud_weights_stream (
  input wire clk,
  input wire rst_n,

  input wire job_start,
  input wire [1:0] job_mode,
  input wire job_half,
  input wire [1:0] job_part,
  input wire job_zero,
  output reg job_done,
  output reg computing,
  input wire [15:0] noise0,
  input wire [15:0] noise1,
  input wire [15:0] noise2,
  input wire [15:0] noise3,

  output wire access_request,
  output wire access_write,
  output wire [8:0] access_address,
  output wire [63:0] access_data,
  input wire access_grant,
  input wire [63:0] read_data,
  output wire port_wanted,

  output wire pair_advance,
  output wire pair_start,
  output reg [15:0] pair_noise,
  output wire [63:0] pair_entry,
  input wire take_even,
  input wire take_odd,
  input wire w_strobe,
  input wire [1:0] w_index,
  input wire wb_even_open,
  input wire wb_even_last,
  input wire wb_odd_open,
  input wire wb_odd_last,
  input wire b_strobe,
  input wire b_index,
  input wire [31:0] w00,
  input wire [31:0] w01,
  input wire [31:0] w10,
  input wire [31:0] w11,
  input wire [31:0] b01,
  input wire [31:0] gains,

  output wire send,
  output reg [1:0] part,
  output wire [31:0] send_word,
  output reg [9:0] send_address,
  input wire [3:0] wgt_ready
);

  localparam MODE_CONVERT = 2'd0;
  localparam MODE_STREAM = 2'd2;

  // Job
  reg active;
  reg [1:0] mode;
  reg half;
  reg zero;
  reg [8:0] read_index;
  reg [7:0] pairs_started;
  reg [6:0] w_pair;
  reg [6:0] b_pair;
  reg [7:0] stream_entry;
  reg stream_high;

  wire streaming = mode == MODE_STREAM;
  wire converting = mode == MODE_CONVERT;

  // Both ends of a weight port are registered, so wgt_ready is an allowance: a cycle with
  // wgt_ready high lets us send that partition one word two cycles later, and every word sent is
  // taken. A partition that holds a word off lowers wgt_ready, and its job waits for it.
  reg [3:0] ready_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 4'b0000;
    end else begin
      ready_seen <= wgt_ready;
    end
  end

  wire allowed = ready_seen[part];

  // Read data is registered before any use
  reg [63:0] read_register;
  reg read_stage1;
  reg read_stage2;
  reg read_valid;

  always @(posedge clk) begin
    read_register <= read_data;
  end

  // Entry buffer, two deep, with a bypass from the read register
  reg [63:0] buffer_data [0:1];
  reg buffer_head;
  reg [1:0] buffer_count;

  wire buffer_empty = buffer_count == 2'd0;
  wire entry_available = ~buffer_empty | read_valid;
  wire [63:0] entry_data = buffer_empty ? read_register : buffer_data[buffer_head];

  // Write-backs of a convert job. Each of a pair's two memory words may go in any cycle of its
  // window, ahead of the reads, and the pipeline waits only in the last cycle of a window whose
  // word has not gone yet. So the hold depends on registers alone, never on a load that has the
  // memory port.
  reg even_written;
  reg odd_written;

  // The pipeline also serves pass-through jobs, so its windows count only while a job of ours runs.
  wire even_wanted = active & converting & wb_even_open & ~even_written;
  wire odd_wanted = active & converting & wb_odd_open & ~odd_written;
  wire write_late = active & converting & ((wb_even_last & ~even_written) | (wb_odd_last & ~odd_written));

  // Pair pipeline control
  wire pairs_left = ~pairs_started[7];
  wire need_even = take_even & pairs_left;
  wire need_entry = need_even | take_odd;
  wire entry_missing = need_entry & ~entry_available;
  wire bus_needed = (~converting & w_strobe) | b_strobe;
  wire bus_blocked = bus_needed & ~allowed;

  assign pair_advance = computing & ~entry_missing & ~bus_blocked & ~write_late;
  assign pair_start = need_even;
  assign pair_entry = entry_data;

  wire last_gains = b_strobe & b_index & (b_pair == 7'd127);
  wire compute_done = pair_advance & last_gains;

  // Stream job words
  wire stream_send = active & streaming & entry_available & allowed;
  wire stream_done = stream_send & stream_high & (stream_entry == 8'd255);

  wire entry_take = (pair_advance & need_entry) | (stream_send & stream_high);

  // Memory access: write-backs go first, bin k's word before bin k+128's, then reads while the
  // buffer has room
  wire [2:0] outstanding = {2'd0, read_stage1} + {2'd0, read_stage2} + {2'd0, read_valid} + {1'd0, buffer_count};
  wire reads_left = active & ~read_index[8];
  wire room = (outstanding - {2'd0, entry_take}) < 3'd2;
  wire write_request = even_wanted | odd_wanted;
  wire write_odd = ~even_wanted;
  wire write_issued = write_request & access_grant;
  wire read_request = reads_left & room & ~write_request;
  wire read_issued = read_request & access_grant;

  assign access_request = write_request | read_request;
  assign access_write = write_request;
  assign access_address = write_request ? {half, w_pair, write_odd} : {half, read_index[7:0]};
  assign access_data = write_odd ? {w11, w10} : {w01, w00};
  assign port_wanted = reads_left | (active & converting & (wb_even_open | wb_odd_open));

  // A window's flag clears as the pipeline leaves its last cycle
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_written <= 1'b0;
      odd_written <= 1'b0;
    end else begin
      if (pair_advance & wb_even_last) begin
        even_written <= 1'b0;
      end else if (write_issued & ~write_odd) begin
        even_written <= 1'b1;
      end
      if (pair_advance & wb_odd_last) begin
        odd_written <= 1'b0;
      end else if (write_issued & write_odd) begin
        odd_written <= 1'b1;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_stage1 <= read_issued;
      read_stage2 <= read_stage1;
      read_valid <= read_stage2;
    end
  end

  wire bypass = buffer_empty & entry_take;
  wire push = read_valid & ~bypass;
  wire pop = ~buffer_empty & entry_take;

  always @(posedge clk) begin
    if (push) begin
      buffer_data[buffer_head ^ buffer_count[0]] <= read_register;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_head <= 1'b0;
      buffer_count <= 2'd0;
    end else begin
      buffer_head <= buffer_head ^ pop;
      buffer_count <= buffer_count + {1'b0, push} - {1'b0, pop};
    end
  end

  // Job state. computing equals active & ~streaming and is kept as a register of its own, so that
  // it can open the pipeline's clock gate.
  wire computing_next = job_start ? job_mode != MODE_STREAM : computing & ~(compute_done | stream_done);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      mode <= MODE_CONVERT;
      half <= 1'b0;
      part <= 2'd0;
      zero <= 1'b0;
      read_index <= 9'd0;
      pairs_started <= 8'd0;
      w_pair <= 7'd0;
      b_pair <= 7'd0;
      stream_entry <= 8'd0;
      stream_high <= 1'b0;
      job_done <= 1'b0;
      computing <= 1'b0;
    end else begin
      job_done <= compute_done | stream_done;
      computing <= computing_next;
      if (job_start) begin
        active <= 1'b1;
        mode <= job_mode;
        half <= job_half;
        part <= job_part;
        zero <= job_zero;
        read_index <= 9'd0;
        pairs_started <= 8'd0;
        w_pair <= 7'd0;
        b_pair <= 7'd0;
        stream_entry <= 8'd0;
        stream_high <= 1'b0;
      end else begin
        if (compute_done | stream_done) begin
          active <= 1'b0;
        end
        read_index <= read_index + {8'd0, read_issued};
        if (pair_advance & need_even) begin
          pairs_started <= pairs_started + 8'd1;
        end
        if ((pair_advance & ~converting & w_strobe & (w_index == 2'd3)) | (write_issued & write_odd)) begin
          w_pair <= w_pair + 7'd1;
        end
        if (pair_advance & b_strobe & b_index) begin
          b_pair <= b_pair + 7'd1;
        end
        if (stream_send) begin
          stream_high <= ~stream_high;
          stream_entry <= stream_entry + {7'd0, stream_high};
        end
      end
    end
  end

  always @(posedge clk) begin
    if (job_start) begin
      case (job_part)
        2'd0: pair_noise <= noise0;
        2'd1: pair_noise <= noise1;
        2'd2: pair_noise <= noise2;
        default: pair_noise <= noise3;
      endcase
    end
  end

  // Bus words
  wire compute_send = pair_advance & bus_needed;
  reg [31:0] send_data;

  assign send = stream_send | compute_send;
  assign send_word = zero ? 32'd0 : send_data;

  always @* begin
    if (streaming) begin
      send_data = stream_high ? entry_data[63:32] : entry_data[31:0];
      send_address = {1'b0, stream_entry, stream_high};
    end else if (b_strobe) begin
      send_data = b_index ? gains : b01;
      send_address = {2'b10, b_pair, b_index};
    end else begin
      case (w_index)
        2'd0: send_data = w00;
        2'd1: send_data = w01;
        2'd2: send_data = w10;
        default: send_data = w11;
      endcase
      send_address = {1'b0, w_pair, w_index};
    end
  end

endmodule
