.. ---------------------------------------------------------------------------
.. 017_eco_trial.rst   Trial metal-only ECO on release 1.2
.. ---------------------------------------------------------------------------

=====================================
Run 017: Trial Metal-only ECO on 1.2
=====================================

This run proves the metal-only ECO flow on the database of release 1.2
rebuilt from the tag ``v1.2`` (commit 830c1f3). The change sets the
revision code to 0x02 and adds ``law_msb_invert`` at CONFIG bit 16, which
inverts bit 15 of every law word (``eco/trial/README.rst``). It is not
released. The flow and the edit list are those of commit 6e6fba0, which the
tag holds; ``make eco-trial-eq`` came after it (commit 2b3e5fe).

1. Steps
========

The base was rebuilt from a clean checkout of the tag with an empty build
folder (run 016, ``make build/pnr/final.gds``, router at 4 threads, GDS at
8 processes) in 893 s, beside other jobs on the 15 cores; the same build on
an idle machine took 704 s. Its final database has the checksum of run
015's. ``make eco-trial`` then ran on it, with the times below.

.. table:: Steps of the trial on the rebuilt base

   ===================  ========  ==================================================
   Step                 Time      Result
   ===================  ========  ==================================================
   synthesis            39 s      patched RTL
   edits and routing    36 s      37 edits, 29 pins moved, 27 nets touched, router
                                  DRC and antenna reports empty, 262,659 cells with
                                  master, place and orientation unchanged
   extraction           105 s     open extractor, sign-off's corner scales
   timing, three modes  23 s      no repair; worst slack as the base, shift setup
                                  8.569 to 8.568 ns
   GDS                  1,046 s   metal fill redone, base layers from the release
   base-layer XOR       519 s     20 layers below Metal1 equal
   ===================  ========  ==================================================

The ECO database, its DEF, the equiv reference netlist and the GDS equal
those of the same trial made on the build of commit b399173 (same
checksums; KLayout's stream compare found the two GDS equal), which holds
the same design and flow files as the tag. The sign-off checks below ran
on that identical set of files; frozen, equiv and slack ran again on the
tag's own files.

2. Sign-off
===========

``make eco-trial-signoff`` ran sign-off (version 1.6d) with
``signoff/beigel_flp_eco.toml``: frozen, equiv, rtl, drc, lvs and slack.

The six checks ran on the trial of the build of commit b399173 (files
equal to the tag's, see above), and frozen, equiv and slack again on the
tag's own files. The results are listed below.

.. table:: Sign-off of the trial ECO

   ======  =======  =======================  ============================================================
   Check   Verdict  Time (b399173, v1.2)     Figures and notes
   ======  =======  =======================  ============================================================
   frozen  PASS     478 s, 259 s             cells added 0, removed 0, resized 0, moved 0; 33 nets
                                             rerouted; base layers, pins and outline kept
   equiv   PASS     276 s, 136 s             6 of 6 items, against the release netlist with the edits
   rtl     PASS     1,636 s                  7 of 7 items, against the changed RTL; 78 of 34,346 points
                                             on random cycles
   drc     PASS     4,142 s                  main and density rules, no marker (907 inside black boxes
                                             not counted); extra rules not run
   lvs     PASS     4,270 s                  25 of 25 items
   slack   PASS     229 s, 260 s             setup +0.585 ns, hold +0.081 ns, every mode and corner
   ======  =======  =======================  ============================================================

The last lines of the run were::

    PASS  drc          3 of 3 items passed, 4142 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  lvs          25 of 25 items passed, 4270 s
    figures: period_ns=8.51 setup_slack_ns=0.5851 hold_slack_ns=0.08064
    SIGNOFF PARTIAL beigel_flp_eco (not signed off): 6 passed; not run: lock, design, ...

The frozen check compared the ECO's DEF with the released DEF, base
layers, pins and outline kept: no cell added, removed, resized or moved,
and 33 nets rerouted, the 27 that the edits touched and 6 neighbours. Equiv compares the layout
with the release's synthesized netlist with the trial's edits
(``scripts/eco_netlist.py``). Against the resynthesized changed RTL it
left 44 of 10,531 next states, all products of the law conversion's
multipliers, undecided after 2,132 s in the development run (ERROR, 5 of 6
items), because synthesis restructured them. That configuration is kept as
a listed miss. The rtl check compared the layout with the changed RTL and
passed, with 78 of 34,346 compare points on 20,000 random cycles as in the
release, and ``make eco-trial-eq``, the project's equivalence job with the
release's synthesis stages as hints, proved the trial's layout netlist
equal to the changed RTL in 78 s.

The base-layer XOR found every one of the 20 layers below Metal1 equal to
the released stream. ``make eco-xor-selftest`` showed it failing on a copy
with one Activ fill square moved by 1 um (layer 1/22, two markers), on a
missing file and on a file that is no stream, and passing on the base
against itself.

3. Findings
===========

- One spare group held every cell that the register bit needed (a flop, a
  mux, two NOR gates, the AND-OR gate and an inverter). A second NOR term
  would have taken the next group, 200 um away.
- Nets at the library's fanout limit of 8 cannot take a spare load. The
  register read decode and the reset buffer beside the register block were
  full, so repair copies about 60 um away were used, and every clock leaf
  of the SPI block drives 8 sinks. Leaving one load free on clock leaves
  and reset buffers would keep the nearest nets usable. This is not changed
  in 1.2, since it needs a new clock tree and a new closure.
- The project's equivalence job and the release's timing simulation,
  hand-off view timing and Verilator bench did not take a netlist with
  spare cells at first; each was fixed before or after the tag (README,
  section 2).
- Sign-off's frozen check takes ``layers`` as layers that must not change,
  so the ECO configuration leaves it empty and keeps base layers.
