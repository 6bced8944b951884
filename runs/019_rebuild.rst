.. ---------------------------------------------------------------------------
.. 019_rebuild.rst   Rebuild of release 1.3 of beigel_flp on a new machine
.. ---------------------------------------------------------------------------

===================================
Run 019: Rebuild of Release 1.3
===================================

This run rebuilt release 1.3 on a new machine, from a clean checkout of
commit 41b6617 (the tag ``v1.3`` with the release record, the test-mode
power rules and the documents after it, and no design, layout flow or
constraint change) with an empty build folder and the locked limits beside
the checkout. It had three aims: to show that the release rebuilds on
another machine to the same database, to run ``make test-power`` in a clean
checkout rather than on a working build, and to give the power integrity
sheet and the hand-off views the outputs of a build of 1.3, which run 018's
machine no longer held. Its final database has the checksum of runs 016
and 018 (md5 2454c48cdbec52b6f879d976e123b3d7), and every figure below
equals run 018's.

1. Steps
========

The machine has 15 cores. Steps 2 to 8 started from the layout of step 1
and ran beside its sign-off run, each after the one before it in a single
script, with step 2 beside them; steps 9 to 13 started after step 1 ended.

.. table:: Steps of run 019

   ===  ==============================================  ========================================  ==================
   No.  Command                                         Result                                    Time (UTC)
   ===  ==============================================  ========================================  ==================
   1    ``make signoff SIGNOFF_FLAGS=--release``        synthesis, layout, GDS, SIGNOFF PASS      20:05 to 21:00
                                                        with the release bars, own checks
   2    ``make -j2 power-corners``                      power and drop at slow and fast           20:26 to 20:41
   3    ``make patterns``                               1,725 patterns, 98.20% test coverage      20:26 to 20:29
   4    ``make patterns-sim``                           every pattern serially, no mismatch       20:29 to 20:31
   5    ``make patterns-faults``                        24 planted faults, every run failed       20:31, 16 s
   6    ``make timing-sdf``                             slow and fast SDF of func and shift       20:31, 16 s
   7    ``make patterns-sim-sdf``                       21 patterns at slow and fast, no          20:31 to 20:39
                                                        mismatch or timing violation
   8    ``make test-power``                             shift, capture and bist at 3 corners      20:41 to 21:33
   9    ``make views views-check``                      every view read back, no optimistic       21:08 to 21:13
                                                        port figure, netlist equal to the RTL
   10   ``make check-antenna``                          no marker on 31 rules                     21:08 to 21:44
   11   ``make timing-sim``                             6 of 6 runs pass                          21:08 to 21:37
   12   ``make clock-corners``                          typical and fast tree                     21:13
   13   ``make test-power-calibrate``                   chain against sign-off's window           21:33 to 21:51
   ===  ==============================================  ========================================  ==================

2. Sign-off
===========

The last lines of step 1 were::

    PASS  ir           2 of 2 items passed, 910 s
    PASS  drc          3 of 3 items passed, 1611 s
    PASS  lvs          25 of 25 items passed, 2735 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: synth_cells=66949 power_mw=92.221 setup_slack_ns=0.5851
             hold_slack_ns=0.080712 frame_time_us=2232.3 ...
    SIGNOFF PASS beigel_flp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks of ``make checks`` passed after it, with the figures of run
018: current density 999,784 items with none over the limit, core_clk
insertion 2.590 ns and skew 0.363 ns, 117 spare groups with the farthest
row point 142.0 um away, and the final netlist proved equal to the RTL.
The kit's extra DRC rules were not run, as in run 018: the database is
that of run 015, on whose GDS they passed.

3. Production Test
==================

Step 3 wrote the pattern set with run 018's checksum (sha256
deb39a889acefdb1148b710fdec7392a7789b08a2da9e58bc7910bb29545acf1) and
coverage: 98.20% test and 95.18% fault coverage, 1,725 patterns, 4,546,289
tester cycles (227.3 ms at 20 MHz). The generator took 143 s at 8
threads by its own times, of which 73 s of SAT tests. Step 4 compared 17,674,009 bits of all 1,725 patterns
serially through the pins, with no mismatch, in 103 s. Step 5 planted the
24 faults of run 018, and every run failed. Step 7 ran the chain pattern,
the reset pattern and 19 capture patterns (0, 1, 91, ... 1724) with the
slow and the fast shift SDF, 215,313 bits at each corner, with no mismatch
and no timing violation, in 472 s.

The generator of commit 3b3fb74, which writes the pattern file under a
temporary name and renames it when complete, gave the same checksum on
this run's netlist at 8 threads (105 s, run by hand outside the build).

4. Power, Drop and Views
========================

The corner runs gave 75.66 mW at the slow corner and 113.01 mW at the fast
one (92.22 mW typical), of which the core 59.31, 89.16 and 72.34 mW. At
the fast corner the worst static drop is 0.40% (5.33 mV, VSS) at the peak
and 0.50% (6.66 mV) at 1.25 times it, and the worst current density 29.3%
and 36.6% of the LEF limit, on the single-cut TopVia2 at the south VSS
pad. The BEIGEL-FLP Power Integrity sheet now gives this run's figures of
all three corners, and its drop map (``doc/ir_drop.png``) is this run's
``make power-report`` picture.

``make test-power`` gave run 018's figures to the last digit: at the fast
corner 49.22 mW in the core in the shift of pattern 1403, 46.62 mW in its
capture cycle and 40.87 mW in the BIST of macro 7, with 2.94, 2.95 and
2.18 mV of drop and 16.3%, 16.4% and 17.5% of current density at 1.25
times. ``make test-power-calibrate`` held the chain against sign-off's
functional window: 92.18 mW against 92.22 mW, drop and current density
within 0.05%.

The views were read back: flat timing equals sign-off's worst slack to
0.1 ps in 9 mode and corner pairs, 216 port figures of sign-off's timing
within 9 ps, 483 figures through the models true or pessimistic with the
least margin 6 ps, 80,508 cells in the supply netlist, and the netlist
view proved equal to the RTL. Each parasitics file equals sign-off's of
its corner but for the date, with 669.80, 598.03 and 526.27 pF of wire
capacitance. The BEIGEL-FLP Hand-off Views sheet now gives this run's
figures. The timing simulation passed in all six runs (frame 1,730 s slow
and 1,670 s fast), the antenna deck found no marker, and the typical and
fast clock trees have 1.701 and 1.182 ns of insertion and 0.285 and 0.231
ns of skew.

5. Left Open
============

- The run is no release: it built commit 41b6617, not the tag, and the
  GDS was not compared with run 018's by stream compare, whose GDS is
  gone with its machine. The database checksum is equal.
- As in run 018, the kit's extra DRC rules were not run on this GDS.
