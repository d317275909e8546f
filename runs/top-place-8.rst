Top placement, eighth run
=========================

Run ``top-place-8`` took the RTL of commit ``070cba8`` through synthesis and
placement with 8 threads. Against ``top-place-7`` it changed:

- the dealer, whose head entry now always holds the oldest R beat, so that no
  entry select fans out to the staging registers, and whose staging select
  is a registered copy of each slice's move;
- the merge, whose line state follows a registered record of the line sent,
  so AWREADY and WREADY reach only the AW and W registers and their flags;
- the AXI pins, now on the west edge beside the spine rather than along the
  whole edge, because the Steiner routes of pins beside a slice row crossed
  slice 0 and their repeaters were legalized up to 95 um away;
- the hop fences of ``top-place-5`` again, with the single configuration
  repeater between columns 1 and 2, and the AW and W bands;
- no rows in the column channels (a row halo of 6 um).

Synthesis gave 50,850 cells, 150 under the size bar of 51,000.

Two attempts stopped before a placement: with placement blockages over the
channels, the global placer counted the blockages into every fence's fixed
area and diverged (GPL-0304), and with the two ports' AW and W bands
overlapping by 1.6 um, the detailed placer's last check counted a register
in the overlap as outside its band (DPL-0008). The blockages gave way to the
row halo, and the bands now stop at the spine's centre line. The placement
that the detailed placer had legalized before its check failed was timed::

   -1048.5    38  u_dealer_0.stage_low_q[]
    -971.6    13  u_dealer_1.stage_low_q[]
    -568.5    30  u_merge_1.awaddr_line_n[]
    -380.1     1  u_spine_2/col_data_n[]
    -313.1   189  u_merge_0.wdata_n[]
    -206.7     1  u_cmd_fifo.read_empty

=========================== ============== ==============
Figure                      top-place-7    top-place-8
=========================== ============== ==============
Worst setup slack, SS       -398.1 ps      -1,048.5 ps
Failing endpoints, SS       2,167          753
=========================== ============== ==============

The failing endpoints fell to a third, and the dealer's read pointer, its
credits and the merge's line state left the list. The worst paths are new.
Each slice's 256 staging registers now read flops at both ends, so the
placer is free to put each bit anywhere on the line between the dealer's
head and the slice's stage, and it spread them over 500 um. The staging
select (``show_high_q``) then crossed all of that through four long-wire
repeaters. The command FIFO and the decoder moved 250 um into the spine,
because the AXI pins no longer hold the west units in the west strip. The
next run fences each slice's staging registers and line buffers half way
along its link (``flow/rpu_top/datapath.tcl``).

Three later attempts stopped in timing-driven global placement on the scan
enable port's buffer (RSZ-2008, wire step options empty), with both pin
arrangements and with the datapath fences. The port's 25,000 loads are now
kept from timing-driven placement (``flow/rpu_top/global_place_pre.tcl``)
and buffered by the repair after it.

Not checked: the clock tree and everything after it.
