Sherman-DUC design review
=========================

The plan was reviewed before design work against the requirements alone, by reviewers who had no part in it and
worked concrete cases through it. A second set of cases was found later by reading the plan and the requirements.
Each finding below was shown with a failing case, and the specification carries each fix. The last column names the
bench run (``+test=NAME``), script or run record that covers the case. Rows C1 to C3 are defects of the configuration
path found in simulation after release 1.0.1. Their repair changed the landing mechanism, so the change plan was
reviewed in the same way by a reviewer who had no part in it, with the requirements and the plan alone. That review
worked the cases of rows C1 to C3 and ran a behavioural model of the new chain master on the tile's chain logic with
sync spacings of 1 to 30 cycles. Its findings are rows C4 to C6.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The reset release rides the chains one hop a cycle, so neighbouring channels leave reset a cycle apart and sample on opposite parities. With the south row one cycle behind, eight channels miss every marked slot.
     - serious
     - Only a landing sets the slot phase. The top follows the release with one internal landing; until then no input is taken and ``slot_phase`` is low.
     - top bench ``reset_traffic``: reset, then a stream on all 16 channels with no sync, checked against the reference with equal latency
   * - R2
     - Shadow and active registers clock only on a write or a landing, and hb1's delay line may not clock in reset: power-up contents survive reset and the zero flush never happens.
     - serious
     - Every clock gate's enable is forced on while the tile's reset is asserted.
     - four-state Icarus run (``make xcheck``); gate simulation from random and all-ones starts
   * - R3
     - A fabric reset alone clears the write pointer while the compute side still sees a torn pointer, pops stale entries and lands them.
     - serious
     - Both sides of the FIFO clear together from the AND of the two resets. S2 later replaced this with a synchronous clear of each pointer.
     - top bench ``hresetn_alone`` and ``rst_n_alone`` with writes in the FIFO, then a sync
   * - R4
     - A byte write of 0x34 to FTW[7:0] sends 0x34343434 down the chain, and the tile runs at a value that readback does not show.
     - serious
     - The FIFO entry carries the register's whole value after the bank's merge.
     - top bench ``ahb_config``: byte, halfword and word writes to every field, then a sync, checked by output and readback
   * - R5
     - A tile-to-tile hold margin of 60 ps is less than the 89 ps that uncertainty, OCV on two trees, port spread and flat timing need at the fast corner.
     - serious
     - At least 100 ps for every hop, derived in the specification, with the padding in the receiving tile.
     - ``make measure-flat-timing``, which lists every hop; tile SDC input budgets. Run r10: at least 152.6 ps on every hop at FF
   * - R6
     - A sync and a write in one chain word land the old value at the last tile and the new one at the first; a write just after the sync lands on near tiles only.
     - minor
     - A tile that takes a write in its landing cycle loads the active copy from the chain data, and a write to position p leaves the chain head 3 − p cycles after it is issued, so it reaches its shadow at the same edge on every tile (C1).
     - tile bench ``write_sync`` and ``vectors_settings``, top bench ``sync_hops`` and ``sync_held``: a sync with a write to each hop, writes one to four cycles after a sync, and syncs one to four cycles apart
   * - R7
     - A mirrored 64 um tile puts its pins 0.016 um off the M5 tracks, and 102 um is 377.8 rows.
     - minor
     - Width a multiple of 0.432 um, height an even number of rows.
     - ``make measure-crossings`` and the floorplan check in CI
   * - R8
     - A 1%/2% drop split is too tight at 1.9 W/mm² with point sources.
     - minor
     - 0.5% inside a tile and 2.5% at the top, with sources of pad size, bumps at most 50 um apart.
     - sign-off ``ir`` at both levels. Runs r09 and r10: 0.15% in the tile, 2.31% at the top
   * - R9
     - The slot phase output sat in the ``bb_*`` input group and had no output budget.
     - minor
     - Renamed ``slot_phase``, with a 400 ps output budget.
     - ``signoff run --early`` at the top in CI
   * - R10
     - The area estimate used 0.12 um² a cell.
     - minor
     - About 0.14 um² a cell; the outline is set at RTL freeze from the placed cell area.
     - utilization in the floorplan check
   * - S1
     - A sync at odd spacing restarts the slot phase, so the next slot falls in the cycle the DSP cannot reach, and hb1's shared tree collides.
     - serious
     - Only the internal landing after reset sets the slot phase; a user sync loads settings and clears the accumulators only.
     - top bench ``sync_odd`` and tile bench ``vectors_settings``: a sync at odd spacing keeps the sample stream intact
   * - S2
     - A reset of one domain asynchronously clears FIFO pointers that the running other domain is reading: torn entries, and HREADYOUT changing at a ``clk`` edge.
     - serious
     - The clear request is synchronized into each domain; each side blocks, then clears its own pointer at its own edge while the other side is blocked.
     - top bench ``hresetn_alone`` and ``rst_n_alone`` in mid-traffic with the FIFO holding writes
   * - S3
     - A write in the first ``hclk`` cycle after ``hresetn`` rises completes with OKAY while the slave's synchronized reset still holds it: the write is lost.
     - serious
     - ``hresetn`` is released synchronously; the address phase is reset by it directly, and the data phase waits until the internal reset and FIFO clearing have ended.
     - top bench ``hresetn_alone`` and ``rst_n_alone``: an access in the first cycle after each reset ends, with readback
   * - C1
     - ``sync`` held high, or repeated within four cycles, reloads the chain master's four-cycle hold-off at every sync word, so no write leaves: the last landing misses writes completed long before it, and once the FIFO is full the bus stalls for as long as the pattern lasts.
     - serious
     - No hold-off. A write to position p leaves the chain head 3 − p cycles after it is issued, so every write reaches its shadow at the same edge whichever tile takes it, and lands with the sync word that it was issued with and every later one. A chain head carries one write a cycle, and a write that would share it waits at most three cycles.
     - top bench ``sync_held``: a sync held for 100 cycles with a write early in it, and syncs two to four cycles apart with more than nine writes, checked on every DAC port after the last sync; ``sync_hops``
   * - C2
     - ``hresetn`` falls in the data phase of a channel write. The slave pushes the entry at the next edge with the HWDATA of that edge, the ``clk`` side pops it before its own clear request blocks it, and a later sync lands a value nobody wrote.
     - serious
     - A write enters the FIFO two ``hclk`` edges after it completes, through two commit stages, and only if the synchronizer of ``hresetn`` saw it high at the completing edge. The wait-state rule counts the writes in the stages.
     - top bench ``hresetn_cut``: the assertion swept across the data phase of a write, late in the cycle included, with HWDATA changed at the assertion, checked on the DAC after the next sync
   * - C3
     - A STATUS read back to back behind a channel write reads bit 1 as 0, because the FIFO counts the push only after the edge at which the read samples the status word.
     - minor
     - Bit 1 counts a write from the edge that completes it, through the commit stages, and the FIFO's fill one cycle longer than it lasts, since the chain's busy flag crosses on a synchronizer of its own.
     - top bench ``status_busy``
   * - C4
     - The interface, the specification and the integration notes still stated the four-cycle hold-off and a rule on chain words launched with or before the sync word. A write to position 0 issued in the sync word's cycle leaves the head three cycles after it and still lands with it.
     - minor
     - The rule is stated on issue order and, at the ports, on the 40-cycle bound and on writes completed after the sync.
     - documents; top bench ``sync_held`` and ``sync_hops``
   * - C5
     - After ``rst_n`` falls, a write popped just before the clear request reaches the ``clk`` side can still be in the launch delay when the chain reset clears it, so "writes taken from the FIFO are completed" is false for a compute reset. Nothing changes at the ports, since the tile's settings are reset.
     - minor
     - The sentence is kept for ``hresetn`` alone.
     - top bench ``rst_n_alone``
   * - C6
     - The plan argued that the synchronized reset is low at the push whenever the response flip-flops could have been metastable. A fall just before the completing edge makes that edge's sample itself metastable. The property still holds, since those flip-flops then belong to the next transfer, whose push is gated by the next sample, but a reset on the commit stages from ``hresetn`` would let a metastable stage drive the pointer enable.
     - minor
     - The argument is stated edge by edge, and the commit stages take no reset from ``hresetn``.
     - reasoning only; metastability is not simulated
