// Partition registers behind the 8-bit register port
module mud_part_regs (
  input            clk,
  input            rst_n,
  input      [3:0] addr,
  input      [7:0] wdata,
  input            write,
  input            active,
  input            overrun,
  input            dropped,
  input            finished,
  input            waited,
  input     [11:0] cycles,
  output reg [7:0] ampl,
  output reg [7:0] rdata
);

  reg        sticky_overrun;
  reg        sticky_drop;
  reg        sticky_wait;
  reg [11:0] cycles_max;
  reg [7:0]  drops;
  reg [7:0]  waits;
  reg [7:0]  overruns;
  reg [7:0]  blocks;

  wire block_end = finished || dropped;

  // Clearing writes
  wire clear_status = write && addr == 4'd1;
  wire clear_cycles = write && addr == 4'd3;
  wire clear_drops = write && addr == 4'd4;
  wire clear_waits = write && addr == 4'd5;
  wire clear_overruns = write && addr == 4'd6;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ampl <= 8'h20;
      sticky_overrun <= 1'b0;
      sticky_drop <= 1'b0;
      sticky_wait <= 1'b0;
      cycles_max <= 12'd0;
      drops <= 8'd0;
      waits <= 8'd0;
      overruns <= 8'd0;
      blocks <= 8'd0;
      rdata <= 8'd0;
    end else begin
      if (write && addr == 4'd0)
        ampl <= wdata;

      // An event in the cycle of its clearing write is kept
      if (overrun)
        sticky_overrun <= 1'b1;
      else if (clear_status && wdata[0])
        sticky_overrun <= 1'b0;
      if (dropped)
        sticky_drop <= 1'b1;
      else if (clear_status && wdata[1])
        sticky_drop <= 1'b0;
      if (block_end && waited)
        sticky_wait <= 1'b1;
      else if (clear_status && wdata[2])
        sticky_wait <= 1'b0;

      // Counters saturate, and one cleared in the cycle of an event reads one
      if (overrun)
        overruns <= clear_overruns ? 8'd1 : saturated(overruns);
      else if (clear_overruns)
        overruns <= 8'd0;
      if (dropped)
        drops <= clear_drops ? 8'd1 : saturated(drops);
      else if (clear_drops)
        drops <= 8'd0;
      if (block_end && waited)
        waits <= clear_waits ? 8'd1 : saturated(waits);
      else if (clear_waits)
        waits <= 8'd0;

      // Blocks and largest processing time
      if (finished)
        blocks <= blocks + 8'd1;
      if (finished && (clear_cycles || cycles > cycles_max))
        cycles_max <= cycles;
      else if (clear_cycles)
        cycles_max <= 12'd0;

      // Read port
      case (addr)
        4'd0: rdata <= ampl;
        4'd1: rdata <= {4'd0, active, sticky_wait, sticky_drop, sticky_overrun};
        4'd2: rdata <= cycles_max[7:0];
        4'd3: rdata <= {4'd0, cycles_max[11:8]};
        4'd4: rdata <= drops;
        4'd5: rdata <= waits;
        4'd6: rdata <= overruns;
        4'd7: rdata <= blocks;
        default: rdata <= 8'd0;
      endcase
    end
  end

  function [7:0] saturated;
    input [7:0] count;
    begin
      saturated = count == 8'hFF ? count : count + 8'd1;
    end
  endfunction

endmodule
