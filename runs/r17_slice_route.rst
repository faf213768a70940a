Slice routed on the routed bank's views
=======================================

Run r17 took the slice of run r12b (RTL of ``9a0c8f0``, whose netlist the
RTL of ``b58c7ba`` synthesizes unchanged) through its clock stage, global
route and detailed route, with the views of the routed bank of run r15
(insertion 376.0 ps at SS, 247.6 ps at FF). Its placement is r12b's
database: the place stage's inputs differ from those of r12b only in
``scan_stitch.tcl``, whose new restitch is off at placement, and
``detours.tcl``, which the slice does not use, so their stamps were renewed
by hand rather than placing the slice again. The run used 8 threads.

Placement at a lower density
----------------------------

A placement at a target density of 0.4, to spread the spine's centre where
r14 overflowed, was stopped in its setup repair. The placer spread the top's
logic along the spine rather than across it, and legalized wire length grew
from 1.86 to 2.62 million um, with 903 endpoints failing by up to 504 ps
before repair (r12b at 0.6: 113 endpoints, -81.2 ps). The density stays 0.6.

Clock stage
-----------

``make llc_slice-cts`` with setup repair bounded at 100 moves rebalanced the
trunk to the routed bank's insertion::

   clock trunk: bank insertion 376.0 ps at SS
   clock trunk: bank insertion 247.6 ps at FF
   clock trunk: root of 5 buffers, 8 in the registers line, banks lead the registers by 376.5 ps at SS against 376.0 ps of insertion
   clock trunk: root of 5 buffers, 8 in the registers line, banks lead the registers by 225.4 ps at FF against 247.6 ps of insertion
   [INFO RSZ-0032] Inserted 5298 hold buffers.
   worst slack max -84.4
   tns max -4056.3
   worst slack min 8.8

The trunk's buffers scale less from SS to FF than the bank's tree, so at FF
the banks lead by 22 ps less than their insertion. Skew across the bank
edges is -12.6 to +11.2 ps at SS and +2.4 to +30.3 ps at FF. The worst setup
path ends at the enable of a writeback-buffer clock gate, whose clock pin
sits early in the tree. The stage took 1,700 s.

Global route
------------

With the layer adjustment at 0.0 (r14: 0.10, which left 2,443 gcells over
by at most 7 tracks, all on the horizontal layers), the global route had no
overflow after 11 extra rounds, in 14.4 minutes::

   Total         28135025       3578126           12.72%             0 /  0 /  0
   worst slack max -218.3
   worst slack min -33.5

The clock nets were no longer detoured as in r14: the banks' clock pins
spread 65.9 ps at SS (r14: 111.8 ps), and the skew across the bank edges was
-48.3 to +1.6 ps at SS.

.. image:: r17_slice_congestion.png

Repair on global-route parasitics did not get through ``repair_design``:
after 15 minutes it had not reported its first 6,400 of 109,318 nets, since
each buffer it inserts is routed again incrementally. Repair on placement
parasitics after the global route then finished in 8 minutes (821 buffers
for transition, setup -81.7 ps after 114 moves, 10 hold buffers), but the
router's incremental update crashed in the detailed placement that followed
(signal 11 in ``GlobalRouter::addDirtyNet``), because repair had removed
nets that the router still held. The slice now repairs on placement
parasitics ahead of its global route (``REPAIR_PARASITICS=placement`` in
``flow/flow.mk``). The global route after that repair, again without
overflow, read::

   Total         28135029       3596876           12.78%             0 /  0 /  0
   slack SS: setup -203.4 ps, hold -21.5 ps, hold total -213.9 ps
   slack FF: setup 112.6 ps, hold -61.7 ps, hold total -6979.6 ps
   hold misses: 212 at scan inputs, 394 at other endpoints

The worst hold misses at FF end in the spine's write-data registers of the
crossbar, fed from the miss-status line buffers.

Detailed route
--------------

The centre of the spine is full at every horizontal layer, and the detailed
router's first pass met it: 149 markers at 10% of the first pass, 42,780 at
20% and 44,613 at 30%, after 15 minutes. At that rate 16 passes would have
taken several hours, so the route was stopped and the router run again alone on the
saved global route (``flow/stages/detail_route.tcl``) with its first pass
only (``ROUTE_ITERATIONS=0``), so that the rest of the flow and the sign-off
run could follow.

The first pass took 71 minutes at 8 threads (5,124 s with pin access,
15.1 GB) and left 167,520 markers: spacing, end-of-line and shorts on M2 to
M4, and cut spacing. The report lists the first 10,000 of each kind, and of
the 56,507 listed, 54,914 lie between x 200 and 500 um and y 150 and 300 um,
the spine's centre under the congestion map's dark column::

   Completing 20% with 42780 violations.
   Completing 60% with 88188 violations.
   Completing 100% with 158918 violations.
   [INFO DRT-0199]   Number of violations = 167520.

A route of the spine's centre needs fewer wires there, not more passes: the
global route had every track of the horizontal layers and no margin, so the
detailed router found no room for its own detours round pin access and vias.

Fill, extraction and stream-out
-------------------------------

``make llc_slice-final`` filled the slice (2,685,684 filler cells), extracted
it and wrote its timing at each corner in 1,330 s (13.6 GB), and streamed it
out with the bank's own stream of run r15 merged in (78 s, 433 MB). The flow's
extraction of this route reads::

   worst slack max -357.4
   tns max -85578.6
   worst slack min -118.6
   tns min -47630.7
   Design area 219594 um^2 73% utilization.

Its parasitics also moved the clock. The trunk, routed on M6 and M7, is
faster than the M5 wire that the clock stage estimated it with, while the
register tree changed less, so the banks' clock pins now arrive 80 to 119 ps
early against the top's registers at SS, and 59 to 85 ps at FF::

   corner  block clock pin                   pin insertion    block  top mean     skew
   SS      u_bank2/clk                     320.7     376.0    696.7     816.1   -119.4
   FF      u_bank0/clk                     191.5     247.6    439.1     524.3    -85.2

The trunk needs balancing against the layers that it is routed on, or on its
extracted wires.

Every buffer of the trunk had an output net of its own name (32 of them), so
the netlist that sign-off writes from the final database would have declared
a net and a cell of one name. The nets were renamed in r17's final database
before its sign-off run, by a session that read it, renamed each net that
shares its name with a cell to that name with ``_net`` appended, and wrote it
back. The trunk's script names them so since ``5725e14``.

The whole sign-off run of the slice (``make signoff-slice SIGNOFF_JOBS=12``)
started on this database and stream at 07:17.

.. image:: ../doc/images/llc_slice_route.png

Sign-off
--------

The whole sign-off run (``make signoff-slice SIGNOFF_JOBS=12``, on
``b733b92``'s configuration) had not finished when this record was written:
after 85 minutes it was drawing the DRC windows of the slice, about 80 an
hour, and its timing, clock and electrical groups had not reported. The
groups that had reported:

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, design, bench, equiv, coverage, mutants, rtl
     - pass (equivalence and RTL checks with ``scan_enable`` at 0)
   * - size
     - open: 60,935 cells against at most 51,000 (pending row)
   * - structure
     - fail: three constant outputs, ``mesh_txreq_flit[41]`` and ``[43]``
       and ``mesh_txrsp_flit[3]``, stxn bits that no transfer sets at 8
       miss-status entries; allowed with that reason since ``806195e``
   * - gatesim
     - fail, 0 of 24: the bank's row-write check fired at 1 ns, before the
       slice's reset had reached the bank in the netlist run, which starts
       from random flip-flop values. The check is armed from the first reset
       since ``5c65642``; ``signoff run --only gatesim`` on that commit and
       r17's netlists passed 24 of 24.
   * - lvs
     - fail: 3,830 shorts of the first-pass route, VDD to VSS among them
       (the metal traced to the cells' pins, the banks not checked inside),
       after 75 minutes

Own checks on the final netlists
--------------------------------

The scan shift (``make scan-shift``, Icarus, the slice's sign-off netlist with
r15's bank netlist) passed: 40 chains, 1,874 shift cycles, in 307 s. Its
first attempt failed its trace on the top's eight chains, because the
chain list in the build folder came from the stopped placement at 0.4 and
not from r12b's; with r12b's list every chain shifted. The SLVT share is 0 of
106,571 cells.

The floorplan check on the final databases of r17 and r15 reads a flat
utilization of 54.2%: the top's cells 15,271 um2 and the bank's 4,307 um2
(taps included), macros 14,196 um2 a bank, over a core of 301,460 um2.

Flat timing (``make flat-timing``) read both levels' sign-off netlists and
parasitics, the slice's from this run and the bank's from run r15. Both
parasitics files carry a name map, which the flat merge did not read, so
they are now read through a copy with the names written out
(``scripts/spef_names.py``)::

   FAIL flat: func       SS  setup WNS   -357.4 ps TNS  -100016.4 ps  hold WNS  -103.9 ps TNS   -8371.7 ps
   FAIL flat: func       FF  setup WNS    104.0 ps TNS        0.0 ps  hold WNS   -88.1 ps TNS  -26889.0 ps
   FAIL flat: scan_shift SS  setup WNS    337.6 ps TNS        0.0 ps  hold WNS  -114.1 ps TNS   -9183.2 ps
   FAIL flat: scan_shift FF  setup WNS    403.3 ps TNS        0.0 ps  hold WNS   -87.8 ps TNS  -18534.6 ps

The four runs took 41 minutes at 3 threads. The worst hold path is the same
in every run, from the mesh input ``mesh_rxreq_flit[19]`` to its port
register, and 7 of the 10 worst at FF in ``func`` start at mesh inputs. Their
input delay counts from the clock's mean arrival, which the flat design puts
at 449.2 ps at FF, while the port register's clock arrives at 618.4 ps::

   Startpoint: mesh_rxreq_flit[19] (input port clocked by mesh_clk)
   Endpoint: request_address[19]$_DFF_P_
    449.2  449.2   clock network delay (propagated)
    618.4  618.4   clock network delay (propagated)
           -88.1   slack (VIOLATED)

That mean lies below the top registers' own mean at FF (508.1 ps in the
flow's extraction) and near the banks' registers (a bank pin at about
190 ps plus the bank's 247.6 ps of insertion), so it appears to include the
banks' registers, which the early trunk brings forward. The flat runs would
then hold the port registers to a reference that the slice alone does not
use. This reading and the paths inside the design have not been checked
further.
