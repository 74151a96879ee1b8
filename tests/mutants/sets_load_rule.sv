// Load rule of mud_weights_sets: once a memory job wants the port, loads never take it twice in a row
module sets_load_rule (
  input        clk,
  input        rst_n,
  input        armed,
  input        armed_now,
  input        arm,
  input        disarm,
  input [63:0] ce_data,
  input        ce_last,
  input        ce_valid,
  input        next_known,
  input [2:0]  next_slot,
  input        next_orphan,
  input [15:0] slot_part,
  input [7:0]  slot_resolved,
  input [7:0]  slot_fired,
  input [7:0]  slot_started,
  input        port_wanted,
  input        job_done,
  input        pass_active,
  input        pass_done,
  input [2:0]  pass_queue
);

  wire        ce_ready;
  wire        claim;
  wire [7:0]  finish;
  wire        load_write;
  wire [8:0]  load_address;
  wire [63:0] load_data;
  wire        job_start;
  wire [1:0]  job_mode;
  wire        job_half;
  wire [1:0]  job_part;
  wire        job_zero;
  wire        pass_start;
  wire [1:0]  pass_part;
  wire        pass_cut;
  wire        pass_push;
  wire [63:0] pass_data;
  wire [7:0]  sets_accepted;
  wire [7:0]  sets_discarded;
  wire        ce_framing_error;

  mud_weights_sets sets (
    .clk(clk), .rst_n(rst_n), .armed(armed), .armed_now(armed_now), .arm(arm), .disarm(disarm),
    .ce_data(ce_data), .ce_last(ce_last), .ce_valid(ce_valid), .ce_ready(ce_ready),
    .claim(claim), .finish(finish), .next_known(next_known), .next_slot(next_slot), .next_orphan(next_orphan),
    .slot_part(slot_part), .slot_resolved(slot_resolved), .slot_fired(slot_fired), .slot_started(slot_started),
    .load_write(load_write), .load_address(load_address), .load_data(load_data), .port_wanted(port_wanted),
    .job_start(job_start), .job_mode(job_mode), .job_half(job_half), .job_part(job_part), .job_zero(job_zero),
    .job_done(job_done), .pass_start(pass_start), .pass_part(pass_part), .pass_cut(pass_cut), .pass_push(pass_push),
    .pass_data(pass_data), .pass_active(pass_active), .pass_done(pass_done), .pass_queue(pass_queue),
    .sets_accepted(sets_accepted), .sets_discarded(sets_discarded), .ce_framing_error(ce_framing_error));

  // History
  reg wanted_before;
  reg wanted_two_before;
  reg load_before;

  always @(posedge clk) begin
    wanted_before <= port_wanted;
    wanted_two_before <= wanted_before;
    load_before <= load_write;
  end

  // No load in two cycles in a row when the job wanted the port in the cycle before the first
  always @*
    assert (!(wanted_two_before && load_before && load_write));

endmodule
