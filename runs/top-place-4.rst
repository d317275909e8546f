Top placement, fourth run
=========================

Run ``top-place-4`` took the top RTL of commit ``83ebc52`` through synthesis,
placement and the top's own clock tree, with the routed slice's views
(``slice-route-1``). The RTL changes answer the two worst paths of
``top-place-3``:

- The merge now picks the next line for its lanes a cycle ahead from its own
  state, and never the slice that the lanes hold, so AWREADY and WREADY no
  longer reach the lanes' select flip-flops.
- The core reset reaches the spine stages through two repeater flip-flops,
  the configuration broadcast is registered once for all slices, and the far
  slices' read-back and ``busy`` are registered on their way.

=========================== ============== ==============
Figure                      top-place-3    top-place-4
=========================== ============== ==============
Synthesized cells           49,626         49,724
Placed cells (no taps)      84,008         82,679
Worst setup slack, SS       -557.8 ps      -419.0 ps
Total negative slack, SS    -253,685 ps    -162,009 ps
Failing endpoints, SS       2,131          1,849
Worst hold slack, FF        +7.5 ps        -2.8 ps
=========================== ============== ==============

The lanes' select paths and the reset copies are gone from the list. The worst
endpoints by group::

   -418.9   284  m0_axi_wdata[]
   -397.4    49  m0_axi_wstrb[]
   -313.1    64  u_spine_7/cfg_wdata_held_n[]
   -288.7     2  u_readback_or.far_valid_q[]
   -263.4   638  u_dealer_1.stage_low_q[]
   -238.3    52  u_decoder.response_word[]

The AW and W registers sit at x = 358 um, near the merge lanes, and reach
their pins on the west edge through 840 ps of wire against the 420 ps output
budget. The repeaters landed next to their sources: the configuration
repeater at x = 158 um beside job control, and the reset root at x = 726 um.
A repeater whose output fans out along the spine has the same wire length
anywhere inside its loads' span, so the placer has no reason to move it to
the middle. The next run fences the AW and W registers in a band along the
west edge and each repeater at a planned point of the spine
(``flow/rpu_top/axi_head.tcl``, ``flow/rpu_top/hops.tcl``).

The top's clock tree on this placement reached the slice pins at 500.8 to
507.0 ps at SS and the top's registers at 708.1 to 797.1 ps (skew 89.0 ps),
with 1,243 padding buffers. The registers are balanced to the slice pins plus
the slice's own 255 ps, and the slowest register branch set the target, so
every slice pin was padded up to it. The insertion is 202 ps over the 595 ps
cap, which stays open.

Not checked here: routing and every sign-off check after placement. The run's
route stage was not reached, because the next commit changed the floorplan.

.. image:: rpu_top_place4.png

The picture (``flow/rpu_top/image.tcl``) shows the merges' line buffers as
the two dense bands along the spine's edges between x = 150 and 610 um, the
west strip's AXI head, and single repeaters in the column channels of both
rows.
