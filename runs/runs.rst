Runs
====

One row for each run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 27 ps setup uncertainty, on ideal
clocks before the clock tree. Hold, overflow and DRC need the clock tree and
routing, which no run has reached yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - s1
     - synthesis
     - 132,816
     -
     -
     -
     -
     -
     - 16,149
     - `First synthesis and LANES <s1_first_synthesis.rst>`_
   * - p1
     - detailed placement
     - 96,909
     - -319.3
     - -1,986
     -
     -
     -
     - 13,787
     - `Placement of the first netlist <p1_p2_placement.rst>`_
   * - p2
     - detailed placement
     - 88,038
     - -189.6
     - -3.0
     -
     -
     -
     - 13,832
     - `Placement of the first netlist <p1_p2_placement.rst>`_
   * - p3
     - detailed placement
     - 85,188
     - -32.5
     - -0.078
     -
     -
     -
     - 13,614
     - `Placed timing closed to the plan's margin <p3_placement.rst>`_
   * - p4
     - detailed placement
     - 85,354
     - -30.8
     - -0.076
     -
     -
     -
     - 13,623
     - `Placed timing closed to the plan's margin <p3_placement.rst>`_
