.. ---------------------------------------------------------------------------
.. 004_first_routed_pass.rst   First route to GDS and first full sign-off
.. ---------------------------------------------------------------------------

====================================
Run 004: First Routed Pass to GDS
====================================

The placed chip of run 003 was taken through the clock tree, routing, the
ECO, the GDS stream, seal ring and fill, and the first whole sign-off run
was made on it. Three layouts were routed before the one that was signed
off, each with one cause found in the reports.

Detailed routing of the first layout left 473 violations, all Metal1 shorts
and spacing faults between the row rails and the macros' own Metal1 supply
shapes. The rows had been cut at the macro edges with no halo, so the rails
ended on the macro outline, and the two profile macros also sat 0.1 um off
the row grid. The rows now stop 1 um short of every macro, and detailed
routing ends with no violation.

The same route missed setup by 2.51 ns. Every failing path started at
``scan_en``. The flow constraints leave ``scan_en`` free so that it gets
hold repair, and hold repair against the divided law port clock put about
3 ns of delay cells on the shared ``scan_en`` tree, which was then held to
the one-period limit between ``core_clk`` and ``echo_clk``. ``scan_en``
switches only in test mode, where all domains run on ``core_clk`` at the
50 ns shift period, and the shift mode of sign-off times both its setup and
hold. The flow constraints now leave its setup and its paths into the echo,
SPI and law port domains to that mode.

.. table:: Routed slack, slow corner

   ================================  ===========  ==========  ============
   Layout                            Setup (ns)   Hold (ns)   Route DRC
   ================================  ===========  ==========  ============
   rows to the macro edge            -2.507       -0.027      473
   row halo 1 um                     -1.253       +0.029      0
   scan_en setup left to shift       +0.405       -0.034      0
   after the ECO                     +0.405       +0.104      0
   ================================  ===========  ==========  ============

The ECO repaired hold alone and changed no setup path. Insertion of the
routed ``core_clk`` tree was 2.663 ns and skew over all 9,982 sinks 0.458 ns,
both within the targets. The fill passed every global and local density
rule that the fill script checks.

The whole sign-off run on this layout (signoff 1.6d, all three modes at
all three corners) was stopped after 2 hours in layout extraction for LVS,
which had read 265,000 of about 1.9 million fill placements. Every other
check had reported. The items that failed are listed in the table below.
Every other check passed or failed only on pending rows that the layout
now meets: size, structure, antenna, placement, grid, bench, parasitics,
electrical, corners, coverage, macros, equiv, exceptions, constrained,
clocks, sdc, gatesim, power, mutants and ir.

.. table:: Failing items of the first sign-off run

   ==============  ================================================  ===========================================
   Check           Item                                              Cause
   ==============  ================================================  ===========================================
   crossings       ``capture_open`` synchronizer                     its first stage fed a lockup latch
   slack           shift hold and removal, 3 corners, -2.01 ns       test-mode paths not repaired in the flow
   routing         top_layer, 44 nets above Metal5                   signal ports drawn on TopMetal2
   rtl             10 of 10,663 registers differ                     leg CORDIC tags and ``product_valid``
   drc             M1Fil.a2, M2Fil.a2, M3Fil.a2 (900 markers)        fill squares touching across tile edges
   drc             NW.b1 (4 markers)                                 cell wells 0.8 um from macro pin edges
   lvs             not finished                                      one cell placement per fill square
   ==============  ================================================  ===========================================

The kit's bond pads also gave 907 Pad.fR markers against their pad cells,
which sign-off notes and does not count. Power at the whole workload was
82.2 mW, and the worst current density of any supply shape was 54% of the
own limit (a Metal1 rail). Run 005 takes these causes in turn.
