Top placement, eleventh run
===========================

Run ``top-place-11`` is the committed flow: the floorplan of ``top-place-9``
with the column channels' rows back (row halo 2 um), so that the clock trunk
starts with a buffer at the north edge, and with every spare flip-flop on
the free-running clock. It went through synthesis, placement and the top's
clock tree with 8 threads.

=========================== ============== ==============
Figure                      top-place-9    top-place-11
=========================== ============== ==============
Worst setup slack, SS       -639.0 ps      -691.2 ps
Total negative slack, SS    -61,737 ps     -62,182 ps
Failing endpoints, SS       481            386
Worst hold slack, FF        +11.1 ps       +12.1 ps
SLVT share, top             8.44%          8.57%
=========================== ============== ==============

The placement is much like ``top-place-9``'s. The worst groups::

   -691.2    25  u_spine_7/cfg_wdata_held_n[]
   -662.4    25  u_spine_3/cfg_wdata_held_n[]
   -427.3    24  u_spine_6/cfg_wdata_held_n[]
   -388.9     2  u_readback_or.far_valid_q[]
   -361.0    34  u_merge_0.awaddr_line_n[]
   -222.4     4  u_decoder.state_q[]

Clock tree
----------

=========================== ============== ==============
Figure at SS                top-place-9    top-place-11
=========================== ============== ==============
Slice pins                  539.6-545.5 ps 381.3-401.2 ps
Top registers               753.2-827.6 ps 627.9-667.4 ps
Skew, top registers         74.5 ps        39.5 ps
Padding buffers             1,103          1,049
=========================== ============== ==============

After the tree, repair left setup at -508.3 ps (total -53,564 ps) and hold
at -0.8 ps at FF (total -10.2 ps), against -695.3 ps and -0.8 ps on
``top-place-9``'s tree.

With the spare flops off the merges' gated clocks, the target fell by 166 ps
to 649.1 ps. It is now set by the AW and W registers of ``m1_axi`` at the
west edge, the far end of the tree from the clock pin, and the insertion is
72 ps over the specification's 595 ps cap. At FF the top's registers see
399.5 to 431.5 ps. Scan shift through all 16 chains, the four-state reset
simulation and the SLVT check pass on this placement (``make scan-shift-top
four-state-top check-slvt``).

.. image:: rpu_top_place11.png

The picture (``flow/rpu_top/image.tcl``) shows the merges' line buffers as
eight dense blocks along the spine's edges, one per slice, the dealers'
staging registers as smaller blocks near the centre line, and the AXI head,
the west units and the AW and W bands at the west end. The east half of the
spine holds little besides the spine stages and the long links' repeaters.

Global route probe
------------------

The tree's database went on to a global route with 8 threads, outside the
flow's settings: 5 congestion iterations a round instead of 20, and no
repair after the route. It was stopped after 56 minutes in its sixth round,
with overflow still left and no final congestion report written, so no
overflow figure exists for this floorplan. In each round the router took the
double-width rule off more clock nets to make room: 170 nets in all, 87 of
them the gated clocks of the slice 1 line buffers of both merges, 19 of
slice 2 and 5 of slice 0. The fenced line-buffer blocks, which hold 1,220
flip-flops each in 47 x 27 um, are thus where the spine is congested, not
its west end. The next floorplan gives the line buffers larger fences at a
lower fill.
