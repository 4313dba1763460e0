// Slice configuration registers, event counters and the cfg bus.
module cge_slice_regs (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        cfg_valid,
    input  logic        cfg_write,
    input  logic [7:0]  cfg_addr,
    input  logic [15:0] cfg_wdata,
    output logic        cfg_rvalid,
    output logic [31:0] cfg_rdata,
    input  logic [3:0]  range_drop,
    input  logic [3:0]  queue_drop,
    input  logic        stale_event,
    output logic [7:0]  shift_select,     // FILTER_SHIFT, one-hot
    output logic [7:0]  min_count,
    output logic [15:0] max_delay
);

    localparam logic [7:0] ADDRESS_FILTER = 8'h00;
    localparam logic [7:0] ADDRESS_MAX_DELAY = 8'h01;
    localparam logic [7:0] ADDRESS_STALE_COUNT = 8'h02;
    localparam logic [7:0] ADDRESS_RANGE_DROPS = 8'h03;
    localparam logic [7:0] ADDRESS_QUEUE_DROPS = 8'h04;

    logic        request_valid_q;
    logic        request_write_q;
    logic [7:0]  request_address_q;
    logic [15:0] request_data_q;
    logic [7:0]  shift_select_q;
    logic [2:0]  filter_shift;
    logic [7:0]  min_count_q;
    logic [15:0] max_delay_q;
    logic [3:0]  range_events_q;
    logic [3:0]  queue_events_q;
    logic [15:0] stale_count_q;
    logic [15:0] range_drops_q;
    logic [15:0] queue_drops_q;
    logic        response_valid_q;
    logic [31:0] response_data_q;

    logic        filter_write;
    logic        max_delay_write;
    logic        filter_clk;
    logic        max_delay_clk;
    logic        stale_clk;
    logic        range_clk;
    logic        queue_clk;
    logic        response_clk;
    logic [2:0]  range_increment;
    logic [2:0]  queue_increment;
    logic [31:0] read_data;

    function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [2:0] increment);
        logic [16:0] total;
        total = {1'b0, count} + {14'd0, increment};
        saturating_add = total[16] ? 16'hffff : total[15:0];
    endfunction

    // REQUEST REGISTER
    always_ff @(posedge clk) begin
        if (reset)
            request_valid_q <= 1'b0;
        else
            request_valid_q <= cfg_valid;
    end

    always_ff @(posedge clk) begin
        request_write_q <= cfg_write;
        request_address_q <= cfg_addr;
        request_data_q <= cfg_wdata;
    end

    // FILTER
    assign filter_write = request_valid_q && request_write_q && request_address_q == ADDRESS_FILTER;

    cge_clock_gate u_filter_gate (
        .clk         (clk),
        .enable      (filter_write),
        .reset_active(reset),
        .scan_en     (scan_en),
        .gated_clk   (filter_clk)
    );

    // FILTER_SHIFT is held one-hot, because it selects the shift inside the
    // single-cycle filter step.
    always_ff @(posedge filter_clk) begin
        if (reset) begin
            shift_select_q <= 8'b0000_1000;
            min_count_q <= 8'd2;
        end else begin
            shift_select_q <= 8'd1 << request_data_q[2:0];
            min_count_q <= request_data_q[15:8];
        end
    end

    assign filter_shift[2] = shift_select_q[4] || shift_select_q[5] || shift_select_q[6] || shift_select_q[7];
    assign filter_shift[1] = shift_select_q[2] || shift_select_q[3] || shift_select_q[6] || shift_select_q[7];
    assign filter_shift[0] = shift_select_q[1] || shift_select_q[3] || shift_select_q[5] || shift_select_q[7];

    // MAX_DELAY
    assign max_delay_write = request_valid_q && request_write_q && request_address_q == ADDRESS_MAX_DELAY;

    cge_clock_gate u_max_delay_gate (
        .clk         (clk),
        .enable      (max_delay_write),
        .reset_active(reset),
        .scan_en     (scan_en),
        .gated_clk   (max_delay_clk)
    );

    always_ff @(posedge max_delay_clk) begin
        if (reset)
            max_delay_q <= 16'hffff;
        else
            max_delay_q <= request_data_q[15:0];
    end

    // EVENTS
    // Lane events arrive late in their cycle, so they are counted one cycle on.
    always_ff @(posedge clk) begin
        if (reset) begin
            range_events_q <= 4'd0;
            queue_events_q <= 4'd0;
        end else begin
            range_events_q <= range_drop;
            queue_events_q <= queue_drop;
        end
    end

    assign range_increment = 3'(range_events_q[0]) + 3'(range_events_q[1]) + 3'(range_events_q[2]) + 3'(range_events_q[3]);
    assign queue_increment = 3'(queue_events_q[0]) + 3'(queue_events_q[1]) + 3'(queue_events_q[2]) + 3'(queue_events_q[3]);

    // COUNTERS
    cge_clock_gate u_stale_gate (
        .clk         (clk),
        .enable      (stale_event),
        .reset_active(reset),
        .scan_en     (scan_en),
        .gated_clk   (stale_clk)
    );

    always_ff @(posedge stale_clk) begin
        if (reset)
            stale_count_q <= 16'd0;
        else
            stale_count_q <= saturating_add(stale_count_q, 3'd1);
    end

    cge_clock_gate u_range_gate (
        .clk         (clk),
        .enable      (range_events_q != 4'd0),
        .reset_active(reset),
        .scan_en     (scan_en),
        .gated_clk   (range_clk)
    );

    always_ff @(posedge range_clk) begin
        if (reset)
            range_drops_q <= 16'd0;
        else
            range_drops_q <= saturating_add(range_drops_q, range_increment);
    end

    cge_clock_gate u_queue_gate (
        .clk         (clk),
        .enable      (queue_events_q != 4'd0),
        .reset_active(reset),
        .scan_en     (scan_en),
        .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
        if (reset)
            queue_drops_q <= 16'd0;
        else
            queue_drops_q <= saturating_add(queue_drops_q, queue_increment);
    end

    // READ
    always_comb begin
        read_data = 32'd0;
        if (!request_write_q) begin
            case (request_address_q)
                ADDRESS_FILTER: read_data = {16'd0, min_count_q, 5'd0, filter_shift};
                ADDRESS_MAX_DELAY: read_data = {16'd0, max_delay_q};
                ADDRESS_STALE_COUNT: read_data = {16'd0, stale_count_q};
                ADDRESS_RANGE_DROPS: read_data = {16'd0, range_drops_q};
                ADDRESS_QUEUE_DROPS: read_data = {16'd0, queue_drops_q};
                default: read_data = 32'd0;
            endcase
        end
    end

    // RESPONSE REGISTER
    cge_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (request_valid_q),
        .reset_active(reset),
        .scan_en     (scan_en),
        .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
        response_data_q <= read_data;
    end

    always_ff @(posedge clk) begin
        if (reset)
            response_valid_q <= 1'b0;
        else
            response_valid_q <= request_valid_q;
    end

    assign cfg_rvalid = response_valid_q;
    assign cfg_rdata = response_data_q;
    assign shift_select = shift_select_q;
    assign min_count = min_count_q;
    assign max_delay = max_delay_q;

endmodule
