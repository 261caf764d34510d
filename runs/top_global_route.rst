top_global_route: clock trees, repair and the first global routes of the top
=============================================================================

The top's stages after placement time SS and FF in one session. The lanes are
fed by a trunk of BUFx12f cells along the middle of the horizontal channel, and
the top's registers and SRAMs by the tree builder's register tree. Root delays
bring the lanes (trunk arrival plus the insertion in the lane's Liberty view)
and the configuration registers on clk_reg to the mean clk arrival at the
registers they talk to. Figures below are at global route, on estimated wires.

Crosstalk cures
---------------

The first global route of the top (``top-g1``) ended with 4,947 tracks over
the adjusted capacity, 3,569 of them in the horizontal channel, and -840 ps on
clk. Repair on the global routes had added 19,804 buffers on nets over the
lanes and into their pins, to cure crosstalk that no limit asks for. The cures
are now off for the top's stages (``tools/top_layout_hooks.tcl``). Overflow
fell to 1,700 tracks and clk met (+3.2 ps, ``top-g2``).

Cells in the channel mouth
--------------------------

What remained was vertical along the top and bottom edges of the midway region
and horizontal where the horizontal channel meets the east column. Two causes
were found and fixed in placement:

* The full-key units' logic has no module name after synthesis and piled up
  outside the region's edges. Cells whose timing fan-in and fan-out registers
  all belong to ``u_fetch`` or ``u_resolve`` now join the region (4,052 cells).
* Placement repair moved 281 cells of the east column 30 to 60 um west into the
  channel mouth, and added 96 there, where the lanes box them in. The channels
  are now hard-blocked while placement repair runs.

Three runs in between (``top-g3`` to ``top-g7``) were synthesized from RTL edits
that were not committed, and their figures are left out. An exclusive region
over the last 30 um of the channel only moved the cells to x = 300 to 330 um
(channel overflow 6,074 tracks) and was taken back. Closing the channels during
every later repair as well broke timing (-2.5 ns) and was taken back too.

==============================  ==========  ==========  ==========  ==========
Figure                          top-g1      top-g2      top-g8      top-g12
==============================  ==========  ==========  ==========  ==========
overflow, first route (tracks)  -           1,672       48          371
overflow after repair           4,947       1,700       84          394
  horizontal channel            3,569       121         0           49
  east column                   1,327       1,535       80          345
  north and south strips        12          21          3           0
edges short of real tracks      -           -           0           2
clk setup, SS (ps)              -839.8      +3.2        -34.5       -84.0
hold, SS / FF (ps)              -452/-419   34.2/15.0   35.7/15.0   37.8/12.7
==============================  ==========  ==========  ==========  ==========

``top-g12`` put the lanes and SRAMs on the routing tracks (next section), which
moved every cell, and its overflow rose again in the east column.

Macro pins off the tracks
-------------------------

Detailed routing of ``top-g10`` stopped at once: 2,052 pins of the lanes and the
park SRAM had no access point. The lanes' x (12.42, 191.43 um) and the SRAMs' y
were not multiples of the 0.048 um M4/M5 pitch. The lanes now sit at x = 12.432
and 191.424 um and y = 136.08 and 26.76 um (channels 9.972 and 9.960 um), the
SRAMs' y is snapped to the pitch, and the macro stage stops on any pin off its
track.

Clock arrivals (top-g12, mean of the registers, ps)
---------------------------------------------------

======  =========  =========  ==========  =====  ========  ==========  =====
Corner  registers  lane pins  lane regs   gap    clk_reg   neighbours  gap
======  =========  =========  ==========  =====  ========  ==========  =====
SS      451.4      252.7      433.8       -17.6  467.0     457.8       +9.2
FF      283.3      160.7      275.2       -8.1   285.5     285.9       -0.4
======  =========  =========  ==========  =====  ========  ==========  =====

The clk tree has 405 to 445 ps of insertion at SS, since the clock pin is on
the west edge and most registers are in the east column. Hold buffers: 6,252 in
all, 582 on SRAM inputs, 1,709 on clk_reg to clk paths (most of the rest on
scan inputs); the worst hold on clk_reg to clk is +88 ps at SS and +36 ps at FF.

Reset paths
-----------

The ``path delay`` group fails by 360 ps at SS (75 ends). ``rst_n`` and
``rst_reg_n`` take their input delay with the reference pin that
``at_mean_arrival`` gives once the tree is built, so the 450 ps clock latency is
added to the arrival although the bound is ``set_max_delay -ignore_clock_latency``.
OpenSTA alone gives the same. The constraints need a plain ``-clock`` on these
two inputs. Without that latency the reset paths to the north and east handshake
outputs still need most of their 600 ps on chip.

Not done
--------

Detailed routing, fill, the final database and GDS were not reached: the last
run (``top-g12``) stopped at the routing gate with 2 gcell edges short of
tracks and clk at -84 ps at SS (8 ends, the leaf address shift from ``u_cfg`` into
the reorder banks' write data and the park free list).
