.. ===========================================================================
.. index.rst   banff-rtr documents
.. ===========================================================================

=====================================
banff-rtr
=====================================

banff-rtr is the adaptive hypercube router of one accelerator node, built on
ASAP7 at 1.25 GHz. It moves 512-bit flits between seven optical dimension
ports and one local port, with an escape VC and two adaptive VCs on every
link, through eight identical slice tiles and a control strip.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
   release_notes
