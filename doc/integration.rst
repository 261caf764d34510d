Bikaner-IDX integration notes
=============================

Bikaner-IDX is delivered to the chip as one hard block, ``bikaner_idx``, with four lane
partitions inside it. The planned outline is about 370 x 232 um. The block routes signals up to
M7 and carries its power mesh on M8 and M9, which the chip reaches through bumps over the block.
Queries enter on the west edge, results leave on the east edge, and the fetch and configuration
ports sit on the north edge (the fetch port moves to the south edge in the ECO revision). The
ports and registers are specified in the Bikaner-IDX interface specification, and the design
itself in the Bikaner-IDX specification.

Views
-----

Two revisions are delivered, the base revision and the ECO revision. Each comes with the views
below, built by the Makefile from a clean checkout. ``make handoff`` gathers them in
``build/handoff/``, with a folder for each revision of the top (``base``, ``eco``) and one for
the lane (``idx_lane``).

=====================  =========================================================================
View                   Contents
=====================  =========================================================================
GDS                    the whole block, lanes merged in
LEF                    abstract of ``bikaner_idx`` with pins, routing blockages to M7 and the
                       M8 and M9 supply straps
Liberty                timing models of the block at SS (0.63 V, 100 C), typical and FF
Verilog netlist        routed netlist of the top and of ``idx_lane``, with scan
SPEF                   parasitics of the routed top and lane
SDC                    constraints for the ``func`` and ``scan_shift`` modes, kept under
                       ``constraints/``, because the ECO revision's functional SDC sources the
                       base's
pin order              signal pins of each edge in order, with layer and position
                       (``bikaner_idx.pins.txt``)
ECO script             the scripts that turn the base database into the ECO revision
                       (``eco/script``)
=====================  =========================================================================

Timing figures that include the SRAMs rest on typical-only views (see the SRAM section), so the
Liberty models and every slack quoted for the block are estimates on that account.

Clocks
------

=============  ==========  ============  =================================================
Clock          Period      Pin edge      Notes
=============  ==========  ============  =================================================
``clk``        1.0 ns      west          core clock, both levels' datapaths
``clk_reg``    2.0 ns      north         register clock, ``idx_cfg`` only
either         10 ns       as above      ``scan_shift`` mode, both clocks
=============  ==========  ============  =================================================

``clk_reg`` must be a synchronous divide-by-two of ``clk`` from the chip's clock generator, with
rising edges aligned at the block's pins. The block's constraints define it as a clock generated
from ``clk`` on the ``clk_reg`` port, and the paths between the domains (about 770 bits) are
timed as synchronous single-cycle paths with no synchronizer. Inside the block the ``clk_reg``
tree has a root delay that lines ``idx_cfg`` up with the ``clk`` arrival at the registers it talks
to. Any difference in arrival between the two pins is therefore chip-level skew on these paths,
and the chip's timing must include it with the block's Liberty models, which carry both clocks'
insertion delays. The uncertainty assumed inside the block is 30 ps for setup and 8 ps for hold.

Resets
------

``rst_n`` resets the core domain and ``rst_reg_n`` the register domain. Both are active low and
may be asserted and released at any time with respect to the clocks. Each is synchronized inside
the block, and assertion and release reach the logic within three rising edges of the domain's
clock after the pin changes. A reset pulse must therefore last at least three rising edges of its
own clock, with that clock running. The boundary handshake outputs of each domain are gated by
its raw pin, so the Liberty models have a timing arc from ``rst_n`` to ``query_ready``,
``result_valid`` and ``fetch_rready``, and from ``rst_reg_n`` to the ``cfg`` readies and valids.
In test mode each synchronized reset follows its pin, so in scan the reset pins act as ordinary
inputs of their domains, and the scan-shift constraints time them with their domains' input
delays at the 10 ns shift period.

At power-up both resets must be low together for at least three rising edges of ``clk_reg``
(six of ``clk``), because only a reset of both domains together clears the fetch ID table. They
may then be released in either order. The node SRAMs hold no tree after power-up, so the host
must commit every node that a lookup can reach before it sends queries (a lane without a tree
gets a root whose count field is 15, which answers every lookup with status empty tree).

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
fetch port must therefore stay live through a core reset of the block. The responses to requests
outstanding at the release are taken and dropped after the release. Every rule on what a reset
alone does at the ports is given in the interface specification, section Clocks and resets.

The first cycle after a reset ends is a normal cycle. A query, a configuration access or a fetch
response may be presented there, and the block takes it as soon as its ready is high.

Port timing
-----------

Every functional port is registered at the boundary, so the block's side of each path is one
flop and a short wire. The budgets below are the delays outside the block, on ``clk`` except for
the configuration port, and the fetch port keeps its budget when it moves to the south edge.
The block's share is the period less the external delay and the
30 ps setup uncertainty. Hold is checked with an external delay of 0 ps at SS and FF.
The delays count from the mean clock arrival at the domain's registers. The SDC gets that
reference from the sign-off command's helper (``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``),
which adds a ``-reference_pin`` once the tree is built, so a chip flow without the helper must
give the same reference in its own way.

=====================  =====  ===========  ==========  ==========  ==============
Interface              Edge   Clock        External,   External,   Block's share,
                                           base        ECO         base and ECO
=====================  =====  ===========  ==========  ==========  ==============
query (``query_*``)    west   ``clk``      400 ps      520 ps      570, 450 ps
result (``result_*``)  east   ``clk``      450 ps      550 ps      520, 420 ps
fetch (``fetch_*``)    north  ``clk``      500 ps      500 ps      470, 470 ps
config (``cfg_*``)     north  ``clk_reg``  900 ps      900 ps      1,070 ps
=====================  =====  ===========  ==========  ==========  ==============

Pins
----

======  ================================================================  =====
Edge    Pins in the base revision                                         Count
======  ================================================================  =====
west    ``query_*``, ``clk``, ``rst_n``                                   148
east    ``result_*``                                                      66
north   ``fetch_*``, ``cfg_*``, ``clk_reg``, ``rst_reg_n``                305
south   ``test_mode``, ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``   20
======  ================================================================  =====

The fetch bus has 189 pins. In the ECO revision they leave the north edge, which keeps 116, and
join the south edge in the same order, which then holds 209. The pin order view gives the exact
positions of each revision.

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
through the top's own flops. Chain 8 holds the register domain. The core chains are
planned at about 2,900 flops each and chain 8 at about 1,000, and both clocks shift at 100 MHz.
The reset synchronizer flops are not on any chain. ``test_mode`` and ``scan_en`` must be held low
in functional operation.

Power and IR drop
-----------------

The block runs from one supply at 0.63 V at SS. Its static IR drop limit is 2% of the supply on
each rail, measured from the bumps, and shared as 1.5% in the top's grid and 0.5% inside each
lane. The drop in the package and bumps is outside that budget and is the chip's. The block
expects bumps at 40 um pitch on each rail, with sites over the SRAM columns of the lanes and over
the east column's SRAMs. The power analysis adds 3 mW for each 256x128 and 64x256 SRAM and 2 mW
for each 128x64, 43 mW for the 15 macros. The planned mean density is about 1 W/mm2, about
86 mW for the block, with the SRAM columns near 2 W/mm2. These are planned figures, and the
power run on the sustained workload's activity replaces them.

SRAM models
-----------

The block uses three macros of the ASAP7 kit, ``fakeram_256x128`` (12), ``fakeram7_64x256`` (1)
and ``fakeregfile_128x64`` (2). Their timing views are typical only (0.7 V, 25 C), so the block
is timed with a 10% derate on them, and every timing figure that involves them is an estimate.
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

The fetch master sits midway down the east column, so the routes to the south pins are about as
long as those to the north pins were. The ECO therefore needed no register slice on the fetch
bus. It moves each fetch port's buffer next to its new pin, takes out the repeaters that served
the north pins, and buffers and repairs the new routes. The change counts and the port timing of
both revisions are in the run record ``eco-r1``.
