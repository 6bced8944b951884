.. ---------------------------------------------------------------------------
.. 016_release.rst   Release 1.2 of beigel_flp
.. ---------------------------------------------------------------------------

=======================
Run 016: Release 1.2
=======================

This run is the release of version 1.2, spare cells and metal revisions.
It rebuilt the chip from a clean checkout of the tag ``v1.2`` (commit
830c1f3), with an empty build folder and the locked limits beside the
checkout, and judged it with the sign-off command (version 1.6d) with its
release bars. The release commit is that of run 015 with its record and
figures, the ECO flow, and fixes of the timing simulation and the views'
checks for the spare cells' open outputs; no design or layout flow file
changed after run 015, and ``runs/signoff.csv`` holds run 015's figures.

Two earlier placings of the tag were dropped before their release runs
ended: at commit 18f9515 the timing simulation's SDF step stopped on the
spare outputs, and at commit b399173 its chain list stopped on the spare
flops and the views' timing check failed likewise. Both layouts had the
checksum of this run's.

1. Steps
========

The steps below ran on a machine with 15 cores. Steps 2 to 6 started from
the layout of step 1 and ran beside it and beside other jobs.

.. table:: Steps of run 016

   ===  ==============================================  ====================================  =================
   No.  Command                                         Result                                Time (UTC)
   ===  ==============================================  ====================================  =================
   1    ``make signoff SIGNOFF_FLAGS=--release``        synthesis, layout, GDS (893 s),       04:57 to 06:28
                                                        SIGNOFF PASS with the release bars, own checks
   2    ``make check-antenna``                          no marker on 31 rules                        05:17 to 06:41
   3    ``make timing-sim``                             6 of 6 runs pass, from the tag                         05:21 to 06:41
   4    ``make -j2 power-corners``                      power and drop at slow and fast       05:17 to 05:58
   5    ``make views views-check``                      every view read back, no optimistic                          06:28 to 06:36
   6    ``make clock-corners``                          typical and fast clock tree           06:14, 20 s
   ===  ==============================================  ====================================  =================

Step 1 is ``make signoff`` with the release flag passed to the sign-off
command. With the release bars the command leaves the kit's extra DRC rules
out on a design of over 10,000 cells. They ran on the GDS of run 015
(``signoff run signoff/beigel_flp.toml --only drc``, without the flag) and
passed in 9,331 s; KLayout's stream compare found that GDS and the one of
this run equal, and the final database of both has the same checksum.

2. Sign-off
===========

Step 1 rebuilt synthesis (66,949 cells as sign-off counts them), the layout
and the GDS. Every figure of the report equals run 015's, and the record
check found the 19 recorded figures unchanged. The last lines of the
release run were::

    PASS  mutants      2 of 2 items passed, 2314 s
          note: survivor 14 (all): rtl/law_convert.sv:60: u_core.u_search.u_convert.minima is never reset
          note: survivor 21 (all): rtl/clock_gate.sv:11: ... test_enable stuck at 1 ...
    PASS  routing      6 of 6 items passed, 2422 s
    PASS  ir           2 of 2 items passed, 2502 s
    PASS  drc          3 of 3 items passed, 4119 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: not counted: 907 markers inside black boxes, where a bond pad meets its I/O cell
    PASS  lvs          25 of 25 items passed, 4262 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: synth_cells=66949 power_mw=92.221 setup_slack_ns=0.5851
             hold_slack_ns=0.080712 frame_time_us=2232.3 ...
    SIGNOFF PASS beigel_flp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock check passed (3 of 3 items), since the locked limits stood beside
the checkout. The goals check passed the power goal (92.22 mW, at most
98.2 mW), the frame time and the die area. Sign-off's RTL comparison left
77 of 34,343 compare points, all multiplier products, to random cycles.

The own checks of ``make checks`` passed after step 1 on the final
database and netlist: lanes at 6 and 10, four states on the RTL and the
netlist, scan shift through all four chains with the 117 spare flops off
them, the memory BIST on the final netlist, current density (999,784
items, none over the limit), the clock check (insertion 2.590 ns, skew
0.363 ns), the power report, the pad currents, the port margins, the
equivalence of the final netlist with the RTL and the spare check (117
groups as planned, revision code 0x01).

3. Tapeout Checks
=================

``make check-antenna`` ran the kit's antenna deck on the final GDS and
found no marker on its 31 rules.

The corner runs gave 75.66 mW at the slow corner and 113.01 mW at the fast
one (92.22 mW typical), of which the core 59.31, 89.16 and 72.34 mW. The
fast corner draws the most core current, 67.5 mA a rail. Its worst static
drop is 0.40% (5.33 mV) at the peak and 0.50% (6.66 mV) at 1.25 times it,
against the limit of 2% (21.6 mV); its worst current density is 29.3% of
the LEF limit at the peak and 36.6% at 1.25 times it, on the single-cut
TopVia2 at the south VSS pad, against the limit of 70%. Release 1.1 had
112.12 mW, 0.48% and 35.9% at the fast corner (run 014).

The timing simulation of the final netlist, run from the tag itself,
passed in all six runs. Its SDF steps counted 44 ports and pad pins and
1,529 open outputs (spare cells and open revision ties) without
parasitics, and no loaded net. The table below gives the runs' simulated
time, beside other jobs.

.. table:: Timing simulation of run 016

   =====  ===============  ======================  ============
   Run    Corner           Delays and budgets      Wall time
   =====  ===============  ======================  ============
   frame  slow_1p08V_125C  max delays, late        4,751 s
   frame  fast_1p32V_m40C  min delays, early       4,508 s
   scan   slow_1p08V_125C  max delays, late        341 s
   scan   fast_1p32V_m40C  min delays, early       374 s
   bist   slow_1p08V_125C  max delays, late        270 s
   bist   fast_1p32V_m40C  min delays, early       269 s
   =====  ===============  ======================  ============

``make views views-check`` wrote every hand-off view and read each back:
three models of 44 pins and 80 arcs, the abstract of 2,940 um square with
48 pins, the GDS with seal ring and fill, the supply netlist of 80,508
cells, flat timing within 5 ps of sign-off in 9 mode and corner pairs (the
open timer, since release 1.2), and 483 port figures through the models
true of the pins or pessimistic, the least margin 6 ps. The netlist was
proved equal to the RTL.

.. table:: core_clk tree of run 016 (make clock-corners and the clock check)

   ========  ===============  ===============  ==========
   Corner    Latest sink      Earliest sink    Skew
   ========  ===============  ===============  ==========
   slow      2.590 ns         2.227 ns         0.363 ns
   typical   1.701 ns         1.416 ns         0.285 ns
   fast      1.182 ns         0.951 ns         0.231 ns
   ========  ===============  ===============  ==========

4. Against Release 1.1
======================

The table compares the release runs of 1.1 and 1.2.

.. table:: Run 016 against run 014

   ===========================================  ============  ============
   Figure                                       Run 014       Run 016
   ===========================================  ============  ============
   power in the peak window, typical            91.47 mW      92.22 mW
   of it in the core                            71.59 mW      72.34 mW
   setup slack, all modes and corners           +0.501 ns     +0.585 ns
   hold slack, all modes and corners            +0.080 ns     +0.081 ns
   drop at 1.25 times the peak, fast corner     0.48%         0.50%
   current density at 1.25 times, fast corner   35.9%         36.6%
   core_clk insertion and skew, slow corner     2.682, 0.418  2.590, 0.363
   frame period at the bench                    2.232 ms      2.232 ms
   synthesized cells (sign-off's count)         67,211        66,949
   spare gates and flops                        none          1,521
   ===========================================  ============  ============

The peak-window power is 0.75 mW above release 1.1. The spares' own
leakage is 0.39 uW, so the rise comes from the new placement and tree; it
was not broken down further. The core stays 5.96 mW under the goal of
78.3 mW.
