Feedthrough registers in the spine's lower half
===============================================

Run r30 repeated run r28's placement with one change: the 600 feedthrough
registers, which r28 lined up at the die's centre line level with their
input pins over the spine's whole height, stand in the spine's lower half,
still at the centre line and in their pins' order (``flow/llc_slice/place.tcl``
of ``f97dd21``). In r28 the global route overflowed at that column, in the
upper half (y 210 to 290 um), where the mesh ports, the north banks'
interface and the line buffers' band bring the wires that cross the centre,
while the lower half had tracks to spare.

The run went from the netlist of RTL ``5c65642`` through floorplan and
placement on the bank's final LEF and views of the same day (the bank rebuilt
from ``57b10af``, whose sign-off figures equal run r23's), at 4 threads. The
placement stage took 1,829 s on a lightly loaded machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Routability estimate at the end
     - Slack before repair (ps)
     - Setup repair after legalization
     - Slack after repair (ps)
     - Overflow, global route of the placed database (two rounds)
   * - r28
     - 1.374
     - -318.7
     - 334 endpoints, 2,220 s
     - -12.8, hold +36.3
     - 4,725 (M2 1,863, M4 1,598, M6 1,236)
   * - r30
     - 1.349
     - -318.7
     - 44 endpoints, 15 s
     - +3.9, hold +37.0
     - 2,951 (M2 1,163, M4 982, M6 796)

The quick global route (two rounds against overflow, the flow's layer
adjustments, 126 s) read::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1968688       1041532           52.90%             5 /  0 / 1163
   M4             2907484       1103650           37.96%             4 /  0 / 982
   M6             4096942        638617           15.59%             4 /  0 / 796
   Total         21748004       4467173           20.54%            15 /  7 / 2951

Of the 2,189 overflowing gcells listed, 2,115 lie between x 320 and 400 um
(1,029 between 360 and 380), and they now spread over y 140 to 300 um
(240 to 280: 1,020; 160 to 220: 552). Nearly all are horizontal.

Findings
--------

- Moving the feedthrough registers down took 38% off the overflow and met
  setup at placement, but the overflow followed them into the lower half.
  The centre column itself, where 600 registers and their 1,200 link wires
  meet the top's logic, is the cause, not the half of the spine that holds it.
- The next placement should take the registers off the centre's 80 um: the
  link's one register stage can stand anywhere on its straight path without
  adding wire, so the two directions can be put at two x positions clear of
  the top's logic (the links' timing budget of 555 ps outside the slice
  leaves about 556 ps inside for the longer half). The specification places
  the stage at the middle of the spine, so that needs its change first.
- Not run: the clock stage, the flow's own global route and the detailed
  route of this placement, and no sign-off group.
