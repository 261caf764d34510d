Verification: coverage, lane mutants and the protocol run
=========================================================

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

=========  ===========  ==========  ===========  ==========
Mutants    Lane before  Lane after  Top before   Top after
=========  ===========  ==========  ===========  ==========
all        24 of 30     27 of 30    26 of 30     28 of 30
control    19 of 20     19 of 20    19 of 20     19 of 20
=========  ===========  ==========  ===========  ==========
