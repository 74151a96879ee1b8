// Four sub-band streams, one sample every nine cycles
module mud_tb_sample_source
  import mud_tb_pkg::*;
#(
  parameter int DEPTH = 4096
) (
  input  logic             clk,
  output logic [3:0][11:0] sample_i,
  output logic [3:0][11:0] sample_q,
  output logic [3:0]       sample_valid,
  output logic [3:0]       sample_block
);

  // Samples of each sub-band: marker in bit 24, Q in 23:12, I in 11:0
  logic [24:0] band0 [0:DEPTH-1];
  logic [24:0] band1 [0:DEPTH-1];
  logic [24:0] band2 [0:DEPTH-1];
  logic [24:0] band3 [0:DEPTH-1];

  bit          running;
  longint      start_cycle;
  int          spacing_count;
  int          sample_count;
  int          next_sample;
  int          lead_left;
  bit          lead_marker;
  int          lead_index;
  int          samples_sent;
  logic [15:0] lead_lfsr;
  longint      block_start_cycle [0:63];
  longint      block_end_cycle [0:63];

  initial begin
    sample_i = '0;
    sample_q = '0;
    sample_valid = '0;
    sample_block = '0;
    running = 1'b0;
    start_cycle = 0;
    spacing_count = 0;
    sample_count = 0;
    next_sample = 0;
    lead_left = 0;
    lead_marker = 1'b0;
    lead_index = 0;
    samples_sent = 0;
    lead_lfsr = 16'h1D0F;
    for (int k = 0; k < 64; k++) begin
      block_start_cycle[k] = 0;
      block_end_cycle[k] = 0;
    end
  end

  task automatic load(input string folder, input int blocks);
    sample_count = blocks * BLOCK_SAMPLES;
    if (sample_count > DEPTH)
      fail($sformatf("%s: %0d blocks do not fit the sample memory", folder, blocks));
    $readmemh({folder, "/band0.hex"}, band0, 0, sample_count - 1);
    $readmemh({folder, "/band1.hex"}, band1, 0, sample_count - 1);
    $readmemh({folder, "/band2.hex"}, band2, 0, sample_count - 1);
    $readmemh({folder, "/band3.hex"}, band3, 0, sample_count - 1);
  endtask

  // Start with lead samples of noise ahead of the loaded blocks, the first of them driven at the
  // falling edge where cycle equals first_cycle. With lead_with_marker the lead is a short block
  // of its own, whose marker comes first.
  task automatic start_at(input longint first_cycle, input int lead, input bit lead_with_marker);
    next_sample = 0;
    lead_left = lead;
    lead_marker = lead_with_marker;
    lead_index = 0;
    spacing_count = 0;
    start_cycle = first_cycle;
    running = 1'b1;
  endtask

  task automatic start(input int lead, input bit lead_with_marker);
    start_at(cycle, lead, lead_with_marker);
  endtask

  task automatic stop();
    running = 1'b0;
  endtask

  function automatic bit finished();
    return next_sample >= sample_count;
  endfunction

  // Loaded samples sent so far
  function automatic int sent();
    return next_sample;
  endfunction

  always @(negedge clk) begin
    sample_valid <= '0;
    sample_block <= '0;
    if (running && cycle >= start_cycle) begin
      if (spacing_count == 0 && lead_left > 0) begin
        lead_lfsr = {lead_lfsr[14:0], lead_lfsr[15] ^ lead_lfsr[13] ^ lead_lfsr[12] ^ lead_lfsr[10]};
        for (int b = 0; b < 4; b++) begin
          sample_i[b] <= {lead_lfsr[11:1], lead_lfsr[b]};
          sample_q[b] <= {lead_lfsr[15:5], lead_lfsr[b + 1]};
        end
        sample_valid <= '1;
        sample_block <= {4{lead_marker && lead_index == 0}};
        lead_index++;
        lead_left--;
        samples_sent++;
      end
      else if (spacing_count == 0 && next_sample < sample_count) begin
        logic [24:0] word [0:3];
        int block;
        int in_block;
        word[0] = band0[next_sample];
        word[1] = band1[next_sample];
        word[2] = band2[next_sample];
        word[3] = band3[next_sample];
        block = next_sample / BLOCK_SAMPLES;
        in_block = next_sample % BLOCK_SAMPLES;
        for (int b = 0; b < 4; b++) begin
          sample_i[b] <= word[b][11:0];
          sample_q[b] <= word[b][23:12];
          sample_block[b] <= word[b][24];
          if (word[b][24] != (in_block == 0))
            fail($sformatf("sub-band %0d sample %0d: the marker in the vectors is not on a block start", b, next_sample));
        end
        sample_valid <= '1;
        if (in_block == 0)
          block_start_cycle[block % 64] = cycle + 1;
        if (in_block == BLOCK_SAMPLES - 1)
          block_end_cycle[block % 64] = cycle + 1;
        next_sample++;
        samples_sent++;
      end
      spacing_count = (spacing_count == SAMPLE_SPACING - 1) ? 0 : spacing_count + 1;
    end
  end

endmodule
