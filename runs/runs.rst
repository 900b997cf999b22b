Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS, ps
     - TNS, ps
     - Hold, ps
     - Overflow
     - DRC
     - Cells
     - Area, um2
   * - 1 (`first placement <001-first-placement.rst>`_)
     - 6c4c6ae RTL, 3d20e42 flow
     - detailed placement and repair
     - +71.8
     - 0
     - +5.0
     - not routed
     - not routed
     - 75,855 and 4,917 taps
     - 11,673 cells, 6,759 macros
   * - 2 (`placement from a clean start <002-placement-from-clean-start.rst>`_)
     - 6c4c6ae RTL, 3d20e42 flow
     - detailed placement and repair
     - +77.6
     - 0
     - +5.1
     - 0.26% of tiles at global placement
     - not routed
     - 75,154 and 4,897 taps
     - 11,625 cells, 6,759 macros
   * - 3 (`global placement after fixes <003-global-placement-after-fixes.rst>`_)
     - 7c30487
     - global placement
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 99,009 synthesized
     - 21,200 with macros, synthesized
