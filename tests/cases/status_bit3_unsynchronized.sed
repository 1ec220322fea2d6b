s/{28'd0, stop_ack_seen, flush_seen/{28'd0, stop_ack, flush_seen/
