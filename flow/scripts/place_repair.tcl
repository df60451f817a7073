# The resizer buffers long nets for slew with its smallest buffers, which cost the top
# about 1.3 ps/um from the reset synchronizer and the slices' scan outputs. Size them for
# setup here, before detailed placement, and keep the logic and its pins as synthesized.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_gate_cloning -repair_tns $::env(TNS_END_PERCENT)
