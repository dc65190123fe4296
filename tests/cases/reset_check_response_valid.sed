# Drop the reset of the cfg_m output register's valid bit, which drives cfg_m_tvalid
# file: rtl/ubd_config_port.sv
# breaks: cfg_m_tvalid
/if (!rst_n) begin/,/end else begin/{
/response_valid <= 1'b0;/d
}
