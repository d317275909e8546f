Runs
====

Each row is a run that decided something. Timing is at SS (0.63 V, 100 C)
with 5% OCV on cells and nets, 10% on the fakeram instances, 30 ps setup
uncertainty. Runs before the clock tree use ideal clocks; from ``slice-cts``
on the tree is built and the wires are estimated from placement. Hold is at
FF. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - slice-synth-1
     - rpu_slice
     - synthesis, first RTL
     - -
     - -
     - -
     - -
     - -
     - 18,105
     - 52,255 (44,466 at 128 partitions)
   * - slice-synth-2
     - rpu_slice
     - synthesis, one-hot read multiplexers
     - -
     - -
     - -
     - -
     - -
     - 17,669
     - 45,124 (37,434 at 128 partitions)
   * - slice-place-0
     - rpu_slice
     - detailed placement, stock repair
     - -50.1
     - -2,004
     - -
     - 0
     - -
     - 18,829
     - 49,529
   * - slice-place-1
     - rpu_slice
     - detailed placement, added setup repair
     - +0.04
     - 0
     - -14.6
     - 0
     - -
     - 18,829
     - 49,529
   * - bench-1
     - rpu_top
     - RTL bench, twelve runs
     - -
     - -
     - -
     - -
     - -
     - -
     - 8.000 rows per cycle, queue peak 29
   * - top-synth-1
     - rpu_top
     - synthesis, slices as black boxes
     - -
     - -
     - -
     - -
     - -
     - 162,000 with the slices
     - 98,364 (25,064 flip-flops)
   * - top-place-1
     - rpu_top
     - detailed placement
     - -761.8
     - -1,466,909
     - +15.3
     - 10,189 (0 in the spine)
     - -
     - die 1,160 x 535 um
     - 98,364 synthesized
   * - slice-cts-0
     - rpu_slice
     - stock clock tree (trial)
     - -
     - -
     - -
     - -
     - -
     - -
     - registers at 600 to 673 ps
   * - slice-cts-2
     - rpu_slice
     - own clock tree and repair
     - -60.0
     - -60.0
     - +4.5
     - -
     - -
     - -
     - registers at 295 to 325 ps, 2,437 hold buffers
   * - top-synth-2
     - rpu_top
     - synthesis, clock-gated data registers
     - -
     - -
     - -
     - -
     - -
     - -
     - 49,143 (25,132 flip-flops)
   * - top-place-2
     - rpu_top
     - detailed placement
     - -575.2
     - -336,227
     - +6.4
     - -
     - -
     - -
     - 85,664 placed
   * - top-synth-3
     - rpu_top
     - synthesis, nine-lane merge pick
     - -
     - -
     - -
     - -
     - -
     - -
     - 49,626
   * - top-place-3
     - rpu_top
     - detailed placement
     - -557.8
     - -253,685
     - +7.5
     - -
     - -
     - -
     - 84,008 placed
   * - slice-route-1
     - rpu_slice
     - detailed route, fill, GDS
     - -17.9 (flow report)
     - -17.9
     - -12.3
     - 0
     - 0 (router)
     - 19,318 with macros
     - 53,140
   * - slice-signoff-1
     - rpu_slice
     - full signoff run
     - -24.0
     - -24.0
     - -7.0
     - -
     - clean (drc)
     - 7,574 cells, 11,587 macros
     - 45,128 synthesized
   * - slice-signoff-2
     - rpu_slice
     - full signoff run, --record
     - -24.0
     - -24.0
     - -7.0
     - -
     - clean (drc)
     - 7,574 cells, 11,587 macros
     - 25 checks pass; slack and electrical open
   * - top-place-4
     - rpu_top
     - detailed placement, then the top's clock tree
     - -419.0 (-582.1 after the tree)
     - -162,009
     - -2.8 (-51.5 after the tree)
     - -
     - -
     - -
     - 82,679 placed
   * - top-place-5
     - rpu_top
     - detailed placement with the AXI head and hop fences, then the tree
     - -1,141.8 (-652.8 after the tree)
     - -479,126
     - -2.7 (-52.0 after the tree)
     - -
     - -
     - -
     - 95,599 placed
   * - top-place-6
     - rpu_top
     - detailed placement with the hop fences only, 4 threads
     - -664.3
     - -320,468
     - -
     - -
     - -
     - -
     - 2,472 failing endpoints
   * - slice-place-2
     - rpu_slice
     - detailed placement, 250 ps budget on three ports, 5% slew margin
     - +30.15
     - 0
     - -
     - 0
     - -
     - -
     - 45,137 synthesized
   * - slice-route-2
     - rpu_slice
     - tree, detailed route, fill, GDS, 15 ps hold margin
     - -29.8 (flow report)
     - -29.8
     - -
     - 0
     - 0 (router)
     - 44.90% utilization
     - 50,318
   * - slice-signoff-3
     - rpu_slice
     - full signoff run
     - -29.8
     - -29.8
     - +5.8
     - -
     - clean (drc)
     - 7,753 cells, 11,587 macros
     - 25 checks pass; slack, electrical open; record failed on the old record
   * - slice-signoff-4
     - rpu_slice
     - full signoff run, --record
     - see runs/signoff.csv
     - -
     - -
     - -
     - -
     - -
     - records the figures of slice-route-2
   * - top-place-7
     - rpu_top
     - detailed placement on the rebuilt slice's views
     - -398.1
     - -200,883
     - +6.6
     - -
     - -
     - -
     - 82,591 placed
   * - slice-repair-1
     - rpu_slice
     - repair round on slice-route-2, 4 threads; route failed
     - +13.7 (estimated, before routing)
     - -
     - +5.8
     - 0
     - 26 (router)
     - -
     - 2 cells swapped, 5 buffers added
   * - top-place-8
     - rpu_top
     - detailed placement legalized, last check failed (AW/W bands overlapped)
     - -1,048.5
     - -
     - -
     - -
     - -
     - -
     - 753 failing endpoints; 50,850 synthesized
   * - top-place-9
     - rpu_top
     - detailed placement, datapath fences
     - -639.0
     - -61,737
     - +11.1
     - -
     - -
     - -
     - 90,189 placed, 481 failing endpoints
   * - top-place-10
     - rpu_top
     - detailed placement, no buffers kept from timing-driven placement (not kept)
     - -566.0
     - -142,184
     - +8.8
     - -
     - -
     - -
     - 970 failing endpoints
   * - top-place-11
     - rpu_top
     - detailed placement and the top's tree (channels with rows, spares on the free clock)
     - -691.2
     - -62,182
     - +12.1
     - -
     - -
     - -
     - 88,856 placed, 386 failing endpoints; after the tree -508.3 ps, hold -0.8 ps, insertion 667.4 ps at SS
   * - slice-repair-2
     - rpu_slice
     - repair round, clock rules off for the route, scan enable buffers at the channel mouth; route failed
     - -
     - -
     - -
     - 0
     - 16 (router)
     - -
     - 2 buffers added
   * - top-place-11 (global route probe)
     - rpu_top
     - global route, 5 congestion iterations a round, stopped after 56 minutes
     - -
     - -
     - -
     - left, no figure
     - -
     - -
     - 170 clock nets lost their double-width rule
   * - top-place-12
     - rpu_top
     - detailed placement; configuration inverters fenced, dealer ready flags, registered read-back
     - -170.6
     - -11,456
     - +8.6
     - -
     - -
     - -
     - 248 failing endpoints, 50,929 synthesized
   * - top-place-13
     - rpu_top
     - detailed placement; lanes per slice beside the line buffers, line address added there, no ABC buffers
     - -149.0
     - -2,686
     - +8.7
     - -
     - -
     - -
     - 109 failing endpoints, 50,617 synthesized
   * - top-place-13 (global route probe)
     - rpu_top
     - global route, 10 congestion iterations, 4 threads, no repair, 9.6 minutes
     - -232.0
     - -33,437
     - -
     - 0
     - -
     - -
     - timing from the routed wires' parasitics, ideal clocks
   * - top-place-14
     - rpu_top
     - detailed placement; each local reset copy kept, line buffers at 35% of their link
     - -46.4
     - -179.0
     - +9.4
     - -
     - -
     - -
     - 87,596 placed, 12 failing endpoints, 50,594 synthesized
   * - top-place-15
     - rpu_top
     - the top's tree and repair; reset pins bounded only to their synchronizers, gates beside their registers
     - -35.6
     - -157.7
     - +10.5
     - -
     - -
     - -
     - 85,151 placed, 14 failing endpoints; after the tree -30.4 ps (total -133.8 ps), hold -0.65 ps, top registers 553.4 to 613.0 ps at SS
   * - slice-repair-5
     - rpu_slice
     - repair round with every signal net rerouted along its guide; sign-off ``slice-signoff-5``
     - +18.3
     - 0
     - +5.7
     - -
     - 0 (router)
     - 7,753.9
     - 2 buffers added, 2 cells to SLVT; 0 pins over the slew limit
   * - slice-signoff-5
     - rpu_slice
     - full ``signoff run`` of the repair result (``slice-repair-5``)
     - +18.3
     - 0
     - +5.7
     - -
     - 0
     - 7,753.9
     - 27 passed, record failed on the new slack figure, which was recorded
   * - slice-signoff-6
     - rpu_slice
     - full ``signoff run`` of the repair result, after the record
     - +18.3
     - 0
     - +5.7
     - -
     - 0
     - 7,753.9
     - SIGNOFF PASS: 28 passed, 6 not applicable
   * - top-place-15 (global route)
     - rpu_top
     - the flow's global route after the tree (16.7 minutes, repair stopped); probe timing on the routed wires without repair
     - -276.9
     - -42,966
     - -
     - 0
     - -
     - -
     - 907 failing endpoints on the global route's parasitics
   * - top-place-16
     - rpu_top
     - committed flow rebuilt from synthesis: slice views from the repaired slice, load enable fenced at the AXI head (runs/top-route-1.rst)
     - -75.1
     - -206.2
     - +12.3
     - -
     - -
     - -
     - 85,472 placed; after the tree -29.6 ps (total -36.7 ps), hold -2.9 ps, top registers 551.3 to 614.2 ps at SS
   * - top-route-1 (global route)
     - rpu_top
     - global route with 17,667 nets of 100 um or more on M4 to M7 (8.0 minutes), then one round of setup repair on its wires
     - -475.2
     - -90,338
     - -62.4
     - 0
     - -
     - -
     - -799.9 ps (total -209,784 ps) before the repair; worst on the scan enable's buffer chain
   * - top-route-1 (flat checks)
     - both
     - the project's flat timing and insertion checks on the global route's wires, with the repaired slice
     - -204.1
     - -25,112
     - -61.9
     - -
     - -
     - -
     - func at SS and FF; shift FF hold -250.4 ps; core_clk insertion 741.7 ps, skew 185.2 ps at SS
   * - top-route-1 (detailed route)
     - rpu_top
     - detailed route of the global route, 8 threads, stopped unfinished
     - -
     - -
     - -
     - -
     - 73,784 after the first pass
     - -
     - first pass 2 h 8 min, 31.5 GB; second pass stopped at 10% after 45.5 min
   * - slice-place-3
     - rpu_slice
     - 128 partitions, new outline: synthesis to the tree and its repair, 2 threads, build folder of its own
     - +3.50 (after the tree); +34.54 placed
     - 0
     - +13.39
     - -
     - -
     - 44.1% utilization at global placement
     - 37,704 synthesized; 5,439 hold buffers
   * - slice-quick-128
     - rpu_slice
     - signoff --only lock,design,bench,coverage,mutants at 128 partitions
     - -
     - -
     - -
     - -
     - -
     - -
     - all pass; mutants 30 of 30 and 16 of 20
   * - top-quick-128
     - rpu_top
     - signoff --only lock,design,bench,coverage,mutants at 128 partitions
     - -
     - -
     - -
     - -
     - -
     - -
     - all pass; mutants 28 of 30 and 20 of 20; 7.998 and 3.997 rows per cycle
   * - top-route-2
     - rpu_top
     - route stage on top-route-1's global route: detailed route ends after its first pass (14 threads), fill, extraction, GDS
     - -273.3 (flat, func)
     - -54,161
     - -89.5 (flat, func)
     - 0
     - 73,784 (router)
     - -
     - 93,062 cells besides fill and taps; first pass 1 h 22 min, 34.3 GB
   * - top-route-2 (flat checks)
     - both
     - the project's own checks on the routed top and the repaired slice
     - -273.3
     - -54,161
     - -89.5
     - -
     - -
     - -
     - shift FF hold -255.9 ps; core_clk insertion 762.4 ps, skew 266.1 ps at SS; scan shift, four-state, SLVT, utilization and channels pass
   * - top-signoff-1
     - rpu_top
     - full signoff run on top-route-2, 10 jobs, stopped in drc after 114 of 1,253 windows
     - -
     - -
     - -
     - -
     - drc not finished
     - -
     - 11 checks pass; structure, crossings and grid fail
   * - top-signoff-2
     - rpu_top
     - signoff --only structure,crossings with the AXI fields and crossings listed
     - -
     - -
     - -
     - -
     - -
     - -
     - both pass
   * - top-signoff-3
     - rpu_top
     - signoff --only the checks that top-signoff-1 had not reached, without drc, 12 jobs
     - -273.3
     - -54,290
     - -89.5 (func FF); -335.9 (shift SS)
     - -
     - -
     - -
     - parasitics and corners pass; slack, electrical and lvs (2,726 shorts) fail; the rest had not ended when recorded
   * - slice-route-3
     - rpu_slice
     - 128 partitions, committed flow at 8 threads: synthesis to GDS, repair round, timing views
     - +4.2 after the repair round (-2.67 routed before it); +34.60 placed
     - 0 after the repair round (-15.80 before it)
     - +4.4 after the repair round
     - 0
     - 0 (detailed route, 31 min 28 s)
     - 6,696 cell area; 46% utilization
     - 37,704 synthesized; 43,381 routed
   * - slice-signoff-7
     - rpu_slice
     - full signoff run of slice-route-3's repair result
     - +7.8
     - 0
     - +5.4
     - -
     - clean
     - -
     - 27 checks pass; record fails (the recorded figures were of 256 partitions)
   * - slice-signoff-8
     - rpu_slice
     - the same, with --record
     - +7.8
     - 0
     - +5.4
     - -
     - clean
     - 6,696
     - SIGNOFF PASS, 27 passed, 7 not applicable; figures recorded in runs/signoff.csv
   * - top-quick-chain
     - rpu_top
     - signoff --only lock,design,bench,coverage,mutants with the chained picks
     - -
     - -
     - -
     - -
     - -
     - -
     - all pass; mutants 28 of 30 and 20 of 20 (the same two survivors, drawn as 11 and 19); coverage 100% and 99.58%
   * - top-route-3
     - rpu_top
     - 128 partitions, chained picks, fences moved: synthesis to GDS, detailed route ends after its first pass (14 threads)
     - -155.6 placed (1 endpoint); -2.36 after the tree; -63.4 on the global route after its repair
     - -180.6 on the global route
     - -0.61 after the tree; -16.2 on the global route
     - 0
     - 58,266 after the first pass
     - -
     - 50,505 synthesized; 79,963 placed
   * - top-signoff-4
     - rpu_top
     - signoff run of every check but drc on top-route-3 (started after the route; not ended when recorded)
     - -
     - -
     - -
     - -
     - -
     - -
     - lock, size, design, bench, structure, equiv, coverage, gatesim, rtl, mutants, placement pass; grid fails (93 edge-row VSS pins); the rest not ended
   * - top-signoff-5
     - rpu_top
     - signoff run of the checks that top-signoff-4 had not ended, on top-route-3; stopped after corners, to free the machine for top-route-4
     - -29.6 (func SS, 11 endpoints)
     - -
     - -30.2 at FF in func (3,613 endpoints); -377.9 at SS in shift (a FIFO pointer into its synchronizer)
     - -
     - -
     - -
     - crossings, power, parasitics and corners pass; lvs fails (2,375 shorts, 1 open on an edge-row VSS pin), electrical fails (339 pins over 320 ps of slew at SS, worst 427 ps), slack fails; macros, routing, ir, clocks, sdc, constrained, exceptions, levels, goals, faults and record not run
   * - top-quick-idle
     - rpu_top
     - signoff --only lock,design,bench,coverage,mutants with the merges' idle terms registered
     - -
     - -
     - -
     - -
     - -
     - -
     - all pass; mutants 29 of 30 and 20 of 20 (survivor: the inverted clock at a merge line-buffer gate); coverage 100% and 99.58%
   * - top-route-4
     - rpu_top
     - idle terms registered, clock rule on long clock nets only, half of M2 kept from the global route: synthesis to GDS, detailed route ends after its first pass (14 threads); a first start diverged in global placement (GPL-0305)
     - -26.7 placed (1 endpoint); +0.09 after the tree; -51.6 on the global route after its repair
     - -299.7 on the global route
     - -2.20 after the tree; -18.6 on the global route
     - 0
     - 44,975 after the first pass
     - -
     - 50,718 synthesized; 79,586 placed; 88,865 routed
   * - top-route-5a, top-route-5b
     - rpu_top
     - top-route-4's placement, tree with sched_clk balanced and hold margins of 20 and 10 ps; stopped after the tree
     - -22.05 after the tree (5b)
     - -
     - -21.69 after the tree (5b)
     - -
     - -
     - -
     - 21,691 and 13,336 hold buffers; margins dropped
   * - top-route-5
     - rpu_top
     - top-route-4's placement, tree with sched_clk balanced to core_clk, global route; the detailed route was stopped for lack of memory
     - -0.87 after the tree; -32.7 on the global route after its repair
     - -168.8 on the global route
     - -2.19 after the tree; -19.6 on the global route; shift mode -6.6 at SS (-138.0 on top-route-4)
     - 0
     - -
     - -
     - 4,509 hold buffers; 1,171 padding buffers
   * - top-signoff-6
     - rpu_top
     - signoff run of every check but drc on top-route-4
     - -29.0 (func SS, 24 endpoints)
     - -
     - -44.2 at FF in func (5,202 endpoints); -351.9 at SS in shift
     - -
     - routing fails: 46 of 49 items, 3,630 shorts
     - 16,433 (cells)
     - SIGNOFF FAIL: 21 passed; failed routing, ir (VDD 1.9956%, VSS not in one piece), clocks (82 port registers over the skew limit), levels (the slice's report taken as stale), record (no top row); open grid, lvs (1,507 shorts), slack, electrical (224 pins over 320 ps); drc not run; power 234.28 mW
   * - slice-signoff-9
     - rpu_slice
     - full signoff run of the unchanged repaired slice, again after the top's RTL change, so that the top's levels check reads a current report
     - +7.8
     - 0
     - +5.4
     - -
     - clean
     - 6,696
     - SIGNOFF PASS, 28 passed (record among them), 6 not applicable
   * - top-route-6a
     - rpu_top
     - probe: top-route-4's placement, tree with the double clock rule only from 100 um, global route with a third of M4 and a sixth of M6 kept from it (4 threads, own folder)
     - -86.7 on the global route before its repair; -48.1 after
     - -521.4 on the global route
     - -29.6 on the global route (BC)
     - 0
     - -
     - -
     - 32 clock nets on the double rule (209 before); M4 demand 2.06 million track units (2.37), M6 1.57 million (1.29); 3.65 million um
   * - top-route-6
     - rpu_top
     - top-route-4's placement through the tree, the global route with one repair round, detailed route passes 0 to 2 (14 threads), fill with the south edge row cleared, GDS; a first start with two repair rounds read -80.3 ps and was stopped
     - -0.87 after the tree; -48.1 on the global route; -28.0 flat on the routed wires (25 endpoints)
     - -198.6 flat
     - -2.19 after the tree; -29.6 on the global route; -51.1 flat at FF (6,014 endpoints); shift -92.3 flat at FF
     - 0
     - 29,183, 4,116 and 2,180 after passes 0, 1 and 2 (sign-off routing: 102 shorts)
     - -
     - 89,632 routed; 4,509 hold buffers
   * - top-signoff-7
     - rpu_top
     - signoff run --only grid, ir, lvs, slack, electrical, clocks, routing, antenna and levels on top-route-6 (8 jobs, 2 h 33 min)
     - -28.0 (func SS, 28 endpoints)
     - -
     - -34.1 at FF in func (5,373 endpoints); -92.3 at FF in shift (-42.0 at SS)
     - -
     - routing open: 24 of 27 items, 102 shorts
     - -
     - SIGNOFF FAIL, no sign-off (--only): grid and levels pass but for their stale pending rows (removed); open lvs (79 shorts), slack, electrical (222 pins over 320 ps at SS), clocks (clock slew 64.8 ps at TT at 4 pins), ir (VDD 2.0844%, VSS 1.60%), routing; antenna not applicable
   * - top-signoff-8
     - rpu_top
     - signoff run, every check, with --record, on top-route-6 (14 jobs, 3 h 1 min)
     - -28.0 (func SS, 28 endpoints)
     - -
     - -34.1 at FF in func (5,373 endpoints); -92.3 at FF in shift (-42.0 at SS)
     - -
     - drc open: 11 of 14 rules, 244 markers on 893 of 4,465 windows; routing open: 24 of 27 items, 102 shorts
     - -
     - SIGNOFF OPEN: 23 passed; open routing, ir (VDD 2.0844%), drc, lvs (79 shorts), slack, clocks (clock slew 64.8 ps at TT at 4 pins), electrical (222 pins over 320 ps at SS); figures written to runs/signoff.csv
   * - top-repair-1a
     - rpu_top
     - probe: the repair stage's first step on top-route-6, hold margin 10 ps, 4 threads, stopped before the detailed route
     - -
     - -
     - -
     - not reported (incremental global route, 992 s)
     - -
     - -
     - 469 slew and 12,984 hold buffers; all legalized (at most 23.6 um); 26,592 nets to route again
   * - top-repair-1
     - rpu_top
     - repair stage on top-route-6: repair and global route, then two detailed-route passes; stopped in the third on DRT-1231
     - -17.3 (SS, own timing, before routing)
     - -
     - +5.0 at FF, +5.9 at SS, +8.0 at TT (own timing, before routing; from -92.3, -42.0, -69.3)
     - not reported (incremental global route, 536 s)
     - 36,672 and 2,822 violations after passes 0 and 1
     - -
     - 469 slew and 10,637 hold buffers (9,342 endpoints under 5 ps); 21,326 nets to route again
   * - top-repair-2a
     - rpu_top
     - the repair stage's first step again, with each new cell padded by a site on each side
     - -17.3 (SS, own timing, before routing)
     - -
     - +5.0 at FF (own timing, before routing)
     - not reported (incremental global route, 429 s)
     - -
     - -
     - the same 11,106 new cells; every moved cell legalized, at most 24.3 um
   * - b0-seeds-1
     - rpu_top
     - base testbench on the B0 RTL of eco/ (model ``REV_B0``), ``workload`` and ``rows32`` at seeds 1 to 12, and on a copy with the registered yield
     - -
     - -
     - -
     - -
     - -
     - -
     - ``workload`` 7.969 at seed 1 (base 7.998), 7.926 to 8.000 over seeds, 5 of 12 under 7.95; registered yield 7.938 at seed 1, 10 of 12 under
   * - slice-route-4
     - rpu_slice
     - floorplan to GDS at 8 threads: chains by clock net first, a scan enable tree, SRAMs on their registers' leaves and every leaf balanced, hold swaps in the repair round, timing views
     - +19.9 after the repair round (-8.4 routed before it); +9.93 after the tree
     - 0
     - +6.9 after the repair round
     - 0
     - 0 (detailed route, 36 min 37 s)
     - 6,757 cell area; 46.08% utilization
     - 45,901 routed; clock at every sink 201.0 to 232.3 ps at SS (31.3 ps, against 103.3 ps)
   * - slice-signoff-10
     - rpu_slice
     - full signoff run of slice-route-4's repair result, with ``--record`` (6 jobs, 29 min 30 s)
     - +19.9
     - 0
     - +6.9
     - -
     - clean
     - 6,654
     - SIGNOFF PASS, 28 passed (goals among them: die 28,355 um2 of 28,500), 6 not applicable
   * - slice-signoff-11
     - rpu_slice
     - full signoff run of the same repair result, started by a dry run of ``make signoff`` (6 jobs)
     - +19.9
     - 0
     - +6.9
     - -
     - clean
     - 6,654
     - SIGNOFF PASS, 29 passed (record among them), 5 not applicable
   * - top-route-7p
     - rpu_top
     - probe: the new top flow to the global route on the older slice views, own folder, 6 threads; flat insertion on the global route's wires
     - -62.0 after the route's repair
     - -
     - -26.6 (estimate)
     - 0
     - -
     - -
     - flat skew 101.2 ps at SS (slices 31.2 ps each, top's registers 55.9 ps), insertion 616.6 ps
   * - top-route-7
     - rpu_top
     - synthesis to detailed route on slice-route-4's views: chains by clock, scan enable trees, lane padding, tree at the slices' all-sink mean; the route's second pass was killed for lack of memory
     - -33.4 after the route's repair; +0.25 after the tree
     - -205.2 after the route's repair
     - -0.59 after the tree
     - 0
     - 29,831 after pass 0; pass 1 killed half way
     - -
     - 1,098 padding and 1,581 hold buffers in the tree
   * - hold-class-6
     - rpu_top
     - probe: flat hold misses at FF on top-route-6 by class
     - -
     - -
     - 6,015 in func, 6,077 in shift
     - -
     - -
     - -
     - scan inputs between gated trees 3,918, functional from top ports about 1,800
   * - top-route-8
     - rpu_top
     - detailed route of top-route-7's global route, alone on the machine, 14 threads; killed at 46.5 GB in pass 7, the first on guide tiles
     - -
     - -
     - -
     - 0
     - 29,831, 3,984, 2,306, 195, 116, 104, 95 after passes 0 to 6
     - -
     - -
   * - top-route-9
     - rpu_top
     - the route stage stopped after pass 6, then fill and final; flat clock and scan enable checks
     - -84.4 on the routed extraction
     - -
     - -108.4
     - 0
     - 95 (93 rectangle-only on the wide clock nets' M4)
     - -
     - -
   * - top-repair-2
     - rpu_top
     - repair stage on top-route-9 with the resizer's setup repair, stopped by GRT-0703 in its first move
     - -11.2 after the slew repair
     - -
     - -108.4
     - -
     - -
     - -
     - -
   * - top-repair-3
     - rpu_top
     - repair stage's first step on top-route-9: slew repair, setup by threshold swaps, hold repair; its route on 8 threads stopped in pass 0
     - -5.1 after the hold repair (+0.2 after 6 swaps)
     - -
     - +5.0 (estimate, margin 5)
     - -
     - -
     - -
     - 463 slew and 4,216 hold buffers
   * - top-repair-4
     - rpu_top
     - detailed route of top-repair-3 on 14 threads: DRT-1231 in pass 2 of attempts 1 and 2 (command FIFO storage pins), attempt 3 stopped
     - -
     - -
     - -
     - -
     - 23,610 and 829 after passes 0 and 1 (attempt 1)
     - -
     - -
   * - slice-b0-1
     - rpu_slice
     - B0 round on the repaired slice of slice-route-4: one OR patch and ECO B's read-back cones, proven by equiv and frozen; no route finished
     - -280.0 (estimate, the yield path)
     - -
     - +6.9
     - -
     - -
     - -
     - 583 added, 177 removed, 0 of 42,405 moved
   * - top-signoff-9
     - rpu_top
     - sign-off --only slack, clocks, electrical, routing, power, ir and lvs on top-route-9 before repair; stopped before routing, clocks and ir ended
     - -84.4
     - -655.1
     - -108.4 (shift, FF)
     - -
     - lvs passes every item (79 shorts on top-route-6)
     - -
     - -
   * - slice-b0-2
     - rpu_slice
     - make slice-b0 again: the same edit, its route stopped by the memory watchdog in pass 1 beside top-signoff-9
     - -
     - -
     - -
     - -
     - 4,199 after pass 0
     - -
     - -
   * - slice-route-5
     - rpu_slice
     - synthesis to GDS, repair round and views at 8 threads on an empty build folder, with the mended flush-bound assertion; repeats slice-route-4 exactly
     - +19.9 after the repair round (-8.4 before it)
     - 0
     - +6.9 after the repair round
     - 0
     - 0 (detailed route, 38 min 59 s)
     - -
     - 37,704 synthesized, 45,901 before the repair round
   * - sustain-1
     - rpu_top
     - sustained throughput on copies of the bench with the read latency set per run, before and after the merge's credit mends, base and B0, seeds 1 to 8 (32 at 41 cycles)
     - -
     - -
     - -
     - -
     - -
     - -
     - 16 B 8.000 up to 57 cycles of read latency (7.892 to 7.976 before); 32 B 3.9924 to 4.0017, 5 of 32 seeds under 3.9961 at 41 cycles
   * - top-quick-credit
     - rpu_top
     - make bench and make bench-b0 on the mended RTL: sustained workload and rows32, config with the slice job and response order cases, slice reset bench at 128 and 256 partitions
     - -
     - -
     - -
     - -
     - -
     - -
     - every run passes on base and B0; workload 8.000, rows32 4.000 on both; queue peak 29
   * - slice-signoff-12
     - rpu_slice
     - full signoff run of slice-route-5's repair result, with ``--record`` (3 jobs, beside the top's route)
     - +19.9
     - 0
     - +6.9
     - -
     - clean
     - -
     - SIGNOFF FAIL: 27 passed, gatesim failed on the merge's new RTL assertion judged before reset
   * - top-route-10
     - rpu_top
     - synthesis to detailed route on the mended RTL and slice-route-5's views: M4 clock rule at the minimum width, padding with local nets at full resistance
     - -61.9 after the route's repair; +0.06 after the tree
     - -203.8 after the route's repair
     - -0.39 after the tree
     - 0
     - 0 after pass 6 (27,926 after pass 0)
     - -
     - 50,785 synthesized; 1,246 padding and 1,710 hold buffers in the tree
   * - sustain-2
     - rpu_top
     - sustained throughput with the dealer's column buffers (make bench-sweep-32b, bench-sweep-16b and their B0 forms), and the previous dealer and other buffer depths on copies of the RTL (runs/sustain-2.rst)
     - -
     - -
     - -
     - -
     - -
     - -
     - 32 B at 41 cycles: key sets 1 to 400 none under 16,368 appends, worst 16,371 (3.9968), B0 the same over 1 to 200; 35 of 200 under it before; 16 B 8.000 up to 58 cycles on both revisions, 7.877 at 59
   * - top-quick-dealer
     - rpu_top
     - make bench, make bench-b0 and sign-off's lock, design, bench, coverage and mutants on the RTL with the column buffers; make bench-dealer-case
     - -
     - -
     - -
     - -
     - -
     - -
     - every run passes on base and B0; rows32 4.000 at its six key sets (3.9844 at key set 13 on the previous dealer); the two-beat case fails at 3.9922
   * - slice-signoff-13
     - rpu_slice
     - sign-off of slice-route-5's repair result with the top's RTL of the column buffers in its bench
     - +19.9
     - -
     - +6.9
     - -
     - -
     - -
     - SIGNOFF FAIL: 27 passed; gatesim open (the dealer's new credit assertion judged before reset in every gate-level run), record failed (the rows32 figures are new)
   * - slice-signoff-14
     - rpu_slice
     - sign-off of slice-route-5's repair result, with the dealer's assertions waiting for a reset, --record
     - +19.9
     - -
     - +6.9
     - -
     - -
     - -
     - SIGNOFF FAIL: 27 passed; gatesim passes all 25 runs but fails on its pending row, which nothing fails under any more
   * - slice-signoff-15
     - rpu_slice
     - as slice-signoff-14, with the order run's held JOB_DONE passes in the bench
     - +19.9
     - -
     - +6.9
     - -
     - -
     - -
     - SIGNOFF FAIL: 27 passed; gatesim as on slice-signoff-14 (the run read the pending row before it was removed); mutants 30 of 30 and 16 of 20, coverage 100% and 100%
   * - slice-signoff-16
     - rpu_slice
     - as slice-signoff-15, with the pending row of gatesim removed, --record
     - +19.9
     - -
     - +6.9
     - -
     - -
     - -
     - SIGNOFF PASS: 28 passed
   * - top-route-11
     - rpu_top
     - synthesis to global route with the dealers' column buffers and slice-route-5's views; column buffer fences 20 um tall at 62%
     - -24.8 after the tree's repair (-232.3 before it)
     - -43.1 after the tree's repair
     - -1.26 after the tree
     - 1,495 in 560 tiles (x = 200 to 300 um); the stage stopped on GRT-0116
     - -
     - -
     - 83,724 synthesized (48,360 flip-flops), 136,312 instances placed; 4,419 padding and 1,639 hold buffers in the tree
   * - sustain-3
     - rpu_top
     - sustained throughput with the flush queue moving a waited-for line (make bench-sweep-32b in windows a, b and c, bench-sweep-16b and their B0 forms), and the previous RTL and a two-beat column buffer on copies (runs/sustain-3.rst)
     - -
     - -
     - -
     - -
     - -
     - -
     - 32 B: windows a and b hold the floor at every key set; window c under it at base key set 44 (3.9995)
   * - slice-route-6
     - rpu_slice
     - synthesis to the repair stage's route on the RTL of d2ec693 (flush queue moves a waited-for line); the repair stage judges setup in func mode
     - +2.4 after the repair round (func), -17.2 before it
     - -
     - +10.0
     - -
     - 0
     - 27,613 core, 47.46% used
     - 39,843 synthesized, 49,227 before the repair round
   * - slice-signoff-17
     - rpu_slice
     - full signoff run of slice-route-6's repair result, --record
     - +2.4
     - -
     - +10.0
     - -
     - -
     - -
     - SIGNOFF PASS: 28 passed; mutants 30 of 30 and 16 of 20, coverage 100% and 100%
   * - top-quick-hurry
     - both
     - .ci/run on a clean clone of 2da660c with an empty HOME (28 min 34 s): sign-off's lock, design, bench, coverage and mutants at both levels, the slice through global placement, the early checks
     - -
     - -
     - -
     - -
     - -
     - -
     - passed; top coverage 100% and 99.39%, mutants 29 of 30 and 20 of 20 (survivor an inverted clock at a column buffer entry's gate); slice mutants 30 of 30 and 16 of 20
   * - top-place-17
     - rpu_top
     - placement and tree on top-route-11's RTL and slice-route-5's views, in a work folder of its own, with the column buffers of slices 0 and 1 over their column pins and those of slices 2 and 3 stacked (runs/top-place-17.rst)
     - -14.65 after the tree's repair
     - -27.1
     - -0.75
     - 176 in 121 tiles before the tree, 391 in 251 after it (probe, 5 rounds, route stage layers)
     - -
     - -
     - 83,724 synthesized; 386 hold and 4,594 padding buffers
   * - top-route-12
     - rpu_top
     - synthesis to global route on the RTL of main and slice-route-6's views, with top-place-17's fences; the global route stopped in its rip-up rounds for landing
     - -7.34 after the tree's repair (-167.3 before it)
     - -7.42 after the tree's repair
     - -0.39 after the tree
     - not known (stopped)
     - -
     - -
     - 83,724 synthesized; 4,524 padding and 1,667 hold buffers in the tree
   * - done-delay-1
     - rpu_top
     - the delay from the last B handshake to JOB_DONE on the response port in the config run, on the RTL and on a copy whose job control keeps its quiet count (runs/done-delay-1.rst)
     - -
     - -
     - -
     - -
     - -
     - -
     - 19.378 to 20.229 ns at seeds 1, 2, 3 and 6, inside 19.06 to 20.31 ns; the copy fails at 25.060 to 25.854 ns; sign-off's faults 2 of 2
   * - top-quick-delay
     - both
     - .ci/run on a clean clone of efb56e6 with an empty HOME (27 min 10 s): sign-off's lock, design, bench, coverage and mutants at both levels, the slice through global placement, the early checks
     - -
     - -
     - -
     - -
     - -
     - -
     - passed; top bench 16 of 16, coverage 100% and 99.39%, mutants 29 of 30 and 20 of 20 (survivor an inverted clock at a column buffer entry's gate); slice mutants 30 of 30 and 16 of 20
