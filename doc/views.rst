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
021, the release run of 1.4, were written and read back in a clean
checkout of the tag v1.4 (BEIGEL-FLP Run 021 record), whose final database
has the checksum of that of run 020. The views of version 1.3 (runs 018
and 019) differ from these in the layout and the netlist of release 1.4;
those of version 1.1 (run 014) also in the spare cells of release 1.2 and
everything that the layout took from them; those of version 1.0.1 (run
010) also in the gated clocks of release 1.1, and those of version 1.0
(run 008) also in the pad straps, the fill and the timing models.

.. table:: Hand-off views

   ===============================  ===============  ==========  ===========================================  ===
   File                             Corner           Mode        Method                                       Run
   ===============================  ===============  ==========  ===========================================  ===
   beigel_flp.gds                   all              all         final GDS with seal ring and fill, copied    021
   beigel_flp.lef                   all              all         abstract of the router, used layers blocked  021
   beigel_flp.v                     all              all         netlist of the router, no supply pins        021
   beigel_flp.pg.v                  all              all         the same netlist with supply pins            021
   functional.sdc                   all              func, bist  clocks, port budgets and crossings, copied   021
   func.sdc                         all              func        sources functional.sdc, copied               021
   shift.sdc                        all              shift       copied                                       021
   bist.sdc                         all              bist        sources functional.sdc, copied               021
   beigel_flp_slow_1p08V_125C.spef  slow_1p08V_125C  all         one extraction, capacitance times 1.12       021
   beigel_flp_typ_1p20V_25C.spef    typ_1p20V_25C    all         one extraction, capacitance times 1          021
   beigel_flp_fast_1p32V_m40C.spef  fast_1p32V_m40C  all         one extraction, capacitance times 0.88       021
   beigel_flp_slow_1p08V_125C.lib   slow_1p08V_125C  func        generated, router's model and flat timing    021
   beigel_flp_typ_1p20V_25C.lib     typ_1p20V_25C    func        generated, router's model and flat timing    021
   beigel_flp_fast_1p32V_m40C.lib   fast_1p32V_m40C  func        generated, router's model and flat timing    021
   ===============================  ===============  ==========  ===========================================  ===

The GDS is the file that sign-off read, and its hash is compared with the
one in sign-off's report. Both netlists hold the 80,525 cells with logic,
the pads, the spare cells and the nine antenna diodes among them, and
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

Their total wire capacitance is 677.65, 605.05 and 532.44 pF (run 021;
687.34, 613.70 and 540.05 pF in run 014), and each file equals sign-off's
parasitics of its corner in every line but the date. The 44 nets between
the ports, the bond pads and the pad cells have no parasitics, in sign-off's
files too (counted on run 021).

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
short, and ``busy`` and ``irq`` keep only 0.555 and 0.264 ns of it through
the slow model (run 021). The board times ``irq`` and ``busy`` as
asynchronous levels from their arcs.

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
except for an input bounded by a maximum delay alone. On run 021 flat
timing gives sign-off's worst slack to 0.1 ps in every mode and corner,
and each of 216 port figures of sign-off's timing within 8 ps.

The figures of each port are given in the table below, in ns. They were
timed on the final database of run 021 and on the models generated from
it. Each cell gives the flat figure and the figure through the model,
the worst over the port's bits for both. The reference is the clock that
the figure is measured from, and a bound slack is the slack under the
chip's maximum delay bound.

.. table:: Port figures, flat and through the models (run 021)

   ==========  ========================  ===========  ===============  ===============  ===============
   Port        Figure                    Reference    slow             typ              fast
   ==========  ========================  ===========  ===============  ===============  ===============
   busy        latest after clock        core_clk     8.242 / 8.252    5.120 / 5.130    3.535 / 3.545
   busy        earliest after clock      core_clk     6.989 / 6.979    4.149 / 4.139    2.775 / 2.765
   busy        bound slack               none         2.947 / 0.555    5.084 / 3.568    6.116 / 5.086
   core_clk    period less least period  core_clk     0.574 / 0.564    3.596 / 3.586    5.220 / 5.210
   core_clk    high pulse width slack    core_clk     4.263 / 3.408    4.301 / 3.718    4.281 / 3.925
   core_clk    low pulse width slack     core_clk     3.220 / 3.054    3.611 / 3.474    3.841 / 3.747
   echo_clk    period less least period  echo_clk     5.515 / 5.505    7.184 / 7.174    8.111 / 8.101
   echo_clk    high pulse width slack    echo_clk     5.172 / 5.120    5.107 / 5.079    5.059 / 5.032
   echo_clk    low pulse width slack     echo_clk     3.945 / 3.850    4.322 / 4.258    4.559 / 4.516
   echo_data   bound slack               core_clk     7.670 / no arc   9.551 / no arc   10.590 / no arc
   echo_data   setup slack               echo_clk     1.976 / 1.966    3.197 / 3.181    3.887 / 3.877
   echo_data   hold slack                echo_clk     2.416 / 2.406    1.867 / 1.857    1.582 / 1.572
   echo_first  setup slack               echo_clk     1.935 / 1.924    3.182 / 3.166    3.882 / 3.872
   echo_first  hold slack                echo_clk     2.687 / 2.677    2.018 / 2.008    1.670 / 1.660
   echo_valid  setup slack               echo_clk     1.996 / 1.986    3.216 / 3.200    3.903 / 3.892
   echo_valid  hold slack                echo_clk     2.627 / 2.617    1.985 / 1.975    1.650 / 1.640
   irq         latest after clock        core_clk     8.533 / 8.543    5.251 / 5.261    3.571 / 3.581
   irq         earliest after clock      core_clk     7.131 / 7.121    4.204 / 4.194    2.792 / 2.782
   irq         bound slack               none         2.609 / 0.264    4.926 / 3.438    6.063 / 5.050
   law_clk     latest after clock        law_clk      9.198 / 9.208    5.673 / 5.683    3.853 / 3.863
   law_clk     earliest after clock      law_clk      8.012 / 8.002    4.738 / 4.728    3.137 / 3.127
   law_data    latest after clock        law_div_clk  11.993 / 12.469  7.402 / 7.700    4.987 / 5.203
   law_data    earliest after clock      law_div_clk  10.354 / 9.877   6.210 / 5.912    4.099 / 3.884
   law_data    setup slack               law_clk      5.558 / 5.548    6.802 / 6.792    7.479 / 7.469
   law_data    hold slack                law_clk      1.583 / 1.573    0.784 / 0.774    0.389 / 0.379
   law_valid   latest after clock        law_div_clk  12.002 / 12.478  7.408 / 7.706    4.991 / 5.206
   law_valid   earliest after clock      law_div_clk  10.500 / 10.023  6.287 / 5.989    4.145 / 3.930
   law_valid   setup slack               law_clk      5.548 / 5.538    6.795 / 6.785    7.476 / 7.466
   law_valid   hold slack                law_clk      1.728 / 1.718    0.861 / 0.851    0.436 / 0.426
   rst_n       bound slack               core_clk     4.248 / no arc   5.853 / no arc   6.735 / no arc
   rst_n       bound slack               echo_clk     3.896 / no arc   5.635 / no arc   6.593 / no arc
   rst_n       bound slack               law_div_clk  3.450 / no arc   5.364 / no arc   6.412 / no arc
   rst_n       bound slack               spi_clk      44.708 / no arc  46.712 / no arc  47.828 / no arc
   rst_n       bound slack               spi_cs_clk   3.121 / no arc   5.159 / no arc   6.303 / no arc
   spi_clk     period less least period  spi_clk      44.409 / 44.399  46.015 / 46.005  46.937 / 46.927
   spi_clk     high pulse width slack    spi_clk      25.309 / 25.222  25.212 / 25.162  25.141 / 25.100
   spi_clk     low pulse width slack     spi_clk      24.013 / 23.892  24.376 / 24.289  24.600 / 24.544
   spi_cs_n    setup slack               spi_clk      2.393 / 2.383    2.819 / 2.804    3.062 / 3.052
   spi_cs_n    hold slack                spi_clk      25.402 / 25.392  25.230 / 25.224  25.134 / 25.124
   spi_miso    latest after clock        spi_clk      6.968 / 6.978    4.275 / 4.285    2.917 / 2.927
   spi_miso    earliest after clock      spi_clk      5.775 / 5.765    3.365 / 3.355    2.219 / 2.209
   spi_miso    setup slack               spi_clk      21.532 / 21.522  24.225 / 24.215  25.583 / 25.573
   spi_miso    hold slack                spi_clk      5.725 / 5.715    3.315 / 3.305    2.169 / 2.159
   spi_mosi    setup slack               spi_clk      0.283 / 0.273    1.475 / 1.459    2.141 / 2.131
   spi_mosi    hold slack                spi_clk      26.773 / 26.763  26.077 / 26.067  25.718 / 25.708
   trigger     bound slack               core_clk     3.910 / no arc   5.646 / no arc   6.602 / no arc
   ==========  ========================  ===========  ===============  ===============  ===============

Every figure through a model is worse than flat timing's, most of them by
the 10 ps margin. The least margin is 6 ps, on the hold of ``spi_cs_n`` at
the typical corner, where the router's arc was 4 ps too good before the
margin. The pulse width arcs of the router are 0.03 to 0.86 ns pessimistic.
The ``irq`` and ``busy`` bound is listed but not judged, as said above.

The check covers the board of the func constraints only. At other clock
transitions and loads the arcs interpolate between table points, and the
10 ps margin covers that only as far as measured here. The output
transitions, pin capacitances and limits are not compared.

4. Read-back
============

Every view is read back by a tool, and each read-back must fail on a broken
copy of its view (``make views-selftest`` and ``views-eq-selftest``). The
read-backs and their results on the views of run 021 are listed in the
table below.

.. table:: Read-back of the views

   =============  ========================  =====================  ===================================  ==============================================
   Target         View                      Tool                   Compared with                        Result, run 021
   =============  ========================  =====================  ===================================  ==============================================
   views-liberty  three models              router's timer         ports of the final database          44 pins and 80 arcs at each corner
   views-lef      abstract                  router                 die and ports of the final database  2940.00 x 2940.00 um, 48 pins
   views-gds      GDS                       KLayout                die of the final DEF, sign-off hash  top cell beigel_flp, 0,0 to 2940,2940 um
   views-netlist  supply netlist            router with LEF views  cells and supplies of the database   80,525 cells, every supply pin equal
   views-timing   netlist, parasitics, SDC  router's timer         sign-off's worst slack               9 mode and corner pairs to 0.1 ps  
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
