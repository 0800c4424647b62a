no_loss_1_1: release 1.1 against release 1.0
=============================================

Release 1.0 (make_signoff_7, commit bcc963d) against release 1.1's record
run with the spare cells (make_signoff_10, commit 6ffaab3), whose layouts
the release run make_signoff_11 rebuilt. The table is written by
``scripts/run_figures.py --table runs/release_1_0_figures.json
runs/make_signoff_10_figures.json``. The later run's figures were gathered
by ``scripts/run_figures.py`` from its build folder and make log. Release
1.0's build folder is not kept, so its file was written by hand in the same
form: its verdicts, power, peak drops and IR sum are make_signoff_7's, its
median drops make_signoff_6's on the same layouts, and its slack, flat
timing, TNS, overflow and cells come from bcc963d built again on this
machine (spares_2), whose sign-off slack and flat timing equal
make_signoff_7's. Timing is sign-off's at each corner, with both modes; a
fall in timing or a rise in TNS would be marked.

.. Written by scripts/run_figures.py --table from make_signoff_7 and make_signoff_10.

.. list-table::
   :header-rows: 1

   * - Figure
     - make_signoff_7
     - make_signoff_10
   * - Tile sign-off
     - PASS
     - PASS
   * - Tile setup at SS
     - 17.53 ps
     - 21.41 ps
   * - Tile hold at SS
     - 14.92 ps
     - 18.34 ps
   * - Tile hold at TT
     - 13.22 ps
     - 13.72 ps
   * - Tile hold at FF
     - 7.95 ps
     - 8.43 ps
   * - Tile TNS at SS
     - 0.0 ps
     - 0.0 ps
   * - Top sign-off
     - PASS
     - PASS
   * - Top setup at SS
     - 36.79 ps
     - 39.01 ps
   * - Top hold at SS
     - 28.43 ps
     - 29.12 ps
   * - Top hold at TT
     - 17.47 ps
     - 19.73 ps
   * - Top hold at FF
     - 8.71 ps
     - 10.86 ps
   * - Top TNS at SS
     - 0.0 ps
     - 0.0 ps
   * - Flat setup at SS
     - 22.2 ps
     - 30.1 ps
   * - Flat hold at SS
     - 23.7 ps
     - 26.1 ps
   * - Flat hold at FF
     - 8.0 ps
     - 8.8 ps
   * - Tile global routing overflow (tracks)
     - 1
     - 3
   * - Tile router violations, deck markers
     - 0, 0
     - 0, 0
   * - Tile peak drop VDD, VSS at 1.0x
     - 0.141%, 0.134%
     - 0.163%, 0.174%
   * - Tile median drop VDD, VSS at 1.0x
     - 0.022%, 0.023%
     - 0.022%, 0.022%
   * - Tile power at the power virus
     - 21.02 mW
     - 21.01 mW
   * - Tile placed cells (spares among them)
     - 26,462 (0)
     - 26,475 (240)
   * - Tile final cells
     - 28,697
     - 28,577
   * - Tile utilization of the rows, functional / with spares
     - 53.3% / 53.3%
     - 52.7% / 53.2%
   * - Top global routing overflow (tracks)
     - 77
     - 112
   * - Top router violations, deck markers
     - 0, 0
     - 0, 0
   * - Top peak drop VDD, VSS at 1.0x
     - 0.694%, 0.874%
     - 0.690%, 0.876%
   * - Top median drop VDD, VSS at 1.0x
     - 0.426%, 0.486%
     - 0.429%, 0.488%
   * - Top power at the power virus
     - 188.12 mW
     - 188.30 mW
   * - Top placed cells (spares among them)
     - 12,601 (0)
     - 12,895 (192)
   * - Top final cells
     - 18,171
     - 18,712
   * - Top utilization of the rows, functional / with spares
     - 20.6% / 20.6%
     - 20.6% / 20.9%
   * - IR sum at 1.25x, VDD / VSS
     - 1.04% / 1.26%
     - 1.07% / 1.31%

No timing figure fell: the tile's setup rose by 3.9 ps and its hold by
0.5 to 3.4 ps, the top's setup by 2.2 ps and its hold by 0.7 to 2.3 ps,
and flat timing by 7.9, 2.4 and 0.8 ps. The flow changes that answer the
falls met on the way are in spares_1 (the tile's setup margin and the
balance's aims) and spares_2 (the top's setup repair and balance), and
spares_3 takes out the top's spare hold buffers.

The figures that rose without a bound on them:

- Global-route overflow, from 1 to 3 tracks in the tile and from 77 to
  112 at the top. The router cleared both, with no violation.
- The tile's peak drop, from 0.141% to 0.163% on VDD and 0.134% to
  0.174% on VSS, at the R1 registers' leaf clock buffers in the first row,
  where no spare cell lies (make_signoff_8 and make_signoff_10 name the
  same spots). At the top the VDD peak fell from 0.694% to 0.690% and the
  VSS peak rose from 0.874% to 0.876%. The IR sum at 1.25 times power
  rose from 1.04% to 1.07% on VDD and 1.26% to 1.31% on VSS, against 3%.
- The cluster's power at the power virus, by 0.18 mW to 188.30 mW, and the
  top's final cells, by 541 to 18,712, with its 192 spare cells and 2,446
  hold buffers against 2,289.

The spares take 0.91% of the tile's placed cells and 1.49% of the top's,
0.77% and 1.18% of their cell area; the tile's functional utilization
(52.7%) stays within its aim of 52% +-2 at RTL freeze, with 53.2% counting
the spares.
