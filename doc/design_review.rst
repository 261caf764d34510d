Design review
=============

The plan was reviewed against the requirements before any design work, by reviewers who had no
part in it. Each finding below comes with the case that fails. R1 to R13 are the findings on the
first plan. S1 to S5 are the findings of a second review of the changed plan, whose fixes are
part of the interface specification. M1 and M2 were found by measurement on the built design. W1 to W5 are the findings of a third review, of
the widened sequence window (specification, section Reorder buffer). Bench runs are named as the testbench names them, and the
protocol models are the Murphi models run by ``make model``. G1 to G3 are the findings of a fourth review, of the
refetch-first grant order (specification, section Full-key path), which release 1.2 builds. V1 to V4
are the findings of the review of release 1.1. L1 to L10 are the findings of a fifth review, of
freeing the fetch ID at the last response beat, which saw only the requirements, the two
specifications and the planned change. Release 1.2 does not build that change. N1 to N6 are the
findings of the review of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Seven queries in a row hash to lane 0 (1 in 4,096). The seventh waits 12 cycles for a slot
       and leaves 36 cycles after its handshake, and in-order return passes the delay on. The
       first plan also counted 23 cycles where handshake to handshake is 24.
     - high
     - Latency is counted handshake to handshake (24 planned). The 26 cycles are read as the
       pipeline latency: 24 cycles isolated, 25 on a lane-balanced stream, 36 for the seventh of
       seven in a row to one lane, and on uniformly hashed fetch-free traffic offered one a cycle
       a median of 48 and a maximum of 49 (bench run ``hashed_latency`` in the top's sign-off
       run; median 46 to 49 at other seeds). That reading awaits the customer's decision, and
       until then the requirement is listed as missed on uniformly hashed traffic. Gating the
       west port to hold every query to 26 cycles gives at most 0.84 lookups a cycle, so it is
       not done, and the loaded distribution is reported instead.
     - latency (assertion on every result), seven, hashed_latency, workload (loaded p99 and
       maximum)
   * - R2
     - A core reset clears the fetch table with eight reads outstanding. A new park reuses ID 0,
       and the stale response on ID 0 is taken as its data, giving a wrong leaf with status found.
     - high
     - A core reset alone orphans outstanding IDs. An orphaned ID is reused only after its
       response has been dropped. Only both resets together clear the table.
     - core_reset, protocol models
   * - R3
     - Every root visit is undecided. Four lanes send up to 4/3 parks a cycle into receivers that
       the single-port park SRAM drains at one a cycle, an entry is overwritten, and the lost
       query stops the west port for good.
     - high
     - Park credits for each lane's receiver, and a lane without one repeats the pass. Receiver
       writes take the park SRAM ahead of the fetch master's reads.
     - flood, RTL assertion that no receiver is overwritten, protocol models
   * - R4
     - A query parks on a node, and the host commits a new version of that node before the fetch
       returns. The resolved child is applied to the new node and a wrong leaf goes out.
     - high
     - Lanes count node writes and a park carries the count of its read. A stale re-injection
       restarts from the root. The host's update order is specified.
     - update, protocol models
   * - R5
     - A reset asserts while ``query_ready`` is still high, so the handshake completes at the next
       edge and the query is lost. On ``clk_reg`` a write is accepted and never answered. A commit
       caught by a reset hangs or writes a half-zero node.
     - high
     - Boundary readies and valids are gated by the raw reset pin. A commit cut by a core reset is
       sent again after the release. The core side copies the whole line before sending.
     - core_reset, reg_reset (reset with a transfer pending, commit with each reset)
   * - R6
     - Two adjacent undecided separators with the key above both. Fetching one at a time made the
       other undecided again, for ever.
     - high
     - Sorted order decides. The undecided run lo to hi-1 is fetched as one burst and resolved to
       a child.
     - directed, reference model
   * - R7
     - Separators that share a long prefix leave every key undecided. Single-beat fetches took up
       to ``SEPARATORS`` round trips for one visit.
     - high
     - A fetch is one INCR burst of the undecided run, and resolve counts the separators at most
       the key.
     - directed, workload
   * - R8
     - Structured keys under a zero predecessor for separator 0 leave unknown bytes, so every key
       reaching the node is undecided.
     - high
     - Separator 0 is encoded against the node's lower fence, which the lane carries with each
       query (12 bits). Replacing the rebuild by position compares was not adopted, because the
       requirements name the rebuild and the 128-bit compares.
     - directed (structured keys decided with no fetch)
   * - R9
     - At 2% of visits the engine needs 0.061 fetches a cycle. Eight IDs carry that only below
       about 130 cycles of round trip, and a fetch over about 210 cycles stops admission. The plan
       named no round trip.
     - medium
     - The specification states the 100-cycle round trip of the sustained workload and derives
       both limits.
     - workload (100 cycles), slow_fetch (150 cycles, derived 0.87 lookups a cycle)
   * - R10
     - With one feed point per bump at 50 um pitch, the top's static drop comes to 1.6 to 3.6%,
       over its 1.5% share.
     - high
     - Bumps at 40 um pitch on each rail, sites over every SRAM column, each bump modelled as
       points across its pad. A first IR run at each level confirms the split.
     - sign-off IR check at both levels
   * - R11
     - Sized at 54% of the synthesized netlist, the lane reaches 56 to 60% once hold buffers,
       taps and the tree are added, after its outline is frozen.
     - medium
     - 54% applies to the routed lane, and the outline is sized from the first routed lane
       (about 14,700 um2).
     - own utilization script on the placed and routed lane, sign-off utilization
   * - R12
     - 8 um strips carry the result and park wires of two lanes on M4 and M6, close to 80% of the
       tracks before repeater rails and strap vias.
     - medium
     - Strips of about 12 um. The AXI4-Lite pins and ``idx_cfg`` are placed so they add no
       east-west wiring there.
     - top global route, overflow by layer over the strips
   * - R13
     - ``clk_reg`` clocks about 1,000 flops and arrives at least 150 ps before ``clk``. Each of the
       770 bits crossing on the same edge misses hold by 50 to 70 ps at SS and FF.
     - medium
     - The ``clk_reg`` tree gets a root delay that brings ``idx_cfg`` within about 30 ps of the
       mean ``clk`` arrival, checked at SS and FF.
     - routed timing, hold on ``clk_reg`` to ``clk`` paths and their hold buffer count
   * - S1
     - A 4-bit node-write count wraps after 16 commits, which can pass in about 128 cycles on the
       re-injection bus. A query parked longer than that sees an equal count and its stale
       re-injection passes the check.
     - high
     - The count is 18 bits in the lane, the park message and the re-injection message. It fits
       the three re-injection beats and the 256-bit park entry.
     - update (more than 16 commits to one lane while a query is parked)
   * - S2
     - A reset asserted asynchronously into synchronously reset flops reaches the write enable
       and address flops of a node SRAM in different cycles, so a core reset can write into a
       retained node.
     - high
     - Each domain synchronizes assertion as well as release (two flops with asynchronous clear,
       then a retiming flop). Functional flops, lanes and SRAM controls use that reset. Only the
       boundary handshake gating uses the raw pin.
     - core_reset (lookups on the retained trees after the reset), sign-off crossing check
   * - S3
     - A core reset withdrew a pending ``fetch_arvalid``, which AXI4 forbids, and the ID of a
       request accepted during the reset could be lost.
     - high
     - The read-address register and the ID table are outside the core-only reset and are
       cleared only by both resets together. A pending request stays until accepted, and its
       ID is then orphaned.
     - core_reset (reset with a request held by ``fetch_arready`` low), protocol models
   * - S4
     - A steady stream of node writes to one lane can restart a parked query for ever.
     - medium
     - Once a query has restarted, commits to its lane are held until its result enters the
       reorder buffer (``STATUS`` bits 7:4).
     - update (steady commit stream to one lane)
   * - S5
     - Holding a park reservation until the result leaves the east port keeps it about 130
       cycles at a 100-cycle round trip, because results wait behind the latest fetch. 64
       reservations then allow about (64 + 16) / 146 = 0.55 lookups a cycle.
     - high
     - The reservation is released when the final result is written into the reorder buffer
       (about 32 cycles on average). Only the sequence number is held until the east
       handshake.
     - workload (at least 0.99 lookups a cycle), slow_fetch
   * - M1
     - The plan's rate derivation assumes one fetch a query. On the sustained workload, 19 of
       4,000 queries need two fetches and one needs three. Each spends 250 to 400 cycles in
       flight, the other sequence numbers run out behind it, and the west port closes. A
       quarter of the fetches also wait for one of the eight IDs. Measured: 895.8 lookups per
       1,000 cycles.
     - high
     - The top's own cycles per fetch were cut from 22 to 12 (908.0), and the lane's stale check on the
       arriving beat saves one cycle a re-injection (911.4). A larger sequence window or more fetch IDs would change the interface
       and the reorder memories, so the figure stays open in the sign-off list.
     - workload (``lookups_per_kcycle``), run record ``top-fetch-path``
   * - W1
     - Results leave in order, one a cycle, so a query that waits D cycles leaves a gap of about
       D - 24 cycles at the east port that is never made up. The workload's three-fetch query
       (D about 363) lies inside the counted interval, so ``lookups_per_kcycle`` stays below 990
       with any window.
     - high
     - The figure is kept as it is measured. The bench also reports the west port's rate
       (``admitted_per_kcycle``), and the specification gives the bound on both.
     - workload and slow_fetch (both figures), run record ``top-rate-window``
   * - W2
     - Three results share a row. A slot-0 write of the whole word after a slot-1 write loses
       slot 1, and a row written at the edge at which it is read for the head returns unknown
       data for the head.
     - high
     - Every write uses the register file's bit mask, and a queue head is never written in a
       cycle in which its row is read. The project's register-file model applies the mask and
       returns unknown data on a collision.
     - window (at least 380 in flight, wraps, random ``result_ready``, no unknown result bit),
       reorder protocol model
   * - W3
     - The leaf address (lane select, 0 to 31 bit shift, 44-bit add) after a register-file read
       of about 240 ps does not fit in one cycle at SS.
     - high
     - The address logic starts from a register, or meets the path with 100 ps to spare at
       synthesis.
     - synthesis and sign-off timing of the top
   * - W4
     - It was not stated in which cycle the leaf registers apply to a waiting result, and a
       register reset alone now reaches up to 383 results that wait in the buffer.
     - medium
     - The address is formed once, as the result leaves the buffer or the bypass, and the skid
       buffer keeps it. The interface specification says which results a register reset alone
       reaches.
     - window (leaf registers changed and a register reset while results wait), reg_reset
   * - W5
     - The 9-bit sequence number adds a pin to each lane's west edge and a wire to each strip,
       so the frozen lanes, both revisions of the top and their sign-off runs are out of date.
     - low
     - The lanes, the top and the ECO revision are rebuilt and signed off again, and the pin
       counts are updated in the floorplan tables.
     - floorplan check, the sign-off runs of every level
   * - M2
     - The workload offered 4,000 queries to an idle engine and counted 3,200 results. The loaded
       latency builds up from 24 cycles to about 380 once at the start, and in-order return
       leaves that build-up as a gap at the east port (about 150 cycles among the counted
       results). The figure, 954.9 against 994.7 admitted, measured the run's length and not
       the sustained rate.
     - high
     - The workload offers 40,000 queries of the same stream, whose first 4,000 are the old
       case, and counts from the 10% to the 90% result as before (991.3). The first 4,000 are
       reported as ``cold_lookups_per_kcycle`` (954.9).
     - workload (``lookups_per_kcycle``, ``cold_lookups_per_kcycle``), run record
       ``workload-length``
   * - G1
     - The offer register takes a first fetch while every ID is busy (or while ``fetch_arready``
       is low). A refetch of the head query queued ten cycles later waits until that first fetch
       is granted, so it loses one ID interval (about 12 cycles at a 100-cycle round trip), and
       the rule "the oldest queued refetch is offered" does not predict the AR order.
     - high
     - The choice is made again every cycle until the grant (release 1.2, run record
       ``top-grant-rtl``, where holding the offer instead read lower on all five streams). No
       fetch is granted or taken by the direct path while the operand stage or the AR register
       holds a request, so a request held by ``fetch_arready`` low keeps the next one in the
       FIFOs, and its ID is chosen as it moves into the operand stage.
     - the park buffer's assertion ``fetch_queue_refetch_first``, seen to fail on a mutated copy
       (``make grant-assertions``), and since release 1.3 the bench run ``grant_order``, which
       checks the order from the ports (see V4)
   * - G2
     - A refetch of a younger query passes the head query's first fetch (the head parks its
       third-level first fetch late after hash conflicts while a younger query's refetch is
       queued), and within the refetch class a younger query's fetch written earlier passes the
       head's. The classes stand in for age only on average.
     - medium
     - Open. Granting first any queued entry whose sequence number is the reorder head's
       needs a 64-entry compare of sequence numbers copied into flops; the window model is to
       bound it against refetch first before it is chosen.
     - not yet: window model on the five streams
   * - G3
     - The 40,000-query figure of 991.3 leaves 42 cycles over 32,000 counted results, and one
       rise of the head latency 42 cycles above its earlier maximum fails the goal. The plan
       gave no bench measurement of the change, only the model (991.5 worst).
     - medium
     - Measured on the built RTL of release 1.2: the workload run reads 995.7 (991.3 before) and
       the worst stream 988.6 (982.0 before), so one stream of five stays below 990. The goal is
       judged on the bench's stream.
     - the workload run and the four other streams of ``model/gen_cases.py --workload-stream``
       (run record ``release-1.2``)
   * - V1
     - The ``clk_reg`` to ``clk`` crossing carried 383 hold buffers in release 1.1 against 9 in
       release 1.0, and kept +103.8 ps of hold at SS and +35.2 ps at FF.
     - medium
     - The repair after the tree (functional mode, FF) padded them. The root delay of ``clk_reg``
       balanced the mean arrivals (+11.0 ps at FF on the new RTL), but the node-write line
       registers stood up to 25 ps after their configuration words, so 10 ends were under the
       15 ps margin, and the repair then padded 305 ends. The root delay now goes in until the
       worst crossing end has the margin at FF (one buffer more).
     - top layout, ``reports/*.hold_buffers.txt`` at the repair and final stages, and sign-off's
       hold check (run record ``release-1.2``)
   * - V2
     - The workload clears 990 by 1.3 with arrival order, and streams 301 and 401 miss it.
     - medium
     - Refetch-first grant built (G1 to G3). Freeing the ID at the last beat is not built (L1 to
       L10).
     - workload and four other streams (run record ``release-1.2``)
   * - V3
     - The integration notes gave release 1.0's clock insertion, port slacks and IR drop.
     - low
     - The notes give the figures of the hand-off views of release 1.2's record build.
     - ``make handoff`` in the record build
   * - V4
     - Top mutant 96 survives, and G1's grant-order sweep is not written. A check from the ports is
       possible: with the queries of one lane all parking at their first pass, the park order is
       their admission order, so the bench can hold the IDs busy, free one in a swept cycle as a
       park arrives, and check the order of the read addresses.
     - medium
     - Left open in release 1.2, whose bench was held at release 1.1. Release 1.3 writes the
       sweep as the bench run ``grant_order`` (25 release offsets and four refetch trials, with
       ``fetch_araddr`` checked against the grant rule). It catches the same mutant (numbered 97
       in the top's later lists) and fails at offsets -4 and -3 on a mutated copy (see N4).
     - ``grant_order``, and ``make grant-assertions`` for the assertions
   * - L1
     - A freed ID is granted again while resolve still forms the re-injection or result from its
       table row, so the new grant overwrites key, sequence number and write count. The results
       are wrong leaves, a sequence number in flight twice and one lost (the east port stops), a
       lost restarted flag (a commit held for ever) and the refetch bit set on the wrong query.
     - high
     - Not built. The fix is an outcome store in resolve, written from the last beat, with the ID
       freed in the cycle of that copy.
     - none, change not built
   * - L2
     - The burst's running state (separator count, error flag, fence) races the new burst on the
       same ID, which AXI4 allows three cycles after the old last beat.
     - high
     - Not built. The last beat's update goes to the outcome store only, the grant clears the
       running state, and no request goes out before its row is written.
     - none, change not built
   * - L3
     - An outcome store of one entry holds ``fetch_rready`` low for every ID while one
       re-injection waits, and the model's 994.0 assumes neither the store nor that stall.
     - medium
     - Not built. A store of two entries leaving in any order, the rule written into Flow
       control, and the window model run again with the copy point and the stall.
     - none, change not built
   * - L4
     - A row held for resolve in the ID table outlives a core reset, and after enough resets no
       row is left.
     - high
     - Not built. The store stays in the core domain, so that a core reset clears it.
     - none, change not built
   * - L5
     - More IDs are orphaned by a core reset just after a last beat, so ``DROPPED_COUNT`` moves.
     - medium
     - Not built. The bench predicts dropped responses from the ports.
     - none, change not built
   * - L6
     - ``FETCH_ERROR_COUNT`` and ``STATUS`` idle must not move to the ID's release.
     - medium
     - Not built. Count errors where the result is formed, and let idle include the store.
     - none, change not built
   * - L7
     - The interface's rule that a fetch never passes a park already written no longer holds with
       refetch first.
     - low
     - The interface specification states the built order (section Where requests meet).
     - interface specification
   * - L8
     - The change needs the protocol models extended and run before the RTL, and a rebuild of every
       level.
     - medium
     - Not built.
     - none, change not built
   * - L9
     - A release taken from the pins must pass the ID pick, the class choice and a 256-bit row
       write in about 470 ps.
     - low
     - Not built. Free from the input register.
     - none, change not built
   * - L10
     - The specification said the three-fetch query bounds the workload's figure below 990, which
       the 40,000-query figures contradict.
     - low
     - The sentence now speaks of the 4,000-query workload, where it held (specification,
       section Reorder buffer).
     - specification
   * - N1
     - On release 1.2's layout (d620259) 2 gcell edges of the north strip are over the adjusted
       capacity, so ``make checks`` fails on the project's own overflow target. The north lanes'
       park outputs run east along the strip's inner rows over the north-east lane and turn into
       the east column at its corner, and placement packed park receivers and repeaters there
       (482 cells in an 18 um square).
     - high
     - Soft placement keep-outs along the outer strip of both eastern lanes (``u_lane1`` north,
       ``u_lane3`` south) and round their corners (``flow/top/regions.tcl``, settings
       ``corner_lanes`` and ``corner_reach``). A keep-out over the north edge's last 46 um alone
       moved the overflow 45 um west, and with the north one alone the south strip overflowed at
       the south-east corner in one of two builds. The repair on global routes leaves the
       crossings between ``clk`` and ``clk_reg`` out, because its estimate put the ``clk``
       registers 26 ps later at FF than the clock tree's estimate and 41 ps later than the
       extracted wires, and with the north edge covered it had padded 210 crossing ends.
     - global route figures of release 1.3's record run, ``make checks`` (checks-overflow), and
       ``make top-check`` in CI (``checks/top_floorplan_check.tcl`` on the placed top)
   * - N2
     - Sign-off read -6.0 ps of hold at SS on ``fetch_rdata[122]`` of the ECO revision on the
       branch layout, where the ECO's hold stage read +1.4 ps and ``make eco-checks`` +2.6 ps.
     - high
     - The routed ECO stage of both revisions (``flow/top/eco.tcl``) pads the registers behind
       input pins to the SDC's hold uncertainty plus a port hold margin (setting
       ``port_hold_margin``, 10 ps). It judges hold again on the database it routed and saved,
       and runs once more when that misses (``flow/top.mk``, ``eco/eco.mk``). The gap between the
       layout tool's port slacks and sign-off's is measured by ``checks/port_slacks.tcl`` and
       ``checks/port_gap.py``.
     - the record run's slack check, and the port-gap table (run record ``release-1.3``)
   * - N3
     - ``make handoff`` ran layout targets again and rewrote ``final.def`` while a sign-off run
       read it.
     - medium
     - Hand-off reads the finished build, checks its inputs and writes only below
       ``build/handoff/``. ``final.def`` and ``final.gds`` are copied only when they changed
       (commits 27b50ab and 3e63360).
     - the order of ``make signoff`` (layouts, hand-off, then the sign-off runs)
   * - N4
     - The fetch order was not tested at the ports (with V4 and G1). The top's mutant 97
       (``!queue_any`` stuck at 1 in the direct path of ``rtl/idx_fetch.sv``) survived, and
       ``fetch_queue_no_overflow`` had never been seen to fail.
     - medium
     - New bench runs ``grant_order`` and ``park_full`` (all 64 park entries filled, the west
       port stalled for 400 cycles and recovered, all 512 queries answered), run after ``flood``
       with ``+then`` (commit fbb4b36). ``grant_order`` catches mutant 97. Fault
       ``write_past_full`` in ``checks/grant_mutants`` makes ``fetch_queue_no_overflow`` fail, so
       all 11 grant assertions are seen to fail (commit b5d7446). ``+seed`` now seeds every
       generator.
     - ``grant_order``, ``park_full``, ``make grant-assertions``, and sign-off's mutants at
       fbb4b36 (29 of 30 caught at the top, the survivor being 15, ``u_lane1.scan_out[2]``)
   * - N5
     - The README's status, a repeated heading, and citations of commits that are not in the
       repository.
     - low
     - Corrected in the documents of release 1.3.
     - none, documents only
   * - N6
     - Stream 301 reads 988.6 lookups per 1,000 cycles, below 990.
     - medium (deferred)
     - Not in release 1.3. The next step is freeing the fetch ID at the last beat, with the
       outcome store in resolve that L1, L2 and L4 call for.
     - none, change not built
