# Jollytail-RPU

Jollytail-RPU is the radix partitioner and row packer of a query offload chip.
It reads up to four 64-bit columns of a table over two 512-bit AXI4 manager
ports, takes an 8-bit radix of each row's key (optionally after an XOR fold),
and packs the rows into 64 B lines per partition, which it writes back at a
cursor per partition. It is built in ASAP7 at 1.0667 GHz as two levels:
`rpu_top`, which the chip instantiates, and `rpu_slice`, a hardened partition
that the top places eight times around a spine. Each slice holds eight
`fakeram_256x128` line banks and one `fakeram7_256x32` cursor memory.

![placed rpu_top](runs/rpu_top_placed_small.png)

The placed top (run `top-place-1`): the north row of slices (R0) and the south
row (MX) flank the spine, with the AXI head in the west strip. Each slice
(runs/rpu_slice_placed.png) holds four pairs of line banks facing their 18 um
channels along its outer edge, the cursor memory at its east end, and every
port on the edge that faces the spine.

## Documents

| Document | Content |
|---|---|
| doc/plan.rst | the specification's plan: data flow, slice pipeline, top units, floorplan, clocks, budgets |
| doc/interface.rst | ports, registers, packets, credits, resets and every case where requests meet |
| doc/models.rst | the two flush protocol models and their findings |
| doc/design_review.rst | the review table, DR-1 to DR-17 |
| runs/ | the run table and the records of the runs that decided something |

## Targets against results

Every figure names the run that made it (runs/runs.rst). "Open" means not
measured yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, 16 B rows, uniform keys | at least 7.95 rows per cycle | 8.000 | bench `workload` |
| Throughput, 32 B rows | 4 rows per cycle | 4.010 | bench `rows32` |
| Flush queue peak, workload | below 32 | 29 | bench `workload` |
| Bench on the RTL | every run passes | 12 of 12 | `make bench`, `signoff --only bench` |
| Mutants (30 drawn, 20 control) | 85% and 70% caught | passed at both levels, survivors listed below | `signoff --only mutants` |
| Protocol models | no error, weak variants fail | passed | `make model` |
| Slice cells | planned 28,000 (locked planned size 56,000) | 45,124 synthesized (45,137 on the final RTL in CI) | `slice-synth-2` |
| Top cells | planned 17,000 (locked planned size 34,000) | 98,364 synthesized | `top-synth-1` |
| Slice setup slack at SS, placed | no worse than -47 ps | +0.04 ps | `slice-place-1` |
| Top setup slack at SS, placed | no worse than -47 ps | -761.8 ps (missed) | `top-place-1` |
| Slice utilization | 46% routed | 43.4% placed | `slice-place-1` |
| Channels between slices | at most 12 um | 12 um drawn | `top-place-1` |
| Spine global route overflow | none | 0 in the spine, 10,189 on M2 over slices 0 and 4 | `top-place-1` |
| Clock insertion, skew | 595 ps, 100 ps at SS and FF | open (no tree yet) | |
| SLVT share | at most 35% | open | |
| Static IR drop | 1.0% slice, 2.0% top | open | |
| Setup and hold after routing, DRC, LVS | clean | open (not routed) | |

## Status

The design is not signed off. Both levels are synthesized and placed at full
size; the clock trees, routing, GDS and the full `signoff run` are the next
work. What is open now:

- The placed top misses timing by 761.8 ps at SS (`top-place-1`). The AXI
  ready inputs arrive at 420 ps and then enable the merge's 512-bit W and AW
  registers, and the reset pins pass gates before their fan-out; both need
  RTL changes (runs/top-place-1.rst).
- The top synthesizes to 98,364 cells against a locked planned size of
  34,000 (the size check allows 1.5 times that). The merge's two 64 B line
  buffers per slice, the dealer's staging registers and skid buffers and the
  spine stages hold about 24,500 flip-flops, and each flip-flop with an enable
  costs about two gates. This is listed in signoff/pending.
- `PARTITIONS` stays at 256. At the first synthesis 128 partitions came nearer
  the planned 28,000 cells per slice (37,434 against 45,124), but neither is
  near it. The switch would change the floorplan, the bench's partition count
  and the top, and was not made in this pass.
- The slice flushes a line within 8 cycles of its last append only while no
  append takes the line's banks. With uniform keys it took up to 10 cycles,
  because appends win every bank conflict (doc/design_review.rst, open
  weaknesses).
- Mutant survivors that no run catches yet: at the top, the column of an odd
  ingress entry (`rpu_ingress.sv`, read pointer bit 0), which cannot change any
  port because the dealer always sends both halves of an R beat back to back,
  and the configuration queue's second slot in `rpu_flush_read.sv`
  (`~cfg_go`), which needs two cursor accesses closer together than the
  command stream delivers. At the slice level, the busy term of the flush
  arbiter, bit 22 of a queued cursor write, the egress beat toggle on a sent
  line, and high bits of the LINES and ROWS counters. Each needs a
  slice-level bench or a longer job; none is covered yet.
- The four-state reset simulation, the scan shift simulation, flat timing and
  the insertion, SLVT, utilization and channel scripts are not written yet.
- Coverage is not measured yet.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` signs a level off. It also uses OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with its built-in
slang front end, Verilator 5, and rumur (Debian package `rumur`) for
`make model`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off checks lock, design, bench and mutants at both levels, the slice through global placement, `signoff --early` at both levels and the floorplan check |
| `make bench` | every testbench run on the RTL |
| `make model` | the protocol models (not in CI) |
| `make slice-place` | the slice through detailed placement, in build/rpu_slice |
| `make slice-abstract` | the slice's LEF and Liberty views, one corner per session |
| `make top-place` | the top through placement, in build/rpu_top |

`build/` holds every result. Stages rebuild when the content of their inputs
changes, so a new checkout reuses an existing build folder.
