Silkworm-ICE specification
==========================

Silkworm-ICE estimates the interference covariance of the 16 beam ports of one
100 MHz carrier from the sounding reference signal (SRS), factors it per
subband, and whitens channel estimates with the factor. It is one flat ASAP7
hard macro clocked at 983.04 MHz (8 x 122.88 Msps, period 1017.25 ps), with
three ``fakeram_256x128`` and three ``fakeregfile_128x64`` macros. A 64T64R
radio unit's baseband ASIC carries four instances, one per carrier.
Release 2.0 is a speed grade of the same function at 1105.92 MHz (Speed
grade), release 3.0 a compact derivative in a smaller outline (Compact
derivative), and release 4.0 its low-power revision (Low-power revision).
Release 4.2 is that revision with the covariance exponent of this document
(Revisions).

The ports, the stream framing, the register map and the register handshake are
given in the interface document (*Silkworm-ICE interface*). The division into
units and their internal interfaces are in *Silkworm-ICE microarchitecture*.
This document gives the function, the numerics bit by bit, the operation, the
resets, the clocking and the floorplan.

Data flow
---------

An SRS symbol covers 272 PRB, that is 3,264 subcarriers. Each subcarrier (one
resource element, RE) carries 16 ports of 16-bit I and Q, sent as eight 64-bit
beats, so a symbol lasts 26,112 beats and at least 26,112 cycles. The
subcarriers form 68 groups of 48, and the groups form four subbands of 17
groups (68 PRB) each.

1. The sequence generator builds the Zadoff-Chu base sequence of the serving
   cell for the selected hypothesis and adds its cyclic-shift ramp.
2. The despreader multiplies every RE on the hypothesis's comb by the
   conjugate of the sequence, accumulates each port over the group, and rounds
   the 16 sums to 12-bit I/Q. The result is one residual vector per group.
3. The residual store keeps the 68 vectors of a symbol in one of two banks.
   While the despreader fills one bank, the covariance engine reads the other.
4. The covariance engine adds the 136 upper-triangle products of every vector
   into the covariance store, per subband, with a per-subband exponent.
5. After the last symbol of an occasion, the factor engine factors each active
   subband in place (Cholesky) and keeps the reciprocal diagonals.
6. The whitener solves for each channel estimate vector against the factor of
   its subband, two complex multiply-accumulates per cycle, and sends the
   result on the output stream.

Numerics
--------

All arithmetic is on two's-complement integers. Sums are exact: every
accumulator is wide enough that no intermediate result wraps, so the order of
accumulation is free. Values are narrowed only at the points listed below, and
every narrowing rounds half to even and then saturates.

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

``rne(x, s)`` divides the integer ``x`` by ``2^s`` (``s >= 0``) and rounds half
to even: with ``q = floor(x / 2^s)`` and ``r = x - q * 2^s``, the result is
``q + 1`` if ``r > 2^(s-1)``, or if ``r = 2^(s-1)`` and ``q`` is odd, and ``q``
otherwise. ``rne(x, 0) = x``.

``sat(x, w)`` limits ``x`` to the signed range ``[-2^(w-1), 2^(w-1) - 1]``, and
``satu(x, w)`` to ``[0, 2^w - 1]``. A value *saturates* when the limit changes
it. For a complex value each part is rounded and saturated separately.

Complex products are written out as ``conj(a) * b`` with
``re = a.re * b.re + a.im * b.im`` and ``im = a.re * b.im - a.im * b.re``.

Sequence generator
~~~~~~~~~~~~~~~~~~

The settings of the occasion give the comb size ``K`` (2 or 4), the length
``N`` of the Zadoff-Chu sequence (``N_ZC``, odd, ``3 <= N <= 2047``), the root
``q`` (``0 <= q < N``), the conversion constant ``C`` (24 bits, normally
``round(2^32 / N)``), and for the selected hypothesis a comb offset ``c``
(``0 <= c < K``) and a cyclic shift ``a`` (``0 <= a < 8`` for K = 2,
``0 <= a < 12`` for K = 4).

The REs of a symbol are numbered ``k = 0 .. 3263``. RE ``k`` is *on the comb*
when ``k mod K = c``, and it then carries sequence element ``n = (k - c) / K``.
For each ``n`` from 0 upwards:

- ``m`` counts ``n`` modulo ``N``. Two registers of 11 bits follow the
  quadratic phase: ``D(0) = 0``, ``P(0) = 0``, and for ``n >= 1``,
  ``D(n) = D(n-1) (+) q`` and ``P(n) = P(n-1) (+) D(n)``, where
  ``x (+) y = x + y - N`` if ``x + y >= N`` and ``x + y`` otherwise. (For odd
  ``N`` this gives ``P(n) = q * m(m+1)/2 mod N``, and both return to zero when
  ``m`` wraps, so the recurrence needs no restart.)
- The Zadoff-Chu phase in 32-bit turns is ``Z(n) = (P(n) * C) mod 2^32``.
- The cyclic-shift increment is ``R = a * 2^29`` for K = 2 and
  ``R = (a * 357913941) mod 2^32`` for K = 4 (``357913941 = round(2^32 / 12)``).
  The ramp is ``S(n) = (n * R) mod 2^32``.
- The phase is ``T(n) = (S(n) - Z(n)) mod 2^32`` turns, and its top ten bits
  ``f = T(n) >> 22`` select the sample.

The sample is taken from a quarter-wave table of 256 entries,
``W[i] = round(2047 * sin(2 * pi * (i + 0.5) / 1024))`` for ``i = 0 .. 255``
(values 6 to 2047). With ``u = f >> 8`` (quadrant) and ``i = f mod 256``:

==========  ================  ================
quadrant    sine ``s.im``     cosine ``s.re``
==========  ================  ================
0           ``W[i]``          ``W[255 - i]``
1           ``W[255 - i]``    ``-W[i]``
2           ``-W[i]``         ``-W[255 - i]``
3           ``-W[255 - i]``   ``W[i]``
==========  ================  ================

The sequence sample ``s(n)`` is 12-bit signed I/Q. Because the table samples
the middle of each of the 1,024 phase steps, the truncation of ``T`` to ten
bits is a rounding to the nearest step, and no sample equals 1.0.

Despreader and residuals
~~~~~~~~~~~~~~~~~~~~~~~~

Port ``p`` of RE ``k`` is ``x(p, k)``, 16-bit I/Q. For group ``g`` (REs
``48g .. 48g + 47``) and each port, the despreader forms the exact sum over the
REs of the group that are on the comb (24 of them for K = 2, 12 for K = 4)::

    acc(p, g) = sum_k conj(s(n(k))) * x(p, k)

(``re = s.re * x.re + s.im * x.im``, ``im = s.re * x.im - s.im * x.re``; 34
bits suffice). The residual is ``r(p, g) = sat(rne(acc, B), 12)`` for each
part, where ``B`` is the residual shift setting (0 to 31).

Vector ``g`` of a symbol belongs to subband ``b = g div 17``. For each subband
the despreader sums the energy of each port over the subband's 17 vectors,
``S(p, b) = sum_g (r(p, g).re^2 + r(p, g).im^2)`` (at most 142,606,336, 28
bits), and keeps the largest, ``Q(b) = max_p S(p, b)``.

Covariance and exponent
~~~~~~~~~~~~~~~~~~~~~~~

The store holds, per subband, the 136 entries ``A(i, j)`` with
``0 <= i <= j <= 15``, 16-bit I/Q each. Entry index ``e`` counts them row by
row: ``(0,0), (0,1) .. (0,15), (1,1) .. (15,15)``, so row ``i`` starts at
``e = 16i - i(i-1)/2``.

Each subband has a 5-bit exponent ``E(b)`` for the occasion, sized from the
energy sum ``D(b)``. The first symbol of an occasion sets ``D(b) = Q(b)`` and
each later symbol ``D'(b) = min(D(b) + Q(b), 2^30 - 1)``. The exponent is the
smallest ``E(b) >= 0`` for which ``D(b) < 32,731 * 2^E(b)`` (32,731 is
``2^15 - 37``), so it lies between 0 and 16. With ``n`` the bit length of
``D(b)``, this is ``n - 15`` (0 for ``n < 15``), or ``n - 14`` when the top
15 bits of ``D(b)`` are 32,731 or more, which happens only within 0.12% below
a power of two. The first symbol's rescale is ``d(b) = 0``, and each
later symbol's is ``d(b) = E'(b) - E(b)``, since the sum and the exponent
never fall within an occasion.

Every part of a product is at most ``(|r(i)|^2 + |r(j)|^2) / 2``, so the 68
vectors of an occasion add at most ``D(b)`` to an entry, which is below
``32,731 * 2^E(b)``. Each rounding adds at most half an LSB (34 for the
products and 2 for the rescales), so every entry and every term stays below
``2^15 - 1`` and the store does not saturate. Only a chain of occasions whose
first symbols are dropped as overruns (Covariance pass) adds more symbols into
one sum. The sum then holds at ``2^30 - 1``, which eight full-scale symbols
reach, and the store can saturate.

With ``E(b)`` above zero, the largest diagonal entry of an occasion of ``k``
symbols lies between about ``2^14 / k`` and ``2^15``, whatever the level of the
residuals. Each entry carries up to 36 LSB of rounding, 2 to 3 LSB rms, which
by estimate moves the smallest eigenvalues of the 16 x 16 matrix, its noise
floor, by some 15 to 20 LSB. The store therefore keeps the noise floor of
interference only up to a certain level above the noise, and near that level
it fails in some runs and not in others. The table gives, for the
testbench's interference case, the highest level at which at most one run
in 100 clamps a pivot, and the highest at which at most one run in 100
leaves the whitened ports more correlated than a floating-point whitener of
the same residuals, by more than 0.15. The case has interferers of
amplitude 3000 with fixed random gains of 0.5 to 1.5 on each port, a random
phase on every RE, white noise, four symbols, ``B = 17``, and 300 estimates
of one subband. The level is the interference-to-noise ratio per interferer
and port, in power.

===========  ==============================  ==============================
interferers  at most 1 run in 100 clamps     at most 1 run in 100 is more
             a pivot, up to                  than 0.15 above, up to
===========  ==============================  ==============================
2            21.0 dB                         19.5 dB
3            20.5 dB                         18.5 dB
===========  ==============================  ==============================

These are rates over random runs, counted over 1,200 runs at each level in
steps of 0.5 dB (run 020), and no level below the one given exceeds them.
At the next step above, 1.1% of the runs with two interferers and 3.4% with
three clamp a pivot, and 3.2% and 3.6% are more than 0.15 above the
floating-point whitener. At the levels given the rates are 0.2% and 0.7%
for the pivots and 1.0% for the whitener.

For each vector of subband ``b`` and each entry ``(i, j)``::

    p = conj(r(j)) * r(i)      # re = r(i).re*r(j).re + r(i).im*r(j).im
    t = sat(rne(p, E(b)), 16)
    A(i, j) = sat(A0 + t, 16)

where ``A0`` is

- zero, for the subband's first vector in the first symbol of an occasion
  (the old entry is not read);
- ``rne(A_old, d(b))`` for the subband's first vector in a later symbol (the
  rescale of the exponent rise, done inside this read-modify-write so that it
  costs no cycles);
- ``A_old`` otherwise.

Factorization
~~~~~~~~~~~~~

After the covariance pass of the occasion's last symbol, each active subband
is factored in place as ``A = U^H U``, ``U`` upper triangular. Stored values
``V(i, j)`` of ``U`` carry a scale of ``2^7``. The steps for row ``i = 0 .. 15``
are, on the entries as the earlier rows left them:

1. Pivot: ``a = A(i, i).re``. If ``a <= 0`` the pivot is clamped to ``d = 1``
   and the subband's non-positive pivot flag is set; otherwise ``d = a``.
2. Normalize: the shift ``z`` (0 to 7) is the one that puts
   ``m = d * 4^z`` in ``[2^13, 2^15)``.
3. Table seed: ``y0 = G[m >> 9]``, where for ``j = 16 .. 63``
   ``G[j] = round(2^22 / sqrt((j + 0.5) * 512))`` (values 23,262 to 45,633).
4. One Newton step, on unsigned integers:
   ``t1 = satu(rne(y0 * y0, 16), 16)``,
   ``t2 = satu(rne(t1 * m, 14), 18)``,
   ``t3 = 49152 - t2`` (signed),
   ``y1 = satu(rne(y0 * t3, 15), 16)``.
   Then ``1 / sqrt(d)`` is approximately ``y1 * 2^(z - 22)``. The pair
   ``(y1, z)`` is the reciprocal diagonal of row ``i``, kept in registers.
5. Scale: ``V(i, i) = (sat(rne(d * y1, 15 - z), 16), 0)`` and, for ``j > i``,
   ``V(i, j) = sat(rne(A(i, j) * y1, 15 - z), 16)`` part by part. These replace
   row ``i`` in the store.
6. Update: for ``i < j <= l``,
   ``A(j, l) = sat(A(j, l) - rne(conj(V(i, j)) * V(i, l), 14), 16)``.

The four subbands are independent, so their rows are interleaved: the
diagonal path of one subband (steps 1 to 5 of a pivot, from the store read to
the store write) runs while the updates of the others proceed. That path takes
at most 16 cycles, read and write included: counting both ends, so that a
store read requested in cycle t and the write requested in cycle t + 15 make
16 cycles.

Whitening
~~~~~~~~~

An estimate vector ``h`` holds 16 ports of 16-bit I/Q and names its subband
``b``. With ``Y`` the whitening shift setting (0 to 7) and ``(y1_i, z_i)`` the
reciprocal diagonals of ``b``, the outputs for ``i = 0 .. 15`` are::

    acc_i = h_i * 2^(7 + Y) - sum_{k < i} conj(V(k, i)) * w_k
    v_i   = sat(rne(acc_i, 7 + Y), 16)
    w_i   = sat(rne(v_i * y1_i, 22 - z_i - Y), 16)

``acc_i`` is exact (41 bits suffice). The chain is serial, since ``w_i`` needs
every earlier ``w_k``. The output ``w`` solves ``U^H w = h`` for the stored
factor with a gain of ``2^Y``. Against the true covariance
``Rtrue = 2^E(b) * A`` the whitened vector is ``w * 2^(-Y - E(b)/2)``, where
``E(b)`` is the subband's final exponent of the occasion (EXPONENT register).

An estimate for a subband that is not active in the factor's occasion is not
whitened. It yields a vector of zeros, in order with the other outputs, and is
counted. The zero vector takes the same output slot, rate and latency as a
whitened vector, so vectors leave 68 cycles apart, and with the whitener idle
its first beat follows ``est_tlast`` by 120 cycles.

Operation
---------

Settings
~~~~~~~~

The settings registers can be written at any time. The block copies them at
the first beat of each occasion and uses the copy for the whole occasion, and
the whitener uses the copy of the occasion whose factor it applies. A write
during an occasion therefore takes effect at the next occasion, whatever the
state of the block.

Occasions and symbols
~~~~~~~~~~~~~~~~~~~~~

An SRS occasion has 1 to 4 symbols (setting). It starts only on a beat with
``srs_tuser[1]`` set, which must also have ``srs_tuser[0]`` set, and only while
the enable setting is 1. After a reset, while disabled, after a framing error
and after an occasion's last symbol, the receiver drops symbols until the next
occasion marker. Every dropped symbol is counted.

A symbol is 26,112 beats: ``srs_tuser[0]`` on its first beat only and
``srs_tlast`` on its last beat only. A symbol that breaks this rule is a
framing error: it is dropped, counted, and ends its occasion, which is counted
as abandoned. A beat with ``srs_tuser[0]`` always starts a new symbol; if the
previous symbol was still incomplete, that symbol is a framing error. A marker
beat (``srs_tuser[1]``) inside an occasion abandons the occasion in progress
and starts a new one.

The receiver applies these rules beat by beat:

======================================================  ==========================================
beat                                                    outcome
======================================================  ==========================================
any beat before the first ``srs_tuser[0]`` after a      ignored, not counted
reset or a framing error
``srs_tuser[0]`` and ``srs_tuser[1]``, enabled          starts an occasion and its first symbol;
                                                        an occasion in progress is abandoned
``srs_tuser[0]`` and ``srs_tuser[1]``, disabled         the symbol is dropped; an occasion in
                                                        progress is abandoned
``srs_tuser[0]`` alone, inside an occasion              starts the occasion's next symbol
``srs_tuser[0]`` alone, outside an occasion             the symbol is dropped
``srs_tuser[0]`` and ``srs_tlast``                      starts a symbol (and an occasion, if the
                                                        beat is an enabled marker) that is at once
                                                        a framing error: one dropped symbol, one
                                                        framing error, and the occasion that the
                                                        beat opened or joined is abandoned
``srs_tuser[0]`` before the previous symbol's           framing error for the previous symbol;
26,112th beat                                           the new beat is judged as above
a beat without ``srs_tuser[0]`` after a symbol's last   framing error and one dropped symbol;
beat                                                    beats are then ignored until the next
                                                        ``srs_tuser[0]``
``srs_tuser[1]`` without ``srs_tuser[0]``, or           framing error
``srs_tlast`` anywhere but the 26,112th beat, or
no ``srs_tlast`` on it
======================================================  ==========================================

A framing error drops its symbol and abandons the occasion in progress. Each
symbol is counted at most once as dropped. The beat that shows a framing error
is not used.

``srs_tready`` is high in every cycle outside reset, so the SRS stream never
stalls. The stall figure is measured at the ports as the number of cycles with
``srs_tvalid`` high and ``srs_tready`` low.

Covariance pass
~~~~~~~~~~~~~~~

Good symbols alternate between the two banks of the residual store. When the
despreader has written the last group of a symbol, the covariance engine reads
that bank: each vector once, held in a read register for ``136 / LANES``
cycles while the lanes form its products. A pass takes ``68 * 136 / LANES``
cycles (4,624 at two lanes), well inside the 26,112 cycles of the next symbol.

The residual macros have one port each, shared by both banks. The despreader's
once-per-group write goes through a one-word buffer that takes the port first,
and a vector read that meets it slips by one cycle inside the read register's
prefetch slack.

A symbol that completes while its bank's previous pass has not finished would
overwrite unread residuals. The block counts this as an overrun and drops the
new symbol. With passes of at most 9,248 cycles this cannot happen in normal
operation.

Factor and whitening
~~~~~~~~~~~~~~~~~~~~

After the pass of the occasion's last symbol, the factor engine factors the
active subbands. When it is done the factor becomes valid, the factor parity
toggles (it is 1 for the first factor after reset), and the whitener takes
estimate vectors. Each vector uses the factor that is valid when it starts,
and carries that factor's parity in ``wht_tuser[2]``.

When the first symbol of the next occasion is complete in its bank, the factor
becomes invalid and the whitener starts no more vectors. The covariance pass
waits for the vectors in flight, which always finish (a vector starts only
when all eight beats are buffered and eight output FIFO entries are reserved
for it). ``est_tready`` stays low while no factor is valid; vectors that were
accepted but not started wait for the new factor.

The whitener starts one vector every 68 cycles when estimates are waiting and
the output stream is ready. The throughput figure is measured at the ports as
the steady-state number of cycles between the last beats of consecutive
whitened vectors, with ``est_tvalid`` and ``wht_tready`` held high.

Estimate framing
~~~~~~~~~~~~~~~~

The estimate receiver collects beats up to each ``est_tlast``, starting with
the first beat after reset. A group of exactly eight beats is a vector; its
subband is ``est_tuser[1:0]`` of its first beat. A group of any other length
is discarded and counted, so the receiver finds the vector boundary again at
the next ``est_tlast`` after a reset of either side.

Errors and status
~~~~~~~~~~~~~~~~~

Framing errors, dropped symbols, abandoned occasions, overruns, discarded
estimate groups and estimates on inactive subbands are counted in 16-bit
counters that stop at 65,535. A register write clears a counter, and an event
in the cycle of the clear counts in the new interval. A dropped symbol counts
at the beat that decides the drop. That is its first beat when it is dropped
outside an occasion or while disabled, and otherwise the beat that shows its
framing error. The interface's rule for a clear at the ports (interface, Where
requests meet) refers to that beat. Saturation at each narrowing stage
(residual, covariance, factor, whitened output) sets a sticky flag.
Non-positive pivots set a flag per subband for the current factor.

Resets
------

Each reset input is asserted and released asynchronously by its source, and is
synchronized on both edges (three flip-flops of its own domain) before any
logic uses it. Only control state and valid bits are reset, synchronously from
the synchronized reset; datapath registers and memory contents are not. While
a domain's synchronized reset is asserted, its clock gates are held open, and
its ready and valid outputs are low, so no port accepts or offers a transfer
from logic in reset. Those outputs are flip-flops cleared by the
synchronizer's second stage, one cycle ahead of the reset that the logic sees,
so they fall in the first cycle of reset and rise only in the cycle the reset
ends.

================  =====================  =====================================
reset             minimum length         what it clears
================  =====================  =====================================
``rst_n``         64 ``clk`` cycles      every core-domain unit: the receivers
                                         drop to their idle state, the factor
                                         becomes invalid, the settings and
                                         counters return to their reset
                                         values, and the core side of the
                                         register handshake returns to idle
``cfg_rst_n``     8 ``cfg_clk`` cycles   the config side of the register
                                         handshake: ``reg_ack`` falls and no
                                         new request starts until the core
                                         side has returned to idle
================  =====================  =====================================

The core reset's length covers its synchronizer (3 cycles), the deepest
pipeline it clears, and the config side's view of the handshake returning to
idle. That view takes 3 ``cfg_clk`` cycles (30 ns), which is about 30 ``clk``
cycles at 983.04 MHz and 33 at the 1105.92 MHz of the speed grade
(30 / 0.90422 = 33.2), so the minimum of 64 ``clk`` cycles covers both
grades. The config reset's length
covers its synchronizer and the round trip of the handshake through the core
domain. A reset of one domain alone leaves the other running: what happens to a
register access that meets a reset is given in the interface document.

RTL freeze
----------

The RTL is frozen at commit 722d56f (``rtl/`` and the macro models), and the
outline with it: a die of 199.584 x 142.560 um (``die_area_um2`` 28,452.7)
at 1.4:1, set in the flow settings as ``SILKWORM_DIE``. A later RTL change
needs a reason from a report, a review or a failing test, written in its
commit, and leaves the outline as it is.

One such change was made before release 1.0. Commit 2aa05a9 gives the
whitening shift, the covariance exponent, the factor lanes' rounding shift, the sequence
generator's phase and its sample output one register copy per consumer,
because the register-fanout report of the frozen layout found their buffer
trees on paths within 100 ps of the worst (run 006). The function and the
outline are unchanged.

Revisions
---------

=======  ====================================================================
release  change
=======  ====================================================================
1.0      first release, commit 3312f90
1.1      a write to an event counter clears it, and ``ID`` reads 0x1CE0_0101;
         commit 2fd13f8, an ECO on the layout of 1.0
1.2      a write to ``CTRL`` with bit 1 set clears all six event counters in
         one cycle, and ``ID`` reads 0x1CE0_0102; a metal-only ECO on the
         layout of 1.1
2.0      the function of 1.2 in a new layout closed at 1105.92 MHz in the
         outline, pins and pin order of 1.2 (speed grade); not signed off
2.1      the layout and views of 2.0, signed off with the top-level bench's
         counter-clear trials planned on the register bridge's capture edge;
         the function and ``ID`` are unchanged
3.0      the function of 1.2 in a new layout at 983.04 MHz in an outline of
         186.732 x 133.380 um, 12.5% smaller than 1.x (compact derivative)
4.0      the function of 1.2 with every macro clock pin and 45 register banks
         clock-gated, in a new layout with 3.0's outline and abstract; the
         function, ``ID`` and every cycle figure are unchanged (low-power
         revision)
4.1      the low-power revision with the covariance exponent sized from the
         occasion's energy sum in place of the residual peak, and ``ID``
         reads 0x1CE0_0103, in a new layout with 3.0's outline and abstract;
         every cycle figure is unchanged
4.2      the low-power revision with the covariance exponent one bit finer
         (the smallest ``E`` with ``D < 32,731 * 2^E`` in place of the bit
         length of ``D`` less 14), and ``ID`` reads 0x1CE0_0104, in a new
         layout with 3.0's outline and abstract; every cycle figure is
         unchanged
=======  ====================================================================


In 1.0 only the core reset cleared the event counters. A host that monitors
drops per interval therefore had to interrupt the service to start a new
interval, because the core reset also returns the settings to their reset
values and invalidates the factor. From 1.1 you clear a counter by writing to
its address, and the block goes on running. An event in the cycle of the clear
is counted in the new interval, as a flag set in the cycle of its clear stays
set, so no event is lost (interface, Where requests meet).

Release 1.1 is carried into the released layout of 1.0 as an ECO, and the RTL
and layout scripts of 1.0 stay as they are. The RTL change adds no register.
It changes the next-state logic of the six counters and of the register that
captures read data for the new ``ID``, and the outline is unchanged.

With 1.1 a host clears the counters one write at a time. Each write crosses to
the core clock through the register port's handshake on its own, so the six
counts never start in the same cycle, and a rate compared between two counters
is off by the events that fall between their clears. From 1.2 a write to
``CTRL`` with bit 1 set clears all six in one core cycle. Bit 1 is not stored,
so a read of ``CTRL`` returns 0 there, and bit 0 is written as before. An event
in the cycle of the clear counts in the new interval, as for a single clear.

Release 1.2 is a metal-only ECO on the routed layout of 1.1, as a fix to a
block whose base layers are on masks would be. No cell is added, removed,
moved or resized: the change is wired from spare cells that 1.1 placed
(Floorplan, Spare cells), and only the nets of the change are routed again.

Floorplan
---------

Data flows west to east, and the floorplan follows it. The SRS receiver,
sequence generator and despreader sit in the west band beside the ``srs_``
pins. The three residual macros stand upright (84 um tall, pins on one long
edge on M4) in a row across the middle: the first mirrored with its pins
facing east into the lane channel, the second facing west into the same
channel, and the third facing west into a narrow second channel that holds
only its read and write registers. The three register-file macros form one
column between the lanes and the factor engine, with their pins facing east.
The factor engine, whitener and output FIFO fill the east band beside the
``wht_`` pins, and the estimate channel runs along the south edge. The
register bridge sits at the north edge.

The outline was sized by the outline script from the netlist of the RTL at
its freeze (one lane, the layout constraints' stage budget included), and is
frozen from there on:

======================================  =====================================
item                                    value
======================================  =====================================
synthesized cell area                   9,516.4 um2
macro area                              5,056.1 um2 (3 x 16.72 x 84.0,
                                        3 x 8.36 x 33.6)
core area at 54%                        14,572.5 / 0.54 = 26,986 um2
die at 1.4:1                            199.584 x 142.560 um
                                        (28,452.7 um2, ratio 1.4000)
core                                    195.264 x 138.240 um (26,993.3 um2,
                                        53.99%), a 2.16 um margin all round,
                                        on the row and site grid
register-file column                    3 x 33.6 = 100.8 um, 102.96 um with
                                        halos, in a 138.24 um core
placeable density after 15% growth      0.589 (at most 0.60)
======================================  =====================================

Halos are 1.08 um. Placement blockages fill the gaps between macros, except
the two pin channels. A soft keep-out strip of 4.32 um runs along the
register-file column's pin face, and the column stands 6.48 um above the
core's middle, so that the lanes' write traffic passes under it; both came
from the congestion map of the first global route (run 002).

Spare cells
~~~~~~~~~~~

From release 1.1 the block carries an array of spare cells, so that a later
logic fix can be made in the metal and via layers alone. The ECO of 1.1 adds
it to the routed 1.0 layout before the incremental route and fill. The array
is laid in groups, one at each point of a grid over the core, and every group
holds the same 20 LVT cells:

========  ============  =====  ===========================================
kind      cell          count  inputs
========  ============  =====  ===========================================
nand      NAND2x1       3      tied low
nor       NOR2x1        3      tied high
inverter  INVx2         3      tied low
buffer    BUFx4         3      tied low
aoi       AOI22x1       2      tied high
oai       OAI21x1       1      tied low
xor       XOR2x1        1      tied low
flop      SDFHx1        2      clock from the nearest core-clock leaf net,
                               data, scan input and scan enable tied low
tie_high  TIEHIx1       1      drives the group's high inputs
tie_low   TIELOx1       1      drives the group's low inputs
========  ============  =====  ===========================================

Every output is left open. Each tie level turns off a stack of two
transistors, the state of least leakage in the kit's tables for the NAND,
NOR, AOI and OAI. The cells are LVT, because a metal-only fix cannot change a
threshold voltage and a spare may be needed on a core-clock path. SLVT is
left out, since its share is capped. A spare flop's clock hangs on the leaf
net of its nearest register, because a tied clock would leave it unclocked
for the timer. The leaves gain at most two sinks each, and the tree is not
rebuilt.

The grid keeps every logic cell within about 20 um of a group. A cell in a
tile of w by h lies at most sqrt(w^2 + h^2) / 2 from the tile's centre, and
1 um of the 20 is kept for legalization, which moves a group's centre by up
to that. The fewest tiles within 19 um on the 195.264 x 138.240 um core are 8
columns by 5 rows, at a pitch of 24.41 x 27.65 um (18.44 um from a corner to
the centre). A grid point on a macro, its halo or a blockage moves to the
free rows that best cover what its neighbours leave, or is dropped when its
tile has no free row. The three points on the first residual macro move west
by 5.4 to 7.9 um, and the three on the blockage beside the register-file
column are dropped. That leaves 37 groups and 740 cells, 0.98% of the placed
cells.

Spares are named ``spare_<row>_<column>_<kind><index>``, with the grid row
counted from the south and the column from the west (``spare_2_3_nand0``),
and the tie nets ``spare_<row>_<column>_tie_high`` and ``_tie_low``. The
spares and their nets are dont_touch, so the ECO's repair neither resizes,
buffers nor removes them, and the spare flops are on no scan chain. To use a
spare, take one of the needed kind from the group nearest the logic, clear
dont_touch on it and its tie net, move its inputs from the tie net to the
fix's nets and connect its output. Only the changed nets are routed again.
No cell moves, so the base layers and the fill stay as they are.

ECO targets
~~~~~~~~~~~

An ECO on a released layout keeps the outline, the ports, the pins and their
order, the placement of every released cell and the clock tree. Besides the
spares it may add only the changed logic and its repair. The ECO's sign-off
configuration holds it to these targets:

=====================================  =====================================
item                                   target
=====================================  =====================================
released cells moved                   0
released cells resized                 0
cells added, spares included           at most 2% of the 75,560 placed cells
                                       of 1.0 (1,511)
cells removed                          only gates that the change leaves
                                       without loads
timing, IR drop, DRC and LVS           the limits of the release, repaired
                                       within the ECO
=====================================  =====================================

Metal-only ECO
~~~~~~~~~~~~~~

Release 1.2 is made as a fix to a block whose base layers are on masks would
be: on the routed layout of 1.1, with spare cells only, and with no cell
added, removed, moved or resized. Its sign-off configuration holds it to these
targets:

=====================================  =====================================
item                                   target
=====================================  =====================================
cells added, removed, moved, resized   0, fill included
placement and base layers              as released
metal and via layers                   only those that the change needs
                                       differ, and sign-off holds the others
timing                                 met with spares alone, buffers and
                                       inverters among them
timing, IR drop, DRC and LVS           the limits of the release
=====================================  =====================================

The edits are written by hand as a list on the nets of the 1.1 database and
checked by simulation against the synthesized 1.2 RTL before the layout step
(``make metal-patch``). The layout step takes the free spare of the needed
kind nearest the pins that the gate joins, moves its inputs from the tie net
to the fix's nets, and routes only the nets whose pins changed, within M2 to
M6. The wires of those nets are replaced whole, so a net that reached M6
before changes M6 even where its new route stays lower. If the change cannot
be mapped onto spares within reach or cannot meet timing with them, the ECO
stops and reports the cells and distances it would need, and no cell is
placed instead.

Because the wires were replaced whole, release 1.2 changed 11 masks (M1 to M6
and V1 to V5). A later metal-only fix must keep the unchanged wires of every
rewired net, so that only the layers of its new segments change. The router
leaves special wires in place, and the fix uses that in a scratch session
that reads the routed DEF, not the database:

1. Make each net whose wires must stay special, with its existing shapes as
   special wires.
2. Give each changed net only its new connections, that is the segments from
   the spare's pins to the nearest point of the kept wiring.
3. Route those segments and splice their wiring into the patched DEF.
4. Check that the shapes of every layer that the fix does not need are
   identical, with sign-off's frozen check listing those layers.

The fix then changes only the layers of its new segments and the vias
between them. A fix routed on M2 to M4 is expected to change M2, M3 and M4
and V1 to V3, six masks instead of 11. V1 is among them because the cells'
pins are on M1, and every new pin connection starts with a V1 via. This
method has not yet been run on the block.

Cells by repair step
~~~~~~~~~~~~~~~~~~~~

Every step that picks cells by itself keeps to one list of barred cells, the
flow's ``FLOW_DONT_USE``. It bars the ``xp`` and ``x1p`` cells, the scan flops
(``SDF*``), the clock gates (``ICG*``) and the two flops that have no scan twin
(``DFFHQx4`` and ``DFFLQx4``). Synthesis also bars the latches. A cell that a
script names, such as a scan twin, a clock buffer, a spare or a filler, is
placed on purpose and is not subject to the list. Repair may use all three
flavours, within the SLVT share of the timing targets.

The kit bars the ``xp`` and ``x1p`` cells to ease pin access and congestion in
detailed routing, and the block keeps that bar. The ``xp`` cells are also the
weakest drivers in the kit. HB1xp67, HB2xp67, XOR2xp5 and NAND2xp5 each take at
most 23.04 fF, against 46.08 fF for the x1 gates and 92.16 fF for BUFx2. At SS
an XOR2xp5 that drives 5.76 fF takes 80 ps, against 59 ps for an XOR2x1 (RVT,
20 ps input slew), which is 8% of the core period.

The hold buffers HB1xp67 and HB2xp67 are barred from hold repair too, and this
is a choice. They give more hold delay for their area than BUFx2, but less for
the setup time that they cost. Their delay at FF is 0.49 to 0.53 of their
delay at SS, against 0.53 to 0.56 for BUFx2 at loads of 1.44 to 5.76 fF. The
repairs before detailed routing closed hold on 1.0 with BUFx2 and BUFx4 alone,
2,950 of them after the global route.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - step
     - cells it may use
     - reason
   * - synthesis
     - LVT, RVT and SLVT cells outside the barred list and the latches. The
       four clock gates of the RTL are kept as instantiated.
     - Scan flops come from the scan swap, and clock gates only from the
       RTL. Latches and the x4 flops cannot go on a scan chain.
   * - scan swap, at the floorplan
     - SDFHx1 to SDFHx3, each the twin of a DFFHQNx1 to DFFHQNx3 in its own
       flavour. The reset synchronizers keep their DFFHQN flops.
     - Full scan, with the synchronizers on no chain (Clocking).
   * - floorplan and placement repair (tie fanout, sizing, port buffers,
       ``repair_design``, ``repair_timing`` with hold)
     - Any flavour outside the barred list. Hold is padded with BUFx2 and
       BUFx4.
     - The bar above. The flow sets the list in these sessions itself,
       because their stage scripts set none.
   * - clock tree
     - A trunk of three BUFx16f, tree buffers BUFx4f, BUFx8, BUFx12f and
       BUFx16f, a BUFx12f for each macro clock and a BUFx16f at the config
       clock, all LVT. The clock gates are never resized.
     - The clock settings name these buffers, and LVT is the choice of the
       clock plan (Clocking).
   * - repair after the clock tree and after the global route
     - As placement repair, at both corners.
     - The bar above.
   * - repair after detailed routing
     - As placement repair. No HB1xp67, HB2xp67, XOR2xp5 or other ``xp`` or
       ``x1p`` cell, and scan flops keep the size that the swap gave them.
     - A choice, so that one list holds from synthesis to the routed layout.
       BUFx2 pads hold at a lower setup cost than the HB cells.
   * - ECO repair, from 1.1
     - As placement repair, on the change's own cells only. Every released
       cell is locked and dont_touch, and the hold margin is just under zero.
     - An ECO moves and resizes no released cell (Floorplan, ECO targets). A
       positive margin would pad released hold paths that the change does
       not touch.
   * - spare cells, from 1.1
     - NAND2x1, NOR2x1, INVx2, BUFx4, AOI22x1, OAI21x1, XOR2x1, SDFHx1,
       TIEHIx1 and TIELOx1, all LVT and dont_touch.
     - A metal-only fix cannot change a flavour, and SLVT is capped
       (Floorplan, Spare cells).
   * - taps and ties
     - TAPCELL, TIEHIx1 and TIELOx1 in LVT.
     - The kit's cells in the first flavour that the flow reads.
   * - fill
     - FILLER, FILLERxp5 and DECAPx1 to DECAPx10, in all three flavours.
     - FILLERxp5 is the only cell one site wide, so it alone closes a gap of
       one site. It has no signal pin, so the bar does not concern it.

You must set the bar in the repair after detailed routing yourself, because
the flow's detailed-route stage reads no list of its own. In 1.0 that repair
ran without one. It added 459 HB1xp67 buffers and resized 497 cells into
barred sizes, so the 1.0 layout holds 947 ``xp`` cells (537 HB1xp67, 277
HB2xp67, 43 XOR2xp5 and XNOR2xp5 and 90 other gates) and 9 ``x1p`` cells. It
also resized 164 scan flops. Only 14 endpoints failed hold at that point. Most
of the hold buffers padded 788 endpoints that already met hold, which the
repair does at any positive hold margin. Sign-off accepts these cells, and
releases 1.0, 1.1 and 1.2 keep them, because an ECO neither resizes nor
removes a released cell.

The rule applies from the next full layout, the speed grade (2.0). Its repair
after detailed routing sets the barred list itself, and ``make barred-cells``
finds no barred cell that a tool picked in its final netlist (run 012), with
hold met by BUFx2 and BUFx4 alone. The same check counts 1,012 such cells in
the netlist of release 1.2, all placed by 1.0's repair after detailed routing
(none are in 1.0's layout at the global route): the 947 ``xp`` cells, 9
``x1p`` gates (NAND2x1p5 and NOR2x1p5) and 56 SDFHx4 scan flops, which the
rule bars because scan flops keep the size that the swap gave them. Releases
1.0 to 1.2 keep them as released, and ``make barred-cells-bad`` uses that
netlist as the check's failing case.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, and a
mesh of M7, M8 and M9 straps (M6 and M8 both run horizontally in this kit, so
M7 joins them). The block is fed through its M9 pins, a macro grid joins each
macro's M4 supply pins to M5, and signals route on M1 to M7 only. The grid is
sized from the block's current. On the bench workload the block draws
50.8 mW at TT (run 005), 72.6 mA at 0.7 V, of which the macros' Liberty views
give 33.6 mW (6.43 mW for each register file, 4.77 mW for each residual
macro); at the stated 1.0 and 2.0 mW it draws 37.4 mA. The standard cells
draw about 1.1 uA/um2, and a register file draws 9.2 mA on 281 um2, 29 times
that density, down a single M5 strap a rail. The column of register files
thus draws 38% of the current on 3% of the area, so one M7 pair runs over
its middle, at the mesh pitch of 21.6 um, and M8, which carries no signals,
runs at 10.8 um to feed M7 twice as often. Sheet resistances are those of
the platform's extraction rules (resistance per um at the minimum width,
0.46, 0.38, 0.40, 0.34 and 0.36 ohm a square on M5 to M9), since the
technology LEF gives none.

The limit of 3% (21 mV) a rail is shared with the baseband top, whose drop
from its bumps to the block's M9 pins adds to the block's. The block takes at
most 1.5% at the sign-off's currents, 0.5% in the mesh and 1.0% below it,
and leaves the top 1.5%. The table gives the VDD drop at the worst register
file by level, each level's share found by making the levels above it ideal
in the sign-off's analysis. Run 007 laid the grid afresh on the placement of
run 005, so both columns have the same currents. Its rebuilt layout reads
1.14% on VDD and 1.12% on VSS in sign-off, and 0.77% on VDD with the stated
macro powers (0.85% in run 005).

======================  ====================  ====================  =======  =======
level                   pitch, width          largest current       run 005  run 007
======================  ====================  ====================  =======  =======
M9 straps (block pins)  21.6 um, 1.6 um       23.1 mA a strap       fed      fed
                                              (15.5 in run 005)
M8 straps, V8 arrays    10.8 um, 1.6 um       2.3 mA an array       3.1 mV   1.2 mV
                        (21.6 in run 005)     (3.1 in run 005)
M7 straps, V7 arrays    21.6 um, 0.544 um,    2.6 mA an array       4.0 mV   2.1 mV
                        a pair over the       (3.6 in run 005)
                        register files
M6 straps, V6 arrays    5.4 um, 0.288 um      1.4 mA an array       7.0 mV   0.4 mV
M5 straps, V5 arrays    5.4 um, 0.12 um       1.6 mA an array       3.0 mV   3.0 mV
macro pins, V4          0.768 um on M4        0.6 mA a V4 via       1.2 mV   1.2 mV
worst register file                                                 18.3 mV  8.0 mV
                                                                    (2.62%)  (1.14%)
worst standard cell                                                 11.3 mV  5.1 mV
======================  ====================  ====================  =======  =======

The M9 strap beside the column carries a third of the block's current, so
the top's grid must feed it first.

Clocking
--------

``clk`` enters at the southwest corner from the radio unit's clock spine. A
trunk on the upper signal layers runs from the corner to the centre of the
register mass, and the tree is built from its end. Insertion delay from the
``clk`` pin to every register and macro clock pin is at most 350 ps and skew at
most 80 ps, at SS. The macros' clock pins hang on the register tree.
``cfg_clk`` enters at the north edge and clocks only the config side of the
register bridge.

The trunk is three BUFx16f buffers from the ``clk`` pin toward the centre of
the register mass, routed on M5 to M7. The tree is built below it in LVT
buffers with a skew bound of 50 ps. The macros' clock pins are taken off
before the tree and each is then driven by a buffer of its own, fed from two
levels above the nearest leaf buffer, which brings them 10 to 32 ps ahead of
the mean arrival and helps the 50 ps of hold at the fakeram inputs.

Clock gates (the kit's ICG cell, test enable from ``scan_mode``) stop the
despreader, the covariance lanes and the factor engine when idle.

In shift mode both clocks run at 100 MHz, ``scan_en`` and ``scan_mode`` are 1,
and eight chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 6 on
``clk``, balanced, and chain 7 on ``cfg_clk``. Every flip-flop but those of the
two reset synchronizers is on a chain. No chain ends on a synchronizer's first
stage. The scan ports have a budget of 2.5 ns each way in shift mode.

Timing targets
--------------

======================================  ======================================
item                                    target
======================================  ======================================
core clock                              983.04 MHz, SS 0.63 V 100 C, 5% OCV;
                                        hold also at FF
uncertainty                             30 ps setup, 8 ps hold
config clock                            100 MHz, asynchronous to ``clk``
SRS stream                              460 ps in and out
estimate stream                         550 ps in and out
whitened stream                         410 ps in and out
register port                           5 ns each way on ``cfg_clk``
insertion delay, skew                   350 ps, 80 ps
SLVT share                              at most 32% of cells
factor diagonal path                    at most 16 cycles, read to write
diagonal path stage slacks              within 100 ps of each other
======================================  ======================================

The diagonal path's 16 stages run from the store read request to the store
write, and their worst setup slacks are taken on the routed layout (Factor
engine stage slack). Every multiply of the path is split into two halves
whose sum is taken in the next stage, and the layout constraints give every
stage a budget of 550 ps, to which synthesis and the layout flow build it.
Sign-off times these paths against the clock alone.

Synthesis and repair choose each cell's threshold-voltage flavour by slack.
The only bar is the SLVT share, and LVT is unrestricted. Most cells come out
RVT, which is acceptable and keeps leakage down.

A stream's budget applies to its ``tready`` too. Budgets count from the mean
clock arrival at the registers. The macros have only a typical timing view,
so they carry a 10% derate, and every figure that rests on them is an
estimate.

Speed grade
-----------

Release 2.0 is a second speed grade of the block. It is the function of 1.2,
built from the same RTL, in a new layout closed at 1105.92 MHz
(9 x 122.88 Msps, period 904.22 ps). It serves a baseband top whose datapath
clock runs at that rate, where the block then needs no clock crossing.
``ID`` reads 0x1CE0_0102, as in 1.2. The grade keeps the outline, the pins and
their order, the six macros, scan, clock gating and the spare array of 1.1,
so it drops into the same slot of the four-instance top. Releases 1.0 to 1.2
stay as released and can still be built.

The grade is signed off with ``signoff/silkworm_ice_fast.toml`` (level
``silkworm_ice_fast``) against the limits in
``signoff/silkworm_ice_fast.limits.toml``. These targets differ from 1.x:

==================  ==================================  ==================================
item                1.x                                 2.0
==================  ==================================  ==================================
core clock          983.04 MHz (1017.25 ps)             1105.92 MHz (904.22 ps)
static IR drop      at most 3% a rail, with the macros  at most 1.5% a rail, with the
                    at 2.0 and 1.0 mW                   macros at 2.25 and 1.125 mW
outline             1.4:1 at 54%, die area at most      die width and height held to
                    28,453 um2                          199.584 x 142.560 um
pins and order      placed by the pin script            those of 1.2, held by sign-off's
                                                        frozen check
==================  ==================================  ==================================

Every other target of 1.x holds unchanged. The IR drop limit is the block's
share of the 3% (Power grid), since the top's drop adds to it, and the macro
powers are the 983.04 MHz figures scaled by 9/8. The frozen check against the
routed layout of 1.2 keeps the ports, pins, pin order and outline only, since
the rest of the layout is new.

Margins
~~~~~~~

At 904.22 ps every setup slack on the core clock is 113.0 ps smaller than in
1.x (1017.25 - 904.22). A register-to-register path on the core clock has
904.22 - 30 = 874.2 ps, less the 5% OCV on its launch and capture clock
paths. The stream budgets stay in picoseconds, because the neighbours set
them, so the time left inside the block for a port path shrinks by the same
113.0 ps:

===========  ======  ==========  ==========
ports        budget  left, 1.x   left, 2.0
===========  ======  ==========  ==========
``srs_``     460 ps  527.25 ps   414.22 ps
``est_``     550 ps  437.25 ps   324.22 ps
``wht_``     410 ps  577.25 ps   464.22 ps
===========  ======  ==========  ==========

Each figure is the period less the budget and the 30 ps setup uncertainty
(for ``wht_tready``, 904.22 - 410 - 30 = 464.22 ps), and the logic behind the
pin must fit in it with its setup time and derate. The register port keeps
its 5 ns on ``cfg_clk``. Against the slacks of 1.x, the multiplies miss by
about 88 ps, the factor class by about 56 ps, the other class by about 70 ps
and ``wht_tready`` by about 40 ps, while the ``est_`` inputs keep about 55 ps
and the diagonal path's stages 367 ps or more (*Design review*, Review of the
speed grade). LVT is unrestricted and SLVT stands at 11% of its 32% cap, so
the flavour mix and sizing are tried first. The RTL changes only where a
report shows that cells cannot close a path, and then keeps the port
protocol, the bench of 1.2 and the cycle figures.

Build
~~~~~

The grade has constraints, settings and hooks of its own, and leaves every
input of releases 1.0 to 1.2 byte for byte as released. The constraints in
``constraints/fast/`` are copies of those of 1.x with the core period at
904.22 ps and the register bridge's crossing bounds and the reset bounds at
one core period. ``flow/fast/config.mk`` reads the settings of 1.x and then
the grade's constraints, and ``flow/fast/`` holds the grade's clock, route,
post-clock-tree and spare hooks. The flow's make variables for the settings,
the constraints and each stage's hooks default to the files of 1.x, so
``make signoff`` still rebuilds the chain of 1.2 with both digest checks.
The grade's design file for sign-off, ``design_fast.json``, lists the sources
of 1.2 with the clock at 0.90422 ns, so the bench runs at the grade's period.
From release 2.1 it names the grade's copy of the bench, which
``make fast-source`` makes from 1.2's with ``eco/capture_edge.patch``: the
counter-clear trials are planned on the register bridge's capture edge, since
at 904.22 ps the locked trials put it next to a ``clk`` edge (*Design
review*, K6).
``make fast-synth`` to ``make fast-final`` build the layout in
``build/fast``, and ``make fast-views`` writes its views.

Three settings differ from 1.x beyond the period. Every pin is placed on the
layer and rectangle that 1.2's committed abstract gives it, because the pin
placer shifted whole groups with the grade's netlist. The factor engine's
stages get a budget of 520 ps from placement on (550 ps in 1.x): at 904.22 ps
a stage's slack against the clock lies about 354 ps above its slack against
the budget, and with 550 ps the stages spread over 112 ps. Synthesis keeps 550
ps, because at 520 ps its cells raised the floorplan's density after growth to
0.603, over the limit of 0.60 (Floorplan). The router's repairs pay up to 20%
of area for 1% of the period, where 1.x kept the router's default.

Spare cells of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The grade places the spare array of 1.1 (Spare cells) after the clock tree,
with the same grid and mix. Release 1.2 used up the nand and inverter spares
of the groups beside the register bridge, so each group whose centre lies
within 20 um of a cell of the register bridge (``u_reg_bridge``) or the
register file (``u_regs``) then gains 4 more nand and 4 more inverter spares.
In the released layout (run 012) two groups, ``spare_4_3`` and ``spare_4_4``,
gain 16 cells, so they hold 14 NAND2 and 14 inverters within reach of the
register file against the 7 of each that 1.2 used, and the array holds 756
cells, 0.99% of the placed cells. Earlier layouts of run 011 placed register
cells within 20 um of four group centres and enlarged those four.

The grade's repair after detailed routing sets the barred list itself, so
the rule of Cells by repair step holds in its final netlist with no
exception.

Compact derivative
------------------

Release 3.0 is a compact derivative of the block, for a baseband top that must
place its four instances in less area. It is the function of 1.2, built from
the same RTL and constraints and closed at the same 983.04 MHz, in a new layout
whose outline is 12.5% smaller than that of 1.x. ``ID`` reads 0x1CE0_0102, as
in 1.2. The clocks, modes, ports, the six macros, scan, clock gating and the
spare array's mix are those of 1.2 and the fast grade, and the pins keep their
edges and their order along each edge. Releases 1.0 to 1.2 and 2.1 stay as
released and can still be built.

The derivative is signed off with ``signoff/silkworm_ice_compact.toml`` (level
``silkworm_ice_compact``) against the limits in
``signoff/silkworm_ice_compact.limits.toml``. These targets differ from 1.x:

==================  ==================================  ==================================
item                1.x                                 3.0
==================  ==================================  ==================================
outline             1.4:1 at 54%, die area at most      1.4:1, die area at most 25,000
                    28,453 um2                          um2, width 183.4 to 187.2 um,
                                                        height 131.0 to 133.7 um
static IR drop      at most 3% a rail                   at most 1.5% a rail
pins and order      placed by the pin script            placed by the same script,
                                                        edges and order held to 1.2's by
                                                        sign-off's frozen check
==================  ==================================  ==================================

The IR drop limit is the block's share of the 3% (Power grid), with the macros
at 2.0 and 1.0 mW. Every other target of 1.x holds unchanged.

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is fixed, not sized from the netlist. With 479 rows the die would
be 25,007 um2, over the limit, and sizing for a utilization would step to it
with 0.6% more cell area, which 1.2's netlist already has (*Design review*,
M1). Its 61.9% utilization on 1.x's frozen cell area is the derivative's own
outline target, for this level alone, in place of the 54% of Outline. The
floorplan check and the cell-shares check take it from the derivative's
settings.

======================================  =====================================
item                                    value
======================================  =====================================
rows and sites                          478 rows of 0.27 um, 3,378 sites of
                                        0.054 um
core                                    182.412 x 129.060 um (23,542.1 um2),
                                        a 2.16 um margin all round
die                                     186.732 x 133.380 um (24,906.3 um2,
                                        ratio 1.40000)
utilization at freeze                   (9,516.4 + 5,056.1) / 23,542.1 =
                                        61.9%; 62.04% with 1.2's netlist
register-file column                    102.96 um with halos, in a 129.06 um
                                        core
placeable area                          16,900.9 um2
placeable density after 15% growth      0.719 (at most 0.72)
======================================  =====================================

The macros, halos, the blocked gap and the pin strip take about the same area
as in 1.x, so the placeable area falls by 18% while the cells do not. The
floorplan check's limit is therefore 0.72 after growth (0.60 in 1.x), and the
placer's target density 0.70 (0.62 in 1.x). With 0.76 the trials of run
015 overflowed at the macros' read pins.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arrangement is that of 1.x (Floorplan), with the bands sized from the
placed cell area of each unit rather than by a fixed share. In 1.2's layout
the front (SRS receiver, sequence generator, despreader) holds 21% of the
logic, the lanes and the residual read path 11%, and the factor engine,
whitener, estimate receiver and output 60%. The bands therefore are:

=================  ========  ================================================
band               width     sized by
=================  ========  ================================================
west band          29.4 um   the front's cell area at the derivative's
                             density, 1.x's 2,690 um2 over the full core
                             height
lane channel       30.0 um   the lanes' cell area, with room for the 384-bit
                             read word to fan out to both port-select muxes
narrow channel     8.64 um   the third residual macro's registers, as in 1.x
east band          53.7 um   the rest, for the factor engine, which also
                             fills the corridor below the row
=================  ========  ================================================

The residual row and the register-file column both stand on y = 28.08 um,
3.24 um and 11.88 um above their centred places. The corridor below them,
24.8 um of rows, carries the lanes' read-modify-write traffic to the store's
pins on the column's east face, and is about as tall as in 1.x. The soft keep-out strip along the column's pin face is
6.48 um wide (4.32 um in 1.x), because the first global routes overflowed
there. Halos stay 1.08 um, and the gap between the row and the column stays
blocked.

The power grid is that of 1.x (Power grid), but the derivative's grid script
sets the offset of the M9 straps from the column's position, so that a VDD
strap of M9 runs over the column's middle, where it lies in 1.x (*Design
review*, M5).

Build of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The derivative reads the sources of 1.2 and the constraints of 1.x, which
already give 1017.25 ps, and the bench that ``make fast-source`` makes: 1.2's
with both release patches and the capture-edge correction of 2.1, run at the
derivative's period (``design_compact.json``). ``flow/compact/config.mk``
reads the settings of 1.x and then its own: the fixed outline, the band
widths and rises, the density limit and target, the pin strip, and its macro
and grid scripts in ``flow/compact/``. It takes the fast grade's post-clock
tree, spare and route repair hooks, so every repair step bars the flow's cells
(Cells by repair step) and the spare array has the grade's richer mix beside
the register bridge and register file. It keeps the router's default price of
area, as 1.x does. ``make compact-synth`` to ``make compact-final`` build the
layout in ``build/compact``, ``make compact-views`` writes its views, and
``make compact-handoff-views`` stamps them into ``handoff/compact``. No input
of another level changes.

Low-power revision
------------------

Release 4.0 is a revision of the compact derivative that draws less power on
the same workload, for a baseband top whose four instances must fit a tighter
power budget. It is the function of 1.2 at 983.04 MHz in 3.0's outline, with
3.0's pin shapes and order, so that its abstract is 3.0's and it drops into
the same slot. Every macro clock pin and the register banks that load rarely
get clock gates. ``ID`` reads 0x1CE0_0102 (0x1CE0_0103 in release 4.1, and
0x1CE0_0104 from release 4.2, whose covariance exponent is that of Covariance
and exponent), and every
cycle figure is 1.2's:
68 cycles per whitened vector, no SRS stall, 9,248 lane-cycles per symbol,
and latencies of 120 cycles for whitening, 16 for the diagonal path and
9,924 for the factorization at one lane when the symbol's last RE is off the
comb (9,930 when it is on the comb). The revision is signed off with
``signoff/silkworm_ice_low_power.toml`` (level ``silkworm_ice_low_power``)
against the derivative's limits and one more goal, power on the workload at
most 33.0 mW.

Power of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The figures below are those of run 015, the derivative's sign-off, from its
per-instance power on the bench's workload (122,820 cycles at 1017.25 ps).
``make power-units`` gives them from a sign-off run's folder. Cells without a
unit in their name (combinational cells, mostly) take the unit of most of
their neighbours, as in the placement picture, so the split of the
combinational column between units is approximate. The macro column holds
the macros' Liberty power; the specification's full-rate figures (2.0 mW a
``fakeram_256x128`` and 1.0 mW a ``fakeregfile_128x64``, 9.0 mW in all), which
sign-off adds to every instance, come on top.

=========================  =======  =======  ==========  =============  =======
unit (mW)                  macro    clock    sequential  combinational  total
=========================  =======  =======  ==========  =============  =======
SRS receiver               --       --       0.403       0.146          0.549
sequence generator         --       --       0.126       0.071          0.197
despreader                 --       --       2.485       1.159          3.644
residual store             8.321    --       0.864       0.004          9.189
covariance engine          --       --       0.623       0.306          0.929
covariance store           16.288   --       0.423       0.350          17.060
factor engine, whitener    --       --       2.164       1.442          3.606
estimate receiver          --       --       0.664       0.008          0.672
output                     --       --       1.326       0.007          1.334
control and registers      --       --       0.489       0.003          0.492
clock tree and gates       --       4.243    --          --             4.243
spares and other           --       --       0.045       0.008          0.053
full-rate macro figures    9.000    --       --          --             9.000
all                        33.609   4.243    9.611       3.505          50.968
=========================  =======  =======  ==========  =============  =======

The macros take two thirds. Their Liberty charges internal energy on every
edge of each clock pin whether the macro is enabled or not: 2.645 mW a clock
pin at 983.04 MHz, 2.645 mW for each residual macro (``clk``) and 5.293 mW
for each register file (``rclk`` and ``wclk``), 23.8 mW on the nine pins.
Their leakage is 0.129 mW a macro. The full-rate figures cannot be moved by
any change of the block.

Workload duty
~~~~~~~~~~~~~

``make low-power-duty`` runs the workload on 1.2's RTL with a monitor bound
into the design, which counts the cycles in which each macro has an access and
in which each register bank loads. The window is 122,740 cycles, from the
first cycle after the core reset to the end of the run.

==================================  ==========  ========
macro clock pin                     accesses    duty
==================================  ==========  ========
residual macro 0, 1, 2 ``clk``      544 each    0.44%
register file 0 ``rclk``            23,578      19.21%
register file 1 ``rclk``            24,010      19.56%
register file 2 ``rclk``            23,556      19.19%
register file 0 ``wclk``            14,092      11.48%
register file 1 ``wclk``            14,112      11.50%
register file 2 ``wclk``            13,908      11.33%
==================================  ==========  ========

The residual macros are written once per group and read once per vector. A
register file is read or written in about a fifth of the cycles, during the
covariance passes, the factorizations and the whitening.

The register banks below are clocked in every cycle (or, in the despreader,
whenever its gate is open, 85.1% of the cycles) and draw about 1.1 uW a flop.
Banks already behind the gates of the lanes, the sequence generator or the
factor engine draw about 0.2 uW a flop and are not listed.

=======================================  =====  ===========  ============  ====
bank                                     flops  power (mW)   load duty     gate
=======================================  =====  ===========  ============  ====
despreader accumulators, per port pair   1,088  1.20         5.32% each    8
output FIFO entries                      1,088  1.225        0.10% each    16
residual write buffer (store)            384    0.417        0.22%         1
despreader residual word                 384    0.360        1.77%         1
residual read registers                  384    0.420        0.22% each    3
estimate FIFO entries                    256    0.288        0.41% each    4
estimate channel stages                  192    0.219        1.64% each    3
despreader sums and bases                252    0.28         42.55%        1
despreader products                      224    0.25         42.55%        1
covariance store read words              128    0.168        28.98% each   2
covariance store write data              128    0.179        17.16% each   2
factor engine write data                 128    0.155        2.09% each    2
despreader group sums                    136    0.15         1.77%         1
SRS input and beat registers             128    0.233        85.10%        none
=======================================  =====  ===========  ============  ====

The despreader's 1,700 flops were measured as one group of 1.873 mW, so its
rows share that figure by flop count. The SRS input registers load with
nearly every beat and are left as they are.

Estimate of the revision
~~~~~~~~~~~~~~~~~~~~~~~~

With each macro clock pin gated by its access, the macros' Liberty power
falls from 24.61 to about 3.27 mW, and with the full-rate figures from 33.61
to about 12.27 mW. The banks above lose their clock in all but their load
cycles, which saves about 4.9 mW of register power, and the leaf buffers of
the tree behind their gates stop too, which was estimated at about 1.4 mW
from the tree's 0.31 uW a sink. The 54 gates cost about 0.1 mW. The estimate
of the revision is therefore about 24 mW on the workload (macros 12.3,
registers 4.8, clock tree 2.9, combinational 3.5), against the goal of at most
33.0 mW. It is an estimate, from run 015's per-instance power and the measured
duty, until the revision's own sign-off measures it.

Clock gates of the revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The revision's RTL is 1.2's with the patch ``eco/low_power.patch``, which
``make low-power-source`` applies to a copy of 1.2's sources. It adds two
kinds of gate, both with the test enable from ``scan_mode`` and both held
open while the core reset is asserted, as the existing gates are.

Each macro clock pin gets a strong gate (``ICGx8DC``, LVT) through the wrapper
``ice_macro_clock_gate``, inside the macro's wrapper. A residual macro's
``clk`` opens with its chip enable, and a register file's ``rclk`` and
``wclk`` with its read and write enables, separately. The macros' own enables
stay connected. The gate that the other banks use (``ICGx1``) would take
about 186 ps into a clock pin's 25 fF and give about 370 ps of slew at SS,
which the macros' input slew and the clock-pin slew bar do not allow
(*Design review*, P1).

Each bank of the table above gets an ``ice_clock_gate`` of its own, opened by
its load condition, 45 gates for 4,829 flops: one for each port pair's
accumulators, each entry of the output FIFO and of the estimate FIFO, each
stage of the estimate channel, each residual read register and each channel
of the store's write data and read words and of the factor engine's write
data, and one each for the despreader's products, sums, group sums and
residual word and for the residual write buffer. The estimate channel's
stages and the write data of both stores loaded in every cycle in 1.2. They
now load only with a valid beat or a write, and no reader takes them between
loads. No pipeline stage, retiming or cycle changes. The SRS input and beat
registers load with nearly every beat and stay as they are.

A gate that never closes is invisible at the ports. The sign-off mutant
analysis replaces such a mutant by a proof, and a unit bench of the two macro
wrappers (``make low-power-unit-gates``) checks that each macro clock pin
pulses in exactly the cycles with an access, and in every cycle in scan mode
and in reset. It fails on a gate held open and on one opened a cycle late
(``make low-power-unit-gates-open``, ``-drop``). ``make low-power-duty-revision``
runs the workload on the revision and shows every bank loading in the same
cycles as in 1.2, and every gate open in exactly its load cycles.

Layout of the revision
~~~~~~~~~~~~~~~~~~~~~~

The revision starts from 3.0's floorplan, grid and settings
(``flow/low_power/config.mk`` reads 3.0's and then its own), and every pin
takes its shape from 3.0's committed abstract, so its LEF differs from 3.0's
only in the first line. Sign-off's frozen check holds its ports, pins and
outline to 3.0's routed layout.

The gated banks drop the enable muxes of their flops, so the revision's
netlist is 6.6% smaller than 1.2's (8,915.4 against 9,549.8 um2). Its
placeable density after 15% growth is 0.676 against the limit of 0.72, read
before placement (*Design review*, P2). In 3.0's fixed outline the netlist
of 4.0 fills 59.35% of the core at the floorplan, that of 4.1, with the port
energy sums, 61.30%, and that of 4.2 61.13%. The revision's own outline
target for the floorplan and cell-shares checks is 61.3% from 4.1 on (59.4%
in 4.0), since its outline is 3.0's and cannot change, and the cell-shares
check allows 0.5 points about it.

The covariance engine's nets weigh twice as much as others in placement, so
that the engine places as one cluster between the first residual macro and
the column (*Design review*, N1). Its cells are found by query: those named
in the engine and the unnamed cells whose loads are all engine cells. A fence
would hold it closer but took the region's area from every other cell.

The nine macro gates are kept off the clock tree while it is built. Each
macro's gates are then placed where 3.0's macro buffer stood and driven by a
copy of a tree buffer above the macro's nearest leaf, fed from that buffer's
input, so that they load none of the tree's nets. The buffer is the one, up
to four levels above the leaf, whose arrival at SS with the gate's delay
(about 44 ps) brings the macro's pins closest to 20 ps ahead of the
registers' mean. The plan fed the gates one level above 3.0's buffer, but the
strong gate is about as fast as that buffer, and the pins then came 46 to
88 ps ahead of the mean, with 95 ps of skew (run 016). The bank gates stay on
the tree, which is built below each of them. No repair resizes or clones a
gate.

After the router's repair on extracted wires, a balance step
(``flow/low_power/stage_balance.tcl``) compares the factor engine's
read-data stage, the store's three-way select of registered macro data into
``rd_word_q``, with stages 4 to 14 of the diagonal path. That stage is about
a third of the period and cannot be deepened. When it lies more than 80 ps
above them, the SLVT logic of its fan-in cone takes the RVT flavor of the
same footprint, or LVT where RVT would make it the slowest stage, and the
swap is taken back if the design's worst setup slack falls or a slew or
capacitance violation appears. In 4.2 it swapped 10 cells of the select
trees to RVT (*Factor engine stage slack*).
