top_placement: the placed top and its worst paths
=================================================

Runs ``top-p1`` to ``top-p9`` placed the top on a placed-lane abstract. The
lane's LEF and its SS, TT and FF Liberty were written from the lane's detailed
placement (``build/lane``) with ideal clocks, so the lane's arcs carried no clock
latency, and every slack that crosses a lane pin in those runs will differ from
the routed lane's. The final run, ``top-p10``, read the routed lane's own views,
which carry its clock tree and extracted wires. All figures are at SS in the
functional mode, with the top's clocks ideal, placement estimates and the SRAMs'
typical-only views with their 10% derate, so they are estimates.

Runs after the channel fix
--------------------------

Between ``top-p4`` and the final run the lane was placed again and the top's RTL
changed (23,575 cells after synthesis, 669 more than before). Each change moved
the worst endpoint by tens of ps, and the failing endpoints changed each time.
They are deep priority, counter and select chains of the full-key path, with
little wire in them.

==========  ==========================================  ==========  ==========  ==========  ==========
Run         Change                                      WNS (ps)    TNS (ps)    overflow    WNS routed
==========  ==========================================  ==========  ==========  ==========  ==========
top-p4      channel blockages (``top_channels``)        -19.2       -19.2       2,712       -24.0
top-p5      new lane placement, new RTL                 -62.8       -178.4      -           -
top-p6      park free list in the midway region,        +17.9       0           12,080      -129.6
            scan pins below lane 3
top-p7      free list back out                          -27.4       -164.0      3,149       +3.1
top-p8      no HB delay cells in placement repair       -56.4       -75.6       2,881       -66.2
top-p9      repair aims at +20 ps                       -32.5       -97.6       2,801       -122.0
top-p10     routed lane's views                         +39.5       0           2,821       +34.0
==========  ==========================================  ==========  ==========  ==========  ==========

The overflow and the routed slack come from a global route run by hand at 30%
derating. ``top-p5`` failed the placement target (-50 ps) on
``u_resolve.hold_entry`` to ``u_park.allocate_entry``: the resolve unit frees a
park entry, and the free list picks the next one through a 64-entry priority
chain in the same cycle, 25 cells deep, 100 um from the midway region to the park
receivers in the north strip. Moving the free list into the region (``top-p6``)
met timing at placement but quadrupled the overflow along the region's top edge,
so it was taken out again. The scan pins moved below lane 3's channel-side scan
pins in the same run, which took ``scan_out[7]`` from -14 ps to met.

In ``top-p7`` the worst path ran from the park SRAM's ``rd_out[147]`` to
``u_fetch.g_key`` through six HB1xp67 and BUFx2 cells that repair had put in for
wire length (690 ps). The HB cells are hold delay cells, so they are now left out
of placement repair. In ``top-p9`` repair aims at +20 ps because the endpoints
that fail change from run to run. The table shows no clear gain from either
change beyond that one path, and the run-to-run spread is as large as the effects.

Final placement (top-p10)
-------------------------

=====================  ======================================================
Figure                 Value
=====================  ======================================================
die                    419.472 x 262.17 um, four lanes, three top SRAMs
standard cells         31,116 (7,112 taps and end caps besides)
design area            74,210 um2 with the lanes and SRAMs, 68% of the core
SLVT                   8.8%
WNS / TNS (setup)      +39.5 ps / 0
worst hold (ideal)     +7.8 ps
max displacement       45.0 um
scan                   chains 0 to 7: 732 or 733 top flops ahead of u_lane0;
                       chain 8: 807 clk_reg flops
=====================  ======================================================

The worst endpoints are the park's free list and fetch queue, which
``top-p5`` to ``top-p9`` showed failing by up to 63 ps on other placements:

* ``u_resolve.hold_entry`` to ``u_park.allocate_entry[0]`` (+39.5 ps). The
  resolve unit frees a park entry and the free list picks the next one through a
  64-entry priority chain, 25 cells deep, in the same cycle.
* ``u_park.queued`` to ``u_park.queue_choice[1]`` (+44.0 ps), the fetch queue's
  64-entry round-robin choice, 20 cells deep.
* ``u_cfg.g_lane[3].shift`` (on ``clk_reg``) to the reorder bank's
  ``wdata_in[37]`` (+50.3 ps): the leaf address is shifted by the lane's register
  on its way into the bank.

In ``top-p9`` the raw reset failed too: ``rst_n`` to ``fetch_arvalid`` (-32.5 ps)
and to ``result_valid`` (-14.7 ps). The reset pin on the west edge gates the
handshake outputs on the north and east edges, 450 to 480 um away, within 600 and
650 ps once the outputs' external delay is taken from the 1,100 ps bound. Repair
builds it as a chain of 23 BUFx6f at about 1.1 ps/um on the average wire. In
``top-p10`` the same paths have +97 ps and more, so this budget depends on how
repair happens to buffer the net, and it stays one to watch at routing.

The fetch master's registers lie at a median of y = 124 um, 138 um below the
north pins and 124 um above the south edge.

Sign-off, early run
-------------------

``signoff run signoff/bikaner_idx.toml --early build/bikaner_idx/10_detail_place.def``
on ``top-p10`` passed lock, placement (taps of all 31,116 cells), constrained and
exceptions,
and failed sdc::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no
    [[timing.port]] gives input_ns (the SDC has [0, 0.5] ns as written at SS)
    fail input_delay/scan_shift: cfg_araddr[10], ... no [[timing.port]] gives
    input_ns (the SDC has [0, 0.9] ns as written at SS)

The sign-off configuration has no port budget for the scan ports in the
functional mode, nor for the functional ports in the scan shift mode. That is a
change to the configuration, not to the layout.

Global placement's checks
-------------------------

The global placement stage stops on a constraint that matches nothing, an
unconstrained endpoint, a macro that is loose, off the grid, outside the core,
overlapping or not in its planned orientation, and a supply pin or macro that
the grid does not reach. Each was seen to fail once on a bad input, run on a copy
of the region stage's database:

=======================================================  =====================================================
Bad input                                                What the stage printed
=======================================================  =====================================================
SDC naming ``result_readdy``                             ``constraint query 'get_ports result_readdy' matches
                                                         nothing``
SDC without the result outputs' delays                   ``There are 65 unconstrained endpoints.``
settings planning ``u_lane2`` as R0                      ``macro u_lane2 is MX, not R0``
437 M6 to M7 vias over ``u_lane3`` removed               ``macro u_lane3 has no via onto its VDD pins``, and
                                                         the grid check found VDD disconnected
=======================================================  =====================================================

Not checked: the clock tree, hold after the tree, routing, extraction, the FF
corner and the scan shift mode's timing.
