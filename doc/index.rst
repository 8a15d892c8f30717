Coesite-GTR
===========

Coesite-GTR is the interleaved granule table and tier remap block of a CXL memory-expansion controller,
built in ASAP7 at 900 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
