[[fault]]
name = "counter_update_forward"
patch = "tests/faults/counter_update_forward.patch"
fails = "bench:run/test=back_to_back"

[[fault]]
name = "policer_update_forward"
patch = "tests/faults/policer_update_forward.patch"
fails = "bench:run/test=back_to_back"

[[fault]]
name = "key_ready_internal_reset"
patch = "tests/faults/key_ready_internal_reset.patch"
fails = "bench:run/test=reset_core"

[[fault]]
name = "reg_reset_skips_ack_wait"
patch = "tests/faults/reg_reset_skips_ack_wait.patch"
fails = "bench:run/test=reset_reg"

# the shift is clamped in both the ingress and the policers, so the patch removes both
[[fault]]
name = "short_tick_shift"
patch = "tests/faults/short_tick_shift.patch"
fails = "bench:run/test=directed"

[[fault]]
name = "tcp_flags_any_protocol"
patch = "tests/faults/tcp_flags_any_protocol.patch"
fails = "bench:run/test=directed"
