# Jollytail-RPU

Jollytail-RPU is the radix partitioner and row packer of a query offload chip.
It reads up to four 64-bit columns of a table over two 512-bit AXI4 manager
ports, takes a 7-bit radix of each row's key (optionally after an XOR fold),
and packs the rows into 64 B lines per partition, which it writes back at a
cursor per partition. It is built in ASAP7 at 1.0667 GHz as two levels:
`rpu_top`, which the chip instantiates, and `rpu_slice`, a hardened partition
that the top places eight times around a spine. Each slice serves 128
partitions (`PARTITIONS`) and holds four `fakeram_256x128` line banks and one
`fakeram7_256x32` cursor memory.

![routed rpu_slice](runs/rpu_slice_routed_small.png)

The routed slice at 128 partitions (run `slice-route-3`,
runs/rpu_slice_routed.png): four line banks in two pairs facing their
18 um channels along the outer edge, the cursor memory at the east end, and
the logic band with every port on the edge that faces the spine. The routed
top of `top-route-3` is in runs/rpu_top_route3.png
(runs/rpu_top_route3_small.png at a quarter of the size): the north row of
slices (R0) and the south row (MX) flank the spine, with each slice's line
buffers and staging registers fenced along it and the AXI head and the
command path at the west end. The first routed top, at 256 partitions, is in
runs/rpu_top_route2.png.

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
| Throughput, 16 B rows, uniform keys | at least 7.95 rows per cycle | 7.998 at 128 partitions (8.000 at 256) | bench `workload` in `top-quick-128` |
| Throughput, 32 B rows | 4 rows per cycle | 3.997 at 128 partitions, 0.1% under (4.010 at 256) | bench `rows32` in `top-quick-128` |
| Flush queue peak, workload | below 32 | 29 at 128 and at 256 | bench `workload` in `top-quick-128` |
| Bench on the RTL and the netlists | every run passes | 12 of 12 on the RTL with the chained picks; every run on the slice's synthesized and routed netlists at 128 partitions | `top-quick-chain`, `slice-signoff-8` (gatesim) |
| Coverage, lines and branches | 90% at each level | top 100% and 99.58%, slice 100% and 100% (at 128) | `top-quick-chain`, `slice-signoff-8` |
| Mutants (30 drawn, 20 control) | 85% and 70% caught | top 28 of 30 and 20 of 20, slice 30 of 30 and 16 of 20 (at 128) | `top-quick-chain`, `slice-signoff-8` |
| Protocol models | no error, weak variants fail | passed | `make model` |
| Slice cells | locked planned size 56,000 (1.5 times allowed) | 37,704 synthesized, 43,381 routed at 128 partitions (45,128 synthesized at 256) | `slice-route-3`, `slice-signoff-8` (size) |
| Top cells | locked planned size 34,000 (1.5 times allowed) | 50,505 synthesized, 79,963 placed at 128 partitions with the chained picks (50,594, 85,472 and 93,062 routed at 256) | `top-route-3`, `top-route-2` |
| Slice setup slack at SS, placed | no worse than -47 ps | +34.60 ps at 128 partitions (+30.15 ps at 256); +3.50 ps after the tree | `slice-route-3`, `slice-place-2` |
| Top setup slack at SS, placed | no worse than -47 ps | missed: -155.6 ps at 128 partitions, one endpoint (a merge's `complete_q` through the idle AND tree into job control's `near_idle_q`); -2.36 ps after the tree's repair, -63.4 ps on the global route after its repair (3 endpoints). At 256: -75.1 ps (`top-place-16`), -35.6 ps (`top-place-15`) | `top-route-3` |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS at 128 partitions, 27 checks passed, 7 not applicable (frozen, antenna, rebuilt, levels, goals, faults, and record, which the run wrote) | `slice-signoff-8` |
| Slice setup and hold, routed, SS and FF | no miss | setup +7.8 ps, hold +5.4 ps after the ECO stage (-5.4 ps in the ECO stage's own timing before it) | `slice-route-3`, `slice-signoff-8` |
| Slice slew, routed | 320 ps at SS | none over after the ECO stage (77 pins over, worst 363.1 ps, before it) | `slice-route-3`, `slice-signoff-8` |
| Slice DRC, LVS, routing, grid, structure, equivalence, gate-level bench | clean | clean on the ECO result at 128 partitions | `slice-signoff-8` |
| Slice utilization | 46% (own tolerance 2 points) | 46.23% routed (ECO result) at 128 partitions; 44.1% at global placement | `make check-utilization` on `slice-route-3`, `make slice-check` in `slice-place-3` |
| Channels between slices | at most 12 um | 11.610 um at 128 partitions (11.934 um at 256) | `make check-channels` on `top-route-3` |
| Spine global route overflow | none | 0 on every layer at 128 partitions, with 13,022 nets of 100 um or more on M4 to M7 (17,667 at 256, also 0) | `top-route-3`, `top-route-1` |
| Top detailed route | no violation | 58,266 violations left after the first pass (the stage ends there), nearly half in the line-buffer fences' band of the spine's west 400 um; 73,784 at 256 partitions | `top-route-3`, `top-route-2` |
| Slice clock insertion, skew | about 230 ps, 40 ps (plan) | port registers at a mean of 251.3 ps at SS, within 36.2 ps of it, and 161.1 ps within 43.6 ps at FF, at 128 partitions; at 256, registers at 240 to 295 ps at SS | `slice-signoff-8`, `slice-signoff-1` |
| Clock insertion, skew, both levels | 595 ps, 100 ps at SS and FF | missed at 128 partitions: 371.0 to 639.9 ps, skew 196.7 ps at SS; 268.7 to 459.8 ps, skew 139.6 ps at FF (flat, every register and macro pin of both levels); 762.4 ps and 266.1 ps at SS on the first routed top | `make check-clock-insertion` on `top-route-3`, `top-route-2` |
| SLVT share | at most 35% | slice 5.25% (ECO result), top 10.45%, overall 6.32% at 128 partitions | `make check-slvt` on `slice-route-3`, `top-route-3` |
| Static IR drop | 1.0% slice, 2.0% top | slice 0.33% at 128 partitions; top not measured (the ir check stopped on the spare cells' unjoined supply pins in `top-signoff-3`) | `slice-signoff-8` |
| Scan shift, every chain | shifts its length | passes: the slice's 8 chains (longest 1,125 flops) and the top's 16 (longest 8,993), on the routed top at 128 partitions | `make scan-shift` on `slice-route-3`, `top-route-3` |
| Four-state reset | no control output unknown | passes on the same databases (15 control outputs of the top known in all 117 samples) | `make four-state` on `slice-route-3`, `top-route-3` |
| Flat timing across the levels | clean | missed at 128 partitions: func SS -29.6 ps (8 endpoints, merge 0's W data and lane selects), func FF hold -53.3 ps (4,499 endpoints, the dealers' spare data first), shift SS +5,919.6 ps, shift FF hold -289.4 ps (121; the response FIFO's pointers into their synchronizers). On the first routed top: func SS -273.3 ps (786 endpoints) | `make check-flat-timing` on `top-route-3`, `top-route-2` |

## RTL freeze

The RTL was frozen at commit 7113854, the RTL of `top-place-14` to
`top-place-16`, `top-route-1`, `top-route-2` and `slice-signoff-6`. The
floorplan then had the slice outline of 265.842 by 166.86 um and the top die
of 1,159.92 by 534.6 um (four columns of slices in two rows about a 200 um
spine, with the 60 um west strip and 12 um channels). Each RTL change since
needs a reason from a report, a review or a failing test, and is recorded in
runs/.

One change followed, at commit 7d956b8: `PARTITIONS` is 128, because 128
partitions came nearer the planned 28,000 cells per slice at the first
synthesis (37,434 against 45,124), and the slice then holds four data macros
(runs/slice-place-3.rst). The slice outline is now 211.734 by 133.92 um, and
the top die follows from it at 943.488 by 468.72 um. Every layout figure
below that names a run before `slice-place-3` was made at 256 partitions.

A second change joins the merges' picks in a chain from the east (the merge
and its lane), in place of one AND gate per bit beside the W registers,
because two thirds of the first detailed route's violations lay where the
four picks of each port ran west side by side (runs/top-route-2.rst,
runs/top-route-3.rst). The function is unchanged: the bench and the mutants
pass as before.

## Status

The design is not signed off as a whole, but the slice is: the full
`signoff run` of its ECO result at 128 partitions ended in SIGNOFF PASS
(`slice-signoff-8`: 27 checks passed, 7 not applicable), after a run that
failed only `record`, whose figures were still those of 256 partitions
(`slice-signoff-7`). The slice was rebuilt at 128 partitions with the
committed flow (`slice-route-3`): its detailed route ended clean in 31
minutes, and its ECO stage took setup from -5.4 to +4.2 ps and the pins over
the slew limit from 77 to none (runs/slice-route-3.rst).

The top was rebuilt on the slice's new views with the merges' picks chained
(`top-route-3`, runs/top-route-3.rst): placed on its designed floorplan,
its own clock tree built, routed globally with no overflow, routed in detail
for one pass, which leaves violations, then filled, extracted and streamed
out with the eight ECO slices. The first top, at 256 partitions, went
through every stage to GDS once (`top-route-2`) and through sign-off
(`top-signoff-1` to `top-signoff-3`). What is open now:

- The top at 128 partitions has not been through a whole sign-off run.
  `top-signoff-4`, every check but drc on `top-route-3`, had passed lock,
  size, design, bench, structure, equiv, coverage, gatesim, rtl, mutants
  and placement, and failed grid, when this was written; its other checks
  had not ended. Every top sign-off figure in this list that names
  `top-signoff-1` to `top-signoff-3` is of the first top, at 256
  partitions.
- The top's detailed route stops after its first pass, which left 58,266
  violations on `top-route-3` (1 h 8 min on 14 threads), against 73,784 on
  `top-route-2`. The report lists 51,349 of them (at most 10,000 of a kind):
  47% lie in the line-buffer fences' band of the spine's west 400 um (40 to
  85 um off its centre line), 18% in the west strip, 10% near the centre
  line and 17% in the stage bands, so the violations now follow the fences
  themselves rather than the bands beside the slices' port edges. The
  chained picks and the moved line-buffer fences took the spine's long nets
  from 17,667 to 13,022 and the setup miss on the global route from -475.2
  to -63.4 ps, but not the router's violations to a count that it converges
  from in a few passes.
- The placed top misses the 47 ps allowed at placement: -155.6 ps on one
  path, a merge's idle term through job control's AND tree into
  `near_idle_q` (`top-route-3`); the tree's repair took it to -2.36 ps and
  the global route's repair left -63.4 ps on three endpoints. Registering
  each merge's idle term in the merge is the fix, an RTL change.
- Flat timing on the routed top at 128 partitions (`top-route-3`) misses
  by less: -29.6 ps of setup at SS in func on 8 endpoints (merge 0's W data
  and lane selects), against -273.3 ps on 786 on `top-route-2`. Hold misses
  by -53.3 ps at FF in func (4,499 endpoints, worst the dealers' spare data
  registers) and by -289.4 ps in shift (121 endpoints, the response FIFO's
  read pointer into its synchronizer's first stage, with `sched_clk`'s tree
  about 250 ps ahead of `core_clk`'s). The route stage repairs no hold, and
  the top has no ECO stage yet.
- Clock insertion and skew, flat on the routed top at 128 partitions: up
  to 639.9 ps with 196.7 ps of skew at SS, and 139.6 ps of skew at FF,
  against 595 and 100 ps (762.4 and 266.1 ps on `top-route-2`). The tree
  builder's own estimate before routing was 566.1 ps with 44.2 ps of skew;
  where the routed top departs from it has not been traced yet.
- The rows along the die's south and north edges stay, with their cells'
  VSS rails half outside the die, which the grid check failed on the first
  top (96 cells, `top-signoff-1`): destroying the rows broke the
  legalizer's region check (DPL-0008), and blocking them made the global
  placer diverge (runs/top-route-3.rst). On `top-route-3` the grid check
  finds 93 such pins and shapes cut off from VSS, and the spare cells'
  supply pins, 160 on no net on the first top, now pass (`top-signoff-4`,
  a run of every check but drc that had not ended when this was written).
- The flow now buffers `test_mode` (13.59 ns of slew on the first top,
  `top-signoff-3`) and repairs slew on the global route's wires with 10%
  margins; sign-off has not yet read the electrical check on a top built so.
- The scan enable's fan-out at the top is built by the placer's repair as a
  chain of buffers (about 150 on `top-route-1`, 10.2 ns from the pin), which
  only the flow times, since sign-off holds the enable constant.
- Sign-off's drc check has not run to its end at the top: it cuts 1,253
  windows of 10 um on the first top, about four hours with 10 jobs.
- The slice flushes a line within 8 cycles of its last append only while no
  append takes the line's banks. With uniform keys it took up to 10 cycles,
  because appends win every bank conflict (doc/design_review.rst, open
  weaknesses).
- Mutant survivors that no run catches: at the top, in the last draw (RTL
  with the chained picks, `top-quick-chain`), an inverted clock at one merge line-buffer gate (the
  data is steady for the whole cycle, so a zero-delay simulation cannot see
  it) and fetcher 1's done flag held high in job control's near idle term
  (a slice stays busy until its rows arrive, which keeps the job open; a
  run that holds `m1_axi` ARREADY low for 900 cycles from a job's start was
  added and does not catch it); in an earlier draw the flush read's second
  queue slot (`~cfg_go`), which the last draws did not include; at the slice level, the egress beat toggle on a sent line
  (it changes `fl_data` only while `fl_valid` is low), LINES bit 28 (2^28
  lines) and the reset of the second slot's write flag, which the decoder's
  rest after each write makes unreachable from the top's ports. At 128
  partitions the slice's draw also left the write of a transpose half's
  upper rows held on for the lower beat, which the two beats' fixed order
  hides at the ports (runs/slice-place-3.rst).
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
| `make top-final` | the top through its tree, the route stage (flow/rpu_top/route.mk), fill, extraction and GDS |
| `make top-final-image` | a picture of the final top with its wires |
| `make sim-checks`, `make check-layout` | the project's own checks: scan shift, four-state reset, SLVT share, utilization, channels, flat timing, clock insertion |
| `make signoff` | every level to GDS, then `signoff` and the project's own checks (hours, outside CI) |

`build/` holds every result. Stages rebuild when the content of their inputs
changes, so a new checkout reuses an existing build folder.
