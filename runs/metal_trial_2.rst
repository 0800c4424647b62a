metal_trial_2: a metal-only change on the released top
======================================================

After the tile (metal_trial_1), the same procedure was tried at the top,
with the rules generalized to both levels in ``flow/metal/`` (600d7ba).
Two inverters of spare cluster 5, which belongs to the scoreboard's fence
group, are joined in series before the data pin of
``u_scoreboard.meta_vd[4][0]``, 5.1 um from the cluster, whose setup slack
at SS is 742 ps. The edit list is ``flow/metal/vmul_top.txt``. The function
is kept, so equivalence with the unchanged synthesized netlist proves it.

``make vmul_top-metal-trial`` and ``make vmul_top-metal-trial-signoff
SIGNOFF_ARGS=--release`` ran in a checkout of 5551cf1 over a copy of
make_signoff_11's build folder. The sign-off read the top's final files of
the changed flow variant, whose GDS merges the released tile, with
``signoff/vmul_top_metal_trial.toml``: the top's configuration with its
layout folder given by ``-D layout=`` and a ``[frozen]`` table against the
released top's DEF. The stage took half a minute with 4 threads and the
sign-off 20 minutes with 12 jobs::

    metal: u_scoreboard.meta_vd[4][0]$_DFF_P_/D from _05138_ to metal_trial_b
    metal: 55504 cells unchanged, spare cells used: spare_5_invx1_0 spare_5_invx1_1
    metal: 4 nets routed again: _05138_ spare_5_hi metal_trial_a metal_trial_b
    metal: 0 nets without wires, 0 router markers, 0 antenna violations
    metal: base u_scoreboard.meta_vd[4][0]$_DFF_P_/D at slow, setup 741.6 ps, hold 98.6 ps
    metal: base u_scoreboard.meta_vd[4][0]$_DFF_P_/D at fast, setup 834.1 ps, hold 40.7 ps
    metal: metal_trial u_scoreboard.meta_vd[4][0]$_DFF_P_/D at slow, setup 708.4 ps, hold 124.1 ps
    metal: metal_trial u_scoreboard.meta_vd[4][0]$_DFF_P_/D at fast, setup 818.6 ps, hold 51.5 ps

    PASS  slack        36 of 36 items passed, 52 s
    PASS  frozen       9 of 9 items passed, 76 s
            note: netlist: frozen.except allows 3 changes
    PASS  equiv        6 of 6 items passed, 267 s
    PASS  drc          3 of 3 items passed, 1199 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vmul_top: 31 passed; not applicable: antenna, rebuilt, faults

The frozen items in ``report.json`` are those of the tile's trial:
``netlist``, ``logic``, ``clock_tree``, ``base_layers``, ``ports``,
``pins``, ``pin_order`` and ``outline`` with 0 changes each, and ``listed``
with every ``except`` name matched; the figures give 0 cells added,
removed, resized or moved and 4 nets rerouted. The deck found no marker on
the merged GDS, so the four nets' new wires keep clear of the tiles'
layout without the route edit that closes M1 to M3 over the tiles during
the flow's routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Released (make_signoff_11)
     - Changed (metal_trial_2)
   * - ``u_scoreboard.meta_vd[4][0]/D`` setup at SS / hold at SS / hold at FF (ps)
     - 741.6 / 98.6 / 40.7
     - 708.4 / 124.1 / 51.5
   * - Top setup at SS; hold at SS / FF (ps)
     - 39.0; 29.1 / 10.9
     - 39.0; 29.1 / 10.9
   * - Top peak drop VDD / VSS at 1.0x
     - 0.690% / 0.876%
     - 0.690% / 0.876%
   * - Power at the power virus, cluster
     - 188.30 mW
     - 188.30 mW

The first attempt at these rules kept the trial's scripts in
``flow/scripts/``, whose Tcl files the top's layout stages follow, so the
top's floorplan digest changed and the top was laid out again from its
floorplan in the build folder (12 minutes). That layout came out byte for
byte equal to the release's (same DEF checksum), and the scripts were moved
out of that folder before this run.

Not done: a change of the function, and the cluster's own checks (flat
timing, the IR sum, the floorplan and scan check) on the changed top.
