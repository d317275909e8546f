Sustained 32 B throughput and the flush queue's moved line
==========================================================

Run ``sustain-3`` measured the RTL of commit d2ec693 on the bench's sustained
setup: a memory that keeps ARREADY, AWREADY and WREADY high, answers every
read in order 41 cycles after its AR handshake (read latency setting 40) and
every write 20 cycles after its W. A key set is a job of 32 B rows with
uniform random keys, SHIFT 0 and no hash, whose keys follow from the key
set's number. The slices' window registers count the appends in one of three
windows of the ``rows32`` run. Each floor is four rows per cycle less two rows
per slice for the window's ends.

====== ========= ================= ========
Window Job rows  Job cycles        Floor
====== ========= ================= ========
a      40,000    1,500 to 5,595    16,368
b      200,000   40,000 to 44,095  16,368
c      300,000   4,000 to 69,535   262,128
====== ========= ================= ========

The figures after the change come from ``make bench-sweep-32b`` with
``SWEEP_32B_WINDOW`` set, ``make bench-sweep-16b`` and their B0 forms. The
figures before it come from the same bench on a checkout of commit 544d9e9
with this run's testbench, and the two-beat column buffer from the copy that
``make bench-dealer-case`` builds. Neither copy is committed as a result.

Cause
-----

A row that stalls in F2 on a busy line waits until that line's flush issues
its reads. In queue order the line left after every line queued ahead of it,
about one line every four cycles at the slice's share of the W channel, and
in long jobs the queue wanders up to its threshold of 29. At the previous
RTL's worst key set of window b a row waited long enough to fill its slice's
column buffer, and RREADY of the port then fell for the other three slices.

Mend
----

F2 registers the partition and line that its stalled row waits for, and the
queue moves that line to its head in the next cycle without a pop, the lines
ahead of it moving back by one entry. The moved line is the older of its
partition's two lines, so the partition's lines keep their order. The
``rows32`` run now holds window b at key sets 26 and 39 as well, and ``make
bench-hurry-case`` builds a queue in plain order, whose run fails with
3.9919 rows per cycle.

Results
-------

============================= ========================= =========================
Measurement                   Before (544d9e9)          After (d2ec693)
============================= ========================= =========================
window a, base, key sets      none under (sustain-2),   none under, at least
1 to 400                      at least 16,371           16,383 (key set 325)
window a, B0, key sets 1 to   none under of 1 to 200    16,384 each
300                           (sustain-2)
window a, base, 58 cycles,    not run                   none under, 16,381 to
key sets 1 to 200                                       16,385
window b, base, key sets      6 of 1 to 48 under, worst 16,384 each
1 to 100                      16,335 (key set 39)
window b, B0, key sets 1 to   5 of 1 to 48 under, worst 16,384 each
100                           16,315 (key set 39)
window c, base, key sets 1    55 under, worst 261,997   1 under: 262,112 at key
to 64                         (key set 35), mean 3.9993 set 44 (3.9995), the
                                                        others at least 262,143,
                                                        mean 4.0000
window c, B0, key sets 1 to   not run                   none under, at least
64                                                      262,143
16 B, seeds 1 to 8, both      8.000 up to 58 cycles,    8.000 up to 58 cycles,
revisions                     7.877 at 59, 7.758 at 60  7.877 at 59, 7.758 at 60
============================= ========================= =========================

The ``workload`` and ``rows32`` runs report a queue peak of 29 in every job,
before and after.

Window c of key set 44
----------------------

A copy of the RTL with display statements (outside the repository) showed
that in key set 44 no row stalled on a busy line for 8 cycles or more in any
slice. Slice 1 on ``m0_axi`` stalled in F2 for 1 to 3 cycles in every four
while its queue stood at the threshold, so it took rows only as fast as its
lines left, which is its share of the port. Its column buffer filled, and
RREADY of ``m0_axi`` was low with RVALID high in runs of 5, 4 and 7 cycles
near 65.9 us. The port's W channel was full meanwhile. This stall is not a
wait on a busy line, so the change does not remove it. signoff/pending lists
it as ``throughput_32b``.

Column buffer depth
-------------------

With the moved line, a column buffer of two beats (the dealer case's copy)
held 16,384 appends at key sets 1 to 300 of window a, 1 to 48 of window b and
1 to 100 of window a at 58 cycles, and 262,144 at key sets 1 to 32 of window
c. At key set 44 of window c it appended 262,085, where six beats append
262,112. ``make bench-dealer-case`` therefore no longer fails on the run's
key sets, and signoff/pending lists it.

Unchecked
---------

No proof bounds the wait on a busy line or the depth that the column buffer
needs. The figures come from one memory model with in-order reads.
