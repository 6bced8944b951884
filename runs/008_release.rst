.. ---------------------------------------------------------------------------
.. 008_release.rst   Release 1.0 of beigel_flp
.. ---------------------------------------------------------------------------

=========================
Run 008: Release 1.0
=========================

This run is the release of version 1.0. It rebuilt the chip from a clean
checkout of the release commit, d4c6652 (tag ``v1.0``), with an empty build
folder, and judged it with the sign-off command (version 1.6d), first as a
sign-off and then with its release bars. The release commit differs from
commit 6f21247 of run 007 in documents only, and the RTL is frozen at commit
8fee26a.

1. Steps
========

The steps below ran in the clean checkout, on a machine with 15 cores. Steps
2 to 4 started from the outputs of step 1; step 4 ran beside step 3.

.. table:: Steps of run 008

   ===  ==================================================  ==============================  =================
   No.  Command                                             Result                          Time
   ===  ==================================================  ==============================  =================
   1    ``make signoff SIGNOFF_FLAGS=--record``             synthesis, layout, GDS,         04:09 to 05:31
                                                            SIGNOFF PASS, own checks pass   UTC, 82 min
   2    ``make clock-corners``                              typical and fast clock tree     a few minutes
   3    ``signoff run signoff/beigel_flp.toml --release``   SIGNOFF PASS with the release   05:32 to 06:37
                                                            bars, nothing open              UTC, 65 min
   4    ``make views views-check``                          every view written and read     05:31 to 05:37
                                                            back, netlist equal to the RTL  UTC, 5 min
   ===  ==================================================  ==============================  =================

A first call of step 3 with ``--record`` as well was refused before it ran
any check (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``): a release compares its figures
with the record that an earlier run wrote. Step 3 then ran without
``--record``, against ``runs/signoff.csv`` as step 1 had written it. Step 1
wrote the same 17 figures that run 007 had recorded, so the file is
unchanged in the checkout.

2. Sign-off
===========

Step 1 rebuilt synthesis (73,617 cells as sign-off counts them), the layout
and the GDS. The netlist and the final DEF are byte for byte those of run
007, and the GDS holds the same shapes on each of its 57 layers (count,
area and extent compared with KLayout; the files differ in their time
stamps). Every figure of sign-off's report equals run 007's but the
simulation time of its RTL check. The last lines of the report are below.

::

    PASS  slack        63 of 63 items passed
    PASS  mutants      2 of 2 items passed
          note: survivor 21 (all): rtl/clock_gate.sv:11: ... test_enable stuck at 1
    PASS  rtl          7 of 7 items passed
          note: not a full proof: 79 of 34343 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
          note: the kit's extra rules were not run: decks.extra_rules is false in
                a design of over 10,000 cells
    PASS  lvs          25 of 25 items passed
    PASS  goals        2 of 2 items passed
    figures: synth_cells=73617 die_area_um2=8.6436e+06 power_mw=106.85
             setup_slack_ns=0.42772 hold_slack_ns=0.084484 frame_time_us=2232.3
    SIGNOFF PASS beigel_flp: 29 passed; not applicable: frozen, rebuilt, levels,
                 faults, record

The RTL check drew its random cycles anew: 79 of 34,343 compare points, all
multiplier products, rest on them (77 in run 007).

The own checks of ``make checks`` then passed on the final database and
netlist: lanes at 6 and 10, four-state on the RTL and the netlist, scan
shift through all four chains (2,632, 2,632, 2,632 and 2,633 flops, a
walking one and a random word, 0 of 7,972 bits wrong in each), the memory
BIST on the final netlist (finished 48,668 cycles after BIST_START, no fail
flag), current density (1,007,999 items, none over the limit), check-clock,
the power report and the equivalence of the final netlist with the RTL
(EQUIVALENT, exit 0).

3. Release Bars
===============

``signoff run signoff/beigel_flp.toml --release`` judged the same build
with the release bars, with nothing on either pending list, and ran the same
29 checks as step 1 and the record check. The record check compared 19
figures with ``runs/signoff.csv`` and all were equal. The kit's extra DRC
rules were left out by the release itself (``note: the kit's extra rules
were not run: this is a release of over 10,000 cells``). The last lines of
the report are below.

::

    PASS  mutants      2 of 2 items passed, 1705 s
          note: survivor 21 (all): rtl/clock_gate.sv:11: ... test_enable stuck at 1
    PASS  rtl          7 of 7 items passed, 1829 s
          note: not a full proof: 79 of 34343 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 2100 s
    PASS  lvs          25 of 25 items passed, 3846 s
    PASS  drc          3 of 3 items passed, 3878 s
          note: the kit's extra rules were not run: this is a release of over
                10,000 cells
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: synth_cells=73617 die_area_um2=8.6436e+06 power_mw=106.85
             setup_slack_ns=0.42772 hold_slack_ns=0.084484 frame_time_us=2232.3
    SIGNOFF PASS beigel_flp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``report.json`` gives the verdict PASS with ``release`` true and no
check left out. The report carries 34 notes, 31 of them different, and all
were read. Each says what a check left out, assumed or estimated. Those that
bear on integration are the open items of the README and the list of what
was not run in the BEIGEL-FLP Integration Notes, section 8. The others are
listed below.

- DRC and LVS take the kit's SRAM macros, pad cells, corners, pad fillers
  and bond pads as black boxes, not checked inside, and DRC does not count
  907 markers inside them where a bond pad meets its I/O cell.
- The router's checker skips some LEF58_ENCLOSURE rules of the LEF, and
  nets with a non-default rule were held to the LEF's spacing.
- The antenna check could not judge the inputs of the bond pad and the
  output pad cell, whose LEF has no ANTENNAGATEAREA.
- Four crossings are listed with a reason and not verified (``rst_n`` twice,
  ``spi_cs_n``, ``test_mode``), and the crossing check judges structure
  only, leaving Gray coding and data stability to the bench.
- The constraints of the layout flow (``constraints/flow.sdc``) are not one
  of the sign-off modes; they are the flow's own and are not handed off.

4. Figures
==========

.. table:: Main figures, run 007 and run 008

   ==================================  ==============  ==============
   Figure                              Run 007         Run 008
   ==================================  ==============  ==============
   setup slack, worst mode and corner  +0.428 ns       +0.428 ns
   hold slack, worst mode and corner   +0.084 ns       +0.084 ns
   frame period, sustained workload    2.232 ms        2.232 ms
   power in the peak window            106.85 mW       106.85 mW
   static IR drop, worst rail          0.47%           0.47%
   current density, worst (rail)       21.0% of LEF    21.0% of LEF
   core_clk insertion / skew, slow     2.599 / 0.485   2.599 / 0.485
   core_clk skew, typical / fast       0.340 / 0.260   0.340 / 0.260
   line / branch coverage              99.1% / 98.1%   99.1% / 98.1%
   mutants, all / control              29/30, 20/20    29/30, 20/20
   ==================================  ==============  ==============

``make integration-figures``, run afterwards from a later commit on this
run's sign-off outputs, gave the pad currents and port margins of the
BEIGEL-FLP Integration Notes, sections 2.2 and 5. The same script on run
007's outputs gives the same figures.

5. Views
========

``make views views-check`` wrote every hand-off view from the final database
of this run and read each one back (BEIGEL-FLP Hand-off Views, section 4):
three timing models of 44 pins and 94 arcs, the abstract of 2,940 um square
with 48 pins, the GDS (the one that sign-off read, by its hash), the supply
netlist of 84,381 cells, flat timing of the netlist, parasitics and SDC
views within 5 ps of sign-off in all 9 mode and corner pairs, the port
figures through the models within 20 ps of flat timing but for the ports
that the models misstate, and the netlist proved equal to the RTL. The
views equal those of run 007 but for the time stamps in the GDS and SPEF
files. ``make checks-selftest``, ``views-selftest`` and
``views-eq-selftest`` then ran on the same build, and each check failed on
its broken input as it must. ``make pnr-check`` gave 53.6% placed
utilization, and ``make layout-picture`` drew the same picture as in run 007.

6. Not Run
==========

The kit's extra DRC rules, gate-level simulation with cell and wire delays,
power at the slow and fast corners and in the bist and shift modes, a
dynamic drop analysis, any analysis of the IO supply, and scan capture
patterns were not run.
