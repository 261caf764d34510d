Bikaner-IDX specification
=========================

Bikaner-IDX is the index lookup engine of an enterprise key-value SSD controller. The controller
keeps its key-to-flash map in four hash-sharded B+trees, and the engine caches the upper three
levels of each tree and returns, for every 128-bit key, the DRAM address of the key's leaf node.
It sits in a fixed-latency slot between the host command parser on the west edge and the mapping
unit on the east edge. The design is built in ASAP7 and runs at 1.0 GHz at SS, 0.63 V and 100 C.

The top level ``bikaner_idx`` holds four copies of one hardened partition, the lane ``idx_lane``
(instances ``u_lane0`` to ``u_lane3``), 15 SRAMs and about 101,000 cells in all. Everything that
can be seen at the ports and in the registers is fixed in the Bikaner-IDX interface
specification. This document explains how the design meets it and how it is laid out.

Operation
---------

A query (a 128-bit key and a 16-bit tag) is taken on the west port. The top hashes the key to one
of four lanes, gives it a 9-bit sequence number and broadcasts it to the lanes. Each lane holds
the top three levels of its own tree, 256 nodes in three 256x128 SRAMs, and walks the query
through them in three passes (root, second level, third level). A pass reads one node line,
rebuilds the node's separators from their partial keys, compares all of them with the key at
once and picks the child. After the third pass the child is a leaf number, which the top turns
into the leaf's DRAM address with the lane's base and shift registers. The reorder buffer puts
the results back into arrival order and returns them on the east port.

Most node visits are decided by the partial keys alone. When the stored bytes cannot place the
key among the separators, the query leaves its lane, parks at the top and waits while the top
reads the full separators from DRAM over the AXI4 fetch port. Once they arrive the top resolves
the child and sends the query back to its lane for the next pass, or straight to the reorder
buffer after the third. Node lines are loaded over the AXI4-Lite configuration port while
lookups go on.

For example, a key that hashes to lane 2 and is decided at every level is taken at edge 0,
reads the root of lane 2 from edge 3, the second-level node from edge 9 and the third-level node
from edge 15, and leaves at edge 24 with status found. A key whose root visit is undecided parks
after its first pass and starts its second pass about ten cycles after the last beat of its fetch
returns.

Units
-----

======  ======================  ===============================================================
Level   Unit                    Job
======  ======================  ===============================================================
top     ``idx_query_in``        west skid buffer, key hash, sequence numbers, entry-queue
                                credits, park reservations, query broadcast
top     ``idx_cfg``             AXI4-Lite slave, registers, node staging, node commit, status
                                counters (on ``clk_reg``, with a core-domain copy of the line)
top     ``idx_park``            one park receiver for each lane, the 64x256 park buffer, its free
                                list and the fetch queue
top     ``idx_fetch``           AXI4 read master, eight bursts in flight on ``fetch_arid``, ID
                                table, error and orphaned-ID handling
top     ``idx_resolve``         full-key compare of each returned beat, re-injection bus (which
                                also carries node writes), resolved third passes to the reorder
                                buffer
top     ``idx_reorder``         result queues for each lane, reorder buffer of 384 packed
                                results in two 128x64 two-port SRAMs, head bypass, leaf address,
                                east skid buffer
lane    ``idx_lane_entry``      entry queue of eight, re-injection receiver, slot admission
lane    ``idx_node_read``       SRAM address, node writes, node register
lane    ``idx_node_decode``     separator rebuild (a prefix scan over the separators)
lane    ``idx_compare``         ``SEPARATORS`` three-state 128-bit compares
lane    ``idx_child_select``    lo and hi, child index, next node and fence, exit decision
lane    ``idx_lane_exit``       result port and park sender
both    wrappers                ``idx_sram_256x128``, ``idx_sram_64x256``, ``idx_sram_128x64``,
                                ``idx_clock_gate``, ``idx_reset_sync``
======  ======================  ===============================================================

``SEPARATORS`` is set in the package ``idx_pkg``. It is 12, and the design is accepted at any
value from 9 to 12. Lanes are instantiated without a parameter override.

Pipeline and latency
--------------------

The pass loop of a lane has six stages and holds six queries, one in each. A pass takes six
cycles from SRAM address to next SRAM address.

=====  ======================================================================================
Stage  Work
=====  ======================================================================================
P0     address select among the loop, node writes, re-injections and the entry queue, into the
       SRAM input pins
P1     SRAM read into the node register
P2     separator rebuild
P3     compares
P4     lo, hi, child select and undecided detect
P5     next node address and fence, exit as a result or a park
=====  ======================================================================================

P1 is the tight stage. The SRAM view gives 218 ps from clock to read data, which becomes 240 ps
with the 10% derate for a typical-only view, so wire and setup get the rest of the 970 ps left
after the setup uncertainty.

A lane makes one node visit a cycle, so it finishes at most one query every three cycles, and
the four lanes together 4/3 a cycle. At one lookup a cycle each lane runs at 75 to 77% of its
visits, and the entry queue absorbs hash conflicts. A slot-level model of this loop gave 0.998
lookups a cycle with an entry queue of eight and 2% full-key visits, and 0.993 with six.

The path of a query that needs no fetch is given by the clock edges below, counted from the
west handshake.

==========  ===================================================================================
Edge        Stage
==========  ===================================================================================
0           query captured in the west input register
1           hash, lane, sequence number and credits, query bus register
2           lane entry register at the lane boundary
3, 9, 15    SRAM address captured for passes 1, 2 and 3 (P0 ends in the SRAM input register)
21          lane result register at the lane boundary
22          result-collect register in the east column
23          head bypass into the east output register, ``result_valid`` high
24          east handshake with ``result_ready`` high
==========  ===================================================================================

A query that waits for nothing therefore takes 24 cycles from handshake to handshake, and two
of the requirement's 26 cycles are spare. We read the 26 cycles as the pipeline latency, in the
way a datasheet gives it. It is measured on a stream of one query a cycle whose keys take the
lanes in turn, where the slot model shows a wait of at most one cycle, and the testbench asserts
it on every result.

Under uniformly hashed traffic at one lookup a cycle, queries that hash to a busy lane queue in its
entry queue, and in-order return passes each delay to the queries behind it. Seven queries in a row
to one lane (1 in 4,096) leave the seventh 36 cycles after its handshake. Without fetches the slot
model gives a median near 43 cycles from hash conflicts alone, and the testbench's
``hashed_latency`` run measures a median of 46 to 49 cycles (maximum 49 to 55) on 3,000 such
queries, at sign-off's seed and at ``+seed=1`` to 4. With fetches, nearly every result also waits
behind the latest query that fetched (see the throughput section). Holding every query to 26 cycles
would mean closing the west port whenever its lane had no slot within the spare cycles, and the
slot model then gives at most 0.84 lookups a cycle, which fails the throughput requirement. So the
port is not gated, the testbench reports the loaded distribution, and the README gives it beside
the pipeline figure. This reading awaits the customer's decision (design review R1), and until then
the requirement counts as missed on uniformly hashed traffic.

Lanes finish out of order, and the reorder buffer restores arrival order. It has 384 entries,
one for each sequence number, packed three to a row across its two banks (see Reorder buffer).

Node format
-----------

A node line is 384 bits wide and is stored across the lane's three 256x128 SRAMs at one address.
It holds a 48-bit header (count, child base and full-key address) and ``SEPARATORS`` partial
keys of 28 bits, so 12 x 28 + 48 = 384 bits are used, the whole line. A partial key holds the
position of the first byte in which the separator differs from its predecessor and the three key
bytes from there on. The predecessor of separator 0 is the node's lower fence, so the lane
carries the fence's deciding byte position and value (12 bits) with each query.

The decoder rebuilds each separator as a value and a known-byte mask, and each comparator marks
its separator below, above or undecided. Because separators are sorted, the last one marked
below and the first one marked above bound a run of undecided separators. An empty run gives the
child directly, and any other run needs one full-key fetch of exactly that run. The field
layout, the rebuild, the decision rule, the fence that goes with each child and the fetch address
are given in the interface specification, sections Node format and Decision rule. The model and
the RTL follow those sections and nothing here.

Full-key path
-------------

An undecided query leaves its slot at P5 and is sent to the top on its lane's 64-bit park bus in
four beats (key, sequence number, tag, pass, lo, hi, full-key address, child base, fence of child
lo, restarted flag and the 18-bit node-write count of its read, 238 bits used). The park receiver
writes the message into a free 256-bit entry of the park buffer and queues a fetch. When no fetch
is queued and the fetch master holds no request, it takes the burst's fields straight from the
receiver instead of reading them back (the direct path). It issues up to eight bursts, one on
each ID, keeps the whole parked query in a table beside each ID, and takes responses in any order
and interleaved.

Queued fetches are granted in two classes. A refetch is a fetch of a query that has been
re-injected since its sequence number was handed out, and every other fetch is a first fetch.
The oldest queued refetch is offered ahead of any first fetch, and age within a class is the
park-buffer write order, lowest lane first when several lanes park in one cycle.

The park buffer keeps a refetch bit for each of the 384 sequence numbers (128 rows of three
slots). Resolve sets a number's bit in the cycle after it starts the query's re-injection, and
the top clears it in the cycle after query-in hands the number to a new query. A query parks
again at the earliest a full lane pass after its re-injection starts, so a park write never
meets a bit that is still being set. At a park-buffer write the bit is read with the entry's
sequence number (entry bits 127:120 and 68), and the entry number goes into a refetch FIFO or a
first-fetch FIFO of 64 places each. The choice between the two heads is registered and made
again in every cycle until the grant (design review G1). A refetch written while a first fetch
is offered therefore comes after it if that first fetch is granted in the same cycle, and
displaces it from the next cycle on otherwise. The direct path is taken only when both FIFOs are
empty, so it never passes a queued fetch. A core reset clears the bits with the FIFOs.

The fetch master holds one request at a time, from its grant or direct take until ``fetch_arready``
takes it from the AR register that drives ``fetch_ar*``. It asks the park buffer for a grant, or
takes the direct path, only while it holds none (no park-buffer read under way, operand stage and
AR register empty) and an ID is free. A request held on the port by ``fetch_arready`` low therefore
keeps every other fetch in the FIFOs, where a refetch that becomes ready meanwhile is still granted
ahead of an older first fetch. The ID is chosen as the request moves into the operand stage, and it
is the lowest ID free in that cycle. For a park-buffer read that is the cycle after the grant, in
which the entry comes out of the SRAM, and for the direct path it is the cycle of the take. The AR
register loads at the end of the next cycle, so the request is presented two cycles after its ID is
chosen. For example, a fetch granted in cycle g takes its ID in cycle g + 1 and is presented from
cycle g + 3. With ``fetch_arready`` high the port therefore carries at most one request every four
cycles from the park buffer and one every three by the direct path.

In steady state the window closes only behind a head query whose second or third fetch waits
for an ID behind the first fetches of younger queries, and this order lets such a fetch go
first. The window model gives 991.5 to 998.4 lookups per 1,000 cycles on five 40,000-query
streams with it, against 985.5 to 995.7 in arrival order (run record ``top-grant-order``). The
bench figures are in section Throughput and fetch round trip.

The resolve unit compares the key with each returned separator as its beat arrives, and the child
is lo plus the number of separators at most the key. It forms the re-injection or the final
result from the ID's table row, so it never reads the park buffer, and the ID is free again once
the last re-injection beat or the result has been formed. A first or second pass that has been
resolved goes back to its lane over the 64-bit re-injection bus in four beats, with its next
node, its fence and its write count, and the lane admits it ahead of new queries. A resolved
third pass goes straight to the reorder buffer. A query therefore needs at most one fetch for
each node it visits, unless it is restarted.

Each lane counts its node writes in an 18-bit counter. When a fetch returns, the count carried
with the query is compared with the lane's, and if they differ the query restarts from the root.
Once a query of a lane has been restarted, commits to that lane are held until its result has
entered the reorder buffer, so a stream of node writes cannot restart it for ever. The host's
update order and the drain indication are given in the interface specification, section Node
updates against lookups.

A core reset alone does not reset the fetch read-address register or the ID table. A request
being presented stays until it is accepted, and every ID whose request is presented or
outstanding at the release is orphaned. Its response is taken and dropped, and only then is the
ID reused, because AXI4 returns the responses on one ID in order and a new request on that ID
could otherwise take the stale data. Only a reset of both domains together clears the table.

Flow control
------------

Flow control is by credits, counted by the sender. A lane never stalls its loop. When it lacks a
credit to leave, the query stays in its slot and repeats its pass.

===========================  ==============  =======  ==============================================
Credit                       Counted by      Initial  Returned when
===========================  ==============  =======  ==============================================
entry queue, each lane       query in        8        the lane moves a query out of its entry queue
sequence number              query in        384      the result leaves at the east handshake
park reservation             query in        64       the final result is written into the reorder
                                                      buffer
park receiver                lane            1        the top has written the park into its buffer
re-injection receiver        resolve         1        the lane has taken the re-injection
result queue                 lane            8        the top moves a result out of the lane's queue
fetch ID                     fetch           8        resolve has formed the re-injection or result,
                                                      or for an orphaned ID its response has been
                                                      dropped
node write                   resolve         1        the lane reports the write done
===========================  ==============  =======  ==============================================

The rules that keep the loop live follow from this table:

* A query is admitted only with an entry-queue credit for its lane, a free sequence number and a
  park reservation. Every query that can still park holds a reservation, so a park always finds
  a park-buffer entry, every lane slot drains, and a re-injection always finds a slot.
* Park receiver writes take the park buffer's single port ahead of the fetch master's reads, so
  a receiver never has to hold more than one message.
* A lane sends a result only against a result-queue credit. The top drains those queues into the
  reorder buffer, whose entries are already reserved by the sequence numbers. The one exception
  is the queue whose head holds the head sequence number, which is not written into the buffer
  and leaves only by the bypass (section Reorder buffer).
* A node write takes a lane slot ahead of re-injections and new queries, but behind a query that
  continues to its next pass, so the loop never has to drop a query to make room.

The exception above means that the east port can stop a lane. While ``result_ready`` is low, the
east output register and the skid buffer hold the next two results. If the result after them is
still at the head of its lane's result queue, that lane fills its result queue, its third passes
then repeat for lack of a result credit until its pass loop is full, and its entry queue fills
behind them. The west port closes at the next query for that lane, however many sequence numbers
are free. A node commit to that lane can find no loop slot. It is then answered only after the
east port has taken results again, and every later register write waits behind it.

Throughput and fetch round trip
-------------------------------

At one lookup a cycle the lanes make about 3.06 node visits a cycle, three for each lookup and a
few repeated passes (each lane at about 76%). At the requirement's limit of 2% of visits needing
a full key this gives 0.02 x 3.06 = 0.061 fetches a cycle.

Every fetch holds its ID for one round trip R (from the AR handshake to the last beat), so by
Little's law the eight IDs carry 8 / R fetches a cycle. They sustain one lookup a cycle while
0.061 R < 8, that is while the mean round trip stays below about 130 cycles. Above that the
lookup rate falls to 8 / (0.061 R), for example to 0.87 lookups a cycle at 150 cycles and 0.82
at 160. The testbench uses a 100-cycle round trip on the sustained workload (6.1 IDs busy on
average) and 150 cycles in the slow-fetch run.

A query that fetches takes its 24 pipeline cycles, about 13 cycles for the park beats, the
fetch issue, the resolve of the last beat and the re-injection beats, and the round trip R. Its
sequence number is held until its result leaves, and so are the numbers of every query admitted
after it. At one lookup a cycle the 384 sequence numbers run out 384 cycles after its admission,
so a single fetch whose round trip exceeds 384 - 37 = 347 cycles stops admission until it
returns.

The same bound applies to the sum of a query's fetches, and this is what sizes the window. Of
the first 4,000 queries of the sustained workload, 170 need one fetch, 19 need two and one
needs three (block reads in large objects, whose keys share 14 bytes, are undecided at the
second and the third level). A two-fetch query spends about 24 + 2 x 113 = 250 cycles in flight and a
three-fetch query about 363, and bursts of fetches also queue for the eight IDs, because a
mean-value count ignores that they arrive at random. With the first plan's 256 sequence numbers
the two- and three-fetch queries used up the window and closed the west port, and the workload
measured 911.4 lookups per 1,000 cycles (runs records ``top-fetch-path`` and
``top-rate-window``). The eight IDs, the round trip and the SRAM sizes are fixed, so the window
was widened inside the same two 128x64 memories by storing a compact result (see Reorder
buffer). The window model of the ``top-rate-window`` record gives its bound on the workload.

The sustained rate is measured over a long run, because in-order return turns the start of a
run into a one-time loss. An idle engine answers a query in 24 cycles, and under load the
latency at the head of the reorder buffer grows to a steady level of about 380 cycles (the
median is 383 and the maximum 473 over 40,000 queries), set by the fetching queries ahead. A
result that waits D cycles leaves a gap of about D - 24 cycles at the east port while this
latency builds up, and since the port passes at most one result a cycle the gap is never made
up. The build-up costs about 350 cycles once. A 4,000-query run counts 3,200 results (the 10% to
the 90% result), and about 150 of those cycles fall among them, so its figure stays near 955
while admissions run at 995. That figure measures the length of the run rather than the rate
that the engine sustains. The workload run therefore offers 40,000 queries. Its first 4,000 are
the earlier workload, and the testbench reports them separately as ``cold_lookups_per_kcycle``.

===============  ====================  ====================  ==================
Queries offered  Lookups per 1,000     Admitted per 1,000    Full-key visits
                 cycles                cycles                per 1,000 visits
===============  ====================  ====================  ==================
4,000            954.9                 994.7                 17.58
16,000           993.2                 993.7                 17.35
40,000           991.3                 991.3                 16.94
===============  ====================  ====================  ==================

The figure converges within about 2 after 16,000 queries, and the 40,000-query run gives it
with its full-key share inside the required range. All rows come from the testbench at commit
6491e87 (``+test=workload``, Verilator). The 40,000-query row is the committed case, and the two
shorter rows are the same case cut to its first 4,000 and 16,000 queries.

The table was measured with fetches granted in order of arrival. Over 40,000 queries the window
closes only behind a head query whose second or third fetch waits for an ID, and the refetch-first
grant (section Full-key path) lets that fetch go first. On five 40,000-query streams of the
workload's generator (seed offsets 1, 101, 201, 301 and 401) the bench gives the following at
commit 9097436, against arrival order at 76e809d (run record ``release-1.2``).

================  =====  =====  =====  =====  =====
Grant order       1      101    201    301    401
================  =====  =====  =====  =====  =====
arrival           991.3  994.3  993.9  982.0  983.3
refetch first     995.7  997.4  995.2  988.6  993.1
================  =====  =====  =====  =====  =====

Stream 1 is the workload case. Stream 301 stays below 990. It has the most full-key visits of the
five (17.36 per 1,000 visits against 16.83 to 16.94), so its IDs are busy longest, and the window
model puts it at 991.5, 2.9 above the bench. The model gives 994.0 for it if the ID is also freed
at the last response beat, a change that is not built (design review, L1 to L10).

The same reasoning sizes the park reservations. Results leave in order, so a query that is
admitted a cycles after the latest fetching query cannot leave before that query, whose
residency is T = 24 + 22 + R cycles, or about 146 at R = 100. Fetching queries arrive at 0.061 of
the admission rate, so a is on average 1 / (0.061 x rate) cycles. We estimate the mean time
from admission to the east handshake at about T - 16 = 130 cycles at one lookup a cycle. If each
query held its reservation until its result left, the 64 reservations would allow a rate of
(64 + 16.4) / T, about 0.55 lookups a cycle. The reservation is therefore released when the final
result is written into the reorder buffer. A query then holds it for about 25 cycles when it
does not fetch and about 146 when it does, about 32 cycles on average, so 64 reservations carry
about two lookups a cycle. The sequence numbers, which must be held until the east handshake,
are busy about 130 on average out of 384.

Reorder buffer
--------------

A sequence number is 9 bits, ``{row[6:0], slot[1:0]}``, with slot 0, 1 or 2. The query-in unit
hands them out in the order row 0 slot 0, row 0 slot 1, row 0 slot 2, row 1 slot 0 and so on,
and row 127 slot 2 is followed by row 0 slot 0, so there are 384 of them. The lanes and the park
and re-injection messages carry all nine bits.

The buffer stores a result as 40 bits, ``{status[1:0], lane[1:0], tag[15:0],
leaf_number[19:0]}``. The leaf address is not stored. It is formed once, in the cycle in which
the result leaves the buffer or the head bypass toward the east output register (or the skid
buffer behind it), from the ``LEAF_BASE`` and ``LEAF_SHIFT`` registers of that cycle, and the
skid buffer keeps the formed result. Row r of the buffer is word r of bank
0 together with word r of bank 1, and it holds the three results of that row:

=====  ===============================================  =========================
Slot   Bank 0 word r                                    Bank 1 word r
=====  ===============================================  =========================
0      bits 39:0 = result bits 39:0                     none
1      bits 63:40 = result bits 39:16                   bits 63:48 = result bits 15:0
2      none                                             bits 39:0 = result bits 39:0
=====  ===============================================  =========================

Bits 47:40 of bank 1 are never written and never used. Every write uses the register file's bit
mask, so it changes only its own slot's bits.

Each bank takes one write a cycle. A slot-0 result writes bank 0 alone, a slot-2 result bank 1
alone, and a slot-1 result both. Among the queue heads that may be written (every head except the
one that holds the head sequence number, which takes the bypass, the ones that hold the next two
sequence numbers while the head leaves or waits in the staging registers, and any whose row is
being read ahead), the resolve unit's queue comes first and then lanes 0 to 3. The first of them in
that order is written. If it uses one bank only, the first head in the same order whose slot uses
only the other bank is written in the same cycle. A slot-1 result therefore waits while
higher-priority heads keep a bank busy. The queue credits do not bound that wait, since the results
written ahead of it may come from the window's whole depth, but every one of them is a later
sequence number, so the head always leaves in the end. The reorder protocol model found a wait of
four cycles at its size of two rows.

The buffer is read ahead of the head pointer, in both banks at the head's row, and the head's
slot is taken from the two words. The register file's views do not say what a read returns
while the same word is written, so a queue head is never written in a cycle in which its row is
being read. It waits one cycle, and the read and the write of a word never meet. The leaf address
logic must start from a register: either the read data is registered before it (the read then
runs two cycles ahead), or the design meets the path with 100 ps to spare at synthesis. A valid
bit for each sequence number (384 in all) is set by the write and cleared when the result leaves
from the buffer.

The window helps admission, but the east port still returns one result a cycle in order. A query
that waits D cycles therefore leaves a gap of about D - 24 cycles at the east port once, when the
loaded latency first rises to D, and the port never catches up on it. Over a finite run the
result rate is at most n / (n + D - 24) for the slowest query in the counted interval, whatever
the window. In the 4,000-query workload the three-fetch query (D of about 363 cycles plus its ID waits) lies
in the interval between the 10% and 90% results and bounded that figure below 990 on its own (see
the ``top-rate-window`` record). Over 40,000 queries the loaded latency is already near 380 cycles
when such a query arrives, so only its rise above that level is lost.

For example, with the head at row 5 slot 1 and the results of row 5 slot 2 (lane 3) and row 6
slot 0 (lane 1) waiting at their queue heads, both are written in one cycle, into bank 1 and bank
0 of rows 5 and 6. A result for row 6 slot 1 arriving next to them would wait a cycle, because
it needs both banks.

Node writes
-----------

``idx_cfg`` stages a node line in twelve 32-bit registers on ``clk_reg``. A write to
``NODE_COMMIT`` copies the whole line into the core domain in one cycle, and ``idx_resolve``
sends it to the lane as a seven-beat node-write message on the re-injection bus, one write at a
time. The lane writes the line into its three SRAMs in one cycle and reports it done, and only
then does the AXI4-Lite write response go out. Node writes and re-injections to one lane travel
on the same bus, so the lane sees them in the order in which the top sent them.

Protocol models
---------------

The park, fetch and re-injection protocol, with the reorder buffer, node writes and the core
reset, is the ordering and replay rule of the block, so it is model-checked in Murphi. The
message model has two lanes, two park entries, two fetch IDs, one node write and a core reset,
and treats any message that a state does not expect as an error. The pipeline model follows the
lane loop's admission cycle by cycle with its tables and only the stalls and bypasses given here.
Both check that every admitted query gets exactly one result, in order, that no stale response is
taken for a new request, and that nothing deadlocks. ``make model`` runs them outside CI. A
counterexample becomes a testbench case.

Both models pass, and each was seen to fail on a planted bug. Writing them settled these rules,
which the RTL follows (the protocol models document gives the cases behind them):

* A third pass resolved at the top never returns to its lane, so the resolve unit keeps its own
  copy of each lane's node-write count. The copy counts a write when the write is sent on the
  re-injection bus, and a third pass whose lane has a write on the bus waits for it. Counting at
  the done pulse would let a third pass finish on a node that had just been overwritten.
* A stale third pass is sent back to its lane as a re-injection with its old count, so the lane
  restarts it and stays the only source of ``restart`` and of the commit hold.
* A fetch error wins over a stale count.
* The park reservation is returned when the result is written into the reorder buffer. Any
  earlier return lets a park find no free entry.
* A bypass of the empty entry queue returns its entry credit like a dequeue.

Clocks, resets and test
-----------------------

========================  ==========  =================================================
Clock                     Period      Drives
========================  ==========  =================================================
``clk``                   1.0 ns      both levels' datapaths, every lane flop
``clk_reg``               2.0 ns      ``idx_cfg`` only (about 1,000 flops)
either, in scan shift     10 ns       every chain
========================  ==========  =================================================

``clk_reg`` is made by the chip's clock generator as a synchronous divide-by-two of ``clk`` with
rising edges aligned at the pins. It enters on its own pin, so the AXI4-Lite port has its own
clock at the boundary. The constraints declare it as a clock generated from ``clk`` (divide by
two) on the ``clk_reg`` port, so the paths between the two domains are timed as synchronous
paths and need no synchronizer. About 770 bits cross between them on the same edge (bases,
shifts and the node line one way, commit handshake and counter events the other). The
``clk_reg`` tree clocks far fewer flops than the ``clk`` tree, so it gets a root delay. Without
it each of these bits would miss hold by 50 to 70 ps. The delay goes in until the worst
``clk_reg`` to ``clk`` path has the repair's 15 ps hold margin at FF, because balancing only the
mean arrivals left the node-write line registers up to 25 ps late against their configuration
words, and the repair then padded the whole crossing (design review V1). In release 1.2
``idx_cfg`` is clocked 38.5 ps after its ``clk`` neighbours at FF and 83.4 ps after them at SS
on the routed top, and the crossing keeps +78.7 ps of setup at SS.

Each reset pin is synchronized into its domain by ``idx_reset_sync``, two flops with
asynchronous clear followed by a retiming flop without reset. Assertion and release therefore
both reach the functional flops on a clock edge, and every flop that sees the reset sees it in
the same cycle. This matters for the node SRAMs, which keep their contents through a core reset.
If the write enable and address flops took an asynchronous assertion in different cycles, a
stray write could land in a retained node. In functional mode the raw pins reach only the clears
of the synchronizer flops, so a pin never reaches a register input, where its asynchronous fall
could leave a flop metastable. In no mode does a pin reach an output port.

The handshake outputs come straight from registers, one for each handshake (table below). Each
is cleared synchronously by its domain's synchronized reset, like every other flop, and also
asynchronously by the synchronizer's retimed term, the output of its retiming flop. That term
falls just after the first edge after the pin falls, so the outputs fall in the cycle in which
the domain's logic enters reset, and it rises with the synchronized reset, so the release is
unchanged. A flop output cannot glitch, and the term is held high in test mode, where the
synchronous clear alone resets these registers and scan capture tests it.

A transfer that a port takes at the first edge after the pin falls is therefore taken by logic
that is not yet in reset, and the synchronized reset drops it at the next edge. The port has
really taken it, so the units account for it. A query is dropped with the other queries in
flight. A result has left, and its lookup event counts. A fetch beat goes into the input
register and updates the ID table in the first reset cycle, which orphans its ID or, for a last
beat, frees it, but it is not passed to resolve. A node commit is copied only while the register
reset's core copy is released.

The fetch request register sees the reset of both domains. ``both_rst_n``, the OR of the two
synchronized core-domain resets, can glitch low when one rises at the same edge as the other
falls, so it is used only as a synchronous clear. The asynchronous clear comes from a flop of its
own, which takes the OR of what the two retiming flops take at the same edge. It is therefore low
exactly while both retimed terms are, and it cannot glitch. In test mode it is held high like
the other clears, and the synchronizer outputs follow their pins.

=====================  ==========  ===========================  ==================================
Output register        Domain      Asynchronous clear           Ports
=====================  ==========  ===========================  ==================================
``write_ready_q``      register    register retimed term        ``cfg_awready``, ``cfg_wready``
``bvalid_q``           register    register retimed term        ``cfg_bvalid``
``arready_q``          register    register retimed term        ``cfg_arready``
``rvalid_q``           register    register retimed term        ``cfg_rvalid``
``ready_q`` (query)    core        core retimed term            ``query_ready``
``out_valid``          core        core retimed term            ``result_valid``
``ready_q`` (fetch)    core        core retimed term            ``fetch_rready``
``ar_valid``           both        flop of both retimed terms   ``fetch_arvalid``
=====================  ==========  ===========================  ==================================

=====================  ===========  ==========================================================
Synchronized reset     Domain       Resets
=====================  ===========  ==========================================================
core                   ``clk``      every core-domain unit and the four lanes
register, core copy    ``clk``      the status counters
both                   ``clk``      the fetch read-address register and ID table (low only
                                    while the core and register resets are both low)
register               ``clk_reg``  the registers, node staging and AXI4-Lite state
=====================  ===========  ==========================================================

What each reset alone does at the ports is given in the interface specification, section Clocks
and resets. In short, a core reset empties the lanes, the park buffer and the reorder buffer and
drops every query in flight, while the node SRAMs, the registers and the fetch ID table stay. A
register reset returns the registers to zero while lookups go on.

Scan is full. ASAP7 scan flops have no asynchronous reset, which is why every functional flop
uses a synchronous reset and only the synchronizer flops and the eight output registers above
keep asynchronous ones. These are not scanned, because the scan swap replaces plain flops only. Clock gates sit only on a few wide registers that load rarely, through
``idx_clock_gate``, with ``scan_en`` on the test enable. A lane has eight chains on ``clk``. At
the top, chain k (0 to 7) runs through chain k of lanes 0 to 3 in turn and then through the top's
own segment, so that each lane's scan input comes straight from the RTL's source. Chain 8 holds the ``clk_reg`` flops. At about 5,000 scan flops a lane, a core chain holds
about 2,900 flops (planned), which shifts in about 29 us at 100 MHz.

Memories
--------

=========================  =====  ==================  =========================================
Macro                      Count  Where               Use
=========================  =====  ==================  =========================================
``fakeram_256x128``        12     three in each lane  node lines, one 128-bit slice each
``fakeram7_64x256``        1      east column         park buffer, one entry a park
``fakeregfile_128x64``     2      east column         reorder buffer, one bank each, both ports
                                                      on ``clk``
=========================  =====  ==================  =========================================

No macro ships a usable simulation model (the 64x256 has an empty stub and the register file
has the wrong ports), so the project writes its own, which write the whole word and give X read
data when not enabled. Their timing views are typical only (0.7 V, 25 C), so every timing figure
that involves them carries a 10% derate and is an estimate. Power analysis takes 3 mW for each
256x128 and 64x256 and 2 mW for each 128x64.

Floorplan
---------

The lane is sized from its cells and SRAMs at the routed utilization of 54%. At 22,000 cells, of
which about 5,000 are scan flops, a lane holds about 3,200 um2 of cells after synthesis. Hold
buffers on the SRAM inputs and scan paths, the clock tree, repair and taps add about 16%, which
makes 3,700 um2. The three SRAMs are 16.72 x 84.0 um each, 4,210 um2 together. So the lane needs
(3,700 + 4,210) / 0.54 = 14,650 um2, and its outline is planned at about 148 x 99 um (14,650
um2). The 99 um height leaves a margin of 15 um along the 84 um SRAMs. Sizing at 54% of the
synthesized netlist would have given 56 to 60% once routed, so the outline is checked again on
the first routed lane before it is frozen.

==========================  ==================================================================
Lane item                   Planned size
==========================  ==================================================================
cells after synthesis       22,000, about 3,200 um2
cells after routing         about 3,700 um2 (+16%)
SRAMs                       3 x 16.72 x 84.0 um, 4,210 um2
outline                     about 148 x 99 um, 14,650 um2, 54% used
==========================  ==================================================================

Inside a lane the three SRAMs sit side by side on the east side, all placed R0 with their pins
toward the logic. The westmost faces the logic directly, and the other two face the back of
their western neighbour across a gap of a few um, with their wires leaving on M5 and M6 over that
neighbour (the SRAMs block only M1 to M4). The SRAM row takes about 56 um of the 148 um width,
and the decoder and compares sit between the SRAM pins and the entry logic.

The four lanes form a 2 x 2 cluster with 10 um channels, lane 0 north-west, lane 1 north-east,
lane 2 south-west and lane 3 south-east. Lanes 0 and 1 are placed R0 and lanes 2 and 3 MX, so
every lane has the same edge toward the horizontal channel. The cluster is 2 x 148 + 10 = 306 um
wide and 2 x 99 + 10 = 208 um tall. North and south strips of about 12 um carry the east-west
top wiring, its repeaters and the north pins, so the die is 208 + 2 x 12 = 232 um tall and, at
the 1.6 ratio, 1.6 x 232 = 371 um wide, about 370 x 232 um. That leaves 64 um for the two top
columns. The east column is about 40 um wide, set by the 33.25 um park SRAM and its keep-out,
and holds the park SRAM at its north end, the fetch master and resolve unit in the middle (about
100 um from both the north pins and the ECO's south pins) and the reorder buffer and output
registers at the east pins. The west column, about 24 um wide, holds the query registers, the
hash and the dispatch. The top region is sparse. Of the die's 85,800 um2 the lanes take 58,600,
and the top's own cells and three SRAMs need only about 4,000 um2 of the remaining 27,200,
because the park SRAM sets the east column's width and the ratio sets the rest.

Lanes route M1 to M6 and the top M7, so the top can cross a lane only north to south on M7.
East-west top wiring runs only in the horizontal channel and the two strips, which is why the
park and re-injection buses are 64 bits wide and take several beats. A strip carries the result
and park buses of two lanes with their credits and restart pulses, 2 x (50 + 67 + 1) = 236 wires.
On M4 (48 nm pitch) and M6 (64 nm pitch) a 12 um strip has 250 + 187 = 437 tracks, so the strip
is about 54% used before repeater rails and strap vias. An 8 um strip, with 291 tracks, would
have been about 80% used. The horizontal channel carries the query broadcast to lanes 1 and 3 and
the re-injection bus, about 261 wires on 364 tracks.

==================  =============================================================  ==========
Lane edge (R0)      Ports                                                          Pins
==================  =============================================================  ==========
west                query broadcast in (``entry_*``) and ``entry_credit``          155
channel (south)     re-injection bus in, ``reinj_credit``, ``node_write_done``,    88
                    ``clk`` (mid-edge), ``rst_n``, scan
outer (north)       result bus and park bus out with their credits, ``restart``    118
==================  =============================================================  ==========

Lanes 1 and 3 take the query broadcast along the horizontal channel from the west column. The
clock pins of all four lanes sit mid-edge on their channel sides, so the top's tree is a short
trunk in the horizontal channel.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The 2% static drop allowed on each rail is 12.6 mV at 0.63 V. The drops of the two levels add,
so it is split as 0.5% (3.2 mV) inside a lane and 1.5% (9.5 mV) at the top. A lane's grid ends at
M6, with its supply pins on the M6 straps and M5 straps over the SRAMs' M4 rails. The top adds
M7 straps to reach the lanes' M6 pins and a mesh on M8 and M9. The top is fed from bumps at 40
um pitch on each rail, about 9 x 5 sites a rail over the die, with sites over each lane's SRAM
column and over the east column's SRAMs. Each bump is modelled as several points across its pad
on the M9 straps. The SRAM columns run near 2 W/mm2, twice the die's mean, and with one feed
point per bump at 50 um pitch the top's drop would have been 1.6 to 3.6%. A first IR run at each
level confirms the split before the grid is frozen.

ECO provisions
--------------

The ECO revision moves the fetch bus to the south edge in the same pin order and raises the
query and result budgets to 520 and 550 ps. It may add, resize or move 3% of a lane's cells and
8% of the top's, and new flops join existing clock leaves and scan chains. The clock tree, the
outlines, the SRAMs and all other pins stay as they are. The base design prepares for it in
three ways:

* the fetch master sits midway in the east column, so both pin edges are about 100 um away,
* room is kept near the south end of the east column for a register slice on the fetch bus,
  which has no fixed latency,
* the query and result ports are registered at the pins, so the base layout can be checked
  against both budgets from the first placement.

The ECO is a script on the frozen database, with its own sign-off configuration that has the same
limits, a ``[frozen]`` table and the tighter budgets. The query path keeps its 24 planned cycles.

As built, the ECO needed neither the register slice nor any RTL change. The base layout met the
query and result ports with 178 to 191 ps of setup slack at SS, so the extra 120 and 100 ps of
external delay left 57 ps and more. The fetch bus moved as planned. Each port buffer goes next to
its new pin, the repeaters that were placed for the north pins are taken out, and repair buffers
the new routes from the fetch master, which sits midway. The ECO changes about 1.6% of the top's
cells and none of a lane's (run record ``eco-r1``).

On the 384-entry window the base's path from ``query_valid`` into the query unit's idle flag
had less slack, so the ECO's setup repair also takes the cells of every query and result port
path that falls under its margin. Its routed hold repair uses no HB1 or HB2 delay cells, because
those broke the slew limit on the long fetch response nets from the south edge (run record
``eco-r2``).

Budgets to watch
----------------

==========================  ===========================================  =====================================
Budget                      Planned                                      Checked by
==========================  ===========================================  =====================================
cells                       22,000 a lane, 13,000 top logic              first synthesis
pass loop, P1               240 ps SRAM, wire and setup within 970 ps    placed timing at SS
lane port split             0.55 ns of the period outside a lane         lane constraints, then flat timing
strip and channel routing   236 wires a strip, 261 in the channel        top global route, overflow by layer
utilization                 54% in each routed lane                      own script on the routed lane
channels                    10 um at most                                own script on the top floorplan
SLVT                        25% of cells at most, each level             own script
static IR                   0.5% lane, 1.5% top                          sign-off
throughput                  0.99 lookups a cycle at R = 100              ``lookups_per_kcycle``
full-key share              1.5 to 2% of node visits                     ``fullkey_visits_per_kvisit``
latency                     26 cycles at most (24 planned), balanced     ``latency_cycles`` and assertion
loaded latency              reported on the sustained workload           ``loaded_latency_p99_cycles``,
                                                                         ``loaded_latency_max_cycles``
cross-domain hold           ``clk_reg`` to ``clk`` at SS and FF          routed timing, hold buffer count
==========================  ===========================================  =====================================

All figures in this table are planned until the run named beside them has measured them.

Size as built
~~~~~~~~~~~~~

The plan counted about 101,000 cells, 22,000 in each lane and 13,000 in the top's own logic. The
table gives the cells of the release build of commit d779ea5, counted by ``flow/cell_breakdown.tcl``
from the name that each step gives its cells (filler cells are not counted).

================  ========  ============  ========  ======  ======  ==========  =========
Level             Planned   Synthesized   Logic     Hold    Clock   Repair      Well taps
                            (all logic)   routed                    and ports
================  ========  ============  ========  ======  ======  ==========  =========
lane, each        22,000    21,080        19,873    1,264   221     3,128       2,632
top's own cells   13,000    30,500        30,018    608     527     7,655       7,334
whole block       101,000   114,820       109,510   5,664   1,411   20,167      17,862
================  ========  ============  ========  ======  ======  ==========  =========

A routed lane places 27,118 cells and the top 46,142, so the block places 154,614. Logic is
within 10% of the plan. The rest is well taps, which the kit needs in every row however sparse
(the top's rows run through the whole outline around the lanes and SRAMs), repair buffers and
port buffers, and hold and clock buffers. Scan adds no cells, because every register is mapped
to a scan flop when it is placed.

The top's own logic is 30,500 cells against the planned 13,000 because the plan counted its
datapaths and not its storage. The top holds 8,474 registers, and a gate goes with nearly every
one of them. Walking back from each register to the gates in front of it gives the reorder unit
11,725 cells (five result queues of eight and two results, 384 valid bits, the staging
registers and the write arbitration), resolve 7,013 (the ID table, which keeps each of the eight
parked queries whole, and the re-injection sequencer), the configuration unit 4,365 (node
staging and its core-domain copy), park 4,156 (four 256-bit park receivers), query-in 1,742 and
the fetch master 1,042. The 384-entry window added 977 cells to the 29,523 before it. The
refetch-first grant of release 1.2 adds 3,672 more, to 34,144 synthesized cells, nearly all in
the park buffer (4,179 to 7,808 by the same count): the 384 refetch bits with their set and clear
decode and read, and the two 64-place FIFOs. Resolve and the top's glue are within 1% of their
earlier size. Sign-off holds the top to 26,000 cells with its 1.5 times bar (39,000), which the
top's synthesized 34,144 meet.

Hold buffers were cut by restitching the scan chains in clock-leaf order after the tree, by
setting the ``clk_reg`` root delay at the fast corner, and by padding on global routes only the
ends under the margin (run record ``hold-buffers``). Per class, from the base layouts of commit
f696474 to the release build:

=======================  ==============  ==============
Class                    Lane            Top
=======================  ==============  ==============
scan inputs              1,910 to 206    3,500 to 170
SRAM inputs              416 to 641      377 to 108
``clk_reg`` to ``clk``   0 to 0          1,882 to 8
other                    363 to 417      967 to 322
total                    2,689 to 1,264  6,726 to 608
=======================  ==============  ==============

RTL freeze
----------

The RTL is frozen at commit f696474, after the top's first whole sign-off run. Its last change
made the units take the ungated boundary handshakes and kept the raw reset pins off every
register input (Clocks, resets and test). From here on an RTL change needs a reason from a
report, a review or a failing test, written in its commit message.

One such change followed. The sustained rate stayed short of its goal after two attempts on the
fetch path, so the sequence window was widened from 256 to 384 inside the same reorder memories
(section Reorder buffer). It was reviewed as a change of the plan before its RTL was written
(design review, items W1 to W5), and every level was rebuilt from it.
