# rpu_top before global placement

# Hide scan_en from timing-driven placement. Its rebuffering of the 25,000
# scan enable pins stopped the placer (RSZ-2008, wire step options empty on
# the port's buffer). The port is then left unbuffered, and the repair after
# placement buffers the net, once the flag is cleared after placement.
set_dont_touch [get_nets scan_en]
