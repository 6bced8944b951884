.. ---------------------------------------------------------------------------
.. power_integrity.rst   Static drop and current density of the core grid
.. ---------------------------------------------------------------------------

=============================
BEIGEL-FLP Power Integrity
=============================

1. Core Grid
============

The core of BEIGEL-FLP is fed by five VDD and five VSS pads through a ring
on TopMetal1 and TopMetal2, a mesh of TopMetal1 and TopMetal2 straps, Metal1
rails and Metal5 straps over the SRAMs (BEIGEL-FLP Specification, section
11). The north and south pads reach the ring over parallel straps of at
most 25 um, because the kit wants a slit in top metal wider than 30 um.
This sheet gives the static drop of each rail and the DC current density
of every ring, strap, via and pad connection in the peak window of the
workload, at the typical corner and at the fast corner, which draws the
most core current. The figures come from the outputs of run 021 (sign-off
version 1.6d), the release run of 1.4 from a clean checkout of the tag
v1.4 (BEIGEL-FLP Run 021 record), and the final layout of that run, whose
database has the checksum of that of run 020: the typical corner from its
whole sign-off run, the slow and fast corners from runs of its power and
grid checks alone (``make power-corners``). Release 1.1 (run 014) drew 0.39 mW less in the core,
before the spare cells of release 1.2, and release 1.0.1 (runs 009 and 010)
more; their figures are given beside in the text. The current of each
supply pad is given in the BEIGEL-FLP Integration Notes, section 2.2.

2. Workload
===========

The power window is the 40 us after the third trigger of the sustained
workload, in which the search, the law readout of the frame before and the
capture of the frame after all run. Its bounds are the testbench's
``peak_start_ns`` and ``peak_end_ns`` figures. Power is computed in the
functional mode with extracted parasitics and the same switching activity
at each corner. The figures of the window are listed below.

.. table:: Peak window of run 021 by corner

   ==================================  ============  ============  ============
   Figure                              slow          typical       fast
   ==================================  ============  ============  ============
   supply, temperature                 1.08 V, 125C  1.20 V, 25C   1.32 V, -40C
   power, whole chip                   75.34 mW      91.87 mW      112.63 mW
   of it in pads                       16.35 mW      19.89 mW      23.86 mW
   core cells and macros               58.99 mW      71.98 mW      88.76 mW
   of it in SRAM macros                3.62 mW       4.34 mW       6.13 mW
   of it in the clock network          13.61 mW      17.03 mW      21.13 mW
   of it in leakage                    0.10 mW       0.02 mW       0.05 mW
   current of each rail                54.6 mA       60.0 mA       67.2 mA
   current at 1.25 times the peak      68.3 mA       75.0 mA       84.1 mA
   ==================================  ============  ============  ============

The window runs from 3,255,421 ns to 3,295,421 ns (3,255,420 ns in the
corner runs, which round it to the nanosecond). The fast corner draws the
most core current, 12% more than the typical one, and the sections below
give its figures beside the typical ones. At the fast corner's peak release
1.1 drew 66.9 mA a rail and release 1.0.1 81.0 mA.

3. Static Drop
==============

The limit is 2% of the supply on each rail at 1.25 times the peak workload.
Static drop is linear in current, so this is 1.6% at the peak, and the
figures at 1.25 times the peak are those at the peak scaled by 1.25. The
limit is taken on 1.08 V, the lowest supply, which gives 21.6 mV at 1.25
times the peak and 17.3 mV at the peak. Percentages in the table below are
of the corner's own supply, and the core mean is taken over the supply pins
of every cell and macro inside the core rows.

.. table:: Static drop of each rail

   ====  =======  ================  ================  ==============  ==============  ===================
   Rail  Corner   Worst, peak       Worst, 1.25x      Mean, peak      Mean, 1.25x     Worst pin (um)
   ====  =======  ================  ================  ==============  ==============  ===================
   VDD   typical  4.66 mV (0.39%)   5.83 mV (0.49%)   3.18 mV         3.97 mV         1501.0, 933.7
   VSS   typical  4.68 mV (0.39%)   5.85 mV (0.49%)   3.22 mV         4.03 mV         1500.5, 929.9
   VDD   fast     5.18 mV (0.39%)   6.47 mV (0.49%)   3.55 mV         4.44 mV         1501.0, 933.7
   VSS   fast     5.20 mV (0.39%)   6.51 mV (0.49%)   3.60 mV         4.50 mV         1500.5, 929.9
   ====  =======  ================  ================  ==============  ==============  ===================

Both rails meet the limit at both corners, the worse one (VSS at the fast
corner) at 30% of it (release 1.1: 29%, release 1.0.1: 37%). The slow
corner drops 4.24 mV on VDD and 4.26 mV on VSS at the peak. A cell sees the
sum of the two drops, which is 9.34 mV (0.78%) at the typical corner and
10.38 mV (0.79%) at the fast corner, both at (1497.4, 930.3) um. The limits
are per rail, so this sum is not judged.

The map below shows the VDD drop at the peak at the typical corner. Each
point is the mean drop of the cell pins in a 10 um square. Macros are grey,
and the squares under them take their values from their neighbours only to
shade the edges. Pad cells are light grey with the five VDD pads dark, and
the red cross marks the worst pin.

.. image:: ir_drop.png
   :width: 600

The worst drop of both rails lies in the south half of the core, between
the two profile SRAMs and the geometry table, at the pins of two filler
cells 4 um apart. Every supply pad is joined to the ring: the west and east
pads by TopMetal2 straps onto the TopMetal1 rail of the pad cells, the north and
south pads by the straps of ``flow/pdn.tcl`` onto their own rails. In run
006, before the north and south straps, the core edge beside the south VDD
pad stood near 9 mV and the worst drop was 0.79%.

4. Current Density
==================

The limit is 70% of the technology LEF's DC current density at 1.25 times
the peak, which is 56% at the peak. The LEF limits are listed in the
BEIGEL-FLP Specification, section 11. Every wire and via of the VDD and VSS
special nets of the DEF is judged, and shapes are sorted by the DEF's own
record of the grid:

* RING wires form the core ring, and FOLLOWPIN wires the Metal1 rails.
* Metal5 stripes are the SRAM straps, since only the SRAM grid uses Metal5.
* Stripes that leave the ring are pad connections, and the other TopMetal1
  and TopMetal2 stripes are the straps.
* A via array that the analysis splits into parts is judged by its worst
  part, each part taking an equal share of the cuts.

Current through the metal of a via stack, or through a fill patch between two
vias, is judged on the width of that metal alone. The worst shape of each
kind over both rails is listed below, as shares of the LEF limit, at the
typical corner and at the fast corner.

.. table:: Worst current density of each kind of shape

   =================  =========  ===  ===============  ========  ========  ========  ===============
   Shape              Layer      Net  Worst, typical   typical   fast      fast      Place (um)
                                      at peak          peak      peak      1.25x
   =================  =========  ===  ===============  ========  ========  ========  ===============
   core ring          TopMetal1  VSS  0.216 mA/um      1.4%      1.6%      2.0%      2599.8, 2086.6
   core ring          TopMetal2  VDD  0.649 mA/um      4.1%      4.5%      5.7%      1367.5, 330.3
   straps             TopMetal1  VDD  0.608 mA/um      4.1%      4.5%      5.7%      1332.8, 331.3
   straps             TopMetal2  VSS  0.354 mA/um      2.2%      2.5%      3.1%      346.2, 2088.9
   SRAM straps        Metal5     VDD  0.090 mA/um      4.5%      5.0%      6.3%      1324.7, 443.5
   pad connections    TopMetal1  VSS  0.715 mA/um      4.8%      5.3%      6.6%      1469.2, 318.0
   pad connections    TopMetal2  VDD  0.529 mA/um      3.3%      3.7%      4.6%      1335.0, 286.5
   pad connections    TopVia2    VSS  2.608 mA/cut     26.1%     29.1%     36.4%     1469.3, 343.3
   rails              Metal1     VSS  0.166 mA/um      16.6%     18.5%     23.1%     2550.7, 975.2
   vias               Via1       VSS  0.0125 mA/cut    3.1%      3.4%      4.3%      1887.2, 952.6
   vias               Via2       VSS  0.0064 mA/cut    1.6%      1.7%      2.1%      1484.0, 929.9
   vias               Via3       VSS  0.0064 mA/cut    1.6%      1.7%      2.1%      1484.0, 929.9
   vias               Via4       VDD  0.0096 mA/cut    2.4%      2.7%      3.3%      1334.8, 441.3
   vias               TopVia1    VDD  0.0377 mA/cut    2.7%      3.0%      3.8%      1332.8, 441.3
   vias               TopVia2    VSS  0.205 mA/cut     2.0%      2.3%      2.9%      1484.0, 345.3
   via stack metal    TopMetal1  VSS  0.383 mA/um      2.6%      2.9%      3.6%      309.0, 2059.6
   =================  =========  ===  ===============  ========  ========  ========  ===============

Of 1,003,992 wire segments and vias, none is over the limit at any corner.
The worst is a single-cut TopVia2 of a strap onto the VSS ring at the south
VSS pad, at 36.4% of the LEF limit at 1.25 times the peak of the fast
corner (35.9% in release 1.1, 43.9% in release 1.0.1); these straps use
single-cut vias, each judged alone. It carried 24.5% at the typical peak in
run 008, before the wide straps were split into straps of at most 25 um,
which gave each of them fewer cuts. A Metal1 rail near the east core
edge, in the south half of the core, follows at 23.1%, and every other kind
stays under 10%. The stack metal figure is that of a via's TopMetal1
enclosure under a pad connection, which lies on the pad cell's wider
TopMetal1 rail, so the true density there is lower.

5. Not Covered
==============

The analysis leaves out the following:

* Metal inside pad cells, bond pads and macros, which belongs to their own
  views. Its connections are counted but not judged. The largest currents
  are 9.39 mA on TopMetal2 in the pad cells, 20.58 mA on TopMetal2 in the
  bond pads and 6.87 mA on TopMetal1 in the pad cells, at the fast corner.
* The pads' own current (19.89 mW typical, 23.86 mW fast), which does not
  enter the drop.
* The IO supplies IOVDD and IOVSS, which feed no core cell.
* Dynamic drop. The drop is static, at the mean current of the window, with
  ideal supplies at the bond pads and no package or bond wire.
* Power in the shift, capture and bist modes, which ``make test-power``
  gives apart (BEIGEL-FLP Integration Notes, section 6.5), and outside the
  peak window.

6. Reproduction
===============

``make power-report`` reads the sign-off outputs (``report.json`` and the
``ir`` and ``power`` folders) and the DEF whose hash the sign-off report
holds, and writes ``power_integrity.txt`` and ``ir_drop.png`` to the
``power`` folder of the checks in the build. ``CHECK_SIGNOFF_DIR`` and
``CHECK_EM_DEF`` select another run. The target fails on a rail or a shape
over its limit and on a missing or unreadable input.
``make power-report-selftest`` shows it failing on a voltage file with a
short row and on a missing drop log. ``make power-corners`` runs the
sign-off command's power and grid checks alone at the slow and fast corners,
each into a folder of its own, and the power report on each (``make -j2``
runs the two side by side, about 25 minutes).
