// Write-back bound of a convert job: the even word of a bin pair never waits into its window's last
// cycle, so the pipeline never needs the ~even_written term of write_late (top mutant 19)
module stream_write_back (
  input        clk,
  input        rst_n,
  input        job_start,
  input [1:0]  job_mode,
  input        job_half,
  input [1:0]  job_part,
  input        job_zero,
  input [15:0] noise0,
  input [15:0] noise1,
  input [15:0] noise2,
  input [15:0] noise3,
  input        access_grant,
  input [63:0] read_data,
  input [3:0]  wgt_ready
);

  wire        job_done;
  wire        access_request;
  wire        access_write;
  wire [8:0]  access_address;
  wire [63:0] access_data;
  wire        port_wanted;
  wire        pair_advance;
  wire        pair_start;
  wire [15:0] pair_noise;
  wire [63:0] pair_entry;
  wire        send;
  wire [1:0]  part;
  wire [31:0] send_word;
  wire [9:0]  send_address;
  wire        even_late;
  wire        take_even;
  wire        take_odd;
  wire        w_strobe;
  wire [1:0]  w_index;
  wire        wb_even_open;
  wire        wb_even_last;
  wire        wb_odd_open;
  wire        wb_odd_last;
  wire        b_strobe;
  wire        b_index;
  wire [31:0] w00;
  wire [31:0] w01;
  wire [31:0] w10;
  wire [31:0] w11;
  wire [31:0] b01;
  wire [31:0] gains;
  wire        empty;

  mud_weights_stream u_stream (
    .clk(clk), .rst_n(rst_n), .job_start(job_start), .job_mode(job_mode), .job_half(job_half), .job_part(job_part),
    .job_zero(job_zero), .job_done(job_done), .noise0(noise0), .noise1(noise1), .noise2(noise2), .noise3(noise3),
    .access_request(access_request), .access_write(access_write), .access_address(access_address),
    .access_data(access_data), .access_grant(access_grant), .read_data(read_data), .port_wanted(port_wanted),
    .pair_advance(pair_advance), .pair_start(pair_start), .pair_noise(pair_noise), .pair_entry(pair_entry),
    .take_even(take_even), .take_odd(take_odd), .w_strobe(w_strobe), .w_index(w_index),
    .wb_even_open(wb_even_open), .wb_even_last(wb_even_last), .wb_odd_open(wb_odd_open), .wb_odd_last(wb_odd_last),
    .b_strobe(b_strobe), .b_index(b_index), .w00(w00), .w01(w01), .w10(w10), .w11(w11), .b01(b01), .gains(gains),
    .send(send), .part(part), .send_word(send_word), .send_address(send_address), .wgt_ready(wgt_ready),
    .even_late(even_late));

  mud_weights_pair u_pair (
    .clk(clk), .rst_n(rst_n), .advance(pair_advance), .start(pair_start), .noise(pair_noise), .entry(pair_entry),
    .take_even(take_even), .take_odd(take_odd), .w_strobe(w_strobe), .w_index(w_index),
    .wb_even_open(wb_even_open), .wb_even_last(wb_even_last), .wb_odd_open(wb_odd_open), .wb_odd_last(wb_odd_last),
    .b_strobe(b_strobe), .b_index(b_index), .w00(w00), .w01(w01), .w10(w10), .w11(w11), .b01(b01), .gains(gains),
    .empty(empty));

  // Dispatch as mud_weights_sets does it: one memory job at a time
  reg busy;

  always @(posedge clk)
    if (!rst_n)
      busy <= 1'b0;
    else if (job_start)
      busy <= 1'b1;
    else if (job_done)
      busy <= 1'b0;

  // A convert or late job finds the pipeline empty. This is argued, not proved: every job, the
  // pass-through included, runs the pipeline to the gains of bin pair 127.
  always @* begin
    assume (job_mode != 2'd3);
    assume (!(job_start && busy));
    assume (!(job_start && job_mode != 2'd2 && !empty));
  end

  // Load rule, proved on mud_weights_sets: the port is granted at least every second cycle once the
  // job wants it
  reg wanted_before;
  reg wanted_two_before;
  reg grant_before;

  always @(posedge clk) begin
    wanted_before <= port_wanted;
    wanted_two_before <= wanted_before;
    grant_before <= access_grant;
  end

`ifndef NO_LOAD_RULE
  always @*
    assume (!(wanted_two_before && !grant_before && !access_grant));
`endif

  always @*
    assert (!even_late);

endmodule
