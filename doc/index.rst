Coesite-GTR
===========

Coesite-GTR is the interleaved granule table and tier remap block of a CXL memory-expansion controller, built
in ASAP7 at 1.0 GHz. Release 1.3 is the 1.0 GHz speed grade of release 1.2, which ran at 900 MHz, and drops
into its place. Its documents are:

* `Coesite-GTR specification <specification.rst>`_, the design with its floorplan, clock tree, power grid
  and scan plan
* `Coesite-GTR interface <interface.rst>`_, the ports, word formats, registers and rules that the testbench
  checks
* `Coesite-GTR integration notes <integration.rst>`_, for placing, clocking, powering and timing the block
  in the chip
* `Coesite-GTR design review <design_review.rst>`_, the faults found in the plan, their fixes and the tests
  that cover them
* `Coesite-GTR release notes <release_notes.rst>`_, what releases 1.3, 1.2, 1.1 and 1.0 hold, their figures,
  open items and known weaknesses, and how to rebuild them
