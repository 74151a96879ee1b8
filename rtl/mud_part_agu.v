// Bank address generation of the partition passes.
// An array index j is held in bank (sum of its base-4 digits) mod 4 at word j/4 of
// its region, so the four words of every butterfly and both words of every bin pair
// sit in different banks. The unit gives the read and write side of operation
// number op in pass number pass.
module mud_part_agu #(
  parameter CMUL_COUNT = 3
) (
  input      [4:0]  pass,
  input      [6:0]  op,
  input             block_buffer,
  input             b_slot,
  output reg [35:0] read_addr,
  output reg [3:0]  read_enable,
  output reg [7:0]  read_select,
  output     [7:0]  read_addr_b,
  output reg [3:0]  read_enable_b,
  output     [1:0]  read_select_b,
  output reg [35:0] write_addr,
  output reg [3:0]  write_enable,
  output reg [7:0]  write_select
);

  localparam [2:0] REGION_USER = 3'b010;

  // Pass decode
  wire fft_pass = pass <= 5'd3;
  wire w1_pass = pass == 5'd4;
  wire w2a_pass = pass == 5'd13;
  wire w2b_pass = pass == 5'd14;
  wire weight_pass = w1_pass | w2a_pass | w2b_pass;
  wire radix2_pass = pass == 5'd8 || pass == 5'd9 || pass == 5'd15;
  wire first_ifft = pass == 5'd5;
  wire user_region = pass >= 5'd5 && pass <= 5'd12;

  // Digit slot of the 128-point radix-4 passes
  reg [1:0] slot;
  always @(*) begin
    case (pass)
      5'd5: slot = 2'd2;
      5'd6: slot = 2'd1;
      5'd7: slot = 2'd0;
      5'd10: slot = 2'd0;
      5'd11: slot = 2'd1;
      5'd12: slot = 2'd2;
      5'd16: slot = 2'd0;
      5'd17: slot = 2'd1;
      default: slot = 2'd2;
    endcase
  end

  wire [1:0] fft_digit = 2'd3 - pass[1:0];

  // Array indices of the four butterfly words
  reg [7:0] read_index [0:3];
  reg [7:0] write_index [0:3];
  reg [6:0] position;
  reg [6:0] reversed;
  integer m;

  always @(*) begin
    for (m = 0; m < 4; m = m + 1) begin
      position = 7'd0;
      reversed = 7'd0;
      if (fft_pass) begin
        case (fft_digit)
          2'd3: read_index[m] = {m[1:0], op[5:0]};
          2'd2: read_index[m] = {op[5:4], m[1:0], op[3:0]};
          2'd1: read_index[m] = {op[5:2], m[1:0], op[1:0]};
          default: read_index[m] = {op[5:0], m[1:0]};
        endcase
        write_index[m] = read_index[m];
      end else if (radix2_pass) begin
        read_index[m] = {op[5:0], m[1:0]};
        write_index[m] = read_index[m];
      end else begin
        case (slot)
          2'd2: position = {m[1:0], op[4:0]};
          2'd1: position = {op[4:3], m[1:0], op[2:0]};
          default: position = {op[4:1], m[1:0], op[0]};
        endcase
        reversed = {position[1:0], position[3:2], position[5:4], position[6]};
        write_index[m] = {position[6:1], op[5], position[0]};
        if (first_ifft)
          read_index[m] = {reversed[6:1], op[5], reversed[0]};
        else
          read_index[m] = write_index[m];
      end
    end
  end

  // Regions of the butterfly passes
  wire [2:0] block_region = {2'b00, block_buffer};
  wire [2:0] read_region = (user_region && !first_ifft) ? REGION_USER : block_region;
  wire [2:0] write_region = user_region ? REGION_USER : block_region;

  // Bin pair of the weighting passes. The bank parity of the pairs follows op[0],
  // op[1] or op[2], so that it differs from that of the operation written in the
  // same cycle (7 operations back at one a cycle, 6 back in the first weighting
  // with three multipliers, 4 back with two). B-port reads then seldom meet writes.
  reg [6:0] pair;

  always @(*) begin
    if (w1_pass && CMUL_COUNT == 3)
      pair = {op[6:2], op[0], op[1] ^ op[2] ^ op[4] ^ op[6]};
    else if (w1_pass && CMUL_COUNT == 2)
      pair = {op[6:3], op[0], op[1], op[2] ^ op[0] ^ op[4] ^ op[6]};
    else
      pair = {op[6:1], op[0] ^ op[2] ^ op[4] ^ op[6]};
  end

  wire [1:0] pair_bank = digit_sum({1'b0, pair});
  wire [1:0] user_bank = digit_sum({pair[6:1], 1'b0, pair[0]});
  wire [8:0] pair_addr = {block_region, pair[1:0], pair[3:2], pair[5:4]};
  wire [8:0] user_addr = {REGION_USER, pair[6:1]};
  wire [8:0] b_addr = {2'b11, b_slot, pair[6:1]};
  wire [8:0] w_addr = {2'b10, pair};

  wire [1:0] pair_bank_far = pair_bank + 2'd2;
  wire [1:0] user_bank_b01 = user_bank + 2'd1;
  wire [1:0] user_bank_far = user_bank + 2'd2;
  wire [1:0] user_bank_gain = user_bank + 2'd3;

  assign read_addr_b = pair_addr[7:0];
  assign read_select_b = pair_bank;

  reg [1:0] read_bank [0:3];
  reg [1:0] write_bank [0:3];
  integer k;

  always @(*) begin
    for (m = 0; m < 4; m = m + 1) begin
      read_bank[m] = digit_sum(read_index[m]);
      write_bank[m] = digit_sum(write_index[m]);
    end
    read_addr = 36'd0;
    read_enable = 4'd0;
    read_select = 8'd0;
    read_enable_b = 4'd0;
    write_addr = 36'd0;
    write_enable = 4'd0;
    write_select = 8'd0;
    // Each bank is written at a constant index. Some readers keep only the last of several
    // writes at variable offsets into one vector.
    if (weight_pass) begin
      for (k = 0; k < 4; k = k + 1) begin
        if (pair_bank == k[1:0] || pair_bank_far == k[1:0]) begin
          read_enable_b[k] = 1'b1;
          write_enable[k] = 1'b1;
          write_addr[k * 9 +: 9] = pair_addr;
        end
        if (pair_bank_far == k[1:0])
          write_select[k * 2 +: 2] = 2'd1;
      end
      if (w1_pass) begin
        read_enable = 4'b1111;
        read_select = 8'b11_10_01_00;
        read_addr = {4{w_addr}};
      end else if (w2a_pass) begin
        for (k = 0; k < 4; k = k + 1) begin
          if (user_bank == k[1:0] || user_bank_far == k[1:0]) begin
            read_enable[k] = 1'b1;
            read_addr[k * 9 +: 9] = user_addr;
          end
          if (user_bank_b01 == k[1:0]) begin
            read_enable[k] = 1'b1;
            read_addr[k * 9 +: 9] = b_addr;
          end
        end
        read_select = {2'd0, user_bank_b01, user_bank_far, user_bank};
      end else begin
        for (k = 0; k < 4; k = k + 1) begin
          if (user_bank_gain == k[1:0]) begin
            read_enable[k] = 1'b1;
            read_addr[k * 9 +: 9] = b_addr;
          end
        end
        read_select = {2'd0, user_bank_gain, 4'd0};
      end
    end else begin
      read_enable = 4'b1111;
      write_enable = 4'b1111;
      for (m = 0; m < 4; m = m + 1) begin
        read_select[m * 2 +: 2] = read_bank[m];
        for (k = 0; k < 4; k = k + 1) begin
          if (read_bank[m] == k[1:0])
            read_addr[k * 9 +: 9] = {read_region, read_index[m][7:2]};
          if (write_bank[m] == k[1:0]) begin
            write_addr[k * 9 +: 9] = {write_region, write_index[m][7:2]};
            write_select[k * 2 +: 2] = m[1:0];
          end
        end
      end
    end
  end

  function [1:0] digit_sum;
    input [7:0] index;
    begin
      digit_sum = index[1:0] + index[3:2] + index[5:4] + index[7:6];
    end
  endfunction

endmodule
