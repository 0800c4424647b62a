spares_3: the top's spare hold buffers taken out
================================================

In make_signoff_8 and make_signoff_9 the top's balance found 1,328 hold
buffers on ends that keep 8 ps to spare over every aim, took them out, and
then took the removal back, because after routing the level's worst setup
in the layout fell from 42.75 to 42.61 ps, by more than the round's bound
of 0.1 ps. The top kept 3,774 hold buffers, 2.52 mW at the power virus.

The trial gave the round a bound of its own
(``LEVEL_BALANCE_SPARE_LOSS``, 0.5 ps at the top) in a clean clone of
a783b06 with the change, whose build folder started as a copy of
make_signoff_9's, with ``make all THREADS=6``. The tile was routed again
with the same result (28,577 cells; it sets no such round), and the top
from its routing stage. The balance's lines::

    balance: 4707 ends, 190 short of setup 43, hold 29 / 11.5 ps
    balance: mend worst after: 42.745 29.1337 11.5413
    balance: kept, 187 ends changed
    balance: 4034 ends with 8 ps to spare, 1328 hold buffers taken out
    balance: spare edits routed: overflow 2.0 edges 2 violations 0 setup 42.607666015625 hold 11.546051025390625 tns 0.0
    balance: spare worst after: 42.6077 29.1481 11.5461
    balance: kept, 1328 hold buffers taken out; 5 ends short of an aim after routing

The top's final summary then read 18,712 cells (20,040 before), 61,958.2
um2 with the tiles, setup 42.6 ps and hold 11.5 ps. ``signoff run
--only slack,power`` on that build, in a folder of its own, and
``make flat-timing`` gave:

=============================  ===============  ===============
Figure                         make_signoff_8   trial
=============================  ===============  ===============
Top setup at SS                39.41 ps         39.01 ps
Top hold at SS / TT / FF       29.12 / 19.74 /  29.12 / 19.73 /
                               10.89 ps         10.86 ps
Top's own power, power virus   21.07 mW         20.20 mW
Flat setup; hold SS / FF       30.1; 26.1 /     30.1; 26.1 /
                               8.8 ps           8.8 ps
=============================  ===============  ===============

The top's own power is the sum of its instances in sign-off's power check;
the trial's check ran without the tiles' sign-off, so its total counts the
top alone. Every timing figure stays above release 1.0's (36.79 ps, 28.43
/ 17.47 / 8.71 ps, flat 22.2; 23.7 / 8.0 ps). The bound of 0.5 ps is taken
into the flow (commit 6ffaab3); an earlier trial of the round, which
lowered the top's least hold at FF by 1 ps, would still be taken back.
