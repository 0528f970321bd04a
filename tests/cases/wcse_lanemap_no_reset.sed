/if (!rst_n) begin/{
N
N
s/if (!rst_n) begin\n *lane_total <= '0;\n *end else if (phase_q\[0\]) begin/if (phase_q[0]) begin/
}
