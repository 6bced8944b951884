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
019 were written and read back in a clean checkout of commit 41b6617, a
rebuild of release 1.3 whose final database has the checksum of those of
runs 016 and 018, the release runs of 1.2 and 1.3, where the views were
also written and read back with the same results. The views of version
1.1 (run 014) differ from these in the spare cells of release 1.2 and
everything that the layout took from them; those of version 1.0.1 (run
010) also in the gated clocks of release 1.1, and those of version 1.0
(run 008) also in the pad straps, the fill and the timing models.

.. table:: Hand-off views

   ===============================  ===============  ==========  ===========================================  ===
   File                             Corner           Mode        Method                                       Run
   ===============================  ===============  ==========  ===========================================  ===
   beigel_flp.gds                   all              all         final GDS with seal ring and fill, copied    019
   beigel_flp.lef                   all              all         abstract of the router, used layers blocked  019
   beigel_flp.v                     all              all         netlist of the router, no supply pins        019
   beigel_flp.pg.v                  all              all         the same netlist with supply pins            019
   functional.sdc                   all              func, bist  clocks, port budgets and crossings, copied   019
   func.sdc                         all              func        sources functional.sdc, copied               019
   shift.sdc                        all              shift       copied                                       019
   bist.sdc                         all              bist        sources functional.sdc, copied               019
   beigel_flp_slow_1p08V_125C.spef  slow_1p08V_125C  all         one extraction, capacitance times 1.12       019
   beigel_flp_typ_1p20V_25C.spef    typ_1p20V_25C    all         one extraction, capacitance times 1          019
   beigel_flp_fast_1p32V_m40C.spef  fast_1p32V_m40C  all         one extraction, capacitance times 0.88       019
   beigel_flp_slow_1p08V_125C.lib   slow_1p08V_125C  func        generated, router's model and flat timing    019
   beigel_flp_typ_1p20V_25C.lib     typ_1p20V_25C    func        generated, router's model and flat timing    019
   beigel_flp_fast_1p32V_m40C.lib   fast_1p32V_m40C  func        generated, router's model and flat timing    019
   ===============================  ===============  ==========  ===========================================  ===

The GDS is the file that sign-off read, and its hash is compared with the
one in sign-off's report. Both netlists hold the 80,508 cells with logic,
the pads, the spare cells and the seven antenna diodes among them, and
leave out the core and pad fillers, the corners and the bond pads. The
abstract carries the signal pins on Metal5 and the supply pins on
TopMetal2, as the final DEF places them.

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

Their total wire capacitance is 669.80, 598.03 and 526.27 pF (run 019;
687.34, 613.70 and 540.05 pF in run 014), and each file equals sign-off's
parasitics of its corner in every line but the date. The 44 nets between
the ports, the bond pads and the pad cells have no parasitics, in sign-off's
files too (counted on run 014).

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
short, and ``busy`` and ``irq`` fail it by 0.657 and 0.269 ns through the
slow model (run 019). The board times ``irq`` and ``busy`` as asynchronous
levels from their arcs.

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
except for an input bounded by a maximum delay alone. On run 019 flat
timing gives sign-off's worst slack to 0.1 ps in every mode and corner,
and each of 216 port figures of sign-off's timing within 9 ps.

The figures of each port are given in the table below, in ns. They were
timed on the final database of run 019 and on the models generated from
it. Each cell gives the flat figure and the figure through the model,
the worst over the port's bits for both. The reference is the clock that
the figure is measured from, and a bound slack is the slack under the
chip's maximum delay bound.

.. table:: Port figures, flat and through the models (run 019)

   ==========  ========================  ===========  ===============  ===============  ===============
   Port        Figure                    Reference    slow             typ              fast
   ==========  ========================  ===========  ===============  ===============  ===============
   busy        latest after clock        core_clk     9.455 / 9.465    5.802 / 5.812    3.943 / 3.953
   busy        earliest after clock      core_clk     8.115 / 8.105    4.804 / 4.794    3.155 / 3.145
   busy        bound slack               none         1.892 / -0.657   4.506 / 2.887    5.777 / 4.679
   core_clk    period less least period  core_clk     0.572 / 0.562    3.444 / 3.434    5.132 / 5.122
   core_clk    high pulse width slack    core_clk     4.301 / 3.377    4.288 / 3.693    4.252 / 3.911
   core_clk    low pulse width slack     core_clk     3.211 / 3.015    3.557 / 3.437    3.778 / 3.696
   echo_clk    period less least period  echo_clk     5.926 / 5.916    7.443 / 7.433    8.276 / 8.266
   echo_clk    high pulse width slack    echo_clk     5.193 / 5.125    5.137 / 5.099    5.092 / 5.058
   echo_clk    low pulse width slack     echo_clk     4.011 / 3.851    4.368 / 4.258    4.602 / 4.528
   echo_data   bound slack               core_clk     7.668 / no arc   9.535 / no arc   10.570 / no arc
   echo_data   setup slack               echo_clk     2.063 / 2.053    3.262 / 3.247    3.936 / 3.926
   echo_data   hold slack                echo_clk     2.422 / 2.412    1.870 / 1.860    1.588 / 1.578
   echo_first  setup slack               echo_clk     2.182 / 2.171    3.328 / 3.312    3.973 / 3.963
   echo_first  hold slack                echo_clk     2.464 / 2.454    1.892 / 1.882    1.595 / 1.585
   echo_valid  setup slack               echo_clk     2.236 / 2.226    3.359 / 3.344    3.995 / 3.985
   echo_valid  hold slack                echo_clk     2.415 / 2.405    1.862 / 1.852    1.576 / 1.566
   irq         latest after clock        core_clk     9.067 / 9.077    5.553 / 5.563    3.734 / 3.744
   irq         earliest after clock      core_clk     7.554 / 7.543    4.433 / 4.423    2.920 / 2.910
   irq         bound slack               none         2.159 / -0.269   4.672 / 3.136    5.924 / 4.888
   law_clk     latest after clock        law_clk      9.434 / 9.443    5.804 / 5.814    3.931 / 3.941
   law_clk     earliest after clock      law_clk      8.200 / 8.190    4.838 / 4.827    3.197 / 3.187
   law_data    latest after clock        law_div_clk  12.397 / 12.878  7.655 / 7.957    5.166 / 5.384
   law_data    earliest after clock      law_div_clk  10.610 / 10.129  6.358 / 6.056    4.182 / 3.965
   law_data    setup slack               law_clk      5.384 / 5.374    6.676 / 6.666    7.376 / 7.366
   law_data    hold slack                law_clk      1.621 / 1.611    0.810 / 0.800    0.400 / 0.390
   law_valid   latest after clock        law_div_clk  12.177 / 12.659  7.504 / 7.806    5.046 / 5.264
   law_valid   earliest after clock      law_div_clk  10.661 / 10.180  6.376 / 6.074    4.194 / 3.977
   law_valid   setup slack               law_clk      5.604 / 5.594    6.827 / 6.817    7.496 / 7.486
   law_valid   hold slack                law_clk      1.672 / 1.662    0.828 / 0.818    0.412 / 0.402
   rst_n       bound slack               core_clk     4.668 / no arc   6.127 / no arc   6.930 / no arc
   rst_n       bound slack               echo_clk     4.291 / no arc   5.873 / no arc   6.731 / no arc
   rst_n       bound slack               law_div_clk  3.259 / no arc   5.239 / no arc   6.335 / no arc
   rst_n       bound slack               spi_clk      44.060 / no arc  46.308 / no arc  47.584 / no arc
   rst_n       bound slack               spi_cs_clk   3.579 / no arc   5.442 / no arc   6.492 / no arc
   spi_clk     period less least period  spi_clk      44.238 / 44.228  45.886 / 45.876  46.815 / 46.805
   spi_clk     high pulse width slack    spi_clk      25.317 / 25.224  25.218 / 25.165  25.143 / 25.099
   spi_clk     low pulse width slack     spi_clk      23.974 / 23.853  24.350 / 24.264  24.586 / 24.529
   spi_cs_n    setup slack               spi_clk      26.814 / 26.804  27.478 / 27.462  27.859 / 27.849
   spi_cs_n    hold slack                spi_clk      0.854 / 0.844    0.494 / 0.488    0.288 / 0.278
   spi_miso    latest after clock        spi_clk      7.287 / 7.297    4.470 / 4.480    3.040 / 3.050
   spi_miso    earliest after clock      spi_clk      5.948 / 5.938    3.469 / 3.459    2.293 / 2.283
   spi_miso    setup slack               spi_clk      21.213 / 21.203  24.030 / 24.020  25.460 / 25.450
   spi_miso    hold slack                spi_clk      5.898 / 5.888    3.419 / 3.409    2.243 / 2.233
   spi_mosi    setup slack               spi_clk      24.437 / 24.427  25.985 / 25.970  26.848 / 26.838
   spi_mosi    hold slack                spi_clk      2.251 / 2.241    1.367 / 1.356    0.909 / 0.900
   trigger     bound slack               core_clk     4.046 / no arc   5.723 / no arc   6.647 / no arc
   ==========  ========================  ===========  ===============  ===============  ===============

Every figure through a model is worse than flat timing's, most of them by
the 10 ps margin. The least margin is 6 ps, on the hold of ``spi_cs_n`` at
the typical corner, where the router's arc was 4 ps too good before the
margin. The pulse width arcs of the router are 0.03 to 0.92 ns pessimistic.
The ``irq`` and ``busy`` bound is listed but not judged, as said above.

The check covers the board of the func constraints only. At other clock
transitions and loads the arcs interpolate between table points, and the
10 ps margin covers that only as far as measured here. The output
transitions, pin capacitances and limits are not compared.

4. Read-back
============

Every view is read back by a tool, and each read-back must fail on a broken
copy of its view (``make views-selftest`` and ``views-eq-selftest``). The
read-backs and their results on the views of run 019 are listed in the
table below.

.. table:: Read-back of the views

   =============  ========================  =====================  ===================================  ==============================================
   Target         View                      Tool                   Compared with                        Result, run 019
   =============  ========================  =====================  ===================================  ==============================================
   views-liberty  three models              router's timer         ports of the final database          44 pins and 80 arcs at each corner
   views-lef      abstract                  router                 die and ports of the final database  2940.00 x 2940.00 um, 48 pins
   views-gds      GDS                       KLayout                die of the final DEF, sign-off hash  top cell beigel_flp, 0,0 to 2940,2940 um
   views-netlist  supply netlist            router with LEF views  cells and supplies of the database   80,508 cells, every supply pin equal
   views-timing   netlist, parasitics, SDC  router's timer         sign-off's worst slack               9 mode and corner pairs to 0.1 ps  
   views-ports    models, func.sdc          router's timer         flat port figures of the same kind   none better than flat timing (section 3)
   views-eq       netlist                   equivalence checker    RTL                                  equivalent
   =============  ========================  =====================  ===================================  ==============================================

``make views`` runs all but the equivalence, which ``make views-check``
adds. The equivalence runs in ``BUILD/eq`` and needs the synthesis stages
of ``BUILD``. It held ``scan_en`` and ``test_mode`` at 0 and let the seven
antenna diodes off as cells that only load a net. In run 009 each broken
copy failed its read-back: a truncated model, abstract, GDS, supply netlist
and parasitics file each failed to read, and the equivalence checker
rejected a truncated netlist. The port figures failed on the slow model in
place of the typical one, whose earliest ``busy`` time was 3.0 ns too late,
and on a typical model whose late ``irq`` arc was lowered by 50 ps. That
model failed on that arc alone, 40 ps too good in rise and fall.
