# Sign-off times by the Liberty tables on extracted wires, without crosstalk.
# On the first routed layout the default aim read setup 1.89 ns worse than
# sign-off (crosstalk about 1.1 ns of it, the late-data share of 1.15 the
# rest), where -placed read it 0.08 ns better.
set_signoff_aim -placed

# sign-off wants a buffer at each port that switches, and repairs keep them
set_opt_config -keep_port_buffers 1
