Staircase FEC decoder specification
===================================

The decoder corrects the staircase code of one 100G lane group of the
transport framer. Blocks of 96 x 96 bytes arrive as a 128-bit stream, one
block every 576 cycles of the 1.0 GHz core clock, and leave corrected after a
fixed delay of five block periods plus D0 cycles. Release 1.3 is the same
design, cycle for cycle, with the core clock at 1.25 GHz. The design is implemented
in ASAP7 as a top level (``staircase_decoder``) that holds six instances of
one hardened partition (``decoder_partition``) and the logic on the spine
between them.

This document is the plan made exact. The ports and registers, as seen from
outside, are specified in the interface notes (*Staircase FEC decoder
interface*). The review findings and their tests are kept in the design
review table (*Design review of the decoder plan*).

Code
----

Block ``B(n)`` has rows ``r`` and columns ``c``, 0 to 95. Row codeword ``r``
of the pair ``(n-1, n)`` is row ``r`` of ``[B(n-1) transposed, B(n)]``, so
symbol ``(r, c)`` of block ``n`` lies in row codeword ``r`` of pair
``(n-1, n)`` and in codeword ``c`` of pair ``(n, n+1)``. Each codeword is a
shortened RS(192,184) code over GF(2^8) with t = 4.

We use these conventions throughout the RTL, the model and the testbench:

* GF(2^8) is built on the primitive polynomial x^8 + x^4 + x^3 + x^2 + 1
  (0x11D), with alpha = 0x02.
* Codeword position ``k`` (0 to 191): for ``k < 96`` the symbol is
  ``B(n-1)[k][r]`` (the column part), otherwise ``B(n)[r][k-96]`` (the row
  part). Position ``k`` has exponent ``e = 191 - k``, and the codeword
  polynomial is ``c(x) = sum c_k x^e``.
* The eight syndromes are ``S_i = c(alpha^(i+247))`` for ``i = 0..7``, that is
  the roots alpha^-8 to alpha^-1. The row and column parts add, since
  ``c(x)`` is linear in its symbols.
* A correction of value ``v`` at exponent ``e`` changes the syndromes by
  ``dS_i = v * alpha^(e*(i+247) mod 255)``.
* Parity occupies the last eight positions (columns 88 to 95 of ``B(n)``).
  The decoder does not care where the parity lies.

The first consecutive root of 247 is chosen because the reformulated
inversionless Berlekamp-Massey algorithm then delivers an evaluator for which
the Forney formula has no extra power of X: the error value at exponent ``e``
is ``Omega(X^-1) / Lambda_odd(X^-1)`` with ``X = alpha^e``, where
``Lambda_odd`` holds the odd terms of the locator. The reference model checks
this on random error patterns.

Decoding rule
~~~~~~~~~~~~~

For each codeword the solver runs the riBM recursion over eight iterations
(3t+1 = 13 delta registers, initial ``delta_i = theta_i = S_i`` for
``i < 8``, ``delta_12 = theta_12 = 1``, gamma = 1, k = 0). The locator is
``Lambda_i = delta_(4+i)`` and the evaluator ``Omega_i = delta_i`` after the
eighth iteration. The Chien search evaluates ``Lambda`` at ``alpha^-e`` for
the 192 valid exponents 0 to 191. The decode:

* is skipped, with no change, when all syndromes are zero;
* fails, with no change, when the locator degree is 0 or greater than the
  number of roots found among the 192 valid positions, or when the two
  differ;
* otherwise applies one correction for each root, with the Forney value.

A decode is applied or rejected as a whole. Each pass also has a decoding
radius, and a decode that locates more errors than the radius of its pass is
rejected. A rejected decode is a failed decode in every respect. It sends no
message and makes no own update, the end-of-pass marker of a pass's last read
is still sent, and it counts once in ``FAILED``.

.. list-table:: Decoding radius of each pass
   :header-rows: 1

   * - RTL
     - pass 1 (N)
     - pass 2 (O)
     - pass 3 (M)
     - pass 4 (O)
   * - release 1.0.1 as frozen
     - 4
     - 4
     - 4
     - 4
   * - release 1.0.1 with the late change, release 1.1
     - 4
     - 4
     - 4
     - 3
   * - releases 1.2 and 1.3
     - 4
     - 3
     - 4
     - 3

The late change of release 1.0 is described in "Late change: final-pass
rejection". Release 1.2 takes radius three on both decodes of pair O, which
are the pair's last two. After pass 2 only pass 4 can undo a wrong
correction, and after pass 4 nothing can, because block ``P-4`` then leaves.
A word beyond the radius is miscorrected when it falls into the decoding
sphere of another codeword. For this code the share of such words is about
the volume of a sphere of radius t over 256^8, that is the sum of
C(192, i) 255^i for i up to t, divided by 256^8. It is 1.3 x 10^-2 at radius
four and 1.0 x 10^-6 at radius three, about four orders of magnitude fewer.
Passes 1 and 3 keep radius four, because at least two more decodes of their
pair follow them.

In the apply decision of the correction unit, release 1.1's term
``(in_token.pass == 2'd3) & (in_degree > 3'd3)`` becomes
``in_token.pass[0] & (in_degree > 3'd3)``, which holds for the pass fields 1
and 3, passes 2 and 4. The schedule, the message timing, the output delay and
the 384 decodes a block period stay as they are. Note that a rejection in
pass 2 leaves the errors that it would have corrected in the crossing
codewords of pair M, so pass 3 decodes them differently and the counters move
by more than one count.

Partitioning
------------

Partition ``p`` (0 to 5) owns the rows ``r`` with ``r mod 6 = p`` of every
block, and the codewords with those indices in every pair. Its local index is
``m = r div 6`` (0 to 15), so codeword ``6m + p``. Rows are dealt in turn
rather than in bands of 16, for two reasons:

* a burst of consecutive bad rows spreads its corrections over all six
  partitions instead of sending every write-back to one;
* each partition receives one row (6 cycles) in every 36, so its row store
  has 30 free cycles in every 36 for write-backs, and never a 96-cycle
  blackout.

Each partition holds its 16 rows of five blocks in four 256x64 SRAMs, and the
eight syndromes of each of its codewords in eight pair slots (pair number mod
8) in one two-port 128x64 SRAM.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock (SDC name = port)
     - ``func``
     - ``shift``
     - domain
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - all decoding logic, partitions, core-side registers
   * - ``mgmt_clk``
     - 5.0 ns, asynchronous to ``clk``
     - 10 ns
     - management side of the register port

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1. Every flop is on a scan
chain, and chains are kept apart per clock domain. Clock gates are ``ICGx1``
cells behind the ``clock_gate`` wrapper, with their test enable on
``test_mode``. They gate the storage of the column accumulator banks, the
queues and the crossbar queues, which are written far less often than every
cycle. Release 1.1 adds gates that synthesis infers in place of enable
multiplexers, and gates on the SRAM clocks, all with their test enable on
``test_mode`` (*Release 1.1: the recovered partition*).

The only crossings are the register port's request and acknowledge, each with
a two-flop synchronizer (``sync_2ff``), and the two reset synchronizers.
Address, write data and read data cross as held data, qualified by the
synchronized request or acknowledge.

Resets
~~~~~~

``rst_n`` and ``mgmt_rst_n`` are asynchronous at the ports and active low.
Each passes a three-flop synchronizer in its own domain, so it takes effect
and ends three clock edges after the port, and is synchronous in all other
logic, because the ASAP7 scan flops have no asynchronous reset. The core reset reaches each
partition as a registered synchronous ``rst``, two cycles after the
synchronizer, with one more register stage in each partition.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - leaves alone
   * - core (``rst_n``)
     - grid, alignment, window, every pipeline, queue, credit and counter,
       ``SCRATCH``, ``STATUS``, ``WBQ_HIGH``, core-side request synchronizer
     - row store and syndrome memory contents (never read before written),
       core-side acknowledge and read-data hold registers (cleared by the
       four-phase protocol)
   * - management (``mgmt_rst_n``)
     - request register, acknowledge synchronizer, ``reg_ack`` and
       ``reg_rdata``
     - all of the core domain; decoding goes on undisturbed

All core logic leaves reset on the same edge: three edges after the
synchronizer releases, that is in the fifth ``clk`` cycle after the one in
which ``rst_n`` rises. The ingest port and the register port's core side
accept nothing before that cycle.

Minimum reset lengths are derived from the longest chain that each reset must
clear. The core reset must stay asserted, at the ``rst_n`` port, for at least
8 ``clk`` cycles: 3 for the synchronizer, 2 for the distribution registers, 1
in the partition, and 2 so that every cleared register has seen one full
cycle of reset. The management reset must stay asserted for at least 4
``mgmt_clk`` cycles: 3 for its synchronizer and 1 for the registers that it
clears. Both figures are tested at exactly that length.

Schedule
--------

Grid
~~~~

A free-running grid of 576 cycles is started by the first ``in_start`` after
reset. Grid cycle 0 is beat 0 of a block at the ingest port. The block number
``P`` counts modulo 40 (a multiple of the five row-store slots and the eight
pair slots). A row is six beats: beat ``b`` of row ``r`` arrives at grid cycle
``6r + b`` and holds columns ``16b`` to ``16b + 15``, byte ``j`` of the beat
(column ``16b + j``) on ``in_data[8j+7:8j]``.

Each partition works on its own copy of the grid, which it receives with the
ingest data. Columns of partitions further east receive it one cycle later
for each column (see the top level), so all local times below are in the
partition's own grid.

Passes
~~~~~~

While block ``P`` arrives, the window holds the pairs ``O = (P-4, P-3)``,
``M = (P-3, P-2)`` and ``N = (P-2, P-1)``. Four passes of 16 codewords per
partition (96 codewords in all) run each period. A partition reads one
codeword every 8 cycles, always at a local cycle that is a multiple of 8
(slot 0 of the read-port frame).

.. list-table:: Pass slots, in the period of block P
   :header-rows: 1

   * - pass
     - pair
     - first read
     - last read
     - waits for markers of
   * - 2
     - O = (P-4, P-3)
     - 56
     - 176
     - pass 4 of the previous period
   * - 3
     - M = (P-3, P-2)
     - 216
     - 336
     - pass 2
   * - 4, final
     - O = (P-4, P-3)
     - 376
     - 496
     - pass 3
   * - 1
     - (P-1, P), which is N of the next period
     - 504
     - 48 of the next period
     - none

A correction changes only the pairs next to its own. Pass 1 is followed by
pass 2 on a pair that is not adjacent, so they run back to back. Passes 2 to
3 and 3 to 4 are on adjacent pairs and have 32-cycle gaps. Pass 1 of period
``P`` reads pair ``(P-1, P)`` while the last rows of block ``P`` still arrive:
partition ``p`` reads codeword ``6m + p`` at local cycle ``504 + 8m``, and its
row is complete at ``36m + 6p + 5``, at most 40 cycles earlier (m = 15,
p = 5: 575 against 624), which leaves 36 cycles for the row syndrome to reach
the syndrome memory.

Each pair is decoded four times: as N in pass 1, as M in pass 3 one period
later, and as O in passes 2 and 4 another period later. Pass 4 is the
window's final pass for block ``P-4``, which leaves during the next period.

Pass rules:

* A pass starts at its slot, or at the first slot 0 after that once its
  barrier is met. Starting later than its slot counts a late pass.
* The barrier is met when the partition holds the combined end-of-pass
  marker of the pass named in the table. After reset and after a flush all
  three marker flags are set, so the first passes do not wait. Starting pass
  ``q`` clears the flag of its predecessor and its own flag.
* A read is issued only when the transmit queue has room for every message
  that the codewords in flight and this one can produce (four each) plus one
  marker. A read that is due and not issued counts one stall cycle.
* Pass 4 issues no read after local cycle 496. Codewords it has not read by
  then are skipped and counted.
* A pass whose pair includes a block that was not received (after reset,
  after an idle period or after a flush) reads nothing.
* Each pass 2, 3 and 4, read or not, ends with an end-of-pass marker. The
  marker rides with the pass's last read, and the correction unit sends it
  right after that codeword's messages. Only a pass that reads nothing, or
  ends at the cut-off, sends a marker token of its own. A marker sent on
  the slot after the last read would reach the column-0 partitions two
  cycles after the next slot, so every adjacent pass would start late.
* A pass command that arrives while the previous pass still runs waits, one
  deep. A third command ends the running pass: its remaining codewords are
  skipped and counted, and its marker is still sent, because the combined
  markers of all other partitions wait for it. This happens only under
  overload.

Row store
~~~~~~~~~

Row store slot ``P mod 5`` holds block ``P`` while it arrives and block
``P-5`` while it leaves. A beat is two 64-bit words: even beats on banks 0
(bytes 0 to 7) and 1 (bytes 8 to 15), odd beats on banks 2 and 3. The word
address is ``slot*48 + m*3 + b div 2``, 240 of 256 words.

The egress reader reads each word of block ``P-5`` at the local cycle at
which the same word of block ``P`` is at the partition's ingest register, one
cycle before it is written. Ingest then writes one bank pair while egress
reads the other, and no word is lost. Egress runs whether or not a block
arrives, so idle periods leave at the same delay as they arrived.

Write-backs use the row store outside its own row window. A write-back reads
its word at a local cycle ``c`` and writes it at ``c + 2``, and both cycles
must have ``(c - 6p) mod 36`` in 8 to 33, so the read falls in 8 to 31. It
issues only when its bank is not used by another write-back in flight at
``c`` or at ``c + 2``. Otherwise it waits. Up to three write-backs are in
flight and one can issue each cycle. A bank can be read at ``c`` and
``c + 1`` and written at ``c + 2`` and ``c + 3``, so write-backs to one bank
issue at half that rate.

A write-back to the same word as the one issued just before it (same bank
and address) reads the bank before that word is written. It therefore takes
the word from the write of the one before it instead of the bank. Any other
write-back in flight on that word is on the same bank, so the bank rule
already makes the newer one wait.

The queue is served in order, alternating between incoming and local
entries when both hold some. A burst of 96 write-backs into two own rows of
one block, four bytes in each word and the banks taken in turn, is written
within 200 cycles while own rows keep arriving.

A write-back entry names its block. At issue it is dropped and counted if its
block is older than ``P-4``, or is ``P-4`` at local cycle 572 or later (the
egress of block ``P-4`` begins during the next period at local cycle
``6p - 1``, 575 for partition 0). A correction therefore never lands in the
block that replaces the leaving one.

Syndrome memory
~~~~~~~~~~~~~~~

The syndrome memory has 128 entries: pair slot ``(n-1) mod 8`` times
codeword index ``m`` for pair ``(n-1, n)``. Each entry has a valid flag, and
an entry with a clear flag reads as zero. At local cycle 0 of period ``P`` the
flags of slot ``P mod 8`` are cleared, for pair ``(P, P+1)``. That slot was
last used by pair ``(P-8, P-7)``.

Every update is an XOR read-modify-write: read at cycle ``a``, read data
registered at ``a+1``, sum written at ``a+2``. Each read is compared with the
two writes that it cannot see (at ``a`` and at ``a+1``), and takes their data
when the address matches. One read is issued each cycle, in a fixed 8-cycle
frame (local cycle mod 8):

.. list-table::
   :header-rows: 1

   * - frame slot
     - use
   * - 0
     - pass read (a read with no write)
   * - 2
     - update, in priority order: own update of the correction unit,
       incoming message, engine update
   * - 4
     - update, in priority order: engine update, incoming message, own
       update
   * - 1, 3, 5 to 7
     - updates, in priority order: incoming message, own update, engine
       update

The syndrome engine offers one update at a time and takes a row syndrome
ahead of a column syndrome. Own updates come at most one a decode, with a
residual at most once more, and row syndromes one every 36 cycles, so each is
granted within 8 cycles even while messages arrive in every cycle. A message
is refused only in slots 0, 2 and 4, which are never adjacent, so it is never
refused twice in a row (asserted in the syndrome memory in every run).

The updates are:

* row syndrome: the finished syndromes of own row ``6m + p`` of block ``P``,
  into entry ``m`` of pair ``(P-1, P)``;
* column syndrome: after block ``n`` has ended, each of the 16 column
  accumulators of the finished bank, multiplied out to the column part's
  exponents, into entry ``m`` of pair ``(n, n+1)``;
* message: ``dS`` of the message's exponent and value, into the named entry;
* own update: after an applied decode, the sum of its corrections' ``dS``,
  into the codeword's own entry, so that the entry stays equal to the
  syndromes of the codeword's data. The correction unit sends the syndromes
  that the pass read at the decision, which is that sum whenever the
  corrections reach a codeword. As the messages leave it adds up their
  ``dS``, and when the syndromes read plus that sum (the residual) are not
  zero, two cycles after the last message, it adds the residual to the
  waiting update, or sends it as a second own update when the first has
  been granted. No pass reads an entry before its own update and residual
  are granted (asserted in every run).

Decoder pipeline
~~~~~~~~~~~~~~~~

A codeword read at local cycle ``t`` moves through one pipeline:

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
     - registered output at
   * - syndrome read, forwarding
     - 2
     - t+2
   * - key equation solver (riBM), eight iterations
     - 10
     - t+12
   * - Chien search, CHIEN_WIDTH positions a cycle, 192 positions
     - 10 (8 at 24)
     - t+22
   * - Forney evaluation and decision
     - 3
     - t+25
   * - up to four messages into the transmit queue, one a cycle
     - 4
     - t+29
   * - message delivery to the destination's syndrome memory
     - 7
     - t+36
   * - reserve
     - 4
     - t+40

So L = 40 cycles from a codeword's read to the last remote syndrome write
that it causes, without contention. At CHIEN_WIDTH = 32 the Chien stage takes
6 cycles and the reserve grows by two. Delivery counts from the cycle in which
the message stands in its source partition's output register: 6 cycles to the
write when the destination grants it at once, 7 when it arrives in the pass
read's slot or behind an own or engine update. An assertion in the syndrome
memory holds every message that meets no other message on its way to these 7
cycles, in every run of the testbench (the correction units and syndrome
memories share the record of the messages in flight through a simulation
package). An assertion in the partition holds every token to 30 cycles from
its read to leaving the correction unit.

Messages
~~~~~~~~

Each correction of an applied decode produces one 32-bit message. A decode of
codeword ``r`` of pair ``(n-1, n)`` with an error at position ``k``:

* ``k < 96``: the symbol is ``B(n-1)[k][r]``, in row ``k`` of block ``n-1``.
  The message (kind 1) goes to partition ``k mod 6`` and updates codeword
  ``k`` of pair ``(n-2, n-1)`` at exponent ``95 - r``. The destination also
  queues the row-store write-back, since the row is its own.
* ``k >= 96``: the symbol is ``B(n)[r][k-96]``, in the source's own row. The
  message (kind 0) goes to partition ``(k-96) mod 6`` and updates codeword
  ``k-96`` of pair ``(n, n+1)`` at exponent ``191 - r``. The source queues
  the write-back locally.

.. list-table:: Message format
   :header-rows: 1

   * - bits
     - field
   * - 31:30
     - kind: 0 syndrome update, 1 syndrome update and row write-back, 2
       end-of-pass marker
   * - 29:27
     - pair slot of the destination codeword
   * - 26:23
     - codeword index ``m`` in the destination
   * - 22:15
     - exponent in that codeword (0 to 191)
   * - 14:7
     - error value
   * - 6:4
     - destination partition
   * - 3:2
     - pass (0 to 3 for passes 1 to 4), markers only
   * - 1:0
     - zero

For kind 1 the write-back goes to row ``6m + d`` (``d`` the destination),
column ``95 - exponent``, of the second block of the destination pair. For a
local write-back of kind 0 it goes to row ``6m_src + p``, column
``6m + d``, of the first block of the destination pair.

Flow control
~~~~~~~~~~~~

The crossbar holds a queue of two entries for each source and destination.
A source counts credits for each of its six queues, and the crossbar returns
one when an entry leaves. A destination counts credits at the crossbar for its
8-entry receive queue, and the partition returns one when an entry leaves that
queue. A kind-1 message leaves the receive queue only when a write-back entry
is free for it, so credits are tied to write-back entries, and overload
stalls sources instead of losing corrections.

The write-back queue has 24 entries for incoming write-backs and 8 for local
ones. A local write-back waits at the head of the transmit queue until a local
entry is free, which stalls the decoder by the read gating above.

A marker is written into all six of the source's crossbar queues at once, and
needs a credit for each. The crossbar sends a destination one combined marker
when the heads of all six queues for it are markers, and pops them together.
A marker takes a receive-queue entry, so it reaches the barrier logic after
every message that came before it.

Overload
~~~~~~~~

Without contention every message is written within 7 cycles of leaving its
source partition (see "Decoder pipeline"). Under contention messages wait in the crossbar, sources without credit
stall their decoders, and an adjacent pass starts late. A late start does not
change the result. Pass 4 skips the codewords that it has not read by 496, and
a pass ended by a third command skips the rest of its codewords, so the output
delay never moves. Counters record stall cycles, late passes, skipped
codewords and dropped write-backs.

No pass starts late and nothing is skipped or dropped while each decode sends
at most one message to any one partition, the six decodes of any 8-cycle frame
(codewords ``6m`` to ``6m + 5`` of a pass) send at most three to any one
partition, and no partition takes more than 96 incoming and 8 local
write-backs in a block period. The message figures come from the crossbar,
whose queues hold two entries and return a credit in five cycles, and not from
the syndrome memory, which takes at least five messages a frame. The row store
issues at least 12 write-backs in every 36 cycles.

The reference model describes the decode without skips or drops, and can
repeat a given list of them. A monitor bound into the decoder logs each
skipped codeword (period, pass, pair, codeword index and partition) and each
dropped write-back (block, row, column, value and partition) in the cycle it
happens, with the port stream. ``make bench-omissions`` replays every bench
run through the model with exactly those omissions. Every output cycle must
match bit for bit, the bytes that leave uncorrected must be exactly the
dropped write-backs, and ``SKIPPED`` and ``DROPPED`` must equal the logged
counts. The monitor stays out of the sign-off bench, which may neither write
files nor reach inside the design.

Alignment
~~~~~~~~~

The ingest port expects, on the grid, either a whole block (``in_start`` and
``in_valid`` at grid cycle 0, ``in_valid`` for 576 cycles) or an idle period
(both low for the whole period). An idle period is not a block: pairs that
include it are not decoded, and ``out_valid`` is low for it five periods
later.

Loss of alignment is an ``in_start`` at any grid cycle but 0, or ``in_valid``
falling inside a block, or ``in_valid`` rising outside a block start. It
flushes the window: for four cycles every decoder pipeline, queue, credit,
marker flag and syndrome valid flag is cleared in all partitions and the
crossbar, the blocks in flight are marked invalid (``out_valid`` stays low
for them), the alignment-loss counter counts one and the status bit is set.
An ``in_start`` that caused the loss starts the new grid at once, and its
block is the first of the new window; otherwise the grid restarts at the next
``in_start``. The flush ends before the first row syndrome of the new block
can reach the syndrome memory.

Top level
---------

Six partitions sit in two rows of three facing a central spine, the lower row
mirrored about the x axis. Partition ``p`` sits in row ``p div 3`` (0 upper)
and column ``p mod 3`` (0 west). The stream enters at the west end of the
spine and leaves at the east end.

.. list-table::
   :header-rows: 1

   * - unit
     - place
     - function
   * - ingest distributor
     - spine, west
     - input registers, alignment check, one ingest register stage per
       partition column eastward
   * - window sequencer
     - spine, centre
     - grid, block numbers, block-valid history, pass commands, flush,
       status counters and core-side registers
   * - correction crossbar
     - spine, centre
     - 6 x 6 message switch with per-queue credits and combined markers
   * - output collector
     - spine, east
     - OR chain of the partitions' egress data, one stage per column, output
       registers
   * - register port
     - spine, west
     - ``mgmt_clk`` side of the four-phase port and its crossing

Ingest reaches the partitions of column ``c`` after ``2 + c`` register stages
(input register, sequencer alignment stage, ``c`` column stages) and one more
inside the partition. The egress data of column ``c`` passes ``3 - c`` stages
east and the output register, so every partition sees the same total delay
and the output delay is one constant, 5 x 576 + D0 cycles. D0 is given, once
measured, in the interface notes.

Partition ports
---------------

Every signal pin of ``decoder_partition`` is on the spine-facing edge and is
registered inside the partition.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst``
     - in
     - 1
     - synchronous reset, active high
   * - ``part_id``
     - in
     - 3
     - partition number, tied at the top
   * - ``ing_valid``
     - in
     - 1
     - ingest beat valid
   * - ``ing_data``
     - in
     - 128
     - ingest beat
   * - ``ing_cycle``
     - in
     - 10
     - grid cycle of the beat (runs when idle)
   * - ``ing_block``
     - in
     - 6
     - block number mod 40 of the period
   * - ``ing_owner``
     - in
     - 6
     - one-hot row mod 6 of the beat's row
   * - ``ing_index``
     - in
     - 4
     - row div 6 of the beat's row
   * - ``ing_beat``
     - in
     - 3
     - beat in the row, 0 to 5
   * - ``seq_pass_start``
     - in
     - 1
     - pulse at a pass slot
   * - ``seq_pass_id``
     - in
     - 2
     - 0 to 3 for passes 1 to 4, zero outside the pulse
   * - ``seq_pair_slot``
     - in
     - 3
     - pair slot of the pass, zero outside the pulse
   * - ``seq_pair_valid``
     - in
     - 1
     - both blocks of the pair were received, low outside the pulse
   * - ``seq_flush``
     - in
     - 1
     - flush, held for four cycles
   * - ``egr_valid``
     - out
     - 1
     - egress data of an own row
   * - ``egr_data``
     - out
     - 128
     - egress beat, zero when not an own row
   * - ``msg_tx_valid``
     - out
     - 1
     - message to the crossbar
   * - ``msg_tx_data``
     - out
     - 32
     - message
   * - ``msg_tx_credit``
     - in
     - 6
     - one credit returned for the queue to each destination
   * - ``msg_rx_valid``
     - in
     - 1
     - message from the crossbar
   * - ``msg_rx_data``
     - in
     - 32
     - message
   * - ``msg_rx_credit``
     - out
     - 1
     - one receive-queue entry freed
   * - ``stat_read``
     - out
     - 1
     - codeword read for decoding
   * - ``stat_corrected``
     - out
     - 1
     - decode applied
   * - ``stat_failed``
     - out
     - 1
     - decode failed
   * - ``stat_symbols``
     - out
     - 3
     - symbols corrected by an applied decode
   * - ``stat_stall``
     - out
     - 1
     - stall cycle
   * - ``stat_late``
     - out
     - 1
     - pass started late
   * - ``stat_skip``
     - out
     - 5
     - codewords skipped at the pass 4 cut-off or in a pass ended by a third
       command
   * - ``stat_drop``
     - out
     - 1
     - write-back dropped
   * - ``stat_wbq_level``
     - out
     - 6
     - write-back queue occupancy
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - test
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains, stitched in layout

The sequencer's signals ride the ingest register stages, so a partition sees
``seq_pass_start`` at the local cycle of the slot.

Partition budgets
~~~~~~~~~~~~~~~~~

Every path across the partition boundary runs from a register on the spine
to the partition's port register, or back, in one 1000 ps cycle. We give the
partition 400 ps inside, from its pin to the first register or from the last
register to its pin, and 600 ps outside. The outside budget covers:

* the spine register's clock-to-output, about 50 ps at SS;
* up to 130 um of spine wire with repeaters, about 2.6 kOhm and 25 fF on M4,
  so 30 to 60 ps of wire plus two or three repeaters;
* the clock skew between the top's tree and the partition's tree, which can
  reach 85 ps on this kit before the top is balanced to the partition.

That is about 200 ps of delay against 600. Inside, a pin-to-register path is
a buffer and a flop setup, about 150 ps against 400. Every input lands in a
plain flop with nothing but buffers ahead of it. The synchronous reset of the
strobes (``ing_valid``, ``msg_rx_valid``, ``msg_tx_credit``, the ``seq_``
strobes) is applied behind those flops, with the registered reset, and the
owner select compares the registered ``ing_owner`` with a one-hot mask held
from the registered ``part_id``. Both act in the same cycle as before, so the
schedule, the bank phase and the output latency are unchanged. ``part_id`` is
tied at the top and is timed as an ordinary input. In the SDC the partition's ports
carry an input and output delay of 600 ps against the mean clock arrival.

Release 1.3 runs ``clk`` at 0.8 ns (1.25 GHz) and keeps the same 60:40
split: 480 ps outside and 320 ps inside. Outside, the same 200 ps of delay
stand against 480. Inside, the 150 ps of a buffer and a flop setup stand
against 320. The chip-side budgets of the top do not name the clock and stay
at 450 ps for ``in_`` and 400 ps for ``out_``, counted from the mean clock
arrival at the port registers, which stay on the balanced tree.

Partition units
---------------

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``row_store``
     - four ``sram_256x64`` banks, ingest writes, egress reads, write-back
       queue and read-modify-write engine
   * - ``syndrome_engine``
     - row syndromes of own rows, two banks of 16 column accumulators
   * - ``syndrome_memory``
     - ``regfile_128x64``, valid flags, frame arbiter, read-modify-write
       pipeline with forwarding, power lookup of message updates
   * - ``pass_control``
     - pass start, barrier flags, read issue and gating, skips, markers
   * - ``key_equation_solver``
     - riBM, one iteration a cycle
   * - ``chien_forney``
     - Chien search at CHIEN_WIDTH positions a cycle, root compaction,
       Forney values, degree and root count
   * - ``correction_unit``
     - apply decision, messages, own update, counters
   * - ``message_tx``
     - transmit queue, credits, local write-backs
   * - ``message_rx``
     - receive queue, credit return, marker flags

Sizes
-----

The first synthesis fixed the figures below (run ``synth-1`` in the run
records). CHIEN_WIDTH may lie between 24 and 32 and was to be set nearest
24,000 partition cells. At its minimum of 24 the partition already holds
about 33,900 cells, so CHIEN_WIDTH stays at 24 and the planned size is
corrected here instead.

The specification's limits give each level a planned size in cells (48,000
for the partition, 28,000 for the top's own logic). That figure is the size
against which synthesis is held by a ratio, not a target to meet. It is
twice the estimate because synthesis settings alone move the count by about
half. The partition's measured size above is the planned size as corrected
by the sizing rule, with CHIEN_WIDTH at 24, the least that keeps four passes
a block period, and is not an open item.

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - measured
   * - partition cells
     - 24,000
     - 33,881 (8,087 registers)
   * - top cells of its own
     - 14,000
     - 11,027 (4,563 registers)
   * - CHIEN_WIDTH
     - 24 to 32
     - 24
   * - partition outline
     - square, 54% starting utilization
     - core 124.74 um square, die 129.06 um, 53.8% at the floorplan
   * - die
     - about 400 x 280 um
     - 430.70 x 314.28 um

The release's units are measured in run ``area-1``. Cells are counted on the
flat netlist, registers by their path and every other gate shared among the
registers it feeds. Synthesis with the units kept apart gives 1% more cells
in total. Power is the sign-off figure at TT on the workload, with the
stated macro power in the unit that holds the macro.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - routed power, mW
   * - ``syndrome_engine``
     - 8,678
     - 2,205
     - 2.9
   * - ``chien_forney``
     - 7,414
     - 652
     - 0.9
   * - ``syndrome_memory``
     - 4,402
     - 419
     - 9.1
   * - ``key_equation_solver``
     - 4,009
     - 408
     - 0.6
   * - ``row_store``
     - 3,419
     - 1,306
     - 36.1
   * - ``message_tx``
     - 2,764
     - 1,492
     - 0.2
   * - ``correction_unit``
     - 1,657
     - 918
     - 0.2
   * - ``message_rx``
     - 729
     - 371
     - 0.1
   * - ``pass_control``
     - 302
     - 56
     - 0.1
   * - partition's own logic
     - 508
     - 260
     - 0.7
   * - clock tree
     - n/a
     - n/a
     - 2.3
   * - partition
     - 33,881
     - 8,087
     - 53.1

The macros draw 43.8 mW of the 53.1 mW, 27 mW of it the stated macro power
below. The largest structures are the two column accumulator banks (about
6,000 cells, 2,048 of them registers), the solver's
thirteen cells of two general multipliers, the Chien root test over 24
lanes with four slots of Forney multipliers, and the 32-entry transmit
queue. Each is needed at 64 decodes a partition a block period, so the
first estimate of 24,000 cells cannot be met without cutting the function.

The target after the release is 31,500 partition cells and 39 mW for the
routed partition at TT on the workload. It rests on table lookups replaced
by arithmetic, clock gates in place of enable multiplexers, macro clocks
gated by their enables and the row syndrome inputs held outside own beats
(run ``area-1``). Throughput, latency, correction capability, scan and the
counters stay as they are.

RTL freeze
----------

The RTL was first frozen at commit ``9b2a305``, whose change wires each
core scan chain through its partition's four chains exactly as the layout
stitches them. From there on, an RTL change needs a reason from a report, a
review finding or a failing test, and its commit names that reason.

One such change followed. At ``9b2a305`` 21 partition inputs passed one gate
before their register (the synchronous reset of the strobes and the owner
select), and the owner select was the partition's worst setup path. Commit
``d02dc57`` registers every input plainly and applies the reset and the
owner select behind the flops, with no added cycle (see Partition budgets).
The full comparison of runs with skips and drops that followed found no
fault, so ``d02dc57`` is the freeze point of the design that the late
change starts from. Its RTL and layout scripts stay as they are, and the
late change is a patch applied to a copy.

The outline is fixed with the RTL. The partition is square at 54% starting
utilization, counted as standard cells plus macros over the core, which
gives a core of 124.74 um (53.8% at the floorplan) and a die of 129.06 um.
The top's die is 430.70 x 314.28 um.

Floorplan
---------

Partition, in its own frame with the spine to the south. The four row-store
banks stand in two stacks of two against the west and east edges from the
north edge down, pins facing inward. The syndrome memory sits at the centre
just north of the pin band, with the solver and Chien between it and the
banks. Ports, message queues and the syndrome engine fill the southern band.
Signals route on M1 to M6, and the power straps end on M6, which carries the
partition's supply pins.

Top. The die is 430.70 x 314.28 um, larger than the 400 x 280 um first
estimated because the partition grew. Six partitions in two rows of three face
a spine of about 35 um for about 500 horizontal wires on M4 and M6. Channels
between partitions and at the die edge are plain and at most 12 um. The top
routes signals on M1 to M7 and power on M8 and M9. Over each partition, M7
straps every 10.8 um cross all of its M6 supply stripes, which are separate
pins, and M8 straps every 10.8 um carry the current up to the M9 straps,
which repeat every 19.996 um. One pair of M7 straps and one pair of M9
straps straddle each partition's centre line. Over the spine, the M9 straps
reach the M1 and M2 rails by stacked vias. The block's supply pins are the
M9 straps, where the chip's grid joins it.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - 256x64 SRAM
     - 6 mW each
   * - 128x64 SRAM
     - 3 mW each
   * - IR drop of the partition alone
     - 1.0% of each rail
   * - IR drop of the top alone
     - 2.0% of each rail

The drops of the two levels add, so the 3% limit on each rail is split as
shown.
