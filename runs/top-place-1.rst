Top placement, first full-size run
==================================

Run ``top-place-1`` took the top RTL at commit ``cb4b9d8`` through synthesis
at SS with the eight slices as black-box macros (views from
``slice-place-1``), the floorplan, the power grid, the scan swap and placement
with the clock at 0.9375 ns. Clocks are ideal.

The die is 1,160 x 535 um: the 60 um west strip, four columns of 265.8 um
slices with 12 um channels, and two rows of 166.9 um slices around the 200 um
spine. The slices are larger than the plan's first estimate (see
``slice-place-1``), so the die grew from the planned 1,070 x 505 um.

Synthesis
---------

The top synthesized to 98,364 cells, of which 25,064 are flip-flops, against
the plan's 17,000 and the locked planned size of 34,000. The merges (two 64 B
line buffers per slice and the AW and W registers), the dealers (skid buffers
and 64 B staging per slice) and the spine stages hold most of the flip-flops,
and every flip-flop with an enable costs about two more gates, because the
library has no multiplexed flip-flop.

Placement
---------

::

   worst slack max -761.8
   tns max -1466908.6
   worst slack min 15.3       (FF, ideal clocks)

The worst paths start at an AXI ready input, which already arrives at 420 ps,
and end at the enables of the merge's 512-bit W register and of the AW
register. ``m1_axi_awready`` fans out to every bit of ``u_merge_1.wdata`` and
arrives there at 1,641.6 ps against 879.7 ps required. The same shape appears
at the dealer's RREADY register. The reset pins come next (-372 ps at
``u_merge_1.write_error``, -367 ps at ``cmd_ready``): in the RTL they pass the
``test_mode`` bypass and the link-reset gates before reaching thousands of
synchronous resets.

The picture shows the merges and dealers clustered in the west half of the
spine, so the links to the eastern slices cross up to about 900 um in one
cycle.

.. image:: rpu_top_placed.png

Diagnosis and next steps
------------------------

These misses are in the RTL, not in the floorplan. The AXI ready inputs must
only load a register (a two-entry output buffer on AW and W, so that the
ready decides nothing in the cycle it arrives), the reset must be registered
in each unit before it fans out, and the spine links need a second register
stage for the far columns. The top's size needs the merge's buffering cut to
what the credit loop needs. None of this was done in this run.

A global route probe after placement found 10,189 overflows, 10,186 of them
on M2 over slices 0 and 4 and none in the spine. Repair buffers long nets on
straight lines across a slice corner, legalization then drags the buffers into
the channels, and about 22 nets are left with horizontal segments over a
slice. A trial with the legalization bound set to 120 x 90 um cut the
overflow to 2,319 (still none in the spine) but pushed an AXI output buffer
130 um into a channel, so that the worst path became -3,312 ps. That setting
was not kept. Hard blockages over the channels and a second repair pass after
detailed placement are the next trials.

Not checked here: clock trees, hold after the tree, routing and every
sign-off check after placement.
