timing_balance_1: setup and hold of the port paths balanced on the routed layouts
=================================================================================

The hot-spot layouts (ir_hotspots_2, make_signoff_3 and make_signoff_4)
met timing everywhere, but lost against make_signoff_2: tile setup 14.2 to
10.9 ps, tile hold at SS 10.0 to 6.2 ps and at FF 7.2 to 6.7 ps, top hold
at FF 5.8 to 3.9 ps and at SS 18.6 to 10.6 ps, and flat hold at FF 7.3 to
4.1 ps. This record finds the cause on those layouts, describes the fix in
the flow (commits 8fc74ec to 3f4d380) and gives the sign-off slack of the
fixed layouts.

Cause
-----

Every miss against make_signoff_2 lies on a port path: at the tile the
``in_ctrl`` ports into the R1 control registers, at the top the operand
and issue ports into the staging registers. The input budgets count from
the register at the mean clock arrival, so such a path's setup and hold
slack at one corner add up to a window that the budget's -max less its
-min, the clock uncertainties, the spread between the late and early
clock arrivals of the reference register and of the capturing register,
and the register's setup and hold times fix. The cells on the path only
decide how the window splits.

Setup and hold of every ``in_ctrl`` bit at SS were read by a timing session
of the project's own (openroad, on the sign-off runs' ``final.odb`` and
SPEF, with the committed constraints in ``func``); it gave the sign-off's
worst slacks to the hundredth of a ps. The window of the ``in_ctrl`` bits
is 38.0 to 44.5 ps in make_signoff_2 and 35.9 to 44.5 ps in
make_signoff_4. The difference is how the hold repair split it:

.. list-table::
   :header-rows: 1

   * - ``in_ctrl`` bit into R1, at SS
     - make_signoff_2: setup / hold
     - make_signoff_4: setup / hold
   * - bit 8
     - 18.5 / 22.6 ps
     - 10.9 / 31.5 ps
   * - bit 2
     - 24.4 / 14.7 ps
     - 11.3 / 30.9 ps
   * - bit 0
     - 14.2 / 30.2 ps
     - 15.2 / 27.8 ps
   * - bit 18
     - 31.1 / 10.0 ps
     - 31.0 / 6.2 ps

The repair pads these paths at placement, on estimated wires, and its
routed pass adds hold where it misses but takes no padding away. On the
hot-spot tile it left the setup-worst bits with two hold buffers and 30 ps
of hold at SS (19 ps at FF), and bit 18 with one buffer and 6.2 ps. The
top's operand paths were alike: 52 ps of setup or more on the worst,
3.9 ps of hold at FF on others.

Fix
---

``tools/port_balance.tcl`` runs at the end of the routed repair of each
level, on a fresh extraction read at both corners. Each end that the level
lists (``LEVEL_BALANCE_ENDS``) and that misses one of three aims in the
layout's own timing (setup at the slow corner, hold at the slow and at the
fast corner) gets, one change at a time and until it meets all three, the
change that raises its least margin most: a buffer of its own path (one
that drives that path alone) swapped to another buffer cell (BUFx2 to
BUFx6f in LVT, RVT or SLVT), or, where hold misses, one BUFx2 added before
the register, with the best swap on the lengthened path. The edits are
placed, routed and extracted in an incremental session, and all of them
are taken back if the level's worst setup or hold slack at either corner
fell by more than 0.1 ps.

At the top a second round takes out padding: on each end that meets every
aim by 8 ps or more, each hold buffer of its own path is taken out, one at
a time, where the end keeps 2 ps over every aim. It is routed and judged
like the first.

The aims are set above the make_signoff_2 figures by what the layout's
own timing read against sign-off on these paths in make_signoff_4's
layouts (tile: setup 2.7 ps better, hold at SS 2.5 ps better; top: setup
7.5 ps better, hold at FF 2 to 3 ps better, hold at SS up to 5 ps worse):

.. list-table::
   :header-rows: 1

   * - Level
     - Ends
     - Setup at slow
     - Hold at slow / fast
   * - tile
     - R1 registers' data pins (213)
     - 20 ps
     - 14 / 10 ps
   * - top
     - staging registers' data pins, APB registers' data and scan inputs
       (1,672)
     - 40 ps
     - 22 / 10.5 ps

The APB registers were added after a first try with the staging registers
alone: it left the top's least hold at FF (6.6 ps) and flat timing's
(6.6 ps, against 7.3 ps before) on ``scan_in[4]`` and ``apb_pwdata`` into
the APB registers.

Results
-------

Tile, in the routed repair of the flow (``5_2_route.log``)::

    balance: worst before (setup slow, hold slow, hold fast): 13.0531 8.695 6.3678
    balance: 213 ends, 16 short of setup 20, hold 14 / 10 ps
    balance: worst after: 21.0631 16.8547 8.0009
    balance: routed r1_ctrl[8]$_DFF_P_/D 13.7 31.5 18.2 -> 25.0 20.0 14.8
    balance: routed r1_ctrl[18]$_DFF_P_/D 30.2 8.7 6.4 -> 21.1 18.5 13.5
    balance: kept, 16 ends changed

Fifteen ends had a hold buffer swapped to a faster cell, most to BUFx4 or
BUFx6f in SLVT; ``r1_ctrl[18]`` got one more BUFx2 with its old buffer
swapped. The tile's layout before the routed repair is that of
make_signoff_4 (28,697 cells in the final database, against 28,696).

Top: the tile's timing views changed with its ``in_ctrl`` paths, so the
top was synthesized and laid out again. Its layout before the balance is
new: the repair at global routing inserted 3,411 hold buffers (2,946 in
make_signoff_4), most of them on the operand paths into the staging
registers, and once routed many of those paths kept 60 ps of hold at FF.
Of its ends, 90 missed an aim; 15 got one more buffer and 75 a swap. The
second round then took out 1,685 hold buffers::

    balance: worst before (setup slow, hold slow, hold fast): 8.5016 23.6803 6.4171
    balance: 1672 ends, 90 short of setup 40, hold 22 / 10.5 ps
    balance: mend worst after: 40.1166 23.6803 9.0187
    balance: kept, 90 ends changed
    balance: 1384 ends with 8 ps to spare, 1685 hold buffers taken out
    balance: spare worst after: 40.0699 23.6804 9.0187
    balance: kept, 1685 hold buffers taken out; 0 ends short of an aim after routing

The top keeps 2,271 hold buffers in flat timing's count, against 3,045 in
make_signoff_4 and 3,552 in make_signoff_2. The second round's search
takes about 11 minutes of the top's routing stage.

Sign-off slack, ``signoff run ... --only slack`` on the layouts of
3f4d380 built in a worktree (``func``, ps), and flat timing
(``make flat-timing``) on the same layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - make_signoff_2
     - make_signoff_4
     - balanced (3f4d380)
     - scan order mended, top kept off the tiles' M1 to M3 (ddd10c6, make_signoff_5)
   * - Tile setup at SS
     - 14.2
     - 10.9
     - 17.5
     - 17.5
   * - Tile hold at SS / TT / FF
     - 10.0 / 12.0 / 7.2
     - 6.2 / 6.6 / 6.7
     - 14.9 / 13.2 / 7.9
     - 14.9 / 13.2 / 7.9
   * - Top setup at SS
     - 26.6
     - 52.0
     - 39.5
     - 36.8
   * - Top hold at SS / TT / FF
     - 18.6 / 12.1 / 5.8
     - 10.6 / 11.9 / 3.9
     - 23.9 / 16.0 / 9.0
     - 28.4 / 17.5 / 8.8
   * - Flat setup at SS; hold at SS / FF
     - 2.1; 21.1 / 7.3
     - 22.2; 8.5 / 4.1
     - 22.2; 23.7 / 8.0
     - 22.2; 23.7 / 8.0
   * - Hold buffers of the top, flat timing's count
     - 3,552
     - 3,045
     - 2,271
     - 2,289

Every figure is at or above make_signoff_2's. The tile's least hold at
FF is now a scan path inside it (``r2_neg[22]`` into ``r2_two[23]``,
7.9 ps), and its setup is still on ``in_ctrl`` (bit 19, 17.5 ps); the top's
least hold at FF is the writeback registers' scan path (9.0 ps), and flat
timing's the tiles' scan path into ``r2_two[23]`` (8.0 ps).

The flow repeats exactly: the same layouts came out at four and at eight
threads, and after the search was shared between its two uses (10891d5)
both final databases kept their SHA-1 sums. The layout of 8660e2b, without
the second round, had the same slacks but kept 3,956 hold buffers at the
top. make_signoff_5 ran the whole sign-off on these layouts. Its top failed the
crossings check on the scan order; once that was mended (02c77c9) the
top's layout was new, its second round of the balance was taken back by
its guard (3,935 hold buffers kept), and one DRC marker failed it. With
the top's M1 to M3 kept off the tiles (ddd10c6, last column) the second
round was kept and the top signed off.
