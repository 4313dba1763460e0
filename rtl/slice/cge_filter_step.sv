// Filter step of one sample on the read or forwarded record.
module cge_filter_step (
    input  logic [63:0] read_record,
    input  logic [63:0] newer_record,     // new-record register, one sample ahead
    input  logic [63:0] written_record,   // write register, two samples ahead
    input  logic        use_newer,
    input  logic        use_written,      // never together with use_newer
    input  logic [15:0] delay,
    input  logic [3:0]  epoch,
    input  logic [1:0]  half_flags,
    input  logic [19:0] delay_shifted,    // 16 x delay >> FILTER_SHIFT
    input  logic [7:0]  shift_read,       // one-hot FILTER_SHIFT gated by each source select
    input  logic [7:0]  shift_newer,
    input  logic [7:0]  shift_written,
    output logic [63:0] new_record,
    output logic [15:0] start_before,
    output logic        empty,
    output logic        stale
);

    logic        use_read;
    logic [63:0] record;
    logic [19:0] filtered;
    logic [15:0] start;
    logic [15:0] minimum;
    logic [3:0]  tag;
    logic [7:0]  count;
    logic [19:0] scaled_delay;
    logic [19:0] filtered_shifted;
    logic [19:0] subtrahend;
    logic [19:0] row_sum;
    logic [19:0] row_carry;
    logic [19:0] filtered_sum;
    logic [19:0] new_filtered;
    logic [15:0] new_start;
    logic [15:0] new_minimum;
    logic [7:0]  new_count;
    logic [3:0]  epoch_gap;

    // RECORD SELECT
    assign use_read = !use_newer && !use_written;
    assign record = ({64{use_read}} & read_record) | ({64{use_newer}} & newer_record) | ({64{use_written}} & written_record);

    assign filtered = record[63:44];
    assign start = record[43:28];
    assign minimum = record[27:12];
    assign tag = record[11:8];
    assign count = record[7:0];

    // SHIFTED FILTER VALUE
    // Record select and F >> k are one AND-OR, with the source and shift
    // selects combined a cycle early, because a select followed by a shifter
    // is two levels deeper in the critical filter path.
    always_comb begin
        filtered_shifted = 20'd0;
        for (int shift = 0; shift < 8; shift++) begin
            filtered_shifted |= {20{shift_read[shift]}} & (read_record[63:44] >> shift);
            filtered_shifted |= {20{shift_newer[shift]}} & (newer_record[63:44] >> shift);
            filtered_shifted |= {20{shift_written[shift]}} & (written_record[63:44] >> shift);
        end
    end

    // FILTER
    // F - (F >> k) + (16x >> k) is F + ~(F >> k) + (16x >> k) + 1. The +1 goes
    // into the free bit 0 of the carry row.
    assign scaled_delay = {delay, 4'b0000};
    assign subtrahend = ~filtered_shifted;

    assign row_sum = filtered ^ subtrahend ^ delay_shifted;
    assign row_carry = {(filtered[18:0] & subtrahend[18:0]) | (filtered[18:0] & delay_shifted[18:0]) | (subtrahend[18:0] & delay_shifted[18:0]), 1'b1};

    cge_prefix_adder #(
        .WIDTH(20)
    ) u_filter_adder (
        .a       (row_sum),
        .b       (row_carry),
        .carry_in(1'b0),
        .sum     (filtered_sum)
    );

    // EMPTY AND STALE
    // Forwarded records always have a count of at least one.
    assign empty = use_read && read_record[7:0] == 8'd0;
    assign epoch_gap = epoch - read_record[11:8];
    assign stale = use_read && !empty && (half_flags == 2'b00 || epoch_gap > 4'd1);

    // NEW RECORD
    assign new_filtered = empty ? scaled_delay : filtered_sum;
    assign new_minimum = (empty || delay < minimum) ? delay : minimum;
    // A pair idle for a multiple of 16 epochs has e equal to T but is stale.
    assign new_start = empty ? delay : (epoch == tag && !stale ? start : filtered[19:4]);
    assign new_count = count == 8'd255 ? count : count + 8'd1;

    assign new_record = {new_filtered, new_start, new_minimum, epoch, new_count};
    assign start_before = start;

endmodule
