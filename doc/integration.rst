Susak-C2C integration notes
===========================

These notes are for the chip engineer who places the four copies of
``susak_c2c``, one per sensor quadrant. Each copy takes four pixel lanes from
its deserializer, sends four result lanes to its receiver, and is loaded and
read over the register ring. The block comes in two speed grades, 1.0 GHz and
1.1 GHz, from one layout. Release 1.6 is the hand-off. Its lane and top
are synthesized and laid out anew from the RTL (Release 1.6 below). The
figures below come from the release 1.3 run
(``runs/2026-12-25-release-1.3.rst``), unless a line names another run, and
have not yet been measured again on release 1.6's layouts.
What each release changes for the chip is listed under its own heading
below. Release 1.3.1 changes no view.

Hand-off views
--------------

``make views`` writes the views of the lane and of the top from their routed
databases, into ``build/c2c_lane/views`` and ``build/susak_c2c/views``. The
chip needs only the top's, which replace release 1.5's.

==============================  ==========================================================
File                            Content
==============================  ==========================================================
``susak_c2c.gds``               layout, with the four lanes' GDS merged in. The SRAMs are
                                abstract and have no layout
``susak_c2c.lef``               abstract: outline, signal pins, supply pins, blockages
``susak_c2c_slow.lib``          timing model at SS, 0.63 V, 100 C
``susak_c2c_fast.lib``          timing model at FF
``susak_c2c_typical.lib``       timing model at TT
``susak_c2c.v``                 routed netlist, with ``c2c_lane`` instances
``susak_c2c.spef``              the top's extracted parasitics (each lane's are in its own)
``susak_c2c_MODE_GRADE.sdc``    the constraints of one mode (``func`` or ``shift``) and
                                one grade (``1000`` or ``1100``), as the timer read them,
                                with every budget written as a figure and no file sourced
``susak_c2c.sdc``               the constraints that the layout was built with, at 909 ps
                                and with ``scan_en`` left free for repair
==============================  ==========================================================

The hand-off SDC comes in both modes for both grades, and the lane's folder
holds the same four files for ``c2c_lane``. Each is written in a session of
its own from the routed database and its extracted parasitics, with the
grade's period and with ``scan_en`` held by case analysis (0 in ``func``, 1 in
``shift``), as sign-off reads the constraints. The two grades' files of one
mode differ only in the figures that follow the functional period (Clock and
reset figures below).

Each Liberty file was written in a session with only its corner loaded, from
constraints without driving cells, so the models carry no driver's delay and
the fast model has the fast clock to output. The models carry the block's
clock insertion as clock tree arcs, but not the clock figures and bounds of
the constraints, which the chip's constraints must carry (Clock and reset
figures, under Clocks).

Outline and pins
----------------

The block is 230.472 x 456.840 um. In R0 the pixels enter on the west edge
and the results leave on the east, and from north to south it holds lane 0,
lane 1, the tracker band (y = 195.48 to 261.36 um), lane 2 and lane 3. A
copy placed mirrored takes its pins with it, so the deserializer and the
receiver of that quadrant sit on the mirrored edges.

==================================  ========  =====================
Pins                                Edge      Position
==================================  ========  =====================
``pixK_*``, ``scan_in[4K..4K+3]``   west      in the rows of lane K
``resK_*``, ``scan_out[4K..4K+3]``  east      in the rows of lane K
``clk``, ``rst_n``, ``ring_clk``,   west      in the band
``ring_rst_n``, ``ring_in_*``,
``pix_rgn_*``, ``scan_en``,
``scan_in[16..18]``
``res_trk_*``, ``ring_out_*``,      east      in the band
``scan_out[16..18]``
``VDD``, ``VSS``                    top face  21 straps each on M9
==================================  ========  =====================

All 551 signal pins are on M4. The abstract blocks M1 to M9 over the whole
outline, so the chip routes nothing over the block. M8 and M9 carry the
block's supply mesh. The abstract is read back into an empty database by
``make views``, which fails on a port without a pin, a pin on the wrong edge
or above M7, a supply pin off M9 or a layer without a blockage.

Both grades must drop into the same place in the chip, so ``make views`` also
holds the abstract to release 1.0's, which ``doc/susak_c2c_1.0_abstract.json``
keeps as written from the abstract of the build at ed92c91. The outline,
every signal pin's name, edge, layer and rectangle, and the 42 M9 straps must
be equal, and each difference fails with its own line. The release 1.0
abstract passes this comparison.

Supply
------

The M9 straps run north to south in VDD and VSS pairs, 1.6 um wide with a
1.2 um gap inside each pair and a pair every 10.8 um, centred over the lanes'
middle. The chip's grid must land on every one of the 42 straps. On the
sustained workload at TT the block draws 116.10 mW at 1.0 GHz and
118.56 mW at 1.1 GHz (166 and 169 mA at 0.7 V), with 2 mW
assumed for each 256x64 SRAM and 1 mW for the 128x64.

The static drop limit of 3% per rail is shared out between the levels:

=====  =====  ==============  ==============  ===========================================
Level  Share  1.0 GHz         1.1 GHz         Fed at
=====  =====  ==============  ==============  ===========================================
lane   1.0%   0.78% (5.4 mV)  0.83% (5.8 mV)  the top's via stacks on the lane's M6 pins
top    2.0%   0.97% (6.8 mV)  0.99% (6.9 mV)  the block's own M9 pins, each as a source
chip   0.0%   not analysed    not analysed    what is left of 3% falls to the chip's grid
=====  =====  ==============  ==============  ===========================================

The top's figure assumes an ideal supply at each of its M9 pins. The drop in
the chip's grid from its bumps to those straps comes on top, and must stay
within 3% less the two block figures.

Clocks
------

``clk`` runs at 1.0 GHz in the 1.0 GHz grade and at 1.1 GHz (909 ps) in the
1.1 GHz grade, and ``ring_clk`` at 100 MHz, asynchronous to it. One layout
serves both grades. The trunk inside the block brings ``clk`` to the four
lane pins and to the band's register tree. The latencies from the block's
ports, as flat timing of both levels measured them, are:

======================================  ==========  ==========
Sinks                                   SS (ps)     FF (ps)
======================================  ==========  ==========
lane ``clk`` pins                       172 to 181  97 to 105
registers, lanes and band (mean)        405 to 417  220 to 231
registers and SRAMs (earliest, latest)  363, 424    194, 240
``ring_clk`` registers                  121 to 122  62 to 64
======================================  ==========  ==========

``doc/clock_report.txt`` lists every partition and every SRAM. The port
budgets count from the mean register arrival, so the chip must clock the
deserializer and the result receiver as if the block's ``clk`` pin had that
mean as its latency. With the deserializer's launch at that time, a pixel may
take up to 450 ps and must take at least 0 ps to the block's pin. The
results leave within 600 ps of that time (1.0 ns less the 400 ps budget, or
509 ps in the 1.1 GHz grade) and hold until at least 0 ps after it. The ring
ports are budgeted 5 ns on each side of ``ring_clk``'s mean register arrival.

Clock and reset figures
~~~~~~~~~~~~~~~~~~~~~~~

The Liberty models leave out these figures of the top's constraints, so the
chip's constraints must carry them for every copy. A chip that times the
block from its netlist and SPEF gets them from the mode's SDC instead.

===============================  =============  =============  =========
Figure                           1.0 GHz grade  1.1 GHz grade  Mode
===============================  =============  =============  =========
``clk`` period                   1000 ps        909 ps         ``func``
``clk`` period                   10 ns          10 ns          ``shift``
``ring_clk`` period              10 ns          10 ns          both
setup uncertainty, both clocks   30 ps          30 ps          both
hold uncertainty, both clocks    10 ps          10 ps          both
``clk`` latency before the tree  450 ps         450 ps         both
``ring_clk`` latency before it   200 ps         200 ps         both
crossing bound, each direction   1000 ps        909 ps         both
``rst_n`` bound                  1000 ps        909 ps         both
``ring_rst_n`` bound             10 ns          10 ns          both
===============================  =============  =============  =========

The latencies before the tree are ideal planning figures for the block's
registers. Once the chip's tree is built both clocks are propagated, and the
block's own insertion comes from the models. The crossing bound applies from
``clk`` to ``ring_clk`` and back, and the reset bounds from each reset port.
All three are maximum delays that ignore clock latency, and they stay at one
functional period in ``shift`` mode. Hold is not checked between the two
clocks or from either reset. Both resets take an input delay of 0 ps against
their own clock.

Budgets
-------

The top's budgets towards the chip, as the locked limits state them and as
flat timing of the release run met them (``doc/budget_report.txt``). Slacks
are in ps: setup at SS in each grade, and hold at FF, which does not depend
on the grade. They are in ``func`` mode unless marked.

==============  =============  ============  ============  =======  =======  =============
Ports           Delay (ns)     Reference     Driver, load  1.1 GHz  1.0 GHz  Hold
==============  =============  ============  ============  =======  =======  =============
``pix*``        0 to 0.45 in   ``clk`` mean  BUFx2         +69.9    +160.9   +11.9
``res*``        0 to 0.40 out  ``clk`` mean  10 fF         +162.4   +253.4   +72.7
``ring_in*``    0 to 5.0 in    ring mean     BUFx2         +4802    +4802    +6.1
``ring_out*``   0 to 5.0 out   ring mean     10 fF         +4572    +4572    +105.8
``scan_in*``    as ``pix*``    ``clk`` mean  BUFx2         +109.9   +200.9   +14.1 (shift)
``scan_out*``   as ``res*``    ``clk`` mean  10 fF         +208.3   +299.3   +58.8 (shift)
``rst_n``       bound          ``clk``       BUFx2         909 ps   1000 ps  asynchronous
``ring_rst_n``  bound          ``ring_clk``  BUFx2         10 ns    10 ns    asynchronous
==============  =============  ============  ============  =======  =======  =============

Chain 18, on ``ring_clk``, takes the ring ports' budgets instead.

Each lane is built to this budget at its own ports. The slacks are those of
flat timing through the pins of all four lanes, so they show how the top
meets it:

==========  =============  ============  ====================  =======  =======  =====
Lane ports  Delay (ns)     Reference     Driver or load        1.1 GHz  1.0 GHz  Hold
==========  =============  ============  ====================  =======  =======  =====
``pix*``    0 to 0.50 in   ``clk`` mean  BUFx2 (west strip)    +101.6   +192.6   +19.1
``res*``    0 to 0.45 out  ``clk`` mean  10 fF (east strip)    +168.8   +259.8   +72.7
``bc*``     0 to 0.30 in   ``clk`` mean  BUFx4 (band station)  +432.1   +523.1   +68.2
``sum*``    0 to 0.30 out  ``clk`` mean  30 fF (band station)  +497.6   +588.6   +35.9
``rst_n``   0 to 0.30 in   ``clk`` mean  BUFx4                 +188.5   +279.5   +71.8
==========  =============  ============  ====================  =======  =======  =====

The lane's constraints state its ``clk`` pin at 177 ps after the top's port
at SS. The routed top delivers 172 to 181 ps (the four lanes, measured at the
lane's first cells), and ``make clock-report`` fails if a lane is more than
10 ps off the stated figure. The lane's tree adds about 230 ps at SS and
about 125 ps at FF to its registers, and its banks are clocked about 35 ps
ahead of its registers. Each lane's share of the drop is 1.0%, with its
supply fed at the 136 points a net where the top's stacks land on its M6
pins (x = 7.24 + 10.8k um for VDD and 10.04 + 10.8k um for VSS, in the
lane's coordinates).

Between the grades
------------------

Both grades are the same GDS, netlist, abstract and Liberty models, so the
chip's floorplan, pins and grid do not change. The abstract is held to
release 1.0's by ``make views``. What changes with the grade:

=============================  ===================  ===================
Figure                         1.0 GHz              1.1 GHz
=============================  ===================  ===================
``clk`` period, ``func``       1000 ps              909 ps
throughput                     8.0 Gpixel/s         8.8 Gpixel/s
power at TT, workload          160.5 mW             165.6 mW
drop, lane and top             0.85% and 1.31%      0.91% and 1.34%
hand-off constraints           ``*_func_1000.sdc``  ``*_func_1100.sdc``
crossing and ``rst_n`` bounds  1000 ps              909 ps
=============================  ===================  ===================

The clock latencies and the hold figures are those of the one layout and
do not depend on the grade. The budgets in ns do not scale, so the
deserializer and the receiver keep their timing, and the result window
narrows to 509 ps in the 1.1 GHz grade.

Resets
------

Both resets are asynchronous and active low, and may be asserted and
released at any time. ``rst_n`` must stay low for at least 60 ns and
``ring_rst_n`` for at least four ``ring_clk`` cycles. A reset acts only at
clock edges, so both clocks must run while it is held for its minimum length.
After ``rst_n`` rises, pixel beats are taken from the fourth core cycle and
ring requests are served from the fourth ring cycle. After ``ring_rst_n`` rises, a frame is taken from
the fourth ring cycle, when an idle cycle precedes it. The specification's
Resets section gives the cycles in between, which allow for a synchronizer
that resolves one cycle late or early.

The register ring
-----------------

The block is one station of a daisy-chained ring on ``ring_clk``. It takes
requests whose hop count is 0, drops frames of the reserved kind and forwards
all other words two cycles later.
The chip's ring master keeps one request outstanding on the whole ring. The
interface document gives the frames, the address map and what happens where
requests meet. After reset the recipes and the coefficient table hold no
valid values, so the master writes them before it enables tracking with
``CTRL``.

Scan
----

The block has 19 chains: four in each lane (``scan_in[4K..4K+3]``), two on
``clk`` at the top (16 and 17) and one on ``ring_clk`` (18). Shift runs at
100 MHz on both clocks, with ``scan_en`` high. ``scan_en`` must change only
while both clocks are stopped. It holds the lanes' clock gates open. The
scan flops have only an inverted output, so a chain with an odd number of
flops inverts. Each lane's chains hold 1,213 flops, the 54 spare flops
among them. The top's core chains 16 and 17 hold 1,736 and 1,727 flops with
46 spare flops, and the ring chain 213 with the four spare flops on
``ring_clk``.

Release 1.6
-----------

Release 1.6 has release 1.5's function with the region selects repaired, and
``PERR_USE`` is now part of the RTL. The lane and the top are synthesized
and laid out again, with their spare cells inserted as in release 1.4. For
the chip:

* The Liberty, netlist, SPEF and GDS of both levels change. ``make views``
  holds the top's abstract to release 1.0's outline, 551 pins and 42 M9
  straps, and they are equal (Outline and pins). The LEF files were not
  compared byte for byte with release 1.5's.
* The top's core chains 16 and 17 hold 1,736 and 1,727 flops (release 1.5:
  1,727 and 1,722), so chain 16 no longer inverts and chain 17 now does. The
  ring chain and the lanes' chains keep their lengths (see Scan).
* Two region-select cases behave differently for the host, as the
  interface document states them (Where requests meet). A region load that
  meets the row start taking an earlier held load is ignored, so that row
  runs on the held region's values, and the select that the tracker sends
  again takes effect at the following row start. Release 1.5 took such a
  load as an update, which went live at the next epoch in mid-row. A select
  no longer writes its tracked pitch back over a saved pitch that the ring
  wrote after the tracker read it, so a ring write answered as done stays
  done.
* ``CTRL[2]`` ``PERR_USE`` is unchanged for host software. Its reset value,
  its access and the rule it selects are release 1.5's. It is now an
  ordinary register of the ring bridge rather than a spare flop.

A metal-only change after release 1.6 follows the steps under Release 1.4,
with release 1.6 in place of release 1.4. It rebuilds release 1.6 from its
commit, and ``make check-base`` compares the rebuild with release 1.6's
digests. Release 1.6 uses no spare, so every spare of both levels is free.

Release 1.5
-----------

Release 1.5 is release 1.4 with ECO 2, a metal-only change of the top: a
dump in which any lane reported a parity error no longer steps the tracker
(specification, Sums and Newton step, and the specification at commit
77287f7, Metal-only change of release 1.5).
For the chip:

* The lanes' views are release 1.4's, since no lane was touched. The top's
  LEF is release 1.4's byte for byte, so the outline, every pin, the
  blockages and the M9 straps are unchanged.
* The top's Liberty, netlist, SPEF and GDS change. The netlist gains the
  ``PERR_USE`` register in the spare flop ``spare_bridgecore_sdfh_0`` and 13
  reconnected spare gates, and 29 nets are routed again. No cell was added,
  removed, moved or resized, and the scan chains and the clock tree are
  release 1.4's.
* Host software sees a new field ``CTRL[2]`` ``PERR_USE``, reset 0, read and
  written with the rest of ``CTRL`` (interface document, Control and
  status). While it is 0, a dump with a lane's parity error is not accepted
  for a Newton step, so ``TSTAT``'s ``ACCEPTS`` does not count it and
  ``UPDATES`` does not follow. ``STATUS[9]`` is set as before. Host software
  written for release 1.4 writes the bit as 0 and gets the new rule without a
  change. A host that wants release 1.4's behaviour, for a diagnosis, writes
  the bit as 1, and a read of ``CTRL`` now returns it.

A metal-only change on release 1.5's top is made at commit 77287f7, whose
build runs ECO 2. It rebuilds release 1.4 from that commit, runs
``make check-base`` and the ECO 2 stage (``make eco``), and makes its own
edits on the ECO'd database.
The spares left are those of release 1.4's insertion list
(``spare_cells.txt`` in the top's reports folder) that the ECO report
(``build/eco2/eco_report.txt``) does not name: 361 of the top's 375, and all
of the lane's. ``make check-floorplan-eco`` lists the used ones and confirms
that every other spare input is still on its tie net. Of the groups beside
the bridge's core half and the ring station, ``bridgecore`` has its second
flop, both buffers, the OAI22 and the XOR2 left, and ``station`` both its
``ring_clk`` flops, an inverter, a NOR2, the AOI22, the OAI22, the XOR2 and
both buffers.

Release 1.4
-----------

Release 1.4 is release 1.3.1 with spare cells in the base layers of the lane
and the top, so that the next functional change can be made in metal and
vias alone (specification, Spare cells). The RTL, bench, constraints,
function, ring map, latencies and throughput are release 1.3.1's. For the
chip:

* The top's outline, every pin, the blockages and the M9 straps are
  unchanged. Its abstract reads back equal to release 1.0's, and the LEF
  files of the lane and the top are byte for byte release 1.3.1's.
* The Liberty, netlist, SPEF and GDS of both levels change, because every
  cell was placed again around the spares. The netlists hold the spare cells
  (``spare_*``), whose outputs float and whose inputs are tied low, and the
  scan chains hold the spare flops (see Scan). The SDC files keep every
  value and name other reference registers for the port delays, since the
  register nearest the mean clock arrival has moved.
* The GDS of the top holds the lanes' new layout, with 27 spare groups in
  each lane and 25 in the top.

A metal-only change on release 1.4 is made as follows.

* Rebuild release 1.4 from its commit with the same tool versions (tools
  README) and run ``make check-base``. It compares every instance's master,
  status, place and orientation in both final layouts with the committed
  digests and stops on any difference. Nothing is edited on a start that
  fails it.
* Pick the spares in the level that the change touches. The build's
  ``spare_cells.txt`` (in each level's reports folder) lists every group with
  its place, the clock nets of its flops and its cells. In the lane, a new
  register that must load while the stream is idle (from ``bc_load``, say)
  takes the group's ``sdfh_1`` on the free branch, and one in the datapath
  takes ``sdfh_0``. At the top, a fix in the ring station or the ring half
  of the bridge takes the ``bridgering`` or ``station`` group, whose flops
  are on ``ring_clk``.
* Reconnect the spares on the routed database in an ECO script: take each
  used input off its group's tie net, connect the new nets, destroy the
  wires of every touched net, and route incrementally. A spare flop keeps
  its clock and its place in the scan chain.
* Sign the change off with a configuration of its own whose ``[frozen]``
  table keeps ``base_layers``, ``pins`` and ``outline`` against release
  1.4's final layout. No cell is added, moved or resized.

A change stays within one level. The lane has no spare ports, so a signal
that must cross the lane boundary needs new base layers. A change in the
lane changes all four copies, since they share one layout.

Release 1.3.1
-------------

Release 1.3.1 is release 1.3's RTL, constraints, flow and layout with a
stronger testbench, and no view changes. The routed DEFs of the lane and the
top are the same files as release 1.3's, the GDS files hold the same layout
(they differ only in the dates that the writer stamps), and the top's LEF,
Liberty, netlist, SPEF and SDC files are byte for byte release 1.3's. The
interface document now states the earliest ring cycle of each register ring
response (section Response time), which release 1.3 already met.

Release 1.3
-----------

Release 1.3 gates the clocks of all 35 SRAMs and of the lanes' rarely loaded
registers, with ECO 1's ``TSTAT`` folded into the RTL. Function, the ring
map, latencies and throughput are release 1.2's. For the chip:

* The outline, every pin, the blockages and the M9 straps are unchanged. The
  top's abstract reads back equal to release 1.0's.
* Power on the workload falls from 160.6 to 116.10 mW at 1.0 GHz and
  from 165.7 to 118.56 mW at 1.1 GHz, and the supply current with it
  (see Supply). The four copies together draw 178 mW less at 1.0 GHz
  and 189 mW less at 1.1 GHz. Leakage is unchanged, nearly all of it
  the SRAMs'.
* The SRAMs draw their clock current only in cycles with an access, so the
  supply current follows the traffic more closely than before. The drop
  figures are in Supply.
* The lane and the top are new layouts, so every timing arc of the views
  has moved. The top's largest changes at SS are on ``res_trk_pitch[22]``
  (clock-to-output +302 ps, to 740 ps) and ``ring_out_data[0]`` (+247 ps,
  to 856 ps), all within the ports' budgets, which sign-off holds at both
  grades. ``scripts/lib_compare.py`` lists them against release 1.2's views.
* Clock insertion is 454.6 ps at SS and 249.0 ps at FF (was 424.8 and
  239.9 ps), and the flat skew 60.1 and 31.0 ps (was 56.5 and 41.6 ps). The
  lanes' clock pins see 173 to 181 ps at SS, as the lanes' constraints state
  (177 ps).
* Scan is unchanged in shape: 19 chains, with every clock gate open while
  ``scan_en`` is high. In capture the gates follow their enables, so an ATPG
  tool must model them as clock gates with their test pin on ``scan_en``.

ECO 1 (release 1.2)
-------------------

ECO 1 added one read-only register, ``TSTAT`` at ring address 0x0303, which
counts the Newton updates broadcast to the lanes and the epoch dumps accepted
for a step (the interface document's Tracker statistics). It was made on
release 1.1's routed top by a scripted ECO (``runs/2026-12-24-eco1.rst``).
For the chip:

* The register ring's address map gains ``TSTAT``. 0x0303 answered with the
  address error before and now reads the counts, and a write there is
  ignored with status done. The host should read ``TSTAT`` at least every
  4 ms at 1.0 GHz and every 3.6 ms at 1.1 GHz.
* The outline, every pin, the blockages and the M9 straps are unchanged.
  The ECO'd top's abstract reads back equal to release 1.0's, and its LEF
  is the same file as release 1.1's.
* The lanes are unchanged, and so are their views.
* The top's chain 16 grows from 1,685 to 1,717 flops, since the 32 counter
  flops join it. The other chains keep their lengths, and the parity of
  every chain is unchanged.
* The top's timing views move by a few picoseconds on the ring outputs and
  a scan input, where the router took new tracks beside the ECO's nets. The
  largest changes, all far inside the 5 ns ring budgets and the scan
  budgets, are ``ring_out_data[1]``'s clock-to-output (+10.1 ps at SS,
  +3.8 ps at FF) and ``scan_in[16]``'s hold constraint (+4.4 ps at SS,
  +2.1 ps at FF). ``make eco-view-changes`` lists them.
* Clock insertion and flat skew stay 424.8 ps and 56.5 ps at SS, 239.9 ps
  and 41.6 ps at FF, and the lanes' clock pins see the same latency.
* Power on the workload rises by 0.1 mW at either grade, to 165.7 mW at
  1.1 GHz and 160.6 mW at 1.0 GHz (estimates), and the top's static drop
  stays 1.34% and 1.31%.

Estimates and what was not checked
----------------------------------

* The SRAMs are abstract views with typical timing only. Their paths are
  timed with a 10% derate, and their power is the assumed 2 mW and 1 mW.
  Every figure that involves them (SRAM paths, insertion to SRAM clock pins,
  drop) is an estimate.
* DRC runs the kit's deck on sampled windows of the top, not the whole
  layout. LVS traces metal connectivity only, since the kit has no device
  extraction deck.
* The chip-level drop between bumps and the block's M9 straps was not
  analysed.
* Shift mode is timed with ``scan_en`` held, and capture in ``func`` mode.
  No ATPG pattern set was generated.
