Silkworm-ICE interface
======================

This document gives what is seen at the block's ports: the port list, the
three streams, the register port and its handshake, the register map, and what
happens where requests meet on one address or resource. The function and the
numerics are in the *Silkworm-ICE specification*.

Ports
-----

=================  ====  =====  ============  =========================================
port               dir   width  clock         use
=================  ====  =====  ============  =========================================
``clk``            in    1                    core clock, 983.04 MHz
``rst_n``          in    1      async         core reset, active low
``srs_tdata``      in    64     ``clk``       SRS stream data, two ports per beat
``srs_tvalid``     in    1      ``clk``       SRS stream valid
``srs_tready``     out   1      ``clk``       SRS stream ready
``srs_tlast``      in    1      ``clk``       last beat of a symbol
``srs_tuser``      in    2      ``clk``       bit 0: first beat of a symbol; bit 1:
                                              first beat of an occasion
``est_tdata``      in    64     ``clk``       estimate stream data
``est_tvalid``     in    1      ``clk``       estimate stream valid
``est_tready``     out   1      ``clk``       estimate stream ready
``est_tlast``      in    1      ``clk``       eighth beat of a vector
``est_tuser``      in    2      ``clk``       subband of the vector
``wht_tdata``      out   64     ``clk``       whitened stream data
``wht_tvalid``     out   1      ``clk``       whitened stream valid
``wht_tready``     in    1      ``clk``       whitened stream ready
``wht_tlast``      out   1      ``clk``       eighth beat of a vector
``wht_tuser``      out   3      ``clk``       bits 1:0: subband; bit 2: factor parity
``cfg_clk``        in    1                    register port clock, 100 MHz
``cfg_rst_n``      in    1      async         config reset, active low
``reg_req``        in    1      ``cfg_clk``   register request
``reg_we``         in    1      ``cfg_clk``   1 for a write
``reg_addr``       in    8      ``cfg_clk``   register address (word index)
``reg_wdata``      in    32     ``cfg_clk``   write data
``reg_ack``        out   1      ``cfg_clk``   register acknowledge
``reg_rdata``      out   32     ``cfg_clk``   read data, valid while ``reg_ack`` is high
``scan_en``        in    1                    scan shift enable
``scan_mode``      in    1                    test mode: clock gates open
``scan_in``        in    8                    scan chain inputs
``scan_out``       out   8                    scan chain outputs
=================  ====  =====  ============  =========================================

In functional mode ``scan_en`` and ``scan_mode`` are 0. Every stream output is
driven by a flip-flop, and every stream input is sampled by a flip-flop next to
its pins.

Streams
-------

All three streams follow AXI4-Stream: a beat transfers in a cycle in which
``tvalid`` and ``tready`` are both high, and a source holds its beat until it
transfers. Every data beat carries two ports as 16-bit I and Q: port ``2k`` in
bits 31:0 and port ``2k + 1`` in bits 63:32, with I in the low half of each.
A 16-port vector takes eight beats, port pair 0 first.

SRS stream
~~~~~~~~~~

A symbol is 26,112 beats (3,264 REs of eight beats, RE 0 first).
``srs_tuser[0]`` is set on the first beat of every symbol and
``srs_tuser[1]`` also on the first beat of an occasion's first symbol.
``srs_tlast`` is set on the last beat of each symbol. The block keeps
``srs_tready`` high in every cycle outside reset; the source may leave gaps
with ``srs_tvalid`` low anywhere. The rules for dropped symbols and framing
errors are in the specification (Operation).

Estimate stream
~~~~~~~~~~~~~~~

A vector is eight beats, the last with ``est_tlast``, and ``est_tuser`` gives
its subband on the first beat. A group of beats ending in ``est_tlast`` that
is not exactly eight beats long is discarded and counted.

In each cycle ``est_tready`` is set by whether a factor was valid (``STATUS``
bit 0) 5 cycles earlier and by the number of beats in the input buffer, which
holds four:

====================================  ==========================================
factor 5 cycles earlier, buffer       ``est_tready``
====================================  ==========================================
no factor valid                       low
factor valid, 0 to 2 beats            high
factor valid, 3 beats                 high in every other cycle, because a beat
                                      may still be on its way to the buffer
factor valid, 4 beats (full)          low
====================================  ==========================================

``est_tready`` is therefore high at most 5 cycles after a factor is valid and
the buffer has room. A full buffer means that the whitener is busy with
earlier vectors, at one per 68 cycles, or that the whitened stream holds it
back.

Whitened stream
~~~~~~~~~~~~~~~

Whitened vectors leave in the order their estimates arrived, eight beats each,
with ``wht_tlast`` on the eighth, ``wht_tuser[1:0]`` the subband and
``wht_tuser[2]`` the parity of the factor used, on every beat. The output FIFO
absorbs any ``wht_tready`` pattern; while it is full the whitener starts no
vectors, and ``est_tready`` eventually falls.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on
``cfg_clk``:

1. The host drives ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises
   ``reg_req``, and holds all four stable while ``reg_req`` is high.
2. The block performs the access in the core domain and raises ``reg_ack``.
   For a read, ``reg_rdata`` is valid while ``reg_ack`` is high; for a write it
   is 0.
3. The host drops ``reg_req``.
4. The block drops ``reg_ack``. The host raises ``reg_req`` again only after
   it has seen ``reg_ack`` low.

An access takes 11 or 12 ``cfg_clk`` cycles from ``reg_req`` rising to
``reg_ack`` falling, at both core clock rates, when no reset meets it and you
drop ``reg_req`` at the first ``cfg_clk`` edge at which you see ``reg_ack``
high. Every further cycle that you keep ``reg_req`` high adds one.
``reg_ack`` is a flip-flop output and is low while the config domain is in
reset.

Resets and the register handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The handshake crosses into the core domain as a level, never a toggle, so its
state after a reset of either side is known. The bridge starts no internal
request while either side is in reset or while the core side has not returned
to idle.

======================================  ======================================
event                                   outcome
======================================  ======================================
core reset while a request is pending   The access is held. It is performed
and not yet performed                   once after the core reset ends, and
                                        then acknowledged.
core reset after the core performed     The registers return to their reset
the access, before ``reg_req`` falls    values. If ``rst_n`` falls at least one
                                        ``cfg_clk`` cycle before ``reg_req``
                                        falls, the core performs the access
                                        again after the reset ends, so a write
                                        takes effect. If it falls four
                                        ``cfg_clk`` cycles or more after
                                        ``reg_req``, it acts as a reset after
                                        the access. In between, either outcome
                                        can occur. A read returns the value
                                        read before the reset if ``reg_ack``
                                        had already risen. The host sees one
                                        acknowledge.
core reset after the access completed   The registers return to their reset
                                        values; the host must load the
                                        settings again.
config reset during an access           ``reg_ack`` falls and the host's
                                        access is abandoned. A write has taken
                                        effect if and only if the core side
                                        performed it before the request
                                        level fell; a read back tells which.
                                        No other register changes.
request in the first cycle after        Held until the handshake is idle in
either reset ends                       both domains, then performed once.
======================================  ======================================

Register map
------------

Addresses are word indices on ``reg_addr``. Reads of unlisted addresses return
0 and writes to them are ignored. Bits outside a register's fields read 0, and
the values written to them are ignored. Writes to read-only registers are
ignored.
Setting registers can be written at any time and take effect at the next
occasion (specification, Operation). Counters are 16 bits and stop at 65,535.
A write of any value to a counter clears it to 0. A write to ``CTRL`` with bit 1
set clears all six counters in the same core cycle, so their next readings
cover one interval, and it writes bit 0 as any write to ``CTRL`` does. The core
reset clears every counter. Sticky flags are
cleared by writing 1 to their bit.

=======  ================  ======  ===========  ==========================================
addr     name              access  reset        fields
=======  ================  ======  ===========  ==========================================
0x00     ``ID``            RO      0x1CE0_0104  block identifier and version (4.2; 0x1CE0_0103
                                                in 4.1, 0x1CE0_0102 in 1.2 to 4.0)
0x01     ``CTRL``          RW      0            [0] enable: occasions start only when 1,
                                                [1] clear all counters when written
                                                as 1; not stored, reads 0
0x02     ``COMB``          RW      0            [0] comb size: 0 for K = 2, 1 for K = 4
0x03     ``ZC_LEN``        RW      1627         [10:0] N, the Zadoff-Chu length
0x04     ``ZC_SCALE``      RW      2639808      [23:0] C, round(2^32 / N)
0x05     ``ZC_ROOT``       RW      1            [10:0] q, the root
0x06     ``HYP0``          RW      0x40         [1:0] comb offset c, [7:4] cyclic shift a
0x07     ``HYP1``          RW      0x01         [1:0] comb offset c, [7:4] cyclic shift a
0x08     ``HYP_SEL``       RW      0            [0] selected hypothesis
0x09     ``OCCASION``      RW      0x00F        [3:0] active subbands, [9:8] symbols
                                                per occasion minus one
0x0A     ``SCALE``         RW      0x010        [4:0] residual shift B, [10:8]
                                                whitening shift Y
0x0F     ``HWCFG``         RO      LANES        [2:0] number of covariance lanes
0x10     ``STATUS``        RO      0            [0] factor valid, [1] factor parity,
                                                [2] occasion in progress, from the
                                                occasion's first beat to the last
                                                beat of its last symbol, or until
                                                the occasion is abandoned,
                                                [7:4] non-positive pivot per subband
                                                (of the most recent factor)
0x11     ``FLAGS``         W1C     0            sticky saturation flags: [0] residual,
                                                [1] covariance, [2] factor,
                                                [3] whitened output
0x12     ``EXPONENT``      RO      0            exponents E of the occasion of the most
                                                recent factor: [4:0] subband 0, [12:8]
                                                subband 1, [20:16] subband 2,
                                                [28:24] subband 3
0x13     ``SYM_DROP``      WC      0            symbols dropped (outside an occasion,
                                                while disabled, or framing errors)
0x14     ``FRAME_ERR``     WC      0            SRS framing errors
0x15     ``OCC_ABORT``     WC      0            occasions abandoned
0x16     ``OVERRUN``       WC      0            residual bank overruns
0x17     ``EST_DROP``      WC      0            estimate groups discarded
0x18     ``EST_INACTIVE``  WC      0            estimates on inactive subbands
0x19     ``PASS_CYCLES``   RO      0            [15:0] cycles of the last covariance pass,
                                                from its first product issued to its
                                                last, inclusive
=======  ================  ======  ===========  ==========================================

Access WC marks a counter: a read returns the count, and a write clears it.

The saturation flags are set by: residual, any ``r``; covariance, any ``t`` or
``A``; factor, any ``V``, ``y1`` or updated ``A``; whitened output, any ``v``
or ``w`` (specification, Numerics). The residual flag is set when a symbol of
an occasion completes in its bank with a saturated ``r``, and never by a
symbol that the receiver drops or one that breaks framing. The whitened-output
flag is set as the vector is computed, so it can be set before that vector
leaves on the whitened stream.

Where requests meet
-------------------

=============================================  =======================================
case                                           outcome
=============================================  =======================================
register write during an occasion or a pass    The running occasion keeps its copy;
                                               the write applies from the next
                                               occasion.
register write of a setting in the same cycle  The copy takes the value before the
as the occasion's first beat                   write. At the ports: a write whose
                                               ``reg_ack`` rose before the first
                                               beat applies to this occasion, one
                                               whose ``reg_req`` rose after it to
                                               the next; in between, either.
read of a counter in the cycle it counts       Either value; the order is free.
write that clears a counter (to its address,   The counter reads 1 afterwards: the
or to ``CTRL`` with bit 1 set) in the cycle    event counts in the new interval,
it counts                                      so no event is lost. This holds at
                                               65,535 too, and for each counter
                                               that counts in the cycle of a
                                               clear of all six. At the ports, for
                                               ``SYM_DROP``, ``FRAME_ERR``,
                                               ``OCC_ABORT`` and ``EST_DROP``: an
                                               event whose beat transferred before
                                               ``reg_req`` rose is cleared, one
                                               whose beat transferred after
                                               ``reg_ack`` rose is counted after
                                               the clear; in between, either.
                                               A clear by ``CTRL`` bit 1 takes
                                               effect the same number of core
                                               cycles after the bridge captures
                                               ``reg_req`` (at the first
                                               ``cfg_clk`` rising edge after it
                                               rises) as a clear at the
                                               counter's own address.
write 1 to a flag in the cycle it is set       The flag stays set.
estimate arriving with no valid factor         ``est_tready`` is low; it waits.
estimate accepted, not started, when the       It waits and uses the new factor, and
factor becomes invalid                         carries the new parity.
back-to-back symbols (no gap)                  Accepted at full rate; the residual
                                               write and the vector read share the
                                               macro port without loss.
``wht_tready`` held low                        Vectors in flight finish into the
                                               reserved FIFO entries; no new vector
                                               starts; ``est_tready`` falls when the
                                               input buffer is full; the SRS stream
                                               is never stalled.
new occasion's first symbol complete while     The factor becomes invalid; the pass
vectors are in flight                          waits for them.
=============================================  =======================================
