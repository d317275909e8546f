Top rebuilt on the slice of slice-route-6
=========================================

Run ``top-route-12`` rebuilt the top from synthesis with the committed flow
at 8 threads (``make top-cts``, then ``make top-route``) on the RTL of main
and ``slice-route-6``'s views, with the column buffer fences of
``top-place-17``. The top's own RTL is that of ``top-route-11``; the slice's
views changed with the flush queue's moved line.

============================== ===================== =====================
Figure                         top-route-11          top-route-12
============================== ===================== =====================
Cells synthesized              83,724                83,724
Padding buffers in the tree    4,419 (6 rounds)      4,524 (6 rounds)
Hold buffers of the tree       1,639                 1,667
Setup after the tree           -232.3 ps             -167.3 ps
Setup after its repair         -24.8 ps              -7.34 ps (TNS -7.42 ps)
Hold after its repair          -1.26 ps              -0.39 ps
Top registers, WC, full R      470.7 to 525.0 ps     472.8 to 537.4 ps
Both-level skew, WC, full R    54.3 ps               64.6 ps
============================== ===================== =====================

The tree's log estimates both levels at WC (slices at their pin plus
220.0 ps) up to 535.2 ps with 80.1 ps of skew on estimated wires, and at BC
up to 328.8 ps with 41.8 ps.

The global route ran pin access and its first routing, then its rip-up
rounds for overflow. It was stopped in round 12 of 20, 36 minutes after it
started, so that the session's work could land, and it wrote no congestion
report. Whether the moved fences clear the overflow of ``top-route-11`` at
the full route is therefore not known; ``top-place-17``'s probe (5 rounds,
no pin access) read 391 in 251 tiles after the tree.

Not run: the global route's end, the detailed route, fill and extraction,
the flat checks, the repair stage and sign-off.
