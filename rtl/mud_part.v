// Reacher-MUD partition, which takes one sub-band through an FFT, two weightings and
// three 128-point transforms per block, in four two-port banks.
// Samples of block N fill one ping-pong buffer while block N-1 is processed, and the
// symbols of block N-1 are read out of that buffer ahead of the refill with block
// N+1. Sample groups, symbol readout and weight groups use bank port A on cycles
// stolen from the butterfly, which otherwise reads on port A and writes on port B.
// The butterfly datapath and the bank read-data registers sit behind two clock gates,
// open while operations are in flight and, for the crossbar's A words, while a
// readout group passes.
module mud_part #(
  parameter CMUL_COUNT = 3
) (
  input         clk,
  input         rst_n,
  // Test ports serve the scan chains stitched in layout
  input         test_mode,
  input         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [3:0]  scan_out,
  input  [11:0] smp_i,
  input  [11:0] smp_q,
  input         smp_valid,
  input         smp_block,
  input         burst_start,
  input  [31:0] wgt_data,
  input  [9:0]  wgt_addr,
  input         wgt_valid,
  output        wgt_ready,
  output [47:0] sym_data,
  output        sym_last,
  output        sym_valid,
  input         sym_ready,
  input  [3:0]  reg_addr,
  input  [7:0]  reg_wdata,
  input         reg_write,
  output [7:0]  reg_rdata
);

  // Scan chains are stitched in layout, so the RTL only ties the outputs
  assign scan_out = 4'd0;

  // Input registers
  reg [11:0] smp_i_q;
  reg [11:0] smp_q_q;
  reg        smp_valid_q;
  reg        smp_block_q;
  reg        burst_start_q;
  reg [31:0] wgt_data_q;
  reg [9:0]  wgt_addr_q;
  reg        wgt_valid_q;
  reg        sym_ready_q;
  reg [3:0]  reg_addr_q;
  reg [7:0]  reg_wdata_q;
  reg        reg_write_q;

  always @(posedge clk) begin
    smp_i_q <= smp_i;
    smp_q_q <= smp_q;
    wgt_data_q <= wgt_data;
    wgt_addr_q <= wgt_addr;
    reg_addr_q <= reg_addr;
    reg_wdata_q <= reg_wdata;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid_q <= 1'b0;
      smp_block_q <= 1'b0;
      burst_start_q <= 1'b0;
      wgt_valid_q <= 1'b0;
      sym_ready_q <= 1'b0;
      reg_write_q <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
      smp_block_q <= smp_block;
      burst_start_q <= burst_start;
      wgt_valid_q <= wgt_valid;
      sym_ready_q <= sym_ready;
      reg_write_q <= reg_write;
    end
  end

  // Sample staging
  wire         sample_request;
  wire         sample_grant;
  wire [5:0]   sample_group;
  wire [127:0] sample_words;
  wire         sample_buffer;
  wire         active;
  wire         fill_valid;
  wire [1:0]   fill_gen;
  wire         marker;
  wire         marker_buffer;
  wire [1:0]   marker_gen;

  mud_part_smp u_smp (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_i      (smp_i_q),
    .sample_q      (smp_q_q),
    .sample_valid  (smp_valid_q),
    .sample_block  (smp_block_q),
    .burst_start   (burst_start_q),
    .grant         (sample_grant),
    .request       (sample_request),
    .group         (sample_group),
    .words         (sample_words),
    .active        (active),
    .fill_valid    (fill_valid),
    .fill_gen      (fill_gen),
    .marker        (marker),
    .marker_buffer (marker_buffer),
    .marker_gen    (marker_gen),
    .write_buffer  (sample_buffer)
  );

  // Sequencer
  wire         busy;
  wire [4:0]   pass;
  wire [6:0]   op;
  wire         pass_issued;
  wire         block_buffer;
  wire [1:0]   block_gen;
  wire         finished;
  wire         waited;
  wire [11:0]  cycles;
  wire [1:0]   w_gen;
  wire [7:0]   w_pairs;
  wire [1:0]   b_gen;
  wire [7:0]   b_pairs;
  wire         readout_request;
  wire [7:0]   readout_select;
  wire         readout_grant;
  wire         weight_request;
  wire         weight_grant;
  wire         issue;
  wire [35:0]  read_addr;
  wire [3:0]   read_enable;
  wire [7:0]   read_addr_b;
  wire [1:0]   read_enable_b;
  wire         write_valid;
  wire [35:0]  write_addr;
  wire [3:0]   write_enable;
  wire [7:0]   write_select;
  wire [7:0]   cross_select;
  wire [1:0]   cross_select_b;
  wire [5:0]   op_twiddle;
  wire         readout_fetch;
  wire         readout_cross;
  wire         readout_capture;
  wire         next_valid;
  wire [1:0]   next_class;
  wire [1:0]   next_held_class;
  wire [1:0]   post_class;

  // A block still running when its buffer starts to refill is dropped
  wire drop = marker && busy;

  mud_part_seq #(
    .CMUL_COUNT (CMUL_COUNT)
  ) u_seq (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (marker),
    .start_buffer    (marker_buffer),
    .start_gen       (marker_gen),
    .drop            (drop),
    .busy            (busy),
    .pass            (pass),
    .op              (op),
    .pass_issued     (pass_issued),
    .block_buffer    (block_buffer),
    .block_gen       (block_gen),
    .done            (finished),
    .waited          (waited),
    .cycles          (cycles),
    .w_gen           (w_gen),
    .w_pairs         (w_pairs),
    .b_gen           (b_gen),
    .b_pairs         (b_pairs),
    .sample_request  (sample_request),
    .readout_request (readout_request),
    .readout_select  (readout_select),
    .weight_request  (weight_request),
    .sample_grant    (sample_grant),
    .readout_grant   (readout_grant),
    .weight_grant    (weight_grant),
    .issue           (issue),
    .read_addr       (read_addr),
    .read_enable     (read_enable),
    .read_addr_b     (read_addr_b),
    .read_enable_b   (read_enable_b),
    .write_valid     (write_valid),
    .write_addr      (write_addr),
    .write_enable    (write_enable),
    .write_select    (write_select),
    .cross_select    (cross_select),
    .cross_select_b  (cross_select_b),
    .op_twiddle      (op_twiddle),
    .readout_fetch   (readout_fetch),
    .readout_cross   (readout_cross),
    .readout_capture (readout_capture),
    .next_valid      (next_valid),
    .next_class      (next_class),
    .next_held_class (next_held_class),
    .post_class      (post_class)
  );

  // Weight staging. A block counts as a reader of its weights from its marker on,
  // one cycle before the sequencer raises busy.
  wire [8:0]   weight_addr;
  wire [127:0] weight_words;
  wire         reader_busy = busy || marker;
  wire [1:0]   reader_gen = marker ? marker_gen : block_gen;
  wire [4:0]   reader_pass = marker ? 5'd0 : pass;

  mud_part_wgt #(
    .CMUL_COUNT (CMUL_COUNT)
  ) u_wgt (
    .clk         (clk),
    .rst_n       (rst_n),
    .data        (wgt_data_q),
    .addr        (wgt_addr_q),
    .valid       (wgt_valid_q),
    .ready       (wgt_ready),
    .fill_valid  (fill_valid),
    .fill_gen    (fill_gen),
    .busy        (reader_busy),
    .block_gen   (reader_gen),
    .pass        (reader_pass),
    .op          (op),
    .pass_issued (pass_issued),
    .grant       (weight_grant),
    .request     (weight_request),
    .write_addr  (weight_addr),
    .words       (weight_words),
    .w_gen       (w_gen),
    .w_pairs     (w_pairs),
    .b_gen       (b_gen),
    .b_pairs     (b_pairs)
  );

  // Registers
  wire [7:0] ampl;
  wire       overrun;

  mud_part_regs u_regs (
    .clk      (clk),
    .rst_n    (rst_n),
    .addr     (reg_addr_q),
    .wdata    (reg_wdata_q),
    .write    (reg_write_q),
    .active   (active),
    .overrun  (overrun),
    .dropped  (drop),
    .finished (finished),
    .waited   (waited),
    .cycles   (cycles),
    .ampl     (ampl),
    .rdata    (reg_rdata)
  );

  // Bank port registers. Port B only reaches the block buffers and the user arrays,
  // in one region at a time, and it uses banks 0 and 2 (1 and 3) alike, so its
  // region and enables are held once.
  reg [35:0]  port_a_addr;
  reg [3:0]   port_a_read;
  reg         port_a_write;
  reg         port_a_weight;
  reg [1:0]   port_b_region;
  reg [23:0]  port_b_row;
  reg [1:0]   port_b_read;
  reg [1:0]   port_b_write;
  reg [7:0]   port_b_select;
  wire [8:0]  readout_addr;
  integer k;

  // Banks that are not written get address 0 from the generator
  wire [1:0]  write_region = write_addr[7:6] | write_addr[16:15] | write_addr[25:24] | write_addr[34:33];

  always @(posedge clk) begin
    for (k = 0; k < 4; k = k + 1) begin
      if (weight_grant)
        port_a_addr[k * 9 +: 9] <= weight_addr;
      else if (sample_grant)
        port_a_addr[k * 9 +: 9] <= {2'b00, sample_buffer, sample_group};
      else if (readout_grant)
        port_a_addr[k * 9 +: 9] <= readout_addr;
      else
        port_a_addr[k * 9 +: 9] <= read_addr[k * 9 +: 9];
      if (write_valid && write_enable[k])
        port_b_row[k * 6 +: 6] <= write_addr[k * 9 +: 6];
      else
        port_b_row[k * 6 +: 6] <= read_addr_b[5:0];
    end
    port_b_region <= write_valid ? write_region : read_addr_b[7:6];
    port_a_weight <= weight_grant;
    port_b_select <= write_select;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_a_read <= 4'd0;
      port_a_write <= 1'b0;
      port_b_read <= 2'd0;
      port_b_write <= 2'd0;
    end else begin
      port_a_read <= (issue ? read_enable : 4'd0) | {4{readout_grant}};
      port_a_write <= sample_grant | weight_grant;
      port_b_read <= issue ? read_enable_b : 2'd0;
      port_b_write <= write_valid ? write_enable[1:0] : 2'd0;
    end
  end

  // Datapath clock gates. A marker or an issued operation opens the datapath gate for
  // DATAPATH_DRAIN edges, from the second edge after that cycle. An operation loads
  // gated registers from its read data, three edges after its issue, to the result
  // of a late pass, nine edges after it, so the drain is eight. The crossbar gate
  // also opens for the two edges that load a readout group's read data and crossbar
  // words. No bank enable, valid or request is behind either gate.
  localparam [3:0] DATAPATH_DRAIN = 4'd8;
  reg  [3:0] datapath_hold;
  wire       datapath_open = datapath_hold != 4'd0;
  wire       datapath_clock;
  wire       crossbar_clock;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      datapath_hold <= DATAPATH_DRAIN;
    else if (marker || issue)
      datapath_hold <= DATAPATH_DRAIN;
    else if (datapath_open)
      datapath_hold <= datapath_hold - 4'd1;
  end

  mud_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_open | test_mode),
    .test_enable (scan_en),
    .gated_clk   (datapath_clock)
  );

  mud_clock_gate u_crossbar_gate (
    .clk         (clk),
    .enable      (datapath_open | readout_fetch | readout_cross | test_mode),
    .test_enable (scan_en),
    .gated_clk   (crossbar_clock)
  );

  // Banks with read data registered at each macro
  wire [127:0] port_a_din = port_a_weight ? weight_words : sample_words;
  wire [127:0] result;
  wire [127:0] port_a_dout;
  wire [127:0] port_b_dout;
  reg  [127:0] read_data_a;
  reg  [127:0] read_data_b;

  always @(posedge crossbar_clock) begin
    read_data_a <= port_a_dout;
  end

  always @(posedge datapath_clock) begin
    read_data_b <= port_b_dout;
  end

  mud_sram_2p u_bank0 (
    .clk     (clk),
    .a_read  (port_a_read[0]),
    .a_write (port_a_write),
    .a_addr  (port_a_addr[8:0]),
    .a_din   (port_a_din[31:0]),
    .a_dout  (port_a_dout[31:0]),
    .b_read  (port_b_read[0]),
    .b_write (port_b_write[0]),
    .b_addr  ({1'b0, port_b_region, port_b_row[5:0]}),
    .b_din   (result[port_b_select[1:0] * 32 +: 32]),
    .b_dout  (port_b_dout[31:0])
  );

  mud_sram_2p u_bank1 (
    .clk     (clk),
    .a_read  (port_a_read[1]),
    .a_write (port_a_write),
    .a_addr  (port_a_addr[17:9]),
    .a_din   (port_a_din[63:32]),
    .a_dout  (port_a_dout[63:32]),
    .b_read  (port_b_read[1]),
    .b_write (port_b_write[1]),
    .b_addr  ({1'b0, port_b_region, port_b_row[11:6]}),
    .b_din   (result[port_b_select[3:2] * 32 +: 32]),
    .b_dout  (port_b_dout[63:32])
  );

  mud_sram_2p u_bank2 (
    .clk     (clk),
    .a_read  (port_a_read[2]),
    .a_write (port_a_write),
    .a_addr  (port_a_addr[26:18]),
    .a_din   (port_a_din[95:64]),
    .a_dout  (port_a_dout[95:64]),
    .b_read  (port_b_read[0]),
    .b_write (port_b_write[0]),
    .b_addr  ({1'b0, port_b_region, port_b_row[17:12]}),
    .b_din   (result[port_b_select[5:4] * 32 +: 32]),
    .b_dout  (port_b_dout[95:64])
  );

  mud_sram_2p u_bank3 (
    .clk     (clk),
    .a_read  (port_a_read[3]),
    .a_write (port_a_write),
    .a_addr  (port_a_addr[35:27]),
    .a_din   (port_a_din[127:96]),
    .a_dout  (port_a_dout[127:96]),
    .b_read  (port_b_read[1]),
    .b_write (port_b_write[1]),
    .b_addr  ({1'b0, port_b_region, port_b_row[23:18]}),
    .b_din   (result[port_b_select[7:6] * 32 +: 32]),
    .b_dout  (port_b_dout[127:96])
  );

  // A block keeps the amplitude that was set when its processing started
  reg [7:0] block_ampl;

  always @(posedge clk) begin
    if (marker)
      block_ampl <= ampl;
  end

  // Datapath
  wire [127:0] lanes;

  mud_xform_core #(
    .CMUL_COUNT (CMUL_COUNT)
  ) u_core (
    .clk             (datapath_clock),
    .crossbar_clk    (crossbar_clock),
    .pass            (pass),
    .ampl            (block_ampl),
    .read_data_a     (read_data_a),
    .read_data_b     (read_data_b),
    .cross_select    (cross_select),
    .cross_select_b  (cross_select_b),
    .op_twiddle      (op_twiddle),
    .readout_cross   (readout_cross),
    .next_valid      (next_valid),
    .next_class      (next_class),
    .next_held_class (next_held_class),
    .post_class      (post_class),
    .lanes           (lanes),
    .result          (result)
  );

  // Symbol readout
  mud_part_out u_out (
    .clk             (clk),
    .rst_n           (rst_n),
    .finished        (finished),
    .finished_buffer (block_buffer),
    .dropped         (drop),
    .dropped_buffer  (block_buffer),
    .refill          (sample_grant),
    .refill_buffer   (sample_buffer),
    .refill_group    (sample_group),
    .grant           (readout_grant),
    .capture         (readout_capture),
    .lanes           (lanes),
    .request         (readout_request),
    .read_addr       (readout_addr),
    .read_select     (readout_select),
    .ready           (sym_ready_q),
    .data            (sym_data),
    .last            (sym_last),
    .valid           (sym_valid),
    .overrun         (overrun)
  );

endmodule
