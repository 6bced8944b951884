.. ---------------------------------------------------------------------------
.. 010_release.rst   Release 1.0.1 of beigel_flp
.. ---------------------------------------------------------------------------

=========================
Run 010: Release 1.0.1
=========================

This run is the release of version 1.0.1. It rebuilt the chip from a clean
checkout of the release commit, d62cae3 (tag ``v1.0.1``), with an empty
build folder and the locked limits beside the checkout, and judged it with
the sign-off command (version 1.6d), with its release bars and then as a
sign-off with the kit's extra DRC rules. The release commit differs from
commit c1521c8 of run 009 in documents, the record of run 009 and the
timing simulation's scripts and CI step, none of which the layout reads.
The RTL is frozen at commit 8fee26a.

1. Steps
========

The steps below ran in the clean checkout, on a machine with 15 cores.
Steps 2 to 5 started from the layout of step 1 and ran beside it.

.. table:: Steps of run 010

   ===  ==============================================  ====================================  =================
   No.  Command                                         Result                                Time (UTC)
   ===  ==============================================  ====================================  =================
   1    ``make signoff SIGNOFF_FLAGS=--release``        synthesis, layout, GDS, SIGNOFF PASS  14:18 to 15:44
                                                        with the release bars, own checks
   2    ``make check-antenna``                          no marker on 31 rules                 14:29 to 15:42
   3    ``make timing-sim``                             6 of 6 runs pass                      14:29 to 15:45
   4    ``make -j2 power-corners``                      power and drop at slow and fast       15:12 to 15:40
   5    ``make views views-check``                      every view read back, no optimistic   15:42 to 15:46
                                                        port figure, netlist equal to RTL
   6    ``make signoff``                                SIGNOFF PASS with the extra rules,    15:47 to 18:52
                                                        own checks
   7    ``make clock-corners``                          typical and fast clock tree           16:10, 21 s
   ===  ==============================================  ====================================  =================

Step 1 is ``make signoff`` with the release flag passed to the sign-off
command, so it is also the release run, ``signoff run
signoff/beigel_flp.toml --release``. With the release bars the command
leaves the kit's extra rules out on a design of over 10,000 cells (its
note is below), so step 6 ran ``make signoff`` again on the same GDS
without the flag, to run the extra rules. A first call of step 5 started
before step 1 had written its report and failed in its GDS check for lack
of it; it passed when run again after step 1. No ``--record`` was given:
the release compared its figures with ``runs/signoff.csv`` as run 009
wrote it.

2. Sign-off
===========

Step 1 rebuilt synthesis (73,617 cells as sign-off counts them), the layout
and the GDS. Every figure of the report equals run 009's, and the layout
picture drawn from the routed database is byte for byte that of run 009.
The last lines of the release run were::

    PASS  rtl          7 of 7 items passed, 1503 s
          note: not a full proof: 79 of 34343 compare points rest on 20000 random cycles
    PASS  power        5 of 5 items passed, 1601 s
          note: activity is counted from 3.25542e+06 to 3.29542e+06 ns of the run's 7.8716e+06
    PASS  ir           2 of 2 items passed, 1858 s
    PASS  drc          3 of 3 items passed, 3233 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: not counted: 907 markers inside black boxes, where a bond pad meets its I/O cell
    PASS  lvs          25 of 25 items passed, 3373 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: synth_cells=73617 power_mw=106.83 setup_slack_ns=0.41608
             hold_slack_ns=0.075115 frame_time_us=2232.3
    SIGNOFF PASS beigel_flp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock check passed (3 of 3 items), since the locked limits stood beside
the checkout. Step 6 ran every check again with the extra rules on, and
its figures equal those of step 1. Its DRC check ran the main, density
and extra rules in 10,742 s, longer than the 136 minutes of run 009
because the other steps ran beside it. Its last lines were::

    PASS  lvs          25 of 25 items passed, 3920 s
    PASS  drc          3 of 3 items passed, 10742 s
          note: not counted: 907 markers inside black boxes, where a bond pad meets its I/O cell
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS beigel_flp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks of ``make checks`` passed after step 1 and again after
step 6 on the final database and netlist: lanes at 6 and 10, four-state on the RTL and the
netlist, scan shift through all four chains, the memory BIST on the final
netlist (simulated in 85 s, no fail flag), current density (1,008,789
items, none over the limit), the clock check (insertion 2.496 ns, skew
0.381 ns), the power report, the pad currents, the port margins and the
equivalence of the final netlist with the RTL.

3. Tapeout Checks
=================

``make check-antenna`` ran the kit's antenna deck on the final GDS in
4,373 s on 8 threads and found no marker on its 31 rules. The corner runs
gave 87.17 mW at the slow corner and 130.84 mW at the fast one, with a
drop of 0.48% (6.35 mV) at the fast peak and 0.60% at 1.25 times it, and a
current density of 35.1% and 43.9% (single-cut TopVia2 at a south VSS
pad), as in run 009.

The timing simulation of the final netlist passed in all six runs. The
table below gives their simulated time.

.. table:: Timing simulation of run 010

   =====  ===============  ======================  ============
   Run    Corner           Delays and budgets      Wall time
   =====  ===============  ======================  ============
   frame  slow_1p08V_125C  max delays, late        4,445 s
   frame  fast_1p32V_m40C  min delays, early       4,309 s
   scan   slow_1p08V_125C  max delays, late        186 s
   scan   fast_1p32V_m40C  min delays, early       166 s
   bist   slow_1p08V_125C  max delays, late        153 s
   bist   fast_1p32V_m40C  min delays, early       118 s
   =====  ===============  ======================  ============

``make views views-check`` wrote every hand-off view and read each back:
three models of 44 pins and 80 arcs, the abstract of 2,940 um square with
48 pins, the GDS with seal ring and fill, the supply netlist of 84,549
cells, flat timing within 5 ps of sign-off in 9 mode and corner pairs, and
483 port figures through the models true of the pins or pessimistic, the
least margin 6 ps. The netlist was proved equal to the RTL. The port table
of the BEIGEL-FLP Hand-off Views, section 3, is now of this run.

4. Not Run
==========

The self-tests of the own checks (``make checks-selftest``,
``views-selftest``, ``timing-sim-selftest``) were not run again here; they
last ran in run 009 on the same scripts. The items that the README lists
as open stay open: the agreement with the owner of the beamformer FPGA on
the law delays, mutant 21, the tuned meetings by bound probes only, the 79
random compare points of sign-off's RTL check, the nominal extraction of
the layout ECO and the checks that the timing simulation leaves out.
