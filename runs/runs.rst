Runs
====

One row per run that decided something. Setup figures are at SS with 5% OCV
and the specification's uncertainty, hold at FF. At placement the clocks are
ideal. Figures that rest on the macros' typical-only timing view are
estimates.

======  ==========  ======  ==========  ========  ========  ========  ========  =====  =========================
run     commit      LANES   stage       WNS ps    TNS ps    hold ps   overflow  DRC    cells (placed) / area
======  ==========  ======  ==========  ========  ========  ========  ========  =====  =========================
001     a0a5446     1       placement   +28.7     0         n/a       n/a       n/a    69,588 / 9,385 um2 synth
001     a0a5446     2       placement   +25.6     0         n/a       n/a       n/a    73,408 / 9,816 um2 synth
001     a0a5446     4       placement   +30.5     0         n/a       n/a       n/a    78,098 / 10,479 um2 synth
======  ==========  ======  ==========  ========  ========  ========  ========  =====  =========================

Records: ``001-lanes.rst`` (choice of LANES).
