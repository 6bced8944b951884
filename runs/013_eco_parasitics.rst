.. ---------------------------------------------------------------------------
.. 013_eco_parasitics.rst   Setup recovery and working run of release 1.1
.. ---------------------------------------------------------------------------

=====================================================
Run 013: ECO on Sign-off Parasitics, Release 1.1
=====================================================

This run recovers the setup slack that the layout trial of run 012 lost
and is the working run of release 1.1. The RTL is that of run 012 (the
clock gates of the BEIGEL-FLP Specification, section 14); synthesis gave
the same netlist, and the layout up to detailed routing is run 012's.
Only the ECO rounds on the routed database changed (commits c3fccda and
38296ba). The layout was judged with sign-off's timing groups after each
step, then by a whole sign-off run without the DRC group, with
``--record``, and by the DRC group on its own with the kit's extra rules.

1. Causes
=========

Run 012 signed off at +0.276 ns of setup slack, on the law conversion's
multiplier path ``difference[2]`` to ``product_high[27]``, with the echo
port's worst input at +0.343 ns; release 1.0.1 had +0.416 ns on the echo
port. The routed database of run 012 was read again with sign-off's own
SPEF, with the flow's extraction, and stage by stage. Three causes were
found.

1. The mission-mode ECO round repaired setup only where slack was below
   0 ns, so the multiplier path, which met, was never repaired after
   detailed routing.
2. The ECO rounds timed the router's own extraction handed to its timer.
   That extraction gives each net between a bond pad and its pad cell
   1.85 pF, where sign-off's SPEF has no such net, so the clock ports'
   delays read 1.8 to 2.1 ns against sign-off's 0.2 to 0.3 ns. The ECO read
   the multiplier path at +0.45 ns (a larger reconvergence credit on the
   slower clock port) and a path from a scan lockup latch on ``echo_clk``
   to ``u_spi/req_wdata[8]`` at +0.19 ns, where sign-off read +0.276 and
   +1.544 ns. In that view a setup repair aimed at 0.4 ns changed no cell
   and one aimed at 0.65 ns four, stopping on the latch path.
3. The shift-mode ECO round found one hold miss (``trigger`` at its
   synchronizer, -1.81 ns at the slow corner) and added 113 hold buffers
   and resized 41 cells. Each echo input's path to its capture register
   gained about 0.6 ns of hold slack at the fast corner in shift mode
   (``echo_data[7]``: +0.195 ns after the routing stage, +0.833 ns at
   sign-off), which came off its setup slack in mission mode. The router's
   hold repair, by default, also keeps slack in hand at ends that meet the
   margin narrowly.

2. Changes
==========

All three are in the ECO rounds (``flow/eco.tcl``, ``flow/route.mk``,
``flow/hold_surplus.tcl``, ``tools/pnr_hooks.tcl``):

- Each round reads its input's parasitics as sign-off extracts them: the
  open extractor on the round's input DEF with the cut resistances that
  sign-off sets (the method of the hand-off views), read at the slow and
  fast corners with sign-off's capacitance scales of 1.12 and 0.88. On the
  final database of run 012, the flow's timer then read +0.2749, +1.5450
  and +0.3427 ns on the three paths above, against sign-off's +0.2757,
  +1.5443 and +0.3426 ns. The extraction takes about 40 s a round.
- The mission round repairs setup up to 0.45 ns and every round repairs
  hold up to 0.08 ns, release 1.0.1's margins (+0.416 and +0.075 ns) with
  a few picoseconds for the new routes.
- Hold repair in the rounds pads only the ends that miss the margin.
- A last round (``7_2_hold_trim``) removes the delay cells behind input
  pads that no mode's hold needs. ``flow/hold_surplus.tcl`` times the
  database in shift mode, which binds these paths (mission and BIST modes
  held them over 1.3 ns more in run 012), and lists each cell whose removal
  leaves every path through its chain 0.25 ns of hold slack at both
  corners. On run 012's final database it listed 25 cells on 11 inputs.

Two more settings of the router's repair, a limit on changing few cells at
a time and a higher price of speed against area, were tried on the mission
round and left out: the round made the same two resized cells and reached
the same slack without them.

3. Layout
=========

The rounds on run 012's routed database did the following. The mission
round read +0.275 ns of setup (sign-off of run 012: +0.276 ns) and -0.002
ns of hold at the fast corner; it resized two cells of the multiplier path
upwards, which gave +0.501 ns in its estimate; its electrical repair
added two buffers on a net into an SRAM and resized two cells; and its
hold repair added 17 hold buffers and resized 10 cells for the margin. The shift round found the trigger input's hold miss again (-1.72
ns slow, -0.75 ns fast) and added 26 hold buffers and resized one cell.
The last round found no surplus delay: every echo input kept 0.22 to 0.28
ns of hold slack at the fast corner in shift mode. Each round ran
detailed routing only on the nets that it changed, with no violation.

.. table:: Sign-off timing by step (slack and clocks groups)

   ====================================================  ==========  ==========
   Layout                                                Setup (ns)  Hold (ns)
   ====================================================  ==========  ==========
   release 1.0.1 (run 010)                               +0.416      +0.075
   run 012, the trial of the clock gates                 +0.276      +0.064
   sign-off parasitics, setup margin 0.45, hold 0.03     +0.501      +0.058
   the same with a hold margin of 0.08 (this run)        +0.501      +0.080
   ====================================================  ==========  ==========

The worst setup path is the same multiplier path, now at +0.501 ns; the
next are the SRAM read paths of the banks at +0.587 ns and more. In the
step with the flow's hold margin of 0.03 ns, 24 shift-mode and 10
mission-mode ends at the fast corner lay under 0.08 ns, the worst
+0.058 ns from the echo FIFO's storage to the capture writer; the hold
margin of 0.08 ns took them all over it.

4. Working Sign-off
===================

Commit 38296ba was built through GDS in ``build/`` and judged with
``make signoff SIGNOFF_FLAGS="--record --only ..."``, every group but
``drc`` named, so that the sign-off command and then the own checks of
``make checks`` ran on it. The ``drc`` group ran beside it on the same GDS
in an output folder of its own, without the release flag, so with the
kit's main, density and extra rules (``signoff run
signoff/beigel_flp.toml --only drc --out build/signoff/drc013``).

The sign-off run passed every check that it ran, 28 of them, with frozen,
rebuilt, levels and faults not applicable and record not compared, since
``--record`` wrote the 17 figures that ``runs/signoff.csv`` now holds. Its
last lines were::

    PASS  lvs          25 of 25 items passed, 3340 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_frame_cycles=2.6231e+05 bench_peak_start_ns=3.2554e+06
             bench_peak_end_ns=3.2954e+06 synth_cells=67211 die_area_um2=8.6436e+06
             core_area_um2=4.9725e+06 cell_area_um2=1.3415e+06 wire_length_um=4.2002e+06
             power_mw=91.47 period_ns=8.51 setup_slack_ns=0.50072 hold_slack_ns=0.080371
             timed_endpoints=1.0974e+05 exceptions=25 excepted_endpoints=1600
             max_delays_ns=75.53 frame_time_us=2232.3
    SIGNOFF PARTIAL beigel_flp (not signed off): 28 passed; not applicable: frozen,
             rebuilt, levels, faults, record; not run: drc

The ``drc`` group, without the release flag and so with the kit's main,
density and extra rules, passed on the same GDS in 8,511 s: the GDS holds
every shape and cell of the database, and the deck's 863 rules found no
marker but the 907 that sign-off does not count, inside the black boxes
where a bond pad meets its I/O cell. The release run's GDS (run 014) was
compared with this one by the stream compare tool of KLayout and found
equal.

.. table:: Run 013 against release 1.0.1

   ===========================================  ============  ============
   Figure                                       Run 010       Run 013
   ===========================================  ============  ============
   power in the peak window, typical            106.83 mW     91.47 mW
   of it in the core (cells and macros)         86.95 mW      71.59 mW
   setup slack, all modes and corners           +0.416 ns     +0.501 ns
   hold slack, all modes and corners            +0.075 ns     +0.080 ns
   static drop, worst rail, typical             0.48%         0.38%
   core_clk insertion, slow corner              2.496 ns      2.682 ns
   core_clk skew, every sink                    0.381 ns      0.418 ns
   frame period at the bench                    2.232 ms      2.232 ms
   synthesized cells (sign-off's count)         73,617        67,211
   line and branch coverage                     99.1%, 98.1%  99.1%, 98.1%
   mutants caught, all and control              29/30, 20/20  28/30, 20/20
   ===========================================  ============  ============

The power goal of the sign-off configuration (98.2 mW at most, the core's
78.3 mW with the pads' 19.88 mW) passed at 91.47 mW, with the frame time
(2,232.3 us, at most 2,500) and the die area. The mutant survivors are
14 (the minima buffer without its reset, which no pin shows because every
entry is written before a conversion reads it) and 21 (a memory read
gate's test enable stuck at 1, equivalent per the BEIGEL-FLP Design
Review, P1). Sign-off's RTL comparison left 78 of 34,343 compare points,
all in the multiplier products, to 20,000 random cycles.

The own checks of ``make checks`` passed on the final database and
netlist: lanes at 6 and 10, four states on the RTL and the netlist, scan
shift through the four chains, the memory BIST on the final netlist (59 s),
current density, the clock check (insertion 2.682 ns at the latest sink,
2.264 ns at the earliest, skew 0.418 ns), the power report, the pad
currents (59.67 mA a rail at the typical corner, 23.73 mA at the south VDD
pad), the port margins and the equivalence of the final netlist with the
RTL. The echo port's worst setup margin in mission mode is now +1.963 ns
(release 1.0.1: +0.416 ns); in shift mode its hold margin is +0.145 ns at
the fast corner.

5. Power by Unit and Kind
=========================

``make power-breakdown`` broke down the final netlist of this run as run
011 broke down release 1.0.1, with the same locked bench, the same windows
(peak 3,255,421 to 3,295,421 ns, a whole frame 3,394,941 to 5,627,199 ns,
idle from 7,859,457 ns to the run's end) and sign-off's typical parasitics
of this layout. Its peak window totals 91.46 mW against sign-off's
91.47 mW (-0.01%, limit 2%). The tables give run 011 (release 1.0.1) and
this run (release 1.1) in each window.

.. table:: Power by kind, before and after (mW)

   ============================  ===========  ===========  ===========  ===========  ===========  ===========
   Kind                           peak 1.0.1     peak 1.1  frame 1.0.1    frame 1.1   idle 1.0.1     idle 1.1
   ============================  ===========  ===========  ===========  ===========  ===========  ===========
   clock tree                          21.54        16.57        21.75        16.69         8.78         5.09
   register clock pins                 39.47        28.54        40.37        29.05        17.04         4.80
   register internal                    8.16         8.79         7.92         8.36         0.03         0.03
   register switching                   2.24         2.28         2.13         2.18         0.01         0.02
   combinational internal               4.22         4.13         3.93         3.89         0.01         0.01
   combinational switching              6.97         6.90         6.28         6.31         0.06         0.04
   SRAM macros                          4.33         4.33         2.73         2.73         0.02         0.02
   leakage                              0.02         0.02         0.02         0.02         0.02         0.02
   core                                86.95        71.57        85.12        69.24        25.97        10.03
   pads                                19.89        19.88         8.06         8.06         7.32         7.32
   total                              106.83        91.46        93.18        77.29        33.29        17.35
   ============================  ===========  ===========  ===========  ===========  ===========  ===========

.. table:: Power by unit, before and after (mW)

   ============================  ===========  ===========  ===========  ===========  ===========  ===========
   Unit                           peak 1.0.1     peak 1.1  frame 1.0.1    frame 1.1   idle 1.0.1     idle 1.1
   ============================  ===========  ===========  ===========  ===========  ===========  ===========
   echo capture                         3.76         2.15         3.75         1.53         3.75         1.53
   extractor                            0.02         0.03         0.22         0.22         0.02         0.02
   surface fit                          0.05         0.05         0.57         0.56         0.05         0.05
   search control                       2.04         2.12         2.03         2.10         1.98         2.07
   lanes 0 to 7, together              50.54        49.11        50.61        49.18         0.12         0.16
   leg unit                             6.04         6.16         6.02         6.14         0.01         0.09
   law conversion                       9.99         2.82         9.58         2.84        10.29         2.41
   law readout                          2.57         1.28         2.53         0.99         2.56         0.98
   SPI and registers                    1.21         1.23         1.20         1.22         1.30         1.31
   frame control                        0.33         0.34         0.33         0.33         0.33         0.33
   clock and reset                      0.07         0.10         0.07         0.09         0.08         0.08
   BIST                                 0.04         0.09         0.04         0.08         0.04         0.08
   capture bank logic                   2.74         0.85         2.34         0.44         2.36         0.43
   law bank logic                       2.33         0.48         2.25         0.33         2.24         0.32
   table logic                          0.86         0.44         0.86         0.44         0.82         0.15
   SRAM capture bank                    1.11         1.11         0.00         0.00         0.01         0.01
   SRAM law bank                        0.18         0.18         0.02         0.02         0.01         0.01
   SRAM geometry and profiles           3.05         3.05         2.71         2.71         0.00         0.00
   ============================  ===========  ===========  ===========  ===========  ===========  ===========

In the breakdown the core's peak power fell by 15.38 mW, 17.7%, against the
goal of 10% (by sign-off's figure less the pads, 71.59 mW, 15.36 mW less):
the law conversion by 7.17 mW (G1), the read registers of the banks and
tables by 4.16 mW (G2), the law readout by 1.29 mW (G3) and the echo
capture by 1.61 mW (G4), 14.2 mW together against the plan's 15.5 mW. The
lanes drew 2.8% less and the leg unit 2% more, from the new placement.
Over a whole frame the core draws 69.24 mW against 85.12 mW (-18.7%), and
in the idle window 10.03 mW against 25.97 mW (-61%). The ten largest
contributors in the peak window are now the pads (19.88 mW), the geometry
and profile SRAMs (3.05 mW) and the register clock pins of the eight lanes
(2.70 mW each); the breakdown files are in ``build/power/tables``.

6. Not Run
==========

The timing simulation, the hand-off views, the kit's antenna deck and the
power and drop at the slow and fast corners were not run on this build;
the release run of 1.1 runs them from a clean checkout. The self-tests of
the own checks were not run again.

The last ECO round removed no cell in this build. Its removal step was
run once by hand on the shift round's database of run 012, with that
database's parasitics extracted as above: ``flow/hold_surplus.tcl`` listed
32 cells on 11 inputs, the round removed them, and its hold repair added
16 hold buffers for the 0.08 ns margin. Timed again on the result's own
parasitics, ``echo_data[7]`` had +1.835 ns of setup in mission mode at the
slow corner (+0.343 ns before) and +0.322 ns of hold in shift mode at the
fast corner; the worst hold was +0.079 ns in both modes. That database was
not judged by sign-off.
