Runs
====

Each run that decided something has a record beside this file. Timing is
at SS with 5% derates and 28 ps of setup uncertainty, with ideal clocks
before the clock tree. Area is the cell area of the level, with the tiles'
outlines counted at the top.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `top_place_1 <top_place_1.rst>`_
     - top placed
     - -324.0
     - -8083.6
     - not run
     - not run
     - not run
     - 52469.6
   * - `top_place_2 <top_place_1.rst>`_
     - top placed
     - 42.2
     - 0.0
     - not run
     - not run
     - not run
     - 52449.3
   * - `top_ir_1 <top_ir_1.rst>`_
     - IR estimate on top_place_2
     - 42.2
     - 0.0
     - not run
     - not run
     - not run
     - 52449.3
   * - `top_place_3 <top_place_3.rst>`_
     - top placed
     - 7.9
     - 0.0
     - not run
     - not run
     - not run
     - 52475.5
   * - `top_ir_2 <top_place_3.rst>`_
     - IR estimate on top_place_3
     - 7.9
     - 0.0
     - not run
     - not run
     - not run
     - 52475.5
   * - `top_checks_1 <top_checks_1.rst>`_
     - own checks on bad inputs
     -
     -
     -
     -
     -
     -
