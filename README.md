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

![routed rpu_slice](runs/rpu_slice_route6_small.png)

The routed slice at 128 partitions (run `slice-route-6`,
runs/rpu_slice_route6.png): four line banks in two pairs facing their
18 um channels along the outer edge, the cursor memory at the east end, and
the logic band with every port on the edge that faces the spine. The routed
top of `top-route-9` is in runs/rpu_top_route9.png
(runs/rpu_top_route9_small.png at a quarter of the size): the north row of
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
| doc/design_review.rst | the review tables: the plan's (DR-1 to DR-17) and the B0 plan's (DR-18 to DR-32) |
| doc/eco.rst | the B0 revision: ECO A and ECO B, their cycles, tests and cells |
| doc/integration.rst | notes for the chip team and the memory controllers' owners: clock, AXI ports, power |
| runs/ | the run table and the records of the runs that decided something |

## Targets against results

Every figure names the run that made it (run `runs`). "Open" means not
measured yet. Figures that rest on the fakeram views are estimates, because
those views are typical only.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, 16 B rows, uniform keys | at least 7.95 rows per cycle | 8.000 sustained (65,536 rows, reads answered 41 cycles after the AR handshake, a 4,096-cycle window in the steady state); 8.000 at every seed 1 to 8 for read latencies up to 58 cycles, 7.877 at 59 and 7.758 at 60 | bench `workload` in `make bench`, `sustain-3` |
| Throughput, 32 B rows | 4 rows per cycle | 4.000 at each of the `rows32` run's eight key sets (six in window a, two in window b); window a (40,000 rows, job cycles 1,500 to 5,595, floor 16,368 appends): at least 16,383 appends over key sets 1 to 400, at least 16,381 with reads answered 58 cycles after the AR handshake; window b (200,000 rows, job cycles 40,000 to 44,095): 16,384 at key sets 1 to 100; window c (300,000 rows, 65,536 cycles, floor 262,128): 262,112 (3.9995) at key set 44, under the floor, and at least 262,143 at key sets 1 to 64 otherwise, mean 4.0000 | bench `rows32` in `make bench`, `sustain-3` |
| Flush queue peak, workload | below 32 | 29 | bench `workload` in `top-quick-dealer` |
| Bench on the RTL and the netlists | every run passes | 12 of 12 and the slice reset bench on the RTL, both revisions; `make bench` took 32.9 to 42.3 s of processor time over five runs against its own 40 s budget, over it in one (`done-delay-1`); every gate-level run on the slice's synthesized and routed netlists, with the top's RTL; the top's netlists not run | `make bench`, `slice-signoff-17` (gatesim) |
| Coverage, lines and branches | 90% at each level | top 100% and 99.39% (`top-quick-hurry`), slice 100% and 100% at 128 partitions (`slice-signoff-17`) | `top-quick-hurry`, `slice-signoff-17` |
| Mutants (30 drawn, 20 control) | 85% and 70% caught | top 29 of 30 and 20 of 20 (`top-quick-hurry`), slice 30 of 30 and 16 of 20 at 128 partitions (`slice-signoff-17`); the top's survivor is an inverted clock at a column buffer entry's gate, which has no test, as has the slice's flush read wait slot that an earlier draw left alive (see Known weaknesses) | `top-quick-hurry`, `slice-signoff-17` |
| Protocol models | no error, weak variants fail | passed | `make model` |
| Slice cells | the specification's setting of 76,000 (1.5 times allowed) | 39,843 synthesized, 49,227 routed at 128 partitions | `slice-route-6`, `slice-signoff-17` (size) |
| Top cells | the specification's setting of 102,000 (1.5 times allowed) | 83,724 synthesized with the dealers' column buffers (50,785 without), 136,312 instances after placement's repair | `top-route-11` |
| Slice setup slack at SS, placed | no worse than -47 ps | +34.60 ps at 128 partitions (+30.15 ps at 256); +3.50 ps after the tree | `slice-route-3`, `slice-place-2` |
| Top setup slack at SS, placed | no worse than -47 ps | with the column buffers moved, on `slice-route-6`'s views: -167.3 ps after the tree and -7.34 ps after its repair, hold -0.39 ps (`top-route-12`); before the move -232.3 ps and -24.8 ps, hold -1.26 ps (`top-route-11`); the placed figures were not read out; before them -26.7 ps placed at 128 partitions (`top-route-4`) and -0.87 ps after the tree, -48.1 ps on the global route (`top-route-6`) | `top-route-12`, `top-route-11`, `top-route-4`, `top-route-6` |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS at 128 partitions, 28 checks passed, the die-area goal among them, on the layout of the flush queue's moved line, with the top's RTL in its bench | `slice-signoff-17` |
| Top sign-off | SIGNOFF PASS | not signed off: the top with the column buffers (`top-route-11`) did not get past its global route; the last whole run (`top-signoff-8`, on `top-route-6`) ended in SIGNOFF OPEN with routing, ir, drc, lvs, slack, clocks and electrical open; on `top-route-9`, before any repair, a partial run found lvs clean and power passing, with slack (setup -84.4 ps, hold -108.4 ps) and slew (208 pins) open, and its routing, clocks and ir checks did not end | `top-signoff-8`, `top-signoff-9` |
| Slice setup and hold, routed, SS and FF | no miss | setup +2.4 ps at SS in func, hold +10.0 ps at FF | `slice-signoff-17` |
| Slice slew, routed | 320 ps at SS | none over (sign-off's electrical check passes) | `slice-signoff-17` |
| Slice DRC, LVS, routing, grid, structure, equivalence, gate-level bench | clean | clean on the repair result at 128 partitions | `slice-signoff-17` |
| Slice utilization | 46% (own tolerance 2 points) | 47.46% routed | `make check-utilization` on `slice-route-6` |
| Channels between slices | at most 12 um | 11.610 um at 128 partitions (11.934 um at 256) | `make check-channels` on `top-route-6` |
| Spine global route overflow | none | with the column buffers moved, 391 in 251 tiles in the placement's probe after the tree (route stage layers, 5 rounds), mostly at the AXI head's W register band (`top-place-17`); with them half way along their links 1,495 in 560 tiles, at x = 200 to 300 um (`top-route-11`); before them 0 on every layer at 128 partitions, with 13,986 nets of 100 um or more on M4 to M7 and a third of M4 kept from the global route (17,667 at 256, also 0) | `top-place-17`, `top-route-11`, `top-route-6`, `top-route-1` |
| Top detailed route | no violation | not run with the column buffers (the global route of `top-route-11` ended with overflow); before them 0 after passes 0 to 6 on `top-route-10` (before:  95 left after passes 0 to 6, 93 of them rectangle-only spots where cell pins land on the wide clock nets' M4; the router's next pass, on guide tiles, outgrew the machine's 47 GB on `top-route-8`); the repair stage's route not yet run | `top-route-10`, `top-route-9` |
| Slice clock insertion, skew | about 230 ps, 40 ps (plan) | every sink 201.0 to 232.3 ps at SS from the slice's pin, mean 220.5 ps, 31.3 ps of spread (103.3 ps before); port registers within 20.1 ps of their mean of 271.1 ps at SS | `slice-route-4`, `slice-signoff-10` |
| Clock insertion, skew, both levels | 595 ps, 100 ps at SS and FF | with the column buffers, estimated after the tree only: top registers 472.8 to 537.4 ps at WC with local nets at full resistance, 64.6 ps of skew (`top-route-12`; 470.7 to 525.0 ps and 54.3 ps on `top-route-11`); missed at SS on `top-route-9`: up to 611.3 ps with 103.4 ps of skew, which is the spread of the top's own registers (468.5 to 571.9 ps), each slice within 33.4 ps; FF passes (439.8 ps, 87.3 ps) | `make check-clock-insertion` on `top-route-9` |
| SLVT share | at most 35% | slice 5.25% (repair result), top 10.01%, overall 6.23% at 128 partitions | `make check-slvt` on `slice-route-3`, `top-route-6` |
| Static IR drop | 1.0% slice, 2.0% top | slice 0.25%; top VDD 1.80% in the drop analysis's log on `top-route-9`, whose ir check gave no verdict before the run was stopped (2.0844% and failing on `top-route-6`) | `slice-signoff-17`, `top-signoff-9`, `top-signoff-8` |
| Scan shift, every chain | shifts its length | passes: the slice's 8 chains on `slice-route-6` (longest 1,126); the top's 16 on `top-route-6` | `make scan-shift-slice` on `slice-route-6`, `make scan-shift` on `top-route-6` |
| Four-state reset | no control output unknown | passes on the slice of `slice-route-6` and on the top of `top-route-6` | `make four-state-slice` on `slice-route-6`, `make four-state` on `top-route-6` |
| Flat timing across the levels | clean, setup at SS, hold at SS and FF | not run on the mended top; hold at SS is now judged and has no figure yet; on `top-route-6`: func SS -28.0 ps (25 endpoints), func FF hold -43.6 ps (5,857), shift SS +5,981.3 ps, shift FF hold -92.3 ps (5,918) | `make check-flat-timing` on `top-route-6` |
| Scan enable arrival | the tester's 2.5 ns, the arrival and SE setup within one 10 ns shift cycle | passes on `top-route-9`: the latest SE pin at 1,067.6 ps, 3,631.3 ps of the 10,000 ps needed, spread 499.2 ps (10,616.6 ps on `top-route-6`); not yet run on a repaired top | `make check-scan-enable` on `top-route-9` |
| JOB_DONE after the last B response | the interface: offered 15 `core_clk` cycles after it, the header on `rsp_*` 19.06 to 20.31 ns after it at the nominal clocks | 19.378 to 20.229 ns over four equal jobs in each of seeds 1, 2, 3 and 6 of the `config` run (19.441 to 20.066 ns at seed 6, the run of `make bench`) | bench `config`, `done-delay-1` |
| Flush bound | 8 cycles from a line's last append, with nothing else pending | 5 cycles on every slice, at both lines, 16 B and 32 B rows; an assertion checks it in every RTL run | bench `cursors` |
| B0 throughput, 16 B rows | at least 7.95 rows per cycle | 8.000 sustained at seed 1 on the B0 RTL, 8.000 at seeds 1 to 8 up to 58 cycles of read latency; 32 B rows: 16,384 appends at key sets 1 to 300 of window a and 1 to 100 of window b, at least 262,143 at key sets 1 to 64 of window c | `make bench-b0`, `sustain-3` |
| B0 slice round | at most 1% of the instances moved, no clock cell changed, equal to the B0 RTL | 0 of 42,405 moved, 583 cells added and 177 removed, clock tree unchanged, sign-off's equiv and frozen pass on the edited database; its route has not finished, and setup reads -280.0 ps on the yield path before it | `slice-b0-1` |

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
(run `slice-place-3`). The slice outline is now 211.734 by 133.92 um, and
the top die follows from it at 943.488 by 468.72 um. Every layout figure
below that names a run before `slice-place-3` was made at 256 partitions.

A second change joins the merges' picks in a chain from the east (the merge
and its lane), in place of one AND gate per bit beside the W registers,
because two thirds of the first detailed route's violations lay where the
four picks of each port ran west side by side (runs `top-route-2` and
`top-route-3`). The function is unchanged: the bench and the mutants
pass as before.

A third change registers each merge's idle term in the merge, and delays job
control's other completion terms by one register to match, because the
merges' idle AND tree and the wire to job control missed placed timing by
155.6 ps on `top-route-3` (run `top-route-4`). Every completion term lags
by one cycle more, so a job completes one cycle later; the bench and the
mutants pass (`top-quick-idle`).

A fourth change adds an assertion to `rpu_slice`, because the interface's
Latency section promises that a line completing with no other flush or
append pending shows `fl_valid` within 8 cycles, the top's write credits
rely on it, and no test measured it. Synthesis ignores the assertion, so the
slice's netlist is unchanged. It fires in every RTL run of every slice, and
the `cursors` run also makes the case on every slice at both lines, with
16 B and 32 B rows: every line flushes 5 cycles after its last append
(run `slice-route-4`).

A fifth set of changes mends five faults that tests showed, all but the
last at the top, and each with a bench run that failed before it:

- The decoder refuses every SLICE_WR to `CONTROL` or `ROWS` with ERROR 5,
  because a SLICE_WR of `ROWS` started a slice job that no JOB owned, and a
  later JOB then lost that slice's rows and reported success (`config`).
- The response packer gives a tie between a decoder response and
  `JOB_DONE` to the decoder, because a STATUS that saw the job running, or
  ERROR 2 for a JOB that met it, left after `JOB_DONE` (`config`).
- The response output register loads only with a word to show, because it
  sampled the FIFO entry that `core_clk` was writing next, against the
  reason that the crossing table gives.
- The merge returns a line's first flush credit with its record of the
  send, offers a line in the cycle in which its second beat arrives and
  offers a slice's other line in the cycle after a send, because each
  credit was away eight cycles, with no slack for a line that waits for the
  port: the sustained `workload` read 7.931 to 7.976 (`sustain-1`).
- The flush-bound assertion of `rpu_slice` counts only lines whose eight
  cycles ran out of reset, because it fired after a legal short slice reset
  (the slice reset bench). Synthesis ignores it, and the rebuilt slice
  repeats `slice-route-4` exactly (`slice-route-5`).

A sixth change gives each slice a column buffer of six R beats in its
port's dealer, in place of one staging register behind a skid buffer that
the port's four slices shared, and sends each column beat on a credit of its
own straight from the buffer, so that a column credit is away five cycles,
not eight. A slice that stalled on a busy line held the head of the skid
buffer and so RREADY for its port's other slices, and with the credit loop
exactly at a slice's rate no lost cycle was ever made up: 32 B rows read
3.984 to 3.988 rows per cycle at the `rows32` run's six key sets, 35 of 200
key sets under its floor (`sustain-2`). Now every one of 400 key sets holds
its floor. The buffers take the top's synthesis from 50,785 to 83,724 cells
(`top-route-11`).

A seventh change lets the slice's flush queue move the line that a stalled
row waits for to its head. In queue order a row on a busy line waited about
four cycles for each line queued ahead of it, up to 100 cycles in long jobs,
longer than the column buffer covers, so its port lost R cycles for good: in
window b of the `rows32` run (job cycles 40,000 to 44,095 of 200,000 rows)
6 of key sets 1 to 48 were under the floor on the base revision and 5 on B0,
worst 16,315 appends, and in window c (65,536 cycles of 300,000 rows) 55 of
64 (`sustain-3`). Now each key set of windows a and b holds 16,384 or 16,383 at 41 cycles
appends, and one key set of window c stays under its floor. The slice's
synthesis grows from 37,704 to 39,843 cells (`slice-route-6`).

The B0 patches apply to the mended RTL unchanged, and the B0 bench passes.
The slice's B0 round and the top's repair and B0 rounds still apply to the
rebuilt layouts, so no ECO script was retired.

## Status

The slice's SIGNOFF PASS is `slice-signoff-17`, on the RTL of main. The top
and the B0 revision are not signed off, and release 1.0 is not declared.

- `rpu_slice` is the layout of `slice-route-6`, rebuilt from synthesis for
  the flush queue's moved line. It passes all 28 checks of sign-off with the
  top's RTL in its bench, and the slice's own scan shift, four-state reset
  and utilization checks.
- `rpu_top` carries the dealers' column buffers and reads the slice's views,
  so it must be rebuilt from synthesis on `slice-route-6`'s views. Its last
  layout with a global route, `top-route-11`, ended that route with 1,495 of
  overflow in 560 tiles where slice 1's column buffer, half way along its
  link, ended at the lanes' crossing of the spine, so the detailed route, the
  flat checks, the repair stage and sign-off did not run. The column buffers
  of slices 0 and 1 now stand over their column pins and those of slices 2
  and 3 together, which cut the placement's probe overflow after the tree
  from 1,592 to 391 (`top-place-17`, runs/rpu_top_place17.png). `top-route-12`
  rebuilt the top with them on `slice-route-6`'s views: 83,724 cells
  synthesized, its tree built with setup -7.34 ps and hold -0.39 ps after the
  tree's repair and 64.6 ps of both-level skew estimated, and its global
  route did not end before the session's runs were stopped, so it has no
  overflow figure.
- The B0 revision's bench passes on the mended RTL. The slice's ECO round is
  edited and proven on `slice-route-4`'s layout (`slice-b0-1`) but not
  routed, and it has not run on `slice-route-6`; the top's round, B0's
  sign-off and its hand-off have not run.
- No ECO script or patch is retired: the slice's B0 round and the top's
  repair and B0 rounds act on whichever routed databases the flow gives
  them, and none has run on `slice-route-6` or a top built on it.

Every open item is a row in signoff/pending, with its figure and run.

## Known weaknesses

- Two mutants that sign-off drew on the top survive with no test: the
  slice's flush read taking a second cursor access into its first wait slot
  (`rpu_flush_read.sv`, `push_slot` with `cfg_go` stuck at 1), which needs a
  cursor access held by a flush of the same partition while a second one
  arrives, and an inverted clock at a column buffer entry's gate, whose
  entry then loads the same head beat half a cycle earlier and is equal
  cycle for cycle in a simulation without delays.
- The column buffers' depth of six R beats was chosen by measurement over
  key sets 1 to 400, when a row could still wait behind the whole flush
  queue. Since the queue moves a waited-for line to its head, two beats hold
  every key set of windows a and b that they ran, so the bench does not tell
  two beats from six (`make bench-dealer-case` passes its run). No proof
  bounds the wait on a busy line or the depth that every job needs.
- A slice whose flush queue stays at its threshold of 29 takes rows only at
  its share of the port, and a stall in that time fills its column buffer:
  window c of key set 44 reads 3.9995 rows per cycle (`sustain-3`).
- The depth comparisons ran on copies of the dealer outside the repository,
  except the two-beat copy of `make bench-dealer-case`.
- The merge's early offer relies on the slice sending a line's second beat
  in the cycle after the first; an assertion checks it in RTL runs, but no
  formal proof covers it.
- ROWS bits 30 and 31 cannot be reached from the top's bench.
- The bench's processor time varies on this machine by more than its margin
  under the 40 s budget: `make bench` took 32.9 to 42.3 s over five runs and
  `make bench-b0` 33.0 to 40.7 s over four, each over the budget once, with
  the unchanged `rows32` run alone at 14.0 to 18.8 s (`done-delay-1`).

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
| `make bench-sweep-32b`, `make bench-sweep-16b` | the sustained throughput over key sets (32 B rows, `SWEEP_KEYSETS`, in window `SWEEP_32B_WINDOW` a, b or c) or seeds and read latencies (16 B rows); `make bench-b0-sweep-32b` and `make bench-b0-sweep-16b` on the B0 sources (not in CI) |
| `make bench-hurry-case` | the `rows32` run on a flush queue in plain order, which must fail (not in CI) |
| `make bench-dealer-case` | the `rows32` run on a column buffer of two beats, which was to fail and now passes (listed in signoff/pending, not in CI) |
| `make model` | the protocol models (not in CI) |
| `make slice-place` | the slice through detailed placement, in build/rpu_slice |
| `make slice-abstract` | the slice's LEF and Liberty views, one corner per session |
| `make slice-final` | the slice through routing, extraction and GDS |
| `make top-place` | the top through placement, in build/rpu_top |
| `make top-final` | the top through its tree, the route stage (flow/rpu_top/route.mk), fill, extraction and GDS |
| `make top-final-image` | a picture of the final top with its wires |
| `make top-repair` | the repair round on the final top (flow/rpu_top/repair.mk), as variant repair; sign-off reads it with `-D top_results=build/rpu_top/results/asap7/rpu_top/repair` |
| `make slice-b0`, `make top-b0` | the B0 rounds on the routed slice and top (doc/eco.rst), as variant b0, signed off with signoff/rpu_slice_b0.toml and signoff/rpu_top_b0.toml |
| `make sim-checks`, `make check-layout` | the project's own checks: scan shift, four-state reset, SLVT share, utilization, channels, flat timing, clock insertion |
| `make signoff` | every level to GDS, then `signoff` and the project's own checks (hours, outside CI) |
| `make handoff` | the views for the chip team in build/handoff/REVISION, for base and b0: both levels' GDS, netlists, SPEF and SDC in func and shift, the slice's LEF and Liberty, and a manifest; `make handoff-base` writes base alone |

`build/` holds every result. Stages rebuild when the content of their inputs
changes, so a new checkout reuses an existing build folder.
