spares_2: the top's setup and hold with the spare cells
=======================================================

With the spare cells in both levels (commit 4633b63), a whole sign-off of
the top read its setup at SS under release 1.0's. This record gives the
cause, four trials of the top's flow that answer it, and the release 1.0
build taken again on this machine for the comparison. Every build here ran
``make all THREADS=8`` in a clean clone of its commit, with the build folder
under ``/var/cache``; sign-off's figures are from ``signoff run --only
slack`` on that build, in a folder of its own.

The fall
--------

A whole sign-off of commit 4633b63 read the top's setup at SS as 29.85 ps,
against release 1.0's 36.79 ps (make_signoff_7). The build machine was
replaced before that run ended, and its folder is gone; the figure is the
one its ``slack`` check printed. Built again here from the same commit, the
top's routed layout read 23.9 ps of setup with its own timing.

The worst ends are ``u_scoreboard.source_select`` bits, from the issue
ports ``iss_fwd_en[0]`` and ``iss_op``. Their path runs from the port
(17 fF of wire to the fence) through a port buffer, a load buffer and a
hold buffer (``hold12994``, a BUFx4 at 42 ps) that drives a rebuffer with
a fanout of four, into the scoreboard's select logic. The scoreboard's
leaf is clocked about 37 ps before the reference that the input delays
count from. The hold repair put that buffer on a path that several ends
share, for an end whose early path never passes it, so the balance's
swaps on early paths could not take it back: ``source_select[0][2]`` held
98 ps at SS and 41 ps at FF. The setup repair after the tree had repaired
to zero slack, so it left no setup for the hold buffers and the routed
port buffers to take.

Trials
------

Each trial changes the top's configuration only; the tile is the same in
all of them.

B
  The setup repair after the tree keeps 45 ps in hand.
C
  B, with the scoreboard's data inputs added to the balance's ends, the
  buffers of an end's late path at SS tried where setup is what misses
  (``LEVEL_BALANCE_SETUP_PATHS``), and the aim of hold at SS at 29 ps.
  The balance swapped ``hold12994`` for a BUFx2 (L), which took
  ``source_select[0][2]`` from 27.7 to 47.4 ps of setup, with its hold at
  FF at 42.5 ps.
D
  C, with the balance's aim of setup at 43 ps and of hold at FF at
  11.5 ps.
E
  C, with the aim of setup at 42 ps.

The layout's own timing at the end of routing, and sign-off's ``slack``
(hold at SS, TT and FF from its items):

=====  =========  ============  ==============  ==============================
Trial  Cells      Layout        Sign-off setup  Sign-off hold SS / TT / FF
                  setup / hold
=====  =========  ============  ==============  ==============================
1.0    18,171     --            36.79 ps        28.42 / 17.47 / 8.71 ps
B      20,032     27.5 / 10.8   31.52 ps        28.4 / 16.6 / 9.75 ps
C      18,700     39.6 / 10.8   35.51 ps        29.1 / 16.6 / 9.73 ps
D      20,040     42.5 / 11.5   39.41 ps        29.12 / 19.74 / 10.89 ps
E      20,036     42.0 / 10.8   37.79 ps        28.4 / 16.6 / 9.80 ps
=====  =========  ============  ==============  ==============================

In B only ``source_select[0][2]`` stayed short (27.7 ps), the next end at
37.5 ps. In C sign-off read the operand paths (``opnd_c[432]`` into
``stage_c[432]``) about 4.5 ps under the layout's own timing, so the
layout's least of 39.6 ps became 35.5 ps, and the APB write data into
``pending_clear[0]`` held 16.6 ps at TT (10.8 ps at FF), under release
1.0's 17.5 ps at TT. D answers both: at an aim of 43 ps the layout's 42.6
ps read 39.4 ps in sign-off, and at 11.5 ps at FF the least at TT read
19.7 ps. In D the balance found 190 ends short of its aims and changed 187;
its removal of 1,328 hold buffers with 8 ps to spare was taken back,
since it lowered the level's worst setup (42.75 to 42.61 ps), which is
why D keeps 1,340 more cells than C. E, at 42 ps, left TT at 16.6 ps.

Flat timing on D (``make flat-timing`` in its clone): setup at SS 30.1 ps,
hold 26.1 ps at SS and 8.8 ps at FF, against release 1.0's 22.2, 23.7 and
8.0 ps. D is taken into the flow (commit 7667c14).

Release 1.0 built again
-----------------------

A clean clone of bcc963d built on this machine with the same command, and
``signoff run --only slack`` on it, gave release 1.0's recorded figures
exactly: the tile's setup 17.53 ps and hold 14.92 / 13.22 / 7.95 ps, the
top's setup 36.79 ps and hold 28.42 / 17.47 / 8.71 ps. That build gives the
before column's figures that make_signoff_7's record does not hold
(overflow, placed cells and utilization); see no_loss_1_1.
