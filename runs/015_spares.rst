.. ---------------------------------------------------------------------------
.. 015_spares.rst   Working run of release 1.2, spare cells
.. ---------------------------------------------------------------------------

================================
Run 015: Spare Cells, Working Run
================================

This run built release 1.2 on release 1.1: 117 spare cell groups fixed
before global placement, and the identification register's revision
byte taken from metal-programmable tie pairs (BEIGEL-FLP Specification,
section 15). The RTL is that of commit 6723cc1, the flow that of commit
7de32f8, and the build started from an empty layout folder.

1. Changes
==========

- A stage between the power grid and placement (``3_1_spares``) plans the
  groups on an 11 by 11 grid and adds groups until every row point is
  within 145 um of one. The plan gave 117 groups (115 on the grid, 2
  added), farthest row point 142.0 um.
- Placement sets each revision bit's two tie cells together and keeps them
  do-not-touch. Tie repair left all 16 in place.
- The router now runs each script with its exit option, so that a script
  error fails the stage. The first version of the spare stage stopped on
  an unknown placement status, and make went on until the next stage found
  no checkpoint.
- The scan check let the 117 spare flops off the chains only with their
  scan enable tied low, after the design review (finding E1) saw it fail.
- The equivalence job's fold of clock gate copies refused the memory
  BIST's gate copy, whose scan enable now came through a mix of buffers and
  inverters. The fold traces both kinds with the inverters' parity.

2. Layout
=========

Placement put the cells at 53.8% with the spares; the ECO rounds then
found setup at +0.585 ns in the extraction that sign-off uses (no setup
repair needed at the 0.45 ns margin) and repaired 16 fast-corner hold ends
from +0.049 ns to +0.080 ns with 14 buffers. The shift round repaired the
trigger and reset bypass inputs as in release 1.1, and the last round
found no surplus delay. Router runs of the stages took 43 s (placement),
30 s (tree), 54 s (routing) and 18, 14 and 10 s for the ECO rounds; the GDS
took 10 min beside other jobs.

``make spare-check`` on the final layout: 117 groups, 2,106 of 2,106 cells
in their planned places, 1,521 spare gates and flops, 1.89% of the 80,422
standard cells, every input on a tie net of its group, revision code 0x01
with 16 of 16 tie cells, farthest row point 142.0 um from a group. The
picture ``doc/spares.png`` shows the groups and their 150 um circles.

3. Sign-off
===========

The sign-off command (version 1.6d) ran every group but ``drc`` with
``--record``; ``drc`` runs on the same GDS on its own, with the kit's main,
density and extra rules. Its last lines were::

    PASS  lvs          25 of 25 items passed, 3557 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL beigel_flp (not signed off): 28 passed; not applicable: frozen,
             rebuilt, levels, faults, record; not run: drc

The table compares it with release 1.1 (run 013).

.. table:: Run 015 against release 1.1

   ===========================================  ============  ============
   Figure                                       Run 013       Run 015
   ===========================================  ============  ============
   power in the peak window, typical            91.47 mW      92.22 mW
   of it in the core (pads 19.88 mW apart)      71.59 mW      72.34 mW
   setup slack, all modes and corners           +0.501 ns     +0.585 ns
   hold slack, all modes and corners            +0.080 ns     +0.081 ns
   static drop, worst rail, typical             0.38%         0.40%
   core_clk insertion, slow corner              2.682 ns      2.590 ns
   core_clk skew, every sink                    0.418 ns      0.363 ns
   frame period at the bench                    2.232 ms      2.232 ms
   synthesized cells (sign-off's count)         67,211        66,949
   placed cells                                 n/a           80,429
   line and branch coverage                     99.1%, 98.1%  99.1%, 98.1%
   mutants caught, all and control              28/30, 20/20  28/30, 20/20
   ===========================================  ============  ============

The worst setup path is the SRAM read path of a bank, +0.585 ns; the
multiplier path of the law conversion that bound release 1.1 placed
differently and no longer binds. The mutant survivors are 14 and 21, as in
release 1.1. Equivalence and the RTL comparison passed with the 117 spare
flops in the netlist, and the structure check passed with their open
outputs and tied inputs.

The own checks of ``make checks`` passed: lanes at 6 and 10, four states on
the RTL and the netlist, scan shift through the four chains (the spare
flops off them with their scan enable tied), the memory BIST on the final
netlist, current density (999,784 items, none over), the clock check, the
power report, pad currents (60.25 mA a rail at the typical corner), port
margins, the equivalence of the final netlist with the RTL, and the spare
check.
