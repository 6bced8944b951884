.. ---------------------------------------------------------------------------
.. 012_clock_gates.rst   Layout trial of the clock gates of release 1.1
.. ---------------------------------------------------------------------------

=====================================
Run 012: Clock Gates, Layout Trial
=====================================

This run is the first layout of release 1.1, with the 87 clock gates of
the power plan (BEIGEL-FLP Specification, section 14) in the RTL of commit
41f7cd4. It was built through GDS with the unchanged flow and judged with
sign-off's timing, clock, power and drop checks alone (``signoff run
--only slack,clocks`` and ``--only power,ir``, each in an output folder of
its own). It is a trial, not a sign-off: DRC, LVS, the bench on the
netlists and the other checks were not run on this layout.

1. RTL and Bench
================

The RTL change gates four groups of registers and removes their enable
multiplexers. Synthesis gives 67,246 cells against 73,652 for release
1.0.1, with the same 10,530 registers and 90 clock gate cells (3 before).
Each group's registers load on every edge of their gated clock, whose
enable is their former load condition. The checks run on the RTL and the
synthesized netlist are listed below.

.. table:: Checks of the gated RTL

   =================================================  ===================================================
   Check                                              Result
   =================================================  ===================================================
   ``make lint``                                      no message in ``rtl/``
   ``make tb-verilator-all``, 9 bench runs            all pass, frame 262,310 cycles as before
   ``make tb-sim-all``, the simulator's runs          all pass
   ``make tb-latency``                                262,144 reads checked in 8 lanes, 0 mismatches
   ``make tb-gate-check-selftest``                    the stuck test enable was found
   ``make check-xprop``, ``make check-lanes``         pass, 6 and 10 lanes without a word error
   equivalence, synthesized netlist and RTL           equivalent
   sign-off lock, design, bench                       pass, the bench's runs took 69 s (44 s before)
   sign-off coverage                                  99.1% of lines, 98.1% of branches
   sign-off mutants                                   28 of 30 and 20 of 20, survivors 14 and 21
   =================================================  ===================================================

Survivor 21 is the known one, a clock gate's test enable stuck at 1, now
drawn at a G2 gate (BEIGEL-FLP Design Review, P1). Survivor 14 removes the
reset of the minima buffer: every entry is written before a conversion
reads it, so no pin shows it. The bench's runs take 55% longer in
Verilator with the 87 new gated clocks.

2. Layout and Timing
====================

The layout was built with the flow of release 1.0.1. Placement reached
53.4% utilization (53.6% before). The figures of sign-off's checks and of
the project's clock check are listed below beside those of run 010.

.. table:: Run 012 against run 010

   ===========================================  ============  ============
   Figure                                       Run 010       Run 012
   ===========================================  ============  ============
   power in the peak window, typical            106.83 mW     91.49 mW
   of it in pads                                19.88 mW      19.88 mW
   core cells and macros                        86.95 mW      71.61 mW
   of it in the clock network                   21.54 mW      16.57 mW
   of it in registers                           49.87 mW      39.64 mW
   of it in combinational cells                 11.20 mW      11.06 mW
   of it in SRAM macros                         4.34 mW       4.34 mW
   static drop, worst rail, typical             0.48%         0.38%
   setup slack, all modes and corners           +0.416 ns     +0.276 ns
   hold slack, all modes and corners            +0.075 ns     +0.064 ns
   core_clk insertion, slow corner              2.496 ns      2.694 ns
   core_clk skew, every sink                    0.381 ns      0.431 ns
   ===========================================  ============  ============

The core's peak power falls by 15.3 mW, 17.6%, against the goal of 10%
(78.3 mW at most). Sign-off's power figure, pads included, is 91.49 mW
against the goal of 98.2 mW.

Setup slack fell by 0.140 ns. The worst path now runs through the law
conversion's 19 by 12 multiplier, from ``difference[2]`` to
``product_high[27]`` (7.3 ns of logic in small cells at the slow corner),
at +0.276 ns, where the best such path of run 010 had +0.530 ns. The echo
port's worst setup fell from +0.416 ns to +0.343 ns, as the echo tree was
rebuilt with most of its sinks behind the FIFO's gates. The flow's global
route cost the multiplier path 0.8 ns against the tree estimate (+0.58 to
-0.22 ns), and its repair stopped at +0.19 ns. Two more layouts, one with
a setup margin of 0.3 ns in the repair after the tree and one with 0.4 ns
in the repair at global route, ended at the same +0.19 ns in the flow's
own estimate after the ECO. The repair spent its passes on the echo and
scan inputs, which sizing cannot mend, and the margins were not kept.
Both setup losses are larger than rerun noise and are open.

3. Power by Unit
================

The trial's netlist was broken down by ``make power-breakdown`` as run 011
broke down release 1.0.1, with the same windows and sign-off's typical
parasitics of this layout. Its peak window totals 91.48 mW against
sign-off's 91.49 mW. The tables below give run 011 (before) and run 012
(after) in each window, by kind and by unit.

.. table:: Power by kind, before and after (mW)

   ============================  ======  ======  ======  ======  ======  ======
   Kind                            peak           frame            idle
                                 before   after  before   after  before   after
   ============================  ======  ======  ======  ======  ======  ======
   clock tree                     21.54   16.57   21.75   16.69    8.78    5.09
   register clock pins            39.47   28.54   40.37   29.05   17.04    4.80
   register internal               8.16    8.79    7.92    8.36    0.03    0.03
   register switching              2.24    2.28    2.13    2.19    0.01    0.02
   combinational internal          4.22    4.15    3.93    3.89    0.01    0.01
   combinational switching         6.97    6.91    6.28    6.32    0.06    0.04
   SRAM macros                     4.33    4.33    2.73    2.73    0.02    0.02
   leakage                         0.02    0.02    0.02    0.02    0.02    0.02
   core                           86.95   71.60   85.12   69.24   25.97   10.03
   pads                           19.89   19.88    8.06    8.06    7.32    7.32
   total                         106.83   91.48   93.18   77.30   33.29   17.35
   ============================  ======  ======  ======  ======  ======  ======

.. table:: Power by unit, before and after (mW)

   ============================  ======  ======  ======  ======  ======  ======
   Unit                            peak           frame            idle
                                 before   after  before   after  before   after
   ============================  ======  ======  ======  ======  ======  ======
   echo capture                    3.76    2.17    3.75    1.53    3.75    1.53
   extractor                       0.02    0.03    0.22    0.22    0.02    0.02
   surface fit                     0.05    0.05    0.57    0.56    0.05    0.05
   search control                  2.04    2.12    2.03    2.10    1.98    2.07
   lanes 0 to 7, together         50.54   49.11   50.61   49.18    0.12    0.16
   leg unit                        6.04    6.16    6.02    6.14    0.01    0.09
   law conversion                  9.99    2.83    9.58    2.84   10.29    2.41
   law readout                     2.57    1.28    2.53    0.99    2.56    0.98
   SPI and registers               1.21    1.23    1.20    1.22    1.30    1.31
   frame control                   0.33    0.34    0.33    0.33    0.33    0.33
   clock and reset                 0.07    0.10    0.07    0.09    0.08    0.08
   BIST                            0.04    0.09    0.04    0.08    0.04    0.08
   capture bank logic              2.74    0.85    2.34    0.44    2.36    0.43
   law bank logic                  2.33    0.48    2.25    0.33    2.24    0.32
   table logic                     0.86    0.44    0.86    0.45    0.82    0.15
   SRAM capture bank               1.11    1.11    0.00    0.00    0.01    0.01
   SRAM law bank                   0.18    0.18    0.02    0.02    0.01    0.01
   SRAM geometry and profiles      3.05    3.05    2.71    2.71    0.00    0.00
   ============================  ======  ======  ======  ======  ======  ======

The law conversion fell by 7.2 mW in the peak window (G1), the read
registers of the banks and tables by 4.2 mW (G2), the law readout by 1.3
mW (G3) and the echo capture by 1.6 mW (G4), 14.2 mW together against the
plan's 15.5 mW. The lanes drew 1% to 4% less, and the leg unit 2% more,
from the new placement. Over a whole frame the core draws 69.24 mW against
85.12 mW, and in the idle window 10.03 mW against 25.97 mW.

4. Not Run
==========

DRC, LVS, the bench on the netlists, equivalence of the final netlist,
scan shift and BIST on the final netlist, the timing simulation and the
views were not run on this layout. The flow was not changed.
