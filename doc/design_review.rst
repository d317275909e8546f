Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. Each finding below has the failing
case, its severity, the fix that the plan now carries and the test or run that
covers it. A run named here is a testbench run (``+test=NAME``), a protocol
model (``make model``) or a flow run recorded in runs/.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Twelve rows in a row to one partition. Row 8 takes the F2 bypass
       from row 7, which still carries the busy bit that the flush has just
       cleared, and stalls for ever. A whole-entry write would also write
       the busy bit back.
     - serious
     - Each busy bit has its own write enable. The clear is applied to the
       table, to the F1 capture, to the held F2 copy and to the last-row
       entry, and a stalled row is evaluated again in every cycle.
     - fill_pipeline model, runs ``sorted`` and ``busyclear``
   * - DR-2
     - At 128 partitions the map names banks 4 to 7, and with appends
       winning every conflict a four-bank read never finds a free cycle.
     - serious
     - At 128 partitions line 1 lives at address p + 128 and bank =
       segment. The flush reads each segment whenever its bank is free, into
       a 64 B line register.
     - flush_messages model, run ``workload`` (queue peak)
   * - DR-3
     - From the first to the last append, 32,768 rows take at least 4,099
       cycles, so the figure cannot reach 8.
     - serious
     - The figure counts appends in the steady-state window only, through
       the slices' window registers.
     - run ``workload`` (``FIGURE rows_per_cycle``)
   * - DR-4
     - RREADY depends on RID in the same cycle, and the two 420 ps budgets
       leave 67.5 ps for the path.
     - serious
     - Two-entry skid buffer on each R channel and RREADY from a register.
     - run ``backpressure``; placed top timing ``top-place-3`` (the AXI
       R inputs reach only the skid entries' gates, worst R path +7.5 ps)
       and ``top-place-4`` (no path from an AXI input among the failing
       groups); top sign-off timing (``top-signoff-3``, on the first routed
       top) fails at -273.3 ps, worst on the W data paths; its R-channel
       paths were not read out on their own
   * - DR-5
     - From the west edge the farthest slice pin is about 1,035 um away,
       so insertion reaches 590 to 720 ps.
     - serious
     - ``core_clk`` enters at the north edge between columns 1 and 2, and
       the long clock nets use wide wires and LVT or SLVT buffers.
     - flat insertion and skew check at SS and FF (``make
       check-clock-insertion``): missed on ``top-route-6`` (131.4 ps of
       skew at SS with the balanced slice of ``slice-route-4``) and on the
       probe ``top-route-7p`` (101.2 ps on global-route wires), runs/top-route-7.rst
   * - DR-6
     - The spine's west end carries about 4,930 signals, more than a 170 um
       spine can take on M4 and M6.
     - serious
     - A 200 um spine, and the read-back ORed along each row.
     - global route overflow: none on ``top-route-6`` and
       ``top-route-7``; detailed route: 2,180 violations after three passes
       on ``top-route-6``, ``top-route-7`` stopped in its second pass (runs/top-route-7.rst)
   * - DR-7
     - A 100 um bump pitch gives about 3% drop at the top alone.
     - serious
     - Bumps 50 um apart per rail, feed points on the M9 straps under each
       pad.
     - sign-off's ``ir`` check from the feed points under the bumps:
       slice 0.22% (``slice-signoff-10``), top VDD 2.0844% at a cluster of
       clock buffers at the die's east end (``top-signoff-8``, open)
   * - DR-8
     - A reset of one domain alone leaves the FIFO pointers inconsistent, so
       entries replay or stale words are read.
     - serious
     - Each reset is synchronized into both domains and clears both
       pointers, their copies, the decoder and the packer. The streams stay
       closed until both domains are out of reset.
     - runs ``reset_core``, ``reset_sched``, ``reset_both``
   * - DR-9
     - With WREADY low for 200 cycles the 32-entry queue fills in about 130
       cycles and the next full line is lost.
     - serious
     - F2 stalls every row while the registered queue count is 29 or more.
     - flush_messages model, run ``backpressure``
   * - DR-10
     - Synchronous resets act two or three cycles after the pin, so AWVALID
       and WVALID stay high into the fabric's reset.
     - serious
     - Each handshake output is gated by its own domain's reset pin. The
       pin's path to each output is timed as a port path of its domain, and
       its paths to the synchronizers are bounded to one cycle.
     - bench assertion in every run; the four-state reset simulation
       (``make four-state``) passed on both placed levels and the routed
       slice of earlier runs, and on the routed top (``top-route-2``)
   * - DR-11
     - The top's cell estimate leaves out about 12,700 spine repeaters.
     - minor
     - The budget counts them.
     - top placement cell count in runs/
   * - DR-12
     - Stitching by location mixes ``sched_clk`` and ``core_clk`` registers
       in one chain and misses hold by hundreds of ps.
     - minor
     - The ``sched_clk`` registers have a chain of their own, and shift
       mode times the test clocks as related.
     - ``make scan-shift``: chain 15 holds the 642 ``sched_clk``
       registers of the placed top and every chain of both levels shifts
       (``scan-shift-1``); shift-mode timing of the slice in
       ``slice-signoff-1``; on ``top-route-1``'s global-routed top every
       chain of both levels shifts (``make scan-shift``), and flat timing
       in shift mode reads setup +5,390.7 ps and hold -250.4 ps at FF, the
       twenty worst paths ending at the synchronizers' first stages of the
       FIFOs and resets and at ``sched_clk`` registers of the command path;
       on the routed top (``top-route-2``) every chain shifts again, and
       shift-mode hold reads -255.9 ps at FF
       (the worst a FIFO pointer, launched with the ``sched_clk`` tree about
       250 ps ahead of ``core_clk``'s); at 128 partitions sign-off's shift
       hold read -377.9 ps at SS on ``top-route-3`` (``top-signoff-5``) and
       flat shift hold -274.2 ps at FF on ``top-route-4``, and with
       ``sched_clk`` balanced to ``core_clk`` the worst shift hold on the
       global route's wires went from -138.0 to -6.6 ps at SS
       (``top-route-5``, runs/top-route-4.rst)
   * - DR-13
     - At 256 partitions all partitions start on line 0, so early appends
       crowd banks 0 to 3 and the queue fills at start-up.
     - minor
     - The per-bank flush read of DR-2.
     - run ``workload`` (queue peak)

Findings of the second review
-----------------------------

These cases were found by reading the plan after the first review. Each
entry says what the design now does.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - A busy clear that lands in the cycle in which the completing row is in
       F1, or while a row is held in F2 by the queue threshold, misses the
       one-cycle bypass. The captured busy bit stays set and the row stalls
       for ever.
     - serious
     - Every clear is applied to the copy being captured from F1 and to the
       copy held in F2, as well as to the table and the last-row entry.
     - fill_pipeline model (weak variant shows the hang), run
       ``busyclear``
   * - DR-15
     - A reordering fabric returns one slice's beats back to back. Each beat
       needs two cycles on the slice's link, and a RREADY rule that looks
       only at credit accepts a beat with no room for it.
     - serious
     - RREADY is high only while the skid buffer has room after the
       current cycle's moves, and the head moves on only into a slice's
       column buffer with room; the buffer sends each column beat on a
       credit of its own.
     - run ``backpressure`` with a reordering, bunching memory
   * - DR-16
     - A core reset alone in the middle of a command packet clears the
       decoder, which then takes the packet's next payload word as a header.
       A cut response packet has no ``rsp_last``.
     - serious
     - Packet-open flags in the ``sched_clk`` domain, cleared only by
       ``sched_rst_n``. The rest of a cut command packet is dropped through
       ``cmd_last``, and a cut response packet is closed with ERROR code 4.
     - run ``reset_core``
   * - DR-17
     - Eight identical slices on a broadcast bus cannot tell which one a
       cursor write is for, so per-slice cursors cannot be set.
     - serious
     - The top decodes the slice number and drives ``cfg_valid`` of the
       addressed slice only, or of all eight for a broadcast. This adds
       seven spine wires.
     - runs ``config`` and ``workload`` (per-slice cursors)

Findings of the B0 plan review
------------------------------

The plan of the B0 revision (Jollytail-RPU B0 revision) was reviewed by
reviewers who had only the requirements and the plan. DR-30 to DR-32 were
ambiguities, and each fix states the decision. The tests and checks named
here are those of that plan, which the testbench does not run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - The plan asked ``rows32`` for 4 rows per cycle, which the base RTL
       already misses (3.997).
     - serious
     - The plan states once that the bench checks no figure, sign-off holds
       ``workload`` to 7.95, and ``rows32`` is reported against the base.
     - planned: ``workload``, ``rows32``
   * - DR-19
     - The flush bound armed whenever the flush path was idle, so in
       ``conflicts`` the pending appends on bank 0 fail it on correct RTL.
     - serious
     - It arms only with no other flush and no other append pending, as the
       Jollytail-RPU interface, Latency defines them.
     - planned: Flush bound
   * - DR-20
     - ``conflicts`` expected exactly N and matched only because its monitor
       read the counted RTL signal.
     - moderate
     - The expected count is the model's, which must also be N: the flush
       requests its line in the cycle after the completing append.
     - planned: ``conflicts``
   * - DR-21
     - Nothing checked the definition of a counted cycle, so a count without
       ``append_ready``, only while ``flush_first`` is low, or of drain
       entries passed.
     - moderate
     - The REV_B0 model counts from the base nets and is compared on every
       read-back after a job; directed cases with a busy row and a full
       queue.
     - planned: Conflict count, ``conflicts``
   * - DR-22
     - A yield on any flush request passed every test.
     - minor
     - Assertion that a ready row without a conflict fires, and a priority
       case that provokes it.
     - planned: Yield fire, ``priority``
   * - DR-23
     - The count's read and write timing left out the access register and
       the conflict register, and was read as one cycle off.
     - moderate
     - Timing stated from the execution cycle, one cycle after
       ``cfg_valid``, with the one-cycle conflict register. Only cursor
       accesses wait.
     - planned: Count timing
   * - DR-24
     - The interface gave the priority window as 28 down to 17.
     - minor
     - From the cycle after ``count`` first reads 24 up to and including the
       cycle in which it reads 16.
     - planned: ``flush_first`` monitor, ``priority``
   * - DR-25
     - "Load 65,534 and reach the limit in two conflict cycles" is wrong by
       one.
     - minor
     - One conflict reaches 65,535, and the next shows that it holds.
     - planned: Saturation
   * - DR-26
     - Top chains 0 to 7 grow to 9,011, listings traced from the ECO database
       compare it with itself, and an odd number of new flops inverts a
       chain.
     - moderate
     - Listings written from the planned cuts. The top sums the planned
       slice listing, and the expected polarity comes from the listed
       length.
     - planned: Scan shift
   * - DR-27
     - Flush priority costs appends that the base never loses, at least 32 a
       slice for each episode, against about 24 a slice of margin.
     - moderate
     - Thresholds kept. Trial: ``workload`` 7.969 at seed 1, under 7.95 on 5
       of 12 seeds, ``rows32`` unchanged. A miss is listed and the
       requirement's owner told.
     - planned: ``workload``, ``rows32``
   * - DR-28
     - ``flush_yield`` adds at least two gate stages to F2's stall and hold
       against +7.8 ps, with no fallback.
     - moderate
     - The OR is a new cell at the stall driver. The registered yield is the
       fallback, with the compare feeding only the count.
     - planned: Yield timing
   * - DR-29
     - The spare flop rule (its anchor's main leaf) disagreed with the leaves
       of ``spare_1_17`` to ``spare_1_19``.
     - minor
     - Rule dropped. The round reads each spare flop's leaf from the routed
       base database.
     - planned: Spare leaves
   * - DR-30
     - Unclear what counts against the 1% move budget and how a move is
       measured.
     - ambiguity
     - A move is a base instance whose origin or orientation differs after
       the repair stage, by name. New, resized and removed cells are
       reported apart, fillers are free and ties stay.
     - planned: Moves
   * - DR-31
     - Unclear which scan hop a new flop cuts, although shift hold depends
       on its neighbours' leaves.
     - ambiguity
     - The nearest hop with both ends on the flop's own leaf, else on its
       clock root.
     - planned: Scan shift
   * - DR-32
     - Unclear whether ``conflict_stall`` must be forced low while the
       datapath clock is gated.
     - ambiguity
     - Not forced: it needs a row in F2, which keeps the root gate enabled.
     - planned: Gated count

Open weaknesses
---------------

A partition sequence that keeps one bank busy in every cycle (each row at the
same segment offset of a different partition) can delay the head line of the
flush queue until the queue threshold stalls the appends. The design then
loses throughput but never deadlocks. The priority hysteresis of the first
late change addresses it.
