Column buffer fences moved off the spine's crossing
===================================================

Run ``top-place-17`` placed the top's RTL of ``top-route-11`` (83,724 cells
synthesized) on ``slice-route-5``'s views in a work folder of its own, with
the column buffer fences moved, and took it through the tree. It judged the
move at placement and after the tree with the placement's congestion probe,
which now routes on the route stage's layer settings (long nets of 100 um or
more on M4 to M7, half of M2's tracks). The probe runs 5 rip-up rounds and
no pin access, so its figures compare with each other and with the route
stage's fifth round only.

Cause
-----

In ``top-route-11`` every column buffer stood half way along its link. Slice
1's buffer and its read multiplexer ended at x = 254 um, where the lanes'
pick crosses from the line buffers of slice 3 to those of slice 2, and the
global route was over capacity across the whole height of the spine there.

Change
------

The column buffers of slices 0 and 1 are centred over their slice's column
data pins (x = 57 to 147 um and 280 to 371 um). Those of slices 2 and 3
stand half way to slice 3's stage (387 to 478 um), slice 3's where it was,
13 um off the centre line, and slice 2's 40 to 60 um off it, beyond the reset
repeaters. No room flag is farther from the head than before, because the
farthest one sets the head's clock gate enables. A variant with taller and
narrower line buffer fences (46 x 61 um) raised the overflow at the east
edge of slice 2's line buffers and was dropped.

============================== ===================== =====================
Figure                         top-route-11 placed   top-place-17
============================== ===================== =====================
Probe overflow before the tree 628 in 411 tiles      176 in 121 tiles
Probe overflow after the tree  1,592 in 918 tiles    391 in 251 tiles
                               (its route, round 5)
Legalized wire length          3.510 M um            3.339 M um
Setup after placement          -89.3 ps              -72.2 ps (decoder)
Setup after the tree's repair  -24.8 ps              -14.65 ps, 2 endpoints
Hold after the tree            -1.26 ps              -0.75 ps
Hold and padding buffers       1,639 and 4,419       386 and 4,594
Register skew, slow corner     58.3 ps               73.3 ps
============================== ===================== =====================

After the tree the overflow lies at the east edge of the AXI head's W
register band (x = 10 to 20 um, 191), at the east edge of slice 2's line
buffers (x = 240 um, 121), at the east end of slice 0's column buffer
(x = 140 um, 48) and at x = 90 um (25). The first was also in
``top-route-11`` (33 before its tree) and lies outside the datapath fences.
The placed top is in runs/rpu_top_place17.png.

Not checked: a full global route with pin access and 20 rounds, a detailed
route, and the wider register skew after the tree.
