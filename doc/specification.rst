.. ---------------------------------------------------------------------------
.. specification.rst   BEIGEL-FLP design specification
.. ---------------------------------------------------------------------------

=====================================
BEIGEL-FLP Focal-Law Processor
=====================================

1. Design
=========

BEIGEL-FLP is the focal-law processor of a phased-array ultrasonic flaw
detector. It sits between the receive front end and the beamformer FPGA of
the instrument. Every frame it captures one 128-sample window of echo data
for each of 64 elements, finds the echo time in every window, fits the part
surface from the 64 echo-range circles, and runs a Fermat search that gives
each of 128 focal laws its 64 refracted delays. The laws are streamed to the
FPGA on a 16-bit port.

The chip is built in IHP SG13G2 as one flat level, ``beigel_flp``, with a
68-pad ring, about 67,000 standard cell instances after synthesis in
release 1.1 (74,000 in 1.0.1; the plan's estimate was 33,000) and 11
single-port SRAM macros. All processing runs on ``core_clk`` at 117.5 MHz (8.51 ns). The echo
input registers run on ``echo_clk``, the serial register port on ``spi_clk``
and the law port registers on ``law_div_clk`` (``core_clk`` divided by two).

The ports and registers are specified in the BEIGEL-FLP Interface
Specification. The pad order is given in the BEIGEL-FLP Pinout.

2. Units and Pipeline
=====================

The units are listed below in data-flow order. ``LANES`` is the sizing
parameter of the search (6 to 10, 8 built).

.. table:: Units

   ==================  =================  ==========================================================
   Unit                Clock              Function
   ==================  =================  ==========================================================
   echo_capture        echo_clk           input registers, window gate, four samples per FIFO word
   echo_fifo           echo_clk, core     dual-clock FIFO with Gray pointers, depth 8
   capture_writer      core_clk           drains the FIFO, writes the capture bank
   echo_extractor      core_clk           peak of each window, parabolic sub-sample offset, range
   surface_fit         core_clk           tangent points, resampling to 256 points, smoothing
   frame_front         core_clk           top of the five units above
   search_control      core_clk           law, pass and point sequencing, broadcast registers
   leg_unit            core_clk           shared leg from the profile point to the focus
   fermat_lane         core_clk           wedge leg, path sum, running minimum (LANES copies)
   law_convert         core_clk           minima buffer, reference, 16-bit relative delays
   fermat_search       core_clk           top of the four units above
   law_readout         core_clk, law_div  law bank reads, prefetch FIFO, law port registers
   spi_slave           spi_clk            serial protocol, request toggle to the register file
   register_file       core_clk           control, status, geometry table port, interrupt
   frame_control       core_clk           trigger acceptance, profile bank states, unit starts
   mbist               core_clk           March C- sequencer for all 11 macros
   clock_reset         all                reset synchronizers, clock muxes, law clock divider
   ==================  =================  ==========================================================

SRAMs, clock gates, clock muxes, synchronizers and pads are used only through
wrappers (``sram_macro``, ``sram_bank``, ``clock_gate``, ``clock_mux``,
``sync_2ff``, ``reset_sync``, ``pad_in``, ``pad_out``, ``pad_supply``).

2.1 Search pipeline
-------------------

For each law the elements are taken ``LANES`` at a time. Each pass streams
the 256 profile points through all lanes, one point per cycle. Each lane
holds one element, and the element position with its valid bit travels down
the pipeline with the point that uses it, so passes follow each other with no
drain. The lanes of a partial last pass (``LANES`` of 6, 7, 9 or 10) carry a
cleared valid bit, write no minimum and are left out of the reference.

A profile point reaches every lane in exactly three cycles. The profile SRAM
is read at edge 0, the read register at the macro loads at edge 1, one
distribution register for each pair of lanes loads at edge 2, and the lane
input register loads at edge 3. The shared leg follows the point over two
registers of its own and meets each lane's CORDIC output in the same cycle.
Each lane's compare-and-update of its minimum closes in one cycle.

3. Arithmetic
=============

The arithmetic below is exact. The reference model (``model/flp_model.py``)
implements it bit for bit, and the testbench compares every law word with it.

3.1 Number formats
------------------

The formats are listed in the table below.

.. table:: Number formats

   ===================  =====================  ==========================================
   Quantity             Format                 Unit
   ===================  =====================  ==========================================
   position x, z        signed 16 bit          1/64 mm (15.625 um)
   sample               signed 12 bit          ADC code
   echo time t          unsigned, 6 fraction   1/64 sample (10 ns / 64)
   range R              unsigned 15 bit        1/64 mm
   path sum M           unsigned 19 bit        1/64 mm times the CORDIC gain K
   delay D              unsigned 16 bit        one delay LSB (set by DELAY_SCALE)
   VELOCITY_RATIO       unsigned Q2.14         c_couplant / c_part
   RANGE_SCALE          unsigned Q1.15         position LSBs per sample of echo time
   DELAY_SCALE          unsigned Q8.16         delay LSBs per unit of M
   ===================  =====================  ==========================================

x is lateral and z is depth, positive into the part. Element x must increase
with the element index. ``trunc0(a / b)`` truncates the magnitude of the
quotient and then applies its sign. ``>>>`` is an arithmetic (floor) shift.
``sat16`` clamps to the signed 16-bit range, ``sat_u(v, n)`` to 0 ...
2^n - 1, and ``isqrt`` is the floor of the square root.

3.2 Echo extraction
-------------------

For element e with samples x[0..127] and window start S_e (geometry word
192 + e, bits 15:0, unsigned 16 bit, in samples from the transmit pulse)::

   a[s] = |x[s]|
   k    = lowest s with a[s] = max(a)
   dq   = 0                                   if k = 0 or k = 127
   num  = a[k+1] - a[k-1]
   den  = 2 (2 a[k] - a[k-1] - a[k+1])
   dq   = 0 if den = 0, else trunc0(64 num / den)
   t    = 64 S_e + 64 k + dq
   R_e  = sat_u((t * RANGE_SCALE) >> 21, 15)

The window start is added here because the front end applies the gate and
sends only the 128-sample windows. Without it the range would be measured
from the window's own start.

3.3 Surface fit
---------------

The tangent point of element e lies on its range circle where the circle
touches the envelope of its neighbours' circles. With (n, m) = (e - 1, e + 1)
inside the array, (0, 1) at e = 0 and (62, 63) at e = 63::

   g    = 0 if x_m <= x_n, else clamp(trunc0(16384 (R_m - R_n) / (x_m - x_n)), -16383, 16383)
   h    = isqrt(2^28 - g^2)
   xt_e = sat16(x_e - ((R_e g) >>> 14))
   zt_e = sat16(z_e + ((R_e h) >> 14))

The tangent points are resampled to 256 points of uniform x. For
i = 0 ... 255::

   step = trunc0(256 (xt_63 - xt_0) / 255)
   x_i  = sat16(xt_0 + ((i step) >>> 8))
   j    = the segment index, 0 for i = 0 and carried over from each point to the next,
          raised while j < 62 and xt_(j+1) <= x_i
   d    = xt_(j+1) - xt_j
   z_i  = zt_j if d <= 0, else sat16(zt_j + trunc0((x_i - xt_j)(zt_(j+1) - zt_j) / d))

The profile is then smoothed on z, from the unsmoothed values, with the two
end points kept::

   zs_i = (z_(i-1) + 2 z_i + z_(i+1)) >>> 2          for i = 1 ... 254
   zs_0 = z_0,  zs_255 = z_255

Profile word i holds {x_i, zs_i}.

3.4 CORDIC magnitude
--------------------

Both legs use the same vectoring CORDIC on a 17-bit signed difference vector
(dx, dz)::

   x = |dx| << 2,  y = |dz| << 2                    (21-bit signed)
   for i = 0 ... 15:
       y >= 0:  x, y = x + (y >>> i), y - (x >>> i)
       y <  0:  x, y = x - (y >>> i), y + (x >>> i)
   magnitude = x >> 2                               (18 bit, K |v|)

The CORDIC gain K = 1.6468 is carried by both legs, so the search minimizes K
times the true weighted path and ``law_convert`` removes K together with the
velocity and the delay LSB. The pipeline runs two iterations per stage.

3.5 Fermat search
-----------------

For law l with focal point F (geometry word l), element e at E (geometry word
128 + e) and profile points P_i of the searched bank::

   leg_i   = sat_u((cordic(P_i - F) * VELOCITY_RATIO) >> 14, 18)
   wedge_i = cordic(P_i - E)
   M(l, e) = min over i of (wedge_i + leg_i)                (19 bit)

VELOCITY_RATIO is c_couplant / c_part, so M is K c_couplant times the
shortest travel time from the element through the surface to the focus.

3.6 Law conversion
------------------

The element with the longest path is the reference and gets delay 0. Every
other element is delayed by the time by which its path is shorter, so that
its signal lines up with the reference. For every element::

   ref     = max over e of M(l, e)
   D(l, e) = sat_u(((ref - M(l, e)) * DELAY_SCALE + 2^15) >> 16, 16)

DELAY_SCALE is 2^16 (1/64 mm) / (K c_couplant t_LSB), where t_LSB is the
delay LSB that the beamformer uses. For water (1.48 mm/us) and a 2.5 ns LSB
it is 2.5644 (0x029079). Word n of a frame on the law port is D(n / 64, n mod
64), rounded down in the division.

4. Frame Schedule and Throughput
================================

A frame passes through capture, extraction and fit (the front), then the
search with law conversion, then the readout. The front of frame N + 1 runs
while the search works on frame N and the law port streams frame N - 1.

4.1 Search time
---------------

At ``LANES`` lanes a frame costs 128 ceil(64 / LANES) 256 core cycles. The
limit of 2.5 ms is 293,750 cycles at 8.51 ns. The search time for each lane
count is listed in the table below.

.. table:: Search time by lane count

   =====  ======  =============  ===========  =========
   LANES  Passes  Cycles         Time (ms)    Limit met
   =====  ======  =============  ===========  =========
   6      11      360,448        3.067        no
   7      10      327,680        2.789        no
   8      8       262,144        2.231        yes
   9      8       262,144        2.231        yes
   10     7       229,376        1.952        yes
   =====  ======  =============  ===========  =========

Nine lanes gain nothing over eight, because 64 / 9 rounds up to the same eight
passes. Eight lanes are built. The cell count of each lane count at the first
synthesis is recorded in the run records.

4.2 Front and readout
---------------------

The capture of 64 windows at 100 MS/s takes 82 us (9,640 core cycles),
extraction 176 cycles for each element (about 11,300 in all) and the fit
about 15,600 cycles after it, far inside one search. The readout sends one 16-bit word per ``law_div_clk`` cycle, so a
frame of 8,192 words takes 16,384 core cycles. It reads law k by 128 (k + 1)
core cycles after it starts, while the next search writes law k about
2,048 (k + 1) cycles after its start, so the readout always stays ahead.

4.3 Flow control
----------------

Each profile bank is in one of four states: free, fill, ready and search.
A trigger is accepted only when CONTROL.RUN is set, no BIST runs, the front
is idle and a profile bank is free. The bank then goes to fill and the
capture starts. A refused trigger sets STATUS.TRIG_REFUSED, and ``busy`` is
high whenever a trigger would be refused. The fit's end makes the bank
ready. The search starts on a ready bank when the search is idle and the
readout of the previous frame has started. The end of the search frees the
bank, and the frame waits for the law port. A frame is complete when its
last word has left the law port.

In steady state the frame period is therefore the search time plus about
170 cycles. The sustained workload of the testbench prints it as
``FIGURE frame_cycles N``.

5. Memories
===========

The eleven macros are the kit's single-port SRAMs with a BIST port. Their use
is listed in the table below, with the index that the BIST result uses.

.. table:: Memory map

   =====  ================  ================================  ==============================================================
   Index  Instance          Macro                             Contents
   =====  ================  ================================  ==============================================================
   0-3    capture bank      RM_IHPSG13_1P_512x64_c2_bm_bist   element e in macro e/16, word 32 (e mod 16) + s/4, sample s at
                                                              bits 12 (s mod 4) + 11 ... 12 (s mod 4), bits 63:48 zero
   4-5    profile banks     RM_IHPSG13_1P_256x32_c2_bm_bist   point i at word i, {x[31:16], z[15:0]}
   6      geometry table    RM_IHPSG13_1P_256x32_c2_bm_bist   words 0-127 focal points {x, z}, 128-191 element positions
                                                              {x, z}, 192-255 window start in bits 15:0 (unsigned 16
                                                              bit)
   7-10   law bank          RM_IHPSG13_1P_512x64_c2_bm_bist   law l in macro l/32, word 16 (l mod 32) + e/4, element e at
                                                              bits 16 (e mod 4) + 15 ... 16 (e mod 4)
   =====  ================  ================================  ==============================================================

At the slow corner the 512x64 read access is 6.42 to 6.56 ns and the 256x32
access 5.13 to 5.26 ns. Every read data pin therefore goes straight into a
register in the macro's pin channel (``sram_macro``), which leaves about
1.1 ns of the 8.51 ns period for the 512x64 read after derate, setup and
uncertainty. A_DLY is tied high. ``sram_macro`` drives A_CLK and A_BIST_CLK
from one net, because the kit's internal BIST clock mux is not timed by the
Liberty view, and ``mbist`` changes A_BIST_EN only while the macro is idle.

The capture bank is written by ``capture_writer`` and then read by
``echo_extractor``. The two never overlap, because the extraction of a frame
starts only after its capture ends and the next capture starts only after
the fit. The fit keeps its 64 tangent points in the capture bank, tangent
point e in word 32 (e mod 16) of macro e/16 (bits 31:0, the word that holds
samples 0 to 3 of element e), which the extractor has already read by then.
This saves a 64-word register store of about 10,900 cells. The fit writes
only in cycles that the extractor leaves free, and the bank's read data
changes only on reads. The geometry table is shared by the search, the fit and the serial
port with fixed priority in that order. The law bank is shared by
``law_readout`` and ``law_convert``, and the readout wins. The outcome of
each case is given in the BEIGEL-FLP Interface Specification, section 6.

6. Clocks and Resets
====================

The clock names below are used in the constraints and the sign-off limits.

.. table:: Clocks

   ===========  =============================================  ========  ==================================================
   Clock        Source                                         Period    Domain
   ===========  =============================================  ========  ==================================================
   core_clk     pad at pin 1                                   8.51 ns   processing, SRAMs, registers, BIST, scan shift
   echo_clk     pad, forwarded by the front end                10.0 ns   echo input registers, FIFO write side
   spi_clk      pad                                            50 ns     SPI shift register
   law_div_clk  core_clk / 2, after the divider register       17.02 ns  law port registers
   law_clk      law_div_clk forwarded to its output pad        17.02 ns  defined on the output port
   ===========  =============================================  ========  ==================================================

``core_clk``, ``echo_clk`` and ``spi_clk`` are asynchronous to each other.
Samples cross from ``echo_clk`` through the FIFO, whose pointers are Gray
coded and pass two-stage synchronizers. Register accesses cross from
``spi_clk`` by a synchronized request toggle with held address and data. Read
data returns as held data, loaded into the shift register only when a
synchronized acknowledge toggle shows that the register file answered. The
law port registers are clocked by ``law_div_clk``, which is derived from
``core_clk``, so the hand-off between the two is an ordinary timed path.

6.1 Resets
----------

What each reset does on its own is listed in the table below.

.. table:: Resets

   ====================  ========================================================================================
   Reset                 Effect
   ====================  ========================================================================================
   rst_n                 asserted asynchronously everywhere. Released through a two-stage synchronizer in the
                         core, echo and law domains. Every register returns to its reset value, every profile
                         bank is free, law_valid is low. Memory contents are kept.
   CONTROL.ABORT         a one-cycle abort of the frame pipeline. Capture, extraction, fit, search, conversion
                         and readout are idle in the next cycle, both profile banks are free, the capture gate
                         closes. law_valid is low from the first law_clk rising edge after the abort cycle
                         begins (the core_clk cycle in which busy is high for the abort), and a word driven at
                         the edge that begins that cycle is a sent word. Registers, the geometry table and
                         FRAME_COUNT are kept.
   spi_cs_n high         holds the SPI shift register and bit counter in reset. They are released by the
                         falling edge of spi_cs_n, because spi_clk does not run between transfers.
   ====================  ========================================================================================

The serial logic is also held in reset while the latch ``spi_armed`` is
clear. The latch is cleared while ``rst_n`` is low and set again only while
``spi_cs_n`` is high. A transfer that started during ``rst_n``, or during
which ``rst_n`` was asserted, is therefore ignored to its end, and the next
transfer works. Without the latch, the remaining bits of a transfer cut by a
reset would be decoded as a new command.

The echo FIFO's two pointers are reset only together by ``rst_n``. An abort
does not reset them. ``capture_writer`` drains the FIFO at all times and
discards words until the first word tagged with ``echo_first`` after a
trigger is accepted, and the abort reaches the echo side as the synchronized
level that closes the window gate.

The trigger passes a two-stage synchronizer and is taken on its rising edge.
No port accepts a transfer while the logic behind it is in reset: ``busy`` is
high during reset and for the cycle of an abort, and a trigger is refused
then.

7. Modes
========

Three timing modes are signed off, as listed below.

.. table:: Timing modes

   =====  ==========  =======  ===============================================================
   Mode   test_mode   scan_en  Timing
   =====  ==========  =======  ===============================================================
   func   0           0        core_clk 8.51 ns, echo_clk, spi_clk, law_div_clk, law_clk
   shift  1           free     every domain on core_clk through the clock muxes, 50 ns (20 MHz)
   bist   0           0        func with the BIST sequencer running at 8.51 ns
   =====  ==========  =======  ===============================================================

In shift mode only ``test_mode`` is fixed, so both the shift paths and the
capture cycle between domains (``scan_en`` low, one ``core_clk`` pulse
clocking all four domains) are timed at 50 ns. A mode that held ``scan_en``
high would block every functional path and leave the hold of the capture
cycle between the unbalanced local trees unchecked.

8. Test
=======

The design has full scan with clock gating. Flops are swapped for scan flops
after the floorplan and stitched by placement into four chains balanced
within one flop. ``scan_in[3:0]`` enter on ``echo_data[3:0]`` and
``scan_out[3:0]`` leave on ``law_data[3:0]`` while ``test_mode`` is high.
The chains are shifted by ``core_clk`` at 20 MHz. Clock gates are
``sg13g2_slgcp_1`` with ``scan_en`` on the test enable. No chain ends on the
first stage of a synchronizer, and lockup latches join branches of different
domains.

The BIST sequencer runs March C- (w0, up r0 w1, up r1 w0, down r0 w1, down
r1 w0, r0) through each macro's BIST port at speed, one macro at a time in
index order, so that BIST power stays below the functional peak. It is
started over SPI and reports a fail flag for each macro. BIST_DONE is set,
and ``busy`` falls, at the 48,683rd ``core_clk`` rising edge after clock 48
of the CONTROL write that starts it, and ``busy`` is high for the last
48,678 of those cycles. Every macro holds zeros afterwards, so the geometry
table must be loaded again.

9. Floorplan
============

The outline follows from the 53% starting utilization, taken as standard
cells plus macros over the core and measured on the placed design after the
scan swap and before the clock tree. The plan's first estimate of 0.65 mm2
of cells gave a 1,940 um core. The first full netlist measured 1.285 mm2 of
cells after the scan swap, about twice that, because of its nine CORDIC
pipelines. The derivation from the measured area is given in the table below.

.. table:: Outline derivation

   =====================================================  ================
   Item                                                   Value
   =====================================================  ================
   macros, 8 x 150,101 um2 + 3 x 49,489 um2               1,349,276 um2
   standard cells after the scan swap                     1,285,444 um2
   core area at 53%                                       4.97 mm2
   core, 4,645 sites x 590 rows                           2,229.6 x 2,230.2 um
   bond pad, seal-ring offset, pad depth, ring margin     355 um per side
   die                                                    2,940 um square
   pad row per edge                                       2,300 um (28 pad widths)
   utilization after the swap / placed, run 021           51.88% / 53.9%
   =====================================================  ================

The RTL of release 1.0.1 was frozen at commit 8fee26a. Release 1.1
changed it for the clock gates of section 14 (commit 5c94b52), release 1.2
for the revision code of section 15 (commit 6723cc1) and release 1.4 for
the frame count (commit 043a4e2, the last change to ``rtl/``). The outline
was fixed from the area that run 005 measured after the scan swap and
before the clock tree: a core of 2,229.6 um by 2,230.2 um (4.972 mm2) and
a die of 2,940 um by 2,940 um (die_area_um2 8,643,600). From then on an RTL
change needs a reason from a report, a review or a failing test.

The two 512x64 banks sit along the north core edge, the capture bank in the
northwest corner and the law bank in the northeast, where no signal has to
cross them. Each bank is two facing pairs of horizontal strips with an 80 um
pin channel for each pair, about 784 um by 945 um, set 60 um in from the
west or east core edge for the routing channel of the pads in front of it.
The plan's 60 um channels overflowed global routing at their mouths (891
edges over capacity against 566 at 80 um), mostly with the law bank's read
data.
The read registers and bank-side BIST registers are placed in the channels.
Below the banks, from west to east, lie ``echo_capture`` along the west edge,
then ``capture_writer``, ``echo_extractor`` and ``surface_fit``. The two
profile SRAMs sit side by side at the centre with pins facing south over
``leg_unit``, the broadcast registers and ``search_control``, with the lanes
in two rows of four below them. ``law_convert`` and ``law_readout`` follow
toward the east edge. The geometry table, the register file, the SPI slave,
the BIST sequencer and the reset block sit in the south centre.

Halos of 20 um apply to the macro edges without pins. The 80 um between
facing pin edges is kept free of halos, so each channel keeps about 20 rows for its
registers and the hold buffers that the SRAM inputs need. Rows stop 2.5 um
short of every macro edge, so that no rail ends on a macro's own supply
metal and no cell well comes within the 1.8 um that rule NW.b1 asks of the
macro's well, which reaches 0.2 um past its outline.

10. Clock Tree
==============

``core_clk`` enters at the southwest corner. The farthest sinks are the outer
ends of the law bank channels, about 3.7 mm from pin 1 by Manhattan distance,
and the capture bank channels are nearly as far. A designed trunk of
``sg13g2_buf_16`` repeaters on double-width Metal4 and Metal5 carries the
clock to the centre of the lane array, and the two bank branches are taken
off it. The insertion budget to the farthest sink is derived in the table
below.

.. table:: Insertion budget to the farthest sink

   ===========================================  ==========
   Part                                         Delay (ns)
   ===========================================  ==========
   input pad                                    0.30
   3.7 mm of repeated wire at 0.4 ns/mm         1.50
   clock gate                                   0.45
   two local levels                             0.50
   total                                        2.75
   total with the 5% late derate                2.90
   limit                                        3.50
   ===========================================  ==========

A clock gate whose registers stand in groups more than 150 um apart gets a
copy of the gate at the centre of each group of eight or more before the
tree is built, so that every gated branch stays local. In run 021, the
release run of version 1.4, the memory BIST gate and the search's gate
were copied once each. The measured tree of run 021 is listed below,
over every sink with the macro clock pins (release 1.0.1, run 010: 2.496,
1.584 and 1.098 ns of insertion and 0.381, 0.243 and 0.199 ns of skew).

.. table:: core_clk tree of run 021

   ========  ===============  ===============  ==========
   Corner    Latest sink      Earliest sink    Skew
   ========  ===============  ===============  ==========
   slow      2.498 ns         2.179 ns         0.319 ns
   typical   1.629 ns         1.376 ns         0.252 ns
   fast      1.133 ns         0.918 ns         0.215 ns
   ========  ===============  ===============  ==========

Skew is held to 0.6 ns over every ``core_clk`` sink, macro clock pins
included. Macro clock pins may be up to 0.3 ns early to help the read paths.
``echo_clk``, ``spi_clk`` and ``law_div_clk`` have small local trees beside
their pads. The ``echo_clk`` insertion must stay under about 1.0 ns for the
echo input hold.

11. Power Grid
==============

The core grid is fed by five VDD and five VSS pads. A ring on TopMetal1 and
TopMetal2 joins the pads. TopMetal1 vertical and TopMetal2 horizontal stripes
cover the core, and Metal1 rails reach TopMetal1 through via stacks. Metal5
horizontal straps cross the Metal4 supply pins of each SRAM (VDD!, VDDARRAY!
and VSS!) and join TopMetal1. Metal5 straps are used only over the SRAMs,
because Metal5 is the only signal layer over them. The IO supply runs in the
pad ring by abutment.

The west and east supply pads are joined to the ring by TopMetal2 straps.
Each north and south supply pad is joined by straps onto its own rail in the
pad row, TopMetal2 for the outer ring's net and TopMetal1 under the outer
ring for the inner ring's net, with TopVia2 cuts on the ring. A strap is at
most 25 um wide, and a wider span is drawn as parallel straps 3 um apart,
because the kit wants a slit in top metal wider than 30 um. In run 021,
the release run of version 1.4, the static drop was 0.39% (4.66 mV) on VDD
and 0.39% (4.68 mV) on VSS in the peak window at the typical corner, and
0.39% (5.20 mV on VSS) at the fast corner, which draws the most current.
The worst current density was 26.1% of the LEF limit at the typical corner
and 29.1% at the fast corner, on a single-cut TopVia2 at the south VSS pad
(BEIGEL-FLP Power Integrity).

Static drop scales with current, so the limit of 2% at 1.25 times the peak
workload is 1.6% of the supply at the peak workload, 17.3 mV at 1.08 V. The
current density limits are scaled the same way. The limit of 70% of the
technology LEF's DC current density at 1.25 times the peak is 56% at the
peak, as listed below.

.. table:: Current density limits at the peak workload

   ===================  ===============  ==================
   Layer                LEF limit        56% of the limit
   ===================  ===============  ==================
   Via1 to Via4         0.4 mA per cut   0.224 mA per cut
   TopVia1              1.4 mA per cut   0.784 mA per cut
   TopVia2              10 mA per cut    5.6 mA per cut
   Metal1               1.0 mA/um        0.56 mA/um
   Metal2 to Metal5     2.0 mA/um        1.12 mA/um
   TopMetal1            15 mA/um         8.4 mA/um
   TopMetal2            16 mA/um         8.96 mA/um
   ===================  ===============  ==================

The peak power is expected near 120 mW (each SRAM access costs about 80 pJ),
that is 111 mA or 22 mA for each VDD pad at 1.08 V, and 27.8 mA for each pad
at 1.25 times the peak. These figures are estimates until the sign-off power
run on the routed database replaces them.

12. Timing Budgets
==================

Setup uncertainty is 3% of each clock's period and hold uncertainty 50 ps,
with 5% early and late derates on cells and nets. The CORDIC stages, the
velocity-ratio multiply and the law scaling are pipelined until placed timing
at the slow corner is within 5% of the period.

The port budgets are listed in the table below.

.. table:: Port budgets

   ===================================  ===========  =================================================
   Ports                                Clock        Budget
   ===================================  ===========  =================================================
   echo_data, echo_valid, echo_first    echo_clk     input delay 1.0 ns to 4.5 ns at the pin
   law_data, law_valid                  law_clk      output delay up to 7.7 ns, edge aligned
   spi_mosi, spi_cs_n                   spi_clk      input delay up to 40% of the period
   spi_miso                             spi_clk      output delay up to 40% of the period
   every port in shift mode             core_clk     10 ns each way
   rst_n, trigger, irq, busy            none         asynchronous, maximum delay bound
   ===================================  ===========  =================================================

``spi_miso`` is launched from the rising edge of ``spi_clk``. A falling-edge
launch would leave 5 ns, which the pads and the local tree alone use up.
Output loads are 10 pF.

13. Sign-off
============

The level is ``beigel_flp``, configured in ``signoff/beigel_flp.toml`` with
the locked limits in ``signoff/beigel_flp.limits.toml``. The project's own
scripts measure what the sign-off command does not: utilization,
``core_clk`` insertion and skew from the pad over every sink, current density
against 56% of the LEF limits, the profile latency (a testbench assertion),
scan shift through every chain, BIST on the final netlist, and a four-state
run in which no control output is unknown after reset.

14. Power Recovery
==================

Release 1.1 lowers the core's power in the peak window by clock gating
registers that hold their value in most cycles. Function, pinout, outline,
clocks and frame time stay as in release 1.0.1. The changes are chosen from
the power breakdown of run 010 at the typical corner (BEIGEL-FLP Run 011
record), in which the core draws 86.95 mW of sign-off's 106.83 mW in the
peak window, 61.0 mW of it in the clock tree (21.5 mW) and the clock pins
of registers (39.5 mW). The goal is sign-off's power figure less the pads'
19.88 mW at 78.3 mW or less.

14.1 Principle
--------------

Each new gate is a ``clock_gate`` wrapper on the register group's clock,
with ``scan_en`` on its test enable as the existing gates have it. Its
enable is exactly the load condition that the group's registers have in
release 1.0.1, taken from registers or from logic on registers of the same
clock, or, for G1, of the search's gated copy of it. The registers behind the gate load on every gated edge, so the load
condition moves from the data input into the gate and the enable
multiplexer of each register goes away. A register behind a gate therefore
changes at exactly the edges at which it changed before, and holds at
every other edge, in every mode. In shift mode every gate is open through
``scan_en``. The asynchronous resets are unchanged.

14.2 Changes
------------

The gated groups are listed in the table below with the breakdown line
that motivates each and the saving expected in the peak window. The
saving is the group's share of its unit's register clock pin and clock
tree power, less about 10 uW for each new gate.

.. table:: Clock gates of release 1.1

   ====  ===================  ================================  =====================================  =====  ==========================  =========
   No.   Unit                 Registers                         Enable                                 Gates  Breakdown line, peak        Saving
   ====  ===================  ================================  =====================================  =====  ==========================  =========
   G1    law_convert          ``minima[e]``, 64 x 19 bits       ``result_valid[e mod LANES]`` and      64     law conversion, clock pins  7.5 mW
                                                                ``result_element[e mod LANES] == e``          6.94 mW, clock tree
                                                                                                              2.96 mW
   G2    sram_macro           ``rdata``, 64 or 32 bits          ``read_issued``                        11     capture bank, law bank and  4.5 mW
                                                                                                              table logic, 5.97 mW
   G3    law_readout          ``fifo_word[i]``, 4 x 64 bits     ``push_entry[i]``                      4      law readout, 2.59 mW        1.5 mW
   G4    echo_fifo            ``storage[i]``, 8 words           ``write_enable``, not ``full`` and     8      echo capture, 3.79 mW       2.0 mW
                                                                ``write_binary[2:0] == i``
   ====  ===================  ================================  =====================================  =====  ==========================  =========

The expected saving is about 15.5 mW, 18% of the core's peak power, against
the goal of 10% (78.3 mW at most). Recomputed from the per-instance powers
of the breakdown, the four groups give about 16 mW. G1 acts in every window, because the
minima buffer is written once per element and law and read only during a
conversion. G2 and G3 act whenever a memory is not read. G4 acts on the
``echo_clk`` side of the FIFO, whose words are written one in eight write
cycles during a capture and never between captures.

14.3 Hazards
------------

- G1: ``result_valid`` and ``result_element`` come from the lanes'
  ``pass_done`` and ``pass_element`` registers on the search's gated clock,
  which runs whenever a result can be valid. The gate's clock is
  ``core_clk`` itself and not the search's gated clock, so that no gate
  stands in series with another, as the insertion budget of section 10
  allows one gate stage.
- G2: ``read_issued`` already covers the BIST read, so BIST results are
  read through the same gate.
- G4: the gate sits on ``echo_clk``. In test mode the FIFO's write clock is
  ``core_clk`` through the clock mux, and the gate follows it. The storage
  is a qualified crossing, read only after the synchronized write pointer
  shows it, so a word that holds is never read early.
- Each gate adds a stage to its branch of the tree. The clock tree limits
  (insertion 3.5 ns, skew 0.6 ns over every sink) and hold at the fast
  corner are checked as before.
- Sign-off's mutants can change a gate's enable. In G1, G3 and G4 a gate
  that opens more often, its test enable stuck at 1 included, loads a
  register at a wrong edge, which the bench sees as a wrong value. In G2
  the macro output changes only after a read, and no read comes in the
  same cycle as a write, so a G2 gate stuck open loads the same value. Such
  a mutant is equivalent and survives.
- The tree is balanced by the median arrival of each branch's sinks. With
  most sinks of the banks and of ``echo_clk`` behind gates, the macro clock
  pins and the echo input registers can move by about 0.25 ns, which
  estimates put near the skew limit and the echo port's setup margin. A
  layout trial measures both before the change is taken.

14.4 Results
------------

The gates were built as planned, 87 of them, and the layout of release 1.1
was judged by sign-off in run 013 (BEIGEL-FLP Run 013 record). Sign-off's
power figure in the peak window is 91.47 mW, of which the core draws
71.59 mW at the typical corner, 15.36 mW (17.7%) below release 1.0.1 and
6.7 mW under the goal. By group, the breakdown of the same run gives
7.17 mW saved in the law conversion (G1), 4.16 mW in the banks' and
tables' read registers (G2), 1.29 mW in the law readout (G3) and 1.61 mW in
the echo capture (G4), 14.2 mW together against the 15.5 mW expected; the
rest comes from the placement. Over a whole frame the core draws 69.24 mW
(85.12 mW before), and between frames 10.03 mW (25.97 mW before).

The hazards above held: the bench and the lane and four-state checks pass
unchanged, scan shift and the memory BIST pass on the final netlist, and
the frame takes 262,310 cycles as before. The tree's insertion at the
slow corner is 2.682 ns and its skew over every sink 0.418 ns (2.496 and
0.381 ns before), within 3.5 and 0.6 ns. The echo input registers moved as
section 14.3 foresaw, and the echo port's setup margin in mission mode is
+1.963 ns. Setup slack over all modes and corners is +0.501 ns and hold
slack +0.080 ns (+0.416 and +0.075 ns before); reaching them took changes
of the layout's ECO rounds, not of the RTL (the record of run 013).

14.5 Left out
-------------

- The lanes, the leg unit and the search control (50.5, 6.0 and 2.1 mW in
  the peak window) load most registers in every cycle of a search, and the
  search is busy in almost every cycle of a frame, so gating them saves
  little. The running minimum of a lane loads in about half the cycles of
  a search. Its element and pass element registers (84 of 631 in each
  lane) hold most of the time and stay as a reserve.
- The other 241 registers of ``law_convert`` are left as they are. The
  pipeline stages (108) load in every cycle. The law word, address and
  counters, the frame's delay scale and the reference (133) load in 6% of
  cycles or fewer and could be gated by their exact load conditions for
  about 0.85 mW more.
- The clock tree itself is not changed. Lowering the clock, the supply or
  the board load, or loosening a constraint, is not part of this work.
- The pads (19.88 mW) are held as they are.

15. Spare Cells and Metal Revisions
===================================

Release 1.2 adds spare cells spread over the core, a revision code that a
metal change can move, and a flow that changes only metal and vias on a
released database. Function, pinout, outline, clocks and frame time stay as
in release 1.1, and the identification register still reads 0xBE16_0001.

15.1 Spare groups
-----------------

The mix follows the logic that the design is built from and what a late
fix usually needs: a gate or two of decode, an inversion, a bit held in a
register, and a buffer or a delay to meet timing on a longer wire. In run
014 the netlist held 10,529 scan flops with reset, 9,702 buffers, 8,392
inverters, 11,151 XOR and XNOR gates, about 10,000 NAND and NOR gates, and
14,845 AND-OR and OR-AND gates of two and three inputs. Each group
contains the cells in the table below, in two abutting rows.

.. table:: Cells of one spare group

   ========================  =====  ==========================================
   Cell                      Count  Use
   ========================  =====  ==========================================
   ``sg13g2_nand2_2``        2      decode, AND with an inverter
   ``sg13g2_nor2_2``         2      decode, OR with an inverter
   ``sg13g2_inv_2``          2      inversion
   ``sg13g2_a21oi_1``        1      AND-OR (a read multiplexer term)
   ``sg13g2_o21ai_1``        1      OR-AND
   ``sg13g2_mux2_1``         1      select, a register's load enable
   ``sg13g2_xor2_1``         1      inversion under control, compare
   ``sg13g2_buf_4``          1      a long wire, fanout
   ``sg13g2_dlygate4sd3_1``  1      hold repair
   ``sg13g2_sdfrbpq_1``      1      a register bit, with its reset
   ``sg13g2_tielo``          5      ties the group's inputs
   ========================  =====  ==========================================

A group is 34.08 um wide and two rows (7.56 um) tall, so that one also fits
the 40 um of row left of the macro halo in each pad channel. The groups are
placed by a script on the power grid's database, before global placement,
and fixed there. A square grid of 11 by 11 points (202.7 um pitch) gives
each point whose square holds row sites a group at the nearest free place,
and further groups are added until every row point outside the macro halos
lies within 145 um of a group, sampled every 5 um along each row. The pad
channels and the channels between macros are included. Distances are
straight lines to the group's outline, and the check on the final layout
allows 150 um. The plan gives 117 groups (115 on the grid and 2 added),
with 1,521 spare gates and flops and 585 tie cells. In the layout of run
021 they are 1.89% of the 80,437 standard cells, and the farthest row
point is 142.0 um from a group. A wire around the macros runs further:
along such paths 3.6% of the row points are more than 150 um from a group
(197.5 um at most, north of the geometry table), and 10.6% more than
150 um from a spare flop (217.5 um at most).

Every input of a group is tied low by one of its five tie cells, each tie
taking at most 8 inputs, which is the library's fanout limit. Outputs are
left open. The flop's reset is tied low as well, so that it holds 0 and
never toggles. The cells and their tie nets are fixed and marked
do-not-touch, so that placement, the clock tree, timing repair and the ECO
rounds of the base flow leave them as drawn. They are added after the scan
stage and are in no chain.

15.2 Using a spare flop
-----------------------

A metal change that uses a spare flop joins its clock pin to the nearest
net of the clock that the new register's RTL names. Where that register
belongs behind a clock gate, the net behind the gate is used, otherwise a
leaf net of the tree, which then drives one more pin of about 2 fF and up
to 40 fF of new wire at the reach above, a few picoseconds on that branch
that sign-off's clock and slack checks judge after the change. The
reset pin joins the local reset net of the same domain. The scan inputs
stay tied low, so the new register is not scanned. Its stuck-at faults, and
those of the gates that only it drives, are untested by scan, which costs a
few tens of faults out of about 400,000. Shift mode sees the flop as a
plain register that holds its value.

15.3 Revision code
------------------

Bits 7 to 0 of the identification register come from the revision code
module. Each bit has its own tie-high and tie-low cell, placed within
10 um of each other, and the bit's net is joined to one of them. The release value is
0x01. A metal change moves a bit by joining its load to the other cell of
the pair and leaving the first one open. Synthesis keeps both cells of
every pair and builds the read logic for a signal, not a constant, so the
change needs no other gate.

15.4 Metal-only changes
-----------------------

A metal revision may change Metal1 to Metal5, TopMetal1 and TopMetal2, and
the vias between them, wires and metal fill alike. Every layer below
Metal1 stays as released, contacts and the Activ and GatPoly fill included.
No cell is added, moved, removed or resized, and the pins and the outline
do not change. The ECO flow joins spare pins and revision cells by script,
routes the touched nets incrementally, fills the metal layers again and
takes everything below Metal1 from the released stream. Timing repair is
limited to what metal can do: rerouting, and further spare buffers or
delay cells joined by the same edit list. Antenna diodes cannot be added,
so a long new net must meet the antenna rules by its routing.

Sign-off's frozen check compares the ECO's layout with the released one
(base layers, pins and outline kept) and gives the cells added, removed,
resized and moved and the nets rerouted. The equivalence check and the RTL
comparison are run against the changed RTL. An XOR of every GDS layer
below Metal1 against the released stream stands beside it.

15.5 Cost
---------

One group covers 239.5 um2 of cells, so the spares take 28,022 um2, 0.56%
of the core's 4.97 mm2. By the typical corner's Liberty tables their
leakage is 3.3 nW a group, 0.39 uW in all. The fixed groups are obstacles
to placement, which can lengthen a few wires. Timing, the tree and power
are judged by sign-off on the layout of release 1.2 with the same bars as
1.1.

15.6 Hazards
------------

- Tie-high and tie-low repair in placement replaces tie cells by one per
  load. The revision cells are marked do-not-touch before it runs, so
  that they keep their names and places.
- The tied spare flop has no clock. Sign-off's clock, slack and
  constraint checks must not count it as an unclocked register, and the
  project's own constraint and scan checks must allow it.
- The open outputs of spares and of the unused revision cells are nets
  with no load, and the tied inputs hold constant cells. The structure
  check's rules on constant outputs and unread inputs are for ports, which
  do not change.
- The equivalence check and the RTL comparison see 117 extra registers
  with no load. They must be ignored as dead logic, not reported as
  unmatched.
- The scan chains and the memory BIST are unchanged, which the scan shift
  and BIST simulations on the final netlist show.

15.7 Results
------------

The groups were built as planned (BEIGEL-FLP Run 015 record). In run 021,
the release run of 1.4 (BEIGEL-FLP Run 021 record), the 117 groups stand
in their planned places with 2,106 of 2,106 cells and every input tied,
the revision code reads 0x01 from its 16 tie cells, and sign-off passed
with setup slack of +0.282 ns at the SPI input and +0.574 ns on the worst
core path, hold slack of +0.081 ns (release 1.1: +0.501 and +0.080 ns),
71.98 mW in the core at the typical corner in the peak window (release
1.1: 71.59 mW), and 2.498 ns of insertion and 0.319 ns of skew. The
hazards of section 15.6 held, after the scan check, the equivalence job's
fold of clock gate copies, the timing simulation and the views' timing
check were taught the spare flops and the open outputs.

A trial metal change (BEIGEL-FLP Run 017 record) set the revision code to
0x02 and added a register bit that inverts law bit 15, with one spare flop
and seven spare gates of six kinds in groups 1.39 mm apart. Sign-off's
frozen check found no cell added, removed, resized or moved and 33 nets
rerouted, and equiv, rtl, DRC, LVS and slack passed; every layer below
Metal1 was equal to the released stream.

16. Production Test
===================

Release 1.3 adds stuck-at scan patterns for the four chains of section 8,
their coverage, and the supply figures of the test modes. The design, its
pinout, clocks and frame time are those of release 1.2. The patterns are
made by the project's own pattern generator and fault simulator (``dft/``)
from the netlist written from the routed database, with the chains as
stitched, and are rebuilt by ``make patterns``.

16.1 Test set-up
----------------

The tester holds the pins as listed below. In test mode the clock muxes pass
``core_clk`` to the echo, SPI and law domains, and the reset bypass of every
synchronizer hands ``rst_n`` to the flops directly.

.. table:: Pins in test mode

   ==================  ============  ============  ============  ==============================================
   Pin                 Shift         Capture       Reset         Use
   ==================  ============  ============  ============  ==============================================
   test_mode           1             1             1             clock muxes and reset bypass to test
   scan_en             1             0             1             scan flop select and clock gate test enable
   core_clk            20 MHz        one pulse     stopped low   every domain through the clock muxes
   rst_n               1             1             low pulse     asynchronous reset of every flop
   echo_clk, spi_clk   0             0             0             not used in test mode
   echo_data[3:0]      scan_in       pattern       pattern       chain inputs during shift
   law_data[3:0]       scan_out      strobed       not strobed   chain outputs during shift
   other inputs        held          pattern       pattern       echo_data[11:4], echo_valid, echo_first,
                                                                 trigger, spi_cs_n, spi_mosi
   other outputs       not strobed   strobed       not strobed   law_data[15:4], law_valid, spi_miso, irq, busy
   law_clk             core_clk      core_clk      stopped       not strobed
   ==================  ============  ============  ============  ==============================================

Every pin has a pad of one direction (``pad_in`` or ``pad_out``), so no pad
changes direction in test mode. The clock gates open in shift through their
test enable, and in capture only where their functional enable is high.
During the shift the inputs other than ``scan_in`` keep the values of the
last pattern's forced inputs (the set-up values before the first pattern,
all 0 but ``spi_cs_n`` at 1), and the pattern generator takes them as
unknown there. The SRAM macros are clocked at every shift edge with
whatever enables the chains hold, so they make random accesses. Their
outputs are masked, and their contents are not used by any pattern.

16.2 Tester cycle and procedures
--------------------------------

The tester cycle is 50 ns, as ``constraints/shift.sdc`` times it. Where
``core_clk`` pulses in a cycle, it rises at 0 ns and falls at 25 ns. Inputs
change at 5 ns, inside the 0 to 10 ns input window of the constraints, and
outputs are strobed at 45 ns, after their 10 ns output budget.

Before the first pattern, ``rst_n`` is held low for four cycles with
``core_clk`` pulsing and ``scan_en`` high, then released for two more. A
pattern then takes S + 1 cycles, where S = 2,633 is the longest chain. In
cycles 0 to S - 1 the load is shifted in while the previous pattern's
unload is strobed, with a shift edge at the start of cycles 1 to S. After
the S-th edge, the flop at chain position p holds load bit S - 1 - p. The
last cycle differs by kind. Positions count the flops of a chain only, so
the lockup latches (two in chain 0, one in chain 3) have none, although
the scan stage's chain list numbers them.

- Capture: ``scan_en`` falls at 5 ns of cycle S, the other inputs take the
  pattern's values and the outputs are strobed at 45 ns. The pulse at the
  start of the next cycle is the capture edge, and ``scan_en`` rises at
  5 ns of that cycle.
- Reset: ``scan_en`` stays high and ``rst_n`` falls at 5 ns of cycle S,
  while the clock is still high after the S-th shift edge. No pulse starts
  the next cycle, and ``rst_n`` rises at its 5 ns, 45 ns before the next
  shift edge.
- Chain: as a reset pattern, but ``rst_n`` stays high, so the unload
  returns the load. It is the first pattern of the set, with the chains
  loaded 0011 from scan_in on, and it shows a broken chain before any
  capture pattern is judged.

A final unload of S cycles follows the last pattern. The capture cycle is
timed at 50 ns with the shift by the shift mode of section 7, whose hold
checks between the domain trees hold for the capture edge too. The reset
pattern is the only one that moves ``rst_n``, and no clock edge comes
while it is low or in the 45 ns after its release.

16.3 Fault model
----------------

The faults are a stuck-at 0 and a stuck-at 1 on every pin of every standard
cell of the netlist, tie cells and spare cells included. Pad cells and the
SRAM macros are not standard cells and carry none, and the netlist holds no
fill, tap, decap or antenna cells, which have no logic pin. A fault on an
output pin holds the whole net, and one on an input pin holds that pin
only. Faults are collapsed by equivalence: two faults of a cell whose
faulty functions are equal are one, and on a net with a single load the
driver's fault is one with the load's. Coverage is counted on the collapsed
list, with the uncollapsed counts beside it.

The classes and how each counts are given below.

.. table:: Fault classes

   =====  ==============================================================  =================
   Class  Meaning                                                         Counted as
   =====  ==============================================================  =================
   DT     detected by a capture or reset pattern                          detected
   DC     detected by the shift: a fault simulation of shift cycles,      detected
          with the other inputs unknown, finds it changing a shifted
          bit (scan path pins, clock tree, SCE stuck at 0, reset
          stuck low)
   PT     possibly detected: the good unload is known and the faulty      undetected
          one unknown
   AU     no test exists under the test set-up, or no path reaches a      undetected
          scan flop or an output (the SRAM inputs, the functional sides
          of the test muxes, the SPI latch)
   AB     aborted by the solver                                           undetected
   NT     not detected and not tried                                      undetected
   UR     proved redundant                                                left out
   UC     untestable by construction: tie cells at their own value,       left out, counted
          pins that a tie cell holds at that value, unused spare cells,   apart
          the unchosen revision ties, outputs without a load
   =====  ==============================================================  =================

The test coverage is (DT + DC) / (all - UC - UR), and the fault coverage
(DT + DC) / all. The target is a test coverage of at least 95%. A stuck
SCE at 1, a clock gate's GATE or SCE pin and a fault of the ``scan_en``
tree at its shift value leave the shift intact, so they are DC only where
the fault simulation finds it, and capture targets otherwise. Only a tie
cell makes a fault UC: ``test_mode`` is held by the tester, not tied, so a
fault that only its value hides is AU. No fault is classed UR, because a
proof of redundancy needs every pin and X source free, which the
generator does not try, so the test coverage does not credit redundant
logic.

16.4 Model
----------

The pattern generator works on one frame: the state of every scan flop
and the pins are its inputs, and the value each scan flop takes at the
capture edge and the strobed outputs are its observation points. It
models the netlist as follows.

- Scan flops take D, or SCD where SCE is high, when their clock pulses,
  and hold otherwise. ``RESET_B`` low clears the state at once.
- A clock gate passes the pulse where GATE or SCE is high when its clock is
  low. A clock pin is treated as a pulse, which a stuck pin of either value
  stops. The clock muxes select on ``test_mode``. The law divider's output
  enters the law clock mux as data, on its unselected input, and gives no
  pulse, so the divider flop is tested as a plain scan flop.
- The lockup latches are transparent, as in the shift. A lockup latch held
  closed stops its chain (DC), and one held open can only race (PT).
- X sources are the SRAM outputs and the SPI latch ``spi_armed``. The
  unscanned spare flops are X too, but their outputs have no load. Values
  are three-valued, every X is carried to the unload and the strobe, and a
  bit that is X in the good circuit is written as X and masked at the
  tester. The SRAM inputs have no observation, so logic that reaches only
  them is AU with its own cause. The memory BIST tests the cells and the
  BIST port of each macro, not its functional port (section 16.9).
- The synchronizer flops are scanned like any other, since every domain
  has ``core_clk`` in test mode. The asynchronous inputs are driven by the
  tester as ordinary inputs, timed against ``core_clk``.
- The BIST sequencer is scanned logic. It compares the read registers of
  the banks, which are scanned flops whose D pins take the SRAM outputs,
  so those D pins are AU for the scan patterns.

Random patterns come first, with the faults that each detects dropped.
Faults left are given to a SAT solver on the three-valued frame, which
either finds a test, proves that none exists under the set-up (AU), or
stops at its conflict limit (AB). Tests of several faults are merged into
one pattern where their values agree, and the free bits are filled at
random. A reverse-order fault simulation then removes patterns that add
no detection. The seed and the thread count are fixed, and the set does
not depend on the thread count.

16.5 Pattern file
-----------------

The pattern file is text. A header gives the shift length, each chain's
length with its scan input and output, the constant pins, and the names
of the forced inputs and strobed outputs in order. Each pattern then gives
its kind (chain, reset or capture), four load lines of S bits in shift order, the
forced inputs, the strobed outputs (capture only) and four unload lines of
S characters in strobe order, with X for a masked bit. For a chain shorter
than S, the first load bits pass out of the chain and the last unload
characters are X. The file's checksum is recorded with the coverage.

16.6 Checks
-----------

Every pattern is simulated on the final netlist through the pins, with the
chains loaded and unloaded serially as by the tester, and at least 20
patterns serially with the slow and the fast SDF of the layout. At least
20 faults that the generator counts as detected are planted one at a time
in a copy of the netlist, and the simulation must fail on each. CI runs
the generator with a short budget on the placed netlist, a few patterns in
simulation, and one planted fault.

16.7 Tester time
----------------

A pattern set of N patterns takes 6 + N (S + 1) + S tester cycles of 50 ns
at 20 MHz, with the set-up and the final unload. The memory BIST runs in
the functional mode at ``core_clk`` of 8.51 ns, in the 48,683 cycles of
section 8 for the 11 macros, after an SPI write of CONTROL and before a
read of BIST_RESULT.

16.8 Supply in the test modes
-----------------------------

The power of the shift mode is taken from the patterns' own loads and
unloads at 20 MHz, with the clock gates held open by ``scan_en``. The
capture cycle is given on its own, as the one cycle of 50 ns in which most
flops can switch at one edge, beside the shift average. The bist mode is
taken from a simulation of the BIST on the final netlist. Each is given
at the slow, typical and fast corners. Static drop and current density are
checked at 1.25 times each mode's peak against the functional mode's
limits: 2% of the lowest supply (1.08 V) and 70% of the LEF current
limits. The drop analysis is static, as no dynamic drop analysis is
available to the project. Where a limit is missed, the pattern fill or
the shift frequency changes before the design does.

16.9 Logic outside scan and BIST
--------------------------------

Some logic is tested by neither the scan patterns nor the memory BIST. The
logic that reaches only the SRAMs' functional ports (A_ADDR, A_DIN, A_BM,
A_MEN, A_WEN, A_REN) has no scan observation, and the BIST drives the BIST
port. A_CLK and A_BIST_CLK are one net in the RTL (section 5), but the
clock tree of run 021 feeds them from different leaf buffers in 6 of the
11 macros, and a leaf that clocks only A_CLK is not seen by the BIST. The
functional sides of the test muxes are not selected in test mode: the echo
and SPI clock roots, the law divider's path into the law clock mux, the
reset synchronizers' outputs, ``spi_armed``, and the functional drivers of
``law_data[3:0]``. The law_clk pad path carries a copy of ``core_clk``
and is not strobed.

These faults are AU. The production program therefore ends with a
functional test after the BIST: the geometry table is loaded over SPI
and read back, and one frame of a stored case runs with the tester's echo
data and its 8,192 law words are compared. Its coverage is not graded by
fault simulation. A stuck-at 0 on an A_ADDR[4] driver of capture macros 0
and 1 (``_057466_``) and on the A_CLK-only leaf of capture macro 1
(``clkbuf_leaf_151_clock_hub_tap_out``) were each planted in a copy of the
final netlist of releases 1.2 and 1.3 (runs 016 and 018): the BIST passed
with BIST_RESULT 0 on both, and the frame after it failed with over 14,000
wrong law words.

16.10 Metal revisions
---------------------

A metal revision that uses a spare flop adds a register that no chain
holds, and one that moves a scanned flop's inputs changes the frames. After
a revision the chains are traced again from the new netlist and the
patterns are made again. The generator traces the chains itself and stops
where they differ from the scan stage's chain list.

16.11 Results
-------------

In run 021, the release run of 1.4 (BEIGEL-FLP Run 021 record), ``make
patterns`` gave the set below from the netlist of the final layout. Run
020, on the same layout, wrote a file with the same checksum.

.. table:: Pattern set and coverage of run 021

   ==========================  ==============================================================
   Figure                      Value
   ==========================  ==============================================================
   faults                      555,212 on 277,606 pins, 392,880 collapsed
   DT, DC                      272,942 and 101,115
   AU, AB                      6,680 and 55
   UC                          12,088 (10,764 spare cells, 1,308 ties and tied pins,
                               16 outputs without a load)
   PT, NT, UR                  none
   test coverage               98.23%
   fault coverage              95.21%
   patterns                    1,646 (1 chain, 1 reset, 1,644 capture)
   tester cycles               4,338,203, 216.9 ms at 20 MHz
   memory BIST                 48,683 cycles, 0.414 ms at 8.51 ns, 2.43 ms at 20 MHz
   generation time             144 s at 8 threads beside the sign-off run (model 14 s,
                               random 14 s, SAT 81 s, files 24 s)
   ==========================  ==============================================================

Of the undetected faults, 3,428 reach only the SRAMs' functional inputs,
3,230 have no test under the set-up (mostly behind the SRAM outputs in the
banks and the search, and the read registers' D pins), 22 reach no scan
flop or output, and 55 were aborted in the search unit, the reset block
and the scan output mux of chain 0. Five faults that the generator counts
as undetectable show the kinds, from the netlist:

- ``u_core/g_scan_out[0].u_mux/u_cell`` S stuck at 1 (AU). S is
  ``test_mode``, which the tester holds at 1, so the fault changes nothing
  in test mode. In operation it would put chain 0 on ``law_data[0]``.
- ``u_core/u_clock_reset/u_law_clk_mux/u_cell`` A0 stuck at 0 or 1 (AU).
  A0 is the law divider's output, which the mux passes only in operation.
  The divider flop itself is scanned and tested.
- ``_057540_`` A stuck at 0 (AU, reaches only SRAM inputs). It selects the
  fit's address into the capture bank's address mux (``_057541_``), whose
  output goes only to the address pins of the capture macros.
- ``u_core/u_spi/u_armed`` GATE stuck at 0 or 1 (AU). The latch's output
  goes only to the functional input of the serial reset bypass, which
  ``test_mode`` deselects.
- ``u_core/u_regs/u_revision/g_bit[0].u_low`` L_LO stuck at 0 or 1 (UC).
  It is the unchosen tie cell of revision bit 0, with its output open.

Every pattern passed on the final netlist through the pins, loaded and
unloaded serially (16,864,478 compared bits, 103 s in 8 jobs). The chain
pattern, the reset pattern and 19 capture patterns spread over the set
passed serially with the slow and the fast SDF of the shift mode, with
every arc annotated and no timing check violated (385 s). Each of 24
faults that the generator counts as detected, over 16 units and both
stuck values, was planted alone in a copy of the netlist, and the run of
its first detecting pattern failed on every one.

16.12 Supply in the test modes, results
---------------------------------------

In run 021, ``make test-power`` gave the figures below on the final layout
of release 1.4, with the pattern set of section 16.11. The shift window is
the 2,633 shift cycles that load pattern 1150, and the capture window the
one cycle of its capture edge, the capture that changes the most flops of
the set (3,244). The bist window is the March of law bank macro 7 (5,123
cycles), which drew slightly more than capture macro 0. Core power leaves
the pads apart, and drop and current density are taken at 1.25 times each
window's power.

.. table:: Test modes by corner

   ==========  ======================  ===========  ===========  ===================  ============
   Window      Corner                  Core power   Pads         Drop, 1.25x, worse   Density,
                                                                 rail                 1.25x
   ==========  ======================  ===========  ===========  ===================  ============
   shift       slow, 1.08 V, 125 °C    32.28 mW     10.89 mW     2.38 mV (VDD)        13.5%
   shift       typical, 1.20 V, 25 °C  39.04 mW     13.25 mW     2.57 mV (VDD)        14.7%
   shift       fast, 1.32 V, -40 °C    48.94 mW     15.90 mW     2.90 mV (VDD)        16.5%
   capture     slow                    29.79 mW     11.19 mW     2.31 mV (VSS)        12.8%
   capture     typical                 36.68 mW     13.61 mW     2.56 mV (VSS)        14.2%
   capture     fast                    45.39 mW     16.34 mW     2.87 mV (VSS)        15.9%
   bist        slow                    22.49 mW     6.00 mW      1.64 mV (VDD)        13.2%
   bist        typical                 28.48 mW     7.29 mW      1.81 mV (VDD)        14.1%
   bist        fast                    40.65 mW     8.75 mW      2.20 mV (VDD)        15.0%
   ==========  ======================  ===========  ===========  ===================  ============

Every mode is well inside the limits of 21.6 mV and 70%, and below the
functional peak (71.98 mW in the core at the typical corner), so neither
the fill nor the shift frequency needs to change. The capture cycle draws
less than the shift average, because in capture the clock gates follow
their functional enables, while in the shift ``scan_en`` holds them open
and the SRAMs make an access at every edge. The drop is static: each
window's average current is fed at the supply pads, and the current at
the capture edge itself, which a dynamic analysis would need, is not
analysed. The activity comes from simulation without cell delays, so
glitch power is left out, and the SRAM power rests on the kit's Liberty.
The chain was held against sign-off's own functional window of run 021
(91.84 mW against 91.87 mW, drop and density within 0.04%).
