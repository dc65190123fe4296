# Drop the reset of the egress head valid bit, which drives burst_tvalid
# file: rtl/ubd_egress.sv
# breaks: burst_tvalid
/if (!rst_n) begin/,/end else begin/{
/head_valid <= 1'b0;/d
}
