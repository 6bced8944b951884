.. ---------------------------------------------------------------------------
.. integration.rst   Notes for the board and system integrator
.. ---------------------------------------------------------------------------

============================
BEIGEL-FLP Integration Notes
============================

1. Design
=========

BEIGEL-FLP is the focal-law processor of a phased-array ultrasonic flaw
detector. It takes the echo windows of 64 elements from the receive front end
on a 12-bit port clocked by ``echo_clk``, and sends the 128 focal laws of 64
delays of each frame to the beamformer FPGA on a 16-bit port with the
forwarded clock ``law_clk``. A host configures it over SPI. The chip is one
flat IHP SG13G2 die of 2,940 um by 2,940 um with a ring of 68 pads, and its
core runs on ``core_clk`` at 117.5 MHz (8.51 ns).

The ports, protocols and registers are specified in the BEIGEL-FLP Interface
Specification, and the pad order in the BEIGEL-FLP Pinout. The figures in
these notes come from run 021, the release run of version 1.4 (BEIGEL-FLP
Run 021 record), at the slow (1.08 V, 125 °C), typical (1.20 V, 25 °C) and
fast (1.32 V, -40 °C) corners, unless a section names another source. Run
021 built the chip from a clean checkout of the tag ``v1.4`` with an empty
build folder and ran the sign-off command on it with its release bars. The
pad currents and the port margins were read from the sign-off outputs by
the project's own checks.

Version 1.4 has a new layout and two repairs. A frame whose 8,192 words
have all left the law port is counted even when an abort follows the
``law_clk`` rising edge that drives its last word. FRAME_COUNT steps one
``core_clk`` cycle after that edge, and STATUS.FRAME_DONE is set two
cycles after it (BEIGEL-FLP Interface Specification, section 6). The input
budget of ``spi_mosi`` and ``spi_cs_n`` counts from the falling edge of
``spi_clk``, on which a mode 0 host changes them (section 5). The frame
period is unchanged. Version 1.1 differs from 1.0.1 in clock gates that
lower the core's power (BEIGEL-FLP Specification, section 14), not in
function, pinout or timing budgets. Version 1.2 adds spare cells and a
revision code (section 8), and version 1.3 the production test of section
6. The final database of run 021 is identical (md5 4797dd9706b5) to that of
run 020, the working run on the same commits (BEIGEL-FLP Run 020 record).
The kit's extra DRC rules ran on the same GDS in a run of their own (run
021 record).

2. Supplies and Pads
====================

2.1 Supplies
------------

The chip has the two supplies listed below. The ranges are those of the cell
and pad views that sign-off used at its three corners.

.. table:: Supplies

   ===============  ======  =======  =================  ===============================
   Supply           Pads    Nominal  Signed-off range   Feeds
   ===============  ======  =======  =================  ===============================
   VDD, VSS         5, 5    1.20 V   1.08 V to 1.32 V   core logic and SRAM macros
   IOVDD, IOVSS     7, 7    3.3 V    3.0 V to 3.6 V     pad drivers and receivers
   ===============  ======  =======  =================  ===============================

The core supply reaches the core grid through a ring on TopMetal1 and
TopMetal2 (BEIGEL-FLP Specification, section 11). The IO supply runs in the
pad ring by abutment, which joins the seven IOVDD pads and the seven IOVSS
pads. The chip has no power-on reset circuit. No order of the two supplies at
power-up was specified or checked.

2.2 Core supply current
-----------------------

The figures of this section come from run 021, the release run of version
1.4 (BEIGEL-FLP Run 021 record). Sign-off measured 91.87 mW in the peak
window of the sustained workload, the 40 us after its third trigger, in
which a search, the readout of the frame before it and the capture of the
frame after it all run. The core logic and macros draw 71.98 mW of it, and
the pads 19.89 mW. Release 1.0.1 drew 106.83 mW, 86.95 mW of it in the core.
The same window was analysed at the slow and fast corners by ``make
power-corners``, each in a run of the sign-off command's power and grid
checks alone, with the same activity. The supply currents of the three
corners are listed below.

.. table:: Core supply in the peak window by corner

   ================================  ===============  ===============  ===============
   Figure                            slow, 1.08 V     typ, 1.20 V      fast, 1.32 V
   ================================  ===============  ===============  ===============
   power, whole chip                 75.34 mW         91.87 mW         112.63 mW
   core cells and macros             58.99 mW         71.98 mW         88.76 mW
   of it in the SRAM macros          3.62 mW          4.34 mW          6.13 mW
   of it in the clock network        13.61 mW         17.03 mW         21.13 mW
   pads                              16.35 mW         19.89 mW         23.86 mW
   current of each core rail         54.6 mA          60.0 mA          67.2 mA
   worst static drop                 0.39% (4.26 mV)  0.39% (4.68 mV)  0.39% (5.20 mV)
   ================================  ===============  ===============  ===============

The fast corner draws the most core current, 67.2 mA a rail at the peak
(81.0 mA in release 1.0.1) and 84.1 mA at 1.25 times it. Over a whole
frame the core of release 1.1 drew 69.24 mW at the typical corner, 57.7 mA
a rail, and between frames 10.03 mW, 8.4 mA a rail (run 013's power
breakdown, on the layout before the spare cells). The breakdown by window
was not made again for releases 1.2 to 1.4, and never at the other corners.
The static grid analysis of sign-off feeds the core grid at the ten pads.
The current that it finds at each pad connection is listed below for the
three corners.

.. table:: Core supply pads in the peak window

   ===  =====  ===  =====================================  ======  ======  ======
   Pin  Edge   Net  Pad instance                           slow    typ     fast
                                                           (mA)    (mA)    (mA)
   ===  =====  ===  =====================================  ======  ======  ======
   8    south  VDD  ``g_pad_vdd[0].u_pad/g_vdd.u_cell``    21.90   24.05   26.84
   9    south  VSS  ``g_pad_vss[0].u_pad/g_vss.u_cell``    20.35   22.34   24.94
   36   east   VDD  ``g_pad_vdd[1].u_pad/g_vdd.u_cell``    10.19   11.19   12.52
   37   east   VSS  ``g_pad_vss[1].u_pad/g_vss.u_cell``    10.49   11.52   12.90
   44   north  VSS  ``g_pad_vss[2].u_pad/g_vss.u_cell``    6.03    6.61    7.42
   45   north  VDD  ``g_pad_vdd[2].u_pad/g_vdd.u_cell``    7.77    8.52    9.56
   46   north  VSS  ``g_pad_vss[3].u_pad/g_vss.u_cell``    6.59    7.24    8.19
   47   north  VDD  ``g_pad_vdd[3].u_pad/g_vdd.u_cell``    7.26    7.98    9.04
   52   west   VDD  ``g_pad_vdd[4].u_pad/g_vdd.u_cell``    7.50    8.24    9.28
   53   west   VSS  ``g_pad_vss[4].u_pad/g_vss.u_cell``    11.17   12.27   13.80
   ===  =====  ===  =====================================  ======  ======  ======

A pad's current is the current that leaves its bond pad, summed over the
grid resistors on every layer that cross the pad's edge. The five pads of
each net add up to its rail current. The split is uneven and the same at
every corner: the south pads, nearest the geometry table and the search
logic, carry 37% to 40% of their net's current, and each of the others 11%
to 21%. The specification's estimate of 22 mA for each VDD pad
(BEIGEL-FLP Specification, section 11) assumed an even split. The
specification sets its grid limits at 1.25 times the peak workload, and at
that scale the south VDD pad carries 33.6 mA at the fast corner (40.3 mA
in release 1.0.1). All pad connections stay within the specification's
current density limit. The worst is a single TopVia2 cut between a VSS pad
connection and the ring, at 29.1% of the LEF limit at the fast corner and
36.4% at 1.25 times (BEIGEL-FLP Power Integrity, section 4).

Glitch power is left out, because the switching activity comes from a
simulation without cell delays. The grid analysis is static, with ideal
supplies at the pads, and leaves out the current of the pad cells. No
dynamic drop was computed.

2.3 IO supply current
---------------------

The IOVDD pads stand at pins 2, 14, 24, 32, 43, 49 and 54, and the IOVSS pads
at pins 3, 15, 25, 33, 42, 48 and 55. Sign-off did not analyse the IO supply,
because it feeds no logic cell or macro. The pad power of 19.89 mW in the
peak window is nearly all in the 18 law port outputs (19.83 mW, of which
7.27 mW is in ``law_clk``). Taken as IO supply current at 3.3 V, it is an
average of about 6.0 mA, or 0.86 mA for each IOVDD pad. This is an estimate.
The current peaks of outputs switching together were not analysed. The east
edge places two IO supply pairs among the law outputs to hold them down
(BEIGEL-FLP Pinout, section 2).

2.4 Signal pads
---------------

The 44 signal pads are of the two kinds listed below. Their order is given in
the BEIGEL-FLP Pinout, section 1, and matches the placed pads of run 021.

.. table:: Signal pads

   ===================  =====  ============================================  ======================
   Pad cell             Count  Ports                                         Timed with
   ===================  =====  ============================================  ======================
   sg13g2_IOPadIn       23     echo_clk, echo_data, echo_valid, echo_first,  driver sg13g2_buf_4
                               core_clk, rst_n, trigger, spi_clk, spi_cs_n,
                               spi_mosi, test_mode, scan_en
   sg13g2_IOPadOut16mA  21     law_clk, law_data, law_valid, spi_miso, irq,  10 pF load
                               busy
   ===================  =====  ============================================  ======================

Each output was timed, and its power computed, with a board load of 10 pF at
its pin. Each input was timed as driven by the kit cell ``sg13g2_buf_4``.
The Liberty views of the output pad give a maximum load of 2.10 pF (slow),
4.21 pF (typical) and 6.50 pF (fast), below the board load. Their delay
tables reach 15 pF, and the 10 pF figures are read inside them. Sign-off
held these 21 pins to the table range and did not judge their slew. At 10 pF
an output edge takes 3.75 ns at the slow corner, 2.45 ns at the typical
corner and 1.73 ns at the fast corner.

3. Power-up and Reset
=====================

``rst_n`` is asserted asynchronously in all domains and needs no clock. Its
release passes a two-stage synchronizer in the core, echo and law domains,
and each of these domains leaves reset only on edges of its clock. The echo
domain, for one, stays in reset until ``echo_clk`` has given two rising
edges. The domains and their state in reset are listed below.

.. table:: Reset by domain

   ======  ===========  =====================================  ====================================================
   Domain  Clock        Released after rst_n rises at          State while in reset
   ======  ===========  =====================================  ====================================================
   core    core_clk     the second core_clk rising edge        every register at its reset value, busy high, irq
                                                               low, both profile banks free, BIST idle
   echo    echo_clk     the second echo_clk rising edge        input registers clear, window gate closed, FIFO
                                                               empty
   law     law_div_clk  the second law_div_clk rising edge,    law_valid low, law_data 0, law_clk low
                        about five core_clk cycles later
   SPI     spi_clk      with rst_n, no synchronizer            request registers clear, serial logic held,
                                                               spi_miso 0
   ======  ===========  =====================================  ====================================================

The SPI serial logic is also held while ``spi_cs_n`` is high, and while the
latch ``spi_armed`` is clear. The latch is cleared while ``rst_n`` is low and
set again only while ``spi_cs_n`` is high. A transfer cut by a reset is
therefore ignored to its end (BEIGEL-FLP Interface Specification, section
5.2). The trigger synchronizer resets to 1, and a trigger held high through
reset gives no edge. ``busy`` stays high after reset until CONTROL.RUN is
written. The SRAM contents are kept through reset and are undefined after
power-up.

In functional mode the law clock divider is reset with the core. ``law_clk``
is therefore held low while ``rst_n`` is low, and its first rising edge comes
about three ``core_clk`` cycles after ``rst_n`` rises. An assertion of
``rst_n`` while ``law_clk`` is high ends that high phase early. In test mode
``law_clk`` follows ``core_clk``, in reset too, as the BEIGEL-FLP Interface
Specification, section 3, states.

``rst_n`` must be low for at least 20 ns. The benches hold it low for 20
``core_clk`` cycles, and the scan test for 10, so pulses shorter than 10
cycles were not simulated.

3.1 First access after reset
----------------------------

A transfer may start in the first ``spi_clk`` period after ``rst_n`` rises
(BEIGEL-FLP Interface Specification, section 5.2). The benches bring the chip
up with the steps below, which the gate-level runs of the final netlist
passed.

1. Hold ``rst_n`` low with ``core_clk`` running, then release it.
2. Read ID (0x00), which returns 0xBE16_0001, and STATUS (0x02), which
   returns 0x0000_0001 (BUSY set).
3. Write VELOCITY_RATIO, RANGE_SCALE, DELAY_SCALE and IRQ_ENABLE where their
   reset values do not fit, and set CONTROL.RUN.
4. Run the memory BIST if it is wanted (section 7). It comes before the
   table is loaded, because it leaves all macros at zero.
5. Load the 256 words of the geometry table at SPI addresses 0x100 to 0x1FF
   before the first trigger.

``busy`` falls once RUN is set and the pipeline can take a frame. The host
should change the table only while no frame is in the pipeline (BEIGEL-FLP
Interface Specification, section 7).

4. Clocks
=========

The clocks are listed below with the mean arrival of each at its registers,
from its pin at the slow corner, as sign-off measured it in run 021. For
``echo_clk``, ``spi_clk`` and ``law_div_clk`` the mean is taken over the
registers of their ports.

.. table:: Clocks

   ===========  ===================================  ====  ========  ===========  ===========  ============
   Clock        Source                               Pin   Period    Frequency    Setup unc.   Mean arrival
   ===========  ===================================  ====  ========  ===========  ===========  ============
   core_clk     board                                1     8.51 ns   117.5 MHz    0.256 ns     2.51 ns
   echo_clk     front end, forwarded with the data   62    10.0 ns   100 MHz      0.300 ns     1.82 ns
   spi_clk      SPI host, only during transfers      10    50 ns     20 MHz max.  1.500 ns     1.34 ns
   law_div_clk  core_clk divided by two in the chip  none  17.02 ns  58.75 MHz    0.511 ns     4.93 ns
   law_clk      law_div_clk forwarded to its pad     26    17.02 ns  58.75 MHz    0.511 ns     output
   ===========  ===================================  ====  ========  ===========  ===========  ============

``core_clk``, ``echo_clk`` and ``spi_clk`` are asynchronous to each other
and need no phase relation. Samples cross from ``echo_clk`` through a FIFO
with Gray-coded pointers, and register accesses from ``spi_clk`` through a
synchronized toggle handshake (BEIGEL-FLP Specification, section 6).
``law_div_clk`` is derived from ``core_clk``. ``law_clk`` is the clock root
of the law domain taken to its pad, and the law port registers and the pad
see the same edge. ``spi_clk`` idles low (SPI mode 0). The constraints take
each input clock at a 50% duty cycle, with a hold uncertainty of 50 ps.

The core was signed off at 117.5 MHz only. In run 021 the setup slack is
+0.282 ns at the slow corner, on the ``spi_mosi`` input (section 5), and the
worst path inside the core keeps +0.574 ns. The project's clock check
measured the ``core_clk`` tree of the final database over its 9,982 sinks,
the 22 macro clock pins included. The latest sink is 2.498 ns from the pad
pin, within the specification's limit of 3.5 ns, and the skew over all sinks
is 0.319 ns against the limit of 0.6 ns (1.629 and 0.252 ns at the typical
corner, 1.133 and 0.215 ns at the fast one). Sign-off timing uses the
propagated tree and meets setup and hold with it.

With ``test_mode`` high, ``core_clk`` clocks all domains through the clock
muxes, and ``echo_clk`` and ``spi_clk`` are not used.

5. Port Timing at the Pins
==========================

Each port budget counts from the clock edge at its pin. The budgets and the
worst margin that sign-off found on each in any corner are listed below,
from the func mode of run 021. The bist mode gives the same figures. The SPI
inputs' budget counts from the falling edge of ``spi_clk``, on which a mode
0 host changes them, and the setup margin of ``spi_mosi`` is the smallest of
the chip.

.. table:: Port budgets and margins

   =================================  ========  =====================================  ===================  ==================
   Ports                              Clock     Budget at the pins                     Setup margin         Hold margin
   =================================  ========  =====================================  ===================  ==================
   echo_data, echo_valid, echo_first  echo_clk  inputs change 1.0 ns to 4.5 ns after   +1.934 ns (slow)     +1.581 ns (fast)
                                                the rising edge
   law_data, law_valid                law_clk   receiver setup 7.7 ns, hold 0 ns       +5.546 ns (slow)     +0.388 ns (fast)
   spi_mosi                           spi_clk   inputs change 0 ns to 20 ns after the  +0.282 ns (slow)     +25.718 ns (fast)
                                                falling edge
   spi_cs_n                           spi_clk   as spi_mosi                            +2.390 ns (slow),    +25.133 ns (fast),
                                                                                       recovery             removal
   spi_miso                           spi_clk   host setup 20 ns, hold 0 ns            +21.531 ns (slow)    +2.169 ns (fast)
   rst_n, trigger                     none      8.51 ns from the pin to the register   +3.121 ns (slow)     not timed
   irq, busy                          none      8.51 ns from the register to the pin   +2.609 ns (slow)     not timed
   =================================  ========  =====================================  ===================  ==================

The margins give the requirements at the pins below. They are derived from
the budgets and margins, with the clock uncertainty of section 4 included,
and were not timed separately.

.. table:: Requirements at the pins

   =================================  ==================================================================
   Ports                              Requirement against the rising clock edge at the pins
   =================================  ==================================================================
   echo_data, echo_valid, echo_first  setup 3.57 ns, hold -0.58 ns
   spi_mosi                           setup 4.72 ns, hold -0.72 ns
   spi_cs_n                           falls at least 2.61 ns before the first rising edge of spi_clk
   law_data, law_valid                change from 0.44 ns to 3.26 ns after law_clk rises
   spi_miso                           changes from 2.22 ns to 6.97 ns after spi_clk rises
   =================================  ==================================================================

A receiver that samples the law port on the next rising edge of ``law_clk``
thus has 13.76 ns of setup and 0.44 ns of hold at the pins. Board skew
between ``law_clk`` and the data lines adds to these figures and was not
analysed. ``rst_n`` and ``trigger`` pass synchronizers, and ``trigger`` must
be high for at least 20 ns and low for at least 20 ns (BEIGEL-FLP Interface
Specification, section 4). ``irq`` and ``busy`` are registered in
``core_clk`` and must be synchronized by the receiver.

The outputs that follow ``core_clk`` change at the times below after its
rising edge at the pin, clock latency included, with the constraints'
driver on ``core_clk`` and 10 pF on each output. The times are flat timing
of run 021's final database, the earliest and latest of either edge of
each output. ``law_clk`` falls after the rising edge of ``core_clk`` that
ends its high phase.

.. table:: Times after the rising edge of core_clk at the pins

   ===================  ===============================  ===============================
   Ports                Earliest, fast corner            Latest, slow corner
   ===================  ===============================  ===============================
   law_clk              3.14 ns                          9.20 ns
   irq, busy            2.78 ns                          8.53 ns
   ===================  ===============================  ===============================

The hand-off timing models hold every port figure of this section as flat
timing gives it or worse (BEIGEL-FLP Hand-off Views, section 3). The law
data have arcs from the ``law_clk`` pin and give the requirements above,
10 ps wider. A board that times the models must put a clock divided by two
from ``core_clk`` on the model's ``law_clk`` pin, as the func constraints
put ``law_div_clk`` on the clock mux output, and should not derate the
model, whose delays hold the chip's derates. ``irq`` and ``busy`` have arcs
from ``core_clk`` with its latency in them, so the 8.51 ns bound of the table
above, which leaves the latency out, reads about one latency short through
the models. ``rst_n`` and ``trigger`` have no arc.

6. Test Mode and Scan
=====================

``test_mode`` and ``scan_en`` must be 0 in operation. With ``test_mode``
high, ``core_clk`` clocks all domains, the resets come straight from
``rst_n``, ``echo_data[3:0]`` are the scan inputs and ``law_data[3:0]`` the
scan outputs, and the ``law_clk`` pin carries ``core_clk``. Sign-off treats
``test_mode`` as static, and it must change only while the clocks are
stopped. The clock gates take ``scan_en`` on their test enable, which keeps
the gated clocks running while the chains shift. Every pin keeps its pad
direction in test mode.

6.1 Scan chains
---------------

The four chains are listed below, from the chain list of the scan stage.
A lockup latch joins chain sections on different clock trees. It adds no
shift cycle, so a chain of n flops needs n shifts.

.. table:: Scan chains

   =====  ============  ============  =====  ==============
   Chain  Scan input    Scan output   Flops  Lockup latches
   =====  ============  ============  =====  ==============
   0      echo_data[0]  law_data[0]   2,632  2
   1      echo_data[1]  law_data[1]   2,632  0
   2      echo_data[2]  law_data[2]   2,632  0
   3      echo_data[3]  law_data[3]   2,633  1
   =====  ============  ============  =====  ==============

6.2 Tester set-up
-----------------

The tester holds the pins as listed below, with a cycle of 50 ns (20 MHz).
Where ``core_clk`` pulses in a cycle, it rises at 0 ns and falls at 25 ns.
Inputs change at 5 ns and outputs are strobed at 45 ns, inside the shift
mode's budgets of 0 ns to 10 ns after the rising edge for inputs and 10 ns
of setup for outputs.

.. table:: Pins in test mode

   ==================  ============  ============  ============
   Pin                 Shift         Capture       Reset
   ==================  ============  ============  ============
   test_mode           1             1             1
   scan_en             1             0             1
   core_clk            20 MHz        one pulse     stopped
   rst_n               1             1             low pulse
   echo_clk, spi_clk   0             0             0
   echo_data[3:0]      scan inputs   pattern       pattern
   law_data[3:0]       scan outputs  strobed       not strobed
   other inputs        held          pattern       pattern
   other outputs       not strobed   strobed       not strobed
   ==================  ============  ============  ============

The test is applied in the order below (BEIGEL-FLP Specification, section
16.2).

1. Set ``test_mode`` to 1 while the clocks are stopped, with ``echo_clk``
   and ``spi_clk`` at 0, ``spi_cs_n`` at 1 and the other inputs at 0.
2. Set ``scan_en`` to 1 and hold ``rst_n`` low for four cycles with
   ``core_clk`` pulsing, then release it for two more.
3. Apply the patterns in file order. Each takes 2,634 cycles: 2,633 shift
   cycles that load it while the previous pattern's unload is strobed, and
   one cycle in which a capture pattern drops ``scan_en`` and strobes the
   outputs, a reset pattern pulses ``rst_n`` with the clock stopped, and
   the chain pattern only stops the clock.
4. Shift the last unload out in 2,633 more cycles.

``rst_n`` must stay high except in a reset pattern, because in test mode it
resets the flops directly. The shift mode's worst margins in run 021 were
+8.111 ns of setup (slow corner, ``rst_n`` recovery) and +0.081 ns of hold
(fast corner, from the echo FIFO's read pointer to the first stage of its
synchronizer).

6.3 Patterns and coverage
-------------------------

The stuck-at patterns are made by ``make patterns`` from the netlist of the
final layout, at a fixed seed and 8 threads, in about two and a half minutes
(BEIGEL-FLP Specification, section 16). The set is not kept in the
repository. Its checksum and coverage are listed below, and the release run
rebuilds the same file.

.. table:: Pattern set of release 1.4

   ==============================  ==================================================================
   Figure                          Value
   ==============================  ==================================================================
   pattern file                    ``build/atpg/patterns.pat``, 1,646 patterns (1 chain, 1 reset,
                                   1,644 capture)
   sha256                          cd9859919f0e0589cf2ba8ccc6834d1840608a36df2895b2031917d623a1a33f
   faults                          555,212 on 277,606 cell pins, 392,880 after collapsing
   test coverage                   98.23%, detected over all faults less those untestable by
                                   construction
   fault coverage                  95.21%, detected over all faults
   shift cycles                    2,633 a pattern, 2,634 with its last cycle
   tester cycles                   4,338,203 (216.9 ms at 20 MHz)
   ==============================  ==================================================================

The coverage report (``build/atpg/coverage.txt``) counts each fault class
by unit and cause. Of the 6,735 undetected faults, 3,428 reach only the
SRAMs' functional inputs and most of the rest lie behind the SRAM outputs,
which the patterns take as unknown, or on the functional side of the test
muxes. The logic that neither the patterns nor the memory BIST test is
listed in the BEIGEL-FLP Specification, section 16.9. The production
program therefore ends with a functional test after the BIST (section 7):
the geometry table is loaded and read back over SPI, and one frame of a
stored case is run and its 8,192 law words compared.

6.4 Test program and tester time
---------------------------------

The production program, its clocks and its tester time are listed below.
The scan patterns run at the shift period of 50 ns. The memory BIST runs
in the functional mode and takes 48,683 ``core_clk`` cycles from the
write that starts it to BIST_DONE (BEIGEL-FLP Specification, section 8),
which is 0.414 ms at 8.51 ns and 2.43 ms where the tester gives ``core_clk`` at
20 MHz only. The functional frame needs ``core_clk`` at 117.5 MHz to meet
its frame time, but its laws are the same at a lower clock.

.. table:: Production program

   ===  =================================  ===============  ==========================================
   No.  Step                               Clock            Time
   ===  =================================  ===============  ==========================================
   1    scan patterns (``make patterns``)  20 MHz           216.9 ms, 4,338,203 cycles
   2    memory BIST over SPI (section 7)   8.51 ns          0.414 ms, 48,683 cycles, and SPI accesses
   3    table load and read-back, one      8.51 ns          one frame (2.232 ms a frame sustained),
        frame compared                                      and 256 table words over SPI each way,
                                                            not timed here
   ===  =================================  ===============  ==========================================

6.5 Supply in the test modes
----------------------------

The test modes draw less than the functional peak. The figures below are
at the fast corner, which draws the most, from ``make test-power`` in run
021. The BEIGEL-FLP Specification, section 16.12, gives all three corners.
The shift window loads pattern 1150 at 20 MHz with the clock gates open,
the capture window is the single cycle of its capture edge, which changes
the most flops of the set (3,244), and the bist window is the March of one
512x64 macro (macro 7). Drop and current density are taken at 1.25 times
each window's power.

.. table:: Core supply in the test modes, fast corner

   ==================  ===========  ===========  ==============  ==============
   Window              Core power   Pads         Drop, 1.25x     Density, 1.25x
   ==================  ===========  ===========  ==============  ==============
   shift               48.94 mW     15.90 mW     2.90 mV         16.5%
   capture cycle       45.39 mW     16.34 mW     2.87 mV         15.9%
   bist                40.65 mW     8.75 mW      2.20 mV         15.0%
   functional peak     88.76 mW     23.86 mW     6.51 mV         36.4%
   ==================  ===========  ===========  ==============  ==============

The limits are 2% of 1.08 V (21.6 mV) and 70% of the LEF limit. The drop
is static, and the current of the capture edge itself is not analysed.
In the shift the SRAMs make an access at every edge, which is in these
figures.

7. Memory BIST
==============

The BIST sequencer runs March C- through the BIST port of each of the 11
SRAM macros at speed, one macro at a time in index order. It runs in
functional mode and is started over SPI. While it runs, a trigger is refused
and ``busy`` is high, CONTROL.ABORT has no effect, and a geometry table
access is answered at once with the write dropped and 0 read. All macros
hold zeros afterwards. The registers and bits that it uses are listed
below.

.. table:: BIST registers

   ===========  ====  ======  ===================================================
   Register     Addr  Bits    Use
   ===========  ====  ======  ===================================================
   CONTROL      0x01  [2]     BIST_START, write 1 to start, reads 0
   CONTROL      0x01  [0]     RUN, written by the same write
   STATUS       0x02  [3]     BIST_DONE, sticky, cleared by writing 1
   STATUS       0x02  [4]     BIST_REFUSED, sticky, cleared by writing 1
   STATUS       0x02  [8]     BIST_RUNNING, live
   IRQ_ENABLE   0x03  [3]     irq on BIST_DONE
   IRQ_ENABLE   0x03  [4]     irq on BIST_REFUSED
   BIST_RESULT  0x08  [10:0]  fail flag of each macro, loaded when the BIST ends
   ===========  ====  ======  ===================================================

The test is run and read as follows.

1. Wait until no frame is in the pipeline, that is until the last frame has
   left the law port. Then write CONTROL with BIST_START set. The same write
   sets RUN from bit 0, so 0x0000_0005 keeps the chip running and
   0x0000_0004 stops it.
2. STATUS.BIST_RUNNING is set while the test runs. If a frame was still in
   the pipeline, the test does not start and STATUS.BIST_REFUSED is set.
3. Wait for STATUS.BIST_DONE, or for ``irq`` with IRQ_ENABLE[3] set, which
   follows it by one ``core_clk`` cycle. The test takes 48,683 ``core_clk``
   cycles (0.414 ms), as the BEIGEL-FLP Specification, section 8, gives.
4. Read BIST_RESULT. A value of 0 means that all macros passed, and a set
   bit names a failed macro (table below).
5. Clear STATUS.BIST_DONE by writing 0x0000_0008 to STATUS, and load the
   geometry table again.

BIST_RESULT also reads 0 before any BIST has run, and it counts as a pass
only after BIST_DONE. Its bits follow the macro index of the BEIGEL-FLP
Specification, section 5, as listed below.

.. table:: BIST_RESULT bits

   =======  ==============  =================================================  ===============================
   Bits     Memory          Macro instances                                    Macro
   =======  ==============  =================================================  ===============================
   0 to 3   capture bank    ``u_core/u_capture_bank/g_macro[0]`` to ``[3]``    RM_IHPSG13_1P_512x64_c2_bm_bist
   4        profile bank 0  ``u_core/u_profile0``                              RM_IHPSG13_1P_256x32_c2_bm_bist
   5        profile bank 1  ``u_core/u_profile1``                              RM_IHPSG13_1P_256x32_c2_bm_bist
   6        geometry table  ``u_core/u_geometry``                              RM_IHPSG13_1P_256x32_c2_bm_bist
   7 to 10  law bank        ``u_core/u_law_bank/g_macro[0]`` to ``[3]``        RM_IHPSG13_1P_512x64_c2_bm_bist
   =======  ==============  =================================================  ===============================

The memory models of the kit do not read back wrong data. The BIST runs of
run 021 therefore show the sequencing and the result path, not a detected
fault. The fail flag was shown in run 008, the release run of 1.0, on its
final netlist with one BIST data input of the geometry table macro tied
low, which set bit 6. This self-test was not run again on the later
layouts. The power drawn during the BIST is given in the BEIGEL-FLP
Specification, section 16.12.

8. Spare Cells and Metal Revisions
==================================

From release 1.2 the core holds 117 groups of spare cells, fixed in the
rows before placement so that every row point lies within 150 um of a
group (``doc/spares.png``). Each group contains two NAND, two NOR and two
inverters, an AND-OR and an OR-AND gate, a multiplexer, an XOR, a buffer,
a delay cell and a scan flop with reset (``sg13g2_sdfrbpq_1``), 1,521 spare
gates and flops in all. Every input is tied low by one of the group's five
tie cells, and every output is open. The groups are named
``spare_g000`` to ``spare_g116``, and each cell adds its kind, for example
``spare_g038_mux2``. Their places are listed in the flow's spare plan.

The low byte of the ID register is the revision code, 0x01 in releases 1.2
to 1.4. Each bit has a tie-high and a tie-low cell within 10 um of each
other, and the bit's gate is joined to one of them, so a metal revision can
change the code by moving that wire.

A late fix is made as a metal-only ECO on the released database. The fix
is written as a patch to a copy of the RTL and as an edit list, which joins
spare pins to existing nets and moves revision bits. The ECO flow applies
the list to the released layout without adding, moving, removing or
resizing a cell, routes the touched nets again, fills the metal layers
again and takes every layer below Metal1 from the released GDS. Timing
repair is limited to rerouting and to further spare buffers or delay cells
named in the list. The result is judged by sign-off's frozen check against
the released layout (base layers, pins and outline kept), equivalence and
the RTL comparison against the patched RTL, DRC, LVS and slack, and by an
XOR of every layer below Metal1 against the released GDS. A used spare
flop takes its clock from the nearest net of its domain and its reset
from the local reset net; it is not on a scan chain, so its logic is not
covered by scan test. ``eco/trial`` holds a trial change made this way
(``make eco-trial``, ``make eco-trial-signoff``).

9. Verification Status
======================

Run 021 built the chip from a clean checkout of the release commit
65e3da8, tagged ``v1.4``, with an empty build folder. The sign-off command
(version 1.6d) judged it in the func, shift and bist modes at all three
corners with its release bars, and the project's own checks, the antenna
deck, the timing simulation, the corner power runs, the test-mode power
runs, the hand-off views and their read-back, and the stuck-at patterns and
their simulation ran on the same build. The kit's extra DRC rules ran on
the same GDS in a run of their own (run 021 record). The results that
concern integration are listed below.

.. table:: Results of run 021

   =====================================  ===================================  ======================================
   Check                                  Result                               Conditions
   =====================================  ===================================  ======================================
   sign-off verdict                       SIGNOFF PASS                         release bars
   setup slack, all modes and corners     +0.282 ns                            func and bist, slow corner, spi_mosi
   hold slack, all modes and corners      +0.081 ns                            shift, fast corner
   frame period, sustained workload       2.232 ms (262,310 cycles)            specification's limit 2.5 ms
   power in the peak window               75.34, 91.87, 112.63 mW              slow, typical, fast corner
   core power in the peak window          71.98 mW                             typical, goal 78.3 mW
   static drop, 1.25 times the peak       0.49% (6.51 mV)                      fast corner, limit 2%
   current density, 1.25 times the peak   36.4% of the LEF limit               fast corner, limit 70%
   LVS                                    clean
   DRC, main and density rules            no marker                            run 021
   DRC, extra rules                       no marker outside the pad cells      863 rules, in a run of their own on
                                                                               the same GDS (run 021 record)
   kit's antenna deck                     no marker                            final GDS, 31 rules
   core_clk insertion and skew            2.498 ns and 0.319 ns                slow corner, limits 3.5 and 0.6 ns
   gate-level runs, 9 bench tests         pass on the synthesized and final    without cell delays, 4 start states
                                          netlists
   timing simulation, final netlist       6 of 6 runs pass                     slow and fast SDF: reset and first
                                                                               frame, scan shift, memory BIST
   scan shift, 4 chains                   no wrong bit                         final netlist, without cell delays
   stuck-at patterns                      1,646 patterns, test coverage        final netlist, make patterns
                                          98.23%
   pattern simulation                     every pattern passes, 24 of 24       final netlist, without cell delays,
                                          planted faults found                 21 patterns also with slow and fast
                                                                               SDF
   memory BIST                            no fail flag                         final netlist, kit memory models
   final netlist against the RTL          proved equal                         equivalence checker
   spare groups and revision code         117 groups as planned, 0x01          final layout, make spare-check
   line and branch coverage               99.1% and 98.1%                      RTL benches
   =====================================  ===================================  ======================================

The following were not run:

- power with glitches,
- a dynamic drop analysis and the current peaks of outputs switching
  together,
- any analysis of the IO supply.

No package or bond plan has been defined, and no silicon has been
measured.

10. Open Items
==============

The items below are open at release 1.4 (run 021).

.. table:: Open items

   ===  ==================================  ====================================================================
   No.  Item                                Status at release 1.4
   ===  ==================================  ====================================================================
   1    law delay reference and sign        The element with the longest path is the reference at delay 0
                                            (BEIGEL-FLP Specification, section 3.6, and BEIGEL-FLP Design
                                            Review, case S5). The agreement with the owner of the beamformer
                                            FPGA is not recorded.
   2    timing simulation                   The mission runs leave out the checks of the synchronizers' first
                                            stages and of the scan inputs, and have no derates or clock
                                            uncertainty. The hold of ``spi_miso`` at the fast corner is not
                                            checked there. At the tag ``v1.1`` its netlist step stopped on the
                                            partly annotated output net of the ``test_mode`` pad, and run 014's
                                            timing simulation ran with the fix of the next commit, which keeps
                                            the antenna diodes in the timing netlist (BEIGEL-FLP Run 014
                                            record, section 1). Run 021 ran it from the tag ``v1.4``.
   3    spare flops near full nets          Clock leaves and reset buffers drive up to the fanout limit of 8,
                                            so an ECO flop may take its clock or reset from a net farther away
                                            (BEIGEL-FLP Run 017 record, section 3).
   ===  ==================================  ====================================================================

The hand-off timing models and the kit's extra DRC rules, open at release
1.0, are closed in 1.0.1 (BEIGEL-FLP Hand-off Views, section 3, and
BEIGEL-FLP Run 009 record).
