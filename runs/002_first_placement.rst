.. ---------------------------------------------------------------------------
.. 002_first_placement.rst   First placement on the plan's outline
.. ---------------------------------------------------------------------------

========================================
Run 002: First Placement, Plan Outline
========================================

The first full netlist (synthesized at 8.51 ns) was placed on the plan's
outline, a 1,940 um core and a 2,650 um die, with 60 um bank pin channels.

.. table:: Result

   ==============================  ==================
   Figure                          Value
   ==============================  ==================
   cells after the scan swap       81,393
   flops                           12,651
   utilization                     76.4%
   setup WNS / TNS, placed         -3.36 / -186.4 ns
   trial tree insertion / skew     3.33 / 1.08 ns
   hold WNS, trial tree            -2.36 ns (no repair)
   global route probe              90 edges over
   ==============================  ==================

The cells covered about 1.52 mm2 against the plan's 0.65 mm2, so the core
was far too small. The worst paths ended on lane CORDIC registers and in the
extractor's divider, and the placement ran without timing repair. The
floorplan check failed on utilization alone. Pads, keep-outs, macro
orientation, chains and routing layers passed.

Fixes taken into run 003: the outline derived from the measured area,
synthesis for a 6.0 ns period (run 001), timing-driven placement with slew,
fanout and setup repair, and buffered reset and scan-enable trees.
