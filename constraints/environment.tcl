# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# BOARD
# Board drivers reach the input pads with edges of about a nanosecond, and every output pad
# drives 10 pF.
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]
