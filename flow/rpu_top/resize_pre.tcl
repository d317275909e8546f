# rpu_top before the repair after placement
#
# The flow's constraints hold test_mode at 0 by case analysis, and neither
# the port buffering nor the repair touches a net that is held constant, so
# on top-route-2 the test mode reached its 14 loads across the die through
# one unbuffered net, with 13.59 ns of slew at SS (top-signoff-3). The
# repair sees the net free and buffers it; the hook after the repair holds
# it at 0 again before anything else is timed or written.
unset_case_analysis [get_ports test_mode]
puts "resize: test_mode freed for the repair"
