Slice ECO, first round of the scripted stage
============================================

Run ``slice-eco-1`` took the routed slice of ``slice-route-2`` through the
ECO stage (``make slice-eco``, ``flow/rpu_slice/eco.tcl``) in a work folder
of its own with 4 threads. The stage repairs on the slice's own extraction
and changes as few wires as it can:

- Setup is repaired by swapping the slowest cell of the worst path to SLVT,
  one path at a time. A swap keeps the cell's outline and pins, so no wire
  moves, and it is undone if hold through the cell falls under 10 ps.
- Slew is repaired by a faster driver where that is enough, and otherwise by
  splitting the loads into groups of at most 24, each behind a new
  ``BUFx4f_ASAP7_75t_L`` placed beside its loads, at least 3 um from the
  clock roots' wires and from the macros' pin edges.
- The changed nets are rerouted with the unchanged cells held in place, and
  the stage fails if the detailed route leaves any violation.

============================== ============== ====================
Figure (flow timing)           slice-route-2  after the edits
============================== ============== ====================
Worst setup slack, SS          -29.8 ps       +13.7 ps (estimated)
Worst hold slack, FF           +5.8 ps        +5.8 ps
Pins over the 320 ps slew      88             0 (estimated)
Detailed route violations      0              26
============================== ============== ====================

One swap (``_55055_``, AO21x1 from RVT to SLVT) closed the setup path, and
one more cleared a small slew net. The scan enable net of bank 6's capture
registers (117 loads) was split by five new buffers in the channel between
banks 6 and 7. The route then ended with 26 violations, so the stage failed
and wrote no result. About 16 are on the new scan enable nets in that
channel, which is too crowded for new wires. The other 10 are on clock nets
near the datapath's root gate that the round did not touch, against the
supply rails, so a new detailed route on this database flags wiring that
the first route left clean. The earlier, unscripted round (94 violations,
in the README's history) failed at the same clock nets.

The stage stays in the flow as ``make slice-eco``, and fails there. Next:
split the scan enable net with fewer buffers placed outside the bank
channel, and find why the router flags the untouched clock wiring (the help
for the flow suggests destroying every wire and keeping the guides). Not
run: sign-off on an ECO result, since none was written. The run took 53
minutes and 26.3 GB, 25.6 GB of it in detailed route.
