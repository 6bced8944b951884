.. ---------------------------------------------------------------------------
.. README.rst   Trial metal-only ECO of release 1.2
.. ---------------------------------------------------------------------------

====================
Trial metal-only ECO
====================

The trial ECO changes the layout of release 1.2 in its metal and via layers
only, with a change of the size that a late fix usually has. It proves the
metal-only ECO flow (BEIGEL-FLP Specification, section 15.4) on the spare
cells and the revision code of that release. The trial is not released:
the released RTL keeps revision 0x01 and has no new register, and the
trial's RTL exists only as a patch that make applies to a copy.

1. Change
=========

The trial sets the revision code to 0x02 and adds one register bit,
``law_msb_invert``, at bit 16 of the CONFIG register. While the bit is set,
bit 15 of every law word leaves the chip inverted, which gives the delay in
offset binary around 0x8000 for a receiver that reads delays as signed
values. CONFIG was read only, so software that never writes it keeps plain
law words. The registers that change are listed below.

.. table:: Registers changed by the trial

   ========  =======  ====  ======  =====  ======================================
   Register  Address  Bits  Access  Reset  Trial
   ========  =======  ====  ======  =====  ======================================
   ID        0x00     7:0   R       0x02   revision code, 0x01 in the release
   CONFIG    0x09     16    R/W     0      ``law_msb_invert``, inverts law bit 15
   ========  =======  ====  ======  =====  ======================================

The patch ``trial.patch`` changes ``register_file.sv`` (the register, its
write at CONFIG, its read at CONFIG bit 16 and the revision value),
``law_readout.sv`` (the inversion in front of the law port registers) and
``flp_core.sv`` (the wire between them).

2. Implementation
=================

The edit list ``edits.txt`` builds exactly the patched function from spare
cells of three groups and moves the loads of two revision bits. Each tapped
net was found in the base database by simulating its netlist with the
register inputs of the request (``req_valid``, ``req_write``,
``req_addr[8:0]``) enumerated, so that every tap is an existing net with the
required function. The cells used are listed below.

.. table:: Spare cells of the trial

   ==========  ==================  =================================  ==========================================
   Group       Lower left (um)     Cells                              Function
   ==========  ==================  =================================  ==========================================
   spare_g038  (1452.96, 1062.18)  ``dff``, ``mux2``                  ``law_msb_invert`` and its load enable
   spare_g038  (1452.96, 1062.18)  ``nor2_a``                         write enable, CONFIG written
   spare_g038  (1452.96, 1062.18)  ``nor2_b``, ``a21oi``, ``inv_a``   read-back into ``resp_rdata[16]``
   spare_g070  (1858.56, 1610.28)  ``buf``                            repeater halfway to the law port
   spare_g103  (2061.12, 2317.14)  ``xor2``                           law bit 15 in front of its port register
   ==========  ==================  =================================  ==========================================

The trial thus uses one spare flop and seven spare gates of six kinds.
The register block (group spare_g038) and the law port (group spare_g103)
are 1.39 mm apart. The nets of the base that the edits join are listed
below with their loads before the change; none goes over the library's
fanout limit of 8.

.. table:: Nets of the base joined by the trial

   ========================================  ====================================  ==================================  =====
   Net                                       Function                              Named in the edit list by           Loads
   ========================================  ====================================  ==================================  =====
   ``_001639_``                              register write, active low            its name                            4
   ``_029693_``                              request address 0x09, active low      its name                            2
   ``net2551``                               register read, active low             input A of ``_058328_``             7
   ``_043592_``                              next state of ``resp_rdata[16]``      the flop's D pin                    1
   ``u_core/u_spi/req_wdata[16]``            write data bit 16                     its name                            5
   ``clknet_leaf_74_clock_hub_tap_out``      leaf of the ungated core clock tree   CLK of ``search_read_issued``       4
   ``net5899``                               core reset, after a repair buffer     RESET_B of ``search_read_issued``   6
   ``u_core/u_readout/handoff_data[15]``     hand-off register bit 15              its name                            3
   ========================================  ====================================  ==================================  =====

The design choices are these:

- The bit is in CONFIG, not CONTROL, because every write to CONTROL starts
  or stops a run, and existing software would clear a bit there.
- The register file has no clock gate, so the flop's clock is a leaf of the
  ungated core clock tree near the group, and its reset is a buffered net
  of the core reset.
- The read-back ORs the bit into the next state of ``resp_rdata[16]``
  (``a21oi`` and ``inv_a``). That next state is 0 for a read of CONFIG in the
  release, so the result is exactly the patched read multiplexer.
- The inversion is made at the gate in front of the ``law_data_out[15]``
  register (``_084082_``, which clears the bit on an abort), so it acts
  before a register and the law port's output timing does not change. The
  abort still clears the bit.
- The register read net ``_002024_`` already drives 8 loads, so a repair
  copy (``net2551``) is taken. Likewise, the reset net beside the register
  block holds 8 loads, and ``net5899``, 60 um further, is taken.
- The flop drives its own load enable and read-back, and a ``buf_4`` halfway
  along the 1.9 mm route to the XOR.

Revision bit 0 moves its load from ``g_bit[0].u_high`` to ``g_bit[0].u_low``,
and bit 1 from ``g_bit[1].u_low`` to ``g_bit[1].u_high``.

The edit list names a net by the synthesized netlist's name, or by a pin
of the base (``@INST/PIN``) where the clock tree or repair made the net, so
that a base laid out again from the same netlist still resolves. The flow
stops on a net or pin that is missing, and on a spare input that is no
longer on its tie net, before any edit is made.

3. Build
========

``make eco-trial`` copies ``rtl/`` and ``design.json`` into
``build/eco/trial``, applies the patch, synthesizes the copy, applies the
edit list to the release's synthesized netlist as well, runs the metal-only
ECO on ``build/pnr/final.odb``, times it in the func, shift and bist modes,
writes its GDS and runs the XOR of the base layers. ``make
eco-trial-signoff`` then runs sign-off's frozen, equiv, rtl, drc, lvs and
slack checks with ``signoff/beigel_flp_eco.toml`` into
``build/signoff/eco_trial``. ``make eco-xor-selftest`` shows that the XOR
passes on the base stream against itself and fails on a copy with one Activ
fill square moved by 1 um, on a missing file and on a file that is no
stream. ``ECO_BASE`` and ``ECO_TRIAL`` name other folders for the base and
the trial's results, ``ECO_BASE_NETLIST`` the base's synthesized netlist,
and ``ECO_REFERENCE`` the netlist that equiv compares with. Each step reruns only when the content of its inputs
changes, and its time is added to ``run_times.txt`` in the trial's folder.

4. Trial run
============

The trial was first run on the database of run 015, the working build of
release 1.2, whose final database has the same checksum as the release's,
with ``ECO_BASE`` and ``ECO_TRIAL`` naming folders outside the project. The
router ran at 4 threads and the GDS steps at 4 processes. The figures below
are from that run. The trial on the database rebuilt from the tag ``v1.2``
gave the same ECO database and is recorded in the BEIGEL-FLP Run 017
record.

4.1 Steps
---------

The time of each step of ``make eco-trial`` is listed below.

.. table:: Run time by step

   ===================  ======  ==================================================
   Step                 Time    Result
   ===================  ======  ==================================================
   synthesis            25 s    67,312 cells, 10,531 registers
   edits and routing    20 s    37 edits, 29 pins moved, 27 nets touched
   extraction           41 s    79,586 nets
   timing, three modes  12 s    func, shift and bist at both corners
   GDS                  599 s   metal fill redone, base layers kept
   base-layer XOR       331 s   20 layers below Metal1 equal
   ===================  ======  ==================================================

The router's incremental global route inserted one antenna jumper on a
touched net, and its detailed route ended with no violation after two
passes. check_antennas found no violation. Every one of the 262,659 cells
kept its master, place and orientation. The GDS step worked the Activ and
GatPoly fill out again from the same stream, found it equal to the base's,
and kept the base's.

4.2 Timing
----------

The ECO's own timing reads the parasitics of the open extractor at sign-off's
capacitance scales, in each mode, and changes nothing. The worst slack over
the chip did not move, as the table below shows, apart from 1 ps of setup in
shift mode. The paths through the new logic keep at least 3.5 ns of setup
and 0.35 ns of hold slack.

.. table:: Worst slack before and after the trial (ns, slow and fast corner)

   =====  =============  =============  =============  =============
   Mode   Setup before   Setup after    Hold before    Hold after
   =====  =============  =============  =============  =============
   func   0.572, 2.715   0.572, 2.715   0.283, 0.081   0.283, 0.081
   bist   0.572, 2.715   0.572, 2.715   0.283, 0.081   0.283, 0.081
   shift  8.569, 11.482  8.568, 11.482  0.283, 0.081   0.283, 0.081
   =====  =============  =============  =============  =============

The paths through the change in func mode are listed below.

.. table:: Paths through the trial's logic, func mode (ns)

   ========================================================  =====  =====
   Path                                                      Setup  Hold
   ========================================================  =====  =====
   ``law_msb_invert`` to ``law_data_out[15]`` (law clock)    4.530  0.551
   read-back into ``resp_rdata[16]`` (3.859, 0.260 before)   3.511  0.356
   load enable into ``law_msb_invert``                       5.692  0.427
   ========================================================  =====  =====

4.3 Sign-off
------------

``make eco-trial-signoff`` ran frozen, equiv, rtl, drc, lvs and slack with
``signoff/beigel_flp_eco.toml`` (sign-off 1.6d, four cores, 66 minutes). Its
results are listed below.

.. table:: Sign-off of the trial

   ======  =======  ======  ===========================================================
   Check   Verdict  Time    Figures and notes
   ======  =======  ======  ===========================================================
   frozen  PASS     430 s   cells added 0, removed 0, resized 0, moved 0; 33 nets
                            rerouted; base layers, pins and outline kept
   equiv   ERROR    2132 s  against the resynthesized RTL: 44 of 10,531 next states
                            undecided, every one a product register of
                            ``u_search/u_convert``; 5 of 6 items passed
   equiv   PASS     60 s    against the release's netlist with the edits: 6 of 6
   rtl     PASS     1208 s  78 of 34,346 compare points (the same products) rest on
                            20,000 random cycles, as in the release
   drc     PASS     3856 s  main and density rules, no marker; extra rules not run
   lvs     PASS     3144 s  25 of 25 items
   slack   PASS     428 s   setup +0.585 ns, hold +0.081 ns over every mode and corner
   ======  =======  ======  ===========================================================

The frozen check counts the 27 nets that the edits touched and 6 neighbours
whose wires the router moved. Its first run listed the metal and via layers
under ``layers`` and failed on every change in them, because that key names
layers that must stay as they were, so the configuration leaves it empty.

The equiv check first compared the layout with the resynthesized changed
RTL. Synthesis restructured the logic well beyond the change (328 more
cells, 161 fewer XOR gates), and the solver could not decide the multiplier
products of the law conversion, which the layout still has in the release's
structure. Every other next state was proved. The reference of equiv is
therefore the release's synthesized netlist with the trial's edits applied
(``scripts/eco_netlist.py``), against which equiv proved every point in a
separate run on the same layout. The rtl check compares the layout with the
changed RTL in both cases.

The base-layer XOR found the 20 layers below Metal1 equal. Its self-test
(``make eco-xor-selftest``) passed: the base against itself was equal, a
copy with the Activ fill square at (45.0, 1470.0) um moved 1 um failed on
layer 1/22 with two markers, and a missing file and a text file failed as
unreadable.

5. Findings
===========

The trial found the following in the spares, the revision cells and the
flow.

- One spare group held every cell that the register bit needed (a flop, a
  mux, both NOR gates, the AND-OR gate and an inverter). One more NOR term
  would have taken the next group, spare_g049, 200 um away.
- Nets at the library's fanout limit cannot take a spare load. The register
  read decode and the core reset buffer beside the register block drive 8
  loads each, so other copies of them were used, and every clock leaf of
  the SPI block drives 8 sinks. Leaving one load free on clock leaves and
  reset buffers would keep the nearest nets usable.
- The revision pairs of bits 1 and 2 are interleaved, and bits 6 and 7
  stand 4.8 um apart. The moves routed without trouble, and the release
  holds each pair within 10 um (BEIGEL-FLP Design Review, E3).
- Sign-off's equiv against a resynthesis of the changed RTL cannot decide
  the law conversion's multipliers, so its reference is the release's
  netlist with the edits (section 4.3). The changed RTL itself is compared
  by sign-off's rtl check and proved by the project's equivalence job.
- The project's own equivalence job stopped on a final netlist of release
  1.2 at the clock gate copy ``u_core/u_mbist/u_clock_gate/u_cell_copy_1``,
  whose scan enable reaches ``scan_en`` through another mix of buffers and
  inverters than its original's. The fold now traces both kinds, and
  ``make eco-trial-eq`` proves the trial's layout netlist equal to the
  changed RTL.
- The edit list names nets of one base. Nets that repair or the clock tree
  numbered are named by a pin of the base, but a base laid out again must
  be checked against the list, which the flow does before any edit.
