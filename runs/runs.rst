==============
Invar-EMB runs
==============

1. Table of runs
================

Each run of the flow that decided something is listed below, with the stage it
reached and its figures at SS on ``clk_core`` (flow constraints, ideal clocks
before the tree). Hold, overflow and DRC are given only where the stage
reports them. Area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01a
     - 00f7f59
     - synthesis, 8 lanes
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 21,012
     - r01_first_synthesis.rst
   * - r01b
     - b338076
     - scan swap, 4 lanes
     - -170.9
     - -28,398
     - not run
     - not run
     - not run
     - 19,877
     - r01_first_synthesis.rst, r02_rtl_timing.rst
   * - r02
     - 4b42181
     - scan swap
     - +120.6
     - 0
     - not run
     - not run
     - not run
     - 20,097
     - r02_rtl_timing.rst
   * - r03a
     - 4b42181
     - detailed placement
     - -282.8 (-74.3 without the scan_mode path)
     - -4,872
     - not run
     - 0 (global route experiment)
     - not run
     - 12,521 at the floorplan
     - r03_placement.rst
   * - r03b
     - 6f5cc5e
     - detailed placement with timing repair
     - +14.6
     - 0
     - not run
     - not run
     - not run
     - 12,521 at the floorplan
     - r03_placement.rst
   * - r03c
     - 6f5cc5e
     - global placement with chains stitched (CI flow)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 12,521 at the floorplan
     - r03_placement.rst
