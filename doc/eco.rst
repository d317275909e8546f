Jollytail-RPU B0 revision
=========================

The B0 stepping of Jollytail-RPU changes the function of ``rpu_slice`` in two
places and leaves ``rpu_top`` as it is. ECO A gives flushes priority over
appends on the line banks while the pending-flush queue is long, and ECO B
counts the cycles that bank conflicts cost in each slice. Both are made as an
ECO round on the routed base slice, in the spare cells and free sites beside
the flush arbiter and the configuration block. The base RTL and layout stay
frozen, and B0 is a variant of its own. What you see at the ports and
registers is in the Jollytail-RPU interface, B0 revision.

The B0 sources are the base sources with four patches applied to a copy.
``make b0-sources`` copies rtl/, tb/ and model/ into build/b0/src and applies
the patches in this order, with no fuzz. It stops at the first patch that does
not apply.

====================== =====================================================
Patch                  Content
====================== =====================================================
eco/eco_a.patch        ECO A in the RTL, with its assertions
eco/eco_b.patch        ECO B in the RTL, with its assertions
eco/eco_a_bench.patch  the testbench for ECO A
eco/eco_b_bench.patch  the testbench for ECO B, and the model made with
                       ``REV_B0``
====================== =====================================================

The testbench changes are patches of their own, so that the RTL patches hold
only what the round builds and what synthesis ignores. A slice configuration
can then take build/b0/src/rtl without reading the testbench.

Flush priority (ECO A)
----------------------

One flip-flop, ``flush_first``, is added to the flush arbiter on the datapath
clock. It is set at the edge that ends a cycle in which the queue's registered
``count`` reads 24 or more, and cleared at the edge that ends a cycle in which
it reads 16 or less. It is therefore high from the cycle after ``count`` first
reads 24 up to and including the cycle in which it reads 16 on its way down.
While it is high, a row in F2 that needs a bank that the flush requests in the
same cycle yields. It stalls in F2, as on a busy line, and the flush reads
every segment that it requests. The row cannot lose the bank at the macro
instead, because F2 has already written the row's new offset into the
fill-state table when it fires.

===================== ========================================================
Module                Change
===================== ========================================================
``rpu_flush_queue``   ``count`` leaves the module as ``depth`` (6 bits).
``rpu_row_steering``  New output ``append_banks``, the banks that the row in
                      F2 needs, before the fire gate. The bank write requests
                      are ``append_banks`` gated by ``append_fire``, as
                      before.
``rpu_flush_arbiter`` New inputs ``depth`` and ``append_banks``, flip-flop
                      ``flush_first``. ``conflict`` is set when a bank is in
                      both ``flush_want`` and ``append_banks``. New output
                      ``flush_yield`` (``flush_first`` and ``conflict``).
``rpu_fill_state``    New input ``flush_yield``, which joins ``stall`` for
                      rows but not for drain entries.
``rpu_slice``         The wires between them.
===================== ========================================================

``flush_grant`` is unchanged. A row that yields does not fire, so it claims
no bank, and the flush is granted every bank that it wants. Since
``append_banks`` and ``flush_want`` do not depend on ``stall``, the new terms
make no loop.

Timing of the yield
~~~~~~~~~~~~~~~~~~~

The flip-flop itself is off the critical path, but ``flush_yield`` is not. It
runs from the arbiter's start logic through ``flush_want``, the four-bank
compare and the AND with ``flush_first`` into F2's ``stall`` and ``hold``,
which enable F1, F2, the radix stage, the transpose read and the drain walk.
The routed base slice has +7.8 ps of setup slack at its worst corner
(``slice-signoff-8``), so the round times this path on the ECO result before
anything else.

The compare and the AND are built in ``spare_0``, beside the arbiter. The OR
of ``flush_yield`` into ``stall`` is a new cell, placed at the driver of F2's
``stall`` net in the fill-state logic, so that ``flush_yield`` is the only new
wire that crosses from the ``fl_*`` side to F2, and the loads of ``stall`` and
``hold`` keep their driver.

If any corner shows negative setup slack on a path through ``flush_yield``
after the repair stage, ECO A is built with the registered yield below
instead, and every test of this plan runs on that RTL. Its stall term then
comes from the arbiter's own flip-flops through a few gates, and no longer
from the start logic.

=================== ==========================================================
Term                Registered yield
=================== ==========================================================
``start_ready``     The base start condition: ``queue_valid``,
                    ``cursor_ready``, no line granting, and room.
``first_next``      The next state of ``flush_first``: ``depth`` of 24 or
                    more, or ``flush_first`` with ``depth`` above 16.
``start_announced`` New flip-flop on the datapath clock, reset to 0, loaded
                    at every edge with ``first_next`` and ``start_ready`` and
                    not ``start``.
``start``           ``start_ready`` and either ``flush_first`` low or
                    ``start_announced``.
``flush_yield``     ``flush_first`` and either ``start_announced`` or a line
                    granting.
``conflict_stall``  Unchanged (ECO B). The four-bank compare then feeds only
                    ``conflict_counted``.
=================== ==========================================================

Under priority the arbiter thus announces each start a cycle ahead, and every
row in F2 yields in the announced cycle. This is exact for a full line, which
requests all four banks at its start. A row also yields in the one cycle in
which a line that began before the priority reads its remaining segments, and
in a cycle whose announced start does not take place (for example because a
cursor access took the port). These extra cycles are not counted. The yield
fire assertion in eco/eco_a.patch is written for the combinational yield, so
the registered yield must change it to exempt them. Only the drain queues
partial lines, after the job's last row has left F2, so no row ever yields to
a partial line. Each start under priority comes one cycle later, which
cost ``workload`` 7.938 against B0's 7.969 at seed 1 on the RTL before the
credit mends (run ``b0-seeds-1``); it has not been measured since. The registered yield needs one more flip-flop
(``spare_0_18``) and about six gates.

Conflict stall count (ECO B)
----------------------------

A cycle counts when a row, not a drain entry, is in F2, its active line is
not busy, ``queue_full`` is low, and it needs a bank that the flush requests
in the same cycle. The arbiter gives this as ``conflict_stall``.
``rpu_slice_config`` registers it into ``conflict_counted``, like
``line_counted`` for ``LINES``, and counts it in the 16-bit register
``conflict_stalls``. A write to 0x0804 loads bits 15:0 of the write data, and
otherwise the count goes up by one on ``conflict_counted`` unless it reads
65,535. The read-back multiplexer takes ``{48'd0, conflict_stalls}`` at
0x0804 in place of zero.

===================== ========================================================
Module                Change
===================== ========================================================
``rpu_fill_state``    New output ``append_ready``, set for a row in F2 whose
                      active line is not busy while ``queue_full`` is low.
``rpu_flush_arbiter`` New input ``append_ready``, new output
                      ``conflict_stall`` (``append_ready`` and ``conflict``).
``rpu_slice_config``  New input ``conflict_stall``, registers
                      ``conflict_counted`` and ``conflict_stalls``, read-back
                      at 0x0804.
``rpu_slice``         The wires between them.
===================== ========================================================

==================== ===== ================================ =========
Register             Bits  Clock                            Reset
==================== ===== ================================ =========
``flush_first``      1     ``datapath_clk`` (arbiter)       0
``conflict_counted`` 1     ``core_clk`` (configuration)     0
``conflict_stalls``  16    ``core_clk`` (configuration)     0
==================== ===== ================================ =========

The configuration block registers every access and executes it in the next
cycle, the access's execution cycle. A write to 0x0804 loads at the edge that
ends its execution cycle e, and a read takes the count as it stands in e and
answers on ``rb_valid`` one cycle later. A conflict in cycle n reaches
``conflict_counted`` in cycle n + 1 and is added at the edge that ends n + 1.
A read executed in e therefore returns every conflict up to cycle e - 2. A
write executed in e wins over the conflict of cycle e - 1, which is lost, and
every conflict from cycle e on counts on top of the written value. Accesses to
0x0804 never wait, since only cursor accesses queue behind a flush.

``conflict_stall`` is not forced low while the datapath clock is gated. It
can be high only with a row in F2, and F2's valid bit keeps the root gate's
enable high, so a frozen state of the gated clock is never counted. The gated
count assertion below checks this.

Throughput
----------

The bench holds the ``workload`` figure to at least 7.95 rows per cycle and
each ``rows32`` key set to 16,368 appends in its window, four rows per cycle
less two rows per slice. Sign-off's goal holds the 16 B figure
(``bench_rows_per_cycle``, from ``workload`` with seed 1) to at least 7.95
rows per cycle.

Under priority a full line requests all four banks at its start, so the row
in F2 yields once for each line started. With the W port taking one line
every four cycles from each slice, appends fall to 3/4 row per cycle while the
priority lasts, the queue drains by 1/16 line per cycle, and going from 24 to
16 takes at least 128 cycles. Each such episode costs a slice at least 32
appends; the slice's beats then wait in its column buffer in the dealer,
which holds six R beats, while the port's other slices go on.

The figures below are from run ``sustain-3``, on the RTL with the dealer's
column buffers and the flush queue's moved line, reads answered 41 cycles
after the AR handshake. Windows a, b and c of the ``rows32`` run are those of
the interface's AXI section. An earlier measurement of B0, before the credit
mends of the merge and the dealer, found ``workload`` under 7.95 at 5 of 12
seeds (run ``b0-seeds-1``); it no longer describes the RTL.

=============================== ===================== =====================
Figure                          Base                  B0
=============================== ===================== =====================
``workload``, seeds 1 to 8, up  8.000                 8.000
to 58 cycles
``rows32``, its eight key sets  4.000 each            4.000 each
window a, key sets 1 to 400     none under; at least  16,384 each (key
on base, 1 to 300 on B0         16,383 appends        sets 1 to 300)
window b, key sets 1 to 100     16,384 each           16,384 each
window c, key sets 1 to 64      key set 44 under,     none under; at least
                                262,112 appends       262,143 appends
queue peak                      29                    29
=============================== ===================== =====================

The thresholds of 24 and 16 are the requirement and stay as they are. If the
``workload`` figure of record on the B0 RTL reads under 7.95, the miss is
listed in signoff/pending with its seed and the spread over seeds, and the
requirement's owner is told. B0 is not changed for it.

Cells of the round
------------------

The slice's spare script places two clusters of 20 cells after global
placement, one beside the flush arbiter and one beside the configuration
block, which holds the read-back multiplexer. Every input of a spare cell is
tied low by a ``TIELOx1`` of its own. The gates are ``dont_touch``, and the
flip-flops are left to the clock tree, which gives each a leaf. None is on a
scan chain, because the chains are stitched before the spares are placed.

Each cluster holds 4 ``NAND2x1``, 4 ``NOR2x1``, 2 ``INVx2``, 2 ``AOI22x1``,
2 ``OAI22x1``, 2 ``XOR2x1``, 1 ``BUFx4`` and 3 ``SDFHx1``, all LVT: 17 gates
and 3 flip-flops, numbered 00 to 19 in that order. The round reads each spare
cell's position and each spare flip-flop's leaf from the routed base
database. The slice is being rebuilt with a new clock tree, so the figures
below from ``slice-route-3`` are an example only.

=============== ============================ ==========================
Cluster         Beside                       Centre in ``slice-route-3``
=============== ============================ ==========================
``spare_0_*``   ``u_flush_arbiter``          136.1, 73.2 um
``spare_1_*``   ``u_config``                 153.9, 50.6 um
=============== ============================ ==========================

ECO A takes about 20 gates (the two ``depth`` compares and the next state of
``flush_first``, the bank decode without the fire gate, the four-bank compare
and the AND) and ``spare_0_17`` as ``flush_first``. Gates of a kind that runs
out in ``spare_0`` are new cells beside the cluster, and the OR into ``stall``
is a new cell at its driver. ECO B outgrows ``spare_1`` by far: the count,
its increment, the stop at 65,535, the load, the address compare and the 16
read-back gates take roughly 80 to 130 gates and 17 flip-flops, so about 100
gates and 14 flip-flops are new cells in free sites beside ``u_config``. Bits
15:0 of the read-back register exist in the base layout, because the cursor
and register values use them.

A synthesis of the patched RTL with Yosys (slang front end, ABC, ASAP7 LVT at
SS, hierarchy kept) gives the arbiter 13 more cells, one of them
``flush_first``, the row steering 5 more and the configuration block 94 more,
17 of them flip-flops. ABC moves an unchanged module by up to 12 cells from
run to run, so the fill-state change (8 cells) is within that spread. The
flattened slice reads 32,439 cells on the base RTL and 32,212 on B0, with
8,993 and 9,011 flip-flops, since ABC restructures the whole slice. These
counts come from a plain script, not the flow's synthesis (37,704 cells).

Clock leaves
~~~~~~~~~~~~

The new flip-flops join existing leaves and add no clock buffer.
``flush_first`` hangs on a leaf of ``datapath_clk``, behind the root gate
``u_root_gate``, and the count's flip-flops on leaves of the free
``core_clk``. The round reads every leaf's sinks and position from the
routed base database, uses a spare flip-flop only if its leaf is of the
right clock, and puts each new flip-flop on a leaf of that clock near its
logic whose sink count stays at or below the largest leaf of the tree. In
``slice-route-3`` every full leaf drove 24 sinks, and the assignment was as
follows.

======================================== ============ ===============================
Flip-flops (``slice-route-3``)           Cells        Leaf
======================================== ============ ===============================
``flush_first``                          spare_0_17   ``clknet_leaf_121_datapath_clk``,
                                                      with 13 of the arbiter's 47
                                                      flip-flops
``conflict_counted`` and two count bits  spare_1_17,  ``clknet_leaf_5_core_clk``,
                                         spare_1_18,  ``clknet_leaf_2_core_clk`` and
                                         spare_1_19   ``clknet_leaf_6_core_clk``
seven count bits                         new          ``clknet_leaf_13_core_clk``,
                                         ``SDFHx1``   17 sinks at 159.7, 43.6 um
seven count bits                         new          ``clknet_leaf_15_core_clk``,
                                         ``SDFHx1``   15 sinks at 131.3, 57.5 um
======================================== ============ ===============================

``flush_first`` must sample every ``count`` from 24 down to 16. The root
gate's enable includes ``queue_valid``, so the datapath clock runs whenever
the queue holds an entry.

Scan chains
~~~~~~~~~~~

Each new flip-flop joins a chain by cutting one hop between two neighbours
on that chain. Its SI takes the first one's QN, the second one's SI takes its
QN, and its SE joins the neighbours' scan enable net. The hop is the one
nearest the new flip-flop whose two ends hang on the new flip-flop's own leaf,
so that the shift path into and out of it stays on one leaf. If no hop has
both ends on that leaf, the nearest hop whose ends share its clock root
(``datapath_clk`` or ``core_clk``) is taken. Since the rebuilt slice stitches
its chains by clock net first, the flip-flops of one leaf mostly lie in a row
on one chain.

The round writes the chain listings from these planned cuts before it changes
the database. The slice's listing is the base listing with each new
flip-flop inserted at its hop. At the top, the shift check lists chains 0 to
7 as the sum of the slice's listed chains, so it reads the B0 slice's planned
listing, and the top's own listing (chains 8 to 15) stays. The shift check
thus compares the database with the plan rather than with itself. The scan
flip-flop has only QN, so a chain that gains an odd number of flip-flops
returns the sequence inverted where it did not before. The check must take
each chain's expected polarity from its listed length and the inverters of the
base trace (none in ``slice-route-3``), not from the trace of the ECO
database, and it needs a bad input under tests/cases/ (a listing with one
flip-flop too many).

Which chains grow follows from the leaves. In ``slice-route-3`` they were
these, and the longest chain grew from 1,125 to 1,130 flip-flops.

========== ====================== ============ ===========
Chain      Holds                  Added        Length
========== ====================== ============ ===========
4          45 arbiter flip-flops  1 (ECO A)    1,125 to 1,126
5          108 of ``u_config``    5 (ECO B)    1,125 to 1,130
6          134 of ``u_config``    5 (ECO B)    1,125 to 1,130
7          109 of ``u_config``    7 (ECO B)    1,118 to 1,125
========== ====================== ============ ===========

Whatever the chains, each slice gains 18 flip-flops, so the top's chains 0 to
7 each grow by 18 (8,993 to 9,011 with the slice of ``slice-route-3``) and
keep their polarity.

Limits of the round
-------------------

The specification holds the round to these limits.

- The clock tree is frozen: no clock buffer or gate is added, moved or
  resized, and new flip-flops only join existing leaves.
- The macros are frozen, with their halos and the bank channels.
- At most 1% of the existing instances move.
- The ports and pins stay, so the slice's LEF view does not change.

A move is counted by instance name against the routed base database. A base
instance whose origin or orientation differs in the B0 database after the
repair stage has moved, whichever step moved it (the ECO placement, its
legalization or the repair stage). A cell resized in place, a new cell (the
ECO's and the repair stage's buffers) and a removed cell are not moves, and
the round reports their numbers beside the moves. Filler cells are neither
counted nor limited, and the round removes and inserts them where it needs.
The ``TIELOx1`` ties of a spare cell that the round takes have no load left
and are removed, like the base logic that the round replaces. The budget is
1% of the routed base's instances without fillers, read
from its database (433 of 43,381 in ``slice-route-3``).

After the round, the slice's repair stage runs on its result, and the slice
signs off again. The top then signs off with the B0 slice.

Running the round
-----------------

You build the B0 slice with ``make slice-b0``. It reads the repair stage's
result of the base slice (6_final.odb, 6_final.spef and 1_2_yosys.v of the
variant ``repair``), synthesizes the B0 RTL of ``make b0-sources`` with the
slice's own synthesis settings into build/b0_synth, and writes the B0 slice
as the variant ``b0`` under build/rpu_slice. ``make slice-b0-synth`` runs the
synthesis alone. The stock final steps then write 6_final.odb, .def, .v,
.spef and .gds.

==================== ===========================================================
Variable             Use
==================== ===========================================================
``B0_SOURCE``        Folder of the routed base slice, the repair stage's by
                     default
``B0_VARIANT``       Variant that the round writes, ``b0`` by default
``B0_BASE_CHAINS``   The base slice's chain listing, which must equal the chains
                     traced in the base database. Leave it empty for a database
                     that the listing does not describe.
``B0_THREADS``       Threads of the detailed route, 4 by default
``B0_STEP_THREADS``  Threads of every other step, 2 by default
==================== ===========================================================

For a trial on the older routed slice, run::

    make slice-b0 B0_SOURCE=build/rpu_slice/results/asap7/rpu_slice/eco \
        B0_VARIANT=b0_dev B0_BASE_CHAINS=

The round has four steps, each with its log and each printing its progress
on lines that begin with ``b0:``. Their settings are in flow/rpu_slice/b0.mk.

======================== ======================== ============================
Step                     Log                      Writes
======================== ======================== ============================
``b0_changes.tcl``       6_0_b0_changes.log       the register pairs and the
                                                  B0 netlist beside the result
``b0_eco.tcl``           6_0_b0_eco.log           the edited database after its
                                                  global route, 6_0_b0_edit.odb
``b0_route.tcl``         6_0_b0_route.log         the routed database,
                                                  6_0_b0_route.odb
``b0_finish.tcl``        6_1_b0_finish.log        6_1_fill.odb and .sdc, and
                                                  the timing of the result
======================== ======================== ============================

Finding what changed
~~~~~~~~~~~~~~~~~~~~

Synthesis restructures the whole slice, so gate and net names do not carry
over, and a register that synthesis merges comes out under another name of
its group. The first step therefore pairs the registers of the base and B0
netlists by name, and pairs the rest, and every name match whose next state
differs, by their next state while each register without a partner holds its
reset value. It simulates both netlists with 8,192 random patterns, with the
new registers at reset and at random values, and fails if the base differs
from B0 anywhere while the new registers hold their reset values. It writes
the pairs to objects/.../b0_registers.txt and reports/.../b0_changes.txt,
which lists the new registers, the registers whose next state differs and the
sinks that the new registers reach without a difference that simulation
shows.

The same step writes the B0 netlist beside the result as 1_2_yosys.v, with
every paired register under its base name, because sign-off's equivalence
check matches registers by name. A cell of B0 that holds such a name already
is renamed ``b0_`` and its name. Only names change, so the file is the B0
netlist that sign-off must prove the layout against.

Patching the base logic
~~~~~~~~~~~~~~~~~~~~~~~

The second step edits the routed database. It first looks for base nets
where a small patch mends every sink that differs from B0 while the new
registers hold random values. It tries the base nets that reach the most
differing sinks first. For each one it forces the net to 0 and to 1, reads
which value each pattern needs, and looks for a net of the new logic in B0,
or its complement, that gives that value, alone or ORed or ANDed with the
base net. The loads of a patched net then read the copy of that B0 net
through one new gate, and the base logic behind the net stays in place.

Two kinds of sink take a copy of their whole B0 cone instead: a sink that
still differs after the patches, and a sink that B0 reads from a new register
that no patch brings to it. The second kind holds the differences that random
values never show, such as the read-back of ``conflict_stalls`` at 0x0804,
an address that random values almost never hit. Every new register takes a
copy of its own cone as well.

A copy reads a base net wherever a B0 net has the same value and the same
registers and ports in its cone, no new register reaches it, and no patch
lies before it. Otherwise it copies the B0 cell. Values alone would not do:
an old net can equal a B0 net ANDed with a term of twenty registers, which
random values never set. Nearly constant nets, such as address decodes, are
never matched either, and are copied down to their registers.

Editing the layout
~~~~~~~~~~~~~~~~~~

The edit then proceeds as follows.

1. Spare cells take the nearest new cell of their kind within 15 um (45 um
   for a flip-flop on a leaf of the right clock), by a swap of their master.
   A spare flip-flop keeps its name, and the B0 register that it holds takes
   that name in the netlist beside the result. The ties of the spares taken
   have no load left and are removed.
2. Each new register without a spare hangs on the nearest leaf of its own
   clock whose sinks stay within the largest leaf of the tree and one more,
   and cuts the nearest scan hop whose two flip-flops share its leaf. The
   free ``core_clk`` has 15 leaves, 14 of them at the largest count of 24,
   so ECO B takes some of them to 25.
3. Base cells that drive nothing any more are removed, and the edited
   netlist is simulated against B0 at every sink.
4. The new cells are legalized with every other cell locked and a site of
   padding. A base net that gains six new loads or more feeds them through a
   buffer of its own. The resizer then repairs slew and capacitance on the
   new nets while every base net is held. Setup is left to the repair stage.
5. The wires of every net whose pins changed or moved are taken off, and the
   global route follows incrementally.
6. The detailed route runs in a session of its own, without the timing
   data that the edit holds (about 4 GB), on ``B0_THREADS`` threads once
   16 GB of memory are free. It covers only the rerouted nets, in the box of
   their guides with a margin of 8 gcells (0.57 um each). The other nets keep
   their wires and lose their guides, and the die and the gcell grid are cut
   down to the box for the route and put back after it. The router's memory
   follows the area that it covers, not the nets that it routes: a route
   over the whole slice held about 20 GB, one with only 140 nets to route
   grew as fast and passed 11 GB before it was stopped, and a route held to
   a box of 48 by 25 um took 3 GB. The grid alone cannot be cut, because
   the router stretches its outer gcells to the die's edge. If the router
   stops on a pin without an access point (DRT-1231), the pin's net takes
   back its guides and loses its wires, and the route runs again, four
   times at most.
7. The last step fills the rows, extracts the routed result and times it at
   every corner.

The edit and route steps fail if any of the round's rules breaks, and print
a line for each rule that they checked.

=========================================== ===================================
Rule                                        Checked against
=========================================== ===================================
No clock buffer, clock gate or macro added, Master, origin and orientation of
moved, resized or removed                   every clock tree cell and macro of
                                            the base, the tree's dummy loads
                                            among them, and the drivers of the
                                            new cells' clock nets
At most 1% of the base's instances move     Origin and orientation of every
                                            base instance without fill and taps
Every new register is on an existing leaf   Its clock net, and a trace of every
and in a chain                              chain from ``scan_out``
The routed result is clean                  Detailed route and antenna
                                            violations
=========================================== ===================================

The edit step writes reports/.../b0_cells.txt with every added, removed,
resized and moved cell, the patches, the spares taken, the leaves joined,
the chain hops cut and the nets rerouted, and reports/.../scan_chains.txt in
the base flow's format. The top's listing needs no change: the shift check takes the
top's chains 0 to 7 as the sums of the slice's chains, which grow by 18
flip-flops in all, and the top's own chains 8 to 15 stay.

Checking the result
~~~~~~~~~~~~~~~~~~~

Four checks read the B0 slice after the round.

============ =================================================================
Check        Command and what it shows
============ =================================================================
Equivalence  ``signoff run signoff/rpu_slice_b0.toml --only equiv``, the
             formal proof of the layout against the B0 netlist beside it
Frozen       ``signoff run signoff/rpu_slice_b0.toml --only frozen``, the
             ports, pins, outline and clock tree against the routed base,
             with ECO B's new flip-flops on the tree excepted
Moves        ``make check-eco-moves``, every base instance without fill, taps
             and decaps against the routed base. It fails when more than 1%
             moved, or when a clock tree cell or macro moved, changed its
             master or was removed.
Scan shift   ``make scan-shift-slice`` with ``SCAN_SLICE_ODB`` and
             ``SCAN_SLICE_CHAINS`` set to the B0 database and its listing
============ =================================================================

The two sign-off checks read the edited database before its route when you
add ``-D b0_odb=6_0_b0_edit.odb``, and the other two when you set
``ECO_ODB`` or ``SCAN_SLICE_ODB`` to it. The move check counts its own moves
because sign-off's placement item fails on any removed cell, and the round
removes the base logic that it replaces. ``make check-eco-moves-case`` and
``make check-eco-clock-case`` show the check failing on copies of the base
with every 50th logic cell shifted by a site (1.9% of the instances) and
with one clock buffer shifted.

The top
-------

The top needs no RTL change. The decoder passes any 16-bit address and
64-bit write word of SLICE_WR and SLICE_RD, and job control and the spine
stages carry them to the slices unchanged. Only the addressed slice answers,
on ``rb_*``, as for any other register. The read-back OR joins all 64 bits
of the eight answers, slices 2, 3, 6 and 7 one cycle later, and the decoder
waits for ``rb_valid`` in any case. A broadcast write reaches all eight
slices in one cycle, so they load the same value together.

The top's netlist and floorplan stay. It takes the B0 slice's GDS, timing
views and netlist for LVS and flat timing, and its scan chains 0 to 7 are
longer, as above. The top's own spare clusters are not used.

Tests
-----

The B0 testbench is the base testbench with the two bench patches, and it
runs on the B0 RTL with the reference model made with ``REV_B0``. The
model's default stays ``REV_BASE``, so the base bench reads 0x0804 as zero
and its results do not change. ``make bench-b0`` builds the B0 testbench in
build/b0 and runs the run list of the B0 sources through the rule of ``make
bench``, so a run passes exactly as it does there. The list keeps the 12 runs
that sign-off allows, because each new directed test joins an existing run.

The testbench may not reach inside the design, so it has no monitor of the
slices, and every check that needs a slice's own nets is an assertion in the
RTL patches. Synthesis ignores them, as it ignores the flush bound. The
assertions in ``rpu_slice`` rebuild the row in F2 and its banks from the base
design's nets (F2's valid and drain bits, the busy bit of the row's active
line, ``queue_full``, ``flush_want``, and the banks of the row's line and
offset as ``row_banks`` of the model gives them), never from the nets that the
ECOs add. The assertions cannot call the model, so the flush first assertion
writes the thresholds of 24 and 16 itself rather than using the arbiter's
parameters.

Because no monitor reports the slices' cycles, the bench never calls
``observe_conflicts`` and ``conflict_cycle``. After a job in which a slice
had rows, the model leaves that slice's 0x0804 open until it is written. It
compares the register wherever its value is known: after a reset, after a
write, and for a slice without rows. The conflict count assertion takes the
place of the model's count, in every cycle instead of at each read-back, and
the count timing assertion holds the register to the counted cycles.

===================== ====================== ===================================
Assertion             Module                 Rule, in every run and slice
===================== ====================== ===================================
Flush first           ``rpu_flush_arbiter``  After each datapath clock edge,
                                             ``flush_first`` is 1 if ``count``
                                             read 24 or more in the cycle
                                             before, 0 if it read 16 or less,
                                             and otherwise unchanged.
Priority grant        ``rpu_flush_arbiter``  ``flush_grant`` equals
                                             ``flush_want`` while
                                             ``flush_first`` is high.
Yield fire            ``rpu_slice``          A ready row (a row in F2 whose
                                             line is not busy, while
                                             ``queue_full`` is low) fires
                                             unless ``flush_first`` is high
                                             and the flush requests one of its
                                             banks.
Conflict count        ``rpu_slice``          In every ``core_clk`` cycle,
                                             ``conflict_stall`` is high exactly
                                             when a ready row needs a bank
                                             that the flush requests.
Gated count           ``rpu_slice``          ``conflict_stall`` is never high
                                             while the root gate's enable is
                                             low.
Count timing          ``rpu_slice_config``   A write executed in cycle e loads
                                             bits 15:0 of its data at the end
                                             of e. Otherwise the count steps by
                                             the conflict of two cycles before.
                                             A read executed in e answers with
                                             the count of e. A step from
                                             65,535 is left to Saturation.
Flush bound           ``rpu_slice``          Unchanged from the base design.
===================== ====================== ===================================

Some cases can only be seen inside a slice. Two assertions print a line
whenever they meet one, and ``make bench-b0`` fails if a run below prints
none. The lines begin with a dash, so the pass rule ignores them.

=============================================== ================= ==============================
Line                                            Run               Case
=============================================== ================= ==============================
``- yield fire: ... under priority``            ``models``        A ready row appends while the
                                                                  flush under priority requests
                                                                  other banks.
``- conflict count: ... (busy line 1, ...``     ``busyclear``     A row held on its busy line
                                                                  while the flush requests its
                                                                  bank.
``- conflict count: ... full queue 1)``         ``busyclear``     A row held by a count of 29
                                                                  or more while the flush
                                                                  requests its bank.
=============================================== ================= ==============================

The directed tests run inside these runs of the list.

======================== ============== ========================================
Test                     Run            What it shows
======================== ============== ========================================
``priority``             ``models``     The rows of the Jollytail-RPU design
                                        review, Open weaknesses, which the
                                        ``models`` run already sends: each row at
                                        the same segment offset of a different
                                        partition, with 16 B and 32 B rows. After
                                        each job every slice's STATUS must show a
                                        queue peak of 24 or more. With the flush
                                        first assertion holding in every cycle,
                                        that is a rise of ``flush_first``, and
                                        the queue's fall to zero at the end of
                                        the job is its fall. Five more jobs move
                                        the last round to offset 0 of other
                                        partitions, each slice after another row:
                                        rows 21 to 36 with 16 B rows and 30 to 53
                                        with 32 B rows. At one of them the head
                                        line still waits for the last round's
                                        bank in the cycle of the rise, and the
                                        yield fire line shows the case (after
                                        row 25 and row 42 at seed 11).
``conflicts``            ``busyclear``  A job of 768 rows, 96 for each slice,
                                        after a broadcast write of zero. Slices 2
                                        and 5 each take four rows of partition 0,
                                        then N rows to fresh partitions (N = 40
                                        and 90), which all need bank 0 while the
                                        flush waits for segment 0, and then rows
                                        to those partitions again, which need
                                        banks 1 and 2. The other slices take one
                                        row per partition. The flush requests its
                                        line in the cycle after the completing
                                        append, so each of the N rows meets it
                                        in F2. The expected count is taken from
                                        the rows, N for slices 2 and 5 and zero
                                        for the others, since the model sees no
                                        cycle. The conflict count assertion
                                        holds each of those cycles to the base
                                        nets. The busy-line case is in the
                                        ``busyclear`` rounds that follow (rows to
                                        one partition whose line 0 waits). For
                                        the full-queue case a job of runs of four
                                        rows holds WREADY low on both ports for
                                        600 cycles from its first line.
Saturation               ``busyclear``  Slice 2 loaded with 65,534 reads 65,535
                                        after the N = 40 job, and again after a
                                        second one, while slice 5 counts on to
                                        180 and 270. A write of zero then reads
                                        zero.
Reset                    ``reset_core`` A core reset during a job of 8,192 rows
                                        once every slice has counted a conflict,
                                        then a SLICE_RD of 0x0804 to each slice
                                        as the first commands after the stream
                                        reopens. Every slice must read zero.
``config``               ``config``     0x0804 loaded by a broadcast write and by
                                        single writes with bit 15 set and bits
                                        63:16 not zero, read back after each, and
                                        again after a ``CONTROL`` write and a
                                        ``ROWS`` write of zero. The model
                                        compares all 64 bits.
``workload``, ``rows32`` ``workload``,  The figures against the thresholds under
                         ``rows32``     Throughput, with the queue peak.
======================== ============== ========================================

Every new check has a bad input under tests/cases/, a patch on the B0
sources. ``make bench-b0-cases`` builds the testbench once for each line of
tests/cases/b0_cases.txt, runs the named run, and passes only if every run
fails first with the message of its own check. For the sweep, the run must
pass and lack the yield fire line. The builds go to build/b0_cases.

=============================== ================ ==============================
Bad input                       Run              First failure
=============================== ================ ==============================
``flush_first`` tied low        ``workload``     flush first
an append that wins while       ``workload``     priority grant
``flush_first`` is high
a yield on any flush request    ``models``       yield fire
``conflict_stall`` without      ``workload``     conflict count
``append_ready``
a count only while              ``workload``     conflict count
``flush_first`` is low
a count of drain entries        ``sorted``       conflict count
the root gate closed while a    ``workload``     gated count
row yields
a write that clears instead     ``config``       count timing
of loading
a count that adds               ``busyclear``    count timing
``conflict_stall`` without
its register
a count without its stop at     ``busyclear``    saturation
65,535
every flush two cycles late     ``busyclear``    conflicts (38 of 40)
the count read back             ``config``       the model's compare of 0x0804
sign-extended
a count that a core reset does  ``reset_core``   reset
not clear
F2 stalled at 20 queued lines   ``models``       priority
the last round moved after      ``models``       no yield fire line
rows 0 to 7
=============================== ================ ==============================

The other checks of the round read the ECO result, not the testbench.

======================== ====================================================
Check                    What it shows
======================== ====================================================
Yield timing             Setup at every corner on the paths through
                         ``flush_yield`` on the ECO result, before the repair
                         stage and after it, which decides the registered
                         yield.
Moves                    The count of moved, resized, new and removed
                         instances against the routed base, under its 1%.
Spare leaves             The leaf of every spare flip-flop and the sink count
                         of every leaf that gains one, read from the routed
                         base database.
Scan shift               ``make scan-shift`` on the B0 slice and top against
                         the planned listings, and shift-mode hold on every
                         cut hop.
======================== ====================================================

Results
~~~~~~~

``make bench-b0`` passes all 12 runs in about 17 s, and every required line
is printed: 2 yield fire lines in ``models``, and 550 busy-line and 8
full-queue lines in ``busyclear``. ``conflicts`` reads 40 and 90 and zero
elsewhere, and the saturation test reads 65,535 twice. ``make bench-b0-cases``
passes with 15 of 15 bad inputs failing on their own check.

=========================== ============== ==============
Figure                      Base           B0 testbench
=========================== ============== ==============
``workload``, seed 1        7.998          7.969
``workload``, seeds 1 to 12 7.952 to 8.000 7.926 to 8.000
seeds under 7.95            0 of 12        5 of 12
``rows32``, seed 2          3.997          3.997
queue peak                  29             29
=========================== ============== ==============

The figure of record is over 7.95, but seeds 4, 6, 8, 10 and 11 read 7.948,
7.931, 7.926, 7.949 and 7.926. Seeds 1 to 12 of ``workload`` passed every
assertion, as did ``busyclear``, ``models``, ``reset_core`` and ``config``
at seeds 21 to 23, with the same counts in ``conflicts``.

Open points
-----------

- The registered yield's cost in throughput was last measured before the
  credit mends (7.938 at seed 1, run ``b0-seeds-1``).
- ``flush_yield`` lengthens F2's hold path, against +7.8 ps of slack.
- ECO B adds about 100 new cells and 14 flip-flops beside ``u_config``, far
  more than its spare cluster holds.
- The leaves, chains and spare positions come from the rebuilt slice's routed
  database, which does not exist yet.
- The assertions are absent from the netlists and from the RTL that the
  mutants read. There the B0 runs check ECO A only through the queue peaks of
  ``priority``, and ECO B through the read-backs of 0x0804.
- Sign-off's bench check reads only whether each run passed, so only ``make
  bench-b0`` requires the yield fire and held-row lines.
