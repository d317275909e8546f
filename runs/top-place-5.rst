Top placement, fifth run
========================

Run ``top-place-5`` took the top RTL of commit ``b05a136`` (the configuration
repeater split into a west and an east half) through synthesis, placement and
the top's clock tree, with two kinds of fence that ``top-place-4`` called for:

- ``flow/rpu_top/axi_head.tcl`` keeps each merge's AW and W registers in a
  band 9.94 um wide along the west edge, over the span of their port's pins.
- ``flow/rpu_top/hops.tcl`` fences the reset root, the eight reset repeaters,
  the two configuration repeaters and the far read-back and ``busy`` hops at
  planned points on the spine's centre line.

The first attempt stopped in detailed placement (DPL-0008, 324 cells outside
their regions), because the fence edges fell inside a site. The fences are now
aligned to whole sites and rows.

=========================== ============== ==============
Figure                      top-place-4    top-place-5
=========================== ============== ==============
Synthesized cells           49,724         49,962
Placed cells (no taps)      82,679         95,599
Worst setup slack, SS       -419.0 ps      -1,141.8 ps
Total negative slack, SS    -162,009 ps    -479,126 ps
Failing endpoints, SS       1,849          2,467
Worst hold slack, FF        -2.8 ps        -2.7 ps
After the clock tree, SS    -582.1 ps      -652.8 ps
After the clock tree, FF    -51.5 ps       -52.0 ps
=========================== ============== ==============

The hops did what they were for: the configuration broadcast, the read-back,
the reset and the far ``busy`` paths are gone from the failing list. The band
did not. The AW and W registers sit at the pins now, but the merge lanes moved
east to x = 560 um, so the lanes to W register path fails instead (-483.5 ps
at ``u_merge_0.wdata_n``). The west units moved about 80 um east, and the
dealers' staging registers spread along the spine, with the skid read
pointer's 1,024-bit select crossing 700 um (-1,141.8 ps at
``u_dealer_1.stage_high_q``). The placer added 12,800 more buffers.

::

   -1141.8   163  u_dealer_1.stage_high_q[]
   -1139.2   869  u_dealer_1.stage_low_q[]
    -822.3   219  u_dealer_0.stage_high_q[]
    -483.5   239  u_merge_0.wdata_n[]
    -413.7    34  u_merge_1.awaddr_line_n[]

The clock tree showed what sets its target. The latest nodes are the gated
trees of the AW and W registers (``u_merge_1.output_clk``, 798.6 ps) and of
the dealers' skid entries (``u_dealer_1.gen_entry[0].entry_clk``, 782.9 ps),
all on the west edge, 610 um from the clock pin and behind a clock gate. Every
other branch, the slice pins too, is padded up to them (1,544 padding
buffers). The slice pins reach 528.7 to 548.4 ps and the top's registers 755.3
to 825.3 ps at SS, 230 ps over the 595 ps cap. A branch of its own for the
west strip, or gates placed at the root of that branch, is the next step for
the tree.

The run went on to the global route, which is where the spine's overflow
(DR-6) is judged. It left 930 overflowing edges after 20 congestion
iterations, all on two nets: repeaters in the west strip (x = 55 um) and in
the 12 um channel between slices 0 and 1 (x = 328 um), at y = 457 to 504 um,
joined straight across slice 0. The slices block M1 to M6, and M7 runs
vertically only, so no horizontal track exists there (926 edges on M2, 4 on
M6). The spine itself has no overflow. The layers carry 40.1% of their
capacity on M2, 30.3% on M4, 8.1% on M6 and 0.07% on M7, so the router puts
the long spine links on M2 to M4 rather than on M6 as the plan assumes::

   Layer   Resource   Demand    Usage   Overflow
   M2       7261479  2911643   40.10%        926
   M4       7211036  2184540   30.29%          0
   M6       4792947   389434    8.13%          4
   M7       4405138     3066    0.07%          0

The repair after the global route was stopped, and detailed routing was not
started, because timing is far from met (-652.8 ps after the tree) and the
floorplan is being replaced. Repeaters must be kept out of the channels
beside the north and south rows, except for the clock trunk's channel, so
that such nets go round through the spine.
