.. ---------------------------------------------------------------------------
.. 001_lanes_and_synthesis.rst   Lane count and synthesis period
.. ---------------------------------------------------------------------------

=====================================
Run 001: Lane Count and Synthesis
=====================================

The first synthesis of the full chip was run at each lane count that the
plan allows and that meets the frame limit or brackets it. The cell counts
are listed in the table below (slow corner, synthesis for a 6.0 ns period,
pads and macros included).

.. table:: Cells by lane count

   =====  =======  =========  ============  ==================
   LANES  Cells    Registers  Area (mm2)    Frame time (ms)
   =====  =======  =========  ============  ==================
   6      63,056   9,214      3.302         3.067 (over 2.5)
   8      73,600   10,530     3.460         2.231
   10     84,280   11,846     3.619         1.952
   =====  =======  =========  ============  ==================

Every count is about twice the 33,000-instance estimate, because every lane
and the shared leg carry a 16-iteration CORDIC pipeline (nine in all at eight
lanes). Six lanes come nearest the estimate but miss the 2.5 ms frame
limit, seven miss it too, and nine run no faster than eight. Eight lanes is
therefore the smallest count that meets the limit, and ``LANES`` = 8. The
limits allow 66,000 planned cells and 1.5 times that in the synthesized
netlist, so 73,600 stands inside them.

Synthesis against the real 8.51 ns period gave slow ripple adders. Its own
path report showed -1.63 ns on the search alone and -1.85 ns on the chip
with ideal clocks, in the CORDIC stages and the fit's divider. Synthesis for
a 6.0 ns period gave +0.54 ns against the 8.51 ns constraints, for 3% more
area, and is kept.

Not checked in this run: timing after placement (run 002) and hold.
