Protocol models
===============

The park, fetch, re-injection and reorder rules decide whether every query gets exactly one
result, in order, and whether anything can deadlock, so we check them with three small Murphi
models before the RTL of ``idx_park``, ``idx_fetch``, ``idx_resolve`` and ``idx_reorder`` is
final. The first model holds the messages between the units. The second holds one lane's pass
loop cycle by cycle, where the admission logic reads the credits and the receivers and writes
them again a few cycles later. The third holds the packed reorder buffer cycle by cycle, with
its bank writes, the read ahead of the head and the east port.

All three run under Rumur. ``model/murphi/run.sh`` translates each model, compiles the verifier
with ``-O2 -mcx16`` and four threads, runs it with a limit of five minutes, and then runs the
seeded copies described below, each of which must fail with an error trace. The script exits
non-zero if a model fails, runs out of time, leaves one of its covers unhit, or a seeded bug is
not caught.

==============  ============  ==============  =========  ==============================
Model           States        Rules fired     Time       Result
==============  ============  ==============  =========  ==============================
messages        3,349,429     18,624,113      206 s      no error
admission       3,394,576     31,265,220      151 s      no error
reorder         87,074        884,404         65 s       no error
==============  ============  ==============  =========  ==============================

Times are wall clock on four threads, most of it spent in the liveness pass, which runs on one
thread. The figures are from ``MURPHI_BUILD=build/murphi_grant bash model/murphi/run.sh`` at
commit d34f58c. The message model had 2,572,386 states (134 s) before its grant followed the
refetch-first order. The growth comes from the order of two fetches in one queue and from
whether a query has been re-injected, which the model did not need to know before.

Message model
-------------

``model/murphi/messages.m`` holds two lanes, two park entries (so two park reservations), two
fetch IDs, three sequence numbers, one node commit and one core reset. Every unit is a small
state machine and every message is a one-place channel. A sender writes a channel only when its
credit or its own state says the receiver is free, and the receiver asserts that it is, so a
message that arrives where it is not expected is an error. The parts are:

* ``idx_query_in``: admission against an entry-queue credit, a free sequence number and a park
  reservation.
* the lane: a one-place entry queue, a loop of one slot, the re-injection receiver (shared by
  re-injections and node writes), the node-write count, and the park and result senders with
  their credits. A visit is decided or undecided at will, and a query without the credit that it
  needs stays in the loop.
* ``idx_park``: one receiver per lane, the two entries, the refetch bit of each sequence
  number, and the refetch and first-fetch queues.
* ``idx_fetch``: the grant, the AR register, the ID table (free, busy, orphaned) and a memory
  that answers each ID with one burst, in any order between IDs and possibly with an error.
* ``idx_resolve``: its copy of each lane's node-write count, re-injections, final results and
  node writes.
* ``idx_reorder``: one result-queue place per lane, the reorder buffer, the east port, and the
  commit-hold counter of each lane.
* ``idx_cfg``: one node commit to either lane, re-sent after a core reset.

The grant follows the order built at commit 9097436 (specification, section Full-key path). A
refetch bit is kept for each of the three sequence numbers. Resolve sets it when it starts the
query's re-injection, query-in clears it when it hands the number to a new query, and the core
reset clears all three. At a park write the bit of the query's number puts the entry number
into the refetch queue or the first-fetch queue, each a FIFO. The grant takes the head of the
refetch queue if it holds one and the head of the first-fetch queue otherwise. Before that
commit the model let the fetch master take any queued entry, which covered every order but
checked none.

A step of the model is not a cycle, so the choice is made in the grant step itself, which is
what a choice made again in every cycle comes to. The registered choice's lag of one cycle is
not modelled. A refetch written in the cycle in which a first fetch is granted is the
interleaving in which the grant comes first. The direct path has no rule of its own, because
with both queues empty it is a park write followed at once by the grant of that entry.

The bit of a query whose result has been formed is set, as if the query had been re-injected.
Nothing reads it before the hand-out clears it, so the value does not matter, and a fixed value
keeps the bits of free numbers out of the state. Every reused number therefore starts with its
bit set, and a missing clear is found at the first reuse.

The checks are:

* every query that is admitted gets exactly one result, and no result arrives for a query that
  is not in flight (assertions on the reorder-buffer write),
* results leave in admission order (the east port is checked against a separate record of the
  admission order),
* a fetch response is taken only for the query whose request carried its ID in the same reset
  epoch (every request carries the epoch, sequence number, pass and restart flag of its query),
* a third pass finished in the top was read from the node that the lane holds at that moment,
  and a stale third pass sent back to its lane is found stale there,
* a park always finds a free entry, and each credit plus the messages that it covers equals its
  start value,
* the refetch bit of every query in a lane, a receiver or a park entry is set exactly when the
  query has been re-injected since it was admitted (a flag that the query carries for the
  check),
* every queued entry is in exactly one queue, the refetch queue if its query has been
  re-injected and the first-fetch queue otherwise, and the grant takes a queue head,
* no first fetch is granted while a refetch is queued, judged from the queries in the park
  entries and not from the queues,
* the commit hold of a lane equals the number of its restarted queries whose results are not yet
  in the reorder buffer,
* no deadlock: from every state a state can be reached in which no query is in flight, the
  commit is done, and every fetch ID (orphaned ones too) is free again.

A cover asks for a refetch granted while a first fetch waits, so the run fails if the order is
never put to use.

The reset may happen in the first state, so the states after it include a copy of every run
without a reset. That is why the liveness check asks for a drained state after the reset, and a
deadlock before the reset cannot hide behind it.

What it leaves out:

* Passes 1 and 2 are one pass, because both end in a re-injection. The third pass is kept,
  because its resolution goes straight to the reorder buffer.
* A burst is one beat, so beats of two IDs do not interleave. With two beats and the node-write
  done message the model reached about 6.8 million states and ran over five minutes. The
  resolve unit keeps a per-ID error flag, which the one-beat model only sets and reads once.
* The loop has one slot and the entry queue one place. Slots and priorities are in the
  admission model.
* Credits return in the same step that frees the place. Timing is not modelled, and a register
  reset is not modelled.
* A queue holds at most two fetches, so the order within a class is exercised on pairs.
* One node commit, so a second commit held by a restart is not exercised. An earlier version
  with two commits, two loop slots and two-beat bursts, but with ``node_write_done`` folded
  into the lane's write, explored 86.5 million states without a safety error. Its liveness pass
  did not finish and was stopped after about twelve minutes.

Admission model
---------------

``model/murphi/admission.m`` holds one lane, one rule firing per clock edge. The pass loop is a
ring of six slots P0 to P5, each empty or holding a query in pass 1, 2 or 3. At P5 a query
continues, leaves as a result (third pass, against a result credit), parks (against the park
credit and only while the park sender is idle), or repeats its pass. At P0 the slot that comes
round from P5 is taken, in this order, by the continuing query, a node write, a re-injection,
the head of the entry queue, or an entry arriving in this cycle when the queue is empty (the
bypass). The rest of the chip is free to act each cycle within its credits: it sends entries,
returns park and result credits, sends node writes one at a time, re-injects the parked query
(into pass 2 or 3, or stale into pass 1), or finishes it in the top.

The checks are:

* no query is lost or duplicated (a count of queries entered and not yet left equals the
  queries found in the queue, the slots, the receiver, the park sender and the top),
* each credit plus the places that it covers equals its start value (entry 1, park 1,
  re-injection 1),
* no receiver, queue or sender is written while full,
* a node write or re-injection waits in the receiver at most 12 cycles before it takes a slot,
  not counting cycles in which a query at P5 was held for a missing park or result credit,
* from every state, a state can be reached in which the lane is empty and no node write is
  pending.

The wait limit was checked at 19, 18, 17, 13 and 12, and each run passed. A limit of 11 was not
run, so 12 is a proven bound but not shown to be the least one. It agrees with the worst case
that we expect by hand: six first-pass queries fill the loop just as the write arrives, and the
first slot frees after their second and third passes, 12 cycles later.

What it leaves out:

* The entry queue has one place instead of eight, and the lane starts with one result credit
  instead of four. The park message is four beats, but the re-injection and node-write messages
  arrive in one cycle instead of four and seven beats. The top holds at most one parked query
  of the lane.
* Queries carry no key, count or restart flag. A stale re-injection simply enters at pass 1.
* The bound on the receiver wait holds only while the top returns park and result credits. The
  top can keep them, because the re-injection and park traffic of the other lanes is not in
  this model.

Reorder model
-------------

``model/murphi/reorder.m`` holds the reorder buffer of the specification (section Reorder
buffer) at two rows of three slots, so six sequence numbers, one rule firing per clock edge.
This is the smallest buffer in which writes of one row meet, two writes share a cycle and the
head wraps. Results come from three queues: the resolve unit's queue of one place, which is
first in the write order, and two lane queues of two places each. Each bank word is two
fields, the low one for slot 0 (bank 0) or slot 2 (bank 1) and the high one for a half of
slot 1. A field holds the identity of the result whose bits it has, or old data, and a write
changes only its own fields. As in the project's register-file model, read data are defined
only after a read, and a read of a word that is written at the same edge returns unknown
data.

Each cycle the query-in unit may admit a query while a sequence number is free, each queue may
take any admitted result that has not yet arrived (against its credit), and the sink raises
``result_ready`` at will. Results therefore arrive in every order and with every spacing. The
rest of the cycle follows the plan. The head's result leaves from the buffer or by the bypass
into the east output register, or into the skid buffer while the sink stalls. Up to two queue
heads are written, and the row of the next head is read for the next cycle. A credit returns
at the edge that frees its place and can be used in the next cycle, which covers any later
return.

The checks are:

* every admitted sequence number is in exactly one place (not yet arrived, a queue, the
  buffer, the output register or the skid buffer), and the sequence credit plus the results
  in flight equals six,
* results leave at the east handshake in admission order,
* a stored result's fields hold its own identity, so no write clobbers another slot, and a
  write that would is also caught where it happens,
* a result taken from the buffer for the head has its own bits in its slot, none unknown,
* no result is written twice, no bank takes two writes in a cycle, and no queue is written
  beyond its credit,
* the head leaves in the first cycle in which its result is stored or at a queue head and the
  skid buffer is empty,
* a queue head that may be written waits at most four cycles for a bank,
* from every state, a state can be reached in which every admitted result has left.

Covers make sure that the cases of interest are reached, and a cover that is never hit fails
the run. They are two writes in one cycle, a slot-1 write into both banks, a slot-1 head that
waits for a bank, a queue head held back from the row being read, the holder of the next number
held back while the head leaves, the head's result queued behind another result, both ways out
of the buffer, the skid buffer in use, and all six sequence numbers in flight.

The wait limit passes at four and fails at three. The failing trace shows that the bound comes
from the sequence window, not from the queue credits (see Findings).

What it leaves out:

* The read runs one cycle ahead, the reading of the plan in which the leaf address logic meets
  its path after the register file. The RTL takes the other option, a read two cycles ahead
  into staging registers, and its fetch pointer, its skip past a head that is not stored and
  its exclusion of the two numbers after the head are not in this model.
* Results carry only their identity. The leaf address, which is formed as a result leaves the
  buffer or the bypass, is not modelled.
* Two lanes instead of four, and queues of one and two places. An earlier version of the model
  with three rows (nine numbers) had explored two million states when it was stopped after ten
  minutes.
* No core or register reset, no commit hold and no park reservation.

The wider sequence number reaches neither of the other models. The message model keeps its
three sequence numbers abstract, and its reorder buffer takes one result a step. In the
admission model the park message is still four beats (the extra bit lies in beat 2), and a
re-injection is taken whole from the receiver, so the fourth beat does not change the wait that
it checks. Neither model was changed.

Decisions
---------

The settled rules left a few points open. The models use the rules below, and the
specification should state them.

=====  ============================================================================================
No.    Rule
=====  ============================================================================================
D1     A third pass resolved in the top must be compared with a node-write count in the resolve
       unit. That copy counts a node write when the write is sent on the re-injection bus, not
       when ``node_write_done`` returns. Counted at the done pulse, a third pass resolved between
       the lane's SRAM write and the pulse leaves with a result from the overwritten node.
D2     A stale third pass is sent back to its lane as a re-injection carrying its old count, so
       that the lane restarts it from the root and raises ``restart``. The lane stays the only
       source of ``restart`` and of the commit hold.
D3     A fetch error wins over a stale count: the query ends with status fetch error and is not
       restarted.
D4     Node writes use the re-injection receiver and its credit. ``node_write_done`` is sent when
       the line is written. The hold of D5 stops the resolve unit from sending a node write; a
       write already on the bus is completed.
D5     The commit hold of a lane counts restarted queries (+1 on the first ``restart`` of a
       query, -1 when a result with the restarted flag is written into the reorder buffer, from
       the lane or from the resolve unit). A core reset clears it.
D6     ``fetch_rready`` is low while the resolve unit has no place for the outcome of a last beat
       (re-injection credit of the lane, or the final-result register). This blocks every ID,
       and the park reservations are what keep it from deadlocking.
D7     The park reservation is returned when the final result is written into the reorder
       buffer. A release any earlier lets more queries than park entries reach the park buffer.
D8     A core reset marks busy IDs orphaned, including the one held in the AR register. An
       orphaned ID becomes free when its last beat is dropped.
D9     An entry that bypasses the empty queue returns its entry credit exactly as a dequeue does.
D10    A park decision at P5 needs the park credit and an idle park sender. The model shows
       that the sender is never busy while the credit is back, because the top frees its
       one-entry receiver only after the last beat, so the busy test is redundant but harmless.
       A query without the credit repeats its pass.
D11    A node write takes the P0 slot, writes the SRAM at P1, and leaves the slot empty for the
       rest of the pass, so it costs one slot-pass of the loop.
D12    The reorder buffer reads a row only when the result that it reads for is stored, that is
       when its valid bit is set before the edge, and the head takes its result from the read
       data in the next cycle only if that read was made. A row read in every cycle deadlocks
       under the rule that no queue head is written into the row being read (see Findings).
D13    The head leaves when its result is loaded into the east output register or the skid
       buffer, which it can only while the skid buffer is empty. In that cycle the holder of the
       next number is not written. The sequence credit returns at the east handshake.
D14    The holder of the head's number is never written, also while the skid buffer is full.
       It waits for the bypass.
=====  ============================================================================================

Findings
--------

Neither of the first two models found a fault in the settled rules once the decisions above
were made. D1 is the one that the model forced: the third pass is finished in the top, which
had no node-write count of its own, and the seeded copy BUG_COUNT_AT_DONE shows that a count
taken from ``node_write_done`` is too late.

The reorder model found no wrong result under D12 to D14. Two points of the plan did not hold
as written, and neither is a fault once D12 is followed.

The plan says that a queue head is never written into the row being read, but not when a row
is read. If the row of the head is read in every cycle, a copy of the model reaches a state
from which no result can leave. Lane 1's queue holds row 1 slot 2 ahead of row 1 slot 1, and
the head is row 1 slot 0. Once the head leaves by the bypass, the new head's result waits
behind row 1 slot 2, which is never written, because row 1 is read in every cycle. D12 reads a
row only for a stored result, so here row 1 is not read and slot 2 is written.

The plan also says that the queue credits bound the wait of a slot-1 result. They bound how
many results a queue holds at once, not how many arrive while the result waits. In the
failing trace of the wait limit, lane 1's queue holds row 0 slot 1 with the head (row 0 slot 0)
behind it. The resolve queue and lane 0 then deliver row 0 slot 2, row 1 slot 0, row 1 slot 1
and row 1 slot 2 one after the other, each is written ahead of it, and it waits four cycles
with the head stuck behind it. That is more than the three places of the two queues ahead of
it. The wait ends at the latest when every other number in the window is written, so it is
bounded by the sequence window (383 numbers in the RTL), and the east port stalls for as long
when the head sits behind the waiting result.

The message model found no fault in the grant order as built. A copy without the core reset's
clear of the refetch bits also passed (3,271,300 states), because a number's bit is cleared at
its hand-out before any query with that number can park. The reset's clear is therefore not
needed for the order, and it only puts the bits in a known state.

Each model is also run with one seeded bug at a time, by a flag in the model that ``run.sh``
sets in a copy, and each must fail:

========================  =========  ===================================================================
Flag                      Model      How it fails
========================  =========  ===================================================================
BUG_ORPHAN_REUSE          messages   a core reset frees a busy ID; the old response arrives on an ID
                                     that is free or busy for a new query ("response on an ID with no
                                     request")
BUG_EARLY_RESERVATION     messages   the reservation returns when the query leaves the entry queue;
                                     a third query parks and finds no entry ("park with no free
                                     entry")
BUG_COUNT_AT_DONE         messages   the resolve count moves at ``node_write_done``; a third pass is
                                     finished on an overwritten node
BUG_FIRST_FETCH_FIRST     messages   the grant takes the first-fetch head ahead of the refetch head; a
                                     re-injected query parks behind a first fetch and is passed
                                     ("first fetch granted while a refetch is queued")
BUG_MARK_KEPT             messages   the hand-out leaves the refetch bit set; the number's next query
                                     is admitted with its bit still set ("refetch bit marks the
                                     re-injected queries")
BUG_HELD_CHOICE           messages   the choice is held from when it is made until the grant; a refetch
                                     parked in between waits behind the first fetch on offer ("first
                                     fetch granted while a refetch is queued")
BUG_ENTRY_FIRST           admission  the entry queue is served ahead of node writes and re-injections;
                                     a steady entry stream keeps a node write waiting ("receiver
                                     waited too long for a slot")
BUG_BYPASS_KEEPS_CREDIT   admission  the bypass returns no entry credit ("entry credit")
BUG_SLOT1_ONE_BANK        reorder    a slot-1 result is written into bank 0 only; its other half is
                                     old data ("stored results hold their own bits")
BUG_WRITE_NEXT_HEAD       reorder    the holder of the next number is written while the head leaves;
                                     its row was not read, so the new head waits a cycle with its
                                     result stored ("head held back with its result available")
BUG_WRITE_READ_ROW        reorder    a queue head is written into the row being read; the head reads
                                     an unknown word ("head read unknown bits")
BUG_NO_MASK               reorder    writes ignore the bit mask; a slot-1 write wipes the stored slot 0
                                     of its word ("write clobbers a stored result")
========================  =========  ===================================================================

Bench cases
-----------

Each counterexample and each decision above becomes a case in the top-level testbench.

=======================  =====================================================  ===================================================
Case                     Stimulus                                               Expected outcome
=======================  =====================================================  ===================================================
orphan_reuse             100-cycle fetch latency, eight fetches outstanding,    every orphaned burst dropped and counted in
                         one still in the AR register, core reset, then         ``DROPPED_COUNT``; no ID reused before its drop;
                         parking traffic                                        results match the reference model
reservation_flood        every root visit undecided on all four lanes at one    one result per query in order; the park receiver
                         query a cycle, fetch latency 150 cycles                never overwrites; ``query_ready`` low while 64
                                                                                reservations are held
third_pass_stale         commit a third-level node while a query is parked on   the query restarts (``RESTART_COUNT`` +1,
                         it, with its fetch response returned in the cycle      ``STATUS`` hold bit set until its result is
                         after the commit reaches the lane                      written) and returns the leaf of the new tree
error_and_stale          as third_pass_stale, with an error beat in the         status fetch error, no restart
                         response
commit_hold_release      restart a query, then commit twice to its lane         the second commit waits until the restarted result
                                                                                is in the reorder buffer, then completes
entry_bypass_credit      queries to one idle lane spaced so that each takes     ``query_ready`` stays high; the lane takes more than
                         the bypass, more than eight in a row                   eight queries with the queue empty
park_sender_busy         two undecided queries in consecutive slots of one      the second repeats its pass once, then parks; both
                         lane                                                   results correct
node_write_in_full_loop  lane 0 loop full of decided queries, node commit to    the write waits at most 12 cycles in the receiver
                         lane 0                                                 for a slot; the commit response follows
head_behind_row          the head's result queued in one lane behind a result   the result ahead is written, the head leaves by
                         of the same row that is not yet stored                 the bypass; results in order
row_read_collision       the head's result stored, results for the other two    they are written only in cycles in which the row is
                         slots of its row at queue heads, ``result_ready``      not read; no unknown bit on ``result_data``
                         low for a few cycles
next_head_bypass         the head leaves from the buffer as the result of the   the next result leaves by the bypass in the
                         next number reaches a queue head                       following cycle, with no idle cycle between them
slot1_wait               lane 3 holds a slot-1 result with the head's result    the slot-1 result is written once it is first in
                         behind it; the resolve queue and lanes 0 to 2          the order; results in order; the east stall is
                         deliver one-bank results of later rows every cycle     reported
=======================  =====================================================  ===================================================
