.. ---------------------------------------------------------------------------
.. views.rst   BEIGEL-FLP hand-off views and their checks
.. ---------------------------------------------------------------------------

==============================
BEIGEL-FLP Hand-off Views
==============================

1. Views
========

The hand-off views describe the whole chip as the final layout database
holds it, pad ring, seal ring and fill included. ``make views`` writes them
into one folder with a ``SHA256SUMS`` list and reads every file back
(section 4). The parasitics and the timing models exist at the three
sign-off corners. The timing models are of the func mode, whose constraints
the bist mode shares, and no model is written for the shift mode.

The files of the set are listed in the table below. The run is the layout
run whose final database the views were written from. The views of run
014, the release run of version 1.1, were written and read back in the
clean checkout of the release commit 2e4aadb (tag ``v1.1``) that run 014
signed off. The views of version 1.0.1 (run 010) differ from these in the
gated clocks of release 1.1 and everything that the layout took from them;
those of version 1.0 (run 008) also in the pad straps, the fill and the
timing models.

.. table:: Hand-off views

   ===============================  ===============  ==========  ===========================================  ===
   File                             Corner           Mode        Method                                       Run
   ===============================  ===============  ==========  ===========================================  ===
   beigel_flp.gds                   all              all         final GDS with seal ring and fill, copied    014
   beigel_flp.lef                   all              all         abstract of the router, used layers blocked  014
   beigel_flp.v                     all              all         netlist of the router, no supply pins        014
   beigel_flp.pg.v                  all              all         the same netlist with supply pins            014
   functional.sdc                   all              func, bist  clocks, port budgets and crossings, copied   014
   func.sdc                         all              func        sources functional.sdc, copied               014
   shift.sdc                        all              shift       copied                                       014
   bist.sdc                         all              bist        sources functional.sdc, copied               014
   beigel_flp_slow_1p08V_125C.spef  slow_1p08V_125C  all         one extraction, capacitance times 1.12       014
   beigel_flp_typ_1p20V_25C.spef    typ_1p20V_25C    all         one extraction, capacitance times 1          014
   beigel_flp_fast_1p32V_m40C.spef  fast_1p32V_m40C  all         one extraction, capacitance times 0.88       014
   beigel_flp_slow_1p08V_125C.lib   slow_1p08V_125C  func        generated, router's model and flat timing    014
   beigel_flp_typ_1p20V_25C.lib     typ_1p20V_25C    func        generated, router's model and flat timing    014
   beigel_flp_fast_1p32V_m40C.lib   fast_1p32V_m40C  func        generated, router's model and flat timing    014
   ===============================  ===============  ==========  ===========================================  ===

The GDS is the file that sign-off read, and its hash is compared with the
one in sign-off's report. Both netlists hold the 78,690 cells with logic,
the pads and the nine antenna diodes among them, and leave out the core
and pad fillers, the corners and the bond pads. The abstract carries the
signal pins on Metal5 and the supply pins on TopMetal2, as the final DEF
places them.

2. Parasitics
=============

The parasitics follow sign-off's corner rules for this kit. The final DEF
is read with the platform LEFs and extracted once by the open extractor
with the platform rules, each cut layer at the resistance per cut given in
the table below.

.. table:: Cut resistance

   =========  ===========
   Layer      Ohms a cut
   =========  ===========
   Cont       22
   Via1-Via4  20
   TopVia1    4
   TopVia2    2.2
   =========  ===========

The max RC file of the slow corner and the min RC file of the fast corner
are this extraction with its capacitance scaled by 1.12 and 0.88, and the
resistance is the same in all three. The scale stands in each file's unit
line, as in sign-off's own parasitics, so the files differ only in these
lines::

    beigel_flp_slow_1p08V_125C.spef   *C_UNIT 1.12 PF   *R_UNIT 1 OHM
    beigel_flp_typ_1p20V_25C.spef     *C_UNIT 1 PF      *R_UNIT 1 OHM
    beigel_flp_fast_1p32V_m40C.spef   *C_UNIT 0.88 PF   *R_UNIT 1 OHM

Their total wire capacitance is 687.34, 613.70 and 540.05 pF, and each
file equals sign-off's parasitics of its corner in every line but the date.
The 44 nets between the ports, the bond pads and the pad cells have no
parasitics, in sign-off's files too.

Two other methods were measured on run 006 and not used. The router's own
extraction gave 3% more capacitance than sign-off's over the chip and up to
20% more on clock nets. The kit's max, nom and min rule files for the open
extractor lie at 1.114 and 0.883 of their nominal, close to sign-off's
scale, but their nominal gives 2.5 times the capacitance of the platform
rules.

3. Timing Models
================

A model is made in two steps for each corner. The router writes a model in
a session of its own, with the corner's libraries and parasitics and the
func constraints less the board's driving cell, which a model would count
into every arc. In the same session the time of every output after the
clock edge that launches it is measured in flat timing, at six transitions
of the clock inputs from 0 to 2.333 ns and six loads from 0 to 15 pF, 10 pF
among them. ``scripts/model_arcs.py`` then generates the hand-off model
from both files. The models are build outputs and are not kept in the
repository. The open timer's model was also tried at the typical corner and
has no arc at all to ``law_data``. The cell ``beigel_flp`` has the 44
signal pins and four supply pins of the chip and 80 arcs, which are listed
in the table below.

.. table:: Arcs of the timing models

   ===================================  ==============================================  ================
   Pins                                 Arcs                                            Taken from
   ===================================  ==============================================  ================
   echo_data, echo_valid, echo_first    setup and hold to echo_clk                      router's model
   spi_mosi, spi_cs_n                   setup and hold to spi_clk                       router's model
   spi_miso                             clock to output from spi_clk                    flat timing
   irq, busy                            clock to output from core_clk                   flat timing
   law_clk                              clock to output from core_clk                   flat timing
   law_data, law_valid                  clock to output from law_clk                    flat timing
   core_clk, echo_clk, spi_clk          pulse width and least period                    router's model
   rst_n, trigger, scan_en, test_mode   none
   ===================================  ==============================================  ================

Every arc has an early and a late table, and the early one carries an
``sdf_cond`` of constant 1, as in the router's own model. The delays are
those of flat timing with the chip's derates in them, so a board should not
derate the model again. With the func constraints' derates on it, the
model's delays grow by 5%, which is pessimistic. Every arc also carries
10 ps of margin against the interpolation between its table points, so
requirements and late delays stand 10 ps above flat timing at the points
and early delays 10 ps below.

The law port is timed against ``law_clk`` at its pin, as the port budgets
of the BEIGEL-FLP Specification state. ``law_clk`` has an arc from the
rising edge of ``core_clk`` that holds its latency, and ``law_data`` and
``law_valid`` have arcs from ``law_clk``. These hold the time from the
clock to the data at the pins, with the clock reconvergence credit of flat
timing in it. A board must put the divided clock on the model's ``law_clk``
pin and the forwarded clock on the port, as ``functional.sdc`` puts them on
the clock mux output and the port. It then takes the spread of the
``law_clk`` arc off again as its own credit, so the setup and hold slack of
the law port equal flat timing's. The time from ``core_clk`` to the law data
through the model is wider than flat timing's by that spread, 0.48 ns at
the slow corner. An output as the related pin of an arc is uncommon in
Liberty. The router's timer reads these arcs without remark, and the open
timer (OpenSTA 3.1.0) warns that each is a timing group from an output port
and gave the same slack within 0.1 ps on the slow model.

``irq`` and ``busy`` have arcs from ``core_clk`` that count its latency. The
chip's own bound on them, 8.51 ns from the register's clock pin, leaves the
latency out and is met inside the chip. A board that reads the func
constraints with the model therefore finds that bound about one latency
short, and ``busy`` fails it by 0.170 ns through the slow model. The board
times ``irq`` and ``busy`` as asynchronous levels from their arcs.

``rst_n`` and ``trigger`` are asynchronous and have no arc. The router's
setup arcs on them took the latency of the capturing clock off a path whose
bound counts it in full, and were 1.6 and 2.1 ns too good at the slow
corner. The setup and hold arcs from ``echo_data[3:1]`` to ``core_clk`` are
left out for the same reason. They describe the scan inputs of the chain
heads, which the func mode blocks, under a bound of two core periods. Every
input that reaches a clock's registers under a maximum delay alone loses
its arcs to that clock.

The clock pins keep the router's pulse width and least period arcs. Its
clock tree arcs are left out, because they only serve a clock tree above
the chip, no slack reads them, and the early one lay 0.1 ns above the
earliest register of flat timing. The clock arrivals are listed in the
BEIGEL-FLP Integration Notes, section 4.

The models are checked by timing a board that holds the chip as one cell,
with the chip's func constraints, their drivers (``sg13g2_buf_4``) and their
10 pF loads, against flat timing of the netlist, parasitics and SDC views.
The board takes the derates off the model cell only. Each figure through a
model is compared with a flat figure of the same meaning, as follows:

- the setup and hold slack of each port against its clock at the pins,
- the time of each output after the clock edge at the clock's pin, clock
  latency included, earliest and latest,
- the pulse width slack and the least period of each clock pin,
- the slack under the chip's maximum delay bounds.

The check fails where a figure through a model is better than flat
timing's by any amount, and where a flat figure has none through the model,
except for an input bounded by a maximum delay alone. On run 014 flat
timing gives sign-off's worst slack within 1 ps in every mode and corner,
and each of 216 port figures of sign-off's timing within 9 ps.

The figures of each port are given in the table below, in ns. They were
timed on the final database of run 014 and on the models generated from
it. Each cell gives the flat figure and the figure through the model,
the worst over the port's bits for both. The reference is the clock that
the figure is measured from, and a bound slack is the slack under the
chip's maximum delay bound.

.. table:: Port figures, flat and through the models (run 014)

   ==========  ========================  ===========  ===============  ===============  ===============
   Port        Figure                    Reference    slow             typ              fast
   ==========  ========================  ===========  ===============  ===============  ===============
   busy        latest after clock        core_clk     9.006 / 9.016    5.502 / 5.512    3.716 / 3.726  
   busy        earliest after clock      core_clk     7.680 / 7.670    4.517 / 4.506    2.962 / 2.952  
   busy        bound slack               none         2.275 / -0.209   4.750 / 3.187    5.956 / 4.905  
   core_clk    period less least period  core_clk     0.500 / 0.490    3.559 / 3.549    5.279 / 5.269  
   core_clk    high pulse width slack    core_clk     4.248 / 3.363    4.301 / 3.685    4.262 / 3.907  
   core_clk    low pulse width slack     core_clk     3.153 / 2.957    3.517 / 3.383    3.752 / 3.662  
   echo_clk    period less least period  echo_clk     5.869 / 5.859    7.361 / 7.351    8.204 / 8.194  
   echo_clk    high pulse width slack    echo_clk     5.197 / 5.131    5.135 / 5.098    5.087 / 5.054  
   echo_clk    low pulse width slack     echo_clk     3.966 / 3.842    4.343 / 4.252    4.584 / 4.524  
   echo_data   bound slack               core_clk     7.638 / no arc   9.509 / no arc   10.546 / no arc
   echo_data   setup slack               echo_clk     1.963 / 1.953    3.198 / 3.182    3.890 / 3.879  
   echo_data   hold slack                echo_clk     2.485 / 2.475    1.906 / 1.896    1.608 / 1.598  
   echo_first  setup slack               echo_clk     2.076 / 2.065    3.268 / 3.253    3.935 / 3.925  
   echo_first  hold slack                echo_clk     2.561 / 2.550    1.943 / 1.933    1.625 / 1.615  
   echo_valid  setup slack               echo_clk     2.000 / 1.989    3.222 / 3.207    3.906 / 3.895  
   echo_valid  hold slack                echo_clk     2.641 / 2.630    1.989 / 1.979    1.652 / 1.642  
   irq         latest after clock        core_clk     8.968 / 8.978    5.486 / 5.496    3.691 / 3.701  
   irq         earliest after clock      core_clk     7.513 / 7.503    4.404 / 4.394    2.897 / 2.887  
   irq         bound slack               none         2.303 / -0.171   4.757 / 3.202    5.972 / 4.931  
   law_clk     latest after clock        law_clk      9.256 / 9.266    5.698 / 5.708    3.865 / 3.875  
   law_clk     earliest after clock      law_clk      8.052 / 8.041    4.752 / 4.742    3.143 / 3.133  
   law_data    latest after clock        law_div_clk  12.111 / 12.589  7.490 / 7.790    5.066 / 5.282  
   law_data    earliest after clock      law_div_clk  10.417 / 9.939   6.244 / 5.944    4.112 / 3.896  
   law_data    setup slack               law_clk      5.496 / 5.486    6.737 / 6.727    7.412 / 7.402  
   law_data    hold slack                law_clk      1.591 / 1.581    0.794 / 0.784    0.390 / 0.380  
   law_valid   latest after clock        law_div_clk  12.082 / 12.559  7.449 / 7.748    5.007 / 5.223  
   law_valid   earliest after clock      law_div_clk  10.572 / 10.094  6.325 / 6.025    4.160 / 3.944  
   law_valid   setup slack               law_clk      5.525 / 5.515    6.778 / 6.768    7.471 / 7.461  
   law_valid   hold slack                law_clk      1.747 / 1.737    0.875 / 0.865    0.438 / 0.428  
   rst_n       bound slack               core_clk     3.944 / no arc   5.650 / no arc   6.582 / no arc 
   rst_n       bound slack               echo_clk     3.451 / no arc   5.346 / no arc   6.390 / no arc 
   rst_n       bound slack               law_div_clk  2.664 / no arc   4.865 / no arc   6.069 / no arc 
   rst_n       bound slack               spi_clk      44.754 / no arc  46.731 / no arc  47.821 / no arc
   rst_n       bound slack               spi_cs_clk   4.057 / no arc   5.718 / no arc   6.630 / no arc 
   spi_clk     period less least period  spi_clk      44.150 / 44.140  45.863 / 45.853  46.790 / 46.780
   spi_clk     high pulse width slack    spi_clk      25.331 / 25.237  25.227 / 25.174  25.149 / 25.105
   spi_clk     low pulse width slack     spi_clk      24.010 / 23.884  24.372 / 24.283  24.599 / 24.540
   spi_cs_n    setup slack               spi_clk      27.049 / 27.039  27.617 / 27.602  27.947 / 27.937
   spi_cs_n    hold slack                spi_clk      0.839 / 0.829    0.485 / 0.479    0.279 / 0.269  
   spi_miso    latest after clock        spi_clk      7.792 / 7.802    4.749 / 4.759    3.182 / 3.192  
   spi_miso    earliest after clock      spi_clk      6.324 / 6.314    3.665 / 3.655    2.402 / 2.392  
   spi_miso    setup slack               spi_clk      20.708 / 20.698  23.751 / 23.741  25.318 / 25.308
   spi_miso    hold slack                spi_clk      6.274 / 6.264    3.615 / 3.605    2.352 / 2.342  
   spi_mosi    setup slack               spi_clk      24.810 / 24.800  26.216 / 26.200  27.003 / 26.993
   spi_mosi    hold slack                spi_clk      1.921 / 1.911    1.165 / 1.155    0.772 / 0.762  
   trigger     bound slack               core_clk     4.066 / no arc   5.735 / no arc   6.648 / no arc 
   ==========  ========================  ===========  ===============  ===============  ===============

Every figure through a model is worse than flat timing's, most of them by
the 10 ps margin. The least margin is 6 ps, on the hold of ``spi_cs_n`` at
the typical corner, where the router's arc was 4 ps too good before the
margin. The pulse width arcs of the router are 0.03 to 0.9 ns pessimistic.
The ``irq`` and ``busy`` bound is listed but not judged, as said above.

The check covers the board of the func constraints only. At other clock
transitions and loads the arcs interpolate between table points, and the
10 ps margin covers that only as far as measured here. The output
transitions, pin capacitances and limits are not compared.

4. Read-back
============

Every view is read back by a tool, and each read-back must fail on a broken
copy of its view (``make views-selftest`` and ``views-eq-selftest``). The
read-backs and their results on the views of run 014 are listed in the
table below.

.. table:: Read-back of the views

   =============  ========================  =====================  ===================================  ==============================================
   Target         View                      Tool                   Compared with                        Result, run 014
   =============  ========================  =====================  ===================================  ==============================================
   views-liberty  three models              router's timer         ports of the final database          44 pins and 80 arcs at each corner
   views-lef      abstract                  router                 die and ports of the final database  2940.00 x 2940.00 um, 48 pins
   views-gds      GDS                       KLayout                die of the final DEF, sign-off hash  top cell beigel_flp, 0,0 to 2940,2940 um
   views-netlist  supply netlist            router with LEF views  cells and supplies of the database   78,690 cells, every supply pin equal
   views-timing   netlist, parasitics, SDC  router's timer         sign-off's worst slack               9 mode and corner pairs within 1 ps
   views-ports    models, func.sdc          router's timer         flat port figures of the same kind   none better than flat timing (section 3)
   views-eq       netlist                   equivalence checker    RTL                                  equivalent
   =============  ========================  =====================  ===================================  ==============================================

``make views`` runs all but the equivalence, which ``make views-check``
adds. The equivalence runs in ``BUILD/eq`` and needs the synthesis stages
of ``BUILD``. It held ``scan_en`` and ``test_mode`` at 0 and let the nine
antenna diodes off as cells that only load a net. In run 009 each broken
copy failed its read-back: a truncated model, abstract, GDS, supply netlist
and parasitics file each failed to read, and the equivalence checker
rejected a truncated netlist. The port figures failed on the slow model in
place of the typical one, whose earliest ``busy`` time was 3.0 ns too late,
and on a typical model whose late ``irq`` arc was lowered by 50 ps. That
model failed on that arc alone, 40 ps too good in rise and fall.
