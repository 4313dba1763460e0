// A1 stale gating of the gradient register inputs, on the nets of the routed A0 slice.
module a1_slice (
    input  logic [7:0] value,       // u_gradient.round_value_q, the A0 register inputs
    input  logic       stale,       // u_gradient.round_stale_q
    output logic [7:0] grd_value_d  // D of u_gradient.grd_value_q
);

    assign grd_value_d = stale ? 8'd0 : value;

endmodule
