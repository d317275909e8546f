# rpu_top settings for routing and the final stages

include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk

# Layers of the global route
# Signal nets whose pins span this many um or more are routed on M4 to M7.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route_layers.tcl
export TOP_LONG_NET_UM = 100

# Repair after the global route
# The stock repair after the global route visits every net on its routed
# wires, and had reached 12,000 of 97,526 nets after 20 minutes on
# top-place-15. It is skipped, and the stage's own hook repairs on the routed
# wires' parasitics, read back as fixed, then routes the changed nets again.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route_repair.tcl
# Rounds of setup repair, each on the routes that the one before left. With
# one round, setup after the repair read -48.1 ps on top-route-6a (from
# -86.7 ps), with the W data's chained lane picks first. A second round,
# which reads the first round's new routes, took it to -80.3 ps (total
# -521.4 to -725.2 ps) on top-route-6's first start: its moves were timed on
# estimated wires, and the W data's nets that it changed routed longer.
export TOP_GRT_REPAIR_ROUNDS = 1
# The round repairs slew and capacitance too, with a margin of 10% under the
# Liberty limits (320 ps of slew at SS), since the detailed route's wires
# come out longer than the guides
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# Detailed route
# On top-route-1 the detailed route's first pass took 2 h 8 min with 8
# threads and left 73,784 violations. With the line gates' roots off the
# double rule and the long nets moved up to M6, the passes converge: on
# top-route-8, passes 0 to 6 left 29,831, 3,984, 2,306, 195, 116, 104 and 95
# violations in 59 minutes on 14 threads. The router's next pass, the first
# on guide tiles, grew from 27 to 46.5 GB and was killed for lack of memory,
# so the stage stops after pass 6, and the repair stage's detailed route,
# on fewer threads, takes the rest along with its own changes. The passes
# run on TOP_DRT_THREADS threads, set by the stage's own hook. On
# top-route-10 the passes held 26 to 28 GB whatever their pass, with peaks
# of 32.4 GB on 14 threads; the dealers' column buffers add about half the
# cells, so the passes run on 10 threads to keep the peaks lower.
export DETAILED_ROUTE_END_ITERATION = 6
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/detail_route.tcl
export TOP_DRT_THREADS = 10
# Each round of antenna repair runs the detailed route again from its first
# pass, two hours or more here, so the repair waits for a converged route.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Fill
# The row on the die's south edge, whose VSS rail lies half outside the die,
# is cleared and blocked before the fill (see the hook)
export PRE_FILLCELL_TCL = $(TOP_FLOW)/edge_rows.tcl

# Final report
# The grid's M8 and M9 straps have no resistance in the platform's layers,
# which stops the flow's own drop analysis (PSM-0021). The drop is measured
# by sign-off's ir check from the bump feed points, so the flow's is skipped.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
