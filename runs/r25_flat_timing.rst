Flat timing with every register clocked
=======================================

Run r25 is ``make flat-timing`` on the sign-off netlists and parasitics of
runs r20 (slice) and r19 (bank), at 2 threads, with the scripts and
constraints of ``ff979f9``::

   make flat-timing FLAT_TOP=.../signoff/llc_slice FLAT_BANK=.../signoff/llc_bank FLAT_THREADS=2

Each of the four mode and corner runs took about 8 minutes. Run r25b is the
same script in ``scan_shift`` at both corners, with the worst hold at the
scan flip-flops' SI and D pins reported apart. The slice was not built again,
so the figures are those of r20's first-pass route.

Scan shift behind the clock gates
---------------------------------

The ``scan_shift`` runs of r20 clocked 16,442 of the 51,042 registers. The
mode holds ``scan_enable`` at 1, and through its buffer tree that constant
reaches the SE pin of each of the 431 clock gates (23 in the top, 51 in each
bank) as well as the SE pin of all 50,954 scan flip-flops. OpenSTA disables a
gate's clock arc when a constant holds its SE pin at 1, so every register
behind a gate went untimed.

Flat timing now moves a case constant that opens a clock gate off its port.
After the mode's constraints are read, each input port with a case constant
is traced through buffers and inverters to its leaf loads. If the constant
reaches a gate pin at 1, the port's case is removed and the constant is set
on each other load at the value it had there. The gate pins stay free, so
the gates pass the clock as they do in silicon, while the flip-flops' SE pins
keep the mode's value. A constant that closes a gate is left in place, and
the script still fails when a register gets no clock arrival::

   flat: scan_shift SS: scan_enable held at 1 on 50954 loads in place of the port, 431 clock gate pins left free
   flat: scan_shift SS: ports refer to u_wb_buffers.g_buffer[1].storage[32]$_DFF_P_/CLK, 0.0 ps from the mean of 12938 top registers (758.6 ps; all 51042 registers 707.0 ps)

``tests/cases/flat_timing_unclocked`` now passes with ``scan_enable`` held
high, and fails on ``r_gated`` with the gate's ENA pin held low. The new case
``tests/cases/flat_timing_scan`` has two scan chains, one behind a clock gate.
The previous script failed it in ``scan_shift`` (2 of 19 registers
unclocked), and the new one passes it.

Scan ports in func
------------------

In ``func`` the constraints removed the setup check to ``scan_out`` with a
reason but no proof, and timed the paths from ``scan_in``. A measurement run
before the change timed both at SS: 13 of the 40 ``scan_out`` ports missed
setup (worst -210.7 ps, TNS -1,157.2 ps) and 18 of the 40 ``scan_in`` ports
(worst -89.3 ps, TNS -662.5 ps). The worst ``scan_out`` path leaves bank 3's
port buffer at 1,029.6 ps and reaches the south pin through 19 buffers 699.8 ps
later. Neither path is used against the mesh clock.

- ``scan_in``: every port ends at the SI pin of a chain's first flip-flop,
  whose SE is held at 0 in ``func``, so the flip-flop takes D. The ``func``
  constraints now remove its setup check and keep the hold check. Flat
  timing proves it in every run that reads such a false path, and fails
  when a load of ``scan_in`` is not an SI pin with SE at 0
  (``tests/cases/flat_timing_scan``, whose bad copy takes ``scan_in[1]`` to a
  D pin)::

     flat: func SS: the false path from scan_in* holds: 40 ports end at 40 SI pins whose SE is held at 0

- ``scan_out``: the false path stays, and its comment names the assertion
  behind it. The scan shift bench now drives ``scan_enable`` and fails on
  every sample of ``scan_out`` taken with it low. ``tests/cases/scan_out_low``
  holds it low in cycle 20 of the hand-written case, and the bench reports
  that sample. On the sign-off netlists of r20 and r19 the bench shifted
  all 40 chains in 298 s::

     scan shift: 40 chains, 0 failed, 1874 shift cycles, 0 samples with scan_enable low

The change to ``constraints/llc_slice.func.sdc`` is the one line
``set_false_path -setup -from [get_ports scan_in*]`` with its comment, and one
sentence in the comment on ``scan_out``. In ``func`` it removes the 40
``scan_in`` setup endpoints and nothing else: TNS at SS goes from -66,800.3
ps to -66,137.9 ps with the same WNS, and hold is unchanged. ``scan_shift``
does not read the file. Every stage of the slice's flow stamps the slice's
constraints, so the change reruns the slice from synthesis. The bank's
constraints are unchanged.

The sign-off's early run on r20's final database with these constraints
(``signoff run signoff/llc_slice.toml --early``, 31 minutes at 2 jobs)
passed its ``exceptions``, ``constrained`` and ``sdc`` checks, with 6
exceptions over 88 endpoints::

   PASS  exceptions   3 of 3 items passed, 1860 s
   figures: timed_endpoints=58786 exceptions=6 excepted_endpoints=88 max_delays_ns=0.5

The slice's other exceptions, each with its reason beside it: ``scan_enable``
held at 0 in ``func`` and at 1 in ``scan_shift``, and ``por_n`` and ``rst_n``
bounded to 500 ps without a hold check, which the sign-off's crossing check
of the synchronizers covers. The bank's constraints hold the two cases on
``scan_enable`` alone, and no false path, multicycle path or delay bound.
Its scan ports are timed in both modes. The Clocks chapter lists them all.

Results
-------

.. list-table:: Flat timing, runs r20 and r25
   :header-rows: 1

   * - Mode and corner
     - Registers clocked
     - Setup WNS / TNS (ps), r20
     - Setup WNS / TNS (ps), r25
     - Hold WNS / TNS (ps), r20
     - Hold WNS / TNS (ps), r25
   * - ``func`` SS
     - 51,042
     - -242.1 / -66,800.3
     - -242.1 / -66,137.9
     - -38.9 / -2,352.9
     - -38.9 / -2,352.9
   * - ``func`` FF
     - 51,042
     - +154.1 / 0
     - +154.1 / 0
     - -57.4 / -14,969.7
     - -57.4 / -14,969.7
   * - ``scan_shift`` SS
     - 16,442, then 51,042
     - +332.5 / 0
     - +332.5 / 0
     - -38.9 / -1,350.5
     - -38.9 / -2,352.9
   * - ``scan_shift`` FF
     - 16,442, then 51,042
     - +397.7 / 0
     - +397.7 / 0
     - -44.7 / -6,834.1
     - -57.4 / -14,969.3

Both setup figures in ``scan_shift`` are the 500 ps bound of ``rst_n``. The
kit's scan flip-flop checks hold on D unconditionally, whatever SE holds, so
``scan_shift`` also times the functional paths into D pins, and its hold
misses at SS are those of ``func``. Run r25b split them:

.. list-table:: Hold in scan_shift by the scan flip-flop's pin, run r25b
   :header-rows: 1

   * - Corner
     - SI: worst (ps), endpoints, TNS (ps)
     - D: worst (ps), endpoints, TNS (ps)
   * - SS
     - -19.5, 22, -147.4
     - -38.9, 199, -2,205.5
   * - FF
     - -44.7, 322, -2,599.9
     - -57.4, 727, -12,369.4

The worst shift path at FF runs between two request queue registers
(``u_req_queue.g_row[12].g_pair[3]`` to ``g_row[13].g_pair[5]``, both
``pair_older``) through three hold buffers, whose capture clock arrives
131.2 ps after the launch clock.

Not done or not checked
-----------------------

- The slice was not built again on the changed constraints, and of the
  slice's own sign-off only the early run was made.
- The assertion checks the project's own test controller, the scan shift
  bench. The chip's test controller is held to the same rule only by the
  integration notes.
- Flat timing still does not judge the functional D paths in
  ``scan_shift`` apart from the shift paths. Their hold misses are the same
  paths as in ``func`` and stand in the flat timing row of
  ``signoff/pending``.
- The FF runs use the same extraction as the SS runs, and the macros'
  timing rests on their typical-only views, so every figure here is an
  estimate.
