Bikaner-IDX integration notes
=============================

Bikaner-IDX is delivered to the chip as one hard block, ``bikaner_idx``, with four lane
partitions (``idx_lane``) inside it. The outline is 419.472 x 262.17 um. The block routes its
signals up to M7 and carries its power mesh on M8 and M9, which the chip reaches through bumps
over the block. Queries enter on the west edge, results leave on the east edge, and the fetch
and configuration ports sit on the north edge. The ECO revision moves the fetch port to the
south edge. The ports and registers are specified in the Bikaner-IDX interface specification,
and the design itself in the Bikaner-IDX specification.

Every figure below that was measured names its run. The layout figures (clock insertion and
balance, the skew allowed between the two clock pins, port timing, pins and the ECO revision's
changes and slacks) come from the record build of release 1.4 (commit a9b5a18). That build ran
the steps of ``make signoff`` one by one in the working tree, from an empty build folder, and then
the sign-off runs of the lane, the base revision and the ECO revision side by side. The clock
insertion was read from its final databases by ``flow/clock_insertion.tcl``, the clock balance
from each revision's ``reports/18_final.clocks.txt``, and the skew allowed between the clock pins
from ``make checks-crossing`` on each final database. The port slacks come from its hand-off step
(``make handoff``, one timing session a corner, with the comparison in ``build/handoff.log``),
and the SDC example, the pins and the timers' readings from the files of its hand-off folder.
The views name commit aa2cbf6 in their first line and ``MANIFEST.txt`` names 3af6a2a, because
those were the last commits when each was written. The commits between them and a9b5a18 change
the testbench, the checks and documents, and no file that the layout or the hand-off reads.

IR drop, power, the sign-off results and the testbench's figures come from the sign-off runs of
that build (``build/signoff/<level>/report.json``), which all ended ``SIGNOFF PASS``.

Release 1.4 changes the fetch master, which now takes a request into its operand stage only while
the AR register is empty. The rule that this gives at the port is in the interface specification,
section Fetch port. The top's layout was rebuilt on the new RTL, so its figures have moved since
release 1.3, whose own are in the release 1.3 run record. The constraints, the layout scripts and
the outline are those of release 1.3, and the lane is release 1.0's layout (its GDS has the same
SHA-256, ``656b6766616b...``). Release 1.1's sign-off figures of each level are in
``runs/release-1.1.rst``.

The section Performance gives the testbench's figures on the RTL of release 1.4, as the top's
sign-off run in that build measured them. The times to the first result after a core reset
(section Resets) were measured on the RTL of release 1.1 at several initial states. The top's
sign-off run of release 1.4 gave 209 cycles at its own seed.

Views
-----

Two revisions are delivered, the base revision and the ECO revision. ``make handoff`` writes
them to ``build/handoff/``, with a folder for each revision of the top (``base``, ``eco``) and
one for the lane (``idx_lane``), which both revisions share. Every view can be read without the
project's tools.

=====================  =========================================================================
View                   Contents
=====================  =========================================================================
GDS                    the whole block with its lanes merged in (SRAMs as the kit's black boxes)
LEF                    abstract of ``bikaner_idx`` with pins, routing blockages to M7 and the
                       M9 supply straps as pins
Liberty                timing models of the block at SS, TT and FF, one corner a session, from
                       the constraints without the port driving cell
Verilog netlist        routed netlist of the top and of ``idx_lane``, with scan
SPEF                   parasitics of the routed top and lane, one file a corner
SDC                    stand-alone constraints for the ``func`` and ``scan_shift`` modes, one
                       file a mode and corner (see Port timing)
pin order              signal pins of each edge in order, with layer and position
                       (``bikaner_idx.pins.txt``)
ECO script             the scripts that turn the base database into the ECO revision
                       (``eco/script``)
=====================  =========================================================================

The first line of each view names its revision and the commit it was built from, for example
``/* bikaner_idx base revision at SS, from commit aa2cbf6f2a2d */``. The suffix
``-modified`` is added when ``rtl``, ``constraints``, ``flow``, ``eco`` or ``tools`` had
uncommitted changes at the time. GDS and SPEF have no room for a comment, so ``MANIFEST.txt``
lists every file with its revision, commit and SHA-256. The folder's ``README.rst`` names the
make target that writes each file.

The Liberty models and every slack quoted for the block rest in part on the SRAMs' typical-only
views (see SRAM models), so they are estimates on that account.

Clocks
------

=============  ==========  ============================  =========================================
Clock          Period      Pin                           Drives
=============  ==========  ============================  =========================================
``clk``        1.0 ns      west, M4, y = 131.100 um      both levels' datapaths, every lane flop
``clk_reg``    2.0 ns      north, M5, x = 345.420 um     ``idx_cfg`` only (810 flops)
either         10 ns       as above                      ``scan_shift`` mode, both clocks
=============  ==========  ============================  =========================================

``clk_reg`` must be a synchronous divide-by-two of ``clk`` from the chip's clock generator, with
rising edges aligned at the block's pins. The block's constraints define it as a clock generated
from ``clk`` on the ``clk_reg`` port, and the paths between the domains (about 770 bits) are
timed as synchronous single-cycle paths with no synchronizer. Any difference in arrival between
the two pins is therefore skew on these paths, which the chip's timing must include. The
uncertainty assumed inside the block is 30 ps for setup and 8 ps for hold.

A lag of the ``clk_reg`` pin behind the ``clk`` pin takes its amount from the hold slack of the
``clk`` to ``clk_reg`` paths and from the setup slack of the ``clk_reg`` to ``clk`` paths. A lead
takes it from the other two. The largest lag the released layouts allow is therefore the smaller
of the first two slacks, and the largest lead the smaller of the other two, taken over both
revisions. The block's 30 ps setup and 8 ps hold uncertainty are already inside these slacks, so
the figures below are what the chip's skew between the pins may use. The slacks were read by
``make checks-crossing`` on each revision's final database, on extracted wires.

======  ==========================  ===========================
Corner  Largest lag of ``clk_reg``  Largest lead of ``clk_reg``
======  ==========================  ===========================
SS      60.0 ps                     113.3 ps
FF      17.1 ps                     41.7 ps
======  ==========================  ===========================

Hold sets every figure, and the ECO revision is the tighter one, except for the lag at FF, where
both revisions give 17.1 ps. The base revision allows 60.3 and 113.7 ps at SS and a 42.0 ps lead
at FF. The setup slacks are much larger, at least 82.1 ps from ``clk_reg`` to ``clk`` and
290.6 ps the other way at SS, and 478.2 and 605.9 ps at FF.

The Liberty models' ``min_clock_tree_path`` and ``max_clock_tree_path`` tables give each clock's
own insertion, and they must not be used to balance the two pins against each other. Read midway
between the two tables at each pin's transition, the ``clk_reg`` insertion is longer than the
``clk`` insertion by 40.6 ps at FF and 93.6 ps at SS in the base revision's models (40.5 and
93.2 ps in the ECO revision's). A chip tree balanced on them would clock the ``clk_reg`` pin
earlier by that difference. At FF that lead leaves about 1 ps of the 41.7 ps allowed, before any
skew of the chip's own tree. The block builds the offset between its two trees itself (see
below), so the chip must deliver the two edges aligned at the pins.

Inside the block the ``clk_reg`` tree has a root delay that clocks ``idx_cfg`` after the
``clk`` registers it talks to. The two trees share no buffer, so with equal means the derates
would leave the ``clk_reg`` to ``clk`` paths short of hold at FF. The delay is added at the
clock tree stage until the worst of these paths has the repair's 15 ps hold margin at FF, and the
``clk`` tree comes out faster after routing than its estimate, so the offset grows. The hold
repair on global routes leaves these crossings out, because the global-route estimate puts the
``clk`` registers later at FF than both the clock tree's estimate and the extracted wires, and it
would pad ends that do not miss. The routed ECO stage, on extracted wires, pads any real miss. In
the base revision the configuration registers are clocked 40.1 ps after those neighbours at FF
and 88.3 ps after them at SS (the clock balance report of the final layout,
``reports/18_final.clocks.txt``), and the ECO revision is within 0.1 ps of that.

The clock insertion is the delay from the block's clock pin to the clock pins of its registers,
with the constraints' derates (5% early and late) and the input driven by ``BUFx2_ASAP7_75t_R``.
The table gives, in ps, the earliest and latest arrival over the top's own registers (8,457 on
``clk`` and 810 on ``clk_reg``, clock gates left out) and the mean of their early and late
arrivals. They were read by ``flow/clock_insertion.tcl`` on each final database with the
hand-off SPEF and the project's constraints, one corner a session. The lanes' registers are
clocked 11.0 to 11.2 ps after the top's mean at SS and 0.3 to 0.5 ps before it at FF in the two
revisions (the clock balance report). The Liberty models carry the insertion as
``min_clock_tree_path`` and ``max_clock_tree_path`` tables over the clock pin's transition.

======  ===========  ============================  ===========================
Corner  Clock        Base: earliest, mean, latest  ECO: earliest, mean, latest
======  ===========  ============================  ===========================
SS      ``clk``      328.7, 367.8, 414.8           329.0, 368.1, 416.3
SS      ``clk_reg``  428.3, 460.9, 493.7           428.0, 460.6, 493.4
TT      ``clk``      251.4, 281.3, 318.9           251.6, 281.5, 318.7
TT      ``clk_reg``  319.2, 343.0, 367.4           318.9, 342.8, 367.2
FF      ``clk``      206.4, 232.4, 270.3           206.4, 232.5, 270.0
FF      ``clk_reg``  254.6, 273.9, 293.5           254.4, 273.7, 293.4
======  ===========  ============================  ===========================

Resets
------

``rst_n`` resets the core domain and ``rst_reg_n`` the register domain. Both are active low and
may be asserted and released at any time with respect to the clocks. Each is synchronized inside
the block by two flops with asynchronous clear and a retiming flop, so assertion and release both
reach the functional flops on a clock edge. Assertion takes effect at the first rising edge of
the domain's clock after the pin falls and release at the third rising edge after it rises. A
reset pulse must therefore last at least three rising edges of its own clock, with that clock
running. ``rst_reg_n`` is also synchronized into the core domain, where it clears the status
counters.

The boundary handshake outputs of each domain come straight from registers. They stay as they
were up to the first rising edge of the domain's clock after the pin falls, fall just after it,
and stay low until the synchronized reset is released. A transfer taken at that first edge is
really taken by the port and then dropped by the reset (a query gets no result, a result counts,
a fetch beat counts as delivered, and a configuration transfer gets no response). No output
depends combinationally on an input, so the Liberty models have no arc from a reset pin to an
output. The functional constraints bound the raw reset pins to 1100 ps from the pin, and they
reach only the clears of the synchronizer flops. At power-up the fetch memory must be reset with
both domains, because a request taken at the edge where both resets take effect is lost with the
ID table.
In test mode each synchronized reset follows its pin, so in scan the reset pins act as ordinary
inputs of their domains, and the scan-shift constraints time them with their domains' input
delays at the 10 ns shift period.

At power-up both resets must be low together for at least three rising edges of ``clk_reg`` (six
of ``clk``), because only a reset of both domains together clears the fetch ID table. They may
then be released in either order. The retiming flops whose output clears the handshake registers
have no reset, so until the first rising edge of each clock after power-up, that domain's
handshake outputs (``query_ready``, ``result_valid``, ``fetch_arvalid`` with its fields and
``fetch_rready`` on ``clk``, and ``cfg_awready``, ``cfg_wready``, ``cfg_arready``, ``cfg_bvalid``
and ``cfg_rvalid`` on ``clk_reg``) hold their power-on state. A partner that is ready at that
edge would complete a transfer, such as a write response with no write or a query that is taken
and dropped. The query source, the result sink and the configuration master must therefore
present and take nothing before that edge, as the fetch memory must already be in reset. The node
SRAMs hold no tree after power-up, so the host must commit every node that a lookup can reach
before it sends queries (a lane without a tree gets a root whose count field is 15, which answers
every lookup with status empty tree).

=======================  =========================================  ===============================
Reset                    Cleared                                    Kept
=======================  =========================================  ===============================
``rst_n`` alone          queries in flight (dropped without a       node SRAMs, every register,
                         result), lanes, park and reorder buffers,  status counters, fetch
                         sequence numbers, credits                  read-address register and ID
                                                                    table
``rst_reg_n`` alone      registers, node staging, status counters,  lookups in flight, node SRAMs,
                         AXI4-Lite transfers in progress            a commit already copied
both together            everything except the node SRAMs
=======================  =========================================  ===============================

During a core reset alone the block still presents a fetch request that was pending when the
reset came, until ``fetch_arready`` takes it, because AXI4 does not allow it to be withdrawn. The
fetch port must therefore stay live through a core reset of the block. Every ID whose request is
presented or outstanding at the release is marked orphaned, and its response is taken and dropped
after the release. A node commit in progress is held off and, unless it is answered at the start
of the reset, sent to the lane again after the release. During a register reset alone lookups go
on, results formed during and after it use zero bases and shifts, and full-key fetches read from
base zero until ``FULLKEY_BASE`` is written again. Every rule on what a reset alone does at the
ports is given in the interface specification, section Clocks and resets.

The first cycle after a reset ends is a normal cycle. A query, a configuration access or a fetch
response may be presented there, and the block takes it as soon as its ready is high.

After a core reset in traffic the block takes queries as soon as its ready rises, but results
may take long to resume. Every ID that was outstanding waits for its orphaned burst, and the first
query taken after the release is the first result to leave. Where it needs several serial
fetches, each waits behind the parks queued meanwhile: the testbench saw the first result 225 to
251 cycles after the release at most initial states, and 2,255 cycles at one.

Performance
-----------

Figures of the testbench at 1.0 GHz with a 100-cycle fetch round trip, unless noted. Results
leave in the order the queries were taken, one a cycle at most.

==========================================  =============  ==================================
Figure                                      Value          Run
==========================================  =============  ==================================
Latency, west pin to east pin, with no      24 cycles      ``latency``, its first result
full-key fetch, isolated query
The same, queries to the lanes in turn      25 cycles      ``latency``
The same, seventh of seven to one lane      36 cycles      ``seven``
The same, one query a cycle to lanes        median 48,     ``hashed_latency``, 3,000 queries
drawn at random                             max 49         (2,988 over 26 cycles)
Sustained rate, 10% to 90% result of the    995.6 per      ``workload``, 40,000 queries
workload                                    1,000 cycles
Cold start: the first 4,000 queries from    959.5 per      ``workload``
an idle engine                              1,000 cycles
Queries admitted, same interval             995.8          ``workload``
Loaded latency (median / p99 / max)         378 / 408 /    ``workload``
                                            414 cycles
Sustained rate at a 150-cycle round trip    881.5          ``slow_fetch`` (938.4 admitted,
                                                           latency median 403, max 528)
==========================================  =============  ==================================

The latency requirement of 26 cycles holds for an isolated query and for queries that take the
lanes in turn. Under hashed traffic at one query a cycle two queries often meet in one lane, the
second waits a slot, and since results leave in order every later result keeps that delay, so
the latency settles near 48 cycles. This is listed as a miss in the project's README, and the
reading of the requirement as the pipeline latency awaits the customer's decision.

The cold-start figure is lower because the loaded latency builds up once from an idle engine to
its steady level: results leave in order, so the first query that waits D cycles leaves a gap of
about D - 24 cycles at the east port, which is never made up. A host that sends bursts of a few
thousand queries after idle should plan for the cold-start rate; a sustained stream gets the
sustained rate. Other streams of the same mix gave 988.5 to 997.0 per 1,000 cycles, measured by
the simulator on copies of the workload case (``runs/release-1.4.rst``), so one stream of five
stays below the 990 goal. The figures of the table come from the simulator on the RTL, in the
top's sign-off run of the release 1.4 record build, except the isolated query's latency, which
is the first result of the ``latency`` run printed with ``+trace`` at ``+seed=1``.

Port timing
-----------

Every functional port is registered at the boundary, so the block's side of each path is one
flop and a short wire. The budgets below are the delays outside the block, on ``clk`` except for
the configuration port, and the fetch port keeps its budget when it moves to the south edge.
The block's share is the period less the external delay and the 30 ps setup uncertainty. Hold
is checked with an external delay of 0 ps.

=====================  ================  ===========  ==========  ==========  ==============
Interface              Edge              Clock        External,   External,   Block's share,
                                                      base        ECO         base and ECO
=====================  ================  ===========  ==========  ==========  ==============
query (``query_*``)    west              ``clk``      400 ps      520 ps      570, 450 ps
result (``result_*``)  east              ``clk``      450 ps      550 ps      520, 420 ps
fetch (``fetch_*``)    north, ECO south  ``clk``      500 ps      500 ps      470, 470 ps
config (``cfg_*``)     north             ``clk_reg``  900 ps      900 ps      1,070 ps
=====================  ================  ===========  ==========  ==========  ==============

The external delays count from the clock at the registers of the port's domain, not from the
clock pin. The project's constraints place that reference at the register whose clock arrival
is nearest the domain's mean, which a procedure of the sign-off tools finds on the routed layout
(``at_mean_arrival``, one corner a session). The hand-off SDC has the reference resolved. Each
port delay names that register's clock pin with ``-reference_pin``, and the file's header gives
the pin's early and late arrival at its corner. For example, the base revision's
``bikaner_idx.func.SS.sdc`` begins::

    # bikaner_idx base revision, func mode, SS corner, from commit aa2cbf6f2a2d (ps, fF)
    # Written from constraints/bikaner_idx.func.sdc on the routed layout. Each port delay counts from the clock
    # at the register clock pin given with it, whose arrival at this corner is:
    #   clk      u_reorder.g_queue[0].queue[324]$_DFFE_PP_/CLK, 337.5 ps early, 398.2 ps late
    #   clk_reg  u_cfg.g_lane[0].fullkey_lo[22]$_SDFFE_PP0P_/CLK, 429.9 ps early, 492.0 ps late

and its query inputs read::

    set_input_delay -clock clk -reference_pin [get_pins {u_reorder.g_queue[0].queue[324]$_DFFE_PP_/CLK}] -max 400 [get_ports {query_valid query_key* query_tag*}]

At SS a query input may therefore change up to 398.2 + 400 = 798.2 ps after the rising edge at
the ``clk`` pin. An output takes the early arrival for ``-max``, so at SS ``result_valid`` must
be valid at its pin 1000 + 337.5 - 450 - 30 = 857.5 ps after the ``clk`` pin's edge, plus the
credit for the clock path that the launching register shares with the reference pin. Hold takes
the early arrival for inputs and the late one for outputs. The registers chosen differ by corner
and revision, so each corner has its own file. A chip flow that times the block by its Liberty
model, where no register pin exists, applies the same arithmetic with the arrivals in the
header.

Timers differ in how they read ``-reference_pin`` on an output delay. The layout tool takes the
pin's early arrival for setup and credits the clock path that the launching register shares with
the pin. OpenSTA 3.1 and the OpenROAD build that sign-off runs take the late arrival without that
credit. With the hand-off files alone (netlist, SPEF, SDC and the lane's Liberty model at SS),
the base's fetch outputs have +107.8 ps of setup slack in the layout tool and +144.1 ps in
OpenSTA 3.1. The worst slacks of the fetch inputs agree within 0.1 ps and those of the other
groups within 6.4 ps. The two largest differences (the ``cfg`` inputs' setup and the hold of
``result_ready``) come mostly from the delay that the two timers compute for one complex gate on
each path (``OA331x1`` and ``AO32x1``), not from the reference pins. A chip budget should take
the early arrival, which is the tighter reading.

The hand-off SDC is otherwise the project's, with the ECO's budgets written in place of the
base's, and it ends with ``set_propagated_clock [all_clocks]``. ``make handoff-sdc-check`` times
each final database once with the project's constraints and once with the written file, at SS
and FF in both modes, and fails where the worst slack of a port group moves by more than 1 ps,
or where a written file sources anything or names ``/opt``. In the record build of release 1.4
every group of both revisions and the lane agreed within 0.001 ps.

Sign-off's own timer picks the register by a slightly different rule, so its reference pins
can differ from the written ones. In a timer that takes the credit, the fetch outputs' slack then
depends on the choice of reference register, because the credit is the clock path that the
launching register shares with it. The two choices were not compared on release 1.4's layout.

The worst port slacks of the functional mode, in ps, over every path group (the reset bound
included), were as follows in the hand-off comparison, with the project's constraints:

==========  =============  =============  =============  =============
Group       Base SS        Base FF        ECO SS         ECO FF
            setup / hold   setup / hold   setup / hold   setup / hold
==========  =============  =============  =============  =============
``query``   119.5 / 37.7   319.5 / 11.8   76.4 / 38.0    229.9 / 12.0
``result``  162.6 / 53.9   322.1 / 19.7   62.0 / 52.5    221.9 / 19.0
``fetch``   107.8 / 32.4   297.9 / 8.9    67.2 / 16.3    262.9 / 10.9
``cfg``     270.0 / 49.7   666.0 / 15.6   271.5 / 49.7   668.0 / 16.9
==========  =============  =============  =============  =============

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the north and south edges.
Positions are pin centres in um from the block's lower left corner, along the edge.

======  ===========================================================  ======  ============  ======
Edge    Pins                                                         Layer   Span (um)     Count
======  ===========================================================  ======  ============  ======
west    ``query_*`` (146), ``clk``, ``rst_n``                        M4      118.5-171.9   148
east    ``result_*``                                                 M4      106.1-135.9   66
north   ``cfg_*`` (114), ``clk_reg``, ``rst_reg_n``                  M5      300.0-356.0   116
north   ``fetch_*``, base revision only                              M5      371.4-407.5   189
south   ``fetch_*``, ECO revision only                               M5      371.4-407.5   189
south   ``scan_in[8:0]``, ``scan_out[8:0]``, ``scan_en``,            M5      235.0-275.0   20
        ``test_mode``
======  ===========================================================  ======  ============  ======

The north edge holds 305 pins in the base revision and 116 in the ECO revision, and the south
edge 20 and 209. The fetch pins keep their order and x positions when they move, so only y
changes. For example, ``fetch_araddr[0]`` is on M5 at (380.076, 262.128) in the base revision
and at (380.076, 0.042) in the ECO revision. All other pins are the same in both revisions. The
pin order view of each revision gives every pin.

The spans, counts and positions above were checked against the pin order views and LEF of both
revisions in release 1.4's record build, and so was the outline. Only the west span differed from
release 1.3's. Apart from the fetch bus and ``clk``, the flow places the pins within a stretch of
their edge (80 to 180 um on the west edge), so a span can change when the top is laid out again.

Test
----

===================  ===  =====================================================================
Port                 Dir  Use
===================  ===  =====================================================================
``test_mode``        in   high in scan test, where every reset synchronizer follows its pin
``scan_en``          in   shift enable, and the test enable of every clock gate
``scan_in[8:0]``     in   chains 0 to 7 on ``clk``, chain 8 on ``clk_reg``
``scan_out[8:0]``    out  chain outputs
===================  ===  =====================================================================

Scan is full. Chain k (0 to 7) runs through chain k of lanes 0, 1, 2 and 3 in turn and then
through the top's own flops. Chain 8 holds the register domain. Both clocks shift at 100 MHz.
The reset synchronizer flops are not on any chain. ``test_mode`` and ``scan_en`` must be held low
in functional operation.

Power and IR drop
-----------------

The block has one supply, ``VDD``, and one ground, ``VSS``. Both are LEF pins on the M9 straps,
which run north to south over the whole height, 1.6 um wide at an 8 um pitch, ``VDD`` and
``VSS`` alternating 4 um apart. The M8 straps below them run east to west at the same pitch.
The chip connects to the M9 straps from its bumps, at 40 um pitch on each rail. The grid was
analysed with ``VDD`` bumps at x = 9 + 40i and y = 20 + 40j um and ``VSS`` bumps 20 um higher,
x from 9 to 409 um, 66 sites a rail. These sites sit over each lane's SRAM column, the park SRAM
and the reorder banks. A chip bump map must give at least this density over those areas, or the
top's drop will be above its share.

The static IR drop limit is 2% of the supply on each rail, measured from the bumps. The drops of
the two levels add, so it is shared as follows. The drop in the package and bumps is outside
that budget and is the chip's. The drops were measured by the sign-off runs of the record build
of release 1.4.

=========================  =======  ===============================
Level                      Share    Measured
=========================  =======  ===============================
each lane, inside its M6   0.5%     0.14% (sign-off run of ``idx_lane``)
top, M7 to M9 from bumps   1.5%     1.25% (sign-off runs of both revisions)
block                      2%       1.38%
=========================  =======  ===============================

The SRAMs have no power views that the analysis can use, so it adds a fixed 3 mW for each
256x128 (12) and 64x256 (1) SRAM and 2 mW for each 128x64 (2), 43 mW for the 15 macros. With
them, sign-off's power of the block on the bench's workload at TT is 148.2 mW in the base
revision and 148.3 mW in the ECO revision.

SRAM models
-----------

The block uses three macros of the ASAP7 kit, ``fakeram_256x128`` (12), ``fakeram7_64x256`` (1)
and ``fakeregfile_128x64`` (2). Their timing views are typical only (0.7 V, 25 C), so the block
is timed with a 10% derate on them, early and late, at every corner. The following rest on that
estimate:

* every slack of a path that starts or ends at an SRAM, in the lane and at the top, and with
  them the block's internal setup and hold figures,
* the Liberty models at SS and FF, to the extent that their arcs pass SRAMs (the port paths do
  not, because every port is registered at the boundary),
* the SRAMs' 43 mW in the power figure, which is assumed rather than computed.

The kit's simulation models cannot be used (the 64x256 model is an empty stub, and the register
file's has the wrong ports), so the project ships its own models under the macro names. A chip
simulation of the block's netlist must use these models. They write the whole word and return X
read data when the macro is not enabled.

ECO revision
------------

The ECO revision is built from the base database by the ECO script (``make eco-gds``, scripts in
``eco/``). The outline, the clock tree, the SRAMs, the lanes and every pin apart from the fetch
bus are the same in both revisions, and so are the RTL and the synthesized netlist.

==========================  ===========================  ===========================
Item                        Base revision                ECO revision
==========================  ===========================  ===========================
fetch bus pins              north edge                   south edge, same order and x
query external delay        400 ps                       520 ps
result external delay       450 ps                       550 ps
fetch bus latency           no fixed latency             unchanged, no register added
query latency               24 cycles                    unchanged
lane                        ``idx_lane``                 the same layout and views
==========================  ===========================  ===========================

The fetch master and the resolve unit are placed in a region midway down the east column (y from
97.1 to 150.1 um), whose centre is 139 um from the north edge and 124 um from the south edge, so
the routes to the south pins are a little shorter than those to the north pins were. The ECO
therefore needed no register slice on the fetch bus. It moves each fetch port's buffer next to
its new pin, takes out the repeaters that served the north pins, and buffers and repairs the new
routes.

Setup repair may change the fetch nets' own cells and their neighbours, and also the cells on
paths from and to the query and result ports that are under the 20 ps setup margin in the ECO's
constraints. Every other cell is held. The second group is needed because the tighter query
budget leaves the sequence logic of the 384-entry window short at SS (``query_valid`` to
``u_query_in.idle``). In the record build of release 1.4 the ECO took out 229 cells, all of them
the repeaters that served the north pins, added 20, moved 191 and resized 62, and routed 491 nets
again. Setup repair found 2 query and result paths under the margin, with 12 cells on them, and
could change 445 cells in all. The routed ECO stages then hold the 1,325 registers behind the
input pins to the 10 ps port hold margin over the constraints' 8 ps. At SS the worst hold against
it was -24.1 ps, and the stage added 42 cells and routed 83 nets again. At FF it was +2.7 ps, and
the stage left the layout unchanged. The final layout of the ECO revision ends at +41.5 ps setup
at SS and +16.6 and +11.4 ps hold at SS and FF (its slack report, ``reports/18_final.slack.txt``).
The run record ``eco-r1`` describes the first ECO, on an older layout.

An earlier build of the ECO revision failed sign-off's electrical check on a hold buffer that
only the ECO revision has (``hold16408``, in front of ``u_fetch.response_data[116]``): it drove
23.2 fF where 23.04 fF is allowed and left six pins over the 320 ps slew limit at SS. The ECO's
hold repair now leaves out the two weakest delay cells and sizes its new cells (run record
``eco-r2``). In the release 1.0 build the ECO revision passed the electrical check and every
other check but the throughput goal then open, with +25.1 ps setup at SS and +6.5 ps hold at FF,
and its fetch outputs had +53.6 ps of setup at SS in the hand-off comparison. In the release 1.1
build (4133062) both revisions end ``SIGNOFF PASS``: the base at +61.5 ps setup at SS and
+10.7 ps hold at FF, the ECO revision at +21.2 ps and +4.5 ps (``runs/release-1.1.rst``). In the
record build of release 1.2 both end ``SIGNOFF PASS`` again: the base at +45.4 ps setup at SS and
+9.3 ps hold at FF, the ECO revision at +33.7 ps and +10.3 ps. In the record build of release
1.3 the base ends ``SIGNOFF PASS`` at +44.9 ps setup at SS and +3.7 ps hold at FF. In the record
build of release 1.4 both end ``SIGNOFF PASS``: the base at +46.1 ps setup at SS and +7.3 ps hold
at FF, the ECO revision at +45.9 ps and +10.8 ps, with 559 cells changed against the base.

Rebuilding the views
--------------------

Each view is rebuilt by make from a clean checkout. A target runs the stages before it, and a
stage runs again only when its inputs change. The programs behind each step are listed in
``tools/README.rst``.

===========================  ================================================================
Make target                  Writes
===========================  ================================================================
``make lane-gds``            the lane's final database, netlist and GDS
``make lane-abstract``       the lane's LEF and Liberty at SS, TT and FF
``make top-gds``             the base revision's final database, netlist and GDS
``make eco-gds``             the ECO revision's final database, netlist and GDS
``make top-views``           the base revision's LEF, Liberty at SS, TT and FF and pin order,
                             in ``build/handoff/work/base/views``
``make eco-views``           the same views for the ECO revision, in
                             ``build/handoff/work/eco/views``
``make handoff``             the hand-off folder ``build/handoff/`` from the built layouts
``make handoff-sdc``         the stand-alone SDC of each level, mode and corner, and the SPEF
                             of each corner, from the final databases
``make handoff-sdc-check``   the port slack comparison of the written SDC against the
                             project's constraints, at SS and FF
===========================  ================================================================

The hand-off runs no layout step. The layouts are built first
(``make lane-gds lane-abstract top-gds eco-gds``, or ``make signoff``), and ``make handoff``
then reads their final databases, netlists, GDS and the lane's views, and writes below
``build/handoff/`` only. It can therefore run while sign-off reads the same build. It first
checks that every file it reads is there (``handoff-inputs``) and fails naming each missing one
with the target that writes it. It then runs ``top-views``, ``eco-views``, ``handoff-views``,
``handoff-sdc``, ``handoff-sdc-check`` and ``handoff-readme`` in turn and stops at the first
that fails. The views of the top and the logs of every session stay in ``build/handoff/work/``,
which is not part of the hand-off and is left out of ``MANIFEST.txt``. ``HANDOFF=DIR`` writes
the folder elsewhere, for example ``make handoff-sdc handoff-sdc-check HANDOFF=build/try``.
