// Ports of the pins in tests/cases/pins/reference.txt
module srv6_gateway (apb_pready,
    core_clk,
    core_rst_n,
    scan_en,
    hdr_in_tdata,
    hdr_in_tvalid,
    hdr_out_tdata,
    hdr_out_tready,
    scan_in);
 output apb_pready;
 input core_clk;
 input core_rst_n;
 input scan_en;
 input [2:0] hdr_in_tdata;
 input [0:0] hdr_in_tvalid;
 output [2:0] hdr_out_tdata;
 input [3:3] hdr_out_tready;
 input [0:0] scan_in;

 wire _0001_;
endmodule
