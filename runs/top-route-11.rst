Top rebuilt with the dealers' column buffers
============================================

Run ``top-route-11`` rebuilt the top from synthesis with the committed flow
(``make top-place``, then ``make top-final``, 8 threads), on the RTL of
commit 744f4da (the dealers' column buffers) and the views of ``slice-
route-5``. The RTL on main differs from it only in the dealer's assertions,
which wait for a reset since commit cf8c353 and which synthesis leaves out.
The picture was made with ``TOP_RTL`` naming a copy of that commit's dealer,
so that the stamps of the stages already made stayed valid; a later stage of
this layout needs the same.

The column buffers' fences first overlapped the reset repeaters, then each
other, at 24 um and 50% fill; they are 20 um tall at 62% (90 um wide, 112 um
apart). While the clock tree ran, a probe of the placed top (``make
top-report``) was started with another thread count, which is part of the
stamps, and it began synthesis and the floorplan again, rewriting
1_synth.*, 2_1_floorplan.odb and 2_2_floorplan_macro.odb and their logs. It
was stopped in the floorplan's tap step. The new synthesis reads the same
(83,724 cells, 48,360 flip-flops, 131 clock gates), the floorplan and later
results were not touched, and the stamps of synthesis and floorplan were
written back with the hashes that reproduce the stored placement stamp.

Figures
-------

==================================== ================== ==================
Figure                               ``top-route-10``   ``top-route-11``
==================================== ================== ==================
Cells synthesized                    50,785             83,724
Flip-flops synthesized               26,248             48,360
Instances after placement's repair   -                  136,312
Global placement                     17 min 11 s        23 min 21 s
Clock gates split / copies           -                  86 / 232
Padding buffers in the tree          1,246              4,419 (6 rounds)
Hold buffers after the tree          1,710              1,639
Top registers after the tree, WC     443.3 to 500.3 ps  460.3 to 518.6 ps
Same, local nets at full resistance  463.2 to 509.4 ps  470.7 to 525.0 ps
Slice pins after the tree, WC        265.4 to 266.7 ps  265.3 to 266.7 ps
Both levels' skew estimate, WC       46.2 ps            54.3 ps
Setup after the tree, before repair  -                  -232.3 ps
Setup after the tree                 +0.06 ps           -24.8 ps (2)
Hold after the tree                  -0.39 ps           -1.26 ps
Global route overflow                0                  1,495 in 560 tiles (3)
Detailed route                       0 after pass 6     not run
==================================== ================== ==================

(2) at the enables of the dealers' head and spare clock gates, which the
move drives through each slice's room flag; the paths themselves were not
read out.

(3) the global route's own count of tiles over capacity and their overflow
in its final report.

The padding grew with the 48 gated groups of column buffer entries, whose
leaves start at 175.6 ps against the target of 491.2 ps.

Global route
------------

The global route's first 20 rounds of congestion repair left overflow
(1,592 in 918 tiles after 5 rounds, 599 in 416 after 10, 328 in 245 after
15), so the router took the wide rule off one clock net
(``core_clock_west_2``) and began another 20 rounds. Every tile over
capacity in the report after 15 rounds is horizontal and lies at x = 240 to
260 um, from y = 140 to 320 um: the east ends of the column buffers' fences
of slices 1 and 5 (164.2 to 254.5 um) and of the line buffer fences of
slices 2 and 6 (178.9 to 248.9 um) line up there, so the whole spine's
cross-section at that x is fenced logic, through which the east slices'
links and the W lanes must pass. On ``top-route-10`` the staging fences
were 33 um wide and ended at 225.9 um. The likely remedy is to keep the
column buffers' fence ends clear of the line buffers' (taller and narrower
fences, or the buffers split about the reset repeaters); it was not tried.
The second 20 rounds went from 543 in 372 tiles (after 5) to 406 in 307
(after 10) and 313 in 236 (after 15), and the route ended with congestion
after 2 h 18 min: 1,495 of overflow in 560 tiles in its report (540 of
them horizontal; by layer 16,173 on M4, 7,151 on M6, 4,001 on M5, 1,603 on
M7, 155 on M2), all at x = 200 to 300 um and y = 100 to 350 um. The stage's
incremental step then stopped on GRT-0116, so neither the route's repair
nor the detailed route ran. The stage's figures before the route are in
the table above.

The picture of the placed top (runs/rpu_top_route11_placed.png, a quarter
size in runs/rpu_top_route11_placed_small.png, from ``make top-image``)
shows why the crossing is full: the eight column buffer fences sit half
way between the west units and each slice's stage, so all of them, with
the read multiplexers that spread round them, lie in the west half of the
spine, between the line buffer fences, while its east half is nearly
empty. A column buffer serves only its own slice, so it can stand near its
slice's stage, where the spine is free; that was not tried.
