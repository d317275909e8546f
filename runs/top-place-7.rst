Top placement, seventh run
==========================

Run ``top-place-7`` took the RTL and flow of commit ``7d6bf1d``, the same as
those of ``top-place-4``, through synthesis and placement on the views of the
rebuilt slice (``slice-route-2``), with 8 threads.

=========================== ============== ==============
Figure                      top-place-4    top-place-7
=========================== ============== ==============
Placed cells (no taps)      82,679         82,591
Worst setup slack, SS       -419.0 ps      -398.1 ps
Total negative slack, SS    -162,009 ps    -200,883 ps
Worst hold slack, FF        -2.8 ps        +6.6 ps
=========================== ============== ==============

The worst path now ends at the dealer's staging registers
(``u_dealer_0.stage_high_q[53]``, -398.1 ps), and the AW and W output paths
follow. The placement is as far from the 5% target as ``top-place-4``. Only
the report of ``flow/rpu_top/report.tcl`` was read; the clock tree and later
stages were not run on it.
