Top size against its bar
========================

Sign-off's ``size`` check allows the top 1.5 times its planned 34,000 cells,
buffers and ties aside, so at most 51,000. The top synthesized to 56,279 logic
cells at commit ``3047f55`` (run r01) and to 59,325 at commit ``831732a``,
after the spine register stage (about 600 flip-flops) and the amended
protocol. Flip-flops are 12,278 of the cells, and the line buffers of the eight
miss-status entries and the three writeback buffers hold 5,632 of them.

Three ways of reducing the count were measured on the top's netlist of commit
``5d048ac`` (62,569 cells in all, 11,676 flip-flops), in a scratch folder with
the flow's synthesis script changed as stated. Zero-wire slack is OpenSTA on
the netlist at SS with the bank's placed view and the functional constraints.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Inverters
     - Area (um2)
     - Zero-wire slack (ps)
   * - flow script (delay-oriented mapping)
     - 62,569
     - 8,330
     - 8,352
     - +215.6
   * - Yosys's default ABC script with the clock as its delay target
     - 52,480
     - 4,199
     - 7,670
     - -3.5
   * - flow script, flip-flops storing the inverted value
     - 58,449
     - 4,349
     - 8,150
     - +214.1

The scan flip-flop (SDFHx1) and the plain one (DFFHQNx1) have only an inverted
output, so the mapper put an inverter behind 6,818 flip-flops. Storing the
inverted value (an inverter in front of each flip-flop, absorbed into the
logic that drives it) removes about half of them at no cost in slack. It is not
in the flow yet, because every register's state is then the complement of the
RTL's, which the proofs of the ``rtl`` check and the scan shift simulation
must be seen to accept first. The default ABC script saves 10,000 cells but
leaves no slack for wire, and the slice's paths lose 200 to 400 ps to wire
(runs r03 and r04), so it was rejected.

The protocol changes of the second review replaced each queue, miss-status and
writeback address (line address plus separate bank and set) by one tag, set
and bank, which removed 216 flip-flops.

No combination measured reaches 51,000 at 8 miss-status entries, the bottom of
the accepted range. The ``size`` miss stays listed in ``signoff/pending`` with
the count of commit ``831732a``.
