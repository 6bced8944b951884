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
the SPEF files, and every read-back gave the same figures.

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
   beigel_flp_slow_1p08V_125C.lib   slow_1p08V_125C  func        timing model of the router, section 3        008
   beigel_flp_typ_1p20V_25C.lib     typ_1p20V_25C    func        timing model of the router, section 3        008
   beigel_flp_fast_1p32V_m40C.lib   fast_1p32V_m40C  func        timing model of the router, section 3        008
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

Each model is written by the router in a session of its own, with the
corner's libraries and parasitics and the func constraints less the
board's driving cell, which a model would count into every arc. The cell
``beigel_flp`` has the 44 signal pins and four supply pins of the chip and
94 arcs. ``scan_en`` and ``test_mode`` have no arc, as the func mode holds
them at 0, and neither has ``law_clk``.

The models were checked by timing a board that holds the chip as one cell,
with the chip's func constraints, against flat timing of the netlist,
parasitics and SDC views. On run 008 flat timing gives sign-off's worst
slack within 5 ps in every mode and corner, and each of 216 port figures of
sign-off's timing within 10 ps. The worst flat slack of each port group and the move of the
model's figure from it, in ns, are given in the table below. A negative
move is pessimistic.

.. table:: Port slack, flat and move through the models

   =================================  =====  ======  =======  ======  =======  ======  =======
   Ports                              Check  slow    move     typ     move     fast    move
   =================================  =====  ======  =======  ======  =======  ======  =======
   echo_data, echo_valid, echo_first  setup  0.428   -0.000   2.228   -0.006   3.227   -0.000
   echo_data, echo_valid, echo_first  hold   2.646   +0.000   1.986   -0.000   1.646   +0.000
   spi_mosi                           setup  21.814  -0.000   24.360  -0.005   25.767  -0.000
   spi_mosi                           hold   3.080   -0.000   1.889   -0.000   1.260   +0.000
   spi_cs_n                           setup  25.488  -0.000   26.653  -0.005   27.320  -0.000
   spi_cs_n                           hold   1.120   +0.000   0.656   +0.004   0.400   +0.000
   spi_miso                           setup  21.296  -0.003   24.074  -0.001   25.482  -0.000
   spi_miso                           hold   5.879   -0.003   3.413   -0.000   2.241   -0.000
   law_data, law_valid                setup  5.420   -17.692  6.703   -14.167  7.388   -12.324
   law_data, law_valid                hold   1.595   +9.112   0.785   +5.614   0.384   +3.801
   irq, busy                          setup  2.246   -2.409   4.727   -1.562   5.938   -1.077
   rst_n                              setup  2.956   +1.588   5.034   +0.992   6.178   +0.657
   trigger                            setup  4.192   +2.054   5.813   +1.294   6.703   +0.871
   =================================  =====  ======  =======  ======  =======  ======  =======

The echo and SPI ports agree within 6 ps, and their exceptions carry over.
The other ports move, because a model folds the clock latency into its
arcs and knows no divided clock:

- The law outputs are launched by ``core_clk`` in the model, not by
  ``law_div_clk``, and ``law_clk`` has no arc from ``core_clk``, so the
  board sees neither the divided period nor the forwarded clock's latency.
  The hold move equals that latency, and the setup move is about one core
  period (8.51 ns) more.
- ``irq`` and ``busy`` are bounded without clock latency, which the model's
  arcs hold, so they lose about ``core_clk``'s latency.
- ``rst_n`` and ``trigger`` are bounded over their whole path, and the
  model's setup arcs take the clock latency of the capturing register off
  it. The worst ``rst_n`` path ends at the SPI reset bypass gate, whose
  check the model lacks. These two figures come out too good.

A board that uses the models must therefore take the figures of the law
port, ``irq``, ``busy``, ``rst_n`` and ``trigger`` from flat timing or from
sign-off, not from the models. The open timer's model was also tried at
the typical corner and has no arc at all to ``law_data``.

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
   views-liberty  three models              router's timer         ports of the final database          44 pins and 94 arcs at each corner
   views-lef      abstract                  router                 die and ports of the final database  2940.00 x 2940.00 um, 48 pins
   views-gds      GDS                       KLayout                die of the final DEF, sign-off hash  top cell beigel_flp, 0,0 to 2940,2940 um
   views-netlist  supply netlist            router with LEF views  cells and supplies of the database   84,381 cells, every supply pin equal
   views-timing   netlist, parasitics, SDC  router's timer         sign-off's worst slack               9 mode and corner pairs within 5 ps
   views-ports    models, func.sdc          router's timer         flat port figures                    within 6 ps but the listed ports (limit 20 ps)
   views-eq       netlist                   equivalence checker    RTL                                  equivalent
   =============  ========================  =====================  ===================================  ==============================================

``make views`` runs all but the equivalence, which ``make views-check``
adds. The equivalence runs in ``BUILD/eq`` and needs the synthesis stages
of ``BUILD``. It held ``scan_en`` and ``test_mode`` at 0 and let the eight
antenna diodes off as cells that only load a net. Each broken copy failed
its read-back: a truncated model, abstract, GDS, supply netlist and
parasitics file each failed to read, the equivalence checker rejected a
truncated netlist, and the slow model in place of the typical one moved
the echo port figures by 1.3 ns.
