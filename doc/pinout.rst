.. ---------------------------------------------------------------------------
.. pinout.rst   BEIGEL-FLP pad order and slots
.. ---------------------------------------------------------------------------

=====================
BEIGEL-FLP Pinout
=====================

1. Pad Ring
===========

The die carries 68 pads: 44 signal pads, five core VDD and five core VSS
pads, and seven IOVDD and seven IOVSS pads. Pins are numbered
counterclockwise from pin 1, ``core_clk``, at the west end of the south
edge. The south edge runs west to east, the east edge south to north, the
north edge east to west and the west edge north to south. The ring is closed
by ``sg13g2_Corner`` cells and IO fillers, and every pad carries a 70 um bond
pad.

The pads of each edge are listed in the table below, in pin order. The
slots themselves are computed by ``flow/floorplan.tcl`` from the lists in
``flow/settings.tcl``, which are the source of this table.

.. table:: Pad order

   ===  =====  =============  ===================  =============
   Pin  Edge   Signal         Pad cell             Kind
   ===  =====  =============  ===================  =============
   1    south  core_clk       sg13g2_IOPadIn       input
   2    south  IOVDD          sg13g2_IOPadIOVdd    IO supply
   3    south  IOVSS          sg13g2_IOPadIOVss    IO ground
   4    south  rst_n          sg13g2_IOPadIn       input
   5    south  trigger        sg13g2_IOPadIn       input
   6    south  test_mode      sg13g2_IOPadIn       input
   7    south  scan_en        sg13g2_IOPadIn       input
   8    south  VDD            sg13g2_IOPadVdd      core supply
   9    south  VSS            sg13g2_IOPadVss      core ground
   10   south  spi_clk        sg13g2_IOPadIn       input
   11   south  spi_cs_n       sg13g2_IOPadIn       input
   12   south  spi_mosi       sg13g2_IOPadIn       input
   13   south  spi_miso       sg13g2_IOPadOut16mA  output, 16 mA
   14   south  IOVDD          sg13g2_IOPadIOVdd    IO supply
   15   south  IOVSS          sg13g2_IOPadIOVss    IO ground
   16   south  irq            sg13g2_IOPadOut16mA  output, 16 mA
   17   south  busy           sg13g2_IOPadOut16mA  output, 16 mA
   18   east   law_data[12]   sg13g2_IOPadOut16mA  output, 16 mA
   19   east   law_data[11]   sg13g2_IOPadOut16mA  output, 16 mA
   20   east   law_data[10]   sg13g2_IOPadOut16mA  output, 16 mA
   21   east   law_data[9]    sg13g2_IOPadOut16mA  output, 16 mA
   22   east   law_data[8]    sg13g2_IOPadOut16mA  output, 16 mA
   23   east   law_data[7]    sg13g2_IOPadOut16mA  output, 16 mA
   24   east   IOVDD          sg13g2_IOPadIOVdd    IO supply
   25   east   IOVSS          sg13g2_IOPadIOVss    IO ground
   26   east   law_clk        sg13g2_IOPadOut16mA  output, 16 mA
   27   east   law_data[6]    sg13g2_IOPadOut16mA  output, 16 mA
   28   east   law_data[5]    sg13g2_IOPadOut16mA  output, 16 mA
   29   east   law_data[4]    sg13g2_IOPadOut16mA  output, 16 mA
   30   east   law_data[3]    sg13g2_IOPadOut16mA  output, 16 mA
   31   east   law_data[2]    sg13g2_IOPadOut16mA  output, 16 mA
   32   east   IOVDD          sg13g2_IOPadIOVdd    IO supply
   33   east   IOVSS          sg13g2_IOPadIOVss    IO ground
   34   east   law_data[1]    sg13g2_IOPadOut16mA  output, 16 mA
   35   east   law_data[0]    sg13g2_IOPadOut16mA  output, 16 mA
   36   east   VDD            sg13g2_IOPadVdd      core supply
   37   east   VSS            sg13g2_IOPadVss      core ground
   38   east   law_data[13]   sg13g2_IOPadOut16mA  output, 16 mA
   39   east   law_data[14]   sg13g2_IOPadOut16mA  output, 16 mA
   40   east   law_data[15]   sg13g2_IOPadOut16mA  output, 16 mA
   41   east   law_valid      sg13g2_IOPadOut16mA  output, 16 mA
   42   north  IOVSS          sg13g2_IOPadIOVss    IO ground
   43   north  IOVDD          sg13g2_IOPadIOVdd    IO supply
   44   north  VSS            sg13g2_IOPadVss      core ground
   45   north  VDD            sg13g2_IOPadVdd      core supply
   46   north  VSS            sg13g2_IOPadVss      core ground
   47   north  VDD            sg13g2_IOPadVdd      core supply
   48   north  IOVSS          sg13g2_IOPadIOVss    IO ground
   49   north  IOVDD          sg13g2_IOPadIOVdd    IO supply
   50   west   echo_valid     sg13g2_IOPadIn       input
   51   west   echo_first     sg13g2_IOPadIn       input
   52   west   VDD            sg13g2_IOPadVdd      core supply
   53   west   VSS            sg13g2_IOPadVss      core ground
   54   west   IOVDD          sg13g2_IOPadIOVdd    IO supply
   55   west   IOVSS          sg13g2_IOPadIOVss    IO ground
   56   west   echo_data[11]  sg13g2_IOPadIn       input
   57   west   echo_data[10]  sg13g2_IOPadIn       input
   58   west   echo_data[9]   sg13g2_IOPadIn       input
   59   west   echo_data[8]   sg13g2_IOPadIn       input
   60   west   echo_data[7]   sg13g2_IOPadIn       input
   61   west   echo_data[6]   sg13g2_IOPadIn       input
   62   west   echo_clk       sg13g2_IOPadIn       input
   63   west   echo_data[5]   sg13g2_IOPadIn       input
   64   west   echo_data[4]   sg13g2_IOPadIn       input
   65   west   echo_data[3]   sg13g2_IOPadIn       input
   66   west   echo_data[2]   sg13g2_IOPadIn       input
   67   west   echo_data[1]   sg13g2_IOPadIn       input
   68   west   echo_data[0]   sg13g2_IOPadIn       input
   ===  =====  =============  ===================  =============

2. Slot Rules
=============

The 512x64 banks stand along the north core edge and leave 13 pad slots
below them on the west and east edges. The clocks and the fast data bits
take the slots below the banks, and the slower bits and the supply pairs
stand in front of the banks, with their nets in a 60 um routing channel
between each bank and the core edge.

On the east edge the two IO supply pairs are placed among the 18 law
outputs, one pair beside ``law_clk``, so that no run of adjacent 16 mA
outputs is longer than six. Without them, 14 adjacent outputs switching
together would draw about 208 mA through distant IO supply pads, and the
bounce could put a second edge on ``law_clk``. The three data bits that the
pairs displace (``law_data[2:0]``) stand in front of the law bank.

The core supply pairs stand at one third and two thirds of the north edge,
in the middle of the south edge, and in front of the capture and law banks on
the west and east edges.

The pad coordinates follow from the outline, which is fixed at RTL freeze.
