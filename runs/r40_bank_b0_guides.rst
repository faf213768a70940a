B0 ECO of the bank routed along guides from a whole global route
=================================================================

Run r40 ran the bank's B0 ECO (``make build/b0/llc_bank/6_final.odb``,
4 threads) on the routed A0 database of run r34 with the flow of
``721802e``. The ECO now starts no global route before its repair, writes
its database with only the touched nets' wires removed, and takes the
guides of those nets from a global route of every net with every signal
wire set aside, as the A0 stage of run r38 does. In run r37 the
incremental route had laid 227 of the touched nets over the data macros on
M2 to M4, inside their obstructions.

The ECO's change report (``build/b0/llc_bank/reports/eco.changes.rpt``)::

   A0 slack SS: setup 33.9 ps, hold 17.7 ps (B0 constraints, A0 parasitics)
   A0 slack FF: setup 186.4 ps, hold 3.0 ps (B0 constraints, A0 parasitics)
   slew violations before: 1148
   added: 1167        (837 long-wire repeaters, 316 load buffers, 12 detours, 2 hold buffers)
   resized: 45
   swapped: 3
   moved: 14 (0.05% of 26987 cells)
   removed: 0
   nets routed again globally: 2064
   hold buffers: 1145 (2 added in B0), 83.5 um2 (0.1 um2 in B0) of 4366.5 um2 of cells, 1.91%

The stage took 297 s. Its detailed route took 6,547 s in two attempts.
The first stopped in its second pass on ``DRT-1231`` at
``u_plru.tree[8][1]/SE``, an unchanged flip-flop, as in r37. The second,
in a new session with that cell's nets routed again, left after each
pass::

   14,726  2,369  1,828  1,006  809  676  515  496  286  228  197  124  37  36  33  33
   10 markers at the end (7 metal spacing, 3 shorts)

The stage's own timing on its extraction read setup -41.6 ps at SS, hold
+2.8 ps at FF under the B0 uncertainty, and 75 pins over 75 ps.

Sign-off (``make signoff-bank-b0``, 10 jobs, in a second checkout, so
``lock`` reads N/A there):

.. list-table::
   :header-rows: 1

   * - Group
     - r40
   * - frozen (clock tree, pins, outline, logic against r34)
     - passed
   * - clocks
     - passed (r26b: 9 clock pins over 60 ps at TT)
   * - slack
     - setup -41.6 ps at SS on 9 of 11,074 endpoints (TNS -119.9 ps), from
       ``_35544_/QN`` through a chain of repair buffers to
       ``sts_victim_tag[1]``; hold met under 10 ps
   * - electrical
     - 75 pins over 75 ps at SS (50 at TT, 42 at FF), worst 186.7 ps at
       ``place8442/A``
   * - routing
     - 10 violations (metal spacing on M2 to M4 beside the tag macro and
       data macro ``g_half[0].g_column[3]``, 2 shorts on M3)
   * - lvs
     - 3 shorts (``VDD`` to ``detour_373_net``, two between signal nets)

Findings
--------

- Guides from a whole global route took the route from 1,246 markers
  after pass 11 (r37) to 124, and to 10 at its end; the detours over the
  macros are gone.
- The B0 repair judges its changed nets on placement estimates beside A0's
  extracted parasitics. The routed nets came out slower than that: 75 pins
  stay over 75 ps and setup misses by 41.6 ps on the tag compare's status
  registers. A second repair round on the ECO's own extraction, before
  its route, is the next step.
- The 2% move and 10% hold-buffer bounds are far from binding, and the
  frozen tree passes sign-off's ``clocks`` group.
