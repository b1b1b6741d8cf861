Sherman-DUC specification
=========================

Sherman-DUC is the sixteen-channel digital up-converter of a direct RF-sampling transmitter. Each channel takes
complex baseband at 500 MS/s and delivers real samples at 2 GS/s to its DAC serializer. The block is an ASAP7 hard
macro with two hardened levels. The channel tile ``duc_tile`` is built once and placed sixteen times, and the top
``sherman_duc`` holds the tiles, the AHB-Lite register interface, the configuration chain heads, sync and reset
distribution, and the top-level clock tree. All state is in flip-flops, and there are no macros besides the tiles.

The compute clock ``clk`` runs at 1.0 GHz, half the DAC rate. A channel therefore takes one complex sample every
other cycle and delivers two 14-bit samples every cycle. The fabric clock ``hclk`` runs at 500 MHz and is
asynchronous to ``clk``. Ports and registers are specified in :doc:`interface`.

Targets
-------

======================================  ==========================================================
item                                    target
======================================  ==========================================================
compute clock ``clk``                   1.0 GHz at SS, 0.63 V, 100 C, 5% OCV; hold also at FF
fabric clock ``hclk``                   500 MHz, asynchronous
clock uncertainty                       30 ps setup, 8 ps hold
modes                                   ``func``, and ``shift`` (scan shift, both clocks 100 MHz)
baseband input delay                    400 ps
DAC data output delay                   500 ps
``slot_phase`` output delay             400 ps
``sync`` input delay                    450 ps
AHB-Lite input and output delay         900 ps
compute-clock skew, block-wide          100 ps
compute-clock insertion delay           590 ps
extra latency                           at most 22 cycles beyond the filters' group delay, equal on all channels
SLVT share                              at most 35% of cells
routing layers                          tiles M1 to M5, top M1 to M7, M8 and M9 for power
static IR drop                          3% per rail, 0.5% inside a tile and 2.5% at the top
size                                    about 27,000 cells a tile and 10,000 of the top's own
======================================  ==========================================================

Channel datapath
----------------

Each tile serves one DAC. Its pipeline runs from the baseband inputs on the north edge to the DAC data on the south
edge.

============  =========================================================================  ===========  ======
unit          function                                                                   rate         cycles
============  =========================================================================  ===========  ======
input         ``bb_i``, ``bb_q``, ``bb_valid`` registered at the tile edge               0.5 complex  1
hb1           half-band interpolator by two, ``HB1_TAPS`` = 31, polyphase                0.5 to 1     5
hb2           half-band interpolator by two, 11 taps, two lanes                          1 to 2       3
nco           32-bit phase accumulator, two lanes, quarter-wave table                    2 phases     0
mixer         I·cos − Q·sin in each lane, four multipliers                               2 real       4
isinc         9-tap inverse-sinc FIR across both lanes, bypassable                       2 real       3
output        saturation to 14 bits and output register                                  2 real       1
feedthrough   the neighbour tile's registered feedthrough                                             1
total                                                                                                 18
============  =========================================================================  ===========  ======

The cycle count excludes the filters' group delay (hb1 15 cycles, hb2 2.5 cycles, isinc 2 cycles, 19.5 in all).
The 22-cycle limit leaves four cycles in reserve, to be spent only against a timing report. Latency is the same
in bypass, after any setting and on every channel, because north channels pass the feedthrough after processing
and south channels before it.

The mapping of each FIR onto parallel lanes at a fraction of the sample rate, each lane with its own phase, and of
the mixer onto one table lookup and multiplier per lane fed from one phase accumulator, follows the de-multiplexed
structures of the SKA Mid Telescope RT-3 Report, "Sample clock frequency offset (SCFO) investigation" (SKA CSP
Memo 0021), sections 6.3 and 6.5. Its resampler and its coefficient memories are not used. The 10-bit table phase
follows the 1024-point sine and cosine table of section 6.5.

Number formats
~~~~~~~~~~~~~~

All values are two's complement. Every stage rounds half up, by adding half an LSB before the bits are dropped.
The rounding constant is folded into each tree as a constant row. Internal widths carry each stage's worst-case
gain, the sum of its absolute coefficients, so that only the final output saturates.

=================  ======  =================================================================
signal             bits    definition
=================  ======  =================================================================
x (input)          16      ``bb_i`` and ``bb_q``
z (hb1 out)        17      see hb1
w (hb2 out)        18      see hb2
S, C (NCO)         14      sine and cosine, magnitude at most 8191
v (mixer out)      19      (wI·C − wQ·S + 2^12) >> 13
u (isinc out)      18      (Σ g[j]·v[m−j] + 2^17) >> 18, or (v + 2) >> 2 in bypass
o (DAC sample)     14      u saturated to [−8192, 8191], or 0 when muted
=================  ======  =================================================================

The isinc stage includes the output scaling by one quarter, so that a full-scale tone at the input gives a
full-scale tone at the DAC. A complex input at full scale in both I and Q exceeds the output range by up to 3 dB
and saturates.

hb1
~~~

``HB1_TAPS`` is 4P − 1 taps (P = 8 for 31 taps; 23, 27, 35 and 39 are allowed, and only the passband changes). The
centre tap is exactly 1.0, so the even output lane is the delayed centre sample. The odd lane has P unique
coefficients c[k], 18 bits with 17 fractional bits, where c[k] belongs to the two taps at offset ±(2k + 1) from the
centre. For input samples x[n], counted in slots:

* z[2n] = (Σ\ :sub:`k=0..P−1` c[k]·(x[n − P + 1 + k] + x[n − P − k]) + 2^16) >> 17
* z[2n + 1] = x[n − P + 1]

One carry-save tree over the P pre-added pairs serves I and Q in alternate cycles. The input delay line and the
pre-add registers load once in every two cycles and sit behind one clock gate.

hb2
~~~

Eleven taps, with three unique coefficients d[i] in the same format. Each cycle takes one complex z and gives two:

* w[2k] = (Σ\ :sub:`i=0..2` d[i]·(z[k − 2 + i] + z[k − 3 − i]) + 2^16) >> 17, lane 0, one tree each for I and Q
* w[2k + 1] = z[k − 2], lane 1

NCO and mixer
~~~~~~~~~~~~~

A 32-bit accumulator advances by 2·FTW each cycle. Lane 0 uses the phase acc + POFF·2^16 and lane 1 uses
acc + FTW + POFF·2^16, so output sample m after a landing has phase m·FTW + POFF·2^16. The accumulator and its
hold mux form a one-cycle loop. The top ten phase bits p address a quarter-wave table of 256 entries,

    T[i] = floor(8191·sin(2π(i + 0.5)/1024) + 0.5),  i = 0 .. 255

with the quadrant q = p[9:8] and index i = p[7:0]. S(p) is +T[i], +T[255 − i], −T[i] and −T[255 − i] for q = 0 to 3,
and C(p) = S(p + 256). The half-entry offset makes the quarter wave symmetric without a 257th entry. The NCO runs
ahead of the data, so it adds no cycle to the data path.

Each mixer lane forms v = (wI·C − wQ·S + 2^12) >> 13, with the partial products of both products merged in one
carry-save tree. The tile has four 18 by 14 bit multipliers.

Inverse sinc and output
~~~~~~~~~~~~~~~~~~~~~~~

The 9-tap symmetric FIR g[0..8] (g[j] = g[8 − j], 18 bits with 16 fractional bits) corrects the droop of the DAC's
zero-order hold. It works across the two lanes and gives two outputs a cycle. CTRL bit 0 bypasses it with equal
latency, and CTRL bit 1 mutes the output. Saturation to 14 bits and the output register follow.

Coefficient design
~~~~~~~~~~~~~~~~~~

The NumPy model in ``model/`` defines every width and is bit-exact with the RTL. Its design script draws hb1 (every
allowed ``HB1_TAPS``) and hb2 as Kaiser-windowed sinc half-bands with the centre tap at 1.0, and fits the inverse
sinc by least squares to 1/sinc(f) from 0 to 0.4 of the DAC rate. Coefficients are rounded half up to their
formats. The script writes the package ``rtl/duc_coeff_pkg.sv``, which is generated and committed with it. The
figures of the design (stop band, ripple, fit error) are printed by the script.

Configuration, sync and reset
-----------------------------

The register bank lives in the top on ``hclk`` and holds the written value of every channel register for
readback. A write to a channel register also enters an asynchronous FIFO to the compute domain (Gray pointers,
8 entries), where the chain master turns it into one chain message. The FIFO entry carries the register's whole
value after the write, so byte and halfword writes, merged in the bank by their byte lanes, reach the tile
correctly. When the FIFO is full, counting the writes on their way into it, the slave inserts wait states.

Chains
~~~~~~

Four chains of four tiles start at the top logic: north-west (channels 3, 2, 1, 0), north-east (4 to 7), south-west
(11 to 8) and south-east (12 to 15). A tile registers every chain field and passes it on, one cycle a hop.

=============  ====  ==================================================================================
field          bits  function
=============  ====  ==================================================================================
``valid``      1     the word carries a write
``hop``        2     decremented at each tile; the tile that registers 0 takes the write
``addr``       4     0 FTW, 1 POFF, 2 CTRL; other values are ignored
``data``       32    the register's whole value
``sync``       1     the word starts a landing
``sync_wait``  2     cycles that this tile waits before landing, decremented at each tile
``rst_n``      1     the compute reset, active low
=============  ====  ==================================================================================

A word registered at a tile's chain input writes the shadow register at the next edge. A word with ``sync`` set
and ``sync_wait`` = w lands at the edge w + 1 cycles after the edge that registered it. East-half tiles are placed
R0, with ``cfg_in_*`` on the west edge. West-half tiles are mirrored, so their chains run west, and no tile-to-tile
net crosses the centre column.

Landing
~~~~~~~

Each tile register (FTW, POFF, CTRL) has a shadow, written by the chain, and an active copy, loaded at a landing.
A landing loads every active register from its shadow and clears the accumulator. A tile that takes a write in its
landing cycle loads the active copy from the chain data.

``sync`` is sampled on ``clk`` in the top, and every cycle in which it is high starts a landing. The top launches
the sync word into the two north chains with ``sync_wait`` = 3 and into the two south chains one cycle later, so
all north tiles land in one cycle L and all south tiles in L + 1, which matches the feedthrough. With ``sync`` high
in port cycle S, L is S + 6, and every DAC port shows the new settings and the restarted phase from port cycle
S + 20 on.

The chain master pops the FIFO in order and issues at most one write a cycle, in the sync word of that cycle if
there is one. A write to the tile at position p of its chain (0 next to the centre column, 3 at the far end) leaves
the chain head 3 − p cycles after it is issued, so every write reaches its shadow register five cycles after the
edge that issues it (six in the south chains), whichever tile takes it. A write issued with or before a
sync word therefore lands with it, and a write issued after it waits for the next sync, at any sync spacing. Each
landing takes the same writes on every channel, and they are the first ones in bus order. A chain head carries one
write a cycle, so a write waits while an earlier one on its chain is due at the head in the same cycle. That wait
lasts at most three cycles and does not depend on ``sync``.

Input slots
~~~~~~~~~~~

A tile samples its baseband inputs in alternate cycles, the input slots. bb_valid low in a slot inserts a zero
sample, and inputs outside a slot are ignored. Only the landing that follows reset sets the slot phase. A user sync
loads the settings and clears the accumulators but leaves the slot phase running, so that a sync sent at any
spacing keeps the sample stream intact. The top drives ``slot_phase`` high in every port cycle that is an input
slot, so that the adjacent DSP receives the slot phase at the boundary.

Compute reset
~~~~~~~~~~~~~

``rst_n`` passes a synchronizer and a stretcher of at least 64 cycles in the top and then rides the chains, so every
tile's reset is synchronous. The release reaches the tiles one hop apart, so the top follows it with one internal
landing, launched like a sync once the release has reached the last hop. Every channel therefore starts on the same
port cycle. Until that landing a tile takes no input and drives zeros, and ``slot_phase`` stays low.

Datapath registers have no reset. While reset is asserted, the input is forced to zero, the DAC outputs are held at
zero and every clock gate is held open, and reset lasts at least 64 cycles, so every datapath register holds zero
when it ends. The accumulator, slot phase, configuration and output registers are reset. Shadow and active
registers are reset too, which needs their gates open during reset.

Fabric reset and the FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~

``hresetn`` is asserted asynchronously and released synchronously to ``hclk``, as AMBA requires. The slave's
address-phase registers are reset by it directly, so the first transfer after the release is recorded. The rest of
the ``hclk`` logic is reset through a synchronizer, and the slave inserts wait states in a data phase until that
reset and the FIFO clearing have ended.

A write that completes on the bus enters the FIFO two ``hclk`` edges later, and only if the synchronizer of
``hresetn`` saw it high at the edge that completed the write. A write whose data phase the assertion cuts is
abandoned, as AMBA requires, since the master in reset drives HWDATA freely. The assertion is asynchronous and can
leave the address-phase and response flip-flops metastable at one edge. What they hold then reaches the FIFO's write
pointer and entries three edges later, through the two commit stages, gated by ``hresetn`` as sampled at the next
edge, which is low because a reset lasts at least four cycles. The commit stages take no reset from ``hresetn``. The slave counts the writes in the commit stages against the FIFO's free entries, and STATUS
bit 1 counts a write from the edge that completes it.

A reset of either domain clears the FIFO without tearing a pointer in the other domain. The clear request is the
AND of the two reset inputs, inverted, and it passes a synchronizer into each domain. Each side clears its own
pointer only at its own clock edge, and only while the other side is blocked:

#. The ``clk`` side sees the request and stops popping.
#. The ``hclk`` side sees the ``clk`` side blocked, stops pushing and holds its write pointer at zero.
#. The ``clk`` side sees the ``hclk`` side clearing and clears its read pointer.
#. Once the request has gone, the ``clk`` side releases after it has seen a zero write pointer, and the ``hclk``
   side releases after it has seen the ``clk`` side released.

Neither pointer changes asynchronously, so the reader never reads a torn pointer and HREADYOUT changes only at an
``hclk`` edge. A fabric reset alone clears the bank, the slave and every write still in the FIFO, while the tiles
keep running with their last settings. Writes that the chain master popped before the request reached the ``clk``
side, at most three cycles after the reset is asserted, are completed. No flip-flop in the design has an
asynchronous reset, so every flip-flop is scanned. Synchronizers are the wrapper ``duc_sync_cell``, and clock gates
are the wrapper ``duc_clock_gate`` around the kit's ICGx1 cell.

Every reset input must stay asserted for at least four ``hclk`` cycles with both clocks running.

Floorplan
---------

::

                 north edge: bb_* above each column; ahb_*, hclk, sync, slot_phase at centre
      +----+----+----+----+-------+----+----+----+----+
      | t0 | t1 | t2 | t3 |  top  | t4 | t5 | t6 | t7 |   north row
      +----+----+----+----+-------+----+----+----+----+   row channel
      | t8 | t9 |t10 |t11 |  PLL  |t12 |t13 |t14 |t15 |   south row
      +----+----+----+----+-------+----+----+----+----+
                 south edge: dac_* below each column; clk beside the keep-out

The die is nine columns wide, and each tile is taller than wide, with its pipeline running from north to south.
Column k holds channel k above channel k + 8. The centre column holds the top logic in the north row and the keep-out
for the converter clock PLL in the south row, the size of one tile, with placement blocked and routing blocked on M1
to M5. Channels between tiles, between rows and beside the centre column are 8 um, inside the 10 um that holds the
converters' pitch. North and south strips of about 10 um hold the top's port buffers. Top-level cells may be placed
in these strips, in the row channel and in the top logic region, and never in the narrow vertical channels, whose
short rows would get no taps.

Tile outline
~~~~~~~~~~~~

The first estimate is 27,000 cells at about 0.14 um² each after scan, clock and repair buffers, or about 3,780 um²
of cells. At 58% utilization that is 6,520 um², drawn as 64.368 by 102.06 um. The width is a multiple of 0.432 um
(the M5 pitch and eight 54 nm sites), so that a mirrored tile's pins stay on the top's tracks, and the height is
378 rows of 0.27 um, an even number.

The outline was set at RTL freeze from the placed cell area. The placed tile holds 4,047 um² of cells, which at 58%
utilization asks for 6,978 um² of core. At the same width the core is 108.6 um tall, and with the core's margin of
two rows the tile is 110.16 um, or 408 rows. The frozen tile is therefore 64.368 by 110.16 um, and the die that
follows from it and the 8 um channels is 661.230 by 250.020 um (165,320 um²).

Tile pins
~~~~~~~~~

Pins are placed by script from the data flow. The north edge carries ``bb_*`` (33), ``ft_in`` (33), ``scan_in`` and
``scan_en``. On the south edge ``ft_out`` lies under ``bb_*``, ``dac_data`` under ``ft_in`` and ``scan_out`` under
``scan_in``, bit for bit. A north tile's outputs therefore cross the row channel straight into the south tile's
inputs. The north tile's feedthrough carries channel k + 8's baseband, and the south tile's carries channel k's DAC
data in 28 of its 33 bits. Chain pins sit near the north end of the side edges, at the same height in every tile.
The ``clk`` pin is an M5 shape at the tile's centre, reached from the top's M6 and M7 clock wiring.

Clocks
------

Block-wide compute-clock skew must stay within 100 ps and insertion delay within 590 ps. The plan allows at most
260 ps from the ``clk`` port to a tile's ``clk`` pin and at most 280 ps inside a tile, at the slow corner, which is
540 ps, or 567 ps with the 5% late derate. ``clk`` enters at the south edge beside the keep-out and rises to a root
buffer in the row channel. A balanced binary tree along the row channel reaches one tap buffer a column, and each
tap drives the north and the south tile's centre pins over equal M7 wires. The top logic's ``clk`` registers hang on
the centre tap, and their subtree is delayed to match a tile's internal insertion. ``hclk`` reaches only the top
logic.

The trunk and tap nets are routed at the minimum width with double spacing. M6 and M7 allow no width between
0.032 um and 0.16 um, and wider trunk wires left markers that detailed routing could not clear.

Tile-to-tile hold margin
~~~~~~~~~~~~~~~~~~~~~~~~

A hop between neighbouring tiles leaves a register in one tile's tree and arrives at a register in another, so its
hold margin rests on the skew between them. Every hop must keep at least 100 ps of hold margin at every corner,
with the padding in the receiving tile. The margin covers these terms at the fast corner:

==================================================  ======
term                                                ps
==================================================  ======
hold uncertainty                                    8
5% OCV on two non-common tile trees (about 160 ps)  16
skew between column taps                            20
port-register spread, ±15 ps about the tile mean    30
flat timing against block timing                    6
sum                                                 80
==================================================  ======

The 100 ps figure leaves 20 ps beyond the sum. Each tile's constraints give its inputs a minimum input delay low
enough that the tile's own hold repair pads every input path by the difference.

Power
-----

The tile's grid has M1 and M2 rails and vertical M5 straps, which are its supply pins. The top has an M8 and M9
mesh, fed at bump positions that sign-off reads as its power sources, with via stacks to the tiles' M5 straps and
to the top's own rails. The 3% static drop is shared out as 0.5% inside a tile and 2.5% at the top, since the two
drops add and a block's own drop is small. A tile was estimated at about 12 mW, about 1.9 W/mm² over its area,
and draws 20.9 mW in the routed tile's workload. Bumps stand at most 50 um apart on the M9 straps, and each bump's
16 um pad feeds its strap along its length.

Over each tile the top runs M8 straps of 1.6 um across the tile, one rail every 10.72 um, with the first and last
within 1 um of the ends of the tile's M5 straps. The tile's 0.5% share holds only when its M5 straps are fed that
often. Fed every 21.6 um, they dropped 0.58% on VDD and 0.92% on VSS. Each via stack from M8 down to M5 has at most
four rows of cuts, because M6 allows no more than 0.64 um of vertical width, and a stack as tall as the strap would
leave larger M6 pads. Sign-off draws a tile's current from its M5 straps along the tile's centre line, so the M8
straps carry it across the tile to the M9 straps. With 0.6 um straps the drop was 3.1%.

The tile's own drop is judged with the top's feed points. Its sign-off feeds the M5 straps only at the centres of
the stacks that the top's grid lands on them, 120 on VDD and 132 on VSS, which are the same in every tile, mirrored
or not. They are written from the top's power grid database by ``flow/sherman_duc/tile_sources.tcl``. The drop
between two stacks then stays inside the tile's share, at 0.26% on VDD and 0.31% on VSS, against 0.15% with the
straps fed along their whole length. With the top's own drop the rails reach 2.57% (VDD) and 1.93% (VSS) of the
supply, within the 3%.

Tile power
~~~~~~~~~~

A tile draws 20.85 mW at TT on the sign-off workload: 6.97 mW in its 3,566 flip-flops, 3.46 mW in the clock
network and 10.42 mW in combinational cells, of which 0.02 mW is leakage (r14). Release 1.1 is to bring it to
18.7 mW at most, with the function, latency, pins, outline and every timing target unchanged. Each change below is
planned at its cause and judged at placement or global route with the same workload's activity, before one routed
run takes them all.

===================  =======  ===============================================================================
cause                mW       planned change
===================  =======  ===============================================================================
clock buffers        3.37     380 BUFx12 LVT buffers drive 3,566 clock pins, about nine each. Larger sink
                              clusters and a smaller buffer, on RVT where the insertion allows, while the port
                              registers stay within ±15 ps of the tile's mean.
hold padding         0.53     1,567 buffers pad the inputs against a minimum input delay of -100 ps. Flat
                              timing reads at least 152.6 ps of hold on every hop, so the budget is derived
                              anew from flat timing with less padding, while every hop keeps 100 ps.
chain output         0.10     The chain's 40 output registers load the chain bus in every cycle, although a
                              valid word is on it in 0.74% of cycles. Loading them only with a valid word is a
                              change of the RTL and is taken only if the first two fall short.
===================  =======  ===============================================================================

Most registers take a new value in 30 to 60% of the cycles in which they are clocked, and registers that change in
fewer than 10% of them draw 0.12 mW in all, so more clock gating would save little on this workload. Leakage is too
small for a change of threshold flavour to matter except through internal power.

Test
----

Every flip-flop becomes a scan flip-flop. The synthesized DFFHQN flip-flops are swapped for SDFH by script, since
the flow's scan insertion fails on ASAP7. Each tile has four chains, and each column's chains run from the north
tile through the south tile, so the block has 32 tile chains on ``scan_in[31:0]`` and ``scan_out[31:0]``, and one
top chain for each clock domain on bits 32 (``clk``) and 33 (``hclk``). The scan ports are in both levels' RTL, so
the tile's LEF, Liberty and RTL have the same pins. In ``shift`` mode ``scan_en`` is 1 and both clocks run at
100 MHz. Clock gates take ``scan_en`` as their test enable.
