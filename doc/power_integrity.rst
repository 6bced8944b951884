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
11). This sheet gives the static drop of each rail and the DC current density
of every ring, strap, via and pad connection in the peak window of the
workload. The figures come from the outputs of sign-off run 008, the
release run of version 1.0 (sign-off version 1.6d), and the final layout of
that run. They are equal to those of run 007, whose layout run 008 rebuilt.
The current of each supply pad is given in the BEIGEL-FLP Integration
Notes, section 2.2.

2. Workload
===========

The power window is the 40 us after the third trigger of the sustained
workload, in which the search, the law readout of the frame before and the
capture of the frame after all run. Its bounds are the testbench's
``peak_start_ns`` and ``peak_end_ns`` figures. Power is computed at the
typical corner (1.20 V, 25 C) in the functional mode with extracted
parasitics. The figures of the window are listed below.

.. table:: Peak window of run 008

   ==================================  ==============
   Figure                              Value
   ==================================  ==============
   window start                        3,255,421 ns
   window end                          3,295,421 ns
   power, whole chip                   106.85 mW
   of it in pads                       19.88 mW
   core cells and macros               86.96 mW
   current of each rail at 1.20 V      72.5 mA
   current at 1.25 times the peak      90.6 mA
   ==================================  ==============

3. Static Drop
==============

The limit is 2% of the supply on each rail at 1.25 times the peak workload.
Static drop is linear in current, so this is 1.6% at the peak, and the
figures at 1.25 times the peak are those at the peak scaled by 1.25. The
limit is taken on 1.08 V, the lowest supply, which gives 21.6 mV at 1.25
times the peak and 17.3 mV at the peak. This is tighter than 2% of the
1.20 V that the analysis runs at. Percentages in the table below are of
1.20 V, and the core mean is taken over the supply pins of every cell and
macro inside the core rows.

.. table:: Static drop of each rail

   ====  ================  ================  ==============  ==============  ===================
   Rail  Worst, peak       Worst, 1.25x      Mean, peak      Mean, 1.25x     Worst pin (um)
   ====  ================  ================  ==============  ==============  ===================
   VDD   5.54 mV (0.46%)   6.92 mV (0.58%)   3.76 mV         4.70 mV         1682.8, 903.9
   VSS   5.70 mV (0.47%)   7.12 mV (0.59%)   3.88 mV         4.85 mV         1524.5, 929.9
   ====  ================  ================  ==============  ==============  ===================

Both rails meet the limit, the worse one (VSS) at 33% of it. A cell sees the
sum of the two drops, which is largest at (1682.8, 906.9) um with 11.01 mV
(0.92%) at the peak. The limits are per rail, so this sum is not judged.

The map below shows the VDD drop at the peak. Each point is the mean drop of
the cell pins in a 10 um square. Macros are grey, and the squares under them
take their values from their neighbours only to shade the edges. Pad cells
are light grey with the five VDD pads dark, and the red cross marks the
worst pin.

.. image:: ir_drop.png
   :width: 600

The worst drop of both rails lies among the search lanes in the south half
of the core. Every supply pad is joined to the ring: the west and east pads
by TopMetal2 straps onto the TopMetal1 rail of the pad cells, the north and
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
kind over both rails is listed below, as shares of the LEF limit.

.. table:: Worst current density of each kind of shape

   =================  =========  ===  ===============  ==========  ===========  ===============
   Shape              Layer      Net  Worst at peak    LEF, peak   LEF, 1.25x   Place (um)
   =================  =========  ===  ===============  ==========  ===========  ===============
   core ring          TopMetal1  VSS  0.264 mA/um      1.8%        2.2%         2599.8, 2086.6
   core ring          TopMetal2  VDD  0.821 mA/um      5.1%        6.4%         1367.5, 330.3
   straps             TopMetal1  VDD  0.758 mA/um      5.1%        6.3%         1332.8, 331.3
   straps             TopMetal2  VSS  0.441 mA/um      2.8%        3.4%         346.2, 2088.9
   SRAM straps        Metal5     VDD  0.114 mA/um      5.7%        7.1%         1324.7, 443.5
   pad connections    TopMetal1  VSS  0.392 mA/um      2.6%        3.3%         1497.5, 318.0
   pad connections    TopMetal2  VDD  0.359 mA/um      2.2%        2.8%         1335.0, 289.0
   pad connections    TopVia2    VSS  2.451 mA/cut     24.5%       30.6%        1494.0, 343.3
   rails              Metal1     VSS  0.210 mA/um      21.0%       26.3%        2562.7, 1050.8
   vias               Via1       VSS  0.0099 mA/cut    2.5%        3.1%         375.2, 1383.5
   vias               Via2       VDD  0.0054 mA/cut    1.3%        1.7%         1433.6, 1394.8
   vias               Via3       VDD  0.0054 mA/cut    1.3%        1.7%         1433.6, 1394.8
   vias               Via4       VDD  0.0122 mA/cut    3.0%        3.8%         1334.8, 441.3
   vias               TopVia1    VDD  0.0478 mA/cut    3.4%        4.3%         1332.8, 441.3
   vias               TopVia2    VSS  0.248 mA/cut     2.5%        3.1%         1484.0, 345.3
   via stack metal    TopMetal1  VSS  0.470 mA/um      3.1%        3.9%         309.0, 2059.6
   =================  =========  ===  ===============  ==========  ===========  ===============

Of 1,007,999 wire segments and vias, none is over the limit. The worst is a
single-cut TopVia2 of the strap onto the VSS ring at the south VSS pad, at
30.6% of the LEF limit at 1.25 times the peak; these straps use single-cut
vias, each judged alone. A Metal1 rail beside the east side of the ring
follows at 26.3%, and every other kind stays under 10%. The stack metal
figure is that of a via's TopMetal1 enclosure under a pad connection, which
lies on the pad cell's wider TopMetal1 rail, so the true density there is
lower.

5. Not Covered
==============

The analysis leaves out the following:

* Metal inside pad cells, bond pads and macros, which belongs to their own
  views. Its connections are counted but not judged. The largest currents
  are 19.35 mA on TopMetal2 in the pad cells of VDD, 21.17 mA on TopMetal2 in
  the bond pads of VSS and 13.63 mA on TopMetal1 in the pad cells of VDD.
* The pads' own current (19.88 mW), which does not enter the drop.
* The IO supplies IOVDD and IOVSS, which feed no core cell.
* Dynamic drop. The drop is static, at the mean current of the window, with
  ideal supplies at the bond pads and no package or bond wire.
* The slow and fast corners. Power is that of the typical corner alone.

6. Reproduction
===============

``make power-report`` reads the sign-off outputs (``report.json`` and the
``ir`` and ``power`` folders) and the DEF whose hash the sign-off report
holds, and writes ``power_integrity.txt`` and ``ir_drop.png`` to the
``power`` folder of the checks in the build. ``CHECK_SIGNOFF_DIR`` and
``CHECK_EM_DEF`` select another run. The target fails on a rail or a shape
over its limit and on a missing or unreadable input.
``make power-report-selftest`` shows it failing on a voltage file with a
short row and on a missing drop log.
