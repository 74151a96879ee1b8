// Channel-estimate source with gaps on ce_valid
module mud_tb_estimate_source
  import mud_tb_pkg::*;
#(
  parameter int DEPTH = 8192
) (
  input  logic        clk,
  output logic [63:0] ce_data,
  output logic        ce_last,
  output logic        ce_valid,
  input  logic        ce_ready
);

  logic [63:0] entries [0:DEPTH-1];

  int          set_count;
  int          next_set;
  int          next_entry;
  int          end_set;
  int          gap_percent;
  int          long_gap_cycles;
  int          gap_left;

  // With entry_spacing N, an entry is offered N cycles after the one before it was taken, so that
  // the source never runs faster than one entry every N cycles
  int          entry_spacing;
  int          spacing_left;
  int          sets_taken;
  int          entries_taken;
  longint      set_taken_cycle [0:63];
  longint      release_cycle [0:63];
  logic [15:0] gap_lfsr;
  bit          drop_now;
  bit          offer_pending;

  // A set cut short, whose ce_last comes on entry short_entry and whose rest is not sent, and a
  // set whose ce_last is missing, sent with long_extra more entries and ce_last on the last one
  int          short_set;
  int          short_entry;
  int          long_set;
  int          long_extra;

  initial begin
    ce_data = '0;
    ce_last = 1'b0;
    ce_valid = 1'b0;
    set_count = 0;
    next_set = 0;
    next_entry = 0;
    end_set = 0;
    gap_percent = 0;
    long_gap_cycles = 0;
    gap_left = 0;
    entry_spacing = 0;
    spacing_left = 0;
    sets_taken = 0;
    entries_taken = 0;
    gap_lfsr = 16'h5EED;
    drop_now = 1'b0;
    offer_pending = 1'b0;
    short_set = -1;
    short_entry = 0;
    long_set = -1;
    long_extra = 0;
    for (int k = 0; k < 64; k++) begin
      set_taken_cycle[k] = 0;
      release_cycle[k] = 0;
    end
  end

  task automatic load(input string folder, input int sets);
    set_count = sets;
    if (sets * SET_ENTRIES > DEPTH)
      fail($sformatf("%s: %0d sets do not fit the estimate memory", folder, sets));
    $readmemh({folder, "/sets.hex"}, entries, 0, sets * SET_ENTRIES - 1);
  endtask

  // Make room for a set at index and fill it with a copy of set source, numbered before the move
  task automatic insert_set(input int index, input int source);
    int from;
    if ((set_count + 1) * SET_ENTRIES > DEPTH) begin
      fail($sformatf("%0d sets do not fit the estimate memory", set_count + 1));
      return;
    end
    for (int k = set_count * SET_ENTRIES - 1; k >= index * SET_ENTRIES; k--)
      entries[k + SET_ENTRIES] = entries[k];
    from = (source >= index) ? source + 1 : source;
    for (int k = 0; k < SET_ENTRIES; k++)
      entries[index * SET_ENTRIES + k] = entries[from * SET_ENTRIES + k];
    set_count++;
  endtask

  // Offer sets first to last - 1
  task automatic offer(input int first, input int last);
    if (first == 0) begin
      sets_taken = 0;
      entries_taken = 0;
    end
    next_set = first;
    next_entry = 0;
    end_set = last;
  endtask

  // Drop the offer, mid-set
  task automatic withdraw();
    end_set = next_set;
    next_entry = 0;
    drop_now = 1'b1;
    offer_pending = 1'b0;
  endtask

  function automatic bit idle();
    return next_set >= end_set && !offer_pending;
  endfunction

  function automatic int set_length(int index);
    if (index == short_set)
      return short_entry + 1;
    if (index == long_set)
      return SET_ENTRIES + long_extra;
    return SET_ENTRIES;
  endfunction

  function automatic bit gap_now();
    gap_lfsr = {gap_lfsr[14:0], gap_lfsr[15] ^ gap_lfsr[13] ^ gap_lfsr[12] ^ gap_lfsr[10]};
    if (gap_left > 0) begin
      gap_left--;
      return 1'b1;
    end
    if (long_gap_cycles > 0 && gap_lfsr[9:2] == 8'd0) begin
      gap_left = long_gap_cycles;
      return 1'b1;
    end
    return int'(gap_lfsr[6:0]) < gap_percent * 128 / 100;
  endfunction

  // A set starts no earlier than the rising edge in its release_cycle
  function automatic bit set_released();
    return next_entry != 0 || cycle + 1 >= release_cycle[next_set % 64];
  endfunction

  // Entry driven at a falling edge, taken at the next rising edge if ce_ready is high
  always @(negedge clk) begin
    logic        valid_next;
    logic [63:0] data_next;
    logic        last_next;

    valid_next = ce_valid;
    data_next = ce_data;
    last_next = ce_last;
    if (spacing_left > 0)
      spacing_left--;
    if (drop_now) begin
      valid_next = 1'b0;
      last_next = 1'b0;
      drop_now = 1'b0;
    end
    else if (!offer_pending) begin
      if (next_set < end_set && next_set < set_count && set_released() && spacing_left == 0 && !gap_now()) begin
        data_next = entries[next_set * SET_ENTRIES + (next_entry % SET_ENTRIES)];
        last_next = next_entry == set_length(next_set) - 1;
        valid_next = 1'b1;
        if (last_next) begin
          next_set++;
          next_entry = 0;
        end
        else
          next_entry++;
      end
      else begin
        valid_next = 1'b0;
        last_next = 1'b0;
      end
    end
    offer_pending = valid_next && !ce_ready;
    if (valid_next && ce_ready) begin
      entries_taken++;
      spacing_left = entry_spacing;
      if (last_next) begin
        set_taken_cycle[sets_taken % 64] = cycle + 1;
        sets_taken++;
      end
    end
    ce_valid <= valid_next;
    ce_data <= data_next;
    ce_last <= last_next;
  end

endmodule
