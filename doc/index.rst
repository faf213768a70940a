Yarrow-LLC cache slice
======================

``llc_slice`` is one 256 KB slice of the shared last-level cache of a 64-core
server processor. The chip tiles 64 slices, one beside each crosspoint of its
mesh, for 16 MB in all. The slice is non-inclusive. It serves core reads, takes
the victims that the cores' L2 caches evict, allocates fills from memory and
writes dirty victims back to memory. It is built in ASAP7 for a 900 MHz mesh
clock at the slow corner.

The slice holds eight banks of 32 KB, each an instance of the hardened
partition ``llc_bank`` with eleven SRAM macros. The top level orders the
requests and holds every line that is in flight. It contains the address hash,
a 16-entry request queue, the miss-status table, three writeback buffers, the
way masks of 16 partitions and the bank crossbar. The east-west link of the
mesh crosses the slice through one register stage in each direction.

.. toctree::
   :maxdepth: 2

   architecture
   interface
   pipeline
   floorplan
   clocking
   integration
   model
   design_review
