JOB_DONE after the last B response
==================================

Run ``done-delay-1`` measured, at the ports of ``rpu_top``, the time from a
job's last B handshake on either AXI port to the handshake of its
``JOB_DONE`` header on ``rsp_*``. The ``config`` run of the bench runs one job
of 256 rows alone four times, with ``rsp_ready`` high, reads answered 17
cycles after their AR handshake (read latency setting 16) and B responses 12
cycles after their W, and fails when a delay lies outside the band that the
interface's job flow gives (more than 15 ``core_clk`` periods plus four
``sched_clk`` periods, at most one ``sched_clk`` period more: 19.0625 ns to
20.3125 ns at the nominal clocks, with 2 ps allowed for clock edges on whole
picoseconds).

Each seed sets the phase of ``sched_clk``.

==================== ============ ================== ===========
RTL                  Seed (phase) Delays (ns)        Run result
==================== ============ ================== ===========
main                 6 (0.222)    19.441 to 20.066   BENCH PASS
main                 1 (0.529)    19.435 to 20.060   BENCH PASS
main                 2 (0.073)    19.604 to 20.229   BENCH PASS
main                 3 (1.097)    19.378 to 20.003   BENCH PASS
quiet count kept     6 (0.222)    25.691 (first)     BENCH FAIL
quiet count kept     1 (0.529)    25.060 (first)     BENCH FAIL
quiet count kept     2 (0.073)    25.854 (first)     BENCH FAIL
quiet count kept     3 (1.097)    25.628 (first)     BENCH FAIL
==================== ============ ================== ===========

"Quiet count kept" is the RTL with ``tests/cases/job_quiet_kept.patch``
applied on a copy outside the repository: job control no longer clears its
count of idle cycles while a unit is busy, so the count goes on from where
the previous job left it. The run fails on the first of the four jobs, whose
``JOB_DONE`` leaves about 6 ``core_clk`` cycles late. With the bench of commit
0c179de, all twelve runs pass on that RTL.

Sign-off's faults check (``signoff run signoff/rpu_top.toml --only
faults``, on the working tree of this change) planted both of the top's
[[fault]] patches, this one and the decoder's missing rest, in copies of the
project: 2 of 2 items passed (94 s), so the bench fails on each.

The four passes add 1.385 us to the 144 us that the ``config`` run
simulates. The processor time of the bench varies on this machine more than
that: before the change one ``make bench`` took 32.47 s; after it five took
32.94, 42.30, 39.74, 36.69 and 38.85 s (the ``rows32`` run, which the change
does not touch, alone 13.99 to 18.76 s), so ``make bench`` failed its 40 s
budget once. Sign-off's bench check passed 16 of 16 items with
``rtl_simulation_s`` 37.674. ``make bench-b0`` took 40.71, 39.76, 33.04 and
34.54 s with the change (over the budget once) and 34.92 s without it; every
run of both revisions passed.
