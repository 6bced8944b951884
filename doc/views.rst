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
run whose final database the views were written from. The views of run 008,
the release run of version 1.0, were written and read back in the clean
checkout of the release commit d4c6652 (tag ``v1.0``) that run 008 signed
off. They equal the views of run 007 but for the time stamps of the GDS and
the SPEF files, and every read-back gave the same figures. The timing
models were since generated again from the final database of run 008 with
the arcs of section 3, and the other views of that build are unchanged.
The whole set was also written and read back from the final database of
run 009, the working run of release 1.0.1, whose layout differs in its pad
straps and fill; every read-back passed there (BEIGEL-FLP Run 009 record,
section 5).

.. table:: Hand-off views

   ===============================  ===============  ==========  ===========================================  ===
   File                             Corner           Mode        Method                                       Run
   ===============================  ===============  ==========  ===========================================  ===
   beigel_flp.gds                   all              all         final GDS with seal ring and fill, copied    008
   beigel_flp.lef                   all              all         abstract of the router, used layers blocked  008
   beigel_flp.v                     all              all         netlist of the router, no supply pins        008
   beigel_flp.pg.v                  all              all         the same netlist with supply pins            008
   functional.sdc                   all              func, bist  clocks, port budgets and crossings, copied   008
   func.sdc                         all              func        sources functional.sdc, copied               008
   shift.sdc                        all              shift       copied                                       008
   bist.sdc                         all              bist        sources functional.sdc, copied               008
   beigel_flp_slow_1p08V_125C.spef  slow_1p08V_125C  all         one extraction, capacitance times 1.12       008
   beigel_flp_typ_1p20V_25C.spef    typ_1p20V_25C    all         one extraction, capacitance times 1          008
   beigel_flp_fast_1p32V_m40C.spef  fast_1p32V_m40C  all         one extraction, capacitance times 0.88       008
   beigel_flp_slow_1p08V_125C.lib   slow_1p08V_125C  func        generated, router's model and flat timing    008
   beigel_flp_typ_1p20V_25C.lib     typ_1p20V_25C    func        generated, router's model and flat timing    008
   beigel_flp_fast_1p32V_m40C.lib   fast_1p32V_m40C  func        generated, router's model and flat timing    008
   ===============================  ===============  ==========  ===========================================  ===

The GDS is the file that sign-off read, and its hash is compared with the
one in sign-off's report. Both netlists hold the 83,699 cells with logic,
the pads and the eight antenna diodes among them, and leave out the core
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
except for an input bounded by a maximum delay alone. On run 008 flat
timing gives sign-off's worst slack within 5 ps in every mode and corner,
and each of 216 port figures of sign-off's timing within 10 ps.

The figures of each port group are given in the table below, in ns. They
were timed on the final database of run 008, which the build held, and on
the models generated from it. Each cell gives the flat figure and the
figure through the model, the worst of the group for both. On run 009 the
same check passed with a least margin of 6 ps. Its figures differ from
those below, most by tens of picoseconds and the hold of the echo port by
up to 1.1 ns, and are not tabulated here.

.. table:: Port figures, flat and through the models

   =================================  ============================  ===============  ===============  ===============
   Ports                              Figure                        slow             typ              fast
   =================================  ============================  ===============  ===============  ===============
   echo_data, echo_valid, echo_first  setup slack                   0.428 / 0.418    2.228 / 2.212    3.227 / 3.217
   echo_data, echo_valid, echo_first  hold slack                    2.646 / 2.636    1.986 / 1.975    1.646 / 1.636
   spi_mosi                           setup slack                   21.814 / 21.804  24.360 / 24.344  25.767 / 25.757
   spi_mosi                           hold slack                    3.080 / 3.069    1.889 / 1.879    1.260 / 1.250
   spi_cs_n                           setup slack                   25.488 / 25.478  26.653 / 26.637  27.320 / 27.309
   spi_cs_n                           hold slack                    1.120 / 1.110    0.656 / 0.650    0.400 / 0.390
   spi_miso                           setup slack                   21.296 / 21.286  24.074 / 24.064  25.482 / 25.472
   spi_miso                           hold slack                    5.879 / 5.869    3.413 / 3.403    2.241 / 2.231
   spi_miso                           latest after spi_clk          7.204 / 7.214    4.426 / 4.436    3.018 / 3.028
   spi_miso                           earliest after spi_clk        5.929 / 5.919    3.463 / 3.453    2.291 / 2.281
   law_data, law_valid                setup slack                   5.420 / 5.410    6.703 / 6.693    7.388 / 7.378
   law_data, law_valid                hold slack                    1.595 / 1.585    0.785 / 0.775    0.384 / 0.374
   law_data, law_valid                latest after core_clk         12.568 / 13.045  7.763 / 8.062    5.235 / 5.450
   law_data, law_valid                earliest after core_clk       10.763 / 10.285  6.450 / 6.151    4.236 / 4.020
   law_clk                            latest after core_clk         9.636 / 9.646    5.936 / 5.946    4.009 / 4.020
   law_clk                            earliest after core_clk       8.361 / 8.351    4.943 / 4.933    3.261 / 3.251
   irq, busy                          latest after core_clk         8.968 / 8.978    5.534 / 5.544    3.770 / 3.780
   irq, busy                          earliest after core_clk       7.089 / 7.079    4.171 / 4.161    2.758 / 2.748
   irq, busy                          slack, 8.51 ns bound          2.246 / -0.170   4.727 / 3.155    5.938 / 4.852
   rst_n, trigger                     slack, 8.51 ns bound          2.956 / no arc   5.034 / no arc   6.178 / no arc
   echo_data[3:1] to core_clk         slack, 17.02 ns bound         3.695 / no arc   7.031 / no arc   8.881 / no arc
   core_clk                           pulse width slack             3.158 / 2.995    3.571 / 3.436    3.826 / 3.720
   core_clk                           period less least period      0.430 / 0.420    3.506 / 3.496    5.182 / 5.172
   echo_clk                           pulse width slack             3.952 / 3.817    4.331 / 4.237    4.574 / 4.512
   echo_clk                           period less least period      4.549 / 4.539    6.618 / 6.608    7.747 / 7.737
   spi_clk                            pulse width slack             23.971 / 23.844  24.348 / 24.258  24.584 / 24.524
   spi_clk                            period less least period      43.842 / 43.832  45.630 / 45.620  46.592 / 46.582
   =================================  ============================  ===============  ===============  ===============

Every figure through a model is worse than flat timing's, most of them by
the 10 ps margin. The least margin is 6 ps, on the hold of ``spi_cs_n`` at
the typical corner, where the router's arc was 4 ps too good before the
margin. The pulse width arcs of the router are 0.05 to 1.0 ns pessimistic.
The ``irq`` and ``busy`` bound is listed but not judged, as said above.

The check covers the board of the func constraints only. At other clock
transitions and loads the arcs interpolate between table points, and the
10 ps margin covers that only as far as measured here. The output
transitions, pin capacitances and limits are not compared.

4. Read-back
============

Every view is read back by a tool, and each read-back must fail on a broken
copy of its view (``make views-selftest`` and ``views-eq-selftest``). The
read-backs and their results on the views of run 008 are listed in the
table below.

.. table:: Read-back of the views

   =============  ========================  =====================  ===================================  ==============================================
   Target         View                      Tool                   Compared with                        Result, run 008
   =============  ========================  =====================  ===================================  ==============================================
   views-liberty  three models              router's timer         ports of the final database          44 pins and 80 arcs at each corner
   views-lef      abstract                  router                 die and ports of the final database  2940.00 x 2940.00 um, 48 pins
   views-gds      GDS                       KLayout                die of the final DEF, sign-off hash  top cell beigel_flp, 0,0 to 2940,2940 um
   views-netlist  supply netlist            router with LEF views  cells and supplies of the database   84,381 cells, every supply pin equal
   views-timing   netlist, parasitics, SDC  router's timer         sign-off's worst slack               9 mode and corner pairs within 5 ps
   views-ports    models, func.sdc          router's timer         flat port figures of the same kind   none better than flat timing (section 3)
   views-eq       netlist                   equivalence checker    RTL                                  equivalent
   =============  ========================  =====================  ===================================  ==============================================

``make views`` runs all but the equivalence, which ``make views-check``
adds. The equivalence runs in ``BUILD/eq`` and needs the synthesis stages
of ``BUILD``. It held ``scan_en`` and ``test_mode`` at 0 and let the eight
antenna diodes off as cells that only load a net. Each broken copy failed
its read-back: a truncated model, abstract, GDS, supply netlist and
parasitics file each failed to read, and the equivalence checker rejected a
truncated netlist. The port figures failed on the slow model in place of
the typical one, whose earliest ``busy`` time was 3.0 ns too late, and on a
typical model whose late ``irq`` arc was lowered by 50 ps. That
model failed on that arc alone, 40 ps too good in rise and fall.
