Run 020: the whitener's range of release 4.2
============================================

Run 019 gave release 4.2's range under strong interference from 12 case
seeds a level in steps of 1 dB: no pivot clamped up to 21 dB, and the
whitened ports within 0.15 of a floating-point whitener up to 20 dB, with
two and with three interferers. Twelve runs cannot show a failure rate of a
few percent, and at 20 dB 3.2% of the runs with two interferers and 16.2%
with three leave the ports more than 0.15 above the floating-point
whitener. The specification now gives, for each count of interferers, the
highest level up to which at most one run in 100 fails, counted over 1,200
runs a level. No RTL, model, bench or layout changed. Levels are per
interferer and port, in power.

The run
-------

``make low-power-interference-range`` builds the bench on release 4.2's
sources (``build/low_power/source``, the same as at the release commit
214061f) and runs ``scripts/interference_range.py`` (commit 6e9450d). The
script runs ``test=interference`` with ``+sources`` 2 and 3, ``+sigma`` for
16 to 22.5 dB in steps of 0.5 dB and ``+case_seed`` 1 to 1,200, 14 runs at a
time. Each case seed draws the gains, phases, noise, subband and estimates
afresh. The script counts a run as clamped when ``STATUS[7:4]`` is not 0
(the model's flags must agree), and as over the margin when the largest
normalized correlation of the whitened ports exceeds the floating-point
whitener's by more than 0.15, at every level, although the bench itself
judges the correlation only up to 20 dB. A run with no result line or
verdict, or with any other mismatch against the model, fails the script.

The first pass ran 600 case seeds a level (16,800 runs, 4,213 s); a second
took the seeds to 1,200 and reused the first pass's logs (3,926 s). All
33,600 runs gave a result, and none had a mismatch other than the counted
ones, so every whitened vector matched the model bit for bit
(``runs/020/range-summary.txt``, ``runs/020/range-table.csv``). The
floating-point whitener's figures lay between 0.22 and 0.67.

Counts
------

Runs out of 1,200 with a clamped pivot, and runs more than 0.15 above the
floating-point whitener:

======  ==============  ==============
level   two             three
======  ==============  ==============
17.5    0, 0            0, 0
18.0    0, 1            0, 7
18.5    0, 2            0, 12
19.0    0, 1            0, 43
19.5    0, 12           0, 89
20.0    0, 38           1, 194
20.5    0, 58           8, 326
21.0    2, 102          41, 538
21.5    13, 139         199, 737
22.0    55, 245         470, 910
22.5    128, 369        855, 1046
======  ==============  ==============

From 16.0 to 17.0 dB no run failed. So at most one run in 100 clamps a pivot
up to 21.0 dB with two interferers and 20.5 dB with three, and at most one
in 100 is more than 0.15 above the floating-point whitener up to 19.5 and
18.5 dB. At the next step the rates are 1.1% and 3.4% for the pivots and
3.2% and 3.6% for the whitener.

The first 600 seeds gave the same levels but one: with two interferers, 4
of 600 runs clamped at 21.5 dB (0.7%), against 13 of 1,200 (1.1%). The
whitener's rates at 19.5 dB (two) and 18.5 dB (three) are 1.0% exactly in
both passes, so those levels lie at the edge of the rule. With 1,200 runs a
rate of 1% is known to about half a percent either way.

What changed
------------

===========================  ===========================  ===========================
figure                       run 019 (12 runs a level)    run 020 (1,200 runs a level)
===========================  ===========================  ===========================
clamp, two interferers       none up to 21 dB             at most 1% up to 21.0 dB
clamp, three interferers     none up to 21 dB             at most 1% up to 20.5 dB
whitener, two interferers    within 0.15 up to 20 dB      at most 1% over up to 19.5 dB
whitener, three interferers  within 0.15 up to 20 dB      at most 1% over up to 18.5 dB
===========================  ===========================  ===========================

The specification (Covariance and exponent), the README, the integration
notes, the design review's Q2 and the verification plan's weakness on the
interference cases now give these levels.

Not done
--------

The correlation is judged in one subband per run, the one that the case
seed picks. The bench keeps its own level of 20 dB for judging the
correlation, above the new levels, since the bench is part of release
4.2's sources; a random ``test=interference`` case between the
specification's level and 20 dB can therefore fail. The reference model was
not run on its own. The layout and sign-off of release 4.2 were not rerun,
since nothing that they read changed.
