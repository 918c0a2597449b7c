Top to GDS, flat timing and the lane's passing sign-off
=======================================================

The top at commit dfc0244 with the grid of the following commit, routed and
merged with the lane's GDS, timed on the routed lane's views. Every figure
that touches an SRAM rests on its typical-only view and is an estimate.

Placement first missed by 53 ps at SS on the result ports of lanes 0 and 3.
The 17 um strips had lost all their rows to the 14 um row rule, so those
lanes' result buffers were placed in the band, about 100 um from their ports.
The strips are now 18 um wide and fenced for the buffers of the lanes beside
them. Placed setup became +26.0 ps, and no RTL change was needed.

==========================  =====================  ===============================
Stage                       Figure                 Note
==========================  =====================  ===============================
placement                   +26.0 ps, TNS 0        ideal clocks
global route                +15.5 ps               16 gcell edges over the
                                                   adjusted M7 capacity, tracks free
detailed route              0 violations
cells                       14,960, 3,580 regs     2,327 um2
hold buffers                8.0% of cell area      limit 10%
SLVT                        3.6% of cells          limit 35%
==========================  =====================  ===============================

Flat timing of both levels' final netlists with their extracted parasitics,
each lane by its own SPEF (``make flat-timing``)::

    func  slow  setup WNS      21.9 ps, TNS         0.0 ps
    func  slow  clock insertion 418.6 ps, flat skew 55.8 ps, 22598 of 22598 sinks timed
    func  fast  hold  WNS      13.2 ps, TNS         0.0 ps
    shift slow  setup WNS     209.3 ps
    shift fast  hold  WNS      13.2 ps

Register means at SS: top 410.6 ps, lanes 400.9 to 412.5 ps. SRAM clock pins
363.8 to 375.2 ps, 35 to 45 ps ahead of their registers.

The grid went through three forms. Stacks from M6 to M8 along the whole
overlap left no vertical M7 tracks over the lanes (5,238 overflow) and M7
pads wider than the layer allows (73 DRC markers). The final grid puts M8
between the lanes' M6 straps and joins M6 to M9 every 21.6 um. Its last
sign-off left one rail over the 2% limit::

    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 3.9949 % (at most 2), 28 mV at u_lane3 (115.2, 44.82)

The lane's own sign-off, rerun on the RTL frozen at c48f169 with the routed
lane, passes every check::

    SIGNOFF PASS c2c_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top's last whole sign-off, after the lane's pass, run with ``--record``::

    PASS  slack        36 of 36 items passed
    PASS  levels       1 of 1 items passed
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 3.9969 % (at most 2), 28 mV at u_lane3 (115.2, 44.82)
    SIGNOFF FAIL susak_c2c (not signed off): 27 passed; failed: ir; open: mutants

The drop on VSS is now listed in ``signoff/pending`` with the mutant bar.

.. image:: 2026-12-24-top-final.png
   :width: 300

.. image:: 2026-12-24-top-congestion.png
   :width: 300
