.. ---------------------------------------------------------------------------
.. 014_release.rst   Release 1.1 of beigel_flp
.. ---------------------------------------------------------------------------

=======================
Run 014: Release 1.1
=======================

This run is the release of version 1.1, the power recovery. It rebuilt the
chip from a clean checkout of the release commit, 2e4aadb (tag ``v1.1``),
with an empty build folder and the locked limits beside the checkout, and
judged it with the sign-off command (version 1.6d) with its release bars.
The release commit is that of run 013 with its record and figures: the RTL
is that of commit 5c94b52 (the clock gates of the BEIGEL-FLP
Specification, section 14), the flow that of commit 38296ba, and
``runs/signoff.csv`` holds the figures that run 013 recorded.

1. Steps
========

The steps below ran on a machine with 15 cores. Steps 2 to 6 started from
the layout of step 1 and ran beside it.

.. table:: Steps of run 014

   ===  ==============================================  ====================================  =================
   No.  Command                                         Result                                Time (UTC)
   ===  ==============================================  ====================================  =================
   1    ``make signoff SIGNOFF_FLAGS=--release``        synthesis, layout, GDS, SIGNOFF PASS  21:57 to 23:16
                                                        with the release bars, own checks
   2    ``make check-antenna``                          no marker on 31 rules                 22:10 to 23:19
   3    ``make timing-sim``                             6 of 6 runs pass, with the netlist    23:17 to 00:23
                                                        fix of commit 4bb3763
   4    ``make -j2 power-corners``                      power and drop at slow and fast       23:18 to 23:48
   5    ``make views views-check``                      every view read back, no optimistic   23:19 to 23:24
                                                        port figure, netlist equal to RTL
   6    ``make clock-corners``                          typical and fast clock tree           23:38, 20 s
   ===  ==============================================  ====================================  =================

Step 1 is ``make signoff`` with the release flag passed to the sign-off
command, so it is also the release run, ``signoff run
signoff/beigel_flp.toml --release``. With the release bars the command
leaves the kit's extra DRC rules out on a design of over 10,000 cells. They
ran in run 013 on the GDS of its working build (``signoff run ... --only
drc``, without the flag) and passed; KLayout's stream compare found that
GDS and the one of this run equal, and the final database of both has the
same checksum.

Step 3 ran twice. Started from the release checkout beside step 1, it
first found no SPEF yet and then stopped in its SDF step: the output net
of the ``test_mode`` pad runs its wire through an antenna diode's pin,
which sign-off's SPEF holds as a node and the netlist of the checks leaves
out, so the net was only partly annotated. Commit 4bb3763 keeps the
antenna diodes in the timing netlist and changes nothing that the layout
or sign-off reads. Step 3 then ran in a clone of that commit whose build
folder was the release build, on the release run's database and SPEF.

2. Sign-off
===========

Step 1 rebuilt synthesis (67,211 cells as sign-off counts them), the layout
and the GDS. Every figure of the report equals run 013's, and the record
check found the 19 recorded figures unchanged. The last lines of the
release run were::

    PASS  rtl          7 of 7 items passed, 1771 s
          note: not a full proof: 78 of 34343 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 1790 s
          note: survivor 14 (all): rtl/law_convert.sv:60: u_core.u_search.u_convert.minima is never reset
          note: survivor 21 (all): rtl/clock_gate.sv:11: ... test_enable stuck at 1 ...
    PASS  ir           2 of 2 items passed, 1949 s
    PASS  routing      6 of 6 items passed, 1953 s
    PASS  drc          3 of 3 items passed, 3496 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: not counted: 907 markers inside black boxes, where a bond pad meets its I/O cell
    PASS  lvs          25 of 25 items passed, 3618 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_frame_cycles=2.6231e+05 synth_cells=67211 power_mw=91.47
             setup_slack_ns=0.50072 hold_slack_ns=0.080371 frame_time_us=2232.3 ...
    SIGNOFF PASS beigel_flp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock check passed (3 of 3 items), since the locked limits stood beside
the checkout. The goals check passed the power goal of release 1.1
(91.47 mW, at most 98.2 mW), the frame time and the die area.

The own checks of ``make checks`` passed after step 1 on the final
database and netlist: lanes at 6 and 10, four states on the RTL and the
netlist, scan shift through all four chains (2,632 to 2,633 flops, three
lockup latches), the memory BIST on the final netlist, current density
(989,060 items, none over the limit), the clock check (insertion 2.682 ns,
skew 0.418 ns), the power report, the pad currents (59.67 mA a rail at the
typical corner), the port margins and the equivalence of the final netlist
with the RTL.

3. Tapeout Checks
=================

``make check-antenna`` ran the kit's antenna deck on the final GDS and
found no marker on its 31 rules.

The corner runs gave 75.03 mW at the slow corner and 112.12 mW at the fast
one (91.47 mW typical), of which the core 58.68, 88.26 and 71.59 mW. The
fast corner draws the most core current, 66.9 mA a rail. Its worst static
drop is 0.38% (5.05 mV) at the peak and 0.48% (6.32 mV) at 1.25 times it,
against the limit of 2% (21.6 mV); its worst current density is 28.7% of
the LEF limit at the peak and 35.9% at 1.25 times it, on the single-cut
TopVia2 at the south VSS pad, against the limit of 70%. Release 1.0.1 had
130.84 mW, 0.60% and 43.9% at the fast corner (run 010). None of the
989,060 wires and vias is over the limit at any corner.

The timing simulation of the final netlist passed in all six runs. The
table below gives their simulated time.

.. table:: Timing simulation of run 014

   =====  ===============  ======================  ============
   Run    Corner           Delays and budgets      Wall time
   =====  ===============  ======================  ============
   frame  slow_1p08V_125C  max delays, late        3,929 s
   frame  fast_1p32V_m40C  min delays, early       3,833 s
   scan   slow_1p08V_125C  max delays, late        148 s
   scan   fast_1p32V_m40C  min delays, early       199 s
   bist   slow_1p08V_125C  max delays, late        99 s
   bist   fast_1p32V_m40C  min delays, early       139 s
   =====  ===============  ======================  ============

``make views views-check`` wrote every hand-off view and read each back:
three models of 44 pins and 80 arcs, the abstract of 2,940 um square with
48 pins, the GDS with seal ring and fill, the supply netlist of 78,690
cells, flat timing within 1 ps of sign-off in 9 mode and corner pairs, and
483 port figures through the models true of the pins or pessimistic, the
least margin 6 ps. The netlist was proved equal to the RTL. The port table
of the BEIGEL-FLP Hand-off Views, section 3, is now of this run.

.. table:: core_clk tree of run 014 (make clock-corners and the clock check)

   ========  ===============  ===============  ==========
   Corner    Latest sink      Earliest sink    Skew
   ========  ===============  ===============  ==========
   slow      2.682 ns         2.264 ns         0.418 ns
   typical   1.730 ns         1.448 ns         0.282 ns
   fast      1.193 ns         0.987 ns         0.206 ns
   ========  ===============  ===============  ==========

4. Against the README
=====================

The targets of the README's status section and this run's figures are
listed below, with release 1.0.1's (run 010) beside them.

.. table:: Run 014 against the targets and release 1.0.1

   ====================================  ====================  ==============  ==============
   Target                                Limit                 Run 010         Run 014
   ====================================  ====================  ==============  ==============
   core power, peak window, typical      78.3 mW or less       86.95 mW        71.59 mW
   power in the peak window, typical     98.2 mW or less       106.83 mW       91.47 mW
   setup slack, all modes and corners    0 ns or more          +0.416 ns       +0.501 ns
   hold slack, all modes and corners     0 ns or more          +0.075 ns       +0.080 ns
   frame period at the bench             2.5 ms or less        2.232 ms        2.232 ms
   synthesized cells                     99,000 or less        73,617          67,211
   core_clk insertion, slow corner       3.5 ns or less        2.496 ns        2.682 ns
   core_clk skew, every sink             0.6 ns or less        0.381 ns        0.418 ns
   static drop, 1.25x, fast corner       2% or less            0.60%           0.48%
   current density, 1.25x, fast corner   70% of LEF limit      43.9%           35.9%
   line and branch coverage              90% or more           99.1%, 98.1%    99.1%, 98.1%
   mutants, all and control              26 of 30, 14 of 20    29/30, 20/20    28/30, 20/20
   DRC, LVS, antenna deck                no marker             none            none
   die                                   2,940 um square       2,940 um        2,940 um
   ====================================  ====================  ==============  ==============

Every target is met. The core's peak power is 17.7% below release 1.0.1,
against the goal of 10%. The breakdown by unit and kind below is that of
run 013 (section 5 of its record), made by ``make power-breakdown`` on the
layout that this run rebuilt, with the locked bench's activity in the peak
window, over a whole frame and in the idle time after the last frame, at
the typical corner; release 1.0.1's columns are run 011's.

.. table:: Power by kind, before and after (mW)

   ============================  ===========  ===========  ===========  ===========  ===========  ===========
   Kind                           peak 1.0.1     peak 1.1  frame 1.0.1    frame 1.1   idle 1.0.1     idle 1.1
   ============================  ===========  ===========  ===========  ===========  ===========  ===========
   clock tree                          21.54        16.57        21.75        16.69         8.78         5.09
   register clock pins                 39.47        28.54        40.37        29.05        17.04         4.80
   register internal                    8.16         8.79         7.92         8.36         0.03         0.03
   register switching                   2.24         2.28         2.13         2.18         0.01         0.02
   combinational internal               4.22         4.13         3.93         3.89         0.01         0.01
   combinational switching              6.97         6.90         6.28         6.31         0.06         0.04
   SRAM macros                          4.33         4.33         2.73         2.73         0.02         0.02
   leakage                              0.02         0.02         0.02         0.02         0.02         0.02
   core                                86.95        71.57        85.12        69.24        25.97        10.03
   pads                                19.89        19.88         8.06         8.06         7.32         7.32
   total                              106.83        91.46        93.18        77.29        33.29        17.35
   ============================  ===========  ===========  ===========  ===========  ===========  ===========

.. table:: Power by unit, before and after (mW)

   ============================  ===========  ===========  ===========  ===========  ===========  ===========
   Unit                           peak 1.0.1     peak 1.1  frame 1.0.1    frame 1.1   idle 1.0.1     idle 1.1
   ============================  ===========  ===========  ===========  ===========  ===========  ===========
   echo capture                         3.76         2.15         3.75         1.53         3.75         1.53
   extractor                            0.02         0.03         0.22         0.22         0.02         0.02
   surface fit                          0.05         0.05         0.57         0.56         0.05         0.05
   search control                       2.04         2.12         2.03         2.10         1.98         2.07
   lanes 0 to 7, together              50.54        49.11        50.61        49.18         0.12         0.16
   leg unit                             6.04         6.16         6.02         6.14         0.01         0.09
   law conversion                       9.99         2.82         9.58         2.84        10.29         2.41
   law readout                          2.57         1.28         2.53         0.99         2.56         0.98
   SPI and registers                    1.21         1.23         1.20         1.22         1.30         1.31
   frame control                        0.33         0.34         0.33         0.33         0.33         0.33
   clock and reset                      0.07         0.10         0.07         0.09         0.08         0.08
   BIST                                 0.04         0.09         0.04         0.08         0.04         0.08
   capture bank logic                   2.74         0.85         2.34         0.44         2.36         0.43
   law bank logic                       2.33         0.48         2.25         0.33         2.24         0.32
   table logic                          0.86         0.44         0.86         0.44         0.82         0.15
   SRAM capture bank                    1.11         1.11         0.00         0.00         0.01         0.01
   SRAM law bank                        0.18         0.18         0.02         0.02         0.01         0.01
   SRAM geometry and profiles           3.05         3.05         2.71         2.71         0.00         0.00
   ============================  ===========  ===========  ===========  ===========  ===========  ===========


5. Not Run
==========

The kit's extra DRC rules did not run in this run (the release bars leave
them out); they ran on the same GDS in run 013. ``make power-breakdown``
was not run on this build; run 013's breakdown is of the same layout. The
self-tests of the own checks were not run again; each own check was seen
to fail on a broken input in run 009 or earlier, and the timing
simulation's SDF step failed on this build as described in section 1.
