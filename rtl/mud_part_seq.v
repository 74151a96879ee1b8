// Pass sequencer of the partition.
// A block runs as nineteen passes, four for each of its four transforms and three
// for the weightings. Each cycle the sequencer issues the next operation of the
// pass, or gives the A ports of the banks to a stolen access (sample group, readout
// group or weight group). It idles while a pass drains, while a multiplier is busy
// with a second beat, while a B port writes a bank that the operation would read,
// and while a weighting waits for its weights.
module mud_part_seq #(
  parameter CMUL_COUNT = 3
) (
  input             clk,
  input             rst_n,

  // Block control
  input             start,
  input             start_buffer,
  input      [1:0]  start_gen,
  input             drop,
  output reg        busy,
  output reg [4:0]  pass,
  output reg [6:0]  op,
  output reg        pass_issued,
  output reg        block_buffer,
  output reg [1:0]  block_gen,
  output reg        done,
  output reg        waited,
  output reg [11:0] cycles,

  // Weight state
  input      [1:0]  w_gen,
  input      [7:0]  w_pairs,
  input      [1:0]  b_gen,
  input      [7:0]  b_pairs,

  // Stolen accesses
  input             sample_request,
  input             readout_request,
  input      [7:0]  readout_select,
  input             weight_request,
  output            sample_grant,
  output            readout_grant,
  output            weight_grant,

  // Bank ports
  output            issue,
  output     [35:0] read_addr,
  output     [3:0]  read_enable,
  output     [7:0]  read_addr_b,
  output     [1:0]  read_enable_b,
  output            write_valid,
  output     [35:0] write_addr,
  output     [3:0]  write_enable,
  output     [7:0]  write_select,

  // Datapath tags
  output     [7:0]  cross_select,
  output     [1:0]  cross_select_b,
  output     [5:0]  op_twiddle,
  output            readout_fetch,
  output            readout_cross,
  output            readout_capture,
  output            next_valid,
  output     [1:0]  next_class,
  output     [1:0]  next_held_class,
  output     [1:0]  post_class
);

  localparam UNITS = CMUL_COUNT;

  // Pass attributes
  wire butterfly_pass = pass <= 5'd3 || (pass >= 5'd5 && pass <= 5'd7) || (pass >= 5'd10 && pass <= 5'd12) || pass >= 5'd16;
  wire w1_pass = pass == 5'd4;
  wire w2_pass = pass == 5'd13 || pass == 5'd14;
  wire weight_pass = w1_pass | w2_pass;
  wire radix2_pass = pass == 5'd8 || pass == 5'd9 || pass == 5'd15;
  wire late_pass = (CMUL_COUNT == 2 && butterfly_pass) || (CMUL_COUNT <= 3 && w1_pass);
  wire [7:0] last_op = weight_pass ? 8'd127 : 8'd63;

  // Operation classes and their multiplier use by beat. The masks are written for
  // four units, and bits above CMUL_COUNT go unused.
  wire [1:0] op_class_now;
  /* verilator lint_off UNUSEDSIGNAL */
  reg [1:0] class_count;
  reg [3:0] beat0_units;
  reg [3:0] beat1_units;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(*) begin
    class_count = 2'd1;
    beat0_units = 4'b0000;
    beat1_units = 4'b0000;
    if (CMUL_COUNT == 2 && butterfly_pass) begin
      class_count = 2'd2;
      beat0_units = op_class_now == 2'd0 ? 4'b0011 : 4'b0010;
      beat1_units = op_class_now == 2'd0 ? 4'b0001 : 4'b0011;
    end else if (CMUL_COUNT == 2 && w1_pass) begin
      beat0_units = 4'b0011;
      beat1_units = 4'b0011;
    end else if (CMUL_COUNT == 3 && w1_pass) begin
      class_count = 2'd3;
      case (op_class_now)
        2'd0: begin
          beat0_units = 4'b0111;
          beat1_units = 4'b0001;
        end
        2'd1: begin
          beat0_units = 4'b0110;
          beat1_units = 4'b0011;
        end
        default: begin
          beat0_units = 4'b0100;
          beat1_units = 4'b0111;
        end
      endcase
    end
  end

  // Address generation, read side
  wire [3:0] read_enable_b_op;
  wire [1:0] read_select_b_op;
  wire [7:0] read_select_op;
  wire [35:0] unused_write_addr;
  wire [3:0] unused_write_enable;
  wire [7:0] unused_write_select;

  mud_part_agu #(
    .CMUL_COUNT (CMUL_COUNT)
  ) u_read_agu (
    .pass          (pass),
    .op            (op),
    .block_buffer  (block_buffer),
    .b_slot        (block_gen[0]),
    .read_addr     (read_addr),
    .read_enable   (read_enable),
    .read_select   (read_select_op),
    .read_addr_b   (read_addr_b),
    .read_enable_b (read_enable_b_op),
    .read_select_b (read_select_b_op),
    .write_addr    (unused_write_addr),
    .write_enable  (unused_write_enable),
    .write_select  (unused_write_select)
  );

  // Address generation, write side
  reg  [6:0] write_op;
  reg  [8:1] valid_pipe;
  wire [35:0] unused_read_addr;
  wire [3:0]  unused_read_enable;
  wire [7:0]  unused_read_select;
  wire [7:0]  unused_read_addr_b;
  wire [3:0]  unused_read_enable_b;
  wire [1:0]  unused_read_select_b;

  mud_part_agu #(
    .CMUL_COUNT (CMUL_COUNT)
  ) u_write_agu (
    .pass          (pass),
    .op            (write_op),
    .block_buffer  (block_buffer),
    .b_slot        (block_gen[0]),
    .read_addr     (unused_read_addr),
    .read_enable   (unused_read_enable),
    .read_select   (unused_read_select),
    .read_addr_b   (unused_read_addr_b),
    .read_enable_b (unused_read_enable_b),
    .read_select_b (unused_read_select_b),
    .write_addr    (write_addr),
    .write_enable  (write_enable),
    .write_select  (write_select)
  );

  assign write_valid = radix2_pass ? valid_pipe[4] : (late_pass ? valid_pipe[8] : valid_pipe[7]);
  // Port B reads banks 0 and 2 (or 1 and 3) alike
  assign read_enable_b = read_enable_b_op[1:0];

  // Pass drained once no operation is left before its write
  wire drained = radix2_pass ? valid_pipe[4:1] == 4'd0 : (late_pass ? valid_pipe == 8'd0 : valid_pipe[7:1] == 7'd0);

  // Issue decision
  wire       pass_end = busy && pass_issued && drained;
  reg  [UNITS-1:0] units_taken;
  wire       units_free = (beat0_units[UNITS-1:0] & units_taken) == {UNITS{1'b0}};
  wire       port_b_free = !write_valid || (write_enable & read_enable_b_op) == 4'd0;
  // Operation op reads a bin pair within its group of 2, 4 or 8 operations
  wire [6:0] pair_group = (w1_pass && CMUL_COUNT == 3) ? 7'd3 : ((w1_pass && CMUL_COUNT == 2) ? 7'd7 : 7'd1);
  wire [7:0] pair_need = {1'b0, op | pair_group};
  wire [1:0] gen_next = block_gen + 2'd1;
  // Once the next set has started, the pairs ahead of this block are still its own,
  // because that set only overwrites pairs the block has already read
  wire       w_ready = (w_gen == block_gen && w_pairs > pair_need) || w_gen == gen_next;
  wire       b_ready = (b_gen == block_gen && b_pairs > pair_need) || b_gen == gen_next;
  wire       weights_ready = w1_pass ? w_ready : (w2_pass ? b_ready : 1'b1);
  wire       can_issue = busy && !pass_issued && !drop;

  // Weight groups go first, ahead of samples and readout, so that a full group
  // leaves its stage at once and the weight port keeps taking a word every cycle.
  // The weight staging asks for at most two writes in a row. Sample and readout
  // groups wait for a cycle in which no operation could issue anyway, but a sample
  // group at most four cycles plus two weight groups (its slots are refilled nine
  // cycles after it closes) and a readout group at most eight.
  reg  [2:0] sample_wait;
  reg  [3:0] readout_wait;
  wire       idle_slot = !(can_issue && units_free && port_b_free && weights_ready);
  wire       sample_due = sample_wait == 3'd4;
  wire       readout_due = readout_wait == 4'd8;

  assign weight_grant = weight_request;
  assign sample_grant = !weight_request && sample_request && (idle_slot || sample_due);
  assign readout_grant = !weight_request && !sample_request && readout_request && (idle_slot || readout_due);
  assign issue = can_issue && !weight_grant && !sample_grant && !readout_grant && units_free && port_b_free && weights_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_wait <= 3'd0;
      readout_wait <= 4'd0;
    end else begin
      if (!sample_request || sample_grant)
        sample_wait <= 3'd0;
      else if (!sample_due)
        sample_wait <= sample_wait + 3'd1;
      if (!readout_request || readout_grant)
        readout_wait <= 4'd0;
      else if (!readout_due)
        readout_wait <= readout_wait + 4'd1;
    end
  end

  // Pass and operation counters
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      pass <= 5'd0;
      op <= 7'd0;
      write_op <= 7'd0;
      pass_issued <= 1'b0;
      units_taken <= {UNITS{1'b0}};
      block_buffer <= 1'b0;
      block_gen <= 2'd0;
      done <= 1'b0;
      waited <= 1'b0;
      cycles <= 12'd0;
    end else begin
      done <= 1'b0;
      units_taken <= issue ? beat1_units[UNITS-1:0] : {UNITS{1'b0}};
      if (write_valid)
        write_op <= write_op + 7'd1;
      if (busy && cycles != 12'hFFF)
        cycles <= cycles + 12'd1;
      if (can_issue && !weights_ready)
        waited <= 1'b1;
      if (issue) begin
        op <= op + 7'd1;
        if ({1'b0, op} == last_op)
          pass_issued <= 1'b1;
      end
      if (pass_end) begin
        pass_issued <= 1'b0;
        op <= 7'd0;
        write_op <= 7'd0;
        // A drop in the same cycle wins, since start has already handed
        // block_buffer to the next block
        if (pass == 5'd18) begin
          busy <= 1'b0;
          done <= !drop;
        end else begin
          pass <= pass + 5'd1;
        end
      end
      if (drop)
        busy <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        pass <= 5'd0;
        op <= 7'd0;
        write_op <= 7'd0;
        pass_issued <= 1'b0;
        block_buffer <= start_buffer;
        block_gen <= start_gen;
        waited <= 1'b0;
        cycles <= 12'd1;
      end
    end
  end

  // Operation valid bits, cleared when a block is dropped and at the end of a pass,
  // where bits behind a radix-2 pass's early write tap would look like new writes
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_pipe <= 8'd0;
    else if (drop || pass_end)
      valid_pipe <= 8'd0;
    else
      valid_pipe <= {valid_pipe[7:1], issue};
  end

  // Readout flags follow the read data to the operand stage
  reg [4:1] readout_pipe;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      readout_pipe <= 4'd0;
    else
      readout_pipe <= {readout_pipe[3:1], readout_grant};
  end

  assign readout_fetch = readout_pipe[2];
  assign readout_cross = readout_pipe[3];
  assign readout_capture = readout_pipe[4];

  // Crossbar selects, operation number and class, delayed to their stage
  reg [7:0] select_pipe [1:3];
  reg [1:0] select_b_pipe [1:3];
  reg [5:0] op_pipe [1:3];
  integer s;

  always @(posedge clk) begin
    select_pipe[1] <= readout_grant ? readout_select : read_select_op;
    select_b_pipe[1] <= read_select_b_op;
    op_pipe[1] <= op[5:0];
    for (s = 2; s <= 3; s = s + 1) begin
      select_pipe[s] <= select_pipe[s - 1];
      select_b_pipe[s] <= select_b_pipe[s - 1];
    end
    for (s = 2; s <= 3; s = s + 1)
      op_pipe[s] <= op_pipe[s - 1];
  end

  assign cross_select = select_pipe[3];
  assign cross_select_b = select_b_pipe[3];
  assign op_twiddle = op_pipe[3];
  assign next_valid = valid_pipe[4];

  // Operation classes exist where an operation may take two beats, with two or three
  // multipliers. The class follows each operation to the operand and post stages.
  generate
    if (CMUL_COUNT == 3) begin : g_class_three
      reg [1:0] class_now;
      reg [1:0] class_pipe [1:7];
      reg [1:0] post_ahead;
      integer c;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          class_now <= 2'd0;
        else if (start || pass_end)
          class_now <= 2'd0;
        else if (issue)
          class_now <= class_now + 2'd1 == class_count ? 2'd0 : class_now + 2'd1;
      end

      always @(posedge clk) begin
        class_pipe[1] <= class_now;
        for (c = 2; c <= 7; c = c + 1)
          class_pipe[c] <= class_pipe[c - 1];
        post_ahead <= late_pass ? class_pipe[7] : class_pipe[6];
      end

      assign op_class_now = class_now;
      assign next_class = class_pipe[4];
      assign next_held_class = class_pipe[5];
      assign post_class = post_ahead;
    end else if (CMUL_COUNT == 2) begin : g_class_two
      reg       class_now;
      reg [7:1] class_pipe;
      reg       post_ahead;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          class_now <= 1'b0;
        else if (start || pass_end)
          class_now <= 1'b0;
        else if (issue)
          class_now <= class_count == 2'd2 && !class_now;
      end

      always @(posedge clk) begin
        class_pipe <= {class_pipe[6:1], class_now};
        post_ahead <= late_pass ? class_pipe[7] : class_pipe[6];
      end

      assign op_class_now = {1'b0, class_now};
      assign next_class = {1'b0, class_pipe[4]};
      assign next_held_class = {1'b0, class_pipe[5]};
      assign post_class = {1'b0, post_ahead};
    end else begin : g_class_none
      assign op_class_now = 2'd0;
      assign next_class = 2'd0;
      assign next_held_class = 2'd0;
      assign post_class = 2'd0;
    end
  endgenerate

endmodule
