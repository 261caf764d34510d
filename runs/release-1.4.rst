Release 1.4
===========

Release 1.4 is the design at commit a9b5a18. Against release 1.3 (``release-1.3.rst``) the fetch
master takes a request into its operand stage only while its AR register is empty (commit
0250112), the testbench gained the runs ``held_refetch`` and ``hashed_latency``, the crossing
check also reports setup, and the documents were corrected where they misstated the design. The
lane's RTL, the constraints and the layout flow did not change. The whole design was built again
from an empty build folder, on the new RTL, with release 1.3's floorplan and flow.

A request held at the fetch port
--------------------------------

The Fetch port rule of the interface specification makes the oldest waiting refetch the next
request once the presented one is taken, on the lowest free ID. Release 1.3 broke it while
``fetch_arready`` held a request. The fetch master asked the park buffer for a grant as soon as
its operand stage was empty, so the next first fetch left the park buffer's FIFO, took the free
ID of that cycle and waited in the operand stage behind the held request. A refetch that became
ready meanwhile could no longer pass it. In the case we were given (A parks at its first and its
second pass, E and B at the root, the port held low around A's first fetch), the port issued E on
ID 1, B on ID 2 and then A's refetch on ID 0, where the rule asks for E, A's refetch on ID 0 and
then B. Every result was still right.

``fetch_read_request`` and ``direct_take`` now also wait for an empty AR register
(``rtl/idx_fetch.sv``). A held request keeps every other fetch in the park buffer, where the
refetch-first grant still applies, and the ID is chosen as the request moves into the operand
stage, two cycles before it is presented. The park buffer path now issues at most one request
every four cycles, against three before.

The new bench run ``held_refetch`` (chained after ``flood``) builds that case in eight trials over
lanes, gaps and the moment the refetch becomes ready, and checks the order and the IDs at
``fetch_araddr`` and ``fetch_arid``. Six trials hold a request while the refetch becomes ready,
and two are controls in which B is rightly first. On the release 1.3 fetch master (its
``rtl/idx_fetch.sv`` put back into a copy) the run fails the six::

    held refetch, trial 0: requests from lanes '{'h0, 'h1, 'h2, 'h0} on IDs '{'h0, 'h1, 'h2, 'h0},
        expected lanes '{'h0, 'h1, 'h0, 'h2} on IDs '{'h0, 'h1, 'h0, 'h2}
    BENCH FAIL 6 failures, 0 fetch-port and 0 configuration-port violations; first: held refetch, trial 0: ...

and on the mended one it ends ``FIGURE held_refetch_cases 8`` and ``BENCH PASS``. The run does
not cover a refetch that becomes ready one or two cycles around a handshake, where the rule does
not say which cycle decides.

The sustained rate moved by at most 0.4 lookups per thousand cycles. The workload run on the five
streams of the workload's generator and the ``slow_fetch`` run, in the compiled simulator with
assertions on at its default seed, as in ``release-1.2.rst``:

=====================  =======  =====  =====  =====  =====  =====  ==========
Figure                 Release  1      101    201    301    401    slow_fetch
=====================  =======  =====  =====  =====  =====  =====  ==========
lookups per kcycle     1.3      995.7  997.4  995.2  988.6  993.1  881.5
                       1.4      995.6  997.0  995.2  988.5  992.7  881.5
admitted per kcycle    1.3      996.0  997.3  995.2  988.8  993.5  938.4
                       1.4      995.8  996.8  995.2  988.7  993.1  938.4
latency median         1.3      378    380    376    380    375    403
                       1.4      378    379    376    380    375    403
latency p99            1.3      408    397    408    478    413    528
                       1.4      408    410    408    479    414    528
latency max            1.3      415    420    480    509    461    528
                       1.4      414    420    478    509    468    528
=====================  =======  =====  =====  =====  =====  =====  ==========

The release 1.3 rows are those of release 1.2, whose RTL it kept. The twelve sign-off runs of the
bench pass at ``+seed=1`` on the new RTL. ``checks/grant_mutants/direct_ignores_queue.patch`` was
rebased onto the changed line.

Latency on hashed traffic
-------------------------

The requirement asks for at most 26 cycles from the west pin to the east pin with no full-key
fetch, and names no stream. The bench's ``latency`` run sends its queries to the lanes in turn and
measures 25 cycles, and its first, isolated query 24 (``+trace``). The new run ``hashed_latency``
(chained after ``seven``) offers 3,000 fetch-free queries one a cycle, each to a lane drawn at
random, with ``result_ready`` high, checks every result and asserts no bound::

    +seed   admitted per kcycle   median   p99   max   over 26 cycles
    1       997.3                 49       49    52    2,977
    2       999.7                 49       55    55    2,986
    3       997.0                 49       50    50    2,986
    4       998.0                 46       54    54    2,980

A lane that gets two queries close together delays the second by a slot, and since results leave
in order at one a cycle the delay is never made up: every later result carries it. Holding the
west port to keep 26 cycles would cost the sustained rate of one lookup a cycle. The requirement
is therefore met only on the lane-balanced stream and missed on hashed traffic. It stands as a
project row in ``signoff/pending`` and in the README, and design review item R1 says that the
reading of the 26 cycles as the pipeline latency awaits the customer. The release 1.3 RTL gives
the same figures on these streams, since no fetch is made.

The layouts
-----------

The lane, built again from the unchanged netlist, has release 1.0's GDS (SHA-256
``656b6766616b...``) and the same picture pixel for pixel. The top and the ECO revision were built
by ``make top-gds`` and ``make eco-gds`` at ``THREADS=8``, in 4 and 2 minutes. No step needed a
change. The top's global route has no gcell edge over the adjusted capacity in the strips or the
channel (``make checks``). The ECO revision's fetch stage reported one track over the adjusted
capacity somewhere on the die and none over the real tracks::

    eco fetch: 1 tracks over the adjusted capacity at global route, 0 edges over the real tracks
    eco fetch: cells added 20, moved 191, resized 62, removed 229; nets routed again 491
    eco SS: worst hold -24.099 ps, 42 cells added, 83 nets routed again
    eco SS: routed worst hold 6.082 ps
    eco FF: worst hold 2.654 ps, no miss, database unchanged

Hold buffers by class (``make checks-hold-buffers``, and for the ECO revision the same with
``TOP_FINAL_DB=build/bikaner_idx_eco/18_final.odb``):

============================================  =====  ====  ========  ==========  =====
Top, final database                           scan   SRAM  crossing  functional  total
============================================  =====  ====  ========  ==========  =====
release 1.3 base                              186    180   19        281         666
release 1.3 ECO revision                      186    180   19        272         657
release 1.4 base                              250    196   14        333         793
release 1.4 ECO revision                      250    196   14        309         769
============================================  =====  ====  ========  ==========  =====

The new netlist placed differently, and the repair after the clock tree padded more scan and
functional ends. Nothing in the flow was changed to bring the count back. The crossings between
the two clocks (``make checks-crossing``, extracted wires, ps):

======  ========================  ========================  ========================  ========================
Corner  ``clk_reg`` to ``clk``    ``clk_reg`` to ``clk``    ``clk`` to ``clk_reg``    ``clk`` to ``clk_reg``
        hold                      setup                     hold                      setup
======  ========================  ========================  ========================  ========================
SS      +113.7                    +82.1                     +60.3                     +313.9
FF      +42.0                     +478.2                    +17.1                     +616.0
======  ========================  ========================  ========================  ========================

These are the base's; the integration notes give both revisions' and the skew between the two
clock pins that they allow.

``make checks`` passed on the base: flat timing +43.2 ps setup at SS and +6.3 ps hold at FF in
both modes, scan shift through all chains of both levels, the four-state run, the targets (SLVT
7.2% at the top, 1.8% in the lane, outline ratio 1.6000, channels 9.96 um) and the overflow.
``make eco-checks`` passed on the ECO revision: flat timing +41.5 ps setup at SS and +7.2 ps hold
at FF, SLVT 7.3%, the query and result budgets of 520 and 550 ps, and no edge over the adjusted
capacity in the strips or the channel at the fetch stage's global route. Both ran in the same
build while the sign-off runs below were going on.

The record runs
---------------

The sign-off runs judged the build above, in the working tree at a9b5a18, after ``make handoff``
had written the hand-off from the same layouts. The lane's run started first, at 11:51 UTC with
``-j 8``, and the base's and the ECO revision's followed at 12:03 UTC with ``-j 4`` each, side by
side, each in its own folder under ``build/signoff/``. The top's ``levels`` check, which needs the
lane's own passing run on the same GDS and RTL, comes after ``mutants`` and found it. All three
wrote ``runs/signoff.csv``, each its own rows::

    SIGNOFF PASS idx_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bikaner_idx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bikaner_idx-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's runs took 73 minutes each, and their last groups to end were ``mutants`` (after 64
minutes) and ``drc`` (after 73). Main figures
(``build/signoff/<level>/report.json``):

==============================  =============  =============  ===============
Figure                          ``idx_lane``   base top       ECO revision
==============================  =============  =============  ===============
setup slack, func SS            +65.1 ps       +46.1 ps       +45.9 ps
hold slack, worst corner        +15.0 ps FF    +7.3 ps FF     +10.8 ps FF
placed cells                    24,486         43,406         43,239
synthesized cells               21,080         34,044         34,044
power on the workload, TT       28.0 mW        148.2 mW       148.3 mW
static IR drop                  0.14%          1.25%          1.25%
mutants caught                  27 of 30       29 of 30       29 of 30
cells changed against the base  --             --             559 (goal 4,127)
==============================  =============  =============  ===============

The lane's figures equal release 1.3's, as its layout does. The bench figures of the top's runs,
at sign-off's seed: ``lookups_per_kcycle`` 995.6, ``cold_lookups_per_kcycle`` 959.5,
``admitted_per_kcycle`` 995.8, loaded latency median 378, p99 408 and max 414 cycles,
``latency_cycles`` 25, ``seven_latency_cycles`` 36, ``hashed_latency_median_cycles`` 48,
``hashed_latency_max_cycles`` 49 (2,988 of 3,000 results over 26 cycles),
``held_refetch_cases`` 8, ``grant_order_cases`` 29, ``lookups_per_kcycle_rt150`` 881.5 and
``core_reset_first_result_cycles`` 209. Mutant survivors: in the top 15 only (``u_lane1.scan_out[2]``,
a lane's scan output that the bench cannot see), in both revisions; in the lane 8, 15 and 28,
and 91 among the control mutants, as in release 1.0.

Rows top-r13 and eco-r6 of the run table carry these slacks, the placed cells and the hold
buffers by class.

``make top-latency`` and ``make eco-latency`` ran the ``latency`` and ``seven`` runs on the final
netlists with ``BENCH PASS``, 25 and 36 cycles on both revisions.

Port hold as sign-off judges it
-------------------------------

``make port-gap`` sets the layout tool's worst port slack of each group against sign-off's, on
the record's layouts (gap = layout tool less sign-off, ps). Input hold, which the routed ECO
stage's 10 ps port hold margin covers:

============  ===========  ===========  ===========  ===========
Group         Base SS      Base FF      ECO SS       ECO FF
============  ===========  ===========  ===========  ===========
``query_*``   -0.9         +2.0         +0.0         +1.2
``result_*``  -5.3         -0.9         -7.2         -1.9
``fetch_*``   -1.0         +1.6         -0.9         -1.2
``cfg_*``     +2.3         +2.5         +1.9         +2.6
============  ===========  ===========  ===========  ===========

Sign-off reads at most 2.6 ps less input hold than the layout tool, and 4.7 to 33.7 ps more
hold at every output group. The input setup gap is at most +6.9 ps. The target's base half had
never run from make: its layout-tool session was given an empty settings override, and the
recipe stopped at the test that chose it (commit 9d7b26c mends both).

Hand-off
--------

``make handoff`` wrote 51 files in ``build/handoff`` before the sign-off runs, and the port slacks
of the written SDC agree with the project's (``handoff sdc: PASS``). The views were written at
3af6a2a and aa2cbf6, whose layouts and flow equal a9b5a18's. Checksums (SHA-256, first 12
digits)::

    base/bikaner_idx.gds        c8a4f0a9333d...
    eco/bikaner_idx.gds         a3915fae9076...
    idx_lane/idx_lane.gds       656b6766616b...

Release bars
------------

The lane's bar (``signoff run --release``, its own output folder) ran after the lane's record and
passed::

    PASS  record       48 of 48 items passed, 0 s
    SIGNOFF PASS idx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

An earlier start of it beside the two top runs was stopped after four minutes, when the three
runs and two quick timing runs of our own left 4 GB of memory free; it was started again once
the top runs had passed their memory peak. The base's and the ECO revision's bars started at
13:21 UTC, after their records, side by side, and both passed at 14:29 UTC::

    PASS  record       60 of 60 items passed, 0 s
    SIGNOFF PASS bikaner_idx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       61 of 61 items passed, 0 s
    SIGNOFF PASS bikaner_idx-eco: 31 passed; not applicable: antenna, rebuilt, faults

CI
--

``.ci/run`` on a clean checkout of 8645b97 (a9b5a18 with the new pictures and integration notes)
with an empty home folder passed all eight steps in
1,207 s (20 min), beside the two top sign-off runs: model test 14 s, cases 39 s, sign-off's
lock, design, bench, coverage and mutants on the top 653 s, the same on the lane 108 s, the lane
flow 51 s, the early runs 115 s (lane) and 221 s (top), and the top floorplan check 1 s. A
second run on a clean checkout of 9663cac (the release with its records), with nothing else
running, passed all eight steps in 1,194 s.

Not run, and open
-----------------

* The latency of 26 cycles is missed on uniformly hashed traffic (see Latency on hashed
  traffic), listed in ``signoff/pending``.
* ``held_refetch`` leaves out a refetch that becomes ready one or two cycles around a
  handshake, and two of its trials are timed against the present re-injection delay.
* Hold buffers grew from 666 to 793 on the base with the new netlist's placement.
* Stream 301 of the workload's mix stays at 988.5 lookups per thousand cycles; the change that
  would raise it is deferred (design review N6).
* The flat check's port slacks are not sign-off's.
