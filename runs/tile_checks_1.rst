tile_checks_1: the placement checks on bad inputs
=================================================

Every placement export of a level checks that each constraint names an
object, that no endpoint is unconstrained, that the placement is legal and
that every supply pin is on its net. ``make vmul_tile-check-faults`` plants
one fault at a time in a copy of tile_place_4's database and expects the
export to fail on it; it is part of the CI subset.

.. list-table::
   :header-rows: 1

   * - Fault planted
     - Failure reported
   * - ``set_false_path -to [get_ports no_such_port]`` read with the
       constraints
     - constraint matches nothing: get_ports no_such_port
   * - output delay of ``out_res[0]`` removed
     - 1 unconstrained endpoints
   * - one cell moved by one database unit off its site
     - placement: DPL-0033
   * - VDD pin of one cell taken off its net
     - 1 supply pins on no net

All four were caught (``4 passed, 0 failed``). The first check first
missed a single unconstrained endpoint, because the timer words one
endpoint differently from several; the pattern now takes both.
