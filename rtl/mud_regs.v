// AXI4-Lite register slave and the bridge to the core-domain windows.
// The AXI inputs are sampled on clk in the middle of each clk_reg period, so
// the slave on clk_reg sees at every edge the values that the handshake there
// uses. Core-domain accesses go through the bridge one at a time, a read ahead
// of a write accepted in the same cycle, and end with SLVERR while core_block
// is high. The core side of the bridge ignores requests while reg_block is high.
module mud_regs (
    input  wire         clk,
    input  wire         clk_reg,
    input  wire         phase,
    input  wire         rst_reg_n,
    input  wire         rst_core_n,
    input  wire         core_block,
    input  wire         reg_block,

    // AXI4-Lite
    input  wire [11:0]  s_axi_awaddr,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire [11:0]  s_axi_araddr,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,

    // Weight engine
    output wire [15:0]  noise0,
    output wire [15:0]  noise1,
    output wire [15:0]  noise2,
    output wire [15:0]  noise3,
    input  wire [7:0]   sets_accepted,
    input  wire [7:0]   sets_discarded,
    input  wire         ce_framing_error,
    input  wire [3:0]   zero_weights,
    input  wire [47:0]  weight_lead,

    // Scheduler
    output wire         arm,
    output wire         disarm,
    input  wire         armed,
    input  wire [23:0]  counter,
    input  wire [7:0]   fetch_index,
    input  wire [7:0]   resolved_count,
    input  wire         plan_error,
    input  wire         stale_skip,
    output wire         plan_request,
    output wire         plan_write,
    output wire [7:0]   plan_address,
    output wire [31:0]  plan_write_data,
    input  wire         plan_grant,
    input  wire [31:0]  plan_read_data,

    // Partition register ports
    output wire [3:0]   reg_addr,
    output wire [7:0]   reg_wdata,
    output wire [3:0]   reg_write,
    input  wire [31:0]  reg_rdata
);

    localparam [31:0] ID_VALUE    = 32'h4D55_4431;
    localparam [15:0] NOISE_RESET = 16'h0100;
    localparam [1:0]  OKAY        = 2'b00;
    localparam [1:0]  SLVERR      = 2'b10;

    // Word addresses
    localparam [9:0] ADDR_ID       = 10'h000;
    localparam [9:0] ADDR_CTRL     = 10'h001;
    localparam [9:0] ADDR_STATUS   = 10'h002;
    localparam [9:0] ADDR_COUNTER  = 10'h003;
    localparam [9:0] ADDR_PLAN_PTR = 10'h004;
    localparam [9:0] ADDR_SETS     = 10'h005;
    localparam [9:0] ADDR_WLAST01  = 10'h006;
    localparam [9:0] ADDR_WLAST23  = 10'h007;

    // Partition read wait, from reg_addr at our output register to the
    // sample of our reg_rdata register. It leaves the partition up to four
    // cycles between its pins.
    localparam [2:0] PART_READ_WAIT = 3'd5;

    function is_core_window;
        input [9:0] address;
        begin
            is_core_window = (address >= ADDR_CTRL && address <= ADDR_WLAST23)
                           || (address[9:8] == 2'b01)
                           || (address[9:6] == 4'b1000);
        end
    endfunction

    function is_noise;
        input [7:0] address;
        begin
            is_noise = (address == 8'h02);
        end
    endfunction

    // AXI input sampling

    // The master changes its outputs only at clk_reg edges, so a clk
    // register taken in mid-period holds the value seen at the next edge.
    reg         aw_valid_sampled;
    reg         w_valid_sampled;
    reg         b_ready_sampled;
    reg         ar_valid_sampled;
    reg         r_ready_sampled;
    reg  [11:2] aw_addr_sampled;
    reg  [31:0] w_data_sampled;
    reg  [3:0]  w_strb_sampled;
    reg  [11:2] ar_addr_sampled;

    always @(posedge clk or negedge rst_reg_n) begin
        if (!rst_reg_n) begin
            aw_valid_sampled <= 1'b0;
            w_valid_sampled  <= 1'b0;
            b_ready_sampled  <= 1'b0;
            ar_valid_sampled <= 1'b0;
            r_ready_sampled  <= 1'b0;
        end else begin
            aw_valid_sampled <= s_axi_awvalid;
            w_valid_sampled  <= s_axi_wvalid;
            b_ready_sampled  <= s_axi_bready;
            ar_valid_sampled <= s_axi_arvalid;
            r_ready_sampled  <= s_axi_rready;
        end
    end

    always @(posedge clk) begin
        aw_addr_sampled <= s_axi_awaddr[11:2];
        w_data_sampled  <= s_axi_wdata;
        w_strb_sampled  <= s_axi_wstrb;
        ar_addr_sampled <= s_axi_araddr[11:2];
    end

    // Register side, on clk_reg

    reg         write_ready;
    reg         write_busy;
    reg         write_pending;
    reg  [9:0]  write_address;
    reg  [31:0] write_data;
    reg         write_full;
    reg         b_valid;
    reg  [1:0]  b_resp;

    reg         read_ready;
    reg         read_busy;
    reg         read_pending;
    reg  [9:0]  read_address;
    reg         r_valid;
    reg  [1:0]  r_resp;
    reg  [31:0] r_data;

    reg  [15:0] noise_register [0:3];
    reg  [3:0]  noise_written;

    reg         bridge_busy;
    reg         bridge_read;
    reg         core_request;
    reg         core_write;
    reg  [9:0]  core_address;
    reg  [31:0] core_data;

    wire        core_response;
    wire [31:0] core_response_data;

    // A register reset that the synchronizer filters out raises reg_block
    // without clearing this side, so a bridge access is given up on either
    // block rather than waiting for an answer that will not come.
    wire core_unavailable = core_block | reg_block;

    wire write_handshake = write_ready & aw_valid_sampled & w_valid_sampled;
    wire read_handshake  = read_ready & ar_valid_sampled;

    wire write_core  = is_core_window(write_address);
    wire write_noise = is_noise(write_address[9:2]);
    wire read_core   = is_core_window(read_address);
    wire read_noise  = is_noise(read_address[9:2]);

    // Bridge issue, read first
    wire read_wants  = read_pending & read_core & ~core_unavailable;
    wire write_wants = write_pending & write_core & write_full & ~core_unavailable;
    wire issue_read  = ~bridge_busy & read_wants;
    wire issue_write = ~bridge_busy & write_wants & ~read_wants;

    wire bridge_abandon = bridge_busy & core_unavailable;
    wire bridge_done    = bridge_busy & ~core_unavailable & core_response;
    wire bridge_finish  = bridge_abandon | bridge_done;
    wire [1:0] bridge_resp = bridge_abandon ? SLVERR : OKAY;

    // Accesses answered on the register side
    wire write_local = write_pending & ~(write_core & write_full & ~core_unavailable);
    wire read_local  = read_pending & ~(read_core & ~core_unavailable);

    reg [31:0] local_read_data;

    always @* begin
        local_read_data = 32'h0000_0000;
        if (read_address == ADDR_ID) begin
            local_read_data = ID_VALUE;
        end else if (read_noise) begin
            local_read_data = {16'h0000, noise_register[read_address[1:0]]};
        end
    end

    // Write channel
    always @(posedge clk_reg or negedge rst_reg_n) begin
        if (!rst_reg_n) begin
            write_ready   <= 1'b0;
            write_busy    <= 1'b0;
            write_pending <= 1'b0;
            b_valid       <= 1'b0;
            b_resp        <= OKAY;
        end else begin
            if (write_handshake) begin
                write_ready   <= 1'b0;
                write_busy    <= 1'b1;
                write_pending <= 1'b1;
            end else if (~write_busy & aw_valid_sampled & w_valid_sampled) begin
                write_ready <= 1'b1;
            end

            if (write_local) begin
                write_pending <= 1'b0;
                b_valid       <= 1'b1;
                b_resp        <= (write_core & core_unavailable) ? SLVERR : OKAY;
            end else if (bridge_finish & ~bridge_read) begin
                write_pending <= 1'b0;
                b_valid       <= 1'b1;
                b_resp        <= bridge_resp;
            end else if (b_valid & b_ready_sampled) begin
                b_valid    <= 1'b0;
                write_busy <= 1'b0;
            end
        end
    end

    always @(posedge clk_reg) begin
        if (write_handshake) begin
            write_address <= aw_addr_sampled;
            write_data    <= w_data_sampled;
            write_full    <= (w_strb_sampled == 4'hF);
        end
    end

    // Read channel
    always @(posedge clk_reg or negedge rst_reg_n) begin
        if (!rst_reg_n) begin
            read_ready   <= 1'b0;
            read_busy    <= 1'b0;
            read_pending <= 1'b0;
            r_valid      <= 1'b0;
            r_resp       <= OKAY;
        end else begin
            if (read_handshake) begin
                read_ready   <= 1'b0;
                read_busy    <= 1'b1;
                read_pending <= 1'b1;
            end else if (~read_busy & ar_valid_sampled) begin
                read_ready <= 1'b1;
            end

            if (read_local) begin
                read_pending <= 1'b0;
                r_valid      <= 1'b1;
                r_resp       <= (read_core & core_unavailable) ? SLVERR : OKAY;
            end else if (bridge_finish & bridge_read) begin
                read_pending <= 1'b0;
                r_valid      <= 1'b1;
                r_resp       <= bridge_resp;
            end else if (r_valid & r_ready_sampled) begin
                r_valid   <= 1'b0;
                read_busy <= 1'b0;
            end
        end
    end

    always @(posedge clk_reg) begin
        if (read_handshake) begin
            read_address <= ar_addr_sampled;
        end
        if (read_local) begin
            r_data <= read_core ? 32'h0000_0000 : local_read_data;
        end else if (bridge_finish & bridge_read) begin
            r_data <= bridge_abandon ? 32'h0000_0000 : core_response_data;
        end
    end

    // Noise registers
    genvar v;

    generate
        for (v = 0; v < 4; v = v + 1) begin : g_noise
            always @(posedge clk_reg or negedge rst_reg_n) begin
                if (!rst_reg_n) begin
                    noise_register[v] <= NOISE_RESET;
                    noise_written[v]  <= 1'b0;
                end else if (write_local & write_noise & write_full & (write_address[1:0] == v)) begin
                    noise_register[v] <= write_data[15:0];
                    noise_written[v]  <= 1'b1;
                end
            end
        end
    endgenerate

    // Bridge, register side
    always @(posedge clk_reg or negedge rst_reg_n) begin
        if (!rst_reg_n) begin
            bridge_busy  <= 1'b0;
            bridge_read  <= 1'b0;
            core_request <= 1'b0;
        end else begin
            core_request <= issue_read | issue_write;
            if (issue_read | issue_write) begin
                bridge_busy <= 1'b1;
                bridge_read <= issue_read;
            end else if (bridge_finish) begin
                bridge_busy <= 1'b0;
            end
        end
    end

    always @(posedge clk_reg) begin
        if (issue_read | issue_write) begin
            core_write   <= issue_write;
            core_address <= issue_read ? read_address : write_address;
            core_data    <= write_data;
        end
    end

    // Core side, on clk

    localparam [2:0] STATE_IDLE   = 3'd0;
    localparam [2:0] STATE_DECODE = 3'd1;
    localparam [2:0] STATE_PLAN   = 3'd2;
    localparam [2:0] STATE_DATA1  = 3'd3;
    localparam [2:0] STATE_DATA2  = 3'd4;
    localparam [2:0] STATE_PART   = 3'd5;

    reg  [2:0]  state;
    reg         operation_write;
    reg  [9:0]  operation_address;
    reg  [31:0] operation_data;
    reg         response_pending;
    reg  [31:0] response_data;
    reg  [2:0]  wait_count;
    reg         plan_request_q;
    reg  [3:0]  part_address;
    reg  [7:0]  part_write_data;
    reg  [3:0]  part_write;
    reg  [31:0] part_read_data;
    reg         arm_q;
    reg         disarm_q;
    reg  [3:1]  sticky;
    reg  [3:0]  zero_sticky;
    reg  [15:0] noise_core [0:3];

    wire abort = core_block | reg_block;

    // The request register holds for a whole clk_reg period: take it in the
    // first clk cycle of that period only.
    wire accept = (state == STATE_IDLE) & core_request & ~phase & ~abort & ~response_pending;

    wire op_ctrl     = (operation_address == ADDR_CTRL);
    wire op_status   = (operation_address == ADDR_STATUS);
    wire op_counter  = (operation_address == ADDR_COUNTER);
    wire op_plan_ptr = (operation_address == ADDR_PLAN_PTR);
    wire op_sets     = (operation_address == ADDR_SETS);
    wire op_wlast01  = (operation_address == ADDR_WLAST01);
    wire op_wlast23  = (operation_address == ADDR_WLAST23);
    wire op_plan     = (operation_address[9:8] == 2'b01);
    wire [1:0] op_partition = operation_address[5:4];

    wire [31:0] status_value = {20'd0, zero_sticky, 3'd0, 1'b0, sticky, armed};

    reg  [31:0] simple_read_data;

    always @* begin
        simple_read_data = 32'h0000_0000;
        if (op_status) begin
            simple_read_data = status_value;
        end else if (op_counter) begin
            simple_read_data = {8'h00, counter};
        end else if (op_plan_ptr) begin
            simple_read_data = {16'h0000, resolved_count, fetch_index};
        end else if (op_sets) begin
            simple_read_data = {16'h0000, sets_discarded, sets_accepted};
        end else if (op_wlast01) begin
            simple_read_data = {4'h0, weight_lead[23:12], 4'h0, weight_lead[11:0]};
        end else if (op_wlast23) begin
            simple_read_data = {4'h0, weight_lead[47:36], 4'h0, weight_lead[35:24]};
        end
    end

    wire op_part = (operation_address[9:6] == 4'b1000);
    wire finish_simple = (state == STATE_DECODE) & ~op_plan & ~(op_part & ~operation_write);
    wire finish_plan   = (state == STATE_DATA2);
    wire finish_part   = (state == STATE_PART) & (wait_count == 3'd0);

    always @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            state            <= STATE_IDLE;
            response_pending <= 1'b0;
            plan_request_q   <= 1'b0;
            wait_count       <= 3'd0;
        end else if (abort) begin
            state            <= STATE_IDLE;
            response_pending <= 1'b0;
            plan_request_q   <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (accept) begin
                        state <= STATE_DECODE;
                    end
                end
                STATE_DECODE: begin
                    if (op_plan) begin
                        plan_request_q <= 1'b1;
                        state          <= STATE_PLAN;
                    end else if (op_part & ~operation_write) begin
                        wait_count <= PART_READ_WAIT;
                        state      <= STATE_PART;
                    end else begin
                        state <= STATE_IDLE;
                    end
                end
                STATE_PLAN: begin
                    if (plan_grant) begin
                        plan_request_q <= 1'b0;
                        state          <= STATE_DATA1;
                    end
                end
                STATE_DATA1: begin
                    state <= STATE_DATA2;
                end
                STATE_DATA2: begin
                    state <= STATE_IDLE;
                end
                STATE_PART: begin
                    wait_count <= wait_count - 3'd1;
                    if (wait_count == 3'd0) begin
                        state <= STATE_IDLE;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase

            // The register side samples the response at the clk_reg edge
            // that ends the next phase cycle.
            if (finish_simple | finish_plan | finish_part) begin
                response_pending <= 1'b1;
            end else if (phase) begin
                response_pending <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            operation_write   <= core_write;
            operation_address <= core_address;
            operation_data    <= core_data;
        end
        if (finish_simple) begin
            response_data <= simple_read_data;
        end else if (finish_plan) begin
            response_data <= operation_write ? 32'h0000_0000 : plan_read_data;
        end else if (finish_part) begin
            response_data <= {24'h000000, part_read_data[8*op_partition +: 8]};
        end
        part_read_data <= reg_rdata;
    end

    // Partition register port, write strobe one cycle long
    always @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            part_address    <= 4'h0;
            part_write_data <= 8'h00;
            part_write      <= 4'b0000;
        end else begin
            part_write <= 4'b0000;
            if ((state == STATE_DECODE) & op_part & ~abort) begin
                part_address <= operation_address[3:0];
                if (operation_write) begin
                    part_write_data          <= operation_data[7:0];
                    part_write[op_partition] <= 1'b1;
                end
            end
        end
    end

    // Commands and sticky status
    wire write_ctrl   = (state == STATE_DECODE) & ~abort & operation_write & op_ctrl;
    wire write_status = (state == STATE_DECODE) & ~abort & operation_write & op_status;

    always @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            arm_q    <= 1'b0;
            disarm_q <= 1'b0;
            sticky   <= 3'b000;
            zero_sticky <= 4'b0000;
        end else begin
            arm_q    <= write_ctrl & operation_data[0] & ~operation_data[1];
            disarm_q <= write_ctrl & operation_data[1];
            sticky[1] <= plan_error | (sticky[1] & ~(write_status & operation_data[1]));
            sticky[2] <= stale_skip | (sticky[2] & ~(write_status & operation_data[2]));
            sticky[3] <= ce_framing_error | (sticky[3] & ~(write_status & operation_data[3]));
            zero_sticky <= zero_weights | (zero_sticky & ~({4{write_status}} & operation_data[11:8]));
        end
    end

    // Core copies of the noise variances. Each follows its register once
    // software has written it since the last register reset, and keeps its
    // value through a register reset.
    generate
        for (v = 0; v < 4; v = v + 1) begin : g_noise_core
            always @(posedge clk or negedge rst_core_n) begin
                if (!rst_core_n) begin
                    noise_core[v] <= NOISE_RESET;
                end else if (~reg_block & noise_written[v]) begin
                    noise_core[v] <= noise_register[v];
                end
            end
        end
    endgenerate

    // Outputs

    assign core_response      = response_pending;
    assign core_response_data = response_data;

    assign s_axi_awready = write_ready;
    assign s_axi_wready  = write_ready;
    assign s_axi_bresp   = b_resp;
    assign s_axi_bvalid  = b_valid;
    assign s_axi_arready = read_ready;
    assign s_axi_rdata   = r_data;
    assign s_axi_rresp   = r_resp;
    assign s_axi_rvalid  = r_valid;

    assign noise0 = noise_core[0];
    assign noise1 = noise_core[1];
    assign noise2 = noise_core[2];
    assign noise3 = noise_core[3];

    assign arm             = arm_q;
    assign disarm          = disarm_q;
    assign plan_request    = plan_request_q;
    assign plan_write      = operation_write;
    assign plan_address    = operation_address[7:0];
    assign plan_write_data = operation_data;

    assign reg_addr  = part_address;
    assign reg_wdata = part_write_data;
    assign reg_write = part_write;

endmodule
