/u_stop_ack_sync/,/data_out/ s/(apb_rst_n)/(1'b1)/
