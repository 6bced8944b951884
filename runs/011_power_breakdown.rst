.. ---------------------------------------------------------------------------
.. 011_power_breakdown.rst   Power of release 1.0.1 by unit and kind
.. ---------------------------------------------------------------------------

=====================================
Run 011: Power Breakdown of 1.0.1
=====================================

This run breaks down the power of release 1.0.1 (run 010) at the typical
corner, as the starting point of the power recovery of release 1.1. It
changed no design file. ``make power-breakdown`` ran the sustained
workload of the testbench on the final netlist of run 010, counted the
toggles of every net in three windows, and computed the power of every
instance with sign-off's typical parasitics of that layout.

1. Method
=========

The final netlist runs in Verilator without cell delays, with cell models
generated from the Liberty functions and the kit's memory models, under
the locked testbench (``+test=workload``, BENCH PASS, the same frame of
262,310 cycles and the same peak window as sign-off's bench). A small
module bound into the bench writes a SAIF file between two times. The
timer reads the netlist, the typical SPEF, the func constraints and the
Liberty that sign-off's power check reads (the platform's cell and 512x64
macro views, the kit's pad and 256x32 views), sets the activity of every
driver pin and reports the power of each instance. It is run a second time
with every register pin but the clock at rest, which separates the power
of the register clock pins.

Registers and macros take the unit of their hierarchical name. Every other
cell, clock buffers included, is shared among units in proportion to the
named registers that its output cone reaches first, macros counting for
their bank. No cell was left without a unit. The windows are listed below.

.. table:: Windows of run 011

   ======  =================  =================  ===========  ==================================================
   Window  From (ns)          To (ns)            Length       Bounds
   ======  =================  =================  ===========  ==================================================
   peak    3,255,421          3,295,421          40 us        sign-off's peak window, the 40 us after trigger 3
   frame   3,394,941          5,627,199          2,232 us     law monitor, frame 1 complete to frame 2 complete
   idle    7,859,457          7,871,597          12.1 us      frame 3 read out to the end of the run
   ======  =================  =================  ===========  ==================================================

The workload runs its frames back to back, so the only idle span after the
first trigger is the end of the run, with RUN set, ``busy`` low and every
frame read out. The bench polls STATUS over SPI for about 89% of it.

2. Results
==========

The peak window totals 106.83 mW, sign-off's figure for the same layout
(within 0.01%). The breakdown by kind is given below.

.. table:: Power by kind, typical corner (mW)

   =======================  ======  ======  ======
   Kind                       peak   frame    idle
   =======================  ======  ======  ======
   clock tree                21.54   21.75    8.78
   register clock pins       39.47   40.37   17.04
   register internal          8.16    7.92    0.03
   register switching         2.24    2.13    0.01
   combinational internal     4.22    3.93    0.01
   combinational switching    6.97    6.28    0.06
   SRAM macros                4.33    2.73    0.02
   leakage                    0.02    0.02    0.02
   core                      86.95   85.12   25.97
   pads                      19.89    8.06    7.32
   total                    106.83   93.18   33.29
   =======================  ======  ======  ======

The clock tree counts every buffer, inverter, clock gate and clock mux on
a clock net. The register clock pins are the internal power of the
registers with all other pins at rest, and register internal is the rest
of it. The breakdown by unit, each unit with its share of the clock tree,
is given below. The eight lanes differ by less than 2% (6.26 to 6.38 mW
each in the peak window).

.. table:: Power by unit, typical corner (mW)

   ==========================  ======  ======  ======
   Unit                          peak   frame    idle
   ==========================  ======  ======  ======
   echo capture                  3.76    3.75    3.75
   extractor                     0.02    0.22    0.02
   surface fit                   0.05    0.57    0.05
   search control                2.05    2.03    1.98
   lanes 0 to 7, together       50.54   50.61    0.12
   leg unit                      6.04    6.02    0.01
   law conversion                9.99    9.58   10.29
   law readout                   2.57    2.53    2.56
   SPI and registers             1.21    1.20    1.30
   frame control                 0.33    0.33    0.33
   clock and reset               0.07    0.07    0.08
   BIST                          0.04    0.04    0.04
   capture bank logic            2.74    2.34    2.36
   law bank logic                2.33    2.25    2.24
   table logic                   0.86    0.86    0.82
   SRAM capture bank             1.11    0.00    0.01
   SRAM law bank                 0.18    0.02    0.01
   SRAM geometry and profiles    3.05    2.71    0.00
   pads                         19.89    8.06    7.32
   ==========================  ======  ======  ======

The ten largest groups of the peak window are listed below. The toggle
rate is that of the outputs of the group, and of the clock net for clock
pins, clock tree and macros.

.. table:: Ten largest groups, peak window

   =======================================  =====  =====  =================
   Group                                    Cells     mW  Toggles per cycle
   =======================================  =====  =====  =================
   pads                                        68  19.89              0.245
   law conversion, register clock pins       1457   6.94              2.000
   SRAM geometry and profiles                   3   3.05              2.000
   law conversion, clock tree                 268   2.90              2.000
   lane 5, register clock pins                632   2.71              1.996
   lane 2, register clock pins                631   2.71              1.999
   lane 4, register clock pins                631   2.71              1.999
   lane 3, register clock pins                631   2.71              1.999
   lane 7, register clock pins                631   2.71              1.999
   lane 6, register clock pins                631   2.70              1.999
   =======================================  =====  =====  =================

In the idle window the largest groups are the register clock pins and the
clock tree of the law conversion (7.38 and 2.90 mW), the pads (7.32 mW,
mostly ``law_clk`` running into its 10 pF), then the register clock pins
of the echo capture (2.44 mW), the law readout (1.71 mW), the capture and
law bank logic (1.35 and 1.34 mW) and the search control (1.22 mW).

3. Findings
===========

Of the core's 86.95 mW in the peak window, 61.0 mW is clock: the tree and
the clock pins of registers, which toggle in every cycle whether the
register loads or not. The law conversion's 1,457 registers (1,216 of them
the minima buffer) sit on the ungated core clock and load in few cycles,
and they draw about 10 mW in every window, 40% of the idle core power. The
read data registers of the 11 macros (616 registers), the law readout's
prefetch words (256) and the echo FIFO's words (about 400 on ``echo_clk``)
also hold in most cycles. The lanes and the leg unit draw 56.6 mW in the
peak and frame windows but nothing idle: they sit behind the search's
gate, and load in almost every cycle of a search. These lines chose the
plan of the BEIGEL-FLP Specification, section 14.

4. Not Run
==========

The activity comes from a run without cell delays, so glitch power is left
out, as in sign-off's power check. The shift and bist modes were not
analysed. The idle window is short and holds SPI polling, so it is an
upper bound of the idle power with the SPI host quiet. The target runs
outside CI and ``make checks``, because it takes about 40 minutes from an
empty folder (a quarter of an hour to build the netlist simulation).
``make power-breakdown-selftest`` failed as it should on a netlist with a
cell that no model covers and on a peak window of no length.
