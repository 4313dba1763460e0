// A1 own-device flag and its STATUS bit, on the nets of the routed A0 top.
module a1_top (
    input  logic       valid,        // u_incoming.valid_q
    input  logic       config_kind,  // u_incoming.kind_q == 3
    input  logic [5:0] device_n,     // QN of u_incoming.beat_device
    input  logic [5:0] own,          // u_config.own_device_q
    input  logic       status_clear, // STATUS read in the top access cycle
    input  logic       reset_n,      // synchronized core reset of u_config
    input  logic       seen_n,       // QN of the spare flop
    input  logic       answer,       // bit 8 of the top answer in A0
    output logic       seen_d,       // D of the spare flop
    output logic       answer_d      // bit 8 of the top answer in A1
);

    // Written in the spare masters, since a mapping by ABC took nine cells
    // more, most of them inverters.
    logic [5:0] match;
    logic [2:0] pair_differs;
    logic       first_pairs, last_pair, refused, valid_n, own_id_event;
    logic       kept, seen_d_n, seen, answer_n;

    // DEVICE COMPARE
    // The QN of the device flop against the own-device bit gives XNOR
    for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_bit
        XOR2x1_ASAP7_75t_L u_match (.A(device_n[bit_index]), .B(own[bit_index]), .Y(match[bit_index]));
    end
    for (genvar pair = 0; pair < 3; pair++) begin : g_pair
        NAND2x1_ASAP7_75t_L u_pair (.A(match[2 * pair]), .B(match[2 * pair + 1]), .Y(pair_differs[pair]));
    end

    // EVENT
    NOR2x1_ASAP7_75t_L  u_first (.A(pair_differs[0]), .B(pair_differs[1]), .Y(first_pairs));
    NOR2x1_ASAP7_75t_L  u_last  (.A(pair_differs[2]), .B(config_kind), .Y(last_pair));
    NAND2x1_ASAP7_75t_L u_refused (.A(first_pairs), .B(last_pair), .Y(refused));
    INVx1_ASAP7_75t_L   u_valid_n (.A(valid), .Y(valid_n));
    NOR2x1_ASAP7_75t_L  u_event (.A(refused), .B(valid_n), .Y(own_id_event));

    // FLAG
    NOR2x1_ASAP7_75t_L  u_kept (.A(status_clear), .B(seen_n), .Y(kept));
    OAI22x1_ASAP7_75t_L u_next (.A1(kept), .A2(own_id_event), .B1(reset_n), .B2(1'b0), .Y(seen_d_n));
    INVx1_ASAP7_75t_L   u_seen_d (.A(seen_d_n), .Y(seen_d));

    // STATUS BIT 8
    INVx1_ASAP7_75t_L   u_seen (.A(seen_n), .Y(seen));
    AOI22x1_ASAP7_75t_L u_answer (.A1(status_clear), .A2(seen), .B1(answer), .B2(1'b1), .Y(answer_n));
    INVx1_ASAP7_75t_L   u_answer_d (.A(answer_n), .Y(answer_d));

endmodule
