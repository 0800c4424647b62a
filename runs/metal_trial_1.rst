metal_trial_1: a metal-only change on the released tile
=======================================================

The spare cells had been placed and checked, but no change had been made
with them, so the procedure in the integration notes was untried. This run
makes one on the tile's released layout and signs it off. The RTL is
frozen, so the change keeps the function: two inverters of spare cluster 3
are joined in series before the data pin of ``r3_ctrl[10]``, 3.8 um from
the cluster, whose setup slack at SS is 750 ps. It takes the same steps as
a logic fix (free spare inputs from their tie, join them to a functional
net, cut a functional pin over to the spare output, route again) and is
proved equal by equivalence instead of by a resynthesized RTL.

``make vmul_tile-metal-trial`` copies the tile's final database into a
flow variant of its own, applies the edit list ``flow/tile/metal_trial.txt``
with ``flow/scripts/metal_change.tcl``, routes the touched nets again from
an incremental global route and writes the GDS and the sign-off layout in
``build/vmul_tile/metal_trial``. The script stops if any cell was added,
removed, moved or resized, if a net is left without wires, or on a router
marker or an antenna violation::

    metal: spare_3_invx1_0/A from spare_3_hi to _12295_
    metal: spare_3_invx1_0/Y from no net to metal_trial_a
    metal: spare_3_invx1_1/A from spare_3_hi to metal_trial_a
    metal: spare_3_invx1_1/Y from no net to metal_trial_b
    metal: r3_ctrl[10]$_DFF_P_/D from _12295_ to metal_trial_b
    metal: 60567 cells unchanged, spare cells used: spare_3_invx1_0 spare_3_invx1_1
    metal: 4 nets routed again: _12295_ spare_3_hi metal_trial_a metal_trial_b
    metal: 0 nets without wires, 0 router markers, 0 antenna violations

The spare cells and their tie nets are ``dont_touch``, and the database
refuses to change their pins (ODB-0372 on the first try), so the script
lifts the attribute for each edit and sets it again.

Both targets ran in a checkout of a4d5e82 over a copy of make_signoff_11's
build folder, so the released database and DEF were that run's, in 8 min
42 s with 4 layout threads and 12 sign-off jobs, the change's stage under
half a minute of it. ``make vmul_tile-metal-trial-signoff
SIGNOFF_ARGS=--release`` ran the whole sign-off of the tile on the changed layout, with
``signoff/vmul_tile_metal_trial.toml``. It is the tile's configuration with
its layout folder given by ``-D layout=`` and a ``[frozen]`` table against
the released DEF (``build/vmul_tile/final/vmul_tile.def`` of the same
build). Some of its lines, and the frozen items from its ``report.json``
(``netlist``, ``logic``, ``clock_tree``, ``base_layers``, ``ports``,
``pins``, ``pin_order`` and ``outline`` with 0 changes each, and
``listed`` with no ``except`` name unmatched)::

    PASS  frozen       9 of 9 items passed, 120 s
            note: netlist: frozen.except allows 3 changes
    PASS  equiv        5 of 5 items passed, 118 s
    PASS  lvs          7 of 7 items passed, 159 s
    PASS  routing      6 of 6 items passed, 332 s
    PASS  gatesim      16 of 16 items passed, 368 s
    PASS  rtl          5 of 5 items passed, 411 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vmul_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

Equivalence proved all 3,569 registers and 64 outputs, the deck found no
marker, LVS found no open or short, and the record check held every figure
within 2% of the tile's row in ``runs/signoff.csv``. The stage then
reports the rewired register's slacks on the released and the changed
layout's parasitics (``flow/scripts/metal_slack.tcl``, added in e822bb9
and run again over the same change, whose DEF had the checksum that
sign-off had read)::

    metal: base r3_ctrl[10]$_DFF_P_/D at slow, setup 749.6 ps, hold 47.3 ps
    metal: base r3_ctrl[10]$_DFF_P_/D at fast, setup 828.9 ps, hold 24.4 ps
    metal: metal_trial r3_ctrl[10]$_DFF_P_/D at slow, setup 710.3 ps, hold 77.3 ps
    metal: metal_trial r3_ctrl[10]$_DFF_P_/D at fast, setup 810.8 ps, hold 39.2 ps

The changed path and the level against make_signoff_11:

.. list-table::
   :header-rows: 1

   * - Figure
     - Released (make_signoff_11)
     - Changed (metal_trial_1)
   * - ``r3_ctrl[10]/D`` setup at SS / hold at SS / hold at FF (ps)
     - 749.6 / 47.3 / 24.4
     - 710.3 / 77.3 / 39.2
   * - Tile setup at SS; hold at SS / FF (ps)
     - 21.4; 18.3 / 8.4
     - 21.4; 18.3 / 8.4
   * - Peak drop VDD / VSS at 1.0x
     - 0.163% / 0.174%
     - 0.163% / 0.174%
   * - Power at the power virus
     - 21.01 mW
     - 21.01 mW

How the ``[frozen]`` table reads a change was tried with ``--only frozen``
first. With ``netlist`` kept and no ``except``, it failed with three
changes (the register and both inverters, each with its old and new
connections), and with ``except`` naming the spare cells only it still
failed on the register, so the functional cells that a change rewires must
be named too. A pattern with wildcards for the register's bracketed name
(``r3_ctrl?10?$_DFF_P_``) matched nothing and failed the ``listed`` item,
while the name as the failure prints it matched. An ``except`` without a
reason of three words or more is refused. Without ``netlist`` the change
passes every other item with no ``except`` at all, since the spare cells
stay where they are and an inverter pair is allowed under ``logic``.

Not done: a change of the function, which needs an RTL change and its
synthesis as sign-off's ``files.synth``; the top, whose GDS would merge the
changed tile; the project's own floorplan and scan check on the changed
layout, whose spare-cell items fail by design on a spare that drives a
functional net.

The trial's scripts and edit list later moved to ``flow/metal/`` (600d7ba),
out of the files whose content the top's layout stages follow, with no
change to what they do; the tile's change made there has the same DEF byte
for byte as the one signed off here.
