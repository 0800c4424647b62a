tile_drop_1: why the tile's peak drop rose with the spare cells
===============================================================

Release 1.1 raised the tile's power-virus peak drop from 0.141% to 0.163%
on VDD and from 0.134% to 0.174% on VSS at 1.0 times power, with the
median unchanged at 0.022% (make_signoff_7 against make_signoff_10). Both
new peaks lie in the first row, at leaf clock buffers of the R1 stage's
gated clock, and no spare cell lies there. To find the cause, the power and
IR checks were run again on release 1.0's tile, rebuilt from a clean
checkout of bcc963d (``signoff run signoff/vmul_tile.toml --only
power,ir``; 21.02 mW, and the same peaks as make_signoff_7), and both
layouts were read with ``scripts/hot_spots.py`` and
``scripts/row_power.py``.

The first row draws the same power in both layouts: 1.049 mW in release
1.0 and 1.075 mW in release 1.1, with the R1 registers, hold buffers and
port buffers within 8% of each other and the clock cells at 118.8 and
117.9 uW. What changed is how the clock power is split. The R1 stage's
gated clock had seven leaf buffers in the row, each a BUFx10 of 13.5 to
14.1 uW, and now has six, each a BUFx12f of 16.2 to 16.6 uW::

    row_power: release 1.0 (bcc963d): y 0.0 to 2.7 um, 1.049 mW
    row_power:   clock cell clkbuf_leaf_1__03580_ BUFx10_ASAP7_75t_R at x 23.17 um, 13.5 uW
    row_power:   clock cell clkbuf_leaf_3__03580_ BUFx10_ASAP7_75t_R at x 52.49 um, 13.5 uW
    row_power: make_signoff_11: y 0.0 to 2.7 um, 1.075 mW
    row_power:   clock cell clkbuf_leaf_1__03580_ BUFx12f_ASAP7_75t_R at x 28.46 um, 16.6 uW
    row_power:   clock cell clkbuf_leaf_3__03580_ BUFx12f_ASAP7_75t_R at x 58.48 um, 16.3 uW

The drop at a leaf buffer in the pin row follows its own current, since
the rails there are fed only from the straps every 2.7 um and the row has
no extra pair over it. A buffer drawing 18 to 20% more current gives a peak
about that much higher on VDD (0.141% to 0.163%, 16%). On VSS release 1.0's
row peaked at 0.110 to 0.132% under the same buffers, below its peak over
the R2 registers (0.134%), and release 1.1's buffers raise it to 0.174%.

The spare cells add no sink to this clock, whose sinks are R1's registers.
The tree was built anew over a placement that the fixed spare clusters had
changed, with 30 more sinks on ``clk`` itself (15 spare flops and 15 spare
clock gates), and came out with one leaf buffer fewer and a size larger
for R1. Which of the two changes decided the builder's choice was not
tried apart. The whole tile's clock tree grew from 166 to 189 cells.

Not done: a bound on the leaf buffers' size or cluster, which would change
the clock tree and every timing figure of the release. The tile's peak
stays at 35% of its 0.5% budget. ``scripts/row_power.py`` was seen to fail
on a power file of another level (58,945 of the DEF's cells without
power).
