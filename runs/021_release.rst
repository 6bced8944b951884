.. ---------------------------------------------------------------------------
.. 021_release.rst   Release run of version 1.4 of beigel_flp
.. ---------------------------------------------------------------------------

====================
Run 021: Release 1.4
====================

This run built release 1.4 from a clean checkout of the tag ``v1.4``
(commit 65e3da8) with an empty build folder and the locked limits beside
the checkout, and judged it with the release bars. Release 1.4 holds the
frame count and SPI input repairs of run 020 and its layout. The final
database has run 020's checksum (md5 4797dd9706b5b2a98993c8f2ed40e6f5),
and KLayout's stream compare finds the GDS equal to run 020's, on which
the kit's extra DRC rules ran.

1. Steps
========

Steps 2 to 4 started once the layout of step 1 was written and ran beside
its sign-off; steps 5 to 9 started after step 1 ended, side by side.

.. table:: Steps of run 021

   ===  ==============================================  ========================================
   No.  Command                                         Result
   ===  ==============================================  ========================================
   1    ``make signoff SIGNOFF_FLAGS=--release``        synthesis, layout, GDS, SIGNOFF PASS
                                                        with the release bars, own checks
   2    ``make patterns``, ``patterns-sim``,            1,646 patterns, 98.23% test coverage,
        ``patterns-faults``                             no mismatch, 24 of 24 faults caught
   3    ``make -j2 power-corners``                      power and drop at slow and fast
   4    ``make test-power``                             shift, capture and bist at 3 corners
   5    ``make timing-sdf``, ``patterns-sim-sdf``       21 patterns at slow and fast, no
                                                        mismatch or timing violation
   6    ``make views views-check``, ``clock-corners``   every view read back, no optimistic
                                                        port figure, typical and fast tree
   7    ``make check-antenna``                          no marker on 31 rules
   8    ``make timing-sim``                             6 of 6 runs pass (frame, scan, BIST at
                                                        slow and fast)
   9    ``make test-power-calibrate``                   chain within 0.04% of sign-off's window
   ===  ==============================================  ========================================

Steps 5 and 8 both write the SDF files of ``build/checks/timing`` and ran
at the same time. Each run of step 8 checks that every cell, arc and
timing check of its file was annotated, and every run passed.

2. Sign-off
===========

The last lines of step 1 were::

    PASS  drc          3 of 3 items passed, 1577 s
    PASS  lvs          25 of 25 items passed, 2378 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: synth_cells=67001 power_mw=91.871 setup_slack_ns=0.28234
             hold_slack_ns=0.080595 frame_time_us=2232.3 ...
    SIGNOFF PASS beigel_flp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks of ``make checks`` passed after it: lanes at 6 and 10, four
states on the RTL and the netlist, scan shift through the four chains, the
memory BIST on the final netlist, current density (1,003,992 items, none
over the limit), the clock check (insertion 2.498 ns, skew 0.319 ns at
the slow corner), the power report, pad currents and port margins, the
final netlist proved equal to the changed RTL ("Verdict: EQUIVALENT"), the
spare check (117 groups, 1,521 spare gates and flops, 1.89%, farthest row
point 142.0 um) and the frame completion bench. Coverage stayed at 99.1%
of lines and 98.1% of branches, and the mutants at 28 of 30 and 20 of 20,
with survivors 14 and 21.

The release bars leave the kit's extra DRC rules out. They ran on the GDS
of run 020 in a drc run of their own (863 rules, 4,126 s), which passed
with no marker outside the kit's pad cells. ``strmcmp`` found that GDS and
run 021's equal (exit 0), and fails on a copy with one box added.

.. table:: Release 1.4 against release 1.3

   ===========================================  ============  ============
   Figure                                       Run 018       Run 021
   ===========================================  ============  ============
   power in the peak window, typical            92.22 mW      91.87 mW
   of it in the core (pads apart)               72.34 mW      71.98 mW
   setup slack, all modes and corners           +0.585 ns     +0.282 ns
   hold slack, all modes and corners            +0.081 ns     +0.081 ns
   core_clk insertion, slow corner              2.590 ns      2.498 ns
   core_clk skew, every sink                    0.363 ns      0.319 ns
   typical insertion and skew                   1.701, 0.285  1.629, 0.252
   fast insertion and skew                      1.182, 0.231  1.133, 0.215
   drop at 1.25 times the fast peak             0.50%         0.49%
   current density at 1.25 times, fast          36.6%         36.4%
   synthesized cells (sign-off's count)         66,949        67,001
   frame period at the bench                    262,310       262,310
   ===========================================  ============  ============

3. Production Test
==================

Step 2 wrote the pattern set of the new netlist with the checksum of run
020 (sha256 cd9859919f0e0589cf2ba8ccc6834d1840608a36df2895b2031917d623a1a33f):
1,646 patterns, 4,338,203 tester cycles (216.9 ms at 20 MHz), 98.23% test
and 95.21% fault coverage over 392,880 collapsed faults (DT 272,942, DC
101,115, AU 6,680, AB 55, UC 12,088). All 1,646 patterns passed serially
through the pins (16,864,478 bits), 21 of them with the slow and fast SDF,
and every one of 24 planted faults was caught.

Step 4 gave the test-mode supply of the new layout. The table gives the
fast corner, which draws the most, at 1.25 times each mode's power.

.. table:: Test-mode supply of run 021, fast corner

   =========  ==========  ==========  ==========  ==========
   Mode       Core power  Drop        Share of    Current
                          at 1.25x    the limit   density
   =========  ==========  ==========  ==========  ==========
   shift      48.94 mW    2.90 mV     13.4%       16.5%
   capture    45.39 mW    2.87 mV     13.3%       15.9%
   bist       40.65 mW    2.20 mV     10.2%       15.0%
   =========  ==========  ==========  ==========  ==========

Release 1.3 gave 49.22, 46.62 and 40.87 mW, 2.94, 2.95 and 2.18 mV, and
16.3%, 16.4% and 17.5% there.

4. Not Run or Open
==================

- The trial metal-only ECO of run 017 was not run on this layout. It
  edits the database of releases 1.2 and 1.3.
- The items open at release 1.3 stay open (README, section 1).
