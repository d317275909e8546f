Top placement, sixth run
========================

Run ``top-place-6`` separated the two fences of ``top-place-5``. It took the
RTL and flow of commit ``3bbcd0a`` with the AXI head band left out, so only
the hop fences of ``flow/rpu_top/hops.tcl`` stood, through synthesis and
placement. It ran in a scratch checkout with 4 threads, against the 8 of the
other runs, so its placement is not the one that the committed flow gives.

=========================== ============== ============== ==============
Figure                      top-place-4    top-place-5    top-place-6
=========================== ============== ============== ==============
Fences                      none           band and hops  hops
Worst setup slack, SS       -419.0 ps      -1,141.8 ps    -664.3 ps
Total negative slack, SS    -162,009 ps    -479,126 ps    -320,468 ps
Failing endpoints, SS       1,849          2,467          2,472
=========================== ============== ============== ==============

::

   -664.3   435  m0_axi_wdata[]
   -471.1   867  u_dealer_1.stage_low_q[]
   -438.5    60  m0_axi_wstrb[]
   -392.4     1  u_dealer_0.read_error
   -287.9     8  u_merge_0.pending_credit_q[]

The hop fences again removed most of the configuration, reset and read-back
paths from the list, but the merge lanes and line buffers moved east to
x = 524 to 549 um (441 in ``top-place-4``), and the AW and W registers with
them to x = 469 um. Both fenced runs placed the merge and the dealers worse
than the unfenced one, by more than the fenced paths gained. The fences and
the split configuration repeater are therefore taken out again, and the top's
floorplan goes back to that of ``top-place-4``. A floorplan that places the
merges' line buffers, lanes and output registers and the dealers' staging
registers by design, rather than fences for single registers, is the next
step.

Not checked here: the clock tree and everything after it.
