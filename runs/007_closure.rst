.. ---------------------------------------------------------------------------
.. 007_closure.rst   Closure of the open classes of run 006
.. ---------------------------------------------------------------------------

===============================
Run 007: Closure of Run 006
===============================

This run takes the open classes of run 006 one at a time on the frozen RTL
of commit 8fee26a. Synthesis now names the bits of unpacked arrays as the
sign-off RTL reader does, which gives a new netlist of 73,652 cells (73,617
as sign-off counts them). The layout was built again from it with the
changes below, and the whole level was then rebuilt and signed off from a
clean checkout (section 8).

1. Pending List
===============

The skew miss of the own clock check stood in the README only. It was
entered in ``signoff/pending`` under ``check-clock`` with its figure, and
both rows were taken out once the layout met them.

2. Metal2 Window Density
========================

The deck (rule M2Fil.h, 800 um windows at a 400 um step, Metal2 drawn and
fill datatypes less slits, with an extra row and column of windows ending on
the top and right edges) measured 22.93% in the window at (800, 400) of run
006. A measurement of the same window on the run 006 GDS gave 22.93%, while
the fill script had printed 28.52%. The fill script summed every 100 um tile
whose lower left corner lay in the window, edges included, which is 81
tiles for a window of 64, and it left out the edge windows. Tile by tile its
figures agreed with the GDS.

The windows are now summed from 20 um cells inside each window, with the
deck's edge windows, and a written GDS measures the same as the script on
every window. The fill was short as well. Between routed wires in busy
logic a fixed grid of 1 um squares leaves most gaps empty, so tiles under
45% now get 2 um and 1 um squares packed on each free gap's own grid. The
sign-off of an intermediate layout then found four Metal1 squares off the
5 nm grid beside the seal ring's bevel, where a gap's grid starts off the
drawing grid; packed squares are now snapped to the grid.

.. table:: Lowest Metal2 window

   ==========================  ===================  =====================
   Layout                      Fill script          Deck
   ==========================  ===================  =====================
   run 006                     28.52% (wrong sum)   22.93% (6 windows under 25%)
   run 006, new fill           28.48%               measured 28.48% on the GDS
   run 007                     28.67%               M2Fil.h passes
   ==========================  ===================  =====================

The timing extraction reads the database, in which the fill does not stand,
so it does not see the fill. Timing was not run again with the fill.

3. core_clk Skew
================

In run 006 the latest sinks were 153 registers of the memory BIST behind one
clock gate. They stood in two groups about 600 um apart, the tree builder
hung the gate on a leaf of the hub tree, and the three nets of the branch to
the far group routed 1,811, 1,230 and 1,128 um for Steiner lengths of 924,
447 and 459 um, so the branch came out 0.38 ns later than its placement
estimate. The registers of every clock gate are now grouped in 150 um
buckets before the tree is built, and each group of eight or more gets a
copy of the gate at its centre (``flow/cts.tcl``). Two gates were copied,
the BIST gate and the front end's datapath gate. The equivalence proof
folds each copy back into its original after checking that every input of
the copy traces through buffers to the same net.

.. table:: core_clk tree, every sink with the macro clock pins

   ==========================  ===========  ============  ==========
   Corner                      Insertion    Earliest      Skew
   ==========================  ===========  ============  ==========
   slow, run 006               2.875 ns     2.197 ns      0.678 ns
   slow, run 007               2.599 ns     2.114 ns      0.485 ns
   typical, run 007            1.681 ns     1.341 ns      0.340 ns
   fast, run 007               1.158 ns     0.899 ns      0.260 ns
   ==========================  ===========  ============  ==========

4. Register Comparison
======================

Synthesis had kept the ten registers of the leg's valid pipeline as
written. Its stage ladder lists each as kept with the same polarity, and
their next-state logic matches the RTL element by element. The cause was
naming: ``stage_tag`` is an unpacked array of one-bit elements, which
synthesis named by element while the RTL reader of the comparison counts
the bits of the flattened array from the other end, so stage k was paired
with stage 8 - k. Synthesis now names array bits as that reader does
(``tools/README.rst``), the equivalence reference is read the same way, and
the ``[[retimed]]`` entry is gone. The comparison proves all ten; 77 of
34,343 compare points, products of the leg and the law conversion, still
rest on random cycles.

5. Correlation Before Detailed Route
====================================

On the run 006 databases the global-route estimate read +0.652 ns where the
routed extraction read -0.437 ns. The 21 worst paths lost 1.8 ns each, all
from pad nets: the 44 signal pad nets extract to 1.62 pF each (pad pin
shapes, bond pad and port) and carry no wire in the estimate, since the
router does not route them. On the 179 register paths the platform's wire
values held 1.4 to 12 times the extracted resistance. ``flow/wire_rc.tcl``
now holds per-layer values fitted over 83,834 routed nets, and the global
route adds the pad net load. Repaired at global route the layout now reads
+0.411 ns and routed +0.523 ns.

The overflow against the reduced capacity fell from 309 edges to 120,
all with free tracks. Most of it was at the west mouth of the law bank's
upper pin channel, which took the read data of two macros, and in the 20 um
gap between the profile SRAMs. The remaining overflow is in that gap
(``runs/007_congestion.png``). Widening the gap to 60 um, with and without a
placement blockage in it, drew more wires into it and moved the overflow
(489 and 263 tracks there, 811 at the capture bank's channel mouth), so the
gap was kept at 20 um.

Two further corrections were tried and taken out again. Setting the cut
resistances to the technology LEF's (the platform gives a tenth) and reading
the ECO's extraction at sign-off's corner scales (capacitance times 1.12 and
0.88) made the shift-mode hold repair put about 1.9 ns more delay on
``rst_n``, which the functional bounds of the reset then missed by up to
4.1 ns. The ECO therefore still judges a nominal extraction, which read
+0.506 ns where sign-off reads +0.428 ns. Each ECO round now repairs slew
and capacitance with a 12% margin, because one read register drove 303.1 fF
against its 300 fF limit at sign-off's slow corner.

6. Constraints
==============

Two functional bounds of ``rst_n`` met the test-mode hold delay that the
shift mode asks for on it. The SPI serial registers, which take ``rst_n``
without a synchronizer while ``spi_clk`` stands still, are now bounded at
one SPI period, in which the interface allows the first transfer. The test
input of each reset bypass mux, which only the test modes select, ends the
path unused in func and bist and is bounded at one SPI period as well.

7. Power Grid and Tests
=======================

The power report found that pdngen joins only the west and east supply
pads to the core ring, so the north and south pads fed the core through
the pad ring's rails alone and carried 2 to 13 mA against 24 to 29 mA. Each
of them now has straps onto its pin in the pad row (``flow/pdn.tcl``).

Mutants 28 (echo reset bypass select) and 102 (readout launch term) are now
caught at the pins. Mutant 21 (a clock gate's test enable stuck at 1) shows
at no pin, because the gated units flush and hold their state; a bound
clock gate check catches it in the project's own builds
(``tb-gate-check-selftest``), which the sign-off bench may not bind. The two
tuned stimuli are checked by bound probes that count their meetings.

8. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
6f21247 with an empty build folder. It rebuilt synthesis, the layout and the
GDS, which came out equal to the working layout's DEF, ran the whole
sign-off (signoff 1.6d, about 95 minutes on a loaded machine) and then the
own checks. The last lines of the report are below.

::

    PASS  slack        63 of 63 items passed
    PASS  drc          3 of 3 items passed
          note: the kit's extra rules were not run: decks.extra_rules is false in
                a design of over 10,000 cells
    PASS  lvs          25 of 25 items passed
    PASS  mutants      2 of 2 items passed
          note: survivor 21 (all): rtl/clock_gate.sv:11: ... test_enable stuck at 1
    PASS  rtl          7 of 7 items passed
          note: not a full proof: 77 of 34343 compare points rest on 20000 random cycles
    PASS  goals        2 of 2 items passed
    figures: synth_cells=73617 die_area_um2=8.6436e+06 power_mw=106.85
             setup_slack_ns=0.42772 hold_slack_ns=0.084484 frame_time_us=2232.3
    SIGNOFF PASS beigel_flp: 29 passed; not applicable: frozen, rebuilt, levels,
                 faults, record

The own checks then passed: lanes at 6 and 10, four-state on the RTL and
the netlist, scan shift through all four chains, the memory BIST on the
final netlist (90 s), current density (1,007,999 items, none over),
check-clock, the power report and the equivalence of the final netlist with
the RTL.

.. table:: Main figures, run 006 and run 007

   ==================================  ==============  ==============
   Figure                              Run 006         Run 007
   ==================================  ==============  ==============
   setup slack, worst mode and corner  +0.450 ns       +0.428 ns
   hold slack, worst mode and corner   +0.089 ns       +0.084 ns
   power in the peak window            105.05 mW       106.85 mW
   static IR drop, worst rail          0.79%           0.47%
   current density, worst (rail)       32.5% of LEF    21.0% of LEF
   core_clk insertion / skew, slow     2.875 / 0.678   2.599 / 0.485
   lowest Metal2 window                22.93%          28.67%
   global-route overflow, edges        309             120
   ==================================  ==============  ==============

The setup and hold slacks moved by 22 ps and 5 ps, within what a rebuilt
layout moves. The north and south pad straps took the worst drop from 0.79%
to 0.47%. The pad straps' TopVia2 cuts are single-cut vias, and the most
loaded, at a south VSS pad, carries 2.45 mA, 24.5% of the limit of a cut. The
kit's extra DRC rules were not run, and the release bars (``--release``)
were not applied.
