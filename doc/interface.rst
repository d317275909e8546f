Jollytail-RPU interface
=======================

Jollytail-RPU reads up to four 64-bit columns of a table over two AXI4
manager ports, computes a 7-bit radix of each row's key, and writes the rows
into 64 B lines per partition at a cursor that you set for each partition in
each slice. You control it with packets on a 64-bit command stream in the
``sched_clk`` domain and read results on a response stream in the same
domain. This document gives everything that is seen at the ports and
registers of ``rpu_top`` and ``rpu_slice``. It describes the base design,
and the B0 revision where that differs (see B0 revision). The floorplan,
clocking and budgets are in the Jollytail-RPU plan.

Parameters and sizes
--------------------

============== ======= =====================================================
Name           Value   Meaning
============== ======= =====================================================
``PARTITIONS`` 128     Partitions per slice (256 is also supported)
radix bits     7       log2(``PARTITIONS``), 8 at 256 partitions
banks          4       ``PARTITIONS`` / 32 data macros per slice
slices         8       ``u_slice_0`` to ``u_slice_7``
column beat    256 b   four 64-bit elements of one column
line           64 B    four 16 B segments
============== ======= =====================================================

Normal operation
----------------

A job proceeds as follows.

1. You write each partition's cursor in each slice (``SLICE_WRITE`` to
   ``CURSOR[p]``). A cursor counts 64 B lines from the job's output base.
2. You send a ``JOB`` packet. The top splits the rows into eight contiguous
   ranges, writes ``CONTROL`` to all slices in one cycle and ``ROWS`` to each
   slice, and starts to fetch.
3. Each slice appends each of its rows, in input order, to the active line of
   the row's partition. A full line is written to
   ``output base + 64 * CURSOR[p]`` and ``CURSOR[p]`` is incremented.
4. After its last row, each slice drains every partial line with byte
   strobes, so that only the rows' own bytes are written.
5. When every slice is idle and every write has its B response, the top sends
   a ``JOB_DONE`` response. Job control offers it to the response FIFO 12
   ``core_clk`` cycles after it sees the last merge become idle, and 13
   cycles after the last fetcher, dealer or slice. When every slice is
   already idle, ``JOB_DONE`` is offered 15 ``core_clk`` cycles after the
   last B handshake. With ``rsp_ready`` high and no other response waiting,
   its header then crosses the response FIFO's two synchronizer flip-flops,
   its empty flag and the output register, and its handshake on ``rsp_*``
   comes more than 15 ``core_clk`` periods plus four ``sched_clk`` periods
   after the last B handshake, and at most one ``sched_clk`` period later:
   19.06 ns to 20.31 ns at the nominal clocks.

A job starts every round robin of the fetchers, dealers and merges at its
first slice, so two equal jobs on a memory with fixed latency take exactly the
same cycles.

Row ranges
~~~~~~~~~~

For a job of N rows, each slice takes ``chunk = 8 * ceil(N / 64)`` rows.
Slice s takes rows ``s * chunk`` to ``min(N, (s + 1) * chunk) - 1``, which
may be none. Each range starts on a multiple of 8 rows, so that each 64 B
read holds eight elements of one column for one slice. You must allocate each
column with room for ``8 * ceil(N / 8)`` elements, because the last read of a
range can reach up to seven elements past row N - 1. Those elements are read
and discarded.

Rows, segments and lines
~~~~~~~~~~~~~~~~~~~~~~~~

A column element is 64 bits, little-endian in memory. Column 0 holds the key.

============ ============ ===================================================
Row size     Columns      Bytes of the row
============ ============ ===================================================
16 B         0, 1         bytes 0-7 column 0, bytes 8-15 column 1
32 B         0, 1, 2, 3   bytes 8c to 8c+7 column c
============ ============ ===================================================

A line holds four 16 B segments, segment k at bytes 16k to 16k+15. A 16 B
row takes one segment and a 32 B row takes two (offsets 0 or 2). Rows enter a
line in input order, so within one slice a partition's rows stay in input
order across its lines.

Radix
~~~~~

With hashing off, the radix is ``(key >> SHIFT) mod PARTITIONS``. With
hashing on, the radix is the XOR of the key's eight bytes, taken modulo
``PARTITIONS``. ``SHIFT`` is 6 bits, so any of the 64 key bits can start the
radix. Key bits above bit 63 read as zero.

Partition length
~~~~~~~~~~~~~~~~

After ``JOB_DONE``, the lines that slice s wrote for partition p are at
cursors ``C0`` to ``C1 - 1``, where ``C0`` is the value that you wrote and
``C1`` is ``CURSOR[p]`` read back. ``FILL[p]`` keeps the final offset F
(segments used in the last line, 0 when it was full). The partition holds
``4 * (C1 - C0) - (F == 0 ? 0 : 4 - F)`` segments in that slice. The bytes of
a partial line past its last segment are not written. ``JOB`` clears
``FILL``, so read it before the next job.

Ports of rpu_top
----------------

All ports but ``sched_clk``'s are synchronous to ``core_clk``, except the
command and response streams, which are synchronous to ``sched_clk``.

================= ===== ======== ============================================
Port              Dir   Width    Use
================= ===== ======== ============================================
core_clk          in    1        1.0667 GHz core clock
core_rst_n        in    1        core reset, active low
sched_clk         in    1        800 MHz scheduler clock, asynchronous
sched_rst_n       in    1        scheduler-side reset, active low
cmd_valid         in    1        command word valid
cmd_ready         out   1        command word taken
cmd_data          in    64       command word
cmd_last          in    1        last word of a command packet
rsp_valid         out   1        response word valid
rsp_ready         in    1        response word taken
rsp_data          out   64       response word
rsp_last          out   1        last word of a response packet
m0_axi_*          both  (below)  AXI4 manager for slices 0 to 3
m1_axi_*          both  (below)  AXI4 manager for slices 4 to 7
scan_en           in    1        scan shift enable
test_mode         in    1        test mode, bypasses the reset synchronizers
scan_in           in    16       scan chain inputs
scan_out          out   16       scan chain outputs
================= ===== ======== ============================================

The scan ports serve the tester in shift mode alone. ``scan_out`` follows
the last register of its chain in every mode, but it has no meaning while
``scan_en`` is low, and the functional constraints do not time it.

Both streams are registered at the ports. A command word is written into the
eight-word command FIFO one ``sched_clk`` cycle after it is taken.
``cmd_ready`` comes from a register that counts that word, so it falls in the
cycle after the word that fills the FIFO is taken. ``rsp_data`` and
``rsp_last`` come from registers, and ``cmd_ready`` and ``rsp_valid`` pass
only the reset gates described under Resets. A response word reaches the
port one ``sched_clk`` cycle after it is read from the response FIFO. A
one-word skid entry behind the output register lets the FIFO be read
without ``rsp_ready``, so ``rsp_ready`` low holds up to two words at the port.

Each AXI4 port has the signals below, prefixed ``m0_axi_`` or ``m1_axi_``.
No other AXI4 signal is driven. Every transfer is a single 64 B beat.

========= ===== ===== =======================================================
Signal    Dir   Width Value
========= ===== ===== =======================================================
awvalid   out   1
awready   in    1
awid      out   4     slice number
awaddr    out   40    output base + 64 * cursor, modulo 2^40
awlen     out   8     0
awsize    out   3     6
awburst   out   2     1 (INCR)
wvalid    out   1
wready    in    1
wdata     out   512   flush beat 0 in bits 255:0, beat 1 in bits 511:256
wstrb     out   64    flush strobes, in the same order
wlast     out   1     1
bvalid    in    1
bready    out   1
bid       in    4
bresp     in    2     anything but OKAY sets the job's write error flag
arvalid   out   1
arready   in    1
arid      out   4     slice number
araddr    out   40    column base + 8 * row, 64 B aligned
arlen     out   8     0
arsize    out   3     6
arburst   out   2     1 (INCR)
rvalid    in    1
rready    out   1
rid       in    4     slice number of the read
rdata     in    512   element k (bits 64k+63:64k) is row 8g+k of the group
rresp     in    2     anything but OKAY sets the job's read error flag, and
                      the beat's data is used as it is
rlast     in    1     ignored, since every read is one beat
========= ===== ===== =======================================================

The fetcher issues reads round robin over the port's four slices. The order of
reads of different slices at the AR pins is free, and each slice's reads keep
their order. For each slice it reads group 0 column 0, group 0 column 1 and so
on to the last column of the last group. ARID is the slice number, so each
slice's data returns in order, while the fabric may reorder and bunch beats of
different IDs. At most 16 reads are outstanding for each slice. AW and W of
one line are presented in the same cycle and each completes on its own
handshake. The write for a line is issued only after both of its flush beats
arrived, and writes of one slice leave in the order that the slice sent them.
Lines of different slices may pass each other, for example while AW or W
stalls.

With ARREADY, AWREADY and WREADY held high and every read answered in order,
16 B rows are appended at 8.000 rows per cycle on both revisions for a read
latency of up to 58 ``core_clk`` cycles from the AR handshake to the R beat,
at every seed 1 to 8 (run ``sustain-2``). Above it, the limit of 16
outstanding reads per slice sets the rate (7.877 rows per cycle at 59 cycles
and 7.758 at 60). 32 B rows are measured in three windows of the ``rows32``
run, on jobs of 32 B rows with uniform random keys and reads answered 41
cycles after the AR handshake:

====== ============ =================== ========== ============================
Window Job rows     Job cycles          Floor      Appends (run ``sustain-3``)
====== ============ =================== ========== ============================
a      40,000       1,500 to 5,595      16,368     base key sets 1 to 400: at
                                                   least 16,383 (3.9998); B0
                                                   key sets 1 to 300: 16,384
b      200,000      40,000 to 44,095    16,368     key sets 1 to 100: 16,384 on
                                                   both revisions
c      300,000      4,000 to 69,535     262,128    key sets 1 to 64: base
                                                   262,112 (3.9995) at key set
                                                   44 and at least 262,143 at
                                                   the others, mean 4.0000;
                                                   B0 at least 262,143
====== ============ =================== ========== ============================

Each floor is four rows per cycle less two rows per slice for the window's
ends. With reads answered 58 cycles after the AR handshake, window a holds at
least 16,381 appends at base key sets 1 to 200. In window c of key set 44 one
slice's flush queue stays at its threshold of 29 while its port's W channel
runs full, so that slice takes rows only at its share of the port, and its
column buffer fills and holds RREADY low for 32 rows. That key set is under
the floor, and signoff/pending lists it.

Ports of rpu_slice
------------------

================= ===== ====== ==============================================
Port              Dir   Width  Use
================= ===== ====== ==============================================
core_clk          in    1      core clock
rst_n             in    1      synchronous reset, active low
col_valid         in    1      column beat valid
col_data          in    256    elements for rows 4h to 4h+3 of the group
col_column        in    2      column of the beat
col_last          in    1      0 for rows 0-3 (h = 0), 1 for rows 4-7
col_credit        out   1      one ingress slot freed
fl_valid          out   1      flush beat valid
fl_data           out   256    bytes 0-31 (beat 0) or 32-63 (beat 1)
fl_addr           out   32     the line's cursor, on both beats
fl_strb           out   32     byte strobes of the beat
fl_last           out   1      0 on beat 0, 1 on beat 1
fl_credit         in    1      one merge slot freed
cfg_valid         in    1      configuration access for this slice
cfg_write         in    1      1 write, 0 read
cfg_addr          in    16     register address
cfg_wdata         in    64     write data
rb_valid          out   1      read-back data valid
rb_data           out   64     read-back data, zero when rb_valid is low
busy              out   1      high from the second cycle after a ``ROWS``
                               write's ``cfg_valid`` until the job's last line
                               has left and the drain has ended
scan_en           in    1      scan shift enable, also the clock gates' test enable
test_mode         in    1      test mode
scan_in           in    8      scan chain inputs
scan_out          out   8      scan chain outputs
================= ===== ====== ==============================================

Every group takes both beats (``col_last`` 0 and 1) of each of its columns,
also the last group of a job, and rows past ``ROWS`` are discarded. Column
beats may follow from the second cycle after the ``ROWS`` write's
``cfg_valid``.

The top decodes the slice number of a configuration access and raises
``cfg_valid`` only at the addressed slice, or at all eight for a broadcast.
All eight slices see a broadcast in the same cycle. Only the addressed slice
answers on ``rb_*``, so the top may OR the eight answers.

A slice accepts ``cfg_valid`` at most every second cycle. Only cursor
accesses wait. The slice holds two of them, and a flush of the same
partition can hold the first one for up to three cycles, so a third cursor
access in that time would overwrite the second. The top's decoder rests for
one cycle after each write, and a read waits for its answer, so the top never
sends faster.

Flow control between top and slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============= ========================= ======================================
Link          Credits after reset       A credit returns when
============= ========================= ======================================
col_*         4 beats in the slice      the slice moves a beat out of ingress
fl_*          4 beats in the merge      the beat's line moves from its line
                                        buffer to the AXI output register
============= ========================= ======================================

The sender holds one credit count for each link, starts it at 4 when
``core_rst_n`` ends and sends a beat only with a credit. A credit pulse is one
cycle of ``col_credit`` or ``fl_credit`` high, and several freed slots return
as pulses in consecutive cycles. The merge returns the two credits of a line
in consecutive cycles, and the slice sends a line's second beat in the first
cycle in which it holds a credit, so the second beat always follows the first
in the next cycle. The merge relies on this to offer a line in the cycle in
which its second beat arrives, and an assertion in the merge checks it.

A flush credit returns six cycles after the beat that used it. Beat 0 leaves
the egress in cycle e and beat 1 in e+1. The merge receives them in e+1 and
e+2 and offers the line in e+2, and the line is loaded into the AW and W
registers in e+3 if it wins the port at once. The first credit pulse leaves
in e+4 and the second in e+5. The spine stage delivers them in e+5 and e+6,
so the egress can send its next beat 0 in e+6. Four credits thus carry one
line every three cycles against the one line every four cycles that a slice
fills, and a line can wait two cycles for the port without a loss.

A column credit returns five cycles after the column beat that used it: the
dealer sends a column beat from the slice's column buffer in cycle s, the
spine stage delivers it in s+1, ingress takes it in s+2 and returns the
credit in s+3, the spine stage delivers the credit in s+4, and the dealer
registers it and sends the next column beat on it in s+5. Four column
credits thus carry one R beat every 2.5 cycles, against the one every four
cycles at which a slice takes rows of either size, so a slice that stalled
makes up its missed beats from its column buffer. The dealer sends the two column
beats of an R beat in order, lower half first, each when it holds a credit,
so they need not follow in consecutive cycles.

Slice registers
---------------

``cfg_addr`` selects a register. Every access to an address not listed, and
to the reserved address, reads zero and ignores writes.

============ =================== ==== =======================================
Address      Name                Acc  Content
============ =================== ==== =======================================
0x0000 + p   CURSOR[p]           rw   bits 31:0, line cursor of partition p,
                                      counts modulo 2^32
0x0400 + p   FILL[p]             r    bits 1:0 offset, bit 2 active line,
                                      bits 4:3 busy of lines 0 and 1
0x0800       CONTROL             rw   bit 0 32 B rows, bit 1 hash,
                                      bits 7:2 SHIFT
0x0801       ROWS                rw   bits 31:0 rows for this slice;
                                      a write starts the slice's job
0x0802       STATUS              r    bit 0 busy, bit 1 draining,
                                      bits 15:8 peak flush-queue depth
0x0803       LINES               r    bits 31:0, lines sent since ``ROWS``
                                      was written
0x0804       reserved            r    reads zero
0x0805       APPEND_FIRST        r    bits 31:0, job cycle of the first
                                      append
0x0806       APPEND_LAST         r    bits 31:0, job cycle of the last
                                      append
0x0807       WINDOW_START        rw   bits 31:0, first job cycle of the
                                      count window
0x0808       WINDOW_END          rw   bits 31:0, last job cycle of the
                                      count window
0x0809       WINDOW_APPENDS      r    bits 31:0, rows appended inside the
                                      window
============ =================== ==== =======================================

At the top, only job control writes ``CONTROL`` and ``ROWS``, for each JOB,
and a SLICE_WR to either is refused with ERROR code 5. Bits that the table
does not name read zero and ignore writes. ``CONTROL``,
``ROWS``, ``WINDOW_START`` and ``WINDOW_END`` read zero after a reset. In the
B0 revision the reserved address holds ``CONFLICT_STALLS`` (see B0
revision).

The job cycle counter is 32 bits and counts every cycle. Job cycle 0 is the
execution cycle of the ``CONTROL`` write, the cycle after its ``cfg_valid``,
and an append counts in the job cycle in which F2 appends the row. Because a
broadcast reaches every slice in the same cycle, all slices share one time
base. ``WINDOW_APPENDS`` counts appends in cycles c with
``WINDOW_START <= c <= WINDOW_END``, and a ``CONTROL`` write clears it.
``CONTROL`` and ``ROWS`` writes while the slice is busy are ignored. A write
is ignored if the slice is busy in the cycle after its ``cfg_valid``, which
``busy`` shows one cycle later. A ``ROWS`` write clears the fill-state table,
``LINES``, the peak depth and the append stamps. A read of ``LINES`` counts
every line whose second flush beat left before the read's ``cfg_valid``
cycle. A job of zero rows leaves the slice idle again within 8 cycles.

A read is answered on ``rb_valid`` in 2 to 9 cycles after ``cfg_valid``.
Cursor reads wait while a flush updates a cursor. At most one read is
outstanding at a slice, and the top never sends another access to that slice
before the answer.

Command packets
---------------

Every packet is a header word followed by its payload words, and its last
word carries ``cmd_last``. Bits 63:56 of the header hold the opcode.

========= ====== ===== ======================================================
Packet    Opcode Words Header fields
========= ====== ===== ======================================================
JOB       0x01   6     55:48 tag, 47 32 B rows, 46 hash, 45:40 SHIFT,
                       31:0 row count
SLICE_WR  0x02   2     50:48 slice, 47 broadcast, 15:0 address
SLICE_RD  0x03   1     50:48 slice, 15:0 address
STATUS    0x04   1     none
========= ====== ===== ======================================================

The payload of JOB is the four column bases (words 1 to 4, bits 39:0) and the
output base (word 5, bits 39:0). Bits 63:40 of the payload words are
ignored. Bases must be 64 B aligned, and their low six bits are ignored. For
16 B rows, words 3 and 4 are sent and ignored. The payload of SLICE_WR is the
write data. Header bits not named are ignored.

Response packets
----------------

========= ====== ===== ======================================================
Packet    Opcode Words Content
========= ====== ===== ======================================================
JOB_DONE  0x81   2     header 55:48 tag, 41 write error, 40 read error,
                       31:0 row count; word 1 31:0 lines written
RD_DATA   0x83   2     header 50:48 slice, 15:0 address; word 1 the data
STATUS    0x84   2     header 55:48 tag of the last job, 0 after a core
                       reset; word 1 bit 0 job running, from the JOB's last
                       word until JOB_DONE is offered, bits 15:8 busy of
                       slices 0 to 7
ERROR     0x8f   1     header 55:48 error code, 15:0 bits 63:48 of the
                       offending header, or for code 4 of the cut
                       response's header
========= ====== ===== ======================================================

Bits that the table does not name are zero. The busy bit of slice s shows its
job from 10 + 2s ``core_clk`` cycles after the decoder takes the JOB's last
word.

============ ================================================================
Error code   Cause
============ ================================================================
1            unknown opcode; the packet is dropped through ``cmd_last``
2            JOB while a job is running, whatever its length; the packet is
             dropped
3            wrong length: ``cmd_last`` came early or was missing on the
             packet's last word; the words are dropped through ``cmd_last``
4            a response packet was cut by a reset (see Resets)
5            SLICE_WR to ``CONTROL`` or ``ROWS``, to one slice or broadcast;
             no slice is written, and the packet is dropped through
             ``cmd_last``
============ ================================================================

Responses leave in the order in which their causes completed in the core
domain. Reads are answered in command order. When a decoder response
(STATUS, RD_DATA or ERROR) and ``JOB_DONE`` complete in the same cycle, the
decoder's response leaves first, so a STATUS that shows the job running, or
ERROR 2 for a JOB that met it, always comes before that job's ``JOB_DONE``.

Resets
------

``core_rst_n`` and ``sched_rst_n`` are active low and may assert and deassert
at any time, in any order. Each is synchronized into both domains by two
flip-flops. In ``test_mode`` the synchronizers are bypassed.

Minimum length
~~~~~~~~~~~~~~

Each reset must stay low for at least 16 cycles of ``core_clk`` and 16 cycles
of ``sched_clk`` (20 ns). That covers the two-stage synchronizer into the other
domain, the register stage that carries the reset to the slices and to the
top's fetchers, dealers and merges, and the longest pipeline that must clear
(ingress, transpose, F1, F2, the flush queue and egress all clear in one
cycle of synchronous reset).

While a reset is low
~~~~~~~~~~~~~~~~~~~~

=========================================== =================================
Output                                      Falls
=========================================== =================================
``cmd_ready``, ``rsp_valid``                in the cycle ``sched_rst_n`` is
                                            low (combinational gate), and
                                            within 3 ``sched_clk`` cycles of
                                            ``core_rst_n`` falling
AXI handshake outputs                       in the cycle ``core_rst_n`` is
                                            low (combinational gate):
                                            ``m*_axi_arvalid``, ``awvalid``,
                                            ``wvalid``, ``rready`` and
                                            ``bready``
=========================================== =================================

``cmd_ready`` and ``rsp_valid`` stay low until both domains are out of
reset. ``cmd_ready`` rises within 3 ``sched_clk`` cycles after the later
reset ends, and ``rsp_valid`` can rise from the next cycle. The AXI outputs
rise again no earlier than the second ``core_clk`` cycle after
``core_rst_n`` ends.

Outcome of each reset
~~~~~~~~~~~~~~~~~~~~~

=================== ==========================================================
Reset               Outcome
=================== ==========================================================
core alone          The core domain restarts: the running job is abandoned
                    without a response, every slice is reset, all credits
                    return to 4, and the AXI fabric is reset with it, so
                    no outstanding transfer completes. Both FIFOs, the
                    command decoder and the response packer are cleared.
                    The ``sched_clk`` side keeps its packet state: a command
                    packet that was open is dropped through ``cmd_last``
                    without a response after the stream reopens, and a
                    response packet that was cut is closed with ERROR code 4
                    and ``rsp_last`` before any other response. Cursor
                    memories keep their contents, and their values after a
                    job was abandoned are undefined, so you must write them
                    again.
sched alone         Both FIFOs, the command decoder and the response packer
                    are cleared, and the packet state of the ``sched_clk``
                    side is cleared. A running job goes on. Its JOB_DONE is
                    sent if the job ends after the stream reopens, and is
                    lost otherwise (read STATUS).
both                Everything above. The first word after the later reset
                    ends starts a new packet in both directions.
=================== ==========================================================

Where requests meet
-------------------

Every case in which two requests meet on one address or resource has the
outcome below.

========================================== ==================================
Case                                       Outcome
========================================== ==================================
Two rows to one partition back to back     The second row takes the first's
                                           new offset through the F2 bypass
                                           and is appended in the next
                                           cycle, with no lost cycle.
An append and a flush read on one bank     The append wins. The flush reads
                                           that segment in a later cycle in
                                           which the bank is free, and reads
                                           every other free segment of its
                                           line meanwhile.
A busy clear and an append on one entry    Both take effect: each busy bit
                                           has its own write enable. A clear
                                           in cycle n is applied to the
                                           table, to the state being
                                           captured into F2 and to the row
                                           held in F2, so a row waiting on
                                           that line goes on in cycle n+1.
A cursor access while a flush updates it   The flush's read, increment and
                                           write are atomic. The access
                                           waits for them and sees the value
                                           before or after a flush, never a
                                           mixed one. Which flush it sees is
                                           free.
A SLICE_WR to ``CONTROL`` or ``ROWS``      ERROR code 5, whether or not a
                                           job runs. No slice is written,
                                           because only job control writes
                                           these registers, for a JOB.
A configuration write during a job         ``CURSOR`` writes and window
                                           registers take effect at once.
A command during either reset              ``cmd_ready`` is low, so no word
                                           is taken.
A JOB while a job runs                     ERROR code 2, the job runs on.
The drain of partial lines                 After its last row, the slice
                                           walks partitions 0 to
                                           ``PARTITIONS - 1`` and queues
                                           each line with a nonzero offset.
                                           It is sent with strobes on its
                                           written segments only and
                                           increments the cursor.
AXI responses around a core reset          RREADY and BREADY are low while
                                           ``core_rst_n`` is low. The fabric
                                           drops its outstanding transfers,
                                           so no response belongs to a
                                           transfer from before the reset.
Flush-queue full (WREADY held low)         F2 stalls every row while the
                                           registered queue count is 29 or
                                           more, so no full line is lost.
A row on a busy line                       The flush queue moves that line
                                           to its head in the cycle after
                                           the row stalls, unless the
                                           flush arbiter pops the head in
                                           that cycle. The lines ahead of
                                           it move back by one entry.
A slice without column credit              Its beats wait in its column
                                           buffer in the dealer, which holds
                                           six R beats, while the port's
                                           beats for the other slices move
                                           on. RREADY falls only when the
                                           skid buffer's head beat belongs
                                           to a slice whose column buffer is
                                           full; the other slices of the
                                           port then wait behind it.
========================================== ==================================

Latency
-------

A line that completes while no other flush or append is pending shows
``fl_valid`` within 8 cycles of its last append. Appends that keep taking the
line's banks delay it, because appends win every bank conflict. A
configuration write raises ``cfg_valid`` at the slices 3 cycles after the
cycle in which the decoder holds its data word: job control, the
configuration repeater and the spine stage each register it once.

The bound is counted in ``core_clk`` cycles, from the cycle in which F2
appends the row that fills the line's last segment to the first cycle in which
``fl_valid`` is high with the line's first beat. With the flush path idle, the
flush requests the line's banks in the cycle after the append that completes
it, and ``fl_valid`` follows 5 cycles after the append. Only an append
completes a line, so the partial lines of the drain are not bound. No other
flush is pending while every line that the slice queued before has sent its
second beat and every ``fl_*`` credit has returned. No other append is pending
while ingress holds no column beat, no full transpose half holds rows still to
be read, and the radix stage and F1 hold no row.

B0 revision
-----------

The B0 revision of ``rpu_slice`` adds two functions and changes nothing else
in this document: flushes take priority over appends on the line banks while
the pending-flush queue is long, and each slice counts the cycles that bank
conflicts cost. The ports of both levels stay as they are.

Flush priority
~~~~~~~~~~~~~~

The flush arbiter holds one flip-flop, ``flush_first``, on the slice's
gated datapath clock. At each rising edge it reads ``count``, the
pending-flush queue's registered number of entries, which is the same
register that stalls F2 at 29.

========================= =================================
``count`` in cycle n      ``flush_first`` in cycle n + 1
========================= =================================
24 or more                1
17 to 23                  unchanged
16 or less                0
========================= =================================

The queue takes at most one push and one pop in a cycle, so ``count``
never skips a value. ``flush_first`` is therefore high from the cycle after
``count`` first reads 24 up to and including the cycle in which it reads 16
on its way down, and appends take the banks back in the cycle after that. The
datapath clock runs whenever the queue holds an entry, so no value of
``count`` is missed. A core reset clears ``flush_first``.

While ``flush_first`` is low, appends win every bank conflict, as in the
base design. While it is high, the flush reads every segment that it
requests in the cycle (``flush_grant`` equals ``flush_want``), and a row in
F2 that needs one of those banks stalls in F2, as on a busy line. A 32 B row
stalls if either of its two banks is requested. The stalled row holds the
rows behind it, is evaluated again in every cycle, and appends in the first
cycle in which the flush requests none of its banks or ``flush_first`` is
low. No row is lost or reordered, and a row that needs other banks appends as
usual.

The stall at 29 entries is unchanged and applies whatever ``flush_first``
is. Because ``count`` rises by at most one per cycle, ``flush_first`` is
always high by the time ``count`` reaches 29. While it is high, every row
stalls in a cycle in which ``count`` reads 29 or more, and in the other cycles
a row stalls only on a bank that the flush requests.

A line that completes while no other flush or append is pending still shows
``fl_valid`` within 8 cycles of its last append. While ``flush_first`` is
high, no append delays a flush read.

B0 may be built with a registered form of the yield, if the combinational one
misses timing (Jollytail-RPU B0 revision, Timing of the yield). A row in F2
then also stalls, without being counted, in a cycle in which the flush had
announced a start that does not take place, and in the cycle in which a line
that started before the priority reads its last segments. Each flush under
priority then starts one cycle later. Only the drain queues partial lines,
after the job's last row, so no row stalls for one.

Conflict stall count
~~~~~~~~~~~~~~~~~~~~

Each slice counts bank-conflict stall cycles in ``CONFLICT_STALLS``, at
0x0804, the address that the base design reserves and reads as zero.

A cycle counts when a row in F2 needs a bank that the flush requests in the
same cycle and no other rule holds the row: its active line is not busy and
``count`` is below 29. A cycle counts once, also when a 32 B row meets the
flush on both its banks. Drain entries take no bank and never count. The
arbiter's signals show a counted cycle as follows.

================= ============================================================
``flush_first``   Counted cycle
================= ============================================================
0                 The append takes the bank and the flush waits for it, so
                  ``flush_want & ~flush_grant`` is nonzero.
1                 The flush takes the bank and F2 holds the row for that bank
                  alone, so ``flush_grant`` equals ``flush_want``.
================= ============================================================

============ =================== ==== =======================================
Address      Name                Acc  Content
============ =================== ==== =======================================
0x0804       CONFLICT_STALLS     rw   bits 15:0 bank-conflict stall cycles;
                                      a write loads bits 15:0 of the data
============ =================== ==== =======================================

The count stops at 65,535 and holds there until it is written or reset.
Bits 63:16 read zero. A core reset clears the count, and ``CONTROL`` and
``ROWS`` writes do not, so it counts across jobs until you write it. A
write loads the written value instead of clearing it, so that a test can
load 65,534, see one conflict cycle take the count to 65,535 and the next one
leave it there. Write zero to clear it.

The slice registers each configuration access and executes it in the cycle
after ``cfg_valid``, its execution cycle. An access to 0x0804 never waits.
A conflict cycle is registered once before it is added, so a conflict in
cycle n is in the count from cycle n + 2 on.

=================================== =========================================
Access executed in cycle e          Conflict cycles that it sees
=================================== =========================================
Read (``rb_valid`` in e + 1)        Every one up to cycle e - 2, so every one
                                    before the cycle of ``cfg_valid``.
Write (loads at the end of e)       Cycle e - 1, the cycle of ``cfg_valid``,
                                    is dropped. From cycle e on, they count
                                    on top of the written value.
=================================== =========================================

You can read the count while a job runs.

Each slice has its own count at the same address. To read slice s, send
SLICE_RD with s in header bits 50:48 and 0x0804 in bits 15:0. The count is
in bits 15:0 of word 1 of the RD_DATA response. SLICE_WR loads the count of
the addressed slice, and a broadcast SLICE_WR (bit 47) loads all eight in the
same cycle. To measure one job, for example, broadcast a write of zero, run
the job, and read each slice after JOB_DONE. The base design reads zero
after any write, so a nonzero write and a read tell the revisions apart.

Where requests meet in B0
~~~~~~~~~~~~~~~~~~~~~~~~~

========================================== ==================================
Case                                       Outcome
========================================== ==================================
Append and flush read, ``flush_first`` 1   The flush reads the segment. The
                                           row stays in F2 and appends in a
                                           later cycle. The cycle counts.
Append and flush read, ``flush_first`` 0   The append wins, as in the base
                                           design. The cycle counts.
``CONFLICT_STALLS`` write and a conflict   The write wins, and the conflict
                                           in the cycle of its ``cfg_valid``
                                           is not counted.
A counted cycle at 65,535                  The count stays at 65,535.
========================================== ==================================
