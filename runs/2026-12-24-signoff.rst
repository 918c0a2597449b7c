Both levels from a clean build: the top's supply pairs and the reset-edge test
==============================================================================

The whole sign-off (``make -k signoff SIGNOFF_FLAGS=--record NUM_CORES=8``)
was run twice, each time from an empty build folder on a clean checkout:
once at commit fafbf6b with the new top grid, and once at commit 01174bc with
the bench's new reset case and no open items left. Both runs rebuilt the lane
and the top from the RTL to GDS, wrote the lane's views one corner a session,
ran the sign-off on each level and then the own checks. The layouts of the two
runs come from the same inputs, and every recorded figure was the same in
both. Figures that touch an SRAM rest on its typical-only view and are
estimates.

The top's VSS drop
------------------

The last top run of the previous record dropped 4.0% on VSS, always at the
same point of each lane (x = 115.2 um, the middle of the lane). The drop
analysis feeds a hardened block's current into the centre of each of its pin
shapes, so each lane's 50 mA entered its eight M6 VSS pins at their middle.
With evenly spaced M9 straps, the nearest VDD stack lay 0.36 um from that
point and the nearest VSS stack 10.4 um, so VSS added the resistance of
10 um of M6 on every pin.

The top's M9 now runs in VDD and VSS pairs, one pair every 10.8 um, with the
gap of each pair over the lanes' centre line, and the M6 to M9 stacks are
five cuts wide in place of three. Redrawing only the grid on the previously
routed top and repeating the drop analysis gave 1.30% on both nets, which the
rebuilt top then matched.

==================  ==========================  ============================
Figure              Previous grid (b1620f7)     Paired M9 (fafbf6b, 01174bc)
==================  ==========================  ============================
top drop, VSS       3.997% (28.0 mV)            1.301% (9.1 mV)
top drop, VDD       1.33% (9.3 mV)              1.301% (9.1 mV)
lane drop           0.81%                       0.74% (136 feed points a net)
top setup, SS       +26.7 ps                    +51.5 ps
top hold, FF        +13.7 ps                    +14.4 ps
==================  ==========================  ============================

The lane's own drop analysis is fed at the new stack positions, 136 a net.

The mutant bar
--------------

The top's draw of 30 left five survivors, one more than the bar allows. The
bench now sends reads whose frame and closing idle cycle end 0 to 3 ring
cycles before ``rst_n`` rises, and each must get the reset error. That
catches the ring domain's copy of the core reset held inactive, so the draw
is 26 of 30 and the control draw 18 of 20. The survivors left are:

* a clock gate's test pin and its hold counter, which change only power;
* a line-buffer valid bit whose inversion adds re-reads of a held word and
  no wrong pixel, even in back-to-back rows of 1,020 words;
* the bridge's state compare, which raises the acknowledge one core cycle
  early on the same edge that loads the response, so the ring half still
  takes stable data two ring cycles later. The specification fixes no
  response time, so no bench run can tell.

Sign-off lines
--------------

First run, commit fafbf6b (the bench still without the reset-edge case)::

    SIGNOFF PASS c2c_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    FAIL  ir           2 of 3 items passed
            fail pending/drop/VSS: nothing fails under the pending row susak_c2c:ir:drop/VSS: remove the row
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    SIGNOFF FAIL susak_c2c (not signed off): 27 passed; failed: ir; open: mutants

Second run, commit 01174bc, 52 minutes in all::

    SIGNOFF PASS c2c_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS susak_c2c: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own checks
----------

Flat timing of both levels' final netlists with extracted parasitics, each
lane by its own SPEF (``make flat-timing``), from the second run::

    func  slow  setup WNS      24.6 ps, TNS         0.0 ps
    func  slow  hold  WNS      39.3 ps, TNS         0.0 ps
    func  slow  clock insertion 421.0 ps, flat skew 53.8 ps, 22598 of 22598 sinks timed
    func  fast  hold  WNS      15.1 ps, TNS         0.0 ps
    func  fast  clock insertion 237.3 ps, flat skew 35.7 ps, 22598 of 22598 sinks timed
    shift slow  setup WNS     207.5 ps, TNS         0.0 ps
    shift fast  hold  WNS      15.1 ps, TNS         0.0 ps

Cell report (``make check-cells``)::

    hold buffer area           4.07 % (2078 cells, 161.20 of 3962.09 um2)  < 8 %         pass
    SLVT cells                 7.48 % (1945 of 26011)                      <= 35 %       pass
    outline width over height  1.98 (190.080 x 96.120 um)                  1.8 to 2.2    pass
    cell report c2c_lane: PASS
    hold buffer area           7.81 % (2344 cells, 181.75 of 2326.17 um2)  < 10 %        pass
    SLVT cells                 3.59 % (537 of 14944)                       <= 35 %       pass
    channel u_lane0 to u_lane1 1.08 um, no cells; u_lane2 to u_lane3 the same
    cell report susak_c2c: PASS

The scan shift passed through all 4 lane chains and all 19 top chains, and
the four-state run after reset passed.

What was not checked
--------------------

* The DRC deck ran on a sample of windows (221 of the top's 1,104), as the
  sign-off draws them. Markers in 14 rules that stock blocks break too are
  not judged.
* LVS traced the GDS's metal and vias to the cells' pins, and no device was
  extracted, since ASAP7 has no LVS deck. The lanes were traced to their
  pins and not checked inside at the top.
* The SRAMs have typical-only timing and no layout, and their power is what
  their Liberty states, so every path through them and the drop are
  estimates.

.. image:: 2026-12-24-top-final-pairs.png
   :width: 300

.. image:: 2026-12-24-top-congestion-pairs.png
   :width: 300
