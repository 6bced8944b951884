.. ---------------------------------------------------------------------------
.. interface.rst   BEIGEL-FLP ports, protocols and registers
.. ---------------------------------------------------------------------------

=========================================
BEIGEL-FLP Interface Specification
=========================================

1. Ports
========

BEIGEL-FLP has 44 signal ports. Every input enters through an
``sg13g2_IOPadIn`` pad and every output leaves through an
``sg13g2_IOPadOut16mA`` pad. The ports are listed in the table below.

.. table:: Signal ports

   ============  ===  =====  =====  ==================================================================
   Port          Dir  Width  Edge   Function
   ============  ===  =====  =====  ==================================================================
   echo_clk      in   1      west   sample clock forwarded by the front end, 100 MHz
   echo_data     in   12     west   sample, two's complement. Bits 3:0 are scan_in[3:0] in test_mode
   echo_valid    in   1      west   high for each of the 128 samples of an element window
   echo_first    in   1      west   high with sample 0 of element 0 of a frame
   law_clk       out  1      east   law_div_clk (core_clk / 2) forwarded
   law_data      out  16     east   delay word. Bits 3:0 are scan_out[3:0] in test_mode
   law_valid     out  1      east   high for the 8,192 words of a frame
   core_clk      in   1      south  117.5 MHz core clock, pin 1
   rst_n         in   1      south  reset, active low, asynchronous, low for at least 20 ns
   trigger       in   1      south  frame request, rising edge, asynchronous
   spi_clk       in   1      south  SPI clock, mode 0, at most 20 MHz
   spi_cs_n      in   1      south  SPI chip select, active low
   spi_mosi      in   1      south  SPI data in
   spi_miso      out  1      south  SPI data out
   test_mode     in   1      south  test clocking and scan ports, 0 in operation
   scan_en       in   1      south  scan shift enable, 0 in operation
   irq           out  1      south  interrupt, level, active high
   busy          out  1      south  high whenever a trigger would be refused
   ============  ===  =====  =====  ==================================================================

``irq`` and ``busy`` are registered in ``core_clk`` and must be synchronized
by the receiver.

2. Echo Port
============

The front end applies the window gate and sends only the windows, one
element after another in element order. For every element ``echo_valid`` is
high for exactly 128 ``echo_clk`` cycles, one sample per cycle, with sample 0
first. ``echo_valid`` may be low for any number of cycles between elements.
``echo_first`` is high with sample 0 of element 0 and low otherwise. The
inputs are sampled on the rising edge of ``echo_clk`` and are valid from
1.0 ns to 4.5 ns after it at the pins.

A frame's samples are accepted only after its trigger has been accepted.
``echo_first`` must arrive at least 1 us after the rising edge of
``trigger``. Samples before the first ``echo_first`` after the trigger are
dropped. Samples that arrive while no capture is open are dropped.

3. Law Port
===========

The law port sends one frame of 8,192 words, law 0 element 0 first, then law
0 element 1, up to law 127 element 63. Word n is the delay D(n / 64,
n mod 64) of the BEIGEL-FLP Specification, section 3.6, which is 0 for the
element with the longest path in each law and counts in delay LSBs for the
others.

``law_data`` and ``law_valid`` change after each rising edge of ``law_clk``
and are sampled by the receiver on the next rising edge. The output delay is
at most 7.7 ns against ``law_clk`` at the pins. ``law_valid`` is high for
exactly 8,192 consecutive ``law_clk`` cycles, one word each, and ``law_data``
is 0 while ``law_valid`` is low. ``law_clk`` runs while the core is out of
reset. The divider behind it is held low from the assertion of ``rst_n``,
which can cut a high phase short, until the core reset synchronizer
releases it two ``core_clk`` edges after ``rst_n`` rises, so the receiver
must not count ``law_clk`` edges during reset.

4. Trigger and Busy
===================

``trigger`` is synchronized into ``core_clk`` and taken on its rising edge.
It must be high for at least 20 ns and low for at least 20 ns between
edges. A trigger is accepted when CONTROL.RUN is 1, no BIST runs, the front
end is idle, and a profile bank is free. Otherwise it is refused and
STATUS.TRIG_REFUSED is set. ``busy`` is high whenever a trigger would be
refused, including during reset and BIST. A trigger issued while ``busy`` is
low is accepted unless ``busy`` rises within the synchronizer delay (three
``core_clk`` cycles).

5. Serial Register Port
=======================

The port is an SPI slave in mode 0 (clock idle low), most significant bit
first. ``spi_mosi`` is sampled on the rising edge of ``spi_clk``. The host
changes ``spi_mosi`` and ``spi_cs_n`` on the falling edge, and may take up
to 40% of the ``spi_clk`` period after it (20 ns at 20 MHz). ``spi_miso`` is
launched on the rising edge and the host samples it on the next rising edge,
with up to 40% of the period for its own input delay and setup. Both
budgets are met at every corner, the inputs with +0.282 ns at the slow
corner (BEIGEL-FLP Integration Notes, section 5).

5.1 Transfers
-------------

Every transfer starts with a 16-bit header {rw, 6'b000000, addr[8:0]}. A
header with rw = 1 is a write, with rw = 0 a read. ``addr[8]`` = 1 selects
geometry table word ``addr[7:0]``, ``addr[8]`` = 0 selects register
``addr[7:0]``. The two transfers are listed in the table below, with
clocks counted from 1 at the first rising edge after ``spi_cs_n`` falls.

.. table:: Transfers

   =====  ======  ==============  ===================================================================
   Kind   Clocks  Clocks 17 on    Effect
   =====  ======  ==============  ===================================================================
   write  48      data[31:0]      performed after clock 48
   read   56      8 dummy, data   data[31] sampled by the host at clock 25, data[0] at clock 56
   =====  ======  ==============  ===================================================================

``spi_miso`` is 0 outside the read data bits. A read that the register file
has not answered by clock 23 returns 0. This can only happen when the search
and the fit hold the geometry table port for about 40 ``core_clk`` cycles,
which they never do in operation. Clocks beyond the listed count
are ignored until ``spi_cs_n`` rises. A write cut short is not performed. A
read's side effects happen after its 16th clock. ``spi_cs_n`` must be high
for at least 100 ns between transfers.

5.2 Resets of the serial logic
------------------------------

The shift register and the bit counter are held in reset while ``spi_cs_n``
is high, and released by its falling edge. They are also held in reset while
the latch ``spi_armed`` is clear. It is cleared while ``rst_n`` is low and
set while ``spi_cs_n`` is high. A transfer whose ``spi_cs_n`` fell while
``rst_n`` was low, or during which ``rst_n`` was asserted, does nothing, and
the next transfer is decoded normally. ``spi_cs_n`` may fall in the first
``spi_clk`` period after ``rst_n`` rises.

6. Registers
============

The registers are 32 bits wide. Unused bits read 0, and writes to read-only
bits and to unused addresses are ignored. The register map is listed in the
table below.

.. table:: Register map

   ====  ==============  ======  =============  =====================================================
   Addr  Name            Access  Reset          Bits
   ====  ==============  ======  =============  =====================================================
   0x00  ID              RO      0xBE16_0001    identification
   0x01  CONTROL         RW      0x0000_0000    [0] RUN, [1] ABORT, [2] BIST_START
   0x02  STATUS          RO/W1C  0x0000_0001    [0] BUSY, [1] FRAME_DONE, [2] TRIG_REFUSED,
                                                [3] BIST_DONE, [4] BIST_REFUSED, [8] BIST_RUNNING
   0x03  IRQ_ENABLE      RW      0x0000_0000    [4:1] enables for STATUS[4:1]
   0x04  VELOCITY_RATIO  RW      0x0000_1000    [15:0] c_couplant / c_part, unsigned Q2.14
   0x05  RANGE_SCALE     RW      0x0000_3CA0    [15:0] position LSBs per sample, unsigned Q1.15
   0x06  DELAY_SCALE     RW      0x0002_9072    [23:0] delay LSBs per path unit, unsigned Q8.16
   0x07  FRAME_COUNT     RO      0x0000_0000    [15:0] completed frames, wraps at 65,535
   0x08  BIST_RESULT     RO      0x0000_0000    [10:0] fail flag of each macro in the last BIST run
   0x09  CONFIG          RO      0x0000_8008    [3:0] LANES, [15:8] laws per frame (128)
   0x0A  SCRATCH         RW      0x0000_0000    [31:0] free for the host
   ====  ==============  ======  =============  =====================================================

CONTROL.ABORT and CONTROL.BIST_START read 0. Writing 1 to ABORT aborts the
frame pipeline (BEIGEL-FLP Specification, section 6.1). Writing 1 to
BIST_START starts the BIST if nothing is in the frame pipeline, and sets
STATUS.BIST_REFUSED otherwise. STATUS[4:1] are sticky and cleared by writing 1.
An event in the cycle of its clear is kept. STATUS[0] and STATUS[8] are live.
FRAME_COUNT steps 1 ``core_clk`` cycle after the ``law_clk`` rising edge that
drives the frame's last word, and STATUS.FRAME_DONE is set 2 cycles after
it. A frame whose last word was driven is counted even if an abort follows. ``irq`` is the OR of STATUS[4:1] masked by
IRQ_ENABLE[4:1]. The BIST_RESULT bit order follows the macro index of the
BEIGEL-FLP Specification, section 5 (bits 0 to 3 capture bank, 4 and 5
profile banks, 6 geometry table, 7 to 10 law bank).

7. Shared Resources
===================

The cases in which requests can meet on one address or resource, and their
outcome, are listed in the table below.

.. table:: Meeting requests

   ===========================================  =====================================================================
   Case                                         Outcome
   ===========================================  =====================================================================
   geometry table, search and fit and SPI       one access per cycle, search first, then fit, then SPI. An SPI access
                                                waits for a free cycle (at most a few cycles). A search or fit read
                                                after an SPI write sees the new word. The host should change the
                                                table only while no frame is in the pipeline
   law bank, readout and law_convert            the readout reads, law_convert holds its write for that cycle. The
                                                readout of frame N is ahead of the writes of frame N + 1 by design
   capture bank, capture_writer and extractor   never at once: extraction starts after the capture of the same frame
   trigger while busy                           refused, STATUS.TRIG_REFUSED set, the frame in progress is unaffected
   SPI access during a frame                    served. Register writes take effect at once. VELOCITY_RATIO and
                                                DELAY_SCALE are sampled when the search of a frame starts, so a
                                                change applies from the next search. The host should change
                                                RANGE_SCALE only while no frame is in the pipeline
   BIST_START during a frame                    refused, STATUS.BIST_REFUSED set, the frame is unaffected
   BIST_START during BIST                       refused, STATUS.BIST_REFUSED set, the running BIST is unaffected
   ABORT and BIST_START in one write            the abort is done, the BIST is refused and STATUS.BIST_REFUSED set
   trigger during BIST                          refused (busy is high)
   SPI geometry access during BIST              answered at once. A write is dropped and a read returns 0, because
                                                the BIST owns the table
   ABORT during BIST                            no effect on the BIST
   ABORT during an SPI read                     the read is answered normally
   ===========================================  =====================================================================

8. Test Mode
============

With ``test_mode`` high, every clock domain is clocked by ``core_clk`` and
every reset comes straight from ``rst_n``. ``echo_data[3:0]`` are the scan
inputs and ``law_data[3:0]`` the scan outputs of four chains, shifted while
``scan_en`` is high at up to 20 MHz. The ``law_clk`` pin carries ``core_clk``
in test mode, in reset too. ``test_mode`` and ``scan_en`` must be 0 in
operation.
