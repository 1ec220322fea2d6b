include = ["signoff/cme_engine.limits.toml", "signoff/cme_engine.common.toml"]
design = "design.json"

# release 1.2: release 1.1's layout with the metal-only change of eco/stop_ack_status.txt (make layout), against
# a netlist synthesised from the changed RTL
[files]
synth = "build/synth/cme_engine.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[frozen]
start = "build/base/src/build/flow/final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only change moves connections to spare and tie cells that are already placed, so every cell, the fill, the pins, the outline and the supply layers stay as in release 1.1; M1 is left out because a changed net lands on a cell's M1 pin through a new V1 via, and the project's base-layer check holds the M1 shapes of the GDS"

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
