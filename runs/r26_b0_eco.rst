B0 ECO of the routed bank
=========================

Runs r26 and r26b are the first B0 ECO of the bank, on the routed A0 bank of
run r19 (its ``6_final.odb`` and extraction, flow of ``04bb77b``), at 4
threads. Run r26 ran ``make llc_bank-b0`` with the B0 stages of ``10cc295``:
the ECO stage and its global route, then the detailed route, which was
stopped in its twelfth pass. Run r26b ran the same ECO with the detailed
router's first pass alone (``ROUTE_ITERATIONS=0``, stages of ``9a97a26``),
then ``make llc_bank-b0-abstract`` for the views and ``signoff run
signoff/llc_bank_b0.toml -j 4 --out build/signoff/llc_bank_b0``. The A0
database and its sign-off were read and not changed.

The A0 bank against the B0 figures
----------------------------------

Read with the B0 constraints (hold uncertainty 10 ps, transition limit 75 ps)
on its own extraction, the A0 bank gave::

   slack SS: setup -7.4 ps, hold -3.0 ps, hold total -35.4 ps
   slack FF: setup 189.2 ps, hold -6.7 ps, hold total -7.4 ps
   hold misses: 2 at scan inputs, 28 at other endpoints
   eco: 1038 slew violations

The 52 pins over 100 ps of A0 became 1,038 over 75 ps.

Repair
------

The ECO stage (``flow/b0/eco.tcl``) keeps every clock net and every buffer
that drives one out of repair, and puts every register and clock gate cell
on the don't-use list, so that no register changes its cell. It removes the
fill, starts an incremental global route, repairs transitions 10% under the
limit, setup with a 2 ps margin (sizing and Vt swaps, SLVT allowed) and hold
with a 2 ps margin, and legalizes with every unchanged cell locked. Buffer
removal, pin swaps and gate clones are left out. Repair inserted 1,080
buffers on 812 nets for transitions and resized 51 cells; setup repair met
the 5 endpoints (worst -52.6 ps after the transition buffers, on a check-bit
macro's ``addr_in``) with 9 cells, 6 of them Vt swaps; hold repair inserted
64 buffers::

   start: build/llc_bank/6_final.odb, 30656 instances without fill, 26820 of them cells without taps
   clock nets kept: 509, clock buffers kept: 457
   added: 1144
   resized: 52
   swapped: 4
   moved: 13 (0.05% of 26820 cells)
   removed: 0
   nets routed again globally: 2069
   hold buffers: 1154 (64 added in B0), 84.2 um2 (4.7 um2 in B0) of 4315.4 um2 of cells, 1.95%
   added hold14402 BUFx2_ASAP7_75t_L
   resized place7706 BUFx2_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL
   moved _20321_ 27270 35370 27054 35370

Of the added cells, 562 are SLVT buffers (BUFx2 and BUFx3) that transition
repair chose. The 13 moved cells are resized logic cells that did not fit in
place.

Trials
------

Four trials of the stage stopped before run r26, and each left a change in
the scripts:

- ``read_db`` drops the libraries read before it, and the A0 database holds
  no SLVT cell, so repair crashed in ``rsz::Resizer::cellVTType`` on the SLVT
  Liberty cells without masters. The stage reads the SLVT LEF again after
  the database.
- With every clock cell set don't-touch, transition repair stopped on
  ``[ERROR RSZ-3006] Failed to insert buffer before loads for net
  detour_321_net``, a net into a clock gate's enable. Clock gates are now
  kept by the don't-use list, which leaves their enable nets open to repair.
- The next trial resized 94 scan flip-flops for transitions, and 38 cells
  moved in legalization, 25 of them flip-flops, which put their leaf clock
  nets (``clknet_leaf_*``) among the nets to route.
  Registers and clock gates now keep their cells, and the stage stops if a
  change touches a clock net.
- With only the touched nets' wires removed, the detailed router stopped in
  its first pass on ``[ERROR DRT-1231] Pin u_return.entry_data\[648\]$_DFF_P_/SE
  does not have access point``. The flip-flop, its neighbours within 2 um
  and its nets were those of A0. The route stage (``flow/b0/eco_route.tcl``)
  therefore removes every wire and routes the bank again along the global
  route, whose guides are A0's for every net that the ECO did not touch,
  clock nets among them, as the A0 route stage does.

Route
-----

The route stage's detailed router took 22 minutes for its first pass at 4
threads and 20 minutes for its twelfth, and its markers fell slowly after
the third pass (router's counts after each pass)::

   pass      0     1     2     3     4     5     6     7     8     9    10   11
   r26  10,295 2,833 2,724 1,389 1,241 1,115 1,109 1,065 1,054 1,011   991  909
   r19   9,229 1,918 1,622   314   209   106    83    48    48    16    15   14

It was stopped at 70% of its twelfth pass with 854 markers, so r26 wrote no
B0 database. After the tenth pass 334 of its 991 markers lay within 5 um of
(145, 60) um, at the south-east corner of data macro ``g_half[0].g_column[3]``
where A0's 10 markers stood too, and 318 round (55 to 65, 55 to 65) um, the
corner between the two middle data columns, mostly shorts and end-of-line
keep-outs on M2 to M4. The ECO put 2 of the 136 cells in the first box and
22 of the 236 in the second, so the markers come from routing the A0
placement again whole rather than from the added cells. Run r18's whole
route after its ECO stage ended the same way, at 39 markers against the 10 of
its first route.

Run r26b ran the ECO again, with the same changes to the cell, and its
route stage with ``ROUTE_ITERATIONS=0``, the router's first pass alone, so
that a B0 database could be signed off within the session. Its first try
stopped after the detailed route on ``[ERROR DPL-0050] No fillers found for
SLVTN``, since the filler beside an SLVT cell must be SLVT, and the B0 fill
now takes the SLVT fillers too. The second try took 139 s for the ECO stage
and 1,418 s for the route stage (5.8 GB), and left the first pass's 10,295
markers. Its own timing on its extraction, with the B0 constraints::

   slack SS: setup -50.7 ps, hold -0.3 ps, hold total -0.8 ps
   slack FF: setup 186.3 ps, hold -2.4 ps, hold total -3.4 ps
   hold misses: 2 at scan inputs, 3 at other endpoints
   eco route: 427 slew violations

   corner  sinks    count      min     mean      max   spread
   SS      flops     4752    276.6    306.8    384.1    107.6
   FF      flops     4752    155.2    189.5    247.6     92.3
   SS      macro lead over the flip-flops' mean: 110.1 ps
   FF      macro lead over the flip-flops' mean: 64.6 ps

The worst setup path is the tag macro's ``rd_out`` to the check-bit macro's
``addr_in`` (A0's worst was to its ``ce_in``), which setup repair had met at
+4.5 ps on the A0 extraction with the new nets on wire-load estimates. The
route of a first pass alone lengthens and shorts nets, so these figures
bound B0's timing only loosely. The clock tree's arrivals moved by at most
7.2 ps at the latest flip-flop against r19's final stage.

The project's own B0 checks on the r26b database::

   PASS hold_buffers: llc_bank: 1154 hold buffers, 84.20 of 4315.39 um2 of cells (1.95%, limit under 10%), from 6_final.odb
   PASS slvt: llc_bank: 568 of 27964 cells SLVT (2.03%, limit 28%), LVT 27396, RVT 0, from 6_final.odb; not counted: 11 BLOCK, 3825 CORE_WELLTAP, 197111 CORE_SPACER
   PASS b0_constraints: llc_bank func: mesh_clk hold 10.0 ps, transition limit 75.0 ps
   PASS b0_constraints: llc_bank scan_shift: scan_clk hold 10.0 ps, transition limit 75.0 ps

.. list-table:: A0 (run r19) against B0 (runs r26 and r26b), with the B0 constraints
   :header-rows: 1

   * - Figure
     - A0, r19
     - B0
   * - setup WNS, SS
     - -7.4 ps
     - +4.5 ps at repair (r26), -50.7 ps on the first-pass route (r26b)
   * - hold WNS, SS / FF
     - -3.0 / -6.7 ps
     - +2.0 ps at repair, -0.3 / -2.4 ps on the first-pass route
   * - pins over 75 ps, SS
     - 1,038
     - 427 on the first-pass route
   * - router markers
     - 10
     - 854 in pass 12 (r26), 10,295 after pass 0 (r26b)
   * - cells added / resized / swapped / moved / removed
     -
     - 1,144 / 52 / 4 / 13 / 0
   * - hold buffers, share of cell area
     - 1,090, 1.88%
     - 1,154, 1.95%
   * - SLVT cells
     - 0 of 26,820
     - 568 of 27,964 (2.03%)
   * - flip-flop clock arrival at SS, min / mean / max
     - 276.7 / 305.0 / 376.9 ps
     - 276.6 / 306.8 / 384.1 ps

Sign-off
--------

The whole sign-off run on r26b's database (``signoff run
signoff/llc_bank_b0.toml -j 4 --out build/signoff/llc_bank_b0``) passed
frozen (clock tree, pins, outline and logic against r19's database), sdc,
constrained, exceptions, equivalence, rtl, structure, crossings, bench,
coverage, placement, macros, grid, parasitics, corners, power and IR, and
failed these, each now a pending row with its figure::

   FAIL  lvs          6 of 7 items passed, 233 s
           fail shorts: 760 shorts: sts_id[3] to sts_victim_tag[8], clk to clknet_leaf_23_clk_regs, VDD to VSS to _01190_ to _01396_, ...
   FAIL  electrical   7 of 13 items passed, 934 s
           fail slew/func/SS: 427 pins over; worst place9151/A 0.2153 ns (at most 0.075), wire13419/Y 0.1611 ns (at most 0.075)
   FAIL  slack        31 of 36 items passed, 935 s
           fail setup/func/SS: -0.050723 ns (at least 0), u_tag.u_macro/rd_out[99] to g_half[0].u_check.u_macro/addr_in[1]; 6 of 11071 endpoints miss, by 0.1372 ns in all
           fail hold/func/FF: -0.00244 ns (at least 0), cmd_set_q[1]$_SDFF_PP0_/QN to u_cmd_fifo.write_pointer[1]$_SDFFE_PP0P_/SI; 2 of 11071 endpoints miss, by 0.003391 ns in all
   FAIL  routing      4 of 30 items passed, 1067 s
   FAIL  clocks       8 of 10 items passed, 1111 s
           fail slew/func/TT: 71.725 ps (at most 60), u_cmd_fifo.tag_q[1][2]$_SDFFCE_PN0P_/CLK; 9 of 4752 pins over

Lock was not applicable, since the run's working copy had no locked limits
beside it to compare. Gate-level simulation passed (24 of 24 runs), and DRC failed on 9 rules
that stock blocks do not break (M4.AUX.3 162, M4.S.1 140, M4.S.2 96 in the
54 windows drawn). Mutants (2 of 2) and the goals passed: 1,144 cells
added, 56 resized, 13 moved and none removed by sign-off's count, and IR drop
0.43% (3.0 mV), an estimate. Record failed, since ``runs/signoff.csv`` has no
B0 row, and r26b was not recorded. The run ended::

   SIGNOFF FAIL llc_bank_b0 (not signed off): 22 passed; failed: routing, drc, lvs, slack, clocks, electrical, record; not applicable: lock, antenna, rebuilt, levels, faults

Every failed check now has a pending row.

Not done
--------

No route of the B0 bank ran its 16 passes: r26's was stopped in its twelfth
and r26b's ran one. The B0 views (``make llc_bank-b0-abstract``) and the B0
hand-off (``make handoff-b0-llc_bank``) were not built, and the slice's B0
stage has no bank views to read yet. Setup repair timed the new nets on
wire-load estimates (``EST-0027``), which left the check-bit macro path
50.7 ps short once routed.

The slice's B0 ECO was not run. It needs the A0 slice's routed database,
and the one there is (run r20) is a first-pass route that is not clean; its
routed session took about 14 GB, over the 8 GB that this run had. The slice's
B0 stage and configuration are written and have been read by ``signoff
validate`` only.
