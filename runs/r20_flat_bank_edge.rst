Bank edge in the flat timing
============================

The flat timing of the slice was run again on the sign-off netlists and
parasitics of runs r20 (slice) and r19 (bank), to find why its worst hold
path at SS crosses the bank edge with a wider clock gap than the flow's
clock report gives. Each run was ``scripts/flat_timing.tcl`` in OpenSTA as
``make flat-timing`` starts it, but at 2 threads::

   MODE=func CORNER=SS TOP_OUT=build/signoff/llc_slice BANK_OUT=build/signoff/llc_bank \
     sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl

and took 10 to 13 minutes at 6.3 GB. In the ``func`` runs at SS and FF and
the ``scan_shift`` run at SS, the same session then read the early and late
arrival of the clock's rising edge at every register clock pin, the
registers behind the outputs of banks 0 and 1, and the same arrivals with
the derates set to 1.0.

Cause
-----

The clock report (``flow/stages/clock_report.tcl``) and the clock trunk
(``flow/llc_slice/clock_trunk.tcl``) take a bank's insertion from its
view's ``max_clock_tree_path``, 330.0 ps at SS. That figure is the latency
of the bank's latest flip-flop without the derates. Flat and without
derates, every bank's flip-flops are clocked 232.3 to 330.0 ps after its
clock pin and its macros from 137.4 ps, the view's
``min_clock_tree_path``. With the constraints' late derate the flip-flops
are clocked 243.9 to 346.5 ps after the pin, 274.1 ps on average, and the
315 registers behind the bank's outputs 250.2 to 328.4 ps, 267.9 ps on
average. The bank pins themselves arrive as the report has them, within
0.3 ps at SS and 1.3 ps at FF. The report therefore places each bank's
registers 55.9 ps later than their mean at SS (45.9 ps at FF), and the
trunk was balanced on the same figure.

.. list-table:: Bank registers against the top's registers beside the bank, late arrivals (ps)
   :header-rows: 1

   * - Bank
     - report, SS
     - flip-flops' mean, SS
     - output registers' mean, SS
     - report, FF
     - flip-flops' mean, FF
   * - 0 and 4
     - -43.0
     - -98.8
     - -105.1
     - -21.3
     - -65.9
   * - 1
     - -13.8
     - -69.4
     - -75.7
     - +18.3
     - -26.3
   * - 2
     - -20.9
     - -76.5
     - -82.8
     - +5.1
     - -39.4
   * - 3
     - -16.7
     - -72.5
     - -78.7
     - -2.4
     - -47.0
   * - 5
     - -18.8
     - -74.5
     - -80.8
     - +13.9
     - -30.7
   * - 6
     - -23.3
     - -79.0
     - -85.3
     - +3.0
     - -41.5
   * - 7
     - -16.9
     - -72.6
     - -78.9
     - -2.6
     - -47.1

The reference is the report's own, the mean over the top's flip-flops that
stand over the bank's width. Bank 4's output registers read -105.0 ps.

The worst hold path at SS launches at ``u_bank1/sts_victim_tag[6]`` and
captures at ``u_mshr.g_status[1].result_victim_tag[6]``. Its clock gap of
179.7 ps splits as follows:

.. list-table:: Clock gap of the worst hold path at SS (ps)
   :header-rows: 1

   * - Part
     - ps
   * - bank 1 early in the report (796.2 against 810.0)
     - 13.8
   * - the view's 330.0 over the launch register's late latency from the pin (262.1)
     - 67.9
   * - capture register over its column's mean (814.8 against 810.0)
     - 4.8
   * - bank pin, flat against the report (466.5 against 466.2)
     - -0.3
   * - launch clock, late against early (728.5 against 635.1)
     - 93.5
   * - gap, capture late against launch early
     - 179.7

Of the last part, 20.1 ps comes back as the clock reconvergence credit of the
path, whose two clocks part after ``clock_root_4``.

Top registers
-------------

Flat timing gives the top's registers the arrivals of the flow's report at
SS: late 750.4 to 923.5 ps, 811.1 ps on average, over 12,938 registers.
The 5,760 behind the 23 clock gates arrive at 750.4 to 858.9 ps (801.3 ps
on average), the 7,178 on free branches at 769.2 to 923.5 ps (818.9 ps).
The capture register of the status path is on a free branch at 814.8 ps.
The mean does not hide the skew of the bank edge. All 123 hold endpoints
of bank paths that fail at SS capture on free branches, at 783.5 to
856.3 ps, 813.5 ps on average. It does hide the skew of the mesh inputs,
whose 57 failing hold endpoints capture at 837.8 to 923.5 ps (879.8 ps on
average) while their input delay counts from the register at the mean.

.. list-table:: Failing hold endpoints, ``func`` at SS
   :header-rows: 1

   * - Start
     - Endpoints
     - Worst (ps)
     - Total (ps)
   * - bank registers, to the top
     - 123
     - -38.9
     - -1,565.3
   * - mesh input ports
     - 57
     - -31.1
     - -424.5
   * - top registers
     - 41
     - -25.2
     - -363.0

The flow's own hold of the status path reads -15.2 ps against the flat
-38.9 ps. There the view's arc from ``clk`` to ``sts_victim_tag[6]`` takes
375.4 ps, where flat the path from the bank's clock pin to the capture
register's D takes 351.0 ps. The view carries one arc for each output,
which serves early and late timing alike.

Couplings to bank ports
-----------------------

Every flat run of r20 printed 14,944 warnings of one kind::

   Warning 1656: build/flat_timing/flat.SS.spef line 1033938, pin u_bank2/rd_data[69] not found.

The bank's parasitics name a port node by the bare port, also where a net
couples to another port (``4 rd_data[69] wr_data[70]:13``). The merge wrote
the net's own port as the bank's pin (``u_bank2:rd_data[69]``), but another
port as a path under the instance (``u_bank2/rd_data[69]``), which the
netlist lacks. The name map expansion (``scripts/spef_names.py``) was not
at fault. OpenSTA kept each such coupling's value on the node of its own
net, as it does every coupling that it reads without keeping couplings, so
no capacitance was lost. In a small design, a coupling of 10 fF to a
missing node and the same coupling to a node that exists both gave the net
12.0 fF. The merge now writes every bare port name as the bank's pin
(``9313a4a``). The script stops when the merged file reads with any warning
(``3e212f1``), since OpenSTA only warns on a node that the netlist lacks.
``tests/cases/flat_timing_coupling`` couples two bank ports to each other
and to an inner net. It failed on the check before the fix with 24 such
warnings, passes after it, and its copy with a coupling to a port that the
bank lacks (``c``) stops.

Registers without a clock in scan_shift
---------------------------------------

The ``scan_shift`` runs of r20 took their port reference from 7,178 top
registers, 16,442 in all, against 51,042 in ``func``. In OpenSTA 3.1.0 a
case constant that holds a clock gate's SE pin at 1, as ``scan_enable`` is
held in this mode, or its ENA pin at either value, disables the gate's
clock arc. In a small design only SE held at 0 with ENA free passed the
clock. The 5,760 registers behind the top's 23 clock gates and the 3,605
behind each bank's 51 thus get no clock, and their shift paths go untimed
with no warning from ``check_setup``. The script now fails when the mode's
clock leaves a register without an arrival (``eb3ce41``)::

   FAIL flat: scan_shift SS: 34600 of 51042 registers get no arrival of scan_clk, such as masks[0]$_SDFF_PP1_/CLK

``tests/cases/flat_timing_unclocked`` passes with its clock gate open and
fails on ``r_gated`` with ``scan_enable`` held at 1. The previous script
passed that copy.

.. list-table:: Flat timing before and after, runs r20 and r19
   :header-rows: 1

   * - Mode and corner
     - Warnings 1656
     - Registers clocked
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
   * - ``func`` SS
     - 14,944, then 0
     - 51,042 of 51,042
     - -242.1 / -66,800.3
     - -38.9 / -2,352.9
   * - ``func`` FF
     - 14,944, then 0
     - 51,042 of 51,042
     - +154.1 / 0
     - -57.4 / -14,969.7
   * - ``scan_shift`` SS
     - 14,944, then 0
     - 16,442 of 51,042, now a failure
     - +332.5 / 0
     - -38.9 / -1,350.5
   * - ``scan_shift`` FF
     - 14,944, then 0
     - 16,442 of 51,042, now a failure
     - +397.7 / 0
     - -44.7 / -6,834.1

The setup and hold reports of the runs after the fix are the same, byte for
byte, as those before it.

Not done or not checked
-----------------------

- The clock report and the clock trunk still take 330.0 ps. Balancing the
  trunk on the bank registers' mean latency needs the slice's clock stage
  and every stage after it again, which was not run.
- The ``scan_shift`` figures leave out the 34,600 gated registers. The
  slice's and the bank's own ``scan_shift`` sign-off use the same constraints
  and tool, so they are expected to leave them out too. This was not
  checked.
- The sign-off's parasitics at SS, TT and FF are one file, so the FF runs
  use the same extraction as the SS runs.
- The macros' timing rests on their typical-only views, so every figure
  here is an estimate.
