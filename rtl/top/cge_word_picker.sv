// Cyclic search for the next pending credit word after the idle-slot pointer.
module cge_word_picker (
    input  logic [63:0] pending,
    input  logic [63:0] after_pointer,  // words above the last idle-slot send
    output logic        found,
    output logic [63:0] first,          // one-hot
    output logic [5:0]  index,
    output logic [63:0] after_index     // words above the picked one
);

    logic [63:0] upper;
    logic [63:0] upper_seen;
    logic [63:0] all_seen;

    assign upper = pending & after_pointer;
    assign found = |pending;

    // Prefix OR from bit 0 upward, log depth, for the words above the
    // pointer and for all words side by side
    always_comb begin
        upper_seen = upper;
        all_seen   = pending;
        for (int level = 0; level < 6; level++) begin
            upper_seen = upper_seen | (upper_seen << (1 << level));
            all_seen   = all_seen | (all_seen << (1 << level));
        end
    end

    // Words above the pointer first, then wrap to word 0
    always_comb begin
        if (upper_seen[63]) begin
            first       = upper & ~(upper_seen << 1);
            after_index = upper_seen << 1;
        end else begin
            first       = pending & ~(all_seen << 1);
            after_index = all_seen << 1;
        end
    end

    always_comb begin
        index = '0;
        for (int i = 0; i < 64; i++)
            if (first[i])
                index = index | 6'(i);
    end

endmodule
