.. ---------------------------------------------------------------------------
.. 009_extra_rules.rst   Kit's extra DRC rules, antennas, corners and views
.. ---------------------------------------------------------------------------

=====================================================
Run 009: Extra DRC Rules and Tapeout Checks
=====================================================

This run is the working run of release 1.0.1. Release 1.0 (run 008) had
never been judged by the kit's extra DRC rules (its maximal deck) or by the
kit's antenna deck on the drawn gates, its timing models were optimistic at
some ports, its power and drop were taken at the typical corner only, and
its final netlist had never been simulated with delays. The decks were run
first on the GDS of run 008. The markers they found were fixed in the flow,
and the chip was rebuilt and signed off from a clean checkout of commit
c1521c8, with the extra rules set on in the sign-off configuration. The RTL
is frozen at commit 8fee26a and did not change.

1. Decks on the GDS of Run 008
==============================

``signoff run --only drc`` with ``extra_rules = true`` ran on the GDS of
run 008 in an output folder of its own, and the kit's antenna deck ran on
the same file through the kit's runner. The extra rules found 226 markers
in six rules, the main and density rules none. The antenna deck found six
markers. The report's lines were::

    FAIL  drc          3 of 9 items passed, 9392 s
          fail rule/M2Fil.b: 152 of 'Min. Metal2:filler space = 0.42' at (1642.00, 1418.51) ...
          fail rule/M3Fil.b: 41 of 'Min. Metal3:filler space = 0.42' ...
          fail rule/M4Fil.b: 22 of 'Min. Metal4:filler space = 0.42' ...
          fail rule/M5Fil.b: 5 of 'Min. Metal5:filler space = 0.42' ...
          fail rule/Slt.c.TM1: 3 of 'Max. TopMetal1 width without requiring a slit = 30.00' ...
          fail rule/Slt.c.TM2: 3 of 'Max. TopMetal2 width without requiring a slit = 30.00' ...
          note: not counted: 907 markers inside black boxes, where a bond pad meets its I/O cell

The causes were three:

- **Slt.c.** The straps that join the north and south supply pads to the
  ring (run 007) were drawn as wide as the pad's pin, 30.4 to 38.4 um on
  TopMetal1 and 65 um on TopMetal2. The kit wants a slit in top metal wider
  than 30 um. ``flow/pdn.tcl`` now draws such a span as parallel straps of
  at most 25 um, 3 um apart (19 straps in place of 9).
- **MxFil.b.** Where routing is dense, the fill script packs squares of 2
  and 1 um into each gap on a grid of the gap's own. Squares of two such
  grids stood 0.33 to 0.41 um apart, side by side or corner to corner,
  against the fill space of 0.42 um. ``scripts/finish_gds.py``
  now drops the smaller squares of every pair closer than 0.45 um. In four
  tiles of 100 um tried alone, it dropped 2 to 4 squares of 100 to 690.
- **Antenna.** All six markers (Ant.e and Ant.f on TopMetal1, TopMetal2 and
  TopVia2) lay on the two gates of one ``sg13g2_decap_4``. The router's
  antenna cure had placed it in the gap beside a new diode, and a decap's
  gates lie on the supply rails, whose metal area is that of the whole
  grid. ``flow/route.tcl`` and ``flow/eco.tcl`` now replace every decap
  cell by plain fill after each detailed route (6 after routing and 1
  after the shift ECO in this run).

A stricter copy of the antenna deck, made at run time, in which a gate
counts as protected on a layer only where a diode is joined by that layer
and below, found no marker on run 008's GDS (81 minutes on 4 threads). It
is not part of the flow.

2. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of
c1521c8 with an empty build folder, from 10:06 to 12:37 UTC: synthesis,
layout and GDS in 14 minutes, the sign-off command (version 1.6d) in 2 hours
14 minutes, then the own checks. Synthesis is unchanged (73,617 cells). The
changed grid moved the global routes, so the routed layout is not run
008's. The last lines of the report were::

    PASS  slack        63 of 63 items passed
    PASS  mutants      2 of 2 items passed
          note: survivor 21 (all): rtl/clock_gate.sv:11: ... test_enable stuck at 1
    PASS  rtl          7 of 7 items passed
          note: not a full proof: 79 of 34343 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed
    PASS  lvs          25 of 25 items passed, 3477 s
    PASS  drc          3 of 3 items passed, 8138 s
          note: not counted: 907 markers inside black boxes, where a bond pad meets its I/O cell
    PASS  goals        2 of 2 items passed
    figures: synth_cells=73617 die_area_um2=8.6436e+06 power_mw=106.83
             setup_slack_ns=0.41608 hold_slack_ns=0.075115 frame_time_us=2232.3
    SIGNOFF PASS beigel_flp: 28 passed; not applicable: lock, frozen, rebuilt, levels,
                 faults, record

The lock check was not applicable because the checkout had no copy of the
locked files beside it. It passed afterwards on the same checkout with them
beside it (``--only lock``). The drc check ran the main, density and extra
rules. The marker counts before and after are listed below.

.. table:: DRC and antenna markers by rule

   ======================================  ===============  ===============
   Rule                                    Run 008          Run 009
   ======================================  ===============  ===============
   M2Fil.b, Metal2 fill space              152              0
   M3Fil.b, Metal3 fill space              41               0
   M4Fil.b, Metal4 fill space              22               0
   M5Fil.b, Metal5 fill space              5                0
   Slt.c.TM1, TopMetal1 slit               3                0
   Slt.c.TM2, TopMetal2 slit               3                0
   other extra rules (266)                 0                0
   main rules                              0                0
   density rules                           0                0
   Ant.e_TopMetal1, antenna deck           2                0
   Ant.e_TopMetal2, antenna deck           2                0
   Ant.f_TopVia2, antenna deck             2                0
   other antenna rules (28)                0                0
   ======================================  ===============  ===============

The sign-off drc check runs its decks as parallel jobs after the layout
hold. Their run times are listed below. The extra rules are split into
six jobs, of which the front-end one (wells, diffusion, poly and their
fill) takes longest.

.. table:: Run time of each deck

   =====================================  ============  ============
   Deck                                   Run 008       Run 009
   =====================================  ============  ============
   drc check, whole, wall time            157 min       136 min
   extra rules, front end (NW to Sal)     142 min       112 min
   extra rules, latch-up LU.c             68 min        47 min
   extra rules, latch-up LU.a, LU.d,      23 to 38 min  15 to 26 min
   LU.d1, each
   extra rules, metal, fill and slits     28 min        31 min
   density rules                          42 min        28 min
   antenna deck (kit's runner)            84 min        66 min
   =====================================  ============  ============

Run 008's decks ran beside two corner power runs and a stricter antenna
deck, and run 009's beside the rest of the sign-off run. ``make
check-antenna`` ran the kit's antenna deck on the final GDS of run 009 on 4
threads. On run 008's GDS the same report had read ``Ant.e_TopMetal1 2``,
``Ant.e_TopMetal2 2``, ``Ant.f_TopVia2 2`` and ``total 6``. The last lines
of run 009's were::

    Ant.g                           0
    Ant.h                           0
    Ant.i                           0
    total                           0  (31 rules)
    check-antenna: pass, no marker on 31 rules

``make check-antenna-selftest`` cuts a window over the west pads out of the
final GDS, which passes alone, and adds a 1 mm Metal1 wire on a lone gate,
which fails with one marker in each of Ant.b_Metal1 to Ant.b_TopMetal2
(ratio 4,616 against 200); it passed on run 008's and run 009's GDS.

3. Figures
==========

The figures of run 009 are compared with run 008 below.

.. table:: Figures of run 008 and run 009

   ==================================  ===============  ===============
   Figure                              Run 008          Run 009
   ==================================  ===============  ===============
   setup slack, worst                  +0.428 ns        +0.416 ns
   hold slack, worst                   +0.084 ns        +0.075 ns
   synthesized cells                   73,617           73,617
   cell area                           1,380,990 um2    1,382,600 um2
   wire length                         4,257,680 um     4,257,280 um
   power, typical peak window          106.85 mW        106.83 mW
   static drop, worst rail             0.47% (5.70 mV)  0.48% (5.71 mV)
   core_clk insertion, slow            2.599 ns         2.496 ns
   core_clk skew, every sink           0.485 ns         0.381 ns
   current density, worst at peak      24.5% (TopVia2)  31.5% (TopVia2)
   frame period                        2.232 ms         2.232 ms
   ==================================  ===============  ===============

The own checks of ``make checks`` passed: lanes at 6 and 10, four-state on
the RTL and netlist, scan shift through the four chains (2,632, 2,632,
2,632 and 2,633 flops, 0 of 7,972 bits wrong in each), the memory BIST on
the final netlist, current density (1,008,789 items, none over), the clock
check, the power report, the integration figures and the equivalence of
the final netlist with the RTL (EQUIVALENT).

4. Power at the Corners
=======================

``make -j2 power-corners`` ran the sign-off command's power and grid checks
alone at the slow and fast corners on the layout of run 009, beside the
sign-off run's drc check, in 21 minutes each. The figures are in the
BEIGEL-FLP Power Integrity sheet, section 2, and the pad currents in the
BEIGEL-FLP Integration Notes, section 2.2. The fast corner draws the most
core current (81.0 mA a rail). Its worst drop is 0.48% (6.35 mV) at the
peak and 0.60% (7.94 mV) at 1.25 times it, against the specification's 2%,
and its worst current density 35.1% of the LEF limit at the peak and 43.9%
at 1.25 times it, against the specification's 70%.

5. Hand-off Views
=================

The timing models are now generated from the router's model and flat
timing, so that every arc is true of the pin or pessimistic (BEIGEL-FLP
Hand-off Views, section 3). ``make views views-check`` ran on the build of
run 009 in 4 minutes. Every view was written and read back: 44 pins and 80
arcs in each model, the abstract of 2,940 um square with 48 pins, the GDS
that sign-off read, the supply netlist with the 84,549 cells of the final
database, flat timing within 5 ps of sign-off in all nine mode and corner
pairs, and the netlist equivalent to the RTL. The port check passed::

    216 port figures of sign-off's timing equal the flat ones, the largest difference 0.0192 ns
    views-ports: pass, 483 figures through the models are true of the pins or pessimistic,
                 the least margin 0.006 ns

The port figures moved from run 008's, most by tens of picoseconds (echo
setup +0.416 ns against +0.428 ns at the slow corner) and the hold of the
echo port by up to 1.1 ns (+3.719 ns against +2.646 ns at the slow
corner); the paths behind that move were not read. The table of the views
list was measured on run 008's database and was not redone.

6. Timing Simulation
====================

``make timing-sim`` simulated the final netlist of run 009 with the cell
and wire delays of sign-off's slow and fast parasitics, from 12:31 to 13:40
UTC. The router wrote one SDF a corner, in a session of its own, from the
netlist, that corner's parasitics and the libraries that sign-off reads for
it; ``scripts/simulation_sdf.py`` then made a mission and a shift SDF of
each. Every cell (83,220), path and check was annotated, and the 21 wires
from the output pads to the ports, all of zero delay, were the only ones
left. The simulator and its SDF handling are described in
``tools/README.rst``, section 6.

Each corner ran three cases in ``tests/timing_tb.sv``, a harness that uses
the bench's package and board models. The frame run releases every reset
and runs the first frame of the flat case up to the first law words, which
it compares. The BIST run tests all eleven macros, and the scan run shifts a
walking one and a random word through the four chains. At the slow corner
(maximum delays) every input is driven at the end of its budget and every
output strobed at the end of its own; at the fast corner (minimum delays)
inputs come at the start of their budgets and outputs are strobed at the
next edge. A run fails on a timing check violation, an unknown control
output after reset, a wrong result or an incomplete annotation. All six
passed::

    timing-sim: bist slow_1p08V_125C pass, max delays, late budgets, simulated in 130 s
    timing-sim: scan slow_1p08V_125C pass, max delays, late budgets, simulated in 165 s
    timing-sim: bist fast_1p32V_m40C pass, min delays, early budgets, simulated in 168 s
    timing-sim: scan fast_1p32V_m40C pass, min delays, early budgets, simulated in 186 s
    timing-sim: frame fast_1p32V_m40C pass, min delays, early budgets, simulated in 3661 s
    timing-sim: frame slow_1p08V_125C pass, max delays, late budgets, simulated in 3746 s

The frame run at the slow corner released the core, echo, law and SPI
resets 16.7, 21.0, 44.8 and 114.3 ns after ``rst_n`` rose, started the
search at core cycle 119,522 and sent the first law word at core cycle
381,842. It compared 66 law words and found no unknown control output on
381,953 cycles. The BIST finished 48,669 core cycles after its start with
no fail flag, and the scan run found no wrong bit.

The first trial runs, on run 008's netlist, had found setup violations at
the first stage of the SPI request synchronizer and at the scan input of
the head of chain 2, which takes ``echo_data[2]`` in mission mode; the kit's
scan flop model checks its scan input whatever the scan enable. The mission
SDF therefore leaves out the checks of 18 synchronizer stages and of every
scan input (42,044 rows), and the shift SDF keeps them all. With one scan
flop's setup limit raised to 49.9 ns, ``make timing-sim-selftest`` failed
the scan run on that flop, as required, on run 009's netlist as on run
008's.

The SDF holds no derates and no clock uncertainty, so these runs do not
stand in for static timing. The hold of ``spi_miso`` at the fast corner is
not checked, because the bench's host model strobes it 25 ns after launch.
Only the flat case and one seed ran.

7. Not Run
==========

The release run of 1.0.1 (``make signoff`` and ``signoff run --release``
from a clean checkout of the release commit) was not run. Power in the
shift and bist modes, dynamic drop and the IO supply were not analysed.
