.. ---------------------------------------------------------------------------
.. 020_completion_spi.rst   Working run of the frame count and SPI repair
.. ---------------------------------------------------------------------------

==============================================
Run 020: Frame Completion and SPI Input Budget
==============================================

This run laid out the chip again after two repairs, from an empty build
folder on the working tree: the RTL of commit 043a4e2 and the constraints
of commit 94df30c, with the layout flow of release 1.3 unchanged. It
judged the layout with sign-off's timing groups, wrote the sign-off
record with ``--record``, and made and simulated the stuck-at patterns of
the new netlist.

1. Causes and Fixes
===================

A frame whose 8,192 words had all left the law port was not counted when
an abort pulse fell in one of the two core cycles after the law_clk rising
edge that drives word 8191. The readout raised ``done`` one core cycle
after that edge, and its abort branch cleared it (abort in the first
cycle). The frame controller dropped ``readout_done`` while
``pipeline_abort`` was high (abort in the second cycle). FRAME_COUNT,
STATUS.FRAME_DONE and ``irq`` then missed a frame that the receiver held
whole. The readout now raises ``done`` in the cycle that ends at the
launching edge (STREAM, last word loaded, ``div_phase`` low), which an
abort in that same cycle still cancels together with the word, and the
controller counts ``readout_done`` whatever follows.

The SPI inputs ``spi_mosi`` and ``spi_cs_n`` had their 40% budget against
the rising edge of ``spi_clk``. A mode 0 host changes them on the falling
edge, so a host that uses its budget changes ``spi_mosi`` 5 ns before the
sampling edge, and release 1.3 needed 5.56 ns of setup at the pin at the
slow corner (a miss of about 0.56 ns). The input delays now name
``-clock_fall`` in the func and bist modes and in layout.

2. Unit Bench
=============

``make check-frame-completion`` runs frame control and the law readout
with handshake models of the other units and sweeps the abort pulse from
six core cycles before E1 (the core edge at which law_clk rises and drives
word 8191) to six after it. Its table on the repaired RTL::

    NOTE        -2  E-1..E0       8191     +0           0         -        -
    NOTE        -1  E0..E1        8191     +0           0         -        -
    NOTE         0  E1..E2        8192     +1           1      E1+1     E1+1
    NOTE         1  E2..E3        8192     +1           1      E1+1     E1+1
    NOTE  completion: frame_count steps at E1+1, frame_done is high from E1+1 to E1+2
    BENCH PASS frame_completion_tb

On the RTL before the repair it failed at positions 0 and 1 with "8192
words taken but the count stepped by 0", and frame_count stepped at E1+2.
``make check-frame-completion-selftest`` puts the old completion back in
copies of the two files and passes only on that failure. A probe bound
into the top-level bench by hand (not in the repository) showed
STATUS.FRAME_DONE set one cycle after FRAME_COUNT steps, and BIST_DONE set
at the 48,683rd ``core_clk`` edge after clock 48 of the CONTROL write that
starts the BIST, with ``busy`` falling at the same edge. Sign-off's bench,
coverage and mutant groups on the repaired RTL gave 14 of 14, 9 of 9 and
2 of 2 items, with the frame period of 262,310 cycles and the survivors 14
and 21 of release 1.3.

3. Layout
=========

Synthesis gave 67,036 cells (sign-off's count 67,001, against 66,949 at
1.3). The stages ran with release 1.3's settings and needed no change.

.. table:: Flow figures of run 020 (slow corner setup, worse corner hold)

   ==================  ==========  ==========  ===============
   Stage               WNS (ns)    Hold (ns)   Other
   ==================  ==========  ==========  ===============
   clock tree          +0.515      +0.050      placed 53.9%
   routed              +0.662      +0.048      132 gcell edges
   ECO, func           +0.219      +0.095      DRC 0
   ECO, shift          +6.328      +0.070      DRC 0
   hold trim           +6.328      +0.070      DRC 0
   ==================  ==========  ==========  ===============

The flow's own figures after the func round read the SPI input path
against the flow's constraints; sign-off's extraction read +0.282 ns on
it.

4. Sign-off Groups
==================

``signoff run --only slack,electrical,sdc,constrained,clocks`` passed
every item (slack 63 of 63). The worst setup path of the chip is now the
SPI input, at the slow corner::

     20.0000   45.0000 v input external delay
      0.8178   46.0640 v u_pad_spi_mosi/u_cell/p2c (sg13g2_IOPadIn)
      0.5985   46.7449 ^ hold16195/X (sg13g2_dlygate4sd3_1)
     ...
     49.4016   data required time
     -49.1193   data arrival time
      0.2823   slack (MET)

The four delay cells on it serve the shift mode's hold against the test
clock and cost 2.6 ns. The worst core path keeps +0.574 ns. Hold is
+0.081 ns at the fast corner. A run of every group with figures and
``--record`` (all but coverage, mutants, the structure and layout decks)
passed 16 groups and wrote ``runs/signoff.csv``. A first attempt to
record and judge the release bars in one run stopped at once with
"SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own".

.. table:: Run 020 against release 1.3 (run 018)

   ===========================================  ============  ============
   Figure                                       Run 018       Run 020
   ===========================================  ============  ============
   power in the peak window, typical            92.22 mW      91.87 mW
   setup slack, all modes and corners           +0.585 ns     +0.282 ns
   hold slack, all modes and corners            +0.081 ns     +0.081 ns
   SPI input setup at the pin, slow corner      5.56 ns       4.72 ns
   synthesized cells (sign-off's count)         66,949        67,001
   cell area (mm2)                              1.367         1.371
   wire length                                  4.184 m       4.229 m
   frame period at the bench                    262,310       262,310
   ===========================================  ============  ============

The SPI setup of run 018 is against a budget that counted from the rising
edge. With the falling edge it would have missed by about 0.56 ns.

5. Patterns
===========

``make patterns`` on the new final netlist gave 1,646 patterns, 98.23%
test and 95.21% fault coverage (sha256 cd9859919f0e0589...).
``make patterns-sim`` ran all of them serially with no mismatch, and
``make patterns-faults`` caught 24 of 24 planted faults. The first pattern
run failed because the machine had no SAT solver module ("No module named
'pysat'"); it passed once the package that CI installs was installed.

6. Not Run or Open
==================

- The whole sign-off with the release bars, the own checks, the SDF runs
  and the other per-layout targets are run 021's, from a clean checkout.
- The kit's extra DRC rules ran on this GDS in a run of their own (run
  021 record).
- The bench ``tests/unit/law_readout_tb.sv`` is run by no target. Its
  CORE_SKEW setting delays ``clk`` and ``div_phase`` by the same amount,
  which in one trial made the core flops see ``div_phase`` after it
  changed, so that setting may not test the phase it names.
