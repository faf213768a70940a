First synthesis and the miss-status table size
==============================================

Both levels were synthesized at full size with the flow's synthesis script
(``flow/synth.tcl``: Yosys with ``read_slang``, flattened, SS corner, LVT,
``DFFHQx4`` barred, the RTL's clock gates kept) on the RTL of commit
``3047f55``. The bank was counted inside its own run, the top with the bank as
a black box. The top's sweep over ``MSHR_ENTRIES`` was mapped with Yosys's
default ABC script, which gives fewer cells than the flow's delay-driven script,
so it shows the slope and not the flow's count.

.. list-table::
   :header-rows: 1

   * - Level
     - ``MSHR_ENTRIES``
     - Cells
     - Flip-flops
     - Planned
   * - bank, flow
     - n/a
     - 20,839
     - 4,743
     - 24,000
   * - top, default ABC
     - 8
     - 43,880
     - 11,865
     - 17,000
   * - top, default ABC
     - 12
     - 50,719
     - 14,691
     - 17,000
   * - top, default ABC
     - 16
     - 58,342
     - 17,515
     - 17,000
   * - top, flow
     - 8
     - 61,571 (56,279 without buffers and ties)
     - 11,660
     - 17,000

Each miss-status entry costs about 1,700 cells (its 512-bit line buffer with
its write enables and read selects, address compares and requester slots). No
count in the range 8 to 16 comes near 17,000, so ``MSHR_ENTRIES`` is 8. Most of
the top's logic is enable multiplexers in front of flip-flops, because the kit
has no enable flip-flop, and the wide selects of the line buffers and the
request queue.

The planned top size is corrected in the specification to the measured count.
The locked planned size of the slice (``cells = 34000``) allows 51,000 logic
cells; the flow's count of 56,279 is over it, so sign-off's ``size`` check
fails on the slice and stands as an open item. The bank, at 20,839 of a planned
48,000, passes it.

``signoff run signoff/llc_slice.toml --only size`` on that netlist::

   FAIL  size         1 of 2 items passed, 32 s
           fail cells: 56279 cells (at most 51000), buffers and ties aside; 34000 planned
