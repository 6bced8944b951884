.. ---------------------------------------------------------------------------
.. design_review.rst   Faults found in the plan and their cover
.. ---------------------------------------------------------------------------

===========================
BEIGEL-FLP Design Review
===========================

1. Findings
===========

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second reading of the plan and the
requirements added cases S1 to S5, a reading of release 1.0 as a tapeout
hand-off added T1 to T4, and a review of the power plan of release 1.1
(BEIGEL-FLP Specification, section 14) added P1 to P5. A review of the
spare cell and revision plan of release 1.2 (section 15), by an engineer
who did not write it, measured on the first layout with spares, added E1
to E4. A review of the production test plan of release 1.3 (section 16),
by an engineer who did not write it, read against the requirements, the
constraints and the final netlist, with faults planted in copies of the
netlist, added D1 to D11. Each finding that held is listed in the
table below with its failing case, its severity, the fix and the test or run
that covers it.

.. table:: Review findings

   ===  ==================================================================  ========  ==========================================================  ================================================
   No.  Failing case                                                        Severity  Fix                                                         Cover
   ===  ==================================================================  ========  ==========================================================  ================================================
   R1   leg_unit scaled its leg by r/K, so the lanes minimized \|E-P\| +    high      both legs keep K, leg_unit multiplies by r alone,           physics check of the model on a flat surface
        (r/K)\|P-F\|. One delay was off by 420 ns on a flat surface                   law_convert removes K with 1/c and the LSB                  (Snell's law), workload laws against the model
   R2   spi_clk idles low, so a reset released through a spi_clk            high      serial logic held in reset while spi_cs_n is high and       bench run spi_reset
        synchronizer ate the first two clocks of the first transfer                   released by its falling edge
   R3   triggers accepted faster than the search let a fit overwrite an     high      a trigger is accepted only when a profile bank is free,     bench run fast_triggers
        unsearched profile bank                                                       busy shows it, a refused trigger sets TRIG_REFUSED
   R4   at LANES = 10 the last pass held elements 64 to 69, which read      medium    an element-valid bit travels with the element, invalid      chip frames at LANES 6 and 10 (check-lanes)  
        spare geometry words and overwrote minima 0 to 5                              lanes write nothing and stay out of the reference
   R5   an abort reset only the FIFO's read side, which corrupts the        medium    FIFO words carry the echo_first tag, the writer drains      bench run abort_capture
        FIFO or delivers the rest of the aborted frame as the next                    and discards until a tagged word, the abort closes the
                                                                                      window gate through a synchronized level
   R6   A_BIST_CLK and A_BIST_EN were untimed and unsequenced, and BIST     medium    one net drives A_CLK and A_BIST_CLK, A_BIST_EN changes      bist mode timing, bench run bist, BIST on the
        left the geometry table cleared                                               only while idle, the table is reloaded after BIST           final netlist
   R7   the insertion budget stopped at the core centre and reached         medium    a designed buf_16 trunk with bank branches, budgeted to     insertion and skew script on every clock tree
        3.37 ns to the law bank channels                                              the farthest sink at 2.9 ns                                 run
   R8   15 west and 18 east signals do not fit in the 13 pad slots below    medium    explicit slots, clocks and fast bits below the banks, the   floorplan check in CI (pin sides and slots),
        the banks                                                                     rest in front with a 60 um channel                          port timing at sign-off
   R9   the scan swap after sizing pushed utilization to 56 or 57%          medium    utilization measured after the scan swap, the outline       utilization check in CI
                                                                                      frozen from it
   R10  law_convert and the readout met on one law bank macro with no       low       the readout wins, law_convert stalls, a prefetch FIFO of    bench run workload (law_valid never drops in a
        winner                                                                        at least four words                                         frame)
   R11  the IR and EM budgets were stated at 1.2 V, and the top vias        low       1.6% at 1.08 V (17.3 mV), top via limits at 56%             sign-off ir, current density script
        were missing
   R12  per-macro halos left 20 um of a 60 um pin channel                   low       halos only on edges without pins                            floorplan check in CI (keep-outs)
   S1   scan capture cycles were timed in no mode, so hold between the      high      shift mode fixes only test_mode and leaves scan_en free,    shift mode timing at sign-off
        unbalanced echo and core trees in capture was never checked                   so capture paths between domains are timed at 50 ns
   S2   rst_n pulsed inside an SPI transfer released the bit counter in     high      latch spi_armed, cleared by rst_n and set only while        bench run spi_reset, unit bench of the control
        mid-transfer, so the remaining bits were decoded as a command                 spi_cs_n is high, holds the serial logic until the next     units
                                                                                      transfer
   S3   the window start never reached the echo time, so a 20 mm range      high      window start per element in geometry words 192 to 255,      reference model, workload laws against the model
        came out as 0.44 mm                                                           the extractor adds it to the peak position
   S4   14 adjacent 16 mA law outputs had no IO supply pad among them       medium    both east IO supply pairs placed among the law outputs,     floorplan check in CI (slots)
                                                                                      one beside law_clk, displaced data bits in front of the
                                                                                      law bank
   S5   the reference and sign of the relative delays were undefined        medium    exact formula: the element with the longest path is the     reference model, workload laws against the model
                                                                                      reference at 0, the others are delayed by the difference,
                                                                                      with rounding and saturation stated
   T1   the kit's extra rules and antenna deck were never run on the GDS:   high      pad straps drawn at most 25 um wide, close dense fill       sign-off drc with the extra rules, make
        run 008 held 226 fill space (MxFil.b) and 6 slit (Slt.c)                      squares thinned, the router's decap cells replaced by       check-antenna on the final GDS
        markers, and 6 antenna markers on a decap cell that the router                fill, extra rules in every sign-off run
        placed beside a diode
   T2   the timing models read the law port's hold 9.1 ns and the setup     high      models generated from flat figures: the law port against    views-ports fails on any figure better than
        of rst_n and trigger 1.6 and 2.1 ns better than flat timing                   law_clk, irq and busy with the clock latency, no arc on     flat timing, views-selftest
                                                                                      rst_n and trigger
   T3   power and drop were taken at the typical corner only, and the       medium    power at all three corners, drop and current density at     make power-corners
        fast corner draws 81 mA a rail against 72.5 mA                                the fast corner against the limits
   T4   the final netlist was never simulated with cell and wire delays     medium    SDF at the slow and fast corners from sign-off's            make timing-sim
                                                                                      parasitics, runs that fail on a timing check, an unknown
                                                                                      or a wrong result
   P1   the plan called a stuck-open gate invisible in every group, but in  low       section 14.3 says which stuck-open mutants are caught and   sign-off mutants of the gated RTL (run 012)
        G1, G3 and G4 it loads a register at a wrong edge (minima[0]                  that a G2 one is equivalent and survives
        follows lane 0's running minimum of element 8), while in G2 the
        macro output changes only after a read, so a G2 gate stuck open
        loads the same value
   P2   the plan said the other 241 law_convert registers load in every     low       section 14.5 counts them and gives their 0.85 mW as a       power breakdown of the next run
        cycle, but 133 of them (law word, address, counters, delay scale,             further reserve
        reference) load in 6% of cycles or fewer
   P3   the plan called the lanes' minimum registers mostly held, but the   low       section 14.5 keeps only the element and pass element        none kept, a count made for the review only
        19-bit running minimum loads in about half the cycles of a search             registers (84 of 631 a lane) as a reserve
        on the flat, curved and concave cases
   P4   the plan put the minima gates on the core clock so that the buffer  low       the reason is the insertion budget of one gate stage,       clock tree report of the layout trial
        keeps its entries while the search clock stops, but the search                since a gate on the search's gated clock would stand in
        clock runs until the last law is converted                                    series with it
   P5   the plan quoted sign-off's core power beside savings taken from a   low       the breakdown reads the Liberty that sign-off reads and     power-breakdown's check against sign-off's
        breakdown 1% higher than sign-off, which read the kit's newer cell            equals its 106.83 mW, the goal is sign-off's figure less    figure
        Liberty                                                                       the pads
   E1   the scan check stopped before its simulation with "117 cells scan   high      a flop of the spare plan may stay off the chains only       make check-scan on the final netlist (run 015),
        flops on no chain": the spare flops have a scan data pin and no               while its scan enable is on a tie-low net, any other scan   check-scan-selftest with an untied spare and a
        chain                                                                         flop off the chains still fails                             lost mission flop
   E2   the 150 um reach was a straight line to a group; along paths        low       section 15.1 states the measure and gives the path          make spare-check prints the straight-line figure
        around the SRAMs 3.6% of row points are over 150 um from a group              figures, section 15.2 budgets the clock wire of a used
        (197.5 um at most) and 10.6% from a spare flop, and a used flop's             flop (up to 40 fF)
        clock wire was not budgeted
   E3   the revision pairs were not side by side after legalization (bit    low       section 15.3 says within 10 um; make spare-check holds all  make spare-check on the final layout (run 015),
        1's pair had bit 2's tie-high between its cells, bits 6 and 7 were            16 cells, the value of every bit, an open other cell and    self-test with the other value and a split pair
        4.8 um apart) and were checked only before repair and routing                 the 10 um on the final layout
   E4   the spare picture drew the 256x32 macros 392.24 x 101.00 um, the    low       sizes read from the SRAM LEFs                               make spare-picture
        LEF gives 416.64 x 118.78 um
   D1   logic that reaches only the SRAMs' functional ports (1,203 cells),  high      AU with its own cause, section 16.9 lists what scan and     two faults planted in copies of the final
        A_CLK-only clock leaves, and the functional sides of the test                 BIST leave, and the production program ends with a          netlist (an A_ADDR[4] driver, an A_CLK-only
        muxes are tested by neither scan nor the BIST: a stuck A_ADDR[4]              functional test (table load and read-back, one frame)       leaf): BIST passed, the frame after it failed;
        driver left BIST_RESULT at 0 and broke every frame                                                                                        the functional test is not graded by fault
                                                                                                                                                  simulation
   D2   DC given by pin role would count SCE stuck at 1, a clock gate's     high      DC only where a fault simulation of shift cycles finds the  coverage report's DC rows by pin (no SCE stuck
        GATE or SCE and the scan_en tree at its shift value as detected,              fault, with the other inputs unknown, the rest are capture  at 1 among them), a planted SCE stuck-at-1 fault
        although the shift is unchanged (SCE of law_valid_out at 1 passed             targets                                                     in make patterns-faults
        the scan check)
   D3   UC by "pins tied to that value" could take in the pins that         medium    UC only where a tie cell holds the pin, a fault hidden      coverage report's UC rows by cause
        test_mode holds, and the conditions of UR were not stated                     only by test_mode is AU, no fault is classed UR
   D4   the inputs' values during the shift were not given: with the SPI    low       section 16.1 gives them (the last forced values), the       class of that fault in the fault list (DT by the
        reset bypass stuck, the serial flops' reset follows spi_cs_n                  generator takes them as unknown in the shift                chain pattern, whose forced values hold spi_cs_n
                                                                                                                                                  high)
   D5   the chain list numbers the lockup latches, so "position p"          low       positions count flops only, section 16.2 says so            the generator's trace of each chain against the
        differed from the flop count by up to two                                                                                                 chain list, in every make patterns
   D6   no chain pattern came before the capture patterns, so a broken      low       pattern 0 is a chain pattern (0011 load, no capture)        make patterns-sim
        chain showed only inside capture unloads
   D7   law_clk carries core_clk in test mode and is not strobed            low       listed in section 16.9, open                                none
   D8   the SRAMs make random accesses at every shift edge, which the plan  low       section 16.1 states it, the shift power takes the macros'   make test-power
        did not say                                                                   accesses from the patterns' own simulation
   D9   the plan called the spare flops X sources, had the BIST compare     low       section 16.4 corrected                                      none
        the SRAM outputs, and had rst_n fall with the clock low
   D10  the BIST cycle count was given as about 48,600 and about 48,700     low       section 8 gives 48,683 cycles from the starting write to    make check-bist-netlist
                                                                                      BIST_DONE
   D11  a metal revision that uses a spare flop adds a register off the     low       section 16.10: the chains are traced again and the          the generator's chain trace
        chains                                                                        patterns made again after a revision
   ===  ==================================================================  ========  ==========================================================  ================================================

The formula of S5 is the one this specification fixes. It still has to be
agreed with the owner of the beamformer FPGA, and that agreement is not
recorded here.
