.. ---------------------------------------------------------------------------
.. runs.rst   Table of layout runs
.. ---------------------------------------------------------------------------

==========
Run Table
==========

Each row below is one stage of a run, with the figures that the flow's own
reports print at the slow corner (setup) and at the worse of the slow and
fast corners (hold). Slack comes from estimated parasitics up to global
route and from extraction after detailed route. Overflow is the global
router's count of gcell edges over their reduced capacity, all of which
still had free tracks. Area is cells and macros over the core. Each record
file tells what the run decided. ``signoff.csv`` held the main figures of
run 007 as the sign-off command wrote them with ``--record`` in the whole
run of ``make signoff`` from a clean checkout. Run 008, the release of
version 1.0, rebuilt the layout of run 007 from a clean checkout of the
release commit; its ``--record`` wrote the same figures, and its release
run compared its figures with them. Run 009 rebuilt the chip with the
kit's extra DRC rules in sign-off and the fixes that they called for, and
its ``--record`` wrote the figures that ``signoff.csv`` now holds. From
run 009 on, the DRC column counts the extra rules too. Run 010, the
release of version 1.0.1, rebuilt the layout of run 009 from a clean
checkout of the release commit, and its release run compared its figures
with that file. Run 011 broke down the power of run 010 and built no
layout. Run 012 is a layout trial of the clock gates of release 1.1,
judged by sign-off's timing, clock, power and drop checks alone. Run 013
is the working run of release 1.1: its ECO rounds time the parasitics
that sign-off extracts, so their rows give those figures (the mission
round's from its own estimate after repair, the shift round's as the next
round read them), and its ``--record`` wrote the figures of release 1.1.
Run 014, the release of version 1.1, rebuilt the layout of run 013 from a
clean checkout of the release commit, and its release run compared its
figures with that file. Run 015 is the working run of release 1.2, with
spare cells; its ``--record`` wrote the figures that ``signoff.csv`` now
holds; its DRC with the extra rules passed on the same GDS. Run 016, the
release of version 1.2, rebuilt the layout of run 015 from a clean
checkout of the tag, and its release run compared its figures with that
file. Run 017 is a trial metal-only ECO on run 016's database, judged by
sign-off's frozen, equiv, rtl, DRC (main and density rules), LVS and slack
checks. Run 018, the release of version 1.3, rebuilt the layout of run 016 from
a clean checkout of the tag, with the same database checksum, and made
and simulated the stuck-at patterns. Run 019 rebuilt release 1.3 on a new
machine from a clean checkout of a later commit with no design change, to
the same database checksum and figures, and ran the test-mode power and
the views whose figures the documents now give. Run 020 is the working
run of release 1.4, a new layout after the frame count and SPI input
repairs; its ``--record`` wrote the figures that ``signoff.csv`` now
holds. Run 021, the release of version 1.4, rebuilt the layout of run 020
from a clean checkout of the tag, with the same database checksum, and
compared its figures with that file.

.. table:: Runs by stage

   ===  ================  ==========  ===========  ==========  ==========  =========  =====  ========
   Run  Stage             WNS (ns)    TNS (ns)     Hold (ns)   Overflow    DRC        Util.  Record
   ===  ================  ==========  ===========  ==========  ==========  =========  =====  ========
   002  placed            -3.36       -186.4       n/a         90          n/a        76.4%  002
   003  placed            +0.433      0            n/a         566         n/a        53.7%  003
   003  trial tree        +0.405      0            n/a         n/a         n/a        53.7%  003
   004  routed, first     -2.507      -1960.2      -0.027      382         473        53.6%  004
   004  routed, halo      -1.253      -340.8       +0.029      389         0          53.6%  004
   004  routed            +0.405      0            -0.034      389         0          53.6%  004
   004  ECO               +0.405      0            +0.104      n/a         0          53.6%  004
   005  clock tree        +0.486      0            +0.044      n/a         n/a        53.8%  005
   005  global route      +0.822      0            +0.085      177         n/a        53.8%  005
   005  routed            -1.007      -1.178       -0.117      177         0          53.8%  005
   005  ECO, func         +0.065      0            +0.093      n/a         0          53.8%  005
   006  routed            -0.437      -0.806       +0.033      309         0          53.8%  006
   006  ECO, func         +0.029      0            +0.033      n/a         0          53.8%  006
   006  ECO, shift        +7.399      0            +0.062      n/a         0          53.8%  006
   006  sign-off          +0.450      0            +0.089      n/a         6 (M2Fil)  53.8%  006
   007  placed            +0.68       0            n/a         90          n/a        53.6%  007
   007  clock tree        +0.504      0            +0.060      n/a         n/a        53.6%  007
   007  global route      +0.411      0            +0.078      120         n/a        53.6%  007
   007  routed            +0.523      0            +0.061      120         0          53.6%  007
   007  ECO, func         +0.506      0            +0.061      n/a         0          53.6%  007
   007  ECO, shift        +7.314      0            +0.099      n/a         0          53.6%  007
   007  sign-off          +0.428      0            +0.084      n/a         0          53.6%  007
   008  sign-off          +0.428      0            +0.084      n/a         0          53.6%  008
   008  extra DRC rules   n/a         n/a          n/a         n/a         226        53.6%  009
   009  sign-off          +0.416      0            +0.075      n/a         0          53.6%  009
   010  sign-off          +0.416      0            +0.075      n/a         0          53.6%  010
   012  trial, timing     +0.276      0            +0.064      n/a         n/a        53.4%  012
   013  ECO, func         +0.501      0            +0.081      n/a         0          53.4%  013
   013  ECO, shift        +9.047      0            +0.081      n/a         0          53.4%  013
   013  sign-off          +0.501      0            +0.080      n/a         0          53.4%  013
   014  sign-off          +0.501      0            +0.080      n/a         0          53.4%  014
   015  placed            +0.95       0            n/a         n/a         n/a        53.8%  015
   015  ECO, func         +0.585      0            +0.080      n/a         0          53.8%  015
   015  sign-off          +0.585      0            +0.081      n/a         0          53.8%  015
   016  sign-off          +0.585      0            +0.081      n/a         0          53.8%  016
   017  trial ECO         +0.585      0            +0.081      n/a         0          53.8%  017
   018  sign-off          +0.585      0            +0.081      n/a         0          53.8%  018
   019  sign-off          +0.585      0            +0.081      n/a         0          53.8%  019
   020  clock tree        +0.515      0            +0.050      n/a         n/a        53.9%  020
   020  routed            +0.662      0            +0.048      132         0          53.9%  020
   020  ECO, func         +0.219      0            +0.095      n/a         0          53.9%  020
   020  ECO, shift        +6.328      0            +0.070      n/a         0          53.9%  020
   020  sign-off          +0.282      0            +0.081      n/a         n/a        53.9%  020
   021  sign-off          +0.282      0            +0.081      n/a         0          53.9%  021
   ===  ================  ==========  ===========  ==========  ==========  =========  =====  ========
