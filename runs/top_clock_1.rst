top_clock_1: staging registers ahead of the mean, chains along the tree
=======================================================================

The top's routed layout carried 7,407 hold buffers in 23,082 cells
(top_route_3). This run rebuilt that layout from a copy of commit 356e701
as the baseline, with the same tile views, and then the changed clock plan
with ``make THREADS=5 vmul_top-final``. Hold buffers are counted by
``make vmul_top-hold-buffers HOLD_STAGE=...`` (``scripts/hold_buffers.tcl``),
which follows each buffer through later buffers and logic to the
registers that it serves. It books buffers before the AND gates on
``opnd_b`` to the staging registers, so its split differs from the one in
top_route_3 (4,714, 1,108, 527 and 1,058) for the same 7,407.

Cause
-----

The operand and issue ports' least input delay of 0 counts from the
register nearest the mean clock arrival of the top's registers. The tree
balances every register to one latency, so the staging registers, 54% of
the top's registers, sit at that mean with the reference. The launch then
takes the reference's early edge and the capture its own late edge, and
the 5% derates open about 30 ps between them at FF. The 50 ps from the
port through its buffer does not cover that and the hold time, so at
global routing 1,401 of the staging registers' inputs missed a 5 ps
margin, by 22,404 ps in all (pre-repair, global-route parasitics).

The shift paths crossed leaves of the tree about 1,300 times, since the
stitch orders the flops by place alone. Every crossing into a later leaf
needed padding (1,140 buffers).

Fix
---

Three steps now run in ``flow/top/clock.tcl`` after the tree is built.

- The nine staging clock gates hang one buffer higher in the tree
  (``TOP_STAGE_CLOCK_LEVELS``). At the tree stage this puts the staging
  registers 5.5 ps ahead of the mean at FF and 11.9 ps at SS, and 10 to
  15 ps (FF) and 25 to 27 ps (SS) ahead of the other groups. The seven tree buffers left without
  loads are removed.
- Each tile's clock pin gets one ``BUFx2_ASAP7_75t_R``
  (``TOP_TILE_CLOCK_BUFFER``). With the staging registers early, the hold
  margin that the paths into the tiles and ``out_res`` into the reduction
  and writeback registers share fell from 52.6 ps to 13.5 ps at FF at
  global routing, with the tiles' clock pins moved by up to 13 ps either
  way. The buffer moves them up to 22 ps later at FF, which leaves 29.4 ps
  into the tiles and cuts the ``out_res`` deficit from 1,255 to 373 ps
  (pre-repair).
- ``flow/top/scan_order.tcl`` orders each of the top's five chains leaf by
  leaf, nearest leaf first, and links two leaves through a ``DLLx1`` lock-up
  latch on the earlier leaf unless the next leaf is at least 10 ps earlier
  at both corners (``TOP_SCAN_LOCKUP_GUARD``). Of 192 crossings, 170 got a
  latch. The chains keep their flops and ports, ``scan_chains.txt`` is
  written again, and the latches are named ``scan_lockup_*``, allowed
  under ``[[allow]]`` in ``signoff/vmul_top.toml``.

The gates were first moved two levels. That layout had 3,146 hold buffers
and met slack, but sign-off's ``clocks`` check failed it::

  fail port_skew/func/SS/clk: 0.066471 ns (at most 0.04715),
  u_scoreboard.source_select[1][1]$_DFF_P_/CLK at 0.5945, mean 0.528

The staging registers are over half of the top's registers, so moving
them by x moves the mean by about half of x, and the registers on the
other port paths then lie after it. Sign-off bounds every such register to 5% of the period
from the mean at each corner, which one level meets with 28.3 ps at SS.

The tree stage reports the mean arrivals (ps) of each group::

  clock: tree slow arrivals (ps) all 566.2 staging 565.9 reduction 566.8 writeback 566.2 other 567.3
  clock: tree fast arrivals (ps) all 293.6 staging 294.3 reduction 290.8 writeback 295.3 other 291.6
  clock: staging slow arrivals (ps) all 553.9 staging 542.0 reduction 569.1 writeback 567.3 other 568.3
  clock: staging fast arrivals (ps) all 287.0 staging 281.5 reduction 292.0 writeback 296.1 other 292.0
  scan_order: 192 crossings between leaves, 170 of them through a lock-up latch

Results
-------

Slack and port skew are from ``signoff run signoff/vmul_top.toml --only
slack,electrical -j 5`` on each final layout, and ``clocks`` as well on
both trials (electrical passed on all three). Power is the top's own at
power-virus activity at TT by ``scripts/virus_power.tcl``, an estimate
without vectors (sign-off's whole run read 23.3 mW for the top's own
cells of top_route_3). Overflow is global routing's last count over the
adjusted capacity, all of it on edges with free tracks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline (top_route_3 rebuilt)
     - Two levels (not taken)
     - top_clock_1
   * - Hold buffers, staging registers (from the operand ports)
     - 5,722 (5,699)
     - 2,207 (2,196)
     - 3,818 (3,801)
   * - Hold buffers, shift paths
     - 1,140
     - 8
     - 13
   * - Hold buffers, reduction and writeback from ``out_res``
     - 529
     - 758
     - 753
   * - Hold buffers, other
     - 16
     - 173
     - 48
   * - Hold buffers in all
     - 7,407
     - 3,146
     - 4,632
   * - Hold buffers at the tree stage
     - 2,188
     - 285
     - 1,132
   * - Lock-up latches
     - 0
     - 164
     - 170
   * - Placed cells of the top, with the tiles
     - 23,082
     - 18,885
     - 20,634
   * - Setup slack ``func``, SS and FF
     - 1.3 ps, 203.6 ps
     - 27.4 ps, 216.2 ps
     - 10.3 ps, 216.5 ps
   * - Hold slack ``func``, SS and FF
     - 19.8 ps, 5.1 ps
     - 19.4 ps, 5.4 ps
     - 30.1 ps, 8.7 ps
   * - Port registers from the mean at SS (at most 47.2 ps)
     - not run
     - 66.5 ps, FAIL
     - 28.3 ps
   * - Power of the top's own cells (estimate)
     - 23.17 mW
     - 21.36 mW
     - 22.06 mW
   * - Global routing overflow
     - 116 tracks on 115 edges
     - 210 tracks on 200 edges
     - 223 tracks on 214 edges
   * - Router markers
     - 0
     - 0
     - 0

The global routing repair still adds most buffers (3,611 here, and 3,731
in the baseline, where it stopped at its limit): the tree stage's
estimates put a trunk buffer of the tree about 30 ps faster at FF than
global routing does.

Worst setup paths
-----------------

The baseline's worst path ran from ``opnd_b[119]`` to
``u_stage.stage_b[119]`` at 1.3 ps: 515 ps of budget from a reduction
register's late edge, 90 ps at the port into 24 fF of wire over the tile,
and two hold buffers (58 ps). Now the worst run from the issue port
through the illegal-word decode to the staging registers of B::

  iss_op[5] (in)                                   0.9971
  remap13324 ... load_slew10110 (decode, fan-out)  1.2243
  _13481_/Y (AND2x2)                               1.2622
  hold14958 ... hold18000 (4 hold buffers)         1.3712
  u_stage.stage_b[187]$_DFF_P_/D                   slack 0.0103

The 380 ps budget counts from ``u_reset.tile_reset_n[7]``, the register
nearest the mean, and the decode with its buffer tree to the 512 AND gates
takes 265 ps. The four hold buffers (109 ps) that the early staging
register of lane 2 needs from the same port decide the path.
``opnd_c[377]`` into ``u_stage.stage_c[377]`` follows at 13.4 ps: the
515 ps budget, 79 ps at the port into 21 fF of wire, two buffers and two
hold buffers (79 ps).

Checks
------

``make vmul_top-scan-sim`` now traces and shifts the top's chains in the
final netlist, through the lock-up latches, and passed all 37 chains.
``make vmul_top-scan-sim-fault`` failed as it must on the two-level
layout, and a netlist copy there with the first latch's D tied low failed
the trace after ``u_stage.stage_c[266]``.

``make flat-timing`` with the tile chains' 32 nets passed by
(``FLAT_ACCEPT='g_lane*.u_tile/scan_out_gate_*/Y'``) read:

.. list-table::
   :header-rows: 1

   * - Figure
     - top_route_3
     - Two levels
     - top_clock_1
   * - Setup at SS, between registers
     - 22.9 ps
     - 22.9 ps
     - 22.9 ps
   * - Hold at FF, between registers
     - 6.1 ps
     - 7.4 ps
     - 7.4 ps
   * - Staging registers into the tiles, hold at SS and FF
     - 110.4 ps, 52.8 ps
     - 32.6 ps, 8.1 ps
     - 41.4 ps, 17.7 ps
   * - Setup at SS with the ports
     - 16.0 ps
     - -34.3 ps
     - -17.0 ps (TNS -87.7 ps)
   * - Hold at FF with the ports
     - -0.3 ps
     - 5.3 ps
     - 7.4 ps

In the flat netlist the port budgets count from the mean of the tiles'
registers too, which the tile clock buffer moved later, so the issue
port's paths read -17.0 ps there, against 10.3 ps at sign-off, which
counts from the top's registers as the specification places the budgets.

Not done or open
----------------

- No whole sign-off ran. The structure, equivalence and rtl checks have
  not seen the lock-up latches, so their ``[[allow]]`` entry is untested.
- ``make vmul_top-final`` still stops at its own check on the 32 tile
  chain outputs without constraints, as listed in ``signoff/pending``, so
  ``build/vmul_top/final`` holds no DEF; sign-off and the checks read the
  layout results.
- The global-route figures behind the choices vary by 5 to 10 ps between
  runs of the same plan. Three levels left the staging registers hardly
  better than two (7,079 ps of deficit against 7,990) and missed hold into
  the tiles by 6.2 ps. The reduction and writeback gates one level higher,
  or the constraints read afresh after global routing (3,678 buffers after
  routing, against 3,643), gained nothing.
- Port skew leaves 19 ps at SS. A finer step than one tree level (a delay
  between one and two levels) might take more of the staging padding.
- Global routing ends 223 tracks over the adjusted capacity, against 116.
  Detailed routing left no marker, but the cause (the gates' clock wires,
  the chains' new order or the latches) was not looked into.
- The scan enable's own hold from its port (flow mode only) takes some of
  the other buffers, since its budget also counts from the mean.
