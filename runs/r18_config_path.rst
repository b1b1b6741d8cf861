r18: configuration-path repairs, and the top rebuilt on release 1.0.1's tile
============================================================================

Three defects of the top logic were seen in simulation of the top with legal stimulus, on the RTL of release 1.0.1:

#. ``sync`` held high, or repeated within four cycles, kept every write in the FIFO. The chain master issued a staged
   write only when its hold-off counter was zero, and every sync word reloaded it to four. The last landing of such a
   pattern missed writes completed long before it, and once the FIFO was full the slave held HREADYOUT low for as
   long as the pattern lasted.
#. A channel write whose data phase ``hresetn`` cut still reached its tile. The slave pushed the entry at the edge
   that ended the data phase, with the HWDATA that the master drove in reset, and when the assertion came late in
   the cycle the ``clk`` side popped it before its own clear request blocked it.
#. A STATUS read back to back behind a channel write read bit 1 as 0, because the FIFO counted the push only after
   the edge at which the read sampled the status word.

The repairs are in commit ``a0bf060``: a launch delay of 3 − p cycles for a write to position p in place of the
hold-off, two commit stages between the slave and the FIFO gated by the ``hresetn`` synchronizer, and a busy bit
that counts a write from its completing edge. The specification's sections Landing and Fabric reset and the FIFO
describe them. The change of the landing mechanism was reviewed with the requirements and the change plan alone,
and its findings are rows C1 to C6 of the design review. That review also ran a behavioural model of the
new chain master on the tile's chain logic (about 60,000 tile landings, sync spacings of 1 to 30 cycles) without a
mismatch. The model is not kept.

Top bench
---------

Three tests were added from the interface's rules, and three earlier tests, which used a held ``sync`` only to keep
writes in the FIFO, now stop ``clk`` for that purpose (commit ``8868488``). The bench takes at most twelve runs, so
``hresetn_cut`` and ``status_busy`` share one.

=======================================  =================================================  ===========
run                                      RTL of ``5e63cb0`` (before)                        repaired
=======================================  =================================================  ===========
``sync_held``                            FAIL: settings missed in all four held syncs, and  PASS
                                         writes stalled in all four patterns ("spacing 2:
                                         10 of 19 writes not completed at the last sync")
``hresetn_cut``                          FAIL: 15 of 48 cuts landed the HWDATA driven in    PASS
                                         reset, mostly 1.3 ns or later into the data phase
``status_busy``                          FAIL: 20 of 20 reads returned 0x00000000           PASS
``fifo_full``, ``hresetn_alone``,        PASS                                               PASS
``rst_n_alone`` (clk stopped)
the other seven runs                     PASS                                               PASS
=======================================  =================================================  ===========

Before their stimulus changed, ``fifo_full`` and ``hresetn_alone`` failed on the repaired RTL, since the writes
that they meant to hold in the FIFO landed during the held sync, and ``rst_n_alone`` passed with an empty FIFO at
the reset. ``signoff run signoff/sherman_duc.toml --only coverage,mutants`` on the repaired RTL and the new bench:
lines 408 of 408, branches 129 of 131 (the two misses are in the tile's chain node, as before), mutants 30 of 30
and 20 of 20 in control logic.

A probe bench, not kept, timed STATUS bit 1 on both RTLs: it read 0 at the ninth ``hclk`` cycle after the last
write completed before the repair and at the eleventh after it, at every clock phase tried. The interface's bound
adds one cycle for a synchronizer that resolves late, so ten became twelve. ``status_busy`` checks twelve. The same
probe found that a write completed 7 ns before ``sync`` landed with it, at the worst phase tried, with seven writes
ahead of it on one chain, against the 40 cycles that the interface gives.

Layout
------

r18 ran in this machine's build folder, empty before it, at the pinned thread counts. The tile was built first from
release 1.0.1's flow, which the branch had restored (commit ``5e63cb0``, after the tile power trials r16 and r17).
Its final stream had SHA-256 ``e196e4ad6335832e…``, release 1.0.1's, and its LEF, six Liberty models and pin map
from ``make handoff`` equal those under ``views/``. The tile's detailed route took 31 min 20 s.

The top was then built from synthesis on that tile (``make sherman_duc-final sherman_duc-gds``). Its stages took
25 s (synthesis), 1 min 52 s (placement), 1 min 45 s (clock tree), 1 min 9 s (global route), 21 min (detailed
route) and 2 min 31 s (final and GDS). From the final stage report:

=====================================  ==============  ==============
top, final stage                       r15             r18
=====================================  ==============  ==============
cells without tiles, taps and fill     9,025           10,299
cell area                              1,226.5 um²     1,390.8 um²
setup at SS, flow                      --              +52.1 ps
hold at FF, flow                       --              +12.9 ps
``clk`` mean at top registers, SS      390.1 ps        391.2 ps
``hclk`` mean at top registers, SS     120.6 ps        135.1 ps
=====================================  ==============  ==============

The launch delay and the commit stages add about 200 flip-flops and their multiplexers, and the top's ``clk`` scan
chain grows from 307 to 421 flip-flops and its ``hclk`` chain from 1,179 to 1,258. The worst setup path at SS is
still a baseband input into a tile (``bb_q[0]`` into tile 0, +52.0 ps in sign-off). The worst hold path at FF is a
scan path inside the chain master's launch registers (+12.9 ps).

Sign-off and scripts
--------------------

``signoff run signoff/duc_tile.toml``: ``SIGNOFF PASS duc_tile: 30 passed; not applicable: frozen, macros,
antenna, levels``, with the lock compared and release 1.0.1's figures (setup +20.7 ps, hold +0.36 ps, 20.85 mW).

``signoff run signoff/sherman_duc.toml --record``: 30 passed and one failure, in crossings::

    fail synchroniser/u_config_fifo.write_gray: u_config_fifo.write_binary[3]: matches no crossing that an earlier
    entry has not taken

The top bit of the FIFO's write pointer is a Gray flip-flop of its own now. In release 1.0.1 synthesis had merged
it with the equal binary bit, and the crossing entry named that bit. The entry was corrected (commit ``b6ec3d8``),
and ``--only crossings`` then passed. The run wrote the top's figures to ``runs/signoff.csv``: setup +52.0 ps, hold
+12.9 ps, cell area 1,390.8 um², wire 81,999 um, power 337.93 mW, 9,180 cells after synthesis. The block's six
Liberty models from ``make handoff`` replaced those under ``views/``, since they differ in most arcs from r15's.

The project's scripts on r18, all passing: check-tile-model (-1.3 to +2.4 ps) and check-block-model (-11.6 to +1.4
ps, the worst at ``dac_data`` hold), four-state 20 items, scan shift 42 items (chains 32 and 33 with 421 and 1,258
flip-flops), crossings 11 (1,036 hops, 0 exceptions), threshold share 9 (0% SLVT of 468,363 cells), clock tree 15
(38.3 ps skew and 450.4 ps insertion at SS over 57,477 registers), and flat timing (func SS setup +36.5 ps, FF hold
+12.7 ps, worst hop 152.6 ps at FF). The run r19 then rebuilt everything from a clean checkout of ``b6ec3d8``.
