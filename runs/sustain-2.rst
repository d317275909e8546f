Sustained 32 B throughput and the dealer's column buffers
========================================================

Run ``sustain-2`` measured the top's RTL on the bench's sustained setup: a
memory that keeps ARREADY, AWREADY and WREADY high, answers every read in
order and every write 20 cycles after its W, and a job whose appends are
counted by the slices' window registers from job cycle 1500 to 5595 (4,096
cycles). A 32 B key set is a job of 40,000 rows of 32 B with uniform random
keys, SHIFT 0 and no hash, whose keys follow from the key set's number. The
floor is 16,368 appends, four rows per cycle less two rows per slice for the
window's ends. The memory's read latency setting is N when the R beat
follows the AR handshake by N + 1 cycles; the figures below name the
cycles from the handshake.

Every figure after the mend comes from the committed targets
``make bench-sweep-32b``, ``make bench-sweep-16b`` and their B0 forms
``make bench-b0-sweep-32b`` and ``make bench-b0-sweep-16b``. The figures
before the mend come from the same bench on a copy of the RTL with the
previous dealer, and the buffer depths other than six from copies of the
dealer with another depth; those copies are not committed.

Cause
-----

The previous dealer kept a port's R beats in one two-entry skid buffer that
its four slices shared. Only the head beat moved, only to its own slice, and
only when that slice had two column credits and a free staging register, so
one slice that stopped taking column beats stopped the R channel for all
four. A column credit was away eight cycles, so four credits carried
exactly the one R beat every four cycles that a slice needs, and no lost
cycle was made up.

At key set 13 (42 cycles), probes outside the repository counted the W
ports busy in 4,086 and 4,085 of the window's 4,100 cycles, and three rows
stalled in F2 on a busy line for 31, 26 and 6 cycles (slices 2, 5 and 3),
never on a full queue. A copy whose dealer gave each slice a buffer of one
beat and a five-cycle credit loop still lost port cycles in runs of up to
44 cycles over key sets 1 to 200, each while one slice's buffer was full.

Mend
----

Each slice now has a column buffer of six R beats in its port's dealer. The
skid buffer's head beat moves into its slice's buffer whenever that buffer
has room, credit or not, and the buffer sends its oldest beat as two column
beats, each on a credit of its own, straight to the spine stage. A column
credit is then away five cycles, so four credits carry one R beat every 2.5
cycles, and a slice that stalled makes up its beats from its buffer.

Depth of the column buffer, 32 B key sets 1 to 200 at 42 cycles from the
handshake (copies of the dealer; the output registered where marked):

====================== ========================
Buffer                 Key sets under the floor
====================== ========================
previous dealer        35
1 beat                 26
2 beats                16
3 beats, registered    12
4 beats                5
4 beats, registered    6
5 beats                0 (1 of key sets 201 to 400: 277, 16,366)
5 beats, registered    3
6 beats, registered    0 (also 0 of key sets 201 to 400)
6 beats                0 (also 0 of key sets 201 to 400)
====================== ========================

Six beats, unregistered, is the depth of the RTL.

Figures
-------

32 B rows, 41 cycles from the handshake (setting 40):

============================= ============================ =====================
Key sets                      Before (previous dealer)     After, base and B0
============================= ============================ =====================
13, 17, 60, 110, 129, 150     16,320 to 16,334 appends     4.000 each (bench
(the ``rows32`` run's list)   (3.984 to 3.988), all under  ``rows32``, both
                                                           revisions)
1 to 200                      35 under the floor           none under; worst
                                                           key set 181, 16,371
                                                           (3.9968), best
                                                           16,392 (4.0020)
201 to 400                    not run                      base: none under,
                                                           same worst and best
============================= ============================ =====================

32 B rows at 57 cycles from the handshake (setting 56), key sets 1 to 40:
none under the floor, 16,384 to 16,385 appends.

16 B rows, the ``workload`` run at seeds 1 to 8:

=============================== ======= ======= =======
Cycles from the handshake       41-58   59      60
=============================== ======= ======= =======
base                            8.000   7.877   7.758
B0                              8.000   7.877   not run
previous dealer, seeds 1, 2     8.000   7.877   7.758
=============================== ======= ======= =======

The base was run at 41, 46, 51, 56, 57 and 58 cycles, B0 at 41, 57, 58 and
59, and the previous dealer at 58 to 60 only. Above 58 cycles the fetcher's
limit of 16 reads per slice sets the rate, as before the mend. The interface
had given 57 cycles as the last at 8.000 and 7.877 at 59; 58 cycles was not
measured then.

Test
----

The ``rows32`` run now runs its six key sets at 41 cycles and holds each to
16,368 appends. On the previous dealer it stops at key set 13 with 3.9844
rows per cycle (run with the previous dealer, outside the repository);
``make bench-dealer-case`` builds the RTL with a buffer of two beats, on
which the run stops at key set 13 with 3.9922. The bench's twelve runs take
23.6 s of sign-off's 40 s.

Cost
----

The buffers hold 24,576 flip-flops behind 48 clock gates. The top's
synthesis grew from 50,785 to 83,724 cells and from 26,248 to 48,360
flip-flops (run ``top-route-11``).
