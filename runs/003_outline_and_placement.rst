.. ---------------------------------------------------------------------------
.. 003_outline_and_placement.rst   Derived outline and placed timing
.. ---------------------------------------------------------------------------

=========================================
Run 003: Derived Outline and Placement
=========================================

The outline was derived from the area measured after the scan swap (1.285
mm2 of cells, 1.349 mm2 of macros), which gives a 2,230 um core and a 2,940
um die at 52.98%. Placement became timing driven, with repair of slew,
capacitance and fanout and then of setup.

The bank pin channels were tried at the plan's 60 um and at 80 um. The
global route probe (adjustments 0.65 on Metal2, 0.5 on Metal3, 0.15 above)
is compared in the table below.

.. table:: Global route probe by channel width

   ==========  ===========  ============
   Channel     Edges over   Tracks over
   ==========  ===========  ============
   60 um       891          1,759
   80 um       566          1,000
   ==========  ===========  ============

At 60 um the overflow sat at the inner mouths of the lower pin channels.
What is left at 80 um sits at the west mouth of the law bank's lower channel,
mostly the bank's read data, at 105% of the reduced capacity. 80 um is kept.

.. table:: Before and after

   ==================================  ============  ===============
   Figure                              Run 002       Run 003
   ==================================  ============  ===============
   utilization                         76.4%         53.7%
   setup WNS func, placed              -3.36 ns      +0.433 ns
   setup WNS bist, placed              n/a           +0.433 ns
   setup WNS func, trial tree          n/a           +0.405 ns
   trial tree insertion                3.33 ns       3.14 ns
   trial tree skew, all sinks          1.08 ns       0.93 ns
   trial tree skew, registers          0.81 ns       0.62 ns
   ==================================  ============  ===============

The worst path after the trial tree runs through two iterations of lane 0's
CORDIC (``stage_y[2][20]`` to ``stage_y[3][20]``, 30 cells). No RTL change is
needed for placed timing. The trial tree misses the 0.6 ns skew limit,
because the macro clock pins are early and the bank branches are not
balanced against the trunk. Hold is not repaired in the trial tree.
