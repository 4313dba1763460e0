// Configuration requests, top registers, slice register bus and responses.
module cge_config #(
    parameter int LANES = 32
) (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             scan_en,

    input  logic             request_valid,
    input  logic [5:0]       request_device,
    input  logic             request_write,
    input  logic [2:0]       request_target,
    input  logic [7:0]       request_tag,
    input  logic [7:0]       request_address,
    input  logic [31:0]      request_data,

    input  logic [2:0]       tap_drops,
    input  logic             beat_drop,
    input  logic             response_drop,

    output logic [3:0]       cfg_valid,
    output logic             cfg_write,
    output logic [7:0]       cfg_addr,
    output logic [31:0]      cfg_wdata,
    input  logic [3:0]       cfg_rvalid,
    input  logic [3:0][31:0] cfg_rdata,

    input  logic             response_send,
    output logic             response_available,
    output logic             response_overdue,
    output logic [5:0]       response_device,
    output logic [63:0]      response_field,

    output logic [4:0]       epoch_shift,
    output logic [7:0]       scale_base,
    output logic [7:0]       scale_gain,
    output logic [7:0]       scale_band
);

    localparam logic [31:0] ID_VALUE = 32'h4347_4530;

    localparam logic [7:0] ADDR_ID             = 8'h00;
    localparam logic [7:0] ADDR_OWN_DEVICE     = 8'h01;
    localparam logic [7:0] ADDR_EPOCH_SHIFT    = 8'h02;
    localparam logic [7:0] ADDR_SCALE          = 8'h03;
    localparam logic [7:0] ADDR_STATUS         = 8'h04;
    localparam logic [7:0] ADDR_TAP_DROPS      = 8'h05;
    localparam logic [7:0] ADDR_BEAT_DROPS     = 8'h06;
    localparam logic [7:0] ADDR_RESPONSE_DROPS = 8'h07;
    localparam logic [7:0] ADDR_CONFIG_DROPS   = 8'h08;
    localparam logic [7:0] ADDR_LANES          = 8'h09;

    // ACCEPT
    logic [2:0] outstanding_q;
    logic       accept;
    logic       config_drop;

    assign accept      = request_valid && outstanding_q != 3'd4;
    assign config_drop = request_valid && outstanding_q == 3'd4;

    // ANSWER PIPELINE
    // Bit n of answer_q is set in cycle I+n for a request at the pins in
    // cycle I. Top registers are accessed in I+2, slices answer into the
    // receive register by I+5, and the response is ready in I+8.
    logic [8:2]      answer_q;
    logic [5:2]      answer_top_q;
    logic [5:2][1:0] answer_entry_q;
    logic [1:0]      write_pointer_q;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            answer_q     <= '0;
            answer_top_q <= '0;
        end else begin
            answer_q     <= {answer_q[7:2], accept};
            answer_top_q <= {answer_top_q[4:2], accept && request_target == 3'd0};
        end
    end

    always_ff @(posedge clk)
        answer_entry_q <= {answer_entry_q[4:2], write_pointer_q};

    // SLICE BUS REGISTERS
    logic [3:0]  slice_valid_q;
    logic        bus_write_q;
    logic [7:0]  bus_address_q;
    logic [31:0] bus_data_q;
    logic        bus_clk;

    always_ff @(posedge clk) begin
        if (!reset_n)
            slice_valid_q <= '0;
        else
            for (int k = 0; k < 4; k++)
                slice_valid_q[k] <= accept && request_target == 3'(k + 1);
    end

    cge_clock_gate u_bus_gate (
        .clk         (clk),
        .enable      (accept),
        .reset_active(!reset_n),
        .scan_en     (scan_en),
        .gated_clk   (bus_clk)
    );

    always_ff @(posedge bus_clk) begin
        bus_write_q   <= request_write;
        bus_address_q <= request_address;
        bus_data_q    <= request_data;
    end

    assign cfg_valid = slice_valid_q;
    assign cfg_write = bus_write_q;
    assign cfg_addr  = bus_address_q;
    assign cfg_wdata = bus_data_q;

    // SLICE ANSWER RECEIVE REGISTER
    logic [3:0]       slice_rvalid_q;
    logic [3:0][15:0] slice_rdata_q;
    logic [31:0]      slice_answer;

    always_ff @(posedge clk) begin
        if (!reset_n)
            slice_rvalid_q <= '0;
        else
            slice_rvalid_q <= cfg_rvalid;
    end

    // Every slice register fits in 16 bits and the slice drives the upper
    // half of the bus low, so only the lower half is registered here.
    always_ff @(posedge clk)
        for (int k = 0; k < 4; k++)
            slice_rdata_q[k] <= cfg_rdata[k][15:0];

    // Targets 5 to 7 get no answer and read 0
    always_comb begin
        slice_answer = '0;
        for (int k = 0; k < 4; k++)
            if (slice_rvalid_q[k])
                slice_answer[15:0] = slice_answer[15:0] | slice_rdata_q[k];
    end

    // TOP REGISTERS
    logic        top_access;
    logic        top_write;
    logic        top_read;
    logic [5:0]  own_device_q;
    logic [4:0]  epoch_shift_q;
    logic [23:0] scale_q;
    logic [3:0]  status_q;
    logic [15:0] tap_drops_q;
    logic [15:0] beat_drops_q;
    logic [15:0] response_drops_q;
    logic [15:0] config_drops_q;
    logic [31:0] top_answer;
    logic        scale_clk;

    assign top_access = answer_top_q[2];
    assign top_write  = top_access && bus_write_q;
    assign top_read   = top_access && !bus_write_q;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            own_device_q  <= '0;
            epoch_shift_q <= 5'd16;
        end else begin
            if (top_write && bus_address_q == ADDR_OWN_DEVICE)
                own_device_q <= bus_data_q[5:0];
            if (top_write && bus_address_q == ADDR_EPOCH_SHIFT
                && bus_data_q >= 32'd8 && bus_data_q <= 32'd28)
                epoch_shift_q <= bus_data_q[4:0];
        end
    end

    cge_clock_gate u_scale_gate (
        .clk         (clk),
        .enable      (top_write && bus_address_q == ADDR_SCALE),
        .reset_active(!reset_n),
        .scan_en     (scan_en),
        .gated_clk   (scale_clk)
    );

    always_ff @(posedge scale_clk) begin
        if (!reset_n)
            scale_q <= 24'h00_1080;
        else
            scale_q <= bus_data_q[23:0];
    end

    assign epoch_shift = epoch_shift_q;
    assign scale_base  = scale_q[7:0];
    assign scale_gain  = scale_q[15:8];
    assign scale_band  = scale_q[23:16];

    // STATUS AND COUNTERS
    function automatic logic [15:0] saturating_add(input logic [15:0] count,
                                                   input logic [2:0]  amount);
        logic [16:0] sum;
        sum = {1'b0, count} + 17'(amount);
        return sum[16] ? 16'hFFFF : sum[15:0];
    endfunction

    logic [3:0] status_events;
    logic       status_clear;

    assign status_events = {config_drop, response_drop, beat_drop, |tap_drops};
    assign status_clear  = top_read && bus_address_q == ADDR_STATUS;

    // A bit that sets in the cycle of the clear stays set
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            status_q         <= '0;
            tap_drops_q      <= '0;
            beat_drops_q     <= '0;
            response_drops_q <= '0;
            config_drops_q   <= '0;
        end else begin
            status_q         <= (status_clear ? 4'd0 : status_q) | status_events;
            tap_drops_q      <= saturating_add(tap_drops_q, tap_drops);
            beat_drops_q     <= saturating_add(beat_drops_q, {2'd0, beat_drop});
            response_drops_q <= saturating_add(response_drops_q, {2'd0, response_drop});
            config_drops_q   <= saturating_add(config_drops_q, {2'd0, config_drop});
        end
    end

    always_comb begin
        top_answer = '0;
        if (top_read) begin
            case (bus_address_q)
                ADDR_ID:             top_answer = ID_VALUE;
                ADDR_OWN_DEVICE:     top_answer = {26'd0, own_device_q};
                ADDR_EPOCH_SHIFT:    top_answer = {27'd0, epoch_shift_q};
                ADDR_SCALE:          top_answer = {8'd0, scale_q};
                ADDR_STATUS:         top_answer = {28'd0, status_q};
                ADDR_TAP_DROPS:      top_answer = {16'd0, tap_drops_q};
                ADDR_BEAT_DROPS:     top_answer = {16'd0, beat_drops_q};
                ADDR_RESPONSE_DROPS: top_answer = {16'd0, response_drops_q};
                ADDR_CONFIG_DROPS:   top_answer = {16'd0, config_drops_q};
                ADDR_LANES:          top_answer = 32'(LANES);
                default:             top_answer = '0;
            endcase
        end
    end

    // RESPONSE QUEUE
    // Four entries in request order, one per outstanding request. The header
    // loads on accept, the answer in I+2 (top) or I+5 (slices and targets 5 to 7).
    logic             slice_answer_write;
    logic [3:0]       entry_write;
    logic [3:0][2:0]  entry_target;
    logic [3:0][7:0]  entry_tag;
    logic [3:0][7:0]  entry_address;
    logic [3:0][5:0]  entry_device;
    logic [3:0][31:0] entry_data;
    logic [1:0]       read_pointer_q;
    logic [2:0]       ready_count_q;

    assign slice_answer_write = answer_q[5] && !answer_top_q[5];

    for (genvar e = 0; e < 4; e++) begin : g_entry
        logic        header_clk;
        logic        data_clk;
        logic        slice_load;
        logic        write_q;
        logic [2:0]  target_q;
        logic [7:0]  tag_q;
        logic [7:0]  address_q;
        logic [5:0]  device_q;
        logic [31:0] data_q;

        cge_clock_gate u_header_gate (
            .clk         (clk),
            .enable      (accept && write_pointer_q == 2'(e)),
            .reset_active(!reset_n),
            .scan_en     (scan_en),
            .gated_clk   (header_clk)
        );

        always_ff @(posedge header_clk) begin
            write_q   <= request_write;
            target_q  <= request_target;
            tag_q     <= request_tag;
            address_q <= request_address;
            device_q  <= request_device;
        end

        assign slice_load = slice_answer_write && answer_entry_q[5] == 2'(e);

        cge_clock_gate u_data_gate (
            .clk         (clk),
            .enable      (slice_load || (top_access && answer_entry_q[2] == 2'(e))),
            .reset_active(!reset_n),
            .scan_en     (scan_en),
            .gated_clk   (data_clk)
        );

        always_ff @(posedge data_clk)
            data_q <= slice_load ? slice_answer : top_answer;

        assign entry_write[e]   = write_q;
        assign entry_target[e]  = target_q;
        assign entry_tag[e]     = tag_q;
        assign entry_address[e] = address_q;
        assign entry_device[e]  = device_q;
        assign entry_data[e]    = data_q;
    end

    // READY AND SEND
    // ready_count_q counts responses ready before this cycle and not yet
    // sent. One of them still unsent at the end of the cycle has waited two
    // cycles, which takes qm_credit_ready low in the next cycle.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            outstanding_q   <= '0;
            write_pointer_q <= '0;
            read_pointer_q  <= '0;
            ready_count_q   <= '0;
        end else begin
            outstanding_q   <= outstanding_q + 3'(accept) - 3'(response_send);
            write_pointer_q <= write_pointer_q + 2'(accept);
            read_pointer_q  <= read_pointer_q + 2'(response_send);
            ready_count_q   <= ready_count_q + 3'(answer_q[8]) - 3'(response_send);
        end
    end

    assign response_available = ready_count_q != 3'd0 || answer_q[8];
    assign response_overdue   = ready_count_q > 3'(response_send);
    assign response_device    = entry_device[read_pointer_q];
    assign response_field     = {entry_write[read_pointer_q], entry_target[read_pointer_q],
                                 4'd0, entry_tag[read_pointer_q], entry_address[read_pointer_q],
                                 2'd0, own_device_q, entry_data[read_pointer_q]};

endmodule
