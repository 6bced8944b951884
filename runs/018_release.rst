.. ---------------------------------------------------------------------------
.. 018_release.rst   Release 1.3 of beigel_flp
.. ---------------------------------------------------------------------------

=======================
Run 018: Release 1.3
=======================

This run is the release of version 1.3, production test. It rebuilt the
chip from a clean checkout of the tag ``v1.3`` (commit 1246521), with an
empty build folder and the locked limits beside the checkout, judged it
with the sign-off command with its release bars, and made and simulated
the stuck-at patterns. Version 1.3 changes no design or layout file of
1.2: it adds the pattern generator (``dft/``), the pattern bench, the
plan in the specification's section 16 and its review. The final
database has the checksum of 1.2's (md5 2454c48cdbec), and KLayout's
stream compare found the GDS equal to one built from the tag ``v1.2`` on
the same machine, so the kit's extra DRC rules, which passed on that GDS
in run 015, were not run again.

1. Steps
========

The steps below ran on a machine with 15 cores. Steps 2 to 10 started
from the layout of step 1 and ran beside it.

.. table:: Steps of run 018

   ===  ==============================================  ========================================  ==================
   No.  Command                                         Result                                    Time (UTC)
   ===  ==============================================  ========================================  ==================
   1    ``make signoff SIGNOFF_FLAGS=--release``        synthesis, layout, GDS (162 s),           16:51 to 17:52
                                                        SIGNOFF PASS with the release bars,
                                                        own checks
   2    ``make check-antenna``                          no marker on 31 rules                     16:58 to 17:48
   3    ``make -j2 power-corners``                      power and drop at slow and fast           16:58 to 17:23
   4    ``make patterns``                               1,725 patterns, 98.20% test coverage      16:58 to 17:02
   5    ``make patterns-sim``                           every pattern serially, no mismatch       17:02 to 17:07
   6    ``make patterns-faults``                        24 planted faults, every run failed       17:07, 36 s
   7    ``make timing-sdf``, ``make timing-sim``        6 of 6 runs pass, from the tag            17:01 to 17:44
   8    ``make patterns-sim-sdf``                       21 patterns at slow and fast, no          17:15 to 17:25
                                                        mismatch or timing violation
   9    ``make views views-check``                      every view read back, no optimistic       17:52 to 17:56
                                                        port figure
   10   ``make clock-corners``, ``strmcmp``             typical and fast tree, GDS equal to 1.2   17:56
   ===  ==============================================  ========================================  ==================

Step 8 first started at 17:02 beside step 4, copied the pattern file while
the generator was still writing it, and failed in 10 of its 42 runs with
"pattern 1479 has no unload". The bench refused the cut file, as it
should. The release script had started the step too early, and the step
was run again after step 4, from the finished file, and passed. ``make
test-power`` is not in the tag (its rules landed in commit 3b0d997,
after it), so it stopped at once in the release build. It ran on the
working build, whose database has the same checksum (section 4).

2. Sign-off
===========

Step 1 rebuilt synthesis (66,949 cells as sign-off counts them), the
layout and the GDS. Every figure of the report equals run 016's, and the
record check found the 19 recorded figures unchanged. The last lines of
the release run were::

    PASS  mutants      2 of 2 items passed, 1310 s
          note: survivor 14 (all): rtl/law_convert.sv:60: u_core.u_search.u_convert.minima is never reset
          note: survivor 21 (all): rtl/clock_gate.sv:11: ... test_enable stuck at 1 ...
    PASS  ir           2 of 2 items passed, 1539 s
    PASS  drc          3 of 3 items passed, 2152 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: not counted: 907 markers inside black boxes, where a bond pad meets its I/O cell
    PASS  lvs          25 of 25 items passed, 3136 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: synth_cells=66949 power_mw=92.221 setup_slack_ns=0.5851
             hold_slack_ns=0.080712 frame_time_us=2232.3 ...
    SIGNOFF PASS beigel_flp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks of ``make checks`` passed after step 1: lanes at 6 and 10,
four states on the RTL and the netlist, the scan shift through all four
chains, the memory BIST on the final netlist, current density (999,784
items, none over the limit), the clock check (insertion 2.590 ns, skew
0.363 ns), the power report, the pad currents, the port margins, the
equivalence of the final netlist with the RTL and the spare check.

3. Production Test
==================

Step 4 read the netlist of the final database and the chain list, traced
the four chains (2,632, 2,632, 2,632 and 2,633 flops, in the chain list's
order) and wrote the pattern set with the checksum that the working build
gave at 6 and 8 threads (sha256 deb39a889acefdb1). The coverage report's
head was::

    faults         555302 uncollapsed, 392955 collapsed
    DT         273492       421298  detected by a capture or reset pattern
    DC         100532       107744  detected by the shift of every load and unload
    AU           6782        14074  no test under the test set-up, counted undetected
    AB             65           78  aborted by the solver, counted undetected
    UC          12084        12108  untestable by construction (ties, spares, unconnected pins)
    test coverage  98.20%  (DT + DC) / (all - UC - UR)
    fault coverage 95.18%  (DT + DC) / all
    patterns       1725 (1 chain, 1 reset, 1723 capture)
    tester cycles  4546289, 227.3 ms at 20 MHz

The generator took 224 s at 8 threads beside the sign-off run: 10 s for
the model, 3 s for the shift frame, 24 s of random patterns, 120 s of SAT
tests, 10 s of compaction and final simulation and 48 s to write the
files. Step 5 ran all 1,725 patterns serially through the pins in eight
jobs, 17,674,009 compared bits with no mismatch, in 266 s. Step 6 planted
24 faults that the generator counts as detected, in 16 units, both stuck
values, input and output pins, a clock gate enable and test enable and
two reset pins among them, and every run of the fault's first detecting
pattern failed (1 to 25 wrong bits). Step 8 ran the chain pattern, the
reset pattern and 19 capture patterns from the first to the last,
serially, with the slow and the fast shift SDF, every arc annotated and
no timing check violated. The undetected classes and five undetectable
faults are explained in the BEIGEL-FLP Specification, section 16.11.

4. Tapeout Checks and Test-mode Supply
======================================

``make check-antenna`` found no marker on the kit's 31 antenna rules. The
corner runs gave 75.66 mW at the slow corner and 113.01 mW at the fast one
(92.22 mW typical), of which the core 59.31, 89.16 and 72.34 mW, all as in
run 016. At the fast corner the worst static drop is 0.40% (5.33 mV) at
the peak and 0.50% (6.66 mV) at 1.25 times it, and the worst current
density 29.3% and 36.6% of the LEF limit, on the single-cut TopVia2 at
the south VSS pad. The timing simulation passed in all six runs from the
tag (frame 2,511 s slow and 2,430 s fast, scan 196 and 215 s, bist 145
and 119 s). The views were read back, flat timing within 5 ps of sign-off
in 9 mode and corner pairs, 483 port figures true or pessimistic with the
least margin 6 ps, and the netlist view proved equal to the RTL. The
typical and fast clock trees have 1.701 and 1.182 ns of insertion and
0.285 and 0.231 ns of skew.

``make test-power`` ran on the working build, whose final database has
run 018's checksum, with the same pattern file, at commit 3b0d997 and
again with the capture window moved to the busiest capture. Its first run
took the middle of the set (pattern 863, whose capture changes 2,631
flops): 37.48 mW in the core at the fast corner. The most that any
capture changes is 3,239 flops, in pattern 1403, so the default window is
now chosen by counting each capture's changes in the pattern file
(``dft/capture_changes.py``), and that run gave the figures below, at the
fast corner, which draws the most.

.. table:: Test modes at the fast corner (make test-power)

   ==============================  ===========  ===========  ============  ================
   Window                          Core power   Pads         Drop, 1.25x   Density, 1.25x
   ==============================  ===========  ===========  ============  ================
   shift, load of pattern 1403     49.22 mW     17.41 mW     2.94 mV       16.3%
   capture cycle, pattern 1403     46.62 mW     19.30 mW     2.95 mV       16.4%
   bist, macro 7                   40.87 mW     8.75 mW      2.18 mV       17.5%
   functional peak (run 018)       89.16 mW     23.85 mW     6.66 mV       36.6%
   ==============================  ===========  ===========  ============  ================

The limits are 21.6 mV and 70%. The drop is static, each window's average
current fed at the supply pads, and no dynamic drop was analysed. The
chain was first held against sign-off's own functional window (92.18 mW
against 92.22 mW, drop and density within 0.05%). The slow and typical
corners are in the BEIGEL-FLP Specification, section 16.12.

5. Against Release 1.2
======================

The table compares the release runs of 1.2 and 1.3.

.. table:: Run 018 against run 016

   ===========================================  ============  ===============
   Figure                                       Run 016       Run 018
   ===========================================  ============  ===============
   setup slack, all modes and corners           +0.585 ns     +0.585 ns
   hold slack, all modes and corners            +0.081 ns     +0.081 ns
   power in the peak window, typical            92.22 mW      92.22 mW
   core power in the peak window, typical       72.34 mW      72.34 mW
   core_clk insertion and skew, slow            2.590, 0.363  2.590, 0.363
   drop and current density, fast, 1.25x        0.50%, 36.6%  0.50%, 36.6%
   frame time                                   2.232 ms      2.232 ms
   final database md5                           2454c48cdbec  2454c48cdbec
   stuck-at test coverage                       not made      98.20%
   stuck-at fault coverage                      not made      95.18%
   patterns, tester time at 20 MHz              none          1,725, 227.3 ms
   ===========================================  ============  ===============

6. Left Open
============

- The logic that reaches only the SRAMs' functional inputs, the A_CLK-only
  clock leaves, the functional sides of the test muxes and the law_clk pad
  path are tested by neither the patterns nor the BIST. The closing
  functional test covers them in part, and its coverage is not graded.
- The test-mode figures rest on one pattern's shift and the capture cycle
  that changes the most flops, not on the highest-power cycle found by
  power analysis of every pattern, and on two BIST windows of the 512x64
  macros. The BIST power treats the macros' enable pins as independent,
  which puts the active macro about 2.5 mW low at the fast corner.
- The kit's extra DRC rules were not run on this GDS, which equals 1.2's.
