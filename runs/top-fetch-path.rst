Full-key path latency and the sustained rate
============================================

The workload run of the testbench gave 895.8 lookups per 1,000 cycles against the 990 that the
specification asks for, with ``in_flight_max`` at 257. Every result waits for the oldest query in
flight, so the west port closes whenever 256 sequence numbers are held. We traced every result
of the run (``+trace``) and took, for each query whose own latency binds, its latency against the
number of fetches that the model gives it.

========  =======  ===========================
Fetches   Queries  Latency, west to east (cycles)
========  =======  ===========================
0         3,810    24
1         170      146 to 159
2         19       269 to 322
3         1        403
========  =======  ===========================

Each fetch cost 122 to 135 cycles, of which 100 are the bench's round trip from the AR handshake
to the first beat. A single fetch fits the 256-entry window easily. Two and three fetches do
not, and each such query closes the west port until it leaves.

A probe in a scratch copy gave the timeline of one single-fetch query, in cycles from its west
handshake. Before: park decision 16, park beats 17 to 20, buffer write 21, fetch grant 23, buffer
read 24, AR handshake 26, first beat 126, compare 128, park buffer read 130 and 131,
re-injection beats 134 to 136, lane admits 138, result 145. We then changed the top's side of
the path in six steps: the park free list picks its next entry a cycle ahead; resolve keeps each
ID's whole query and starts the re-injection in the cycle after the last beat, with no read of
the park buffer; the fetch master takes a burst's fields straight from the receiver when nothing
is queued; the fetch queue is served in arrival order, which also removed the round-robin
choice from the worst paths. After: AR handshake 22, first beat 122, re-injection beats 124 to
126, lane admits 128, result 135.

=============================  ===============  ===============
Figure                         Before           After
=============================  ===============  ===============
lookups per 1,000 cycles       895.8            908.0
loaded latency median / p99    271 / 383        258 / 376
own cycles beyond the round    22               12
trip, per fetch
fastest 1 / 2 / 3 fetches      146 / 269 / 403  136 / 249 / 380
top cells (lanes as boxes)     26,554           30,057
=============================  ===============  ===============

Synthesis met 1.0 ns before and after (2 ps spare by the layout estimate after), and all ten
bench runs pass on both versions. Loading the AR register straight from the receiver would save
one more cycle but put the address adder 26 ps short, and serving second and third passes first
in the fetch queue dropped the figure to 870, so neither was kept.

What is left is not on the top's side. The three-fetch query alone needs at least
24 + 3 x 108 cycles, more than the window, and closes the port for about 90 cycles, which caps
the run near 975. A quarter of the fetches also wait for one of the eight fetch IDs, 31 cycles
on average, because the fetches arrive at random rather than evenly. The lane's share of the
path (the order of the park beats, the park sender's load and the re-injection's stale check) is
the next attempt. A larger sequence window or more IDs would change the interface and the
reorder buffer's memories, so the figure stays open with this cause.
