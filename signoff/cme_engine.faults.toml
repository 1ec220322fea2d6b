# the project's faults, which both parts carry: each must turn a passing item into a failing one

[[fault]]
name = "review_r2_tag_macro"
patch = "tests/faults/review_r2_tag_macro.patch"
fails = "bench:run/test=zero_word,seed=9"
release = true

[[fault]]
name = "review_r3_buffer_by_site"
patch = "tests/faults/review_r3_buffer_by_site.patch"
fails = "bench:run/test=shared_buffer,seed=10"
release = true

[[fault]]
name = "review_r4_whole_entry_room"
patch = "tests/faults/review_r4_whole_entry_room.patch"
fails = "bench:run/test=one_thread,seed=11"
release = true

[[fault]]
name = "review_r5_ack_dut_flop"
patch = "tests/faults/review_r5_ack_dut_flop.patch"
fails = "bench:run/test=stop,seed=2"
release = true

[[fault]]
name = "review_r6_dut_end_core_reset"
patch = "tests/faults/review_r6_dut_end_core_reset.patch"
fails = "bench:run/test=reset_core,seed=4"
release = true

[[fault]]
name = "review_s1_link_wait"
patch = "tests/faults/review_s1_link_wait.patch"
fails = "bench:run/test=reset_core,seed=4"
release = true

[[fault]]
name = "review_s2_has_slot"
patch = "tests/faults/review_s2_has_slot.patch"
fails = "bench:run/test=reset_dut,seed=3"
release = true

[[fault]]
name = "review_s3_flush_answers"
patch = "tests/faults/review_s3_flush_answers.patch"
fails = "bench:run/test=reset_host,seed=5"
release = true

[[fault]]
name = "review_s4_lane_order"
patch = "tests/faults/review_s4_lane_order.patch"
fails = "bench:run/test=same_edge,seed=8"
release = true

[[fault]]
name = "review_s5_packet_reset"
patch = "tests/faults/review_s5_packet_reset.patch"
fails = "bench:run/test=reset_core,seed=4"

[[fault]]
name = "stop_set_before_clear_seen"
patch = "tests/faults/stop_set_before_clear_seen.patch"
command = "make stop-rules"
says = "the set toggle moved before the dut side had seen the last clear"
release = true
