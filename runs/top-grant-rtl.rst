Sustained rate: refetches first in the RTL
==========================================

This record gives the refetch-first grant as built on the branch ``fetch-grant-refetch-first``
(on 1ea934c of main, in a commit not kept in the repository), what the bench measures on the
five 40,000-query workload streams of run record ``top-grant-order`` and on the slow-fetch run,
and the synthesized size.
The change is not merged, so release 1.1 grants in order of arrival. It has had no layout and no
sign-off run, and the release's sign-off took the time that both would need. The specification
gives the rule as planned (section Full-key path). The change was made for the failing goal
``bench_lookups_per_kcycle``, nothing else in the RTL moved, and the lane files are unchanged.

Change
------

The park buffer keeps a refetch bit for each of the 384 sequence numbers, 128 rows of three
slots as the numbers run. Resolve marks a number in the cycle after a re-injection starts, from
its bus registers (``bus_id`` and the row's sequence number), and the top clears a number in the
cycle after query-in hands it out, from the broadcast registers (``entry_valid``,
``entry_seq``). Both writes therefore come a cycle after the events that the specification
names. A query parks again at the earliest a full lane pass after its re-injection starts, so no
write of the park buffer can see a bit that is still on its way, and an assertion checks this.

When an entry is written into the park SRAM, its sequence number (entry bits 127:120 and 68)
reads the bit, and the entry number goes into the refetch FIFO or the first-fetch FIFO, 64
places each. Both FIFOs take the number at their tails on every write and only the tail of the
chosen class moves, so the bit reaches the two 7-bit counts and the tail pointers but no write
enable. This is safe because a queue that holds all 64 entries leaves no free entry to write.

The registered choice takes the refetch head whenever the refetch count is non-zero and the
first-fetch head otherwise, and a registered class bit tells the grant which head to advance.
The lag is the single queue's, so an entry is offered from the cycle after it is written and
nothing is offered in the cycle after a grant. The choice is made again in every cycle. A
refetch written while a first fetch is offered therefore comes after it if that first fetch is
granted in the same cycle, and displaces it from the next cycle on otherwise. The direct path
still needs ``queue_any`` low, which now covers both queues. A core reset clears the bits with
the queues.

==========================  ========================================================================
Signal or register          Use
==========================  ========================================================================
``refetch_mark``            resolve, high in beat 1 of a re-injection on the bus
``refetch_mark_seq``        resolve, sequence number of the row on the bus
``handout_valid``           top, OR of query-in's ``entry_valid``
``handout_seq``             top, query-in's ``entry_seq``
``refetch_bits``            park, 128 x 3 flops, cleared by the core reset
``refetch_order``           park, 64 x 6-bit entry numbers, with head, tail and a 7-bit count
``first_order``             park, the same for first fetches
``choice_refetch``          park, class of the registered choice, selects the head to advance
==========================  ========================================================================

New assertions in ``idx_park.sv``, in the style of the existing ones:

==============================  ==============================================================
Assertion                       Checks
==============================  ==============================================================
``fetch_queue_entry_once``      an entry written is in neither queue
``fetch_queue_one_class``       an entry granted from one queue is not queued in the other
``fetch_queue_holds_written``   both counts plus a read in the last cycle equal the entries in
                                use
``fetch_queue_count_limit``     each count and their sum stay at or under 64
``fetch_queue_no_overflow``     no push into a full queue without a pop of it
``fetch_queue_no_underflow``    no pop of an empty queue
``fetch_queue_refetch_first``   a first fetch is offered only if no refetch was queued in the
                                cycle before
``direct_only_when_empty``      now also requires both counts to be zero
``refetch_mark_apart``          a mark and a hand-out never name the same number
``refetch_slot_valid``          neither names slot 3
``refetch_mark_before_park``    a park write never meets a mark of its own number
==============================  ==============================================================

Each was seen to fail on a hand-mutated copy of the RTL (a push into both queues, the direct path
without its queue condition, a first-fetch count that never falls, an entry left in the free
list, a swapped pop, a wrong class bit, marks on slot 3, marks at the hand-out number and marks
at the park write). The check ``make grant-assertions``, written for release 1.2, repeats these
faults from patches and names the assertion that each must trip. It finds ten of the eleven seen
to fail. No fault reaches ``fetch_queue_no_overflow``, because no bench run holds more than 62 of
the 64 entries and a broken count trips ``fetch_queue_holds_written`` first, so the sentence above
does not hold for that one. With the refetch mark tied low the bench gives exactly the base figures (991.3,
maximum latency 473), so the split queue alone changes nothing.

Results
-------

Bench workload run at a 100-cycle round trip on each stream, and the ``slow_fetch`` run at 150
cycles. Stream 1 is the workload case itself. Before is commit 1ea934c (arrival order) and after
is the branch commit.

=================  =====  =====  =====  =====  =====  ==========
Figure             1      101    201    301    401    slow_fetch
=================  =====  =====  =====  =====  =====  ==========
lookups, before    991.3  994.3  993.9  982.0  983.3  860.6
lookups, after     995.7  997.4  995.2  988.6  993.1  881.5
admitted, before   991.3  994.2  993.9  982.2  983.7  912.7
admitted, after    996.0  997.3  995.2  988.8  993.5  938.4
cold, before       954.9  947.0  929.1  966.2  963.3  --
cold, after        959.5  958.6  934.6  966.2  963.6  --
median, before     383    382    376    383    375    404
median, after      378    380    376    380    375    403
max, before        473    437    500    645    524    536
max, after         415    420    480    509    461    528
=================  =====  =====  =====  =====  =====  ==========

Lookups, admitted and cold are ``lookups_per_kcycle``, ``admitted_per_kcycle`` and
``cold_lookups_per_kcycle`` per 1,000 cycles (with the suffix ``_rt150`` in the slow-fetch run),
and median and max are the loaded latency in cycles. The p99 latency falls on every stream too,
for example from 529 to 478 cycles on stream 301.

The workload run's figure, which the goal reads, rises from 991.3 to 995.7 and now clears 990. Stream 301 still reads 988.6, which is inside the 986 to 991 that the
``top-grant-order`` record expected for it but below the goal. The model gave 996.9, 998.4,
996.7, 991.5 and 995.1 for refetch first, 1.0 to 2.9 above the bench (0.8 to 5.6 with arrival
order). The slow-fetch run gains 20.9, where the model had shown no change. The next step
named in that record, freeing the ID at the last response beat, was not taken here.

We also ran a variant in which an offered entry stays offered until it is granted, which is the
other way to read the sentence on a refetch queued while a first fetch is offered. On a scratch copy of
the RTL it gave 994.6, 995.1, 993.9, 988.4 and 990.2 on the five streams, below the built rule on
every one, and 884.4 on the slow-fetch run, 2.9 above it. The built rule therefore re-chooses in
every cycle, which also follows the specification's main rule that a queued refetch is offered
first.

Testbench
---------

The twelve runs of the bench all end ``BENCH PASS`` with exit status 0, in the compiled two-state
build with assertions on and in the four-state simulator. In the compiled build they also pass
with ``+seed=2`` to ``+seed=5``. The base passes them at the default seed.

=================  ======  ==============================================================
Run                Result  Figures that moved (before, after)
=================  ======  ==============================================================
``workload``       pass    as in the table above
``latency``        pass    ``latency_cycles`` 25 and ``seven_latency_cycles`` 36, unchanged
``directed``       pass    ``fetch_error_results`` 278, 296
``flood``          pass    ``flood_lookups_per_kcycle`` 66.1, 60.5
``update``         pass    ``restarts`` 402, 713, ``commit_held_seen`` 4,343, 2,181
``core_reset``     pass    ``dropped_queries`` 448, 447
``reg_reset``      pass
``backpressure``   pass    ``backpressure_in_flight`` 116, unchanged
``slow_fetch``     pass    as in the table above
``protocol``       pass    unchanged
``test_mode``      pass
``window``         pass    ``window_in_flight_max`` 385, ``window_wraps_full`` 5, unchanged
=================  ======  ==============================================================

The errors of the ``directed`` run fall on a share of the bursts in their order, so the count
follows the order. The flood rate drops by 5.6 and the update run sees more restarts. Neither
run has a limit, and we did not look further into either.

Synthesis
---------

=====================  =================  =================
Top, own logic         1ea934c            branch
=====================  =================  =================
cells                  30,500             34,066
registers              8,474              9,262
area                   6,724.6 um2        7,222.2 um2
SLVT share             2.5%               2.7%
=====================  =================  =================

The top grows by 3,566 cells, 788 of them registers, against the 1,800 to 2,500 that the
``top-grant-order`` record estimated. The extra cells are mostly the set and clear decode of
the 384 bits and the 384-to-1 read. The synthesis estimate of the layout misses the clock by
4 ps in both builds, on the same port path (``u_lane3/scan_out[0]`` to ``scan_out[0]``).

The quick timing report of synthesis (ideal clocks, wires by fan-out, no repair) restricted to
the fetch queue's registers gives, as its worst path of the new logic::

    Endpoint u_park.refetch_count[6]$_SDFFE_PP0P_/D, slack 16.9237
    Startpoint u_park.direct_lane[0]$_DFFE_PP_/CLK, rising edge of clk
      923.3545   arrival
      940.2782   required

It runs through the receiver select of the write, the sequence number's read of the refetch
bits and the count update. The worst first-fetch count is at +18.6 ps, the refetch bits at
+109.9 ps (from ``u_resolve.bus_id``) and the registered choice at +201.0 ps. In the base the
same queue registers started at +195.4 ps. For comparison, the existing free-list pick
(``u_park.allocate_entry``) reads -18.2 ps in the base and -26.3 ps after the change in the same
report, and the base top closed at +25.7 ps after layout. If the write path does not close in
layout, the class can be pushed a cycle later, which the model puts at 991.1 on its worst
stream.

What was not run
----------------

No layout, sign-off, equivalence proof or netlist simulation was run on the changed top, so the
path slacks above are from synthesis only. The lane was not synthesized again because none of
its files changed. The grant order itself is checked only by the new assertions, since the bench
has no grant-order check yet. The four other streams and the variant were run outside the twelve
runs, from scratch copies of the workload case, and only with the bench's default seed. The
specification's throughput section, the README and the sign-off pending list still give the
earlier figures. The flood and update figures that moved were not analysed.

Commands
--------

The bench was compiled once per revision with ``sim_compiled_build`` of ``tools/tools.mk`` and
assertions added, and every run was started with ``sim_compiled_run``. The base was taken with
``git archive 1ea934c rtl sim tb tools constraints`` into the build folder. Each run's arguments
follow the list of the top's design file (``+test=latency +then=seven`` and ``+test=<run>``).
The four-state runs used the simulator's four-state mode on the same file list with the same
arguments.

The streams at offsets 101 to 401 were written by a scratch script in the build folder that
draws ``gen_cases.workload_keys`` at the offset with the block-read share tuned as for the
workload case, as ``model/window_model.py --streams`` does, and writes the case with
``gen_cases.write_case`` into ``<stream>/tests/cases/workload``. The bench ran from each
``<stream>`` folder. At offset 1 the script gives ``queries.hex`` byte for byte as committed.

Synthesis ran ``tools/synth.tcl`` for ``bikaner_idx`` with ``idx_lane`` as a black box, at four
threads, into the build folder, and the queue paths came from a copy of that script with
``report_checks -to`` on the fetch queue's registers after synthesis.
