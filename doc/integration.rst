Integration notes
=================

These notes are for the chip team that places ``rpu_top`` and for the owners
of the LPDDR5X memory controllers that take its write beats on ``core_clk``.
Figures name the run that made them (runs/runs.rst). The design is not
signed off, so every figure here can still move.

Clock
-----

``core_clk`` enters at the top's north edge, in the channel between slice
columns 1 and 2. The controllers are balanced to the specification's cap of
595 ps from that pin to any register or macro, with 100 ps of skew over both
levels, at SS and FF.

The slice's own tree is built and extracted. The table gives the clock
arrival at the slice's 10,242 registers, measured from the slice's
``core_clk`` pin by the sign-off timing run ``slice-signoff-1``.

====== ========= ========= ========= ========
Corner Earliest  Mean      Latest    Spread
====== ========= ========= ========= ========
SS     240.2 ps  255.5 ps  295.1 ps  54.9 ps
FF     150.9 ps  164.3 ps  205.7 ps  54.8 ps
====== ========= ========= ========= ========

The slice was rebuilt since (``slice-route-2``). Its sign-off run
``slice-signoff-3`` reads the registers at the slice's ports at a mean of
268.8 ps at SS and 173.6 ps at FF, all within 38.3 ps of that mean. The table
above has not been measured again on the rebuild.

The slice's clock pin loads the top's tree with 16.6 fF at SS (the slice's
Liberty view, written from the routed slice of ``slice-route-1``).

The project's flat insertion and skew check (``make check-clock-insertion``)
reads every register and macro clock pin of both levels from the top's
``core_clk`` pin, on the extracted wires of both levels. The figures below
are those of the routed top at 128 partitions (``top-route-3``), whose
detailed route left violations after its first pass, so they will move once
the top routes clean. The first routed top, at 256 partitions
(``top-route-2``), read 417.4 to 762.4 ps with 266.1 ps of skew at SS.

.. list-table:: Flat clock arrival, ``top-route-3``
   :header-rows: 1

   * - Clock, corner
     - Sinks
     - Earliest
     - Mean
     - Insertion
     - Skew
   * - ``core_clk``, SS
     - 97,492
     - 371.0 ps
     - 504.1 ps
     - 639.9 ps
     - 196.7 ps
   * - ``core_clk``, FF
     - 97,492
     - 268.7 ps
     - 361.3 ps
     - 459.8 ps
     - 139.6 ps
   * - ``sched_clk``, SS
     - 783
     - 169.6 ps
     - 198.8 ps
     - 225.2 ps
     - 26.1 ps
   * - ``sched_clk``, FF
     - 783
     - 112.6 ps
     - 136.8 ps
     - 157.8 ps
     - 26.2 ps

Insertion is the latest arrival with the 5% late derate, skew the spread of
the arrivals taken midway between early and late. So ``core_clk`` misses
the specification's cap of 595 ps by up to 45 ps and its 100 ps skew by
97 ps at SS, and its skew by 40 ps at FF; on the first routed top the
latest sinks were the merges' line-buffer registers behind their clock
gates. The controllers' owners should not rely on these figures until the
top routes clean and the check passes.

AXI ports
---------

Both manager ports sit on the west edge, ``m0_axi`` in the north half and
``m1_axi`` in the south half, and are timed with 420 ps of input and output
delay on ``core_clk``. No path runs from an AXI input to an AXI output in one
cycle. The fabric side of both ports resets with ``core_rst_n``.

Power
-----

The top's drop is analysed from feed points on its M9 straps under each bump
pad, with each rail's bumps 50 um apart. A coarser bump pitch does not hold
the top's 2.0% share of the 3% static drop. The slice reads 0.33% of drop
from its own M6 supply pins (``slice-signoff-1``), against its 1.0% share.
