Runs
====

Each row is a run that decided something. Timing is at SS (0.63 V, 100 C)
with 5% OCV on cells and nets, 10% on the fakeram instances, 30 ps setup
uncertainty and ideal clocks, because no tree is built yet. Hold is at FF
with ideal clocks. A dash means the stage did not produce the figure.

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
