s/{28'd0, stop_ack_seen, flush_seen/{28'd0, 1'b0, flush_seen/
