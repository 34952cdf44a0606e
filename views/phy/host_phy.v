module host_phy (
    input         core_clk,
    output        host_ca_valid,
    output [3:0]  host_ca_die,
    output [1:0]  host_ca_type,
    output [15:0] host_ca_data,
    input  [7:0]  host_ca_ready,
    input         host_ca_err,
    output        host_wr_valid,
    output [2:0]  host_wr_port,
    output [63:0] host_wr_data,
    output        host_wr_last,
    input  [7:0]  host_wr_ready,
    output        host_rd_pop,
    output [2:0]  host_rd_port,
    input  [7:0]  host_rd_ready,
    input         host_rd_valid,
    input  [63:0] host_rd_data,
    input  [7:0]  host_rd_mask,
    input         host_rd_err,
    input  [15:0] host_rb_n,
    input         host_irq
);
endmodule
