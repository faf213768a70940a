Slice placement with spine registers and moved feedthrough registers
====================================================================

Run r03b placed the slice at WNS -215.0 ps, with the feedthrough outputs, the
bank command registers and the writeback buffers worst, all of them set by
distance. These runs place the slice with ``make llc_slice-place`` after the
following changes. The issue decision and the miss-status table load a spine
register, from which each bank's command register loads a cycle later, and
line-write data takes the same stage (the hit takes 11 cycles, see the Pipeline
and timing budgets chapter). Evict beats are registered once more before they
load the writeback buffers. A placement step of the slice's own runs between
global placement and electrical repair (``flow/llc_slice/place.tcl``), and the
placement stage ends with setup repair.

Feedthrough registers
---------------------

The first try (r04, RTL of ``fbdae44``) only moved the 600 feedthrough
registers to the die's centre line and made the feedthrough outputs worse, at
-497.9 ps. Timing-driven global placement keeps the buffers that its repair
inserts, so each link's buffer chains stayed where the register had been. In
the worst path the register drives 40.5 fF to an inverter 220 um east of it,
from which the chain runs 590 um west to the pin. The scan-enable tree also
reached the moved registers over 350 um, at slews of 1.87 ns.

::

   1   40.5  512.9  225.8  225.8 ^ ft_ew_out[98]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
             652.3  143.8  369.5 ^ _081372_/A (INVx4_ASAP7_75t_L)
   ...
                           1020.9   data arrival time
                           -497.9   slack (VIOLATED)

The step now takes both halves of every link apart. It removes their buffers,
puts the register and its inverter on the centre line level with the input
pin, connects the moved registers' scan enable to a buffer of their own in
the middle of the spine, and deletes the tree buffers that this leaves without
loads. Parasitics are then estimated again, because moved cells keep the
estimate of their old place and repair saw nothing to do on the output half.
Repair then buffers each half of about 370 um. On the database of r04 the
feedthrough outputs went to +154 ps before legalization.

Port buffers
------------

Global placement pulled some mesh port buffers into the spine, up to 200 um
from their pins at the north edge. The net from a pin to its buffer is held
by the floorplan, so repair cannot buffer it. With the feedthrough step and
repair applied to the database of r04, 269 slew violations were left, all on
these nets (``mesh_txreq_flit[9]`` at 458 ps). The step puts every port
buffer against its own pin, which left none before legalization. The
mesh-strip and feedthrough fences of the floorplan were dropped, since
neither the global placer nor the legalizer honours a region without a group.

Spine registers
---------------

Apart from the feedthrough ports, r04 shows what the spine registers did. The
bank command registers (-181.7 ps in r03) and the writeback buffer storage
(-189.9 ps) no longer fail, and what is left of those paths ends at the new
registers. The larger groups were these:

.. list-table::
   :header-rows: 1

   * - Endpoints in r04
     - Pins
     - Worst slack (ps)
   * - miss-status requester lists
     - 720
     - -159.9
   * - configuration read id
     - 28
     - -159.2
   * - request queue miss-status compares (``line_bit``, ``set_bit``)
     - 512
     - -140.3
   * - miss-status requester counts
     - 42
     - -120.7
   * - ``mesh_txdat_flit`` register
     - 14
     - -116.9
   * - crossbar command counts
     - 48
     - -108.3
   * - registered evict beat ``wb_write_data``
     - 4
     - -89.3
   * - spine register (``spine_mask``, ``spine_tag``, ``spine_set``)
     - 72
     - -69.8
   * - crossbar return-slot counts
     - 32
     - -63.8

Most of these start at the miss-status table's ``requester_count`` registers
and pass the issue decision, some 40 cells deep, before a spine wire. The
crossbar counts also added the bank's credits after the decision, so their
update was rewritten to add the feedback first and let the decision only
select among the results (commit ``4edfb45``, which r04b includes).

Setup repair
------------

After the changes above, r04b legalized at WNS -116.7 ps on 1,363 endpoints,
worst at the txdat flit register. The remaining misses pass through blocks
whose RTL was not changed here (the issue logic, the request queue and the
miss-status table), so the placement stage now runs one ``repair_timing
-setup`` after legalization. It took 832 s at 4 threads and ended at
-18.8 ps on 63 endpoints, having resized 263 cells, swapped pins on 113,
inserted 119 buffers and removed 95. After the stage 413 slew violations were
left, mostly at the inputs of the first repair's long-wire buffers (``wire*``,
up to 285 ps). The legalization before setup repair moves some cells by up to
85 um.

Run r04c added a second ``repair_design`` after setup repair. Up to the end of
setup repair it repeated r04b exactly, then the second repair buffered 368
nets and the last legalization moved cells again. It left 230 slew violations
and lost 17 ps of WNS, now worst on the txdat flit register (-33.5 ps), the
miss-status requester lists (-23.2 ps) and the registered evict beat
(-22.7 ps). Why those paths lost slack was not traced. The step was dropped
again, so the scripts are those of r04b, and its slew violations stay open for
a later stage.

Results
-------

All figures are at the slow corner with ideal clocks, after
``estimate_parasitics -placement``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03b
     - r04
     - r04b
     - r04c
   * - RTL, scripts
     - ``cbb0bc8``
     - ``fbdae44``, scripts of the working tree
     - ``4edfb45``, ``567cb99``
     - ``4edfb45``, ``27828de``
   * - setup WNS (ps)
     - -215.0
     - -497.9
     - -16.4
     - -33.5
   * - setup TNS (ps)
     - -322,673
     - -569,991
     - -265
     - -1,596
   * - failing endpoints (pins)
     - not counted
     - 3,318
     - 40
     - 148
   * - hold WNS (ps)
     - +16.5
     - +13.7
     - +14.2
     - +14.2
   * - slew violations
     - not recorded
     - 5,323
     - 413
     - 230
   * - area with macros (um2)
     - 219,746
     - 219,438
     - 218,727
     - 218,825
   * - placement run time, peak memory
     - not recorded
     - 2,541 s, 5.5 GB
     - 2,912 s, 5.5 GB
     - 3,023 s, 5.5 GB
   * - setup repair run time
     - not run
     - not run
     - 832 s
     - 923 s

The endpoints that fail in r04b, grouped (D and scan-in pins counted
separately):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Pins
     - Worst slack (ps)
   * - request queue miss-status set compares (``g_row_mshr[1]``)
     - 16
     - -16.4
   * - txdat arbiter slot register ``stage1``
     - 6
     - -12.0
   * - miss-status ``serve_count``
     - 10
     - -7.0
   * - ``mesh_txdat_flit`` register
     - 3
     - -4.4
   * - miss-status serve arbiter
     - 5
     - -2.5

The set compares start at the queue's op registers. The ``stage1`` and
``serve_count`` paths run between the miss-status table's read-data serving
and the txdat arbiter's slot choice, both ways across the spine. The txdat
flit register is loaded by the column merge, which synthesis maps as one chain
of AO221 cells that placement strings along the spine.

The bank was placed again with the stage script of r04c. Its setup repair
found no violation in 4 s, the second electrical repair added two buffers on
one net, and it stayed at WNS +61.9 ps and hold +8.9 ps.

Not checked in these runs: hold at FF, the clock tree, routing, and the
electrical figures of r03b, which were not kept.
