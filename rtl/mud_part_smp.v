// Sample staging of the partition.
// Samples are collected by bank, so four consecutive samples (one group) land in four
// different banks and are written together in one stolen cycle. The unit also tracks
// the block markers, the ping-pong buffer being filled and the burst generation.
module mud_part_smp (
  input             clk,
  input             rst_n,
  input      [11:0] sample_i,
  input      [11:0] sample_q,
  input             sample_valid,
  input             sample_block,
  input             burst_start,
  input             grant,
  output reg        request,
  output reg [5:0]  group,
  output     [127:0] words,
  output reg        active,
  output            fill_valid,
  output reg [1:0]  fill_gen,
  output reg        marker,
  output reg        marker_buffer,
  output reg [1:0]  marker_gen,
  output reg        write_buffer
);

  reg        fill_buffer;
  reg [8:0]  index;
  reg [23:0] slot [0:3];

  wire       begins = sample_valid && sample_block && (active || burst_start);
  wire       stores = sample_valid && !sample_block && active && !index[8];
  wire [7:0] position = begins ? 8'd0 : index[7:0];
  wire [1:0] bank = position[1:0] + position[3:2] + position[5:4] + position[7:6];

  // Staging by bank
  always @(posedge clk) begin
    if (begins || stores)
      slot[bank] <= {sample_q, sample_i};
  end

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_word
      assign words[k * 32 +: 32] = {{4{slot[k][23]}}, slot[k][23:12], {4{slot[k][11]}}, slot[k][11:0]};
    end
  endgenerate

  // A block is being received from the first marker of an active partition on
  assign fill_valid = active;

  // Markers, buffers and groups
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= 9'd0;
      active <= 1'b0;
      fill_buffer <= 1'b0;
      fill_gen <= 2'd0;
      marker <= 1'b0;
      marker_buffer <= 1'b0;
      marker_gen <= 2'd0;
      request <= 1'b0;
      group <= 6'd0;
      write_buffer <= 1'b0;
    end else begin
      marker <= 1'b0;
      if (grant)
        request <= 1'b0;
      if (begins) begin
        active <= 1'b1;
        index <= 9'd1;
        marker <= fill_valid;
        marker_buffer <= fill_buffer;
        marker_gen <= fill_gen;
        if (fill_valid)
          fill_buffer <= !fill_buffer;
        if (burst_start)
          fill_gen <= fill_gen + 2'd1;
      end else if (stores) begin
        index <= index + 9'd1;
        if (index[1:0] == 2'd3) begin
          request <= 1'b1;
          group <= index[7:2];
          write_buffer <= fill_buffer;
        end
      end
    end
  end

endmodule
