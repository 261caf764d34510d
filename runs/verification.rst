Verification: coverage, mutants, the protocol run and the test-mode run
=======================================================================

Both sign-off configurations run the same testbench, the lane's with ``u_lane0`` as the design
under test. Line and branch coverage were already well over the 90% bar, so CI now runs the
coverage check at both levels. The lane's mutants were at 24 of 30 against a bar of 26. Every
survivor sat in ``u_lane0``, and the runs that would have caught them (the nested-prefix tree of
the directed run, and the commits during traffic in the update, core reset and register reset
runs) all act on other lanes. So we added one run, ``protocol``, which puts these shapes on
lane 0 and also covers the bench cases that the protocol models document lists.

Coverage
--------

==========  ==============  ================  ======================================
Level       Lines           Branches          Not reached
==========  ==============  ================  ======================================
top         1,093 of 1,094  471 of 473        ``idx_cfg`` case default, test-mode
                                              arm of ``idx_reset_sync``
lane        332 of 332      103 of 103
==========  ==============  ================  ======================================

Lane survivors and what answers them
------------------------------------

========  =============================================  =========================================
Mutant    Change                                         Outcome
========  =============================================  =========================================
12        child fence: bit 2 of ``fence_j`` also set     caught. A key whose root child takes the
          from separator 5                               fence (2, R0[2]) while root separator 5
                                                         settles it to byte 4 gets fence position
                                                         6, and the next node's separator 0 (equal
                                                         to the fence up to byte 6) turns above
25        ``last_below[2]`` ignores separator 11         caught. A node of twelve separators where
                                                         3 to 10 stay undecided (byte 9 unknown)
                                                         between two marked below gives lo 15
21        a stale re-injection keeps the key's root      caught. Every lane 0 key starts with two
          fence from the message (0, 0)                  zero bytes, so after a restart the root's
                                                         separators become undecided and the query
                                                         makes one burst more than the model
27        bit 3 of a separator's fence byte cleared      not caught, equivalent at the top (below)
          when the key first differs in byte 2 or 3
14, 91    result register fields load when no result     not caught, not visible at the top (below)
          is taken
8         ``scan_out[6]`` stuck at 0                     not caught, scan is not tested by the
                                                         bench (below)
========  =============================================  =========================================

Mutant 27 changes only the byte value f of a child fence taken from a separator marked below.
Such a separator is known and smaller than the key in its first differing byte j, so f is
below the key's byte j, and clearing a bit keeps it below. The fence's byte j reaches a compare
only through a separator that copies it, and that separator is then marked below in both cases.
The resolve unit hands the same fence back unchanged, so nothing at the top's ports can differ.
The proof inside the lane cannot finish because the re-injection inputs are free there.

Mutants 14 and 91 make ``leaf_number`` and ``leaf_tag`` change in cycles where ``leaf_valid``
is low. The reorder unit reads these outputs only with ``leaf_valid``, so the top's ports never
show it. The sign-off bench may not bind into the design, so the hold of the lane's outputs
cannot be asserted there. Mutant 8 breaks the RTL stand-in for a scan chain, which the layout
restitches, and a bench check of ``scan_out`` would fail on the gate-level netlists.

Protocol run
------------

=======================  ===================================================================
Case                     How the run checks it
=======================  ===================================================================
entry_bypass_credit      twelve lane 0 queries 20 cycles apart, each taken at once and answered
                         in 24 cycles
park_sender_busy         two root-undecided lane 0 queries on consecutive cycles, the second
                         one 6 or 12 cycles slower
node_write_in_full_loop  commits answered at most 14 cycles over the idle 16, under a lane 0
                         stream and with six queries sent 0 to 15 cycles after the commit's
                         address. The worst case reached 28 cycles, the model's 12 over idle
third_pass_stale         burst held and released -4 to 26 cycles from the commit's address: up
                         to -3 the old line without restart, from -2 a restart and the new line,
                         with the lane 0 hold seen in ``STATUS`` and one burst more
error_and_stale          same with an error beat: a fetch error and no restart at every release
(stale first, second)    the same sweep in steps of 3 for parks in passes 1 and 2
commit_hold_release      a restarted query's second burst held for 300 cycles keeps the next
                         lane 0 commit unanswered, with ``STATUS`` busy and held
orphan_reuse             already in ``core_reset``: eight bursts outstanding at the first core
                         reset and a request held in the read-address register across the
                         second, 54 orphaned bursts dropped and counted, no ID reused
=======================  ===================================================================

Every run now also ends with ``STATUS[7:4]`` zero. A local copy of the RTL whose lanes never
raise ``restart`` fails the protocol run: the third pass released 2 cycles after the commit's
address finishes without a restart on the new line, and the later commit is never answered.

The protocol models document expects the second park of park_sender_busy to repeat its pass
once. The RTL repeats it twice (65 and 77 cycles), because the park message takes four beats and
the top returns the park credit a few cycles after the last one, while the admission model sends
a park in one cycle. The run accepts one or two passes.

Top survivors of the whole run at e55bd49
-----------------------------------------

The top's whole sign-off run at commit e55bd49 (run B of the README) caught 28 of 30 mutants and 19 of 20 control
mutants. Mutant 29 was proved equivalent, and three survived. The numbers below are those of
the top's list.

========  =============================================  =========================================
Mutant    Change                                         Outcome
========  =============================================  =========================================
15        ``u_lane1.scan_out[2]`` stuck at 1             not caught, scan is not tested by the
                                                         bench, as for lane mutant 8
21        bit 7 of separator 11's fence byte set in      caught by new ``protocol`` probes in
          lane 3 (``compare_fence_f`` into the           lanes 1 to 3
          ``fence_f`` sum of ``idx_child_select``)
97        the direct path no longer waits for            not caught, it changes only the order of
          ``queue_any``                                  fetches, which the interface leaves free
========  =============================================  =========================================

Mutant 21 acts only when separator 11 is the last one marked below, so the node holds twelve
separators and the visit is decided with lo 12. It must happen in pass 1 or 2, the separator's
deciding byte f must be below 0x80, and the next node must copy that byte from the fence, which
happens when its partial keys start after the fence position. The key's own byte then lies above
f, and whenever it is below f + 0x80 the mutated fence turns the next node's separators above.
No lane 3 tree of the existing runs has a node where a query reaches child 12 in an upper pass,
and a replay of every case with the fence byte changed this way in the model changed no result
and no fetch count. The ``protocol`` case now gives lanes 1 to 3 a tree whose root has twelve
separators, the last one S with byte 1 below 0x80, and whose child 12 is a second-level node of
twelve separators over keys that share bytes 0 and 1 with S. Ten probes in each lane lie above
all of them and first differ from S in byte 1, eight of them by less than 0x80. The case
generator checks that the fence (1, S[1]) reaches both lower levels and that the same fence with
bit 7 set would mark the next node's separator 0 above. With the mutant applied to a copy of
the RTL, all eight such probes of lane 3 fail::

    BENCH FAIL 8 failures, 0 fetch-port and 0 configuration-port violations; first: result 1722
    for query 1722 (tag 16ba, accepted at cycle 32798) is 316ba0f00860b600, expected
    316ba0f008613600

Mutant 97 differs from the design only in the cycle after a park has been written into an
empty fetch queue. There ``queue_any`` is already high, but ``queue_valid`` is still low because
the queue's choice register lags by a cycle. A park whose last beat arrives in that cycle is
taken by the direct path, and its burst goes out ahead of the queued one. For example, take
parks from three lanes whose last beats arrive at cycles s-1, s and s+2 on an idle fetch port.
The first one takes the direct path, and the second finds the operand stage busy and is written
into the buffer at s+1. The design then presents the second burst at s+7 and the third at s+10,
while the mutant presents the third at s+4 and the second at s+7.

The window opens once in the workload run, where a local trace of the park and fetch stages
shows the swap. Lane 3's park was written at cycle 17384, and lane 2's last beat came at 17385.

=======================================  ======  ======
Burst                                    Design  Mutant
=======================================  ======  ======
lane 3, ``fetch_araddr`` 0x8030001a350   17390   17401
lane 2, ``fetch_araddr`` 0x80200018850   17401   17387
=======================================  ======  ======

Nothing else changes. The third park's receiver is freed in the same cycle either way, so the
lanes see the same credits, and the direct entry reaches resolve's table under a free ID while
no buffer read can be pending. Results, their order, the counters and ``STATUS`` stay the same,
and only the order of the read-address requests and the timing of the third query's burst and
result differ at the ports. The interface specification (section Where requests meet) leaves the
order of fetches free and gives no latency for a query that fetches. The design itself can let a
park whose last beat comes one cycle after another's go first, because the direct path takes it
while the earlier message is still being written. A bench check could only catch the mutant by
fixing the park path's cycle timing, which the specification does not give, so we leave it as a
mutant that the ports cannot tell from the design. The assertion ``direct_only_when_empty`` in
``idx_park`` does catch it, and it gives the only error of the workload run with the mutant, but
sign-off reads the RTL without assertions.

Release 1.3's bench does check the order from the ports. Its new run ``grant_order`` releases a
free ID at 25 offsets against a park's arrival and makes four refetch trials, and checks the
order of ``fetch_araddr`` against the grant rule. On a hand-mutated copy of the RTL with mutant
97 it fails at offsets -4 and -3. A second new run, ``park_full``, fills all 64 park entries,
stalls the west port for 400 cycles and checks that it recovers and that all 512 queries are
answered. Both follow ``flood`` with ``+then`` (commit fbb4b36), and ``+seed`` now seeds every
random generator of the bench. At fbb4b36 the top's sign-off mutants come to 29 of 30 caught,
and the survivor is 15 (``u_lane1.scan_out[2]``, a lane's scan output).

Test-mode run
-------------

The ``test_mode`` run holds ``test_mode`` high from power-up with ``scan_en`` low, so every
synchronized reset follows its pin. It runs every query of its case once, then gives a core
reset with queries in flight, after which ``query_ready`` and ``fetch_rready`` must be high
within two ``clk`` edges of the rise of ``rst_n``. A register reset while results leave every
cycle must leave ``LOOKUP_COUNT`` between the results delivered after the rise of ``rst_reg_n``
and those delivered after its fall, with at least one result in the first two cycles after the
rise. A register reset on an idle engine must then open ``cfg_arready`` within two ``clk_reg``
edges and clear every counter, and a second pass of the queries must be counted from zero. The
run killed the surviving mutant of ``u_reg_core_reset_sync.pin_term_n``.

The run has these known weaknesses:

* ``fetch_rready`` is checked only while ``rst_n`` is low, because in test mode it rises with
  the pin itself.
* The mutant that the run was added for already dies during the initial node load, because the
  register reset's core copy also gates the copy of a node commit. That the counter checks work
  was shown only on a variant of the RTL without the test-mode bypass.
* The check on the counter's release depends on the design counting a result one cycle after
  its handshake.
* ``LOOKUP_COUNT`` is checked only within bounds while results flow. It is checked exactly only
  after the register reset on the idle engine.
* No fetch burst is in flight at either test-mode reset, and no reset of both domains is given
  in test mode after power-up.
* The release timing at power-up in test mode is covered only by the reset monitors.

Mutant counts
-------------

The top's last column comes from its whole run at e55bd49 and the lane's from the lane's whole
run on the same RTL, whose figures are unchanged.

==============  ==============  ==============  =====================
Mutants         Before          With protocol   Whole runs, RTL frozen
==============  ==============  ==============  =====================
lane, all       24 of 30        27 of 30        27 of 30
lane, control   19 of 20        19 of 20        19 of 20
top, all        26 of 30        28 of 30        28 of 30
top, control    19 of 20        19 of 20        19 of 20
==============  ==============  ==============  =====================

Lost reset of the refetch count
-------------------------------

A copy of the RTL without the reset of ``refetch_count`` in ``idx_park`` (the count of the park
buffer's refetch queue) passed every run of the bench at commit 8e37e21. The mutant is not in
sign-off's draw. The simulator starts every variable at zero, so the count is zero at power-up,
and it differs from the design only after a core reset that comes while a refetch waits, which no
run gave. A scratch copy of the bench that printed both queue counts at every fall of ``rst_n``
after power-up, in all twelve runs, read no refetch at any of them: the eight core resets of
``core_reset`` came with 2 to 55 first fetches queued, and those of ``park_full`` and
``test_mode`` with both queues empty (the 64 parks of ``park_full`` come after its reset). By the
RTL, such a reset leaves the count at its old value, and the queue's order store and the park
SRAM are not reset either, so the fetch master reads a stale entry and requests a fetch that no
query asked for, before any fetch of the queries taken after the reset. The runs below show that
request at the fetch port.

``park_full`` now ends with two trials that hold a refetch queued at a core reset (described in
``tb/README.rst``). In both, the fetch port must stay quiet after the orphans' answers until a
query is taken, and every later burst must belong to a query taken after the reset. We ran the
following on scratch copies, which are not committed:

* The hand-mutated copy, with the bench's own checks and no assertions: ``+test=flood
  +then=grant_order,park_full,held_refetch`` fails at ``+seed=1`` to 3 and without ``+seed``, with
  one fetch request from lane 2 or 3 after the reset and no query taken. ``+test=park_full`` alone
  fails the same way. The bench before these trials passes ``flood`` with its three followers and
  ``core_reset`` on the same copy.
* The RTL with the trials: the flood chain passes at ``+seed=1`` to 5, and all twelve of
  sign-off's runs pass in 18 s.
* A copy of the bench that printed the park buffer's two counts just before each trial's reset
  (a reference into the design, which sign-off's bench may not make) read one refetch and one
  first fetch queued, in both trials at ``+seed=1`` to 4.

Sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` checks of the top pass
with the new bench (``signoff run signoff/bikaner_idx.toml --only lock,design,bench,coverage,mutants``
on commit d607108). The mutants come to 29 of 30 and 20 of 20 in control logic, with the survivor
15 as before, and the run prints ``bench_refetch_reset_cases`` 2. The lane's same checks pass
too, with 27 of 30 mutants and the survivors 8, 15, 28 and 91 as before. On the top rebuilt from
an empty build folder at commit 35ac441 (``make lane-gds``, then ``make top-gds``, at
``THREADS=8``), sign-off's ``gatesim`` check, which runs the bench on the synthesized and the
final netlist, passed 24 of 24 items. No whole sign-off run and no release bars were run with the
new bench.
