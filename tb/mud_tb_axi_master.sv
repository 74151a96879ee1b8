// AXI4-Lite host on clk, enabled by s_axi_phase
module mud_tb_axi_master
  import mud_tb_pkg::*;
(
  input  logic        clk,
  input  logic        aresetn,
  input  logic        phase,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  // The bench samples and drives on the falling edge, half a cycle away from every edge of the
  // design. At a falling edge with phase high the outputs read are those of the coming register
  // clock edge, and the host changes its own outputs only at the falling edge after that one.

  logic [15:0] delay_lfsr;
  bit          write_busy;
  bit          read_busy;
  int          steps_limit;
  // Register cycles from the address handshake to the first cycle that shows the response, plus one
  int          write_latency;
  int          read_latency;
  longint      read_taken_cycle;

  // A register reset may cut accesses short while this is set; the result bits say whether the
  // last read and write ended with OKAY
  bit          resets_expected;
  bit          read_ok;
  bit          write_ok;
  bit          skip_align;

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
    delay_lfsr = 16'hACE1;
    write_busy = 1'b0;
    read_busy = 1'b0;
    steps_limit = 2000;
    write_latency = 0;
    read_latency = 0;
    read_taken_cycle = 0;
    resets_expected = 1'b0;
    read_ok = 1'b0;
    write_ok = 1'b0;
    skip_align = 1'b0;
  end

  // bready and rready stay low for 0, 1 or 3 register cycles after the response appears
  function automatic int response_delay();
    delay_lfsr = {delay_lfsr[14:0], delay_lfsr[15] ^ delay_lfsr[13] ^ delay_lfsr[12] ^ delay_lfsr[10]};
    return (delay_lfsr[2:0] == 3'd7) ? 3 : int'(delay_lfsr[1:0] == 2'd3);
  endfunction

  // Falling edge before a register clock edge (or any falling edge in register reset)
  task automatic sample();
    do
      @(negedge clk);
    while (!phase && aresetn);
  endtask

  // Falling edge after a register clock edge, where the host may change its outputs
  task automatic align();
    do
      @(negedge clk);
    while (phase && aresetn);
  endtask

  task automatic write_strobed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                               output logic [1:0] response, output bit aborted);
    bit address_done;
    bit data_done;
    bit held;
    bit response_seen;
    int steps;
    int delay;
    logic [1:0] first_response;

    while (write_busy)
      @(negedge clk);
    write_busy = 1'b1;
    aborted = 1'b0;
    response = 2'bxx;
    address_done = 1'b0;
    data_done = 1'b0;
    response_seen = 1'b0;
    steps = 0;
    write_latency = 0;

    align();
    if (!aresetn) begin
      write_busy = 1'b0;
      aborted = 1'b1;
      return;
    end
    awaddr <= address;
    awvalid <= 1'b1;
    wdata <= data;
    wstrb <= strobes;
    wvalid <= 1'b1;

    // Address and data
    while (!(address_done && data_done)) begin
      sample();
      steps++;
      if (!aresetn) begin
        aborted = 1'b1;
        break;
      end
      if (steps > steps_limit) begin
        fail($sformatf("AXI write 0x%03h: not taken in %0d register cycles", address, steps_limit));
        aborted = 1'b1;
        break;
      end
      if (awvalid && wvalid && awready != wready)
        fail($sformatf("AXI write 0x%03h: awready %0b and wready %0b differ", address, awready, wready));
      if (bvalid)
        fail($sformatf("AXI write 0x%03h: bvalid before the write was taken", address));
      if (awvalid && awready)
        address_done = 1'b1;
      if (wvalid && wready)
        data_done = 1'b1;
      align();
      if (address_done)
        awvalid <= 1'b0;
      if (data_done)
        wvalid <= 1'b0;
    end

    // Response, with bready held back for a while
    if (!aborted) begin
      delay = response_delay();
      held = 1'b0;
      first_response = '0;
      steps = 0;
      forever begin
        if (delay == 0 && !bready) begin
          bready <= 1'b1;
        end
        sample();
        steps++;
        if (!aresetn) begin
          aborted = 1'b1;
          break;
        end
        if (!held)
          write_latency++;
        if (held && (!bvalid || bresp != first_response))
          fail($sformatf("AXI write 0x%03h: bvalid or bresp changed before bready", address));
        if (bvalid && bready) begin
          response = bresp;
          response_seen = 1'b1;
          break;
        end
        if (bvalid && !held) begin
          held = 1'b1;
          first_response = bresp;
        end
        if (delay > 0)
          delay--;
        if (steps > steps_limit) begin
          fail($sformatf("AXI write 0x%03h: no response in %0d register cycles", address, steps_limit));
          aborted = 1'b1;
          break;
        end
        align();
      end
    end

    if (aresetn)
      align();
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    bready <= 1'b0;
    write_busy = 1'b0;
  endtask

  task automatic read_once(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit aborted);
    bit held;
    int steps;
    int delay;
    logic [31:0] first_data;
    logic [1:0] first_response;

    while (read_busy)
      @(negedge clk);
    read_busy = 1'b1;
    aborted = 1'b0;
    data = 'x;
    response = 2'bxx;
    steps = 0;
    read_latency = 0;

    // A read may start at once, in the first cycle after a reset pin rises
    if (skip_align)
      skip_align = 1'b0;
    else
      align();
    if (!aresetn) begin
      read_busy = 1'b0;
      aborted = 1'b1;
      return;
    end
    araddr <= address;
    arvalid <= 1'b1;

    // Address
    forever begin
      sample();
      steps++;
      if (!aresetn) begin
        aborted = 1'b1;
        break;
      end
      if (rvalid)
        fail($sformatf("AXI read 0x%03h: rvalid before the read was taken", address));
      if (arready)
        break;
      if (steps > steps_limit) begin
        fail($sformatf("AXI read 0x%03h: not taken in %0d register cycles", address, steps_limit));
        aborted = 1'b1;
        break;
      end
    end
    read_taken_cycle = cycle + 1;
    if (aresetn)
      align();
    arvalid <= 1'b0;

    // Data, with rready held back for a while
    if (!aborted) begin
      delay = response_delay();
      held = 1'b0;
      first_data = '0;
      first_response = '0;
      steps = 0;
      forever begin
        if (delay == 0 && !rready)
          rready <= 1'b1;
        sample();
        steps++;
        if (!aresetn) begin
          aborted = 1'b1;
          break;
        end
        if (!held)
          read_latency++;
        if (held && (!rvalid || rdata != first_data || rresp != first_response))
          fail($sformatf("AXI read 0x%03h: rvalid, rdata or rresp changed before rready", address));
        if (rvalid && rready) begin
          data = rdata;
          response = rresp;
          break;
        end
        if (rvalid && !held) begin
          held = 1'b1;
          first_data = rdata;
          first_response = rresp;
        end
        if (delay > 0)
          delay--;
        if (steps > steps_limit) begin
          fail($sformatf("AXI read 0x%03h: no data in %0d register cycles", address, steps_limit));
          aborted = 1'b1;
          break;
        end
        align();
      end
    end

    if (aresetn)
      align();
    arvalid <= 1'b0;
    rready <= 1'b0;
    read_busy = 1'b0;
  endtask

  // Accesses that expect OKAY in time
  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit aborted;
    write_strobed(address, data, 4'hF, response, aborted);
    write_ok = !aborted && response == RESP_OKAY;
    if (aborted) begin
      if (!resets_expected)
        fail($sformatf("AXI write 0x%03h: cut short", address));
    end
    else if (response != RESP_OKAY)
      fail($sformatf("AXI write 0x%03h: bresp %0d, expected OKAY", address, response));
    else if (write_latency - 1 > answer_limit(address) || write_latency < 2)
      fail($sformatf("AXI write 0x%03h: response rose %0d register cycles after the write was taken, expected 1 to %0d",
                     address, write_latency - 1, answer_limit(address)));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit aborted;
    read_once(address, data, response, aborted);
    read_ok = !aborted && response == RESP_OKAY;
    if (aborted) begin
      if (!resets_expected)
        fail($sformatf("AXI read 0x%03h: cut short", address));
    end
    else if (response != RESP_OKAY)
      fail($sformatf("AXI read 0x%03h: rresp %0d, expected OKAY", address, response));
    else if (read_latency - 1 > answer_limit(address) || read_latency < 2)
      fail($sformatf("AXI read 0x%03h: data rose %0d register cycles after the read was taken, expected 1 to %0d",
                     address, read_latency - 1, answer_limit(address)));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    read(address, data);
    if (read_ok && (data & mask) !== (expected & mask))
      fail($sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, data, expected, mask));
  endtask

endmodule
