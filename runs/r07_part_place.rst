Partition at placement after the RTL timing fixes
=================================================

The partition of commit 093faeb (LANES 8) ran to placement with the flow of
commit 656d8c8, from a clean copy of that commit, with 8 threads. Four RTL
changes came in before it: the DC block sums registered beside the memory
read, the SATD sum of eight max terms, and the main window start and side
index taken from flops in the lane geometry and window stages.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - cells
     - setup slack at SS (ps)
     - hold (ps)
     - SLVT
     - cell area / core (um2)
   * - r05
     - b9c075f
     - 62,674
     - -68.6
     - -0.4
     - 13.0%
     - 8,786 / 26,338
   * - r07
     - 093faeb
     - 60,809
     - +8.1
     - -0.3
     - 14.0%
     - 8,599 / 26,279

The report line, from ``scripts/flow_report.tcl``::

   SUMMARY wns_ps 0.0 tns_ps 0.0 hold_ps -0.3 cells 60809 slvt_pct 14.0 cell_area_um2 8599 macro_area_um2 2809 core_area_um2 26279
   SLACK setup_ps 8.1 hold_ps -0.3

Placed setup now meets the period at the slow corner, against the bar of
-47 ps. Hold is judged after the clock tree. Two later RTL commits (c2c44a3,
af71455) were not placed in this run, and the floorplan check was not run on
this database.
