top_channels: logic in the horizontal channel
=============================================

After the east column was widened (``top_floorplan``, ``top-p3b``), global routing
on the placed top still overflowed by 5,825 tracks, and its worst slack was
-119 ps. Most of the overflow was horizontal, at the east end of the horizontal
channel where it meets the east column. The tightest gcell, at (358.0, 123.1) um,
needed 361% of the tracks that detailed routing can fill.

The nets in those gcells were local nets of the fetch master and the resolve
unit, for example the ID-table decode around ``u_fetch.id_entry`` and
``u_resolve.release_id``. The region holds their registers, but their logic is
free, and global placement had spilled it westwards into the channel's rows
(x 334 to 357 um). A lane blocks M1 to M6, so the channel is the only way east
to west between the lanes, and it carries the re-injection bus to all four lanes
and the query broadcast to lanes 1 and 3. The spilled logic used up its tracks.

Fix
---

Both channels are covered by soft placement blockages, so global placement
leaves them empty while repair can still put its repeaters there. A partial
blockage (20% density) was tried first. It failed the placement check, because
the channel rows' end caps and taps lie under it.

==================================  ============  ============
Figure                              top-p3b       top-p4
==================================  ============  ============
overflow at 30% derating            5,825         2,712
horizontal overflow (M2, M4, M6)    2,951         234
tightest gcell                      361%          112%
WNS on global routes (ps)           -119.1        -24.0
placed WNS (ps)                     +33.2         -19.2
placed TNS (ps)                     0             -19.2
==================================  ============  ============

What remains is vertical, along the top and bottom edges of the midway region
(y near 165 and 97 um), where the wiring between the region and the park SRAM,
the configuration slave and the reorder banks crosses the column. The placed
slack fell by 52 ps on one path, ``u_fetch.response_id`` to
``u_resolve.byte_below``, which decodes the response ID into an eight-way select
of 128-bit keys. On global routes the design is 95 ps better, so the blockages
were kept.

Not checked: detailed routing of the channel, and the clock trunk, which is not
built yet (``clk`` is one unbuffered net at this stage and shows in many
congested gcells).
