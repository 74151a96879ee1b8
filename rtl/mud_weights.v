// Weight engine: estimate sets in, W and B per bin pair out on a weight port per partition.
// Sets from ce_* are stored in the two halves of the estimate memory and paired with their plan
// entries. A loaded half is converted once its entry fires (B to the partition, W written back
// over H) and streamed once its burst starts, or computed and sent in one pass when the burst
// started after the load. A set whose burst has started before it arrives passes through the pair
// pipeline without the memory, beside a stream to another partition. After a disarm the fired
// entries still get their sets, as zero words where a set is not whole.
module mud_weights (
  input wire clk,
  input wire rst_n,
  input wire test_mode,
  input wire scan_en,

  input wire [63:0] ce_data,
  input wire ce_last,
  input wire ce_valid,
  output wire ce_ready,

  input wire [15:0] noise0,
  input wire [15:0] noise1,
  input wire [15:0] noise2,
  input wire [15:0] noise3,

  input wire ent_fetch_valid,
  input wire [1:0] ent_fetch_part,
  input wire ent_fetch_reject,
  output wire ent_fetch_ready,
  input wire ent_done_valid,
  input wire ent_done_fired,
  input wire [3:0] burst_fire,
  input wire armed,

  output reg [127:0] wgt_data,
  output reg [39:0] wgt_addr,
  output reg [3:0] wgt_valid,
  input wire [3:0] wgt_ready,
  output reg [3:0] zero_weights,
  output wire [47:0] weight_lead,

  output wire [7:0] sets_accepted,
  output wire [7:0] sets_discarded,
  output wire ce_framing_error
);

  // Arm and disarm edges. The engine works from a register of armed, a cycle after the
  // scheduler, and only ce_ready takes armed as it arrives, so that it falls with the disarm.
  reg armed_seen;
  reg armed_before;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_seen <= 1'b0;
      armed_before <= 1'b0;
    end else begin
      armed_seen <= armed;
      armed_before <= armed_seen;
    end
  end

  wire arm = armed_seen & ~armed_before;
  wire disarm = armed_before & ~armed_seen;

  // Plan entries
  wire claim;
  wire [7:0] finish;
  wire next_known;
  wire [2:0] next_slot;
  wire next_orphan;
  wire [7:0] disarm_zero;
  wire [15:0] slot_part;
  wire [7:0] slot_resolved;
  wire [7:0] slot_fired;
  wire [7:0] slot_started;

  mud_weights_entries u_entries (
    .clk(clk),
    .rst_n(rst_n),
    .disarm(disarm),
    .ent_fetch_valid(ent_fetch_valid),
    .ent_fetch_part(ent_fetch_part),
    .ent_fetch_reject(ent_fetch_reject),
    .ent_fetch_ready(ent_fetch_ready),
    .ent_done_valid(ent_done_valid),
    .ent_done_fired(ent_done_fired),
    .burst_fire(burst_fire),
    .claim(claim),
    .finish(finish),
    .next_known(next_known),
    .next_slot(next_slot),
    .next_orphan(next_orphan),
    .disarm_zero(disarm_zero),
    .slot_part(slot_part),
    .slot_resolved(slot_resolved),
    .slot_fired(slot_fired),
    .slot_started(slot_started)
  );

  // Sets and halves
  wire load_write;
  wire [8:0] load_address;
  wire [63:0] load_data;
  wire port_wanted;
  wire job_start;
  wire [1:0] job_mode;
  wire job_half;
  wire [1:0] job_part;
  wire job_zero;
  wire job_done;
  wire pass_start;
  wire [1:0] pass_part;
  wire pass_cut;
  wire pass_push;
  wire [63:0] pass_data;
  wire pass_active;
  wire pass_done;
  wire [2:0] pass_queue;

  mud_weights_sets u_sets (
    .clk(clk),
    .rst_n(rst_n),
    .armed(armed_seen),
    .armed_now(armed),
    .arm(arm),
    .disarm(disarm),
    .ce_data(ce_data),
    .ce_last(ce_last),
    .ce_valid(ce_valid),
    .ce_ready(ce_ready),
    .claim(claim),
    .finish(finish),
    .next_known(next_known),
    .next_slot(next_slot),
    .next_orphan(next_orphan),
    .disarm_zero(disarm_zero),
    .slot_part(slot_part),
    .slot_resolved(slot_resolved),
    .slot_fired(slot_fired),
    .slot_started(slot_started),
    .load_write(load_write),
    .load_address(load_address),
    .load_data(load_data),
    .port_wanted(port_wanted),
    .job_start(job_start),
    .job_mode(job_mode),
    .job_half(job_half),
    .job_part(job_part),
    .job_zero(job_zero),
    .job_done(job_done),
    .pass_start(pass_start),
    .pass_part(pass_part),
    .pass_cut(pass_cut),
    .pass_push(pass_push),
    .pass_data(pass_data),
    .pass_active(pass_active),
    .pass_done(pass_done),
    .pass_queue(pass_queue),
    .sets_accepted(sets_accepted),
    .sets_discarded(sets_discarded),
    .ce_framing_error(ce_framing_error)
  );

  // Jobs
  wire stream_computing;
  wire access_request;
  wire access_write;
  wire [8:0] access_address;
  wire [63:0] access_data;
  wire [63:0] ram_read_data;
  wire stream_advance;
  wire stream_start;
  wire [15:0] stream_noise;
  wire [63:0] stream_entry;
  wire stream_send;
  wire [1:0] stream_part;
  wire [31:0] stream_word;
  wire [9:0] stream_address;
  wire take_even;
  wire take_odd;
  wire w_strobe;
  wire [1:0] w_index;
  wire wb_even_open;
  wire wb_even_last;
  wire wb_odd_open;
  wire wb_odd_last;
  wire b_strobe;
  wire b_index;
  wire [31:0] w00;
  wire [31:0] w01;
  wire [31:0] w10;
  wire [31:0] w11;
  wire [31:0] b01;
  wire [31:0] gains;

  mud_weights_stream u_stream (
    .clk(clk),
    .rst_n(rst_n),
    .job_start(job_start),
    .job_mode(job_mode),
    .job_half(job_half),
    .job_part(job_part),
    .job_zero(job_zero),
    .job_done(job_done),
    .computing(stream_computing),
    .noise0(noise0),
    .noise1(noise1),
    .noise2(noise2),
    .noise3(noise3),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .access_grant(~load_write),
    .read_data(ram_read_data),
    .port_wanted(port_wanted),
    .pair_advance(stream_advance),
    .pair_start(stream_start),
    .pair_noise(stream_noise),
    .pair_entry(stream_entry),
    .take_even(take_even),
    .take_odd(take_odd),
    .w_strobe(w_strobe),
    .w_index(w_index),
    .wb_even_open(wb_even_open),
    .wb_even_last(wb_even_last),
    .wb_odd_open(wb_odd_open),
    .wb_odd_last(wb_odd_last),
    .b_strobe(b_strobe),
    .b_index(b_index),
    .w00(w00),
    .w01(w01),
    .w10(w10),
    .w11(w11),
    .b01(b01),
    .gains(gains),
    .send(stream_send),
    .part(stream_part),
    .send_word(stream_word),
    .send_address(stream_address),
    .wgt_ready(wgt_ready)
  );

  // Pass-through
  wire pass_advance;
  wire pass_pair_start;
  wire [15:0] pass_noise;
  wire [63:0] pass_entry;
  wire pass_send;
  wire [1:0] pass_send_part;
  wire [31:0] pass_word;
  wire [9:0] pass_address;

  mud_weights_pass u_pass (
    .clk(clk),
    .rst_n(rst_n),
    .start(pass_start),
    .start_part(pass_part),
    .cut(pass_cut),
    .push(pass_push),
    .push_data(pass_data),
    .active(pass_active),
    .done(pass_done),
    .part(pass_send_part),
    .queue_next(pass_queue),
    .noise0(noise0),
    .noise1(noise1),
    .noise2(noise2),
    .noise3(noise3),
    .pair_advance(pass_advance),
    .pair_start(pass_pair_start),
    .pair_noise(pass_noise),
    .pair_entry(pass_entry),
    .take_even(take_even),
    .take_odd(take_odd),
    .w_strobe(w_strobe),
    .w_index(w_index),
    .b_strobe(b_strobe),
    .b_index(b_index),
    .w00(w00),
    .w01(w01),
    .w10(w10),
    .w11(w11),
    .b01(b01),
    .gains(gains),
    .send(pass_send),
    .send_word(pass_word),
    .send_address(pass_address),
    .wgt_ready(wgt_ready)
  );

  // The pipeline serves one job at a time, the pass-through or a memory job that computes
  wire pair_advance = pass_active ? pass_advance : stream_advance;
  wire pair_start = pass_active ? pass_pair_start : stream_start;
  wire [15:0] pair_noise = pass_active ? pass_noise : stream_noise;
  wire [63:0] pair_entry = pass_active ? pass_entry : stream_entry;

  // The pipeline's data clock runs while either job is in progress. Both are registers, set at
  // the edge that starts the job and cleared at the edge after its last gains word, and advance
  // is never high without one of them.
  wire pair_clock_enable = stream_computing | pass_active;

  mud_weights_pair u_pair (
    .clk(clk),
    .rst_n(rst_n),
    .clock_enable(pair_clock_enable),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .advance(pair_advance),
    .start(pair_start),
    .noise(pair_noise),
    .entry(pair_entry),
    .take_even(take_even),
    .take_odd(take_odd),
    .w_strobe(w_strobe),
    .w_index(w_index),
    .wb_even_open(wb_even_open),
    .wb_even_last(wb_even_last),
    .wb_odd_open(wb_odd_open),
    .wb_odd_last(wb_odd_last),
    .b_strobe(b_strobe),
    .b_index(b_index),
    .w00(w00),
    .w01(w01),
    .w10(w10),
    .w11(w11),
    .b01(b01),
    .gains(gains)
  );

  // Weight ports. The two jobs never send to one partition at a time.
  integer p;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wgt_valid <= 4'b0000;
      zero_weights <= 4'b0000;
    end else begin
      for (p = 0; p < 4; p = p + 1) begin
        wgt_valid[p] <= (stream_send & (stream_part == p[1:0])) | (pass_send & (pass_send_part == p[1:0]));
        zero_weights[p] <= (job_start & job_zero & (job_part == p[1:0])) | (pass_cut & (pass_part == p[1:0]));
      end
    end
  end

  always @(posedge clk) begin
    for (p = 0; p < 4; p = p + 1) begin
      if (pass_send & (pass_send_part == p[1:0])) begin
        wgt_data[32 * p +: 32] <= pass_word;
        wgt_addr[10 * p +: 10] <= pass_address;
      end else if (stream_send & (stream_part == p[1:0])) begin
        wgt_data[32 * p +: 32] <= stream_word;
        wgt_addr[10 * p +: 10] <= stream_address;
      end
    end
  end

  // Weight lead: the cycle of a partition's last W word at its pins, counted from the boundary's
  // marker at the top's pins, for software and the testbench to see the frame's margin. The burst
  // fires two cycles after that marker. The count saturates at 4095.
  reg [11:0] lead_count [0:3];
  reg [11:0] lead [0:3];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (p = 0; p < 4; p = p + 1) begin
        lead_count[p] <= 12'd0;
        lead[p] <= 12'd0;
      end
    end else begin
      for (p = 0; p < 4; p = p + 1) begin
        if (burst_fire[p]) begin
          lead_count[p] <= 12'd3;
        end else if (lead_count[p] != 12'd4095) begin
          lead_count[p] <= lead_count[p] + 12'd1;
        end
        if (wgt_valid[p] & (wgt_addr[10 * p +: 10] == 10'd511)) begin
          lead[p] <= lead_count[p];
        end
      end
    end
  end

  assign weight_lead = {lead[3], lead[2], lead[1], lead[0]};

  // Memory port, registered next to the macro: loads, then write-backs, then reads
  reg ram_read;
  reg ram_write;
  reg [8:0] ram_address;
  reg [63:0] ram_write_data;

  wire job_access = access_request & ~load_write;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_read <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_read <= job_access & ~access_write;
      ram_write <= load_write | (job_access & access_write);
    end
  end

  always @(posedge clk) begin
    ram_address <= load_write ? load_address : access_address;
    ram_write_data <= load_write ? load_data : access_data;
  end

  mud_sram_est u_est_ram (
    .clk(clk),
    .read_enable(ram_read),
    .write_enable(ram_write),
    .address(ram_address),
    .write_data(ram_write_data),
    .read_data(ram_read_data)
  );

endmodule
