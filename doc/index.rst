Bikaner-IDX documents
=====================

Bikaner-IDX is a partial-key B+tree lookup engine in ASAP7 at 1.0 GHz. Its documents are:

=================================  =========================================================
Document                           Contents
=================================  =========================================================
Bikaner-IDX specification          the design, its pipeline, flow control, clocks, memories,
                                   floorplan and budgets
Bikaner-IDX interface              ports, registers, node format and reset behaviour, to
                                   which the RTL, the reference model and the testbench are
                                   built
Bikaner-IDX integration notes      views, clocks, resets, port budgets, pins, test and power
                                   for chip integration
Design review                      the review findings, their fixes and the tests that cover
                                   them
=================================  =========================================================
