Slice rebuilt with the flush queue's moved line
===============================================

Run ``slice-route-6`` rebuilt the slice from synthesis with the committed
flow at 8 threads (``make slice-abstract``) on the RTL of commit d2ec693,
whose flush queue moves the line that a stalled row waits for to its head.
The queue's search over its 32 entries and the shift of the entries ahead
of the moved line add 2,139 cells to synthesis.

The first pass of the repair stage failed. After its swaps and its route the
worst setup path at WC ran from ``scan_en`` into the SE pin of a transpose
half's clock gate, at -2.0 ps, and the stage judged setup without the test
mode's case analysis. Sign-off times that path only in shift mode, at 10 ns,
because func mode holds ``scan_en`` low. The stage now judges setup with
``scan_en`` and ``test_mode`` held low, as func mode does, and still judges
hold without them. Its second pass repeated the first exactly (the same
swaps, 16,928 and then 1,191 violations in the route's first passes) and
passed::

    repair: WC setup slack in func mode 2.4 ps
    repair: figure                 before      after (setup after in func mode)
    repair: WC    setup slack     -17.2        2.4 ps
    repair: WC    hold  slack      30.3       30.3 ps
    repair: BC    setup slack     141.6      147.0 ps
    repair: BC    hold  slack       2.2       10.0 ps

Eight of the stage's ten setup swaps sat on the ``scan_en`` path, before the
stage gave it up.

=============================== ================= =================
Figure                          ``slice-route-5`` ``slice-route-6``
=============================== ================= =================
Cells synthesized               37,704            39,843
Cells before the repair round   45,901            49,227
Setup at WC after the round     +19.9 ps          +2.4 ps (func)
Hold at BC after the round      +6.9 ps           +10.0 ps
Detailed route time             38 min 59 s       29 min 2 s
Utilization (own check)         46.08%            47.46%
=============================== ================= =================

The routed slice is in runs/rpu_slice_route6.png. The views were written one
corner a session from the repair result. ``make scan-shift-slice`` (8 chains,
longest 1,126 flip-flops), ``make four-state-slice`` and ``make
check-utilization`` (47.46% against 46% with 2 points either way) pass on
it. Sign-off passes all 28 checks (``slice-signoff-17``, setup +2.4 ps at SS
in func, hold +10.0 ps at FF).
