Runs
====

``runs.csv`` lists every synthesis and layout run that was looked at, one row a
run, and each run that decided something has a short record beside it. Figures
are read from the run's own reports in ``build/``. Setup and hold slack before
the clock tree are timed with ideal clocks at the slow corner with the 5% and 10%
derates and 30 ps of setup uncertainty, and they rest on the SRAMs' typical-only
view, so they are estimates. From the clock tree on, slack is the worse of the
slow and fast corners with propagated clocks, and after detailed routing it is
timed on extracted wires.

========  ==============================================================
Column    Meaning
========  ==============================================================
run       name of the run and of its record, if it has one
level     ``idx_lane`` or ``bikaner_idx``
stage     last stage reached
wns_ps    worst setup slack (a synthesis row gives synthesis's estimate)
tns_ps    total negative setup slack
hold_ps   worst hold slack
overflow  global routing overflow in tracks over the adjusted capacity, ``-`` before
          global routing; for the ECO from release 1.3 on, that of its fetch stage's
          incremental global route, and ``-`` before
drc       router violations, ``-`` before detailed routing
area_um2  cell and macro area, taps included after the tap stage
cells     standard cells, taps left out
hold_*    hold buffers of the final database by what they pad (``make
          checks-hold-buffers``): scan inputs, SRAM inputs, the
          ``clk_reg`` to ``clk`` crossing, and the rest; ``-`` where not
          counted
========  ==============================================================

Records
-------

* ``lane-r1.rst``: first placed lane, and why the SRAM gaps got rows
* ``lane-r2.rst``: the lane outline, and the worst paths at placement
* ``lane-r3.rst``: the landed lane RTL, its outline and worst paths
* ``lane-r5.rst``: the lane after its path fixes, in a wider outline
* ``lane-r6.rst``: the first routed lane, its SRAM pins and clocks
* ``lane-r7.rst``: the routed lane with a repaired scan enable tree, and its sign-off
* ``lane-r8.rst``: the routed lane on eight result credits, with more hold margin
* ``lane-r10.rst``: the lane that signs off, and its whole sign-off runs
* ``top-r1.rst``: first top synthesis, and the bound on the reset pins
* ``top_floorplan.rst``, ``top_placement.rst``, ``top_channels.rst``, ``top_global_route.rst``,
  ``top_detail_route.rst``: the top's floorplan, placement, channels and routes as they were settled
* ``top-fetch-path.rst``: the fetch path and the sustained rate
* ``top-rate-window.rst``: the sustained rate's losses by cause, the window model, the candidate
  changes and the 384-entry window that was built
* ``top-r2.rst``: the top routed to GDS, and its first whole sign-off run
* ``top-r3.rst``: the reset crossing fix and the other fixes of that run, and the second whole run
* ``eco-r1.rst``: the ECO revision with the fetch bus on the south edge, and its whole runs
* ``top-r4.rst``: the lane and the top rebuilt on the 384-entry window, and their whole runs
* ``eco-r2.rst``: the ECO revision on that base, its two fixes and its whole run
* ``release-1.0.rst``: the release run, its report lines, own checks and what was not run
* ``release-1.1.rst``: the record run of release 1.1 on all three levels, the lane's checksum,
  the rebuilt ECO revision's change counts, the own checks and the release bars
* ``top-overflow.rst``: the overflow at the east column's west edge, and the lowered midway region
* ``verification.rst``: coverage, mutants and the bench runs added for them
* ``floorplan_check.rst``: the floorplan check seen to fail on mis-set settings and a damaged layout
* ``global_place_gate.rst``: the global placement stage seen to fail on each of its faults
* ``hold-buffers.rst``: hold buffers by class, the scan chains restitched by clock leaf and the
  ``clk_reg`` delay set at FF
* ``top-grant-order.rst``: the fetch-ID grant rules on 40,000-query workload streams, their cost,
  and refetches granted ahead of first fetches
* ``workload-length.rst``: the workload run lengthened to 40,000 queries, its cold-start figure,
  and the bench, gate-level and power run times
* ``top-grant-rtl.rst``: refetches granted first in the RTL, first on a branch and merged for
  release 1.2, the bench on the five streams and the slow-fetch run before and after, and the
  synthesized size
* ``release-1.2.rst``: the refetch-first grant on the five streams, the review of freeing the ID
  at the last beat, the ``clk_reg`` root delay set on the worst crossing end, the record run of
  all three levels, the release bars, and the north strip's overflow laid out again on a branch
* ``release-1.3.rst``: the outer strips' keep-outs, the crossings left out of the repair on
  global routes, the port gap between the layout tool and sign-off and the port hold margin,
  the hand-off beside sign-off, the fetch order tested at the ports, the record run and the
  release bars
* ``release-1.4.rst``: the fetch master behind a held request and its bench run, latency on
  hashed traffic, the layouts built again on the new RTL, the record runs side by side, the
  port gap and the release bars
