// Read-modify-write pipe of one record bank, with forwarding and row flags.
module cge_bank_pipe (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        dispatch,
    input  logic [6:0]  dispatch_row,
    input  logic [15:0] dispatch_delay,
    input  logic [3:0]  dispatch_epoch,
    input  logic [7:0]  shift_select,
    input  logic        init_active,
    input  logic [6:0]  init_row,
    input  logic [1:0]  clear_half,
    output logic        bank_busy,
    output logic        update_valid,
    output logic [6:0]  update_row,
    output logic [63:0] update_record,
    output logic [15:0] update_start_before,
    output logic        update_empty,
    output logic        update_stale
);

    logic        read_valid_q;
    logic [6:0]  read_row_q;
    logic [15:0] read_delay_q;
    logic [3:0]  read_epoch_q;
    logic        data_valid_q;
    logic [6:0]  data_row_q;
    logic [15:0] data_delay_q;
    logic [3:0]  data_epoch_q;
    logic [1:0]  data_flags_q;
    logic        filter_valid_q;
    logic [6:0]  filter_row_q;
    logic [15:0] filter_delay_q;
    logic [3:0]  filter_epoch_q;
    logic [1:0]  filter_flags_q;
    logic        filter_use_newer_q;
    logic        filter_use_written_q;
    logic [7:0]  filter_shift_read_q;
    logic [7:0]  filter_shift_newer_q;
    logic [7:0]  filter_shift_written_q;
    logic [19:0] filter_delay_shifted_q;
    logic [63:0] read_record_q;
    logic        write_valid_q;
    logic [6:0]  write_row_q;
    logic [63:0] new_record_q;
    logic [15:0] start_before_q;
    logic        empty_q;
    logic        stale_q;
    logic [63:0] written_record_q;

    logic        read_clk;
    logic        data_clk;
    logic        filter_clk;
    logic        write_clk;
    logic        written_clk;
    logic [1:0]  read_flags;
    logic        one_ahead;
    logic        two_ahead;
    logic        use_written;
    logic [19:0] delay_shifted;
    logic        bank_enable;
    logic        bank_write;
    logic [6:0]  bank_address;
    logic [63:0] bank_write_data;
    logic [63:0] bank_read_data;
    logic [63:0] new_record;
    logic [15:0] start_before;
    logic        empty;
    logic        stale;

    // STAGE VALIDS
    always_ff @(posedge clk) begin
        if (reset) begin
            read_valid_q <= 1'b0;
            data_valid_q <= 1'b0;
            filter_valid_q <= 1'b0;
            write_valid_q <= 1'b0;
        end else begin
            read_valid_q <= dispatch;
            data_valid_q <= read_valid_q;
            filter_valid_q <= data_valid_q;
            write_valid_q <= filter_valid_q;
        end
    end

    // A sample dispatched now would read in the cycle in which the sample in
    // the filter stage writes.
    assign bank_busy = filter_valid_q;

    // READ STAGE
    cge_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (dispatch),
        .reset_active(reset),
        .scan_en     (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_row_q <= dispatch_row;
        read_delay_q <= dispatch_delay;
        read_epoch_q <= dispatch_epoch;
    end

    // RECORD BANK
    assign bank_write = init_active || write_valid_q;
    assign bank_enable = bank_write || read_valid_q;
    assign bank_address = init_active ? init_row : (write_valid_q ? write_row_q : read_row_q);
    assign bank_write_data = init_active ? 64'd0 : new_record_q;

    cge_bank_ram u_bank (
        .clk       (clk),
        .enable    (bank_enable),
        .write     (bank_write),
        .address   (bank_address),
        .write_data(bank_write_data),
        .read_data (bank_read_data)
    );

    // ROW FLAGS
    cge_row_flags u_flags (
        .clk       (clk),
        .set_valid (write_valid_q),
        .set_row   (write_row_q),
        .set_half  (new_record_q[11]),
        .clear_half(clear_half),
        .read_row  (read_row_q),
        .read_flags(read_flags)
    );

    // DATA STAGE
    cge_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (read_valid_q),
        .reset_active(reset),
        .scan_en     (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        data_row_q <= read_row_q;
        data_delay_q <= read_delay_q;
        data_epoch_q <= read_epoch_q;
        data_flags_q <= read_flags;
    end

    // FORWARDING SELECT
    // The sample one ahead is in the filter stage and the one two ahead in the
    // write stage. Three ahead is excluded by dispatch.
    assign one_ahead = filter_valid_q && filter_row_q == data_row_q;
    assign two_ahead = write_valid_q && write_row_q == data_row_q;
    assign use_written = two_ahead && !one_ahead;

    // DELAY TERM
    always_comb begin
        delay_shifted = 20'd0;
        for (int shift = 0; shift < 8; shift++)
            delay_shifted |= {20{shift_select[shift]}} & ({data_delay_q, 4'b0000} >> shift);
    end

    // FILTER STAGE
    cge_clock_gate u_filter_gate (
        .clk         (clk),
        .enable      (data_valid_q),
        .reset_active(reset),
        .scan_en     (scan_en),
        .gated_clk   (filter_clk)
    );

    always_ff @(posedge filter_clk) begin
        filter_row_q <= data_row_q;
        filter_delay_q <= data_delay_q;
        filter_epoch_q <= data_epoch_q;
        filter_flags_q <= data_flags_q;
        filter_use_newer_q <= one_ahead;
        filter_use_written_q <= use_written;
        filter_shift_read_q <= {8{!one_ahead && !use_written}} & shift_select;
        filter_shift_newer_q <= {8{one_ahead}} & shift_select;
        filter_shift_written_q <= {8{use_written}} & shift_select;
        filter_delay_shifted_q <= delay_shifted;
        read_record_q <= bank_read_data;
    end

    cge_filter_step u_filter (
        .read_record   (read_record_q),
        .newer_record  (new_record_q),
        .written_record(written_record_q),
        .use_newer     (filter_use_newer_q),
        .use_written   (filter_use_written_q),
        .delay         (filter_delay_q),
        .epoch         (filter_epoch_q),
        .half_flags    (filter_flags_q),
        .delay_shifted (filter_delay_shifted_q),
        .shift_read    (filter_shift_read_q),
        .shift_newer   (filter_shift_newer_q),
        .shift_written (filter_shift_written_q),
        .new_record    (new_record),
        .start_before  (start_before),
        .empty         (empty),
        .stale         (stale)
    );

    // WRITE STAGE
    cge_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (filter_valid_q),
        .reset_active(reset),
        .scan_en     (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_row_q <= filter_row_q;
        new_record_q <= new_record;
        start_before_q <= start_before;
        empty_q <= empty;
        stale_q <= stale;
    end

    // WRITE REGISTER
    // Holds the record written in the previous cycle for a sample two behind.
    cge_clock_gate u_written_gate (
        .clk         (clk),
        .enable      (write_valid_q),
        .reset_active(reset),
        .scan_en     (scan_en),
        .gated_clk   (written_clk)
    );

    always_ff @(posedge written_clk) begin
        written_record_q <= new_record_q;
    end

    // TO THE GRADIENT UNIT
    assign update_valid = write_valid_q;
    assign update_row = write_row_q;
    assign update_record = new_record_q;
    assign update_start_before = start_before_q;
    assign update_empty = empty_q;
    assign update_stale = stale_q;

endmodule
