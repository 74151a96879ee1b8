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
      // Events
      if (overrun) begin
        sticky_overrun <= 1'b1;
        if (overruns != 8'hFF)
          overruns <= overruns + 8'd1;
      end
      if (dropped) begin
        sticky_drop <= 1'b1;
        if (drops != 8'hFF)
          drops <= drops + 8'd1;
      end
      if (block_end && waited) begin
        sticky_wait <= 1'b1;
        if (waits != 8'hFF)
          waits <= waits + 8'd1;
      end
      if (finished) begin
        blocks <= blocks + 8'd1;
        if (cycles > cycles_max)
          cycles_max <= cycles;
      end

      // Writes
      if (write) begin
        case (addr)
          4'd0: ampl <= wdata;
          4'd1: begin
            if (wdata[0])
              sticky_overrun <= 1'b0;
            if (wdata[1])
              sticky_drop <= 1'b0;
            if (wdata[2])
              sticky_wait <= 1'b0;
          end
          4'd3: cycles_max <= 12'd0;
          4'd4: drops <= 8'd0;
          4'd5: waits <= 8'd0;
          4'd6: overruns <= 8'd0;
          default: ;
        endcase
      end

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

endmodule
