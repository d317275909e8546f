Slice placement, first full-size run
====================================

Run ``slice-place-1`` took the slice RTL as it stood between commits
``adf3aa7`` and ``cb4b9d8`` (before the last window-compare and
cursor-increment changes, which moved the count by 13 cells) through
synthesis at SS, the designed floorplan, the scan swap, global placement with
location-ordered chains, placement repair and detailed placement, with the
clock at 0.9375 ns, 30 ps of setup uncertainty, 5% OCV on cells and nets and
10% on the fakeram instances. Clocks are ideal, because the tree is not built
yet.

Synthesis
---------

The first synthesis, on the first RTL revision, gave 52,255 cells at 256
partitions and 44,466 at 128. After the transpose and ingress read
multiplexers were made one-hot, it gave 45,124 cells at 256 partitions
(10,234 flip-flops, 17,669 um2 with the macros) and 37,434 at 128. The 128
count is the nearer to the 28,000 cells that the plan estimated, but neither
comes near it, because every flip-flop with an enable costs about two gates
(the library has no multiplexed flip-flop) and the transpose array alone
holds 4,096 of them. The design stays at 256 partitions for this run. The
switch to 128 is open (see the README).

Placement
---------

Stock ORFS placement repair left 102 endpoints failing.

::

   worst slack max -50.10
   tns max -2004

The worst paths started at ``rst_n`` (375 ps of input budget, then five buffer
levels to about 10,000 synchronously reset flip-flops) and at ``u_egress.beat``,
which selects the 256 ``fl_data`` outputs. A setup-only repair after detailed
placement (``flow/rpu_slice/place_repair.tcl``) resized 16 cells, 14 of them by
threshold voltage, and removed one buffer.

::

   worst slack max 0.04
   tns max 0.00
   worst slack min -14.58     (FF, ideal clocks, left to the repair after the tree)

The worst path now runs from ``u_egress.fl_last`` through four buffer levels
and an OA21 to ``fl_data[172]`` and arrives at 532.5 ps against 532.5 ps
required.

============================= ================== ==================
Figure                        stock repair       with setup repair
============================= ================== ==================
setup WNS at SS               -50.1 ps           +0.04 ps
setup TNS at SS               -2,004 ps          0
hold WNS at FF (ideal clock)  not read           -14.6 ps
instances                     49,529             49,529
utilization                   43.4%              43.4%
global route overflow         0                  0
============================= ================== ==================

Global route of the placed slice used 17.9% of the resources (M2 25%, M3 24%,
M6 20%) with no overflow. The picture shows the four macro pairs facing their
channels and the cursor macro at the east end. The channels of pair 0, pair 3
and the cursor macro hold few cells, because the placer pulls those banks'
registers towards the centre. Fences for the bank registers are the next
step.

.. image:: rpu_slice_placed.png

``signoff run signoff/rpu_slice.toml --early`` on the placed database passed
lock, sdc, constrained, exceptions and placement (taps). The floorplan check
passed 58 items, and failed on a copy with one mirrored macro turned back to
R0 (4 items) and on a setting with ``MAX_ROUTING_LAYER = M7``.

Not checked here: the clock tree, hold after the tree, routing and every
sign-off check after placement.
