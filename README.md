# Jollytail-RPU

Jollytail-RPU is the radix partitioner and row packer of a query offload chip.
It reads up to four 64-bit columns of a table over two 512-bit AXI4 manager
ports, takes an 8-bit radix of each row's key (optionally after an XOR fold),
and packs the rows into 64 B lines per partition, which it writes back at a
cursor per partition. It is built in ASAP7 at 1.0667 GHz as two levels:
`rpu_top`, which the chip instantiates, and `rpu_slice`, a hardened partition
that the top places eight times around a spine. Each slice holds eight
`fakeram_256x128` line banks and one `fakeram7_256x32` cursor memory.

![routed rpu_slice](runs/rpu_slice_routed_small.png)

The routed slice (run `slice-route-1`, runs/rpu_slice_routed.png): eight line
banks in four pairs facing their 18 um channels along the outer edge, the
cursor memory at the east end, and the logic band with every port on the edge
that faces the spine. The placed top of `top-place-11` is in
runs/rpu_top_place11.png (runs/rpu_top_place11_small.png at a quarter of the
size): the north row of slices (R0) and the south row (MX) flank the spine.
The eight dense blocks along the spine's edges are the merges' line buffers,
one per slice, and the smaller blocks near its centre line the dealers'
staging registers, each fenced half way along its slice's link. The AXI head
and the command path fill the west end.

## Documents

| Document | Content |
|---|---|
| doc/plan.rst | the specification's plan: data flow, slice pipeline, top units, floorplan, clocks, budgets |
| doc/interface.rst | ports, registers, packets, credits, resets and every case where requests meet |
| doc/models.rst | the two flush protocol models and their findings |
| doc/design_review.rst | the review table, DR-1 to DR-17 |
| doc/integration.rst | notes for the chip team and the memory controllers' owners: clock, AXI ports, power |
| runs/ | the run table and the records of the runs that decided something |

## Targets against results

Every figure names the run that made it (runs/runs.rst). "Open" means not
measured yet. Figures that rest on the fakeram views are estimates, because
those views are typical only.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, 16 B rows, uniform keys | at least 7.95 rows per cycle | 8.000 | bench `workload` |
| Throughput, 32 B rows | 4 rows per cycle | 4.010 | bench `rows32` |
| Flush queue peak, workload | below 32 | 29 | bench `workload` |
| Bench on the RTL and the netlists | every run passes | 12 of 12 on the RTL; every run on the slice's synthesized and routed netlists | `make bench`, `slice-signoff-3` (gatesim) |
| Coverage, lines and branches | 90% at each level | top 100% and 99.58%, slice 100% and 100% | `signoff --only coverage` |
| Mutants (30 drawn, 20 control) | 85% and 70% caught | top 29 of 30 and 20 of 20 (RTL of `070cba8`), slice 30 of 30 and 17 of 20 | `signoff --only mutants` |
| Protocol models | no error, weak variants fail | passed | `make model` |
| Slice cells | locked planned size 56,000 (1.5 times allowed) | 45,128 synthesized | `slice-signoff-3` (size) |
| Top cells | locked planned size 34,000 (1.5 times allowed) | 50,850 synthesized | `top-place-9`, `top-place-11` |
| Slice setup slack at SS, placed | no worse than -47 ps | +30.15 ps | `slice-place-2` |
| Top setup slack at SS, placed | no worse than -47 ps | -691.2 ps, total -62,182 ps over 386 endpoints (missed; `top-place-7` had -398.1 ps, total -200,883 ps over 2,167) | `top-place-11` |
| Slice setup and hold, routed, SS and FF | no miss | setup -29.8 ps (one endpoint), hold met (+5.8 ps); the ECO round that closes it does not route clean yet | `slice-signoff-3`, `slice-eco-1` |
| Slice slew, routed | 320 ps at SS | 88 pins over, worst 379.0 ps (scan enable of one bank) | `slice-signoff-3` |
| Slice DRC, LVS, routing, grid, structure, equivalence, gate-level bench | clean | clean | `slice-signoff-3` |
| Slice utilization | 46% (own tolerance 2 points) | 44.90% routed | `make check-utilization` on `slice-route-2` |
| Channels between slices | at most 12 um | 11.934 um | `make check-channels` on `top-place-1` |
| Spine global route overflow | none | 0 in the spine; 930 edges over slice 0 on two nets with repeaters in a column channel (`top-place-5`); on `top-place-11` a probe was stopped after 56 minutes with overflow left at the fenced line buffers and no figure | `top-place-5`, `top-place-11` (global route) |
| Slice clock insertion, skew | about 230 ps, 40 ps (plan) | registers at 240 to 295 ps at SS (spread 55 ps), 151 to 206 ps at FF (`slice-signoff-1`); port registers at a mean of 268.8 ps at SS, within 38.3 ps of it (`slice-signoff-3`) | `slice-signoff-1`, `slice-signoff-3` |
| Clock insertion, skew, both levels | 595 ps, 100 ps at SS and FF | open (top not routed); the top's tree reaches its registers at 627.9 to 667.4 ps at SS (skew 39.5 ps) and the slice pins at 381.3 to 401.2 ps, estimated | `top-place-11` (tree) |
| SLVT share | at most 35% | slice 5.40% routed, top 8.57% placed, overall 5.98% | `make check-slvt` on `slice-route-2`, `top-place-11` |
| Static IR drop | 1.0% slice, 2.0% top | slice 0.32%, top open | `slice-signoff-3` |
| Scan shift, every chain | shifts its length | passes on the placed slice of the current constraints and the placed top of the current RTL | `make scan-shift` on `slice-place-2`, `top-place-11` |
| Four-state reset | no control output unknown | passes on the same databases | `make four-state` on `slice-place-2`, `top-place-11` |
| Flat timing across the levels | clean | open (needs the routed top) | `make check-flat-timing` |

## Status

The design is not signed off. The slice is routed, has GDS and has been
through the full `signoff run` four times. It was rebuilt with a smaller
outside budget on three ports and larger repair margins (runs/slice-route-2.rst),
which cleared the enable path, the input ports' hold and the reset fan-out's
slew. In its last run (`slice-signoff-4`, which also records the figures in
runs/signoff.csv) 25 checks pass, and slack (-29.8 ps at one endpoint) and
electrical (88 scan enable pins over the slew limit) stand open in
signoff/pending. The top is placed on its designed floorplan but misses
timing (`top-place-11`), so it is not routed, and it has not been through
`signoff run`. The RTL is not frozen, because the top's timing still calls
for RTL changes. What is open now:

- The placed top misses setup by 691.2 ps at SS, with a total of -62,182 ps
  over 386 endpoints, and by 508.3 ps after its clock tree and repair
  (`top-place-11`). The dealer's head entry now holds the
  oldest beat and the merge's state follows a registered record of the line
  sent, so no AXI ready and no wide select crosses the die any more. Fences
  for each slice's staging registers and line buffers, for the pipeline hops
  and for the AW and W registers cut the total negative slack to a third
  of `top-place-7`'s. The worst paths left are the configuration broadcast's
  east hop (about 20 buffers on 550 um), the far read-back, the AW address
  adder behind the lane select, and the read-back answer through the
  decoder (runs/top-place-9.rst, runs/top-place-11.rst). Placement moves a
  lot between runs that differ in one setting (`top-place-9`,
  `top-place-10`).
- The global route of `top-place-5` found no overflow in the spine, but 930
  edges over slice 0 on two nets whose repeaters stood in a column channel,
  and it put the long spine links on M2 to M4 (M6 carries 8%), not on M6 as
  the plan assumes. The AXI pins now sit beside the spine, so that no net
  needs to cross a slice. A global route probe of `top-place-11` was stopped
  after 56 minutes with overflow left around the fenced line buffers, whose
  clock nets lost their double-width rule (runs/top-place-11.rst).
- The top's clock tree reaches its registers at up to 667.4 ps at SS, 72 ps
  over the 595 ps cap (`top-place-11`). Spare flops hung on the merges'
  gated clocks had set the target at 815 ps (`top-place-9`); they are on the
  free-running clock now, and the AW and W registers of `m1_axi` at the west
  edge, the far end of the tree, set it.
- The slice's ECO stage (`make slice-eco`) closes the setup path by a
  threshold swap and the scan enable slew by five buffers, but its detailed
  route leaves 26 violations, so it fails and writes no result
  (runs/slice-eco-1.rst).
- The slice's registers are clocked 240 to 295 ps after its pin at SS, up to
  65 ps over the plan's 230 ps, and spread over 55 ps against the plan's 40 ps.
- `PARTITIONS` stays at 256. At the first synthesis 128 partitions came nearer
  the planned 28,000 cells per slice (37,434 against 45,124), but neither is
  near it. The switch would change the floorplan, the bench's partition count
  and the top, and was not made.
- The slice flushes a line within 8 cycles of its last append only while no
  append takes the line's banks. With uniform keys it took up to 10 cycles,
  because appends win every bank conflict (doc/design_review.rst, open
  weaknesses).
- Mutant survivors that no run catches: at the top, an inverted clock at one
  merge line-buffer gate (the data is steady for the whole cycle, so a
  zero-delay simulation cannot see it), the only survivor of the last draw,
  and in the draw before it the flush read's second queue slot (`~cfg_go`),
  which the last draw did not include; at the slice level, the egress beat toggle on a sent line
  (it changes `fl_data` only while `fl_valid` is low), LINES bit 28 (2^28
  lines) and the reset of the second slot's write flag, which the decoder's
  rest after each write makes unreachable from the top's ports.
- The check that the new configuration test catches the old decoder is a
  patch (tests/cases/decoder_no_rest.patch) applied by hand, not a target.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` signs a level off. It also uses OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with its built-in
slang front end, Verilator 5, OpenSTA (`sta`) for the flat checks, Icarus
Verilog for the four-state reset simulation, KLayout for the GDS, and rumur
(Debian package `rumur`) for `make model`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off checks lock, design, bench, coverage and mutants at both levels, the slice through global placement, `signoff --early` at both levels and the floorplan check |
| `make bench` | every testbench run on the RTL |
| `make model` | the protocol models (not in CI) |
| `make slice-place` | the slice through detailed placement, in build/rpu_slice |
| `make slice-abstract` | the slice's LEF and Liberty views, one corner per session |
| `make slice-final` | the slice through routing, extraction and GDS |
| `make top-place` | the top through placement, in build/rpu_top |
| `make sim-checks`, `make check-layout` | the project's own checks: scan shift, four-state reset, SLVT share, utilization, channels, flat timing, clock insertion |
| `make signoff` | every level to GDS, then `signoff` and the project's own checks (hours, outside CI) |

`build/` holds every result. Stages rebuild when the content of their inputs
changes, so a new checkout reuses an existing build folder.
