Jollytail-RPU plan
==================

Jollytail-RPU is the radix partitioner and row packer of a query offload
chip. It is built in ASAP7 at 1.0667 GHz (``core_clk``, 0.9375 ns) as two
levels. ``rpu_slice`` is a hardened partition that holds one slice of the
datapath and its five SRAM macros. ``rpu_top`` places eight slices
(``u_slice_0`` to ``u_slice_7``) around a spine that holds the fetcher, the
dealer, the merge, the command path and the pipeline stages of every link.
The ports, registers and packet formats are in the Jollytail-RPU interface
document.

Data flow
---------

A job names up to four 64-bit columns, key first. The fetcher reads 64 B of
one column for one slice in each read, round robin over the four slices of its
port. Port ``m0_axi`` serves slices 0 to 3 (north row) and ``m1_axi`` serves
slices 4 to 7 (south row). The dealer splits each R beat into two 256-bit
column beats for the slice that RID names. Each slice transposes the beats
into rows, takes the radix, and appends each row to its partition's line. A
full line leaves the slice as two 256-bit flush beats, and the merge packs
them into one 512-bit W beat.

Both ports are exactly bound at 128 B per cycle. With 16 B rows each slice
needs 16 B per cycle of column data, so each port carries one R beat per
cycle for its four slices, and each slice sends one line every four cycles,
so each port also carries one W beat per cycle. The design must not lose a
cycle in steady state, so every stage below sustains one row per cycle, and
the queues absorb only short disturbances.

Slice pipeline
--------------

============ ============== ==================================================
Stage        Unit           Work
============ ============== ==================================================
I            ingress        Four-entry beat buffer. Returns a ``col_credit``
                            pulse for each beat that moves to the transpose.
T            transpose      Two halves of 8 rows x 4 columns x 64 bits
                            (4,096 flip-flops). Beats write columns, rows are
                            read out. Each half has its own clock gate, and
                            a half is read while the other fills.
H            radix          Shift or XOR fold of the key. Registered.
F1           fill state     Reads the table entry of partition p.
F2           fill state     Bypasses, adds 1 or 2 segments, detects a full
                            line, writes the table, pushes (p, line) on full,
                            or stalls.
W            row steering   Bank write registers beside each macro.
Q            flush arbiter  Head of the 32-entry pending-flush queue, to
                            which the line that a stalled row waits for is
                            moved.
R1, R2       flush read     Reads each segment whose bank the append leaves
                            free, into a 64 B line register. Reads the cursor,
                            writes the cursor + 1.
O            egress         Two flush beats on ``fl_*`` under credit.
============ ============== ==================================================

Fill-state table
~~~~~~~~~~~~~~~~

The table holds, for each partition, the active line (1 bit), the fill offset
of the active line (2 bits, in segments) and a busy bit for each of the two
lines. It is built from flip-flops, because F1 must read any entry in one
cycle and F2 must write one entry and clear another in the same cycle.

F1 reads the entry of partition p. F2 then works on a copy that it corrects
from three sources, in this order:

1. The entry that the last row leaving F2 wrote, if that row was for the same
   partition. It replaces the copy, because the table read in F1 may predate
   that write.
2. Every busy clear of the flush, in the cycle that it occurs. A clear is
   applied to the table, to the copy being captured from F1, to the copy held
   in F2 and to the last-row entry, so that no stale busy bit survives a
   cycle.
3. Nothing else writes the table during a job.

F2 adds 1 segment (16 B rows) or 2 (32 B rows). When the offset wraps to 0,
the line is full: F2 sets its busy bit, pushes (p, line) to the pending-flush
queue, and makes the other line active. A row stalls in F2 while the busy bit
of its active line is set, or while the registered queue count is 29 or more.
A stalled row is evaluated again in every cycle with the corrected copy. The
queue threshold leaves room for the row in F2 and the push of the cycle
before, so the 32-entry queue never overflows.

A row that stalls on a busy line waits until the flush of that line has
issued its reads. In queue order it would wait about four cycles for each
line queued ahead, because the slice's share of its port's W channel is one
line every four cycles, and through a long job the queue wanders between
empty and its threshold. Waits of 50 to 100 cycles then occur, longer than
the dealer's column buffer and the slice's ingress cover, and every R cycle
that the port loses meanwhile is lost for good. F2 therefore registers the
partition and line that its stalled row waits for, and in the next cycle the
queue moves that line to its head and each line ahead of it back by one
entry, unless the arbiter pops the head in that cycle. A line is queued at
most once, because its busy bit keeps every row out of it until its flush
starts. The waited-for line is the older of its partition's two lines,
since the partition changed lines only when the other one filled and was
pushed, so each partition's lines still leave in the order in which they
filled. An assertion checks both facts in every RTL run. The row then waits
only for the lines that the arbiter has already started and for room in the
egress.

The fill offset update for back-to-back rows to one partition completes in
one cycle: lookup in F1, then bypass, add and full detect in F2.

Bank map
~~~~~~~~

At 256 partitions, bank b at address p holds segment (b mod 4) of line (b / 4)
of partition p. At 128 partitions there are four banks, and bank b at address
(line x 128 + p) holds segment b. A 16 B row writes one bank and a 32 B row
writes two, so an append never takes more than two banks in a cycle.

Flush path
~~~~~~~~~~

The flush arbiter takes the head of the queue. In every cycle, R1 reads each
segment of the head line whose bank the append of that cycle does not use,
and R2 captures the read data (218 ps after the clock) into a 64 B line
register. Appends win every bank conflict. When all segments of the line are
captured, the busy bit of the line is cleared and the line moves to the
egress register, which sends it as two beats. The cursor macro is read once
per line and written with the cursor + 1. A configuration access to the
cursor macro takes a cycle in which no flush read-modify-write is open.

With the flush path idle, a line's banks are requested in the cycle after the
append that completes it, and the line reaches ``fl_valid`` 5 cycles after
that append. The plan allows 8.

Drain
~~~~~

After the slice has appended its last row, it walks all partitions and
queues each active line with a nonzero offset, marked partial with its
segment count. The flush reads only those segments and sends byte strobes for
them. The walk reads one table entry per cycle through F1, so the drain takes
``PARTITIONS`` cycles plus the flushes.

Top
---

================ =============================================================
Unit             Work
================ =============================================================
reset            Two synchronizers for each reset, one in each domain.
command FIFO     Eight words of 65 bits, Gray pointers, ``sched_clk`` to
                 ``core_clk``, written from a register at the port.
response FIFO    Eight words of 65 bits, ``core_clk`` to ``sched_clk``.
packet state     ``sched_clk`` flags for open command and response packets,
                 and the response output register with a one-word skid entry.
decoder          Checks length and opcode, runs configuration accesses and
                 starts jobs.
job control      Row ranges, ``CONTROL`` and ``ROWS`` writes, completion
                 from registered idle terms.
fetcher          One per port. AR requests round robin over four slices.
dealer           One per port. Two-entry R skid buffer, registered RREADY,
                 and for each slice a column buffer of six R beats with its
                 credit count.
merge            One per port. Two line buffers per slice, round robin over
                 complete lines, nine select lanes, AW and W.
spine stages     One register stage on each slice's column and flush links,
                 configuration, read-back and ``busy``, beside the slice.
================ =============================================================

Skid buffer and RREADY
~~~~~~~~~~~~~~~~~~~~~~

Every R beat is captured in a two-entry skid buffer. The head entry always
holds the oldest beat, and the second entry moves up into it when the head
moves on, so the column buffers read the head straight from flip-flops and
no entry select fans out along the spine. RREADY comes from a register that is
high only while the buffer holds at most one beat after the current cycle's
moves, so a beat taken with RREADY high always has room.

The head beat moves into its slice's column buffer whenever that buffer has
room, credit or not. Each slice's buffer holds six R beats and stands half
way along its link. Its room for the next cycle is registered a cycle ahead
from its fill after the current cycle's move and send, so the move reads one
flip-flop per slice through the head's slice number. The buffer sends its
oldest beat as two column beats, lower half first, each in any cycle in which
a column credit is at hand, counting one that returns in that cycle. Its
output drives the spine stage straight from the entries, so a credit returns
five cycles after the column beat that used it, and four credits carry one
R beat every 2.5 cycles against the one every four cycles that a slice takes.

A slice that stops taking column beats therefore holds up only its own beats
until its buffer is full. RREADY falls only when the head beat belongs to a
slice whose buffer is full. After a stall the buffer drains faster than its
slice's share of the port refills it, so the slice makes up a stall that its
buffer and its ingress cover. Since the flush queue moves a waited-for line to
its head, a wait on a busy line lasts only until the flush arbiter can start
that line. A buffer of two beats then held windows a and b of the
``rows32`` run at every key set that it ran, but lost 59 appends in the long
window c of key set 44, where six beats lose 32 (run ``sustain-3``). The depth of six beats was chosen earlier, when a row could
wait behind the whole queue, from 400 key sets of 32 B rows (run
``sustain-2``), and no proof bounds the depth that every job needs. A slice
whose flush queue stays at its threshold takes rows only as fast as its lines
leave, which is its share of the port, so a further stall in that time fills
its buffer.
No path runs from an AXI input to an AXI output in one cycle.

Clock gates
~~~~~~~~~~~

ASAP7 has no flip-flop with an enable, so a register with a load enable
costs a multiplexer in every bit. Every wide data register of the top that
has no reset and loads on one enable is therefore clocked through its own
``ICGx1_ASAP7_75t_R`` (``rpu_clock_gate``). The gate's test enable is
``scan_en``, so scan shift clocks every gated flip-flop. Control registers
with a reset stay on the free clock.

=============================== ===== ======================================
Registers                       Gates Enable
=============================== ===== ======================================
merge line buffers, per half       32 the flush beat for that half
merge AW and W registers            2 a line is loaded
dealer skid entries                 4 an R beat is taken into the entry,
                                      or the second entry moves up
dealer column buffer entries       48 the head beat moves into the entry
fetcher request pipeline           10 the stage advances, or the AR output
                                      or its skid entry loads
command and response FIFO words    16 a write to the entry
decoder word, header and answer     3 the decoder takes the word or answer
job fields and bases                6 the JOB header and base words
response output register            1 the output register is free and a
                                      word waits in the skid entry or the
                                      FIFO, or a cut is to be closed
response skid entry                 1 a word is read from the response FIFO
=============================== ===== ======================================

An AXI ready or valid input, ``cmd_valid`` and ``rsp_ready`` thus reach only
gate enables and a few control flip-flops. The merge registers its one-hot
line select a cycle ahead, from its own state alone. The lanes hold the head
line of one slice, and the next select never names that slice again, so it
does not wait for the load. When AW or W stalls, the lanes move on to another
slice's line, which may then leave first. Only lines of one slice must keep
their order, and the stalled line stays complete in its buffer until it is
picked again. AWREADY and WREADY therefore reach only the AW and W
registers, their valid flags and a one-hot record of the slice whose line was
loaded, all beside the AXI pins. The record updates that slice's line state
in the next cycle, and in that cycle the select already passes over the line
sent to the slice's other line, so no line is picked twice. The record also
sends the slice's first credit pulse, and the credit count the second a
cycle later. A line is offered in the cycle in which its second beat
arrives, because the slice sends the second beat in the cycle after the
first. Each flush credit is thus away six cycles, and a slice's four credits
carry a line every three cycles, against the one line every four cycles that
the slice fills, so a line can wait two cycles for the port without a loss.

The line multiplexer is split by slice and by lane. Beside each slice's two
line buffers, nine lanes (eight of 64 data and 8 strobe bits, and one of the
34 address bits) pick the slice's selected line, each from its own copy of
the slice's two select bits, so a select flip-flop drives 72 gates instead of
608. The four slices' picks are joined in a chain from the east: each lane
ANDs its own pick with the pick of the same lane of the slice east of it, and
the westernmost slice's lanes feed the AW and W registers. One pick of 610
bits per port thus runs along the spine, from line buffer to line buffer.
The picks of slices 0 and 2 are active low and those of slices 1 and 3
active high, so that each join is one AND-OR gate (AOI221 or AO221) with no
inverter: with one polarity throughout, synthesis added two inverters a bit
(8,300 more cells at the top).
With one AND gate per bit beside the AW and W registers, as first built, each
port's four picks (2,440 bits) all ran to the west end, and the first
detailed route left two thirds of its violations in the bands that they
shared with the flush links (``top-route-2``). The lanes are kept as modules
in synthesis (``SYNTH_KEEP_MODULES``), because Yosys merges equal registers
within a module, and the chain's gates, inside the lanes, stay in their
slice's line buffer fence.

Each slice's line address (output base plus cursor) is added beside its line
buffers while the line's second beat is on its way: the cursor is taken with
the first beat, and the sum is stored with the second. The base comes from a
local copy of job control's register, because the base is fixed during a
job. The 34-bit adder takes about 470 ps at SS, half the period, so it could
not follow the pick and the 500 um of wire to the AW register in one cycle.

The response FIFO is read whenever the skid entry is empty, and every word
read is caught both by the output register, when that is free, and by the
skid entry. The read thus depends on registers alone, and ``rsp_ready`` does
not reach the FIFO's pointers or its empty flag. The output register loads
from the skid entry first.

Each merge registers its own idle term (no complete or partial line, no AW
or W beat waiting, no write unanswered) beside the line states that it reads.
Job control registers the AND of its other near idle terms (each fetcher
done, each dealer empty, slices 0, 1, 4 and 5 not busy) and the OR of the
four far slices' ``busy`` bits (2, 3, 6 and 7) once, because the slices'
``busy`` bits cross up to 900 um of the die. A second register joins the
near terms with the merges' terms and holds the far term, and a last
register joins the two. Every slice, fetcher and dealer term thus lags by
three cycles in job control and each merge's term by two after its own, and
completion waits for ten idle cycles of them. These span the eight cycles of
the terms that cover the delay of ``busy`` through the slice and its spine
stage, and the two cycles of lag that the terms had before the merges'
register. A lag that every term shares does not change which transfers the
window spans: a transfer from one unit to the next is missed only if the gap
in which neither shows it exceeds the window plus the first unit's lag less
the second's, and the merges' register added one cycle to every term's lag.
The merges' register was added after freeze, because the merges' idle AND
tree and the wire to job control missed placed timing on ``top-route-3``.

Because the scan flip-flop has only QN, a register that drives another
register or a port needs an inverter in every bit. The links between the
spine stages and the dealers, the merges, job control and the read-back OR
therefore carry the complement (names ending in ``_n``), and the AXI data
registers and ``rsp_data`` hold the complement of their port. Each register
then drives the next one straight from QN. The slice's ports keep their
true polarity.

Reset copies
~~~~~~~~~~~~

Each spine stage registers the core reset into ``slice_rst_n``, which resets
the stage's own flip-flops and its slice. The reset reaches the stages through
two repeater flip-flops (``rpu_reset_repeater``), a root and one for each
stage, so that no reset wire needs to cross the die in one cycle. The repeaters are kept as modules in synthesis,
so that they are not merged. Each merge, dealer and fetcher registers a copy of
its own in a kept repeater as well, so the reset fans out locally. Left as
plain registers, the copies of all units were merged into one flip-flop
(``top-place-13``). The configuration repeater and the far read-back
registers take copies of their own in the same way. These units leave reset one cycle after
the decoder and job control, and the spine stages and slices three cycles
after. No work can reach them in those cycles, because a job or a
configuration access needs a command word, which first crosses the command
FIFO's pointer synchronizers.

Job control's configuration broadcast (``cfg_*``) is registered once more
for all slices alike, so every slice still sees it in the same cycle. The
repeater is fenced half way along the stages, between columns 1 and 2, and
the reset repeaters and the far read-back and ``busy`` hops at their own
points on the spine. Left to the placer, a repeater stands beside its source,
because its wire length is the same anywhere inside the span of its loads
(``top-place-4``).

The read-back OR registers the OR of each row's two far slices once on its
way west, so slices 2, 3, 6 and 7 answer a read one cycle later than the
others. It registers the joined answer again beside the decoder, so that no
read-back wire reaches the decoder's state logic in the same cycle. The
decoder waits for ``rb_valid``, so the extra cycles need no other change. The
far registers take their reset from a local copy, because the synchronizer's
output crosses 450 um to reach them.

The FIFOs, the decoder, the response packer and job control keep the
synchronizer outputs, because the cross-domain reset of finding DR-8 in the
Jollytail-RPU design review depends on their timing.

Floorplan
---------

Slice
~~~~~

The slice utilization target is 46%, counted as standard-cell and macro area
over core area on the routed slice. The plan's first estimate took 5,100 um2
of cells and gave a core of 241 x 151 um.

``PARTITIONS`` is 128. At the first synthesis 128 partitions gave 37,434
cells and 256 gave 45,124, against the 28,000 cells per slice that the plan
estimated, so the slice holds four data macros. On the RTL of the freeze the
synthesis gives 37,704 cells (5,445 um2) at 128 and 45,137 (6,399 um2) at
256. The routed slice at 256 partitions held 7,912 um2 of cells, 24% more
than its synthesis, and the same growth is assumed at 128. The flush queue's
move of a waited-for line takes the synthesis at 128 to 39,843 cells, and
the routed slice holds 7,035 um2 of cells, 47.46% of its core with the
macros (run ``slice-route-6``).

The planned sizes follow the synthesis at 128 partitions: about 38,000 cells
for each slice (37,704) and about 51,000 for the top's own logic (50,718),
in place of the first estimates of 28,000 and 17,000, which were made
before the RTL and fell short of every synthesis since. The specification's cell
settings are twice these sizes (76,000 and 102,000), and synthesis may reach
1.5 times a setting. The dealers' column buffers of six R beats a slice
(24,576 flip-flops) take the top's synthesis to 83,724 cells (run
``top-route-11``), inside that bound. Its outline goals are 28,500 um2 for the slice die and
443,500 um2 for the top die, which the outlines below meet.

====================================== ==========
Item                                   Area (um2)
====================================== ==========
four ``fakeram_256x128`` (16.72 x 84)       5,618
one ``fakeram7_256x32`` (8.36 x 42)           351
cells after tree, repair and routing        6,730
total                                      12,699
core at 46%                                27,606
====================================== ==========

At 1.6:1 the core is 209.6 x 131.8 um (27,613 um2), inside a die of
211.7 x 133.9 um. The die height is a whole number of row pairs. The macros
take 84 um of the height against the north edge, which leaves a logic band of
about 46 um along the whole width. In each pair of data macros the left one is
mirrored (MY), so both pin edges face a shared 18 um channel that holds the
pair's bank write registers and read capture. The two pairs take
2 x (2 x 16.72 + 18) + 2.2 = 105 um at the west end, and the cursor macro
stands at the east end, which leaves a full-height area of about 96 um between
them for the fill-state table, the flush path and egress. Ingress and
transpose sit in the band behind the ``col_*`` pins, and the flush arbiter
and egress behind the ``fl_*`` pins. Every port is on the south edge on M5.
The 751 signal pins need 144 um of that edge at four M5 tracks each. The
slice routes on M1 to M6.

Top
~~~

The plan's first estimate was 1,070 x 505 um, from a 241 x 151 um slice. With
the slice at 211.7 x 133.9 um the top is 943.5 x 468.7 um. From west to east
it holds the 60 um west strip, then four columns of slices with three 12 um
channels between them (60 + 4 x 211.7 + 3 x 12 = 943 um). From north to south
it holds the north row (R0), the 200 um spine and the south row (MX), so
2 x 133.9 + 200 = 468 um.

The spine height follows from the wires that cross its west end.

=============================================== ========
Signals                                         Count
=============================================== ========
eight slices' links, credits, busy (585 each)      4,680
configuration broadcast and eight selects             89
read-back, ORed along each row (2 x 65)              130
scan (16 in, 16 out)                                  32
total                                              4,931
=============================================== ========

M4 and M6 give about 25 usable tracks per um after the grid and the router's
derating, so the spine needs about 197 um, and 200 um is planned. The global
route overflow of the top judges it.

The AXI pins of both ports sit on the west edge, ``m0_axi`` north of the
spine's centre line and ``m1_axi`` south of it. Each merge's AW and W
registers are fenced in a 14 um band beside their pins, because their output
budget leaves them less time than the path from the lanes. Each slice's
column buffer in its dealer and its share of its merge's line buffers are
fenced half way along its link, the column buffer near the spine's centre
line and the line buffers near its edge, the north row's in the north half.
The column buffer's fence holds its entries, their clock gates, its pointers
and its credit count, and the line buffer fence holds the slice's lanes, its
address adder and its count of credits to return.
Left to the placer, a register between two far points can sit anywhere on the
line between them, and one slice's 256 staging bits spread over 500 um.

The column channels keep their rows, because the clock trunk needs a
buffer at the north edge: run down its channel as bare wire, it took 95 ps
at the port (``top-place-9``). No net needs any other channel, since every
slice faces the spine and the AXI pins sit beside it. A net whose Steiner
route crossed a slice had its repeaters legalized into a channel
(``top-place-5``).

Clocks
------

``core_clk`` enters at the north edge in the channel between columns 1 and 2.
The top's tree runs a trunk down that channel to the spine centre, then an
H-tree to the four column centres and north and south to each slice's clock
pin in the middle of its port edge. The farthest slice pin is then about 730
um from the clock pin.

The top's own registers hang on taps of their own. They are grouped in 90 um
squares, and each square's tap stands at the centre of its registers, reached
from its column's branch by a run of repeaters along the spine and then
across. No clock gate drives more than 128 registers: a wider register is
split by location into groups, each behind its own copy of the gate. Runs
have one repeater every 200 um, because at 140 um a stage cost 58 to 66 ps,
mostly the buffer's own delay (``top-place-5``). Every branch is then padded
up to the latest one, the slice pins counted with the slice's own insertion.
The trunk, the H-tree and the branches to the slices, the clock nets whose
pins span 100 um or more, take the wide clock rule: double spacing on M4 to
M9, three times the minimum width on M5 to M9, and the minimum width on M4,
whose width table has no entry at three times it. The local nets below the
taps and the gates keep the default rule, as in the slice: with the rule on
every clock net, and then on every net of 50 um or more, they took a large
share of the detailed route's violations in the line buffers' band (runs
``top-route-4`` and ``top-route-6``). The padding therefore counts the local
nets at the full wire resistance and the long nets at a third of it.
Counted at a third throughout, the merges' line data registers behind their
gates came out 63 ps later routed than the tree had estimated
(``top-route-9``).

================================ ========
Budget at SS                     ps
================================ ========
top tree, pin to slice pin       260
slice tree, pin to registers     230
margin                           105
insertion cap                    595
================================ ========

Skew across the registers and macros of both levels must stay within 100 ps,
so the slice's own skew is held to 40 ps. The macros need 50 ps of hold at
every corner, which is met by hold buffers on their inputs or by clocking the
macros slightly ahead of their input registers, within the skew cap.

``sched_clk`` serves only the north-west corner of the west strip, which holds
the write side of the command FIFO, the read side of the response FIFO and the
packet state.

Slice port budgets
------------------

Every slice port meets a spine register beside the slice. A path from a spine
register to a slice pin takes the register's clock-to-output (about 55 ps at
SS), at most about 150 um of repeated M4 wire (40 to 80 ps) and a buffer, so
it arrives by about 170 ps. The slice therefore budgets 375 ps (40% of the
cycle) for the outside part of every input and output path in ``func``, and
2.5 ns in ``shift``, all counted from the mean clock arrival. That leaves the
slice about 530 ps from pin to register and from register to pin, after the
30 ps of uncertainty. Every slice output comes from registers, and ``rst_n``
gates ``col_credit``, ``fl_valid``, ``rb_valid`` and ``rb_data`` low in the
cycle in which it is low. Every input is registered in its first stage, except
three. ``col_valid`` and ``fl_credit`` reach the enable of the slice's root
clock gate, whose clock arrives at the root of the slice's tree, and ``rst_n``
fans out to the whole slice. These three get 250 ps outside, which still
leaves 80 ps over the 170 ps that the spine needs, and 655 ps inside.

Power
-----

The 3% static drop is shared as 1.0% in the slice and 2.0% at the top,
because the drops add. The slice's grid has rails on M1 and M2, straps on M5
and M6 and a macro grid over the fakeram supply pins, and its supply pins are
its M6 straps. The top adds M7 straps over the whole die, joined to the slices'
M6 pins, and M8 and M9 straps. The top's drop is analysed from feed points on
the M9 straps under each bump pad, with each rail's bumps 50 um apart. Each
``fakeram_256x128`` counts 4 mW and each ``fakeram7_256x32`` 1 mW.

Test
----

Scan is full. Flip-flops are mapped to ``DFFHQN`` cells and swapped for
``SDFH`` scan flip-flops after the floorplan, and the chains are stitched by
location after global placement. The chains invert, because the scan flip-flop
has only QN. The slice has eight chains. The top has sixteen: chains 0 to 7
each thread one slice's eight chains in series together with top registers,
chains 8 to 14 hold the remaining ``core_clk`` registers of the top, and chain
15 holds the ``sched_clk`` registers alone, so that no chain changes clock
domain. No chain ends on a synchronizer's first stage. Every register is reset
synchronously, because no ASAP7 scan flip-flop has an asynchronous reset. In
``test_mode`` the reset synchronizers pass the reset pins straight through.

Late changes
------------

Two functional changes will follow freeze: a priority hysteresis in the flush
arbiter (flushes first from 24 queue entries until the queue falls to 16) and
a 16-bit saturating count of bank-conflict stall cycles per slice. The base
layout therefore carries spare gates and flip-flops beside the flush arbiter
and the read-back multiplexer, and the slice's read-back address 0x0804 is
reserved and reads as zero.
