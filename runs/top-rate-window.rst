Sustained rate: loss breakdown, window model and candidates
===========================================================

The workload run gave 911.4 lookups per 1,000 cycles against the 990 of the
specification (section Throughput and fetch round trip), and the slow-fetch run gave 708.5. We
traced both runs on the RTL at commit 036ea8d, split every closed west-port cycle by its cause,
built a cycle model of the window on the measured times and used it to bound the candidate
changes. The packed reorder buffer was then built (section Built change).

Loss breakdown
--------------

The bench offers a query in every cycle while it has one, so a cycle of the measured window
(the 10% to the 90% result) without a west handshake is a lost cycle. A probe in a scratch copy
of the testbench sampled the query unit's admission flags at every falling edge and took the
oldest query in flight from the scoreboard. A window-full cycle counts against the head query's
fetch count, except for as many cycles as that query's own fetches waited with all eight IDs
busy, which count as ID waits.

====================================================  ============  ============
West port closed because                              Workload      Slow fetch
====================================================  ============  ============
window full, head with three fetches                  120 (34.2)    258 (114.3)
window full, head with two fetches                    14 (4.0)      276 (122.3)
fetch-ID waits of the head query                      151 (43.0)    117 (51.8)
window full, release lag                              12 (3.4)      7 (3.1)
entry-queue credit                                    7 (2.0)       0
park reservations                                     0             0
other                                                 1 (0.3)       0
closed cycles                                         305           658
bench out of queries                                  0             54
results short of one a cycle                          311           658
====================================================  ============  ============

Figures in brackets are per 1,000 cycles of the measured window (3,510 and 2,257 cycles). The
release lag is the single cycle after a fetching head leaves, while its sequence number returns
to the west port. Single-fetch queries held the head only in the slow-fetch run, and there only
through ID waits. The two-fetch queries of the workload lose mostly to ID waits. Their shortest
latency is 249 cycles, which fits the window, but their fetches waited 17 to 47 cycles for an
ID. The park reservations never bind (28 held on average, 22.5 in the slow-fetch run).

Per fetch, over the 211 bursts of the workload run:

========================================  ======  ======  ======
Interval (cycles)                         Mean    Min     Max
========================================  ======  ======  ======
first to last park beat                   3       3       3
last park beat to ID load                 9.5     1       62
of which all eight IDs busy               6.8     0       51
ID load to AR handshake                   1.3     1       2
AR handshake to first beat                100.0   100     101
first to last beat                        0.7     0       9
last beat to ID release                   3.1     3       6
ID held, load to release                  105.1   104     114
ID release to the next level's park       14.6    12      20
========================================  ======  ======  ======

55 of the 211 fetches waited for an ID. The top's own cycles are the park beats, one cycle to the
load and one to the AR handshake, and three from the last beat to the release. The rest of a
fetch's cost is the lane's pass after the re-injection. Per query, from west to east handshake:

=======  =======  ==============  ==========================
Fetches  Queries  Latency         Latency less own ID waits
=======  =======  ==============  ==========================
0        3,810    24 to 380       24 to 380
1        170      135 to 376      135 to 376
2        19       249 to 322      249 to 291
3        1        380             380
=======  =======  ==============  ==========================

A query without a fetch reaches its reorder queue 21 to 142 cycles after admission (median 22).
Its east latency is set by the fetching queries ahead of it.

Window model
------------

``model/window_model.py`` looks up every query of a case in the reference model, which gives the
levels that fetch and each burst's length, and replays the queries cycle by cycle. It admits one
query a cycle against the window, the 64 park reservations and the lanes' entry credits, runs
each lane's six-slot loop for first passes and re-injections, gives one queued fetch a cycle a
free ID in arrival order, holds the ID for the round trip plus four cycles and one cycle a
further beat, serializes re-injections on their bus, writes results into the reorder banks
through the result queues (four per lane, two for resolved third passes) with the head bypass,
and releases them in order. It counts the rate as the bench does. The fixed times in the script
are the probe's measurements.

=============================  ========  =========  =========
Run                            Measured  Model      Error
=============================  ========  =========  =========
workload, round trip 100       911.4     918.7      +0.80%
slow fetch, round trip 150     708.5     709.1      +0.08%
workload, round trip 70        972.3     969.7      -0.27%
workload, round trip 85        963.3     964.7      +0.15%
workload, round trip 115       854.7     857.4      +0.32%
workload, round trip 130       783.1     787.3      +0.54%
=============================  ========  =========  =========

The four other round trips are a check that was not used for fitting. They come from the
probed copy of the bench with its workload round trip taken from a plusarg. The model also
gives 4.86 IDs busy on average against the bench's 4.82, and 5.28 against 5.26 at 150 cycles.
``--expect`` makes the script exit 1 when the model is further than ``--tolerance`` percent (1%
unless given) from a measured figure. With ``--expect 950`` it printed
``calibration FAILED`` and exited 1.

Note that the bench's figure is bound by in-order return itself, not only by the window. One
query a cycle comes in and at most one result a cycle goes out, so an east cycle with no ready
head is never made up. Once the window no longer closes, every result waits for the worst own
latency before it, and the figure is about 1,000 x 3,200 / (3,200 + the growth of that worst
latency between the 10% and the 90% result). With window 384 the result at 10% waits 247 cycles
and the one at 90% waits 373, behind a two-fetch query with ID waits. That gives 962 on its own
and is most of what the model shows. So we give the model's admission rate over the same results
beside the bench's figure. It is what the engine sustains.

Candidates
----------

Every candidate keeps the 15 SRAMs, eight fetch IDs, the 128-bit AXI4 port, arrival order and
the 26-cycle latency. Cell counts are estimates from the logic added or removed, not synthesized.
Today's top has 29,530 cells after synthesis, of which the reorder unit's registers are 2,160.

==================================================  ========  ========  ========  =============
Candidate                                           Workload  Admitted  Slow      Top cells
                                                                        fetch
==================================================  ========  ========  ========  =============
today, window 256 (model)                           918.7     920.8     709.1     29,530
a. packed reorder, window 384                       960.7     998.4     887.3     +500 to +1,500
a. packed reorder, window 320                       946.2     966.8     837.6     +500 to +1,500
b. park overflow, 16 entries (window 320,           946.2     966.8     837.6     +2,000 to
   48 reservations)                                                               +3,000
b. park overflow, 32 entries (window 384,           955.5     966.8     870.4     +2,000 to
   32 reservations)                                                               +3,000
c. speculative descent, window 256                  587.3     588.9     662.7     +5,000, and
                                                                                  the lane
c. speculative descent, window 384 packed           602.4     626.1     698.9     as a and c
d. IDs to the oldest query, window 256              909.8     911.9     749.6     +1,000
d. ID freed at the last beat, window 256            923.8     925.9     710.0     +300
a + d, window 384, ID freed at the last beat        961.5     998.4     891.8     as a, +300
a + d, window 384, IDs to the oldest query          961.5     998.4     881.5     as a, +1,000
==================================================  ========  ========  ========  =============

A change of one cycle in the round trip moves the model's figure for today by up to 13, so
differences under about 10 between candidates are not significant.

**a. Packed reorder buffer.** The reorder entry holds the 40-bit result {status, lane, tag,
leaf number}, three to a row pair (slot 0 in bank 0 bits 39:0, slot 2 in bank 1 bits 39:0, slot
1 in bank 0 bits 63:40 and bank 1 bits 63:48), and the leaf address is formed once at the east
output instead of at each of the five queue heads. The sequence number becomes 9 bits
{row, slot} with slot 0 to 2. A slot-1 write takes both banks with the bit mask, and a slot-0 and
a slot-2 write can share a cycle. With the existing queues the model saw no full result queue in
either run, so the write capacity costs no rate. The chip ports do not change. At the lane,
``entry_seq`` and ``leaf_seq`` grow to 9 bits, and so does the sequence number in the loop, the
entry queue and the exit registers. The park message has five spare bits in beat 2, but the
re-injection's third beat is full (64 bits), so one field must give up a bit or the message
needs a fourth beat. The lane must be hardened again. The leaf-address adder behind the buffer
read may need a register, which takes one of the two spare latency cycles. The bench's latency
run, which expects exactly 24 cycles on an idle engine, would then change with it.

**b. Results in free park entries.** Each park entry given to results is a reservation lost.
At 32 entries the reservations close the port for 109 cycles, and the rate stays below a's. The
park SRAM has one port and no write mask, so a 64-bit result needs a read and a write of its
entry, or a staging row until all four results of the entry are in, and these compete with the
park writes and the fetch reads. It needs the same 9-bit sequence number and lane change as a,
so a dominates it.

**c. Speculative descent.** When a query parks above the third level, the top also fetches the
full-key records of every candidate child of the undecided run (run length plus one children,
each its own burst of up to twelve beats) and resolves both levels when they are all in. The
reference model gives the bursts per query. The bursts go from 211 to 446, 7.2 of the eight IDs
are busy on average, and every query then waits for IDs, so the rate falls to 587. It
also needs a new park and re-injection protocol (a query resolved two levels at a time, several
bursts per park, resolve comparing child records), and it breaks the rule of one fetch per node
visit. With eight IDs it is not worth more study.

**d. Fetch-ID handling.** Granting a free ID to the oldest queued query instead of the first to
arrive costs about 9 on the workload at every round trip from 98 to 102, and gains about 40 on
the slow-fetch run at every round trip from 148 to 152. This matches the earlier full-key path work, where serving later passes first lowered
the RTL's figure to 870 (run record ``top-fetch-path``). Freeing the ID at the last beat, with
the re-injection formed from a holding register in resolve, shortens each hold by three cycles
and gains about 5 on the workload and nothing at 150 cycles. Neither changes the ports or the lane.

We recommend a at window 384, with the ID freed at the last beat if the holding register fits.
It brings the admitted rate to 998 and the bench's figure to about 961 on the workload, and to
about 887 to 892 at a 150-cycle round trip. No candidate within these limits reaches 990 on the
bench's figure. The worst own latency in the measured results, from two or three serial round
trips with ID waits, grows by more than 100 cycles after the 10% result. Reaching 990 would need
fetches that do not wait in series, which c shows eight IDs cannot carry, or a figure counted on
admissions, which is a change to the specification.

What was not done
-----------------

No candidate was written in RTL or synthesized, so the cell counts are estimates, and the
re-injection bit of a is open. The model reserves a lane slot for each pass ahead and gives
re-injections no priority over new queries. It does not model the fetch queue's park-buffer read
path, which the RTL uses when a fetch is already queued. The speculative candidate resolves both
levels at the top with no extra lane pass, which flatters it. The model's error on today's
workload (+0.80%) is close to the 1% tolerance.

Commands
--------

All runs at commit 036ea8d with the simulator at four threads (``tools/README.rst`` names it;
``$(SIM) sim`` in ``tools/tools.mk`` is the command). The probe is a scratch copy of
``tb/bikaner_idx_tb.sv`` with a probe included before ``endmodule`` and the workload's round trip
read from ``+rt``, kept in ``build/rate/bench``. Each probed run compiles
``build/rate/bench/files.f`` with top ``bikaner_idx_tb`` and runs with ``+test=workload +trace``,
``+test=slow_fetch +trace``, and ``+test=workload +trace +rt=70`` (also 85, 115 and 130).

::

    python3 model/window_model.py --expect 911.4
    python3 model/window_model.py --case slow_fetch --expect 708.5
    python3 model/window_model.py --expect 950
    python3 model/window_model.py --round-trip 70 --window 256         # also 85, 115, 130
    python3 model/window_model.py
    python3 model/window_model.py --case slow_fetch

The probed runs all ended ``BENCH PASS``, and the unprobed bench gave the same two figures (911.4
and 708.5).

Built change
------------

Candidate a was reviewed as a change of the plan (design review, items W1 to W5), which added
the bound on the east figure, the rule that a row is never written while it is read, and a
register in front of the leaf-address logic. The reorder protocol model was written for it, and
the RTL followed at commit 71b6b72: 9-bit sequence numbers, a fourth re-injection beat, the
packed buffer read two cycles ahead into staging registers, and the leaf address formed once on
the way to the output register. The bench gained the ``window`` run (at least 380 queries in
flight, sequence wraps, the leaf registers changed and a register reset while results wait).

=====================================  ===============  ===============
Figure (bench, Verilator)              256 window       384 window
=====================================  ===============  ===============
workload ``lookups_per_kcycle``        911.4            954.9
workload ``admitted_per_kcycle``       --               994.7
slow fetch ``lookups_per_kcycle``      708.5            860.6
slow fetch ``admitted_per_kcycle``     --               912.7
``in_flight_max``                      257              385
loaded latency median / p99 / max      255 / 376 / 380  376 / 391 / 391
``latency_cycles``                     25               25
top cells after synthesis              29,523           30,500
=====================================  ===============  ===============

The model gave 960.7 and 887.3 for the two runs, so the RTL is 6 and 27 below it. The workload
figure stays short of 990, as the model and review item W1 said it would: once the window no
longer closes, every result waits for the worst latency before it, and the gap that the
slowest query leaves at the east port is never made up. The engine admits 994.7 queries per
1,000 cycles on the same run. After three attempts the figure stands in the sign-off list with
this bound. Reaching 990 on the east figure would need a query's fetches not to run in series,
which candidate c shows eight IDs cannot carry.

The figures before are from commit 036ea8d and after from 71b6b72 with the bench of 58f5316,
where ``admitted_per_kcycle`` was added. The cell counts come from ``flow/cell_breakdown.tcl`` on
each synthesized netlist.

