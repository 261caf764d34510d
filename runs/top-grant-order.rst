Sustained rate: fetch-ID grant order
====================================

The bench's 954.9 lookups per 1,000 cycles came from 4,000 queries and measured the window
filling up. Over 40,000 queries the window model gives 993.7 on the workload's own stream with
the built design, but two streams in five stay below 990. In steady state the window closes only
behind a head query whose second or third fetch waits for one of the eight fetch IDs. The fetch
queue grants IDs in order of arrival, so that fetch waits behind the first fetches of younger
queries that parked while the head's first fetch was out (stream 301 reaches a loaded latency of
539 cycles in the model). We modelled grant rules that let such fetches pass, chose one, and
estimated its cost in the park buffer. No RTL was changed.

Streams
-------

``model/window_model.py --streams`` draws a stream of any length from the workload's generator
at a seed offset, with the block-read share of the workload case. Offset 1 is the workload's
seed, so its first 4,000 queries are the workload of release 1.0 and its first 40,000 are the
40,000-query workload case (checked key by key against ``tests/cases/workload/queries.hex``).
We used offsets 1, 101, 201, 301 and 401 at 40,000 queries each, with the window of 384 and the
packed reorder buffer as built. Model and bench with the built arrival order:

======================  =====  =====  =====  =====  =====
Stream (seed offset)    1      101    201    301    401
======================  =====  =====  =====  =====  =====
model, arrival order    993.7  995.7  994.7  987.6  985.5
bench, arrival order    991.3  994.3  993.9  982.0  983.3
======================  =====  =====  =====  =====  =====

The model reads 0.8 to 5.6 above the bench on these streams. The bench figure of stream 1 is the
sustained figure of the 40,000-query workload run. At 4,000 queries the model still gives 960.7,
as in the ``top-rate-window`` record, and its calibration at window 256 (``--queries 4000
--expect 911.4``) still passes.

The model releases an ID where the RTL does. Resolve releases it as the last beat of its
re-injection is formed, or when the final result is loaded, three cycles after the last response
beat at the earliest and later when the re-injection bus is busy. The model holds the ID for the
round trip, four cycles and one cycle for each further beat, and waits for the bus in the same
way. Freeing the ID at the last response beat is a candidate below, not the built design.

Candidates
----------

Every candidate keeps the eight IDs, the 384-entry window, the 15 SRAMs, the lane, the
100-cycle round trip of the workload and the workload's trees and seed.

=====================  =========================================================================
Rule                   Which queued fetch takes a free ID
=====================  =========================================================================
arrival order          the first written into the park buffer (built)
oldest first           the one whose sequence number is nearest the reorder head
refetch first          a fetch of a query that has been re-injected since admission, ahead of
                       every first fetch, each class in arrival order
pass 2 and 3 first     the same with the park message's pass field as the class, so a first
                       fetch at pass 2 or 3 also goes ahead
one ID for the head    ID 7 takes only a fetch of the query at the reorder head, the other seven
                       follow the rule named
ID at the last beat    the ID is freed at the last response beat, three cycles earlier
=====================  =========================================================================

Rate at a 100-cycle round trip, the worst of the five streams, the slow-fetch case (2,000
queries at 150 cycles) and the worst of the five streams at 150 cycles:

=====================================  =====  =====  =====  =====  =====  =====  =====  =====
Rule                                   1      101    201    301    401    Worst  Slow   Worst
                                                                                 case   at 150
=====================================  =====  =====  =====  =====  =====  =====  =====  =====
arrival order (built)                  993.7  995.7  994.7  987.6  985.5  985.5  887.3  827.8
oldest first                           996.3  998.4  996.2  990.4  994.2  990.4  881.5  860.7
refetch first                          996.9  998.4  996.7  991.5  995.1  991.5  887.3  862.0
pass 2 and 3 first                     983.5  993.3  990.1  976.6  975.6  975.6  830.6  783.0
one ID for the head, arrival order     980.5  987.0  987.1  970.7  977.8  970.7  818.3  790.0
one ID for the head, refetch first     986.4  995.2  991.5  980.0  987.7  980.0  841.1  807.8
one ID for the head, oldest first      984.9  994.9  991.6  978.4  985.1  978.4  841.1  807.4
arrival order, ID at the last beat     995.0  996.7  996.0  990.3  988.7  988.7  891.8  836.8
oldest first, ID at the last beat      996.6  998.6  997.3  991.4  993.4  991.4  884.4  864.8
refetch first, ID at the last beat     996.5  998.7  997.2  994.0  994.7  994.0  891.8  867.5
=====================================  =====  =====  =====  =====  =====  =====  =====  =====

Stream 301 or 401 is the worst for every rule. The longest loaded latency of stream 301 falls from 539 cycles with arrival order to 482 with refetch first and
425 with the ID also freed at the last beat. A reserved ID loses everywhere. The head has a fetch
waiting only for a small share of the time, so the others mostly run on seven IDs. Pass classes
put the first fetches of block reads, which park at pass 2, ahead of the head's fetches and are
worse than arrival order.

To see how firm the differences are, we moved the round trip by two cycles and offered every
park a cycle later (the queue push registered once more, see Cost):

=====================================  =====  =====  =====  =====  =====  =====
Run                                    1      101    201    301    401    Worst
=====================================  =====  =====  =====  =====  =====  =====
arrival order, round trip 98           994.8  997.5  996.0  990.4  988.1  988.1
oldest first, round trip 98            997.0  999.0  997.4  991.5  993.2  991.5
refetch first, round trip 98           996.2  999.0  997.3  993.7  994.0  993.7
arrival order, round trip 102          991.2  993.7  994.0  984.5  983.7  983.7
oldest first, round trip 102           995.5  997.2  995.4  988.3  993.7  988.3
refetch first, round trip 102          995.5  997.2  995.9  989.5  993.8  989.5
refetch first, parks a cycle later     996.2  997.7  996.7  991.1  994.8  991.1
=====================================  =====  =====  =====  =====  =====  =====

Refetch first with the ID freed at the last beat gives 995.9 and 991.8 on stream 301 and 996.6
and 995.5 on stream 401 at round trips of 98 and 102. Refetch first is at most 0.8 below oldest
first on any stream and round trip, and 1.1 to 2.2 above it on stream 301.

Cost
----

The park entry holds the query's 9-bit sequence number (bits 127:120 and 68) and its pass
(103:102), but only in the park SRAM. The fetch queue (``idx_park.sv``) is a FIFO of 6-bit entry
numbers in flops, and the SRAM's one port is taken by the receiver writes and the fetch reads, so
every field that the grant looks at must be copied into flops when the entry is written. Neither
the park message nor the entry says whether the query has fetched before. The lane's restarted
flag means something else, and the lane must not change, so the top keeps that state itself.
The estimates below are from the logic added, not synthesized.

Refetch first needs:

* a refetch bit for each sequence number (384 flops, 128 rows of three slots), set by resolve
  when it starts a re-injection and cleared by query-in when it hands the number to a new query
* a read of that bit when the park buffer writes an entry, with the sequence number of the
  receiver being written (a 4-to-1 and a 384-to-1 multiplexer)
* a second FIFO of 64 entry numbers beside today's (384 flops and its pointers), since every
  parked entry may belong to one class
* a 6-bit 2-to-1 multiplexer in front of the registered choice and a registered class bit that
  tells the grant which FIFO to advance

No entry is compared with another. The choice is a FIFO head selected by whether the refetch FIFO
is empty, so it is registered within the queue's existing one-cycle lag. The read of the refetch
bit lies on the write path, from the receiver-select registers through about twelve multiplexer
levels to the tail pointers, which we estimate at 350 ps at SS. If it does not close, the class
and entry number can be pushed a cycle later, which the table above bounds at 991.1 on the worst
stream. Estimate: +1,800 to +2,500 cells in the top, about 800 of them flops.

Oldest first needs the sequence number of every queued entry in flops (576), a valid bit for
each entry, since entries no longer leave at the head, an age for each entry relative to the
reorder head, and a 64-entry minimum, so 64 entries are compared for every grant. The subtraction
and six levels of 9-bit compare and select come to about 700 to 800 ps at SS before wires, which
does not fit the one-cycle lag with margin. A second register stage would offer an entry two
cycles after its write and could name an entry granted in between, so the grant would have to be
masked against the last two grants. Estimate: +4,000 to +5,000 cells.

Freeing the ID at the last response beat is a change to ``idx_resolve.sv``, not to the park
buffer or the fetch master. Its hold register today is an index into the ID table, so the fields
that the re-injection's later beats and the result need (about 150 bits with the count and the
fence) would be copied into a register at the last beat. Estimate: +300 to +500 cells. A second
resolved query that waits for the bus keeps its ID, which the model does not distinguish.

None of the rules changes a port or the lane. The AXI ID is still any free ID, lowest first.

Choice
------

We chose refetch first, with arrival order within each class. Among the rules that leave resolve
as it is, it gives the best figure on every stream at 100 and at 150 cycles (on the slow-fetch
case it equals arrival order), and it costs half as much as oldest first with a decision that
fits the existing lag. The rule is written in the
specification, section Full-key path.

No rule brings every stream to 990 in the bench with margin. In the model refetch first reaches
991.5 on stream 301, 1.5 above the goal, and the model read 0.8 to 5.6 above the bench with arrival
order, so the bench may show 986 to 991 on that stream. At a round trip of 102 the model gives
989.5. Freeing the ID at the last beat as well gives 994.0 in the model (991.8 at 102) and is the
next step if the built rule stays below 990.

A first fetch cannot wait for ever behind refetches. Every refetch follows a granted fetch of
the same query, and a query restarts at most once, because commits to its lane are held after a
restart, so it makes at most six fetches. The refetches therefore run out unless first fetches
are granted.

Checking the order
------------------

The bench does not see the grant order today, which is why the top's mutant 97 (``!queue_any``
stuck at 1 in ``direct_take``) survives. The mutant lets the direct path take a park in a cycle
where an entry has been written into the park buffer but is not yet offered, so it passes that
entry. The RTL's ``direct_only_when_empty`` assertion would catch it, but no run makes a park's
last beat arrive in that cycle with an ID free. Two additions would test the order:

* a directed sweep with IDs free in which parks from two lanes end in the same cycle (one is
  taken directly, the other written) and a third lane's park ends 0 to 4 cycles later
* a sweep that holds all eight IDs with slow responses, queues first fetches of young queries,
  then lets an older query's second fetch park, and frees one ID

A scoreboard then replays the rule from a monitor of the park-buffer writes (entry and sequence
number) and of the re-injection bus (sequence numbers), and checks every AR request against the
head of the refetch queue, or of the first-fetch queue when no refetch is queued, allowing the
one-cycle lag. A direct fetch is allowed only while the reference holds no written entry.

What was not run
----------------

No RTL was written and nothing was synthesized, so the cell counts and path delays are estimates.
The bench was not run on any candidate. The model grants at most one fetch a cycle and does not
model the direct path separately from the queue, the one-cycle lag of the choice or the park
buffer's port conflict, and its ID freed at the last beat is three cycles earlier even when the
re-injection bus is busy. The slow-fetch case has 2,000 queries and shows the window filling, not
the steady state. The cheaper refetch state of a short list of recently re-injected sequence
numbers, compared at the park write, was not modelled. The fetch protocol does not change. The
messages protocol model lets any queued entry take any free ID, so the rule is one of the
behaviours it already covers, and ``make model`` at commit 3d6559f still passes (messages
2,572,386 states, admission 3,394,576, reorder 87,074, every seeded bug caught).

Commands
--------

All figures are from the model at commit 35382c1, each command in a separate process.

::

    python3 model/window_model.py --streams 1,101,201,301,401
    python3 model/window_model.py --streams 1,101,201,301,401 --round-trip 150
    python3 model/window_model.py --case slow_fetch --grants
    python3 model/window_model.py --queries 4000 --expect 911.4
    python3 model/window_model.py --queries 4000 --expect 950          # exits 1

The round trips of 98 and 102 and the later parks came from a scratch script in the build folder
that calls ``simulate`` on the same streams with ``round_trip=98`` and ``102``, and with
``GRANT_AFTER_PARK`` set to 2. The bench figure of stream 1 is the sustained figure of the
40,000-query workload run (commit 6491e87). Those of the other four streams were measured with
the same bench outside this record and were not run again here.
