Top placement, ninth run
========================

Run ``top-place-9`` took the floorplan of ``top-place-8`` with three more
changes through synthesis and placement, with 8 threads:

- each slice's share of its dealer's staging registers (256 bits and the
  select copy) is fenced half way between the west strip and the slice's
  stage, near the spine's centre line, and each slice's two line buffers of
  its merge half way between the west edge and the stage, near the spine's
  edge (``flow/rpu_top/datapath.tcl``);
- the two ports' AW and W bands stop at the spine's centre line;
- scan_en is kept from timing-driven global placement and buffered by the
  repair after it.

A copy of the flow in a scratch folder, with 4 threads, also fenced the
command and response path (reset synchronizers, both FIFOs, packet state,
decoder, response packer) in the west strip's north part, under the cmd and
rsp pins. That fence was not kept in the flow.

=========================== ============== ============== ===============
Figure                      top-place-7    top-place-9    scratch variant
=========================== ============== ============== ===============
Worst setup slack, SS       -398.1 ps      -639.0 ps      -620.2 ps
Total negative slack, SS    -200,883 ps    -61,737 ps     -69,368 ps
Failing endpoints, SS       2,167          481            322
Worst hold slack, FF        +6.6 ps        +11.1 ps       +13.7 ps
Placed cells (no taps)      82,591         90,189         -
=========================== ============== ============== ===============

The fences did what they were for: the dealers' staging registers fell
from -1,048.5 ps (``top-place-8``) to -115.5 ps, the merges' W registers
to -95.5 ps, and the total negative slack to a third of ``top-place-7``'s.
The worst endpoints by group::

   -639.0    25  u_spine_7/cfg_wdata_held_n[]
   -581.2    25  u_spine_3/cfg_wdata_held_n[]
   -366.9    33  u_merge_1.awaddr_line_n[]
   -319.6     2  u_readback_or.far_valid_q[]
   -311.9     1  u_decoder.response_valid
   -221.1    53  u_decoder.response_word[]
   -115.5    92  u_dealer_1.stage_low_q[]

The configuration repeater now stands where it was fenced (x = 604 um), but
its 550 um hop to the east stages passes about 20 buffers, most of them in
chains of three a few um apart, which timing-driven global placement tried
out and kept. The merges' AW address adds the output base to the cursor
after the lane's select, in the same cycle. The read-back answer crosses the
read-back OR and the decoder's response logic in one cycle. The scratch
variant moved the decoder away from the read-back OR and made that path
worse (-620.2 ps), so the command head stays unfenced.

Run ``top-place-10`` tried the same flow keeping none of the buffers that
timing-driven placement tries out (``GPL_KEEP_OVERFLOW = 0``), so that
repair would place the long nets' repeaters once. The configuration
broadcast left the failing list, but the placement as a whole came out worse
(-566.0 ps, total -142,184 ps, 970 failing endpoints, with the dealers'
staging registers at -497.1 ps and the decoder's response at -566.0 ps), so
the setting was not kept and the flow stays at ``top-place-9``.

Clock tree
----------

The placement of ``top-place-9`` went on through the top's clock tree with a
changed script (4 threads): every clock gate that drove more than 128
registers was split by location into copies (38 gates, 88 copies), each
square's tap stood at the centre of its registers on a run from its column,
and the runs had one repeater every 200 um instead of 140 um.

=========================== ============== ==============
Figure at SS                top-place-5    top-place-9
=========================== ============== ==============
Slice pins                  528.7-548.4 ps 539.6-545.5 ps
Top registers               755.3-825.3 ps 753.2-827.6 ps
Skew, top registers         69.9 ps        74.5 ps
Padding buffers             1,544          1,103
Setup after repair          -652.8 ps      -695.3 ps
Hold after repair, FF       -52.0 ps       -0.8 ps
=========================== ============== ==============

The insertion did not move. The latest nodes were two spare flip-flops
beside each merge, which the spare clusters hang on the merge's gated
output clock, 280 um from the AW and W registers at the west edge. Their
branch (815 ps) set the target, and every other branch was padded up to it,
the W registers' branch by seven padding buffers (180 ps). The trunk was
also slower: with no rows in its channel, the clock port drove 170 um of
bare wire to the first buffer (95 ps at the port, 158 ps to the root, against
53 ps with a buffer at the channel's north end). The unpadded path to the W
registers still takes about 710 ps, of which 430 ps are the 780 um from the
clock pin to the west end of the spine::

   core_clk (in)                          95.0    95.0
   core_clock_root                        18.7   176.7
   core_clock_trunk_1, west_1, west_2    185.5   362.2
   core_clock_column_0_1, _registers      97.8   460.0
   repair buffers, square run, tree      205.8   665.8
   padding (7 buffers)                   189.3   855.1
   u_merge_1.u_output_gate copy, tree    101.5   956.6

The next run hangs the spare flops on the free-running clock and gives the
column channels their rows back (halo 2), so that the trunk starts at the
north edge again. Not checked here: routing and everything after it.
