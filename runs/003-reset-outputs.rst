Run 003: layout after the output reset fix
==========================================

The own four-state check found ``wht_tlast`` and ``wht_tuser`` unknown after
reset (run 002). Commit ece1aa5 clears them with ``wht_tvalid``; the layout
was rebuilt from synthesis (``make final views``, about three minutes) and
the whole sign-off run repeated with ``--record`` on commit ee99786.

==================  ==============  ==============
figure              run 002         run 003
==================  ==============  ==============
placed cells        72,541          72,494
setup WNS (flow)    +19.8 ps        +21.3 ps
hold WNS (flow)     +13.6 ps        +15.1 ps
setup (sign-off)    +26.0 ps        +27.6 ps
hold (sign-off)     +13.2 ps        +14.7 ps
IR drop             2.84%           2.87%
stage spread        293.9 ps        295.8 ps
==================  ==============  ==============

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS silkworm_ice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/003/signoff-summary.txt`` holds every check's line. On this layout
``make scan-sim``, ``xcheck``, ``cell-shares`` (SLVT 5.1%) and
``latency-sim`` pass; ``make stage-slack`` fails with a spread of 295.8 ps
(``runs/003/stage-slack.txt``), which stays in ``signoff/pending``. The same
two mutants survive as in run 002.
