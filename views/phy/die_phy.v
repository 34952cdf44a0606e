module die_phy (
    input          port_clk,
    output         dp_clk,
    output         dp_rst_n,
    output [127:0] dp_dq_samples,
    output [15:0]  dp_dqs_samples,
    output [1:0]   dp_rb_n,
    input  [1:0]   dp_ce_n,
    input          dp_ca_valid,
    input          dp_ca_cle,
    input          dp_ca_ale,
    input  [7:0]   dp_ca_data,
    input  [1:0]   dp_re_toggle,
    input  [31:0]  dp_dq_out,
    input  [3:0]   dp_dbi_out,
    input  [1:0]   dp_dqs_toggle,
    input          dp_dq_oe,
    input  [5:0]   dp_dqs_trim,
    input  [5:0]   dp_re_trim
);
endmodule
