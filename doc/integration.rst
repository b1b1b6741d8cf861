Sherman-DUC integration notes
=============================

Sherman-DUC is delivered as one hard macro, ``sherman_duc``, which holds sixteen instances of the hardened channel
tile ``duc_tile`` and the top logic with the AHB-Lite register interface, the configuration chains, sync and reset
distribution and the compute-clock tree. These notes give what the chip around it must provide and what it can rely
on. Ports and registers are specified in :doc:`interface` and the design in :doc:`specification`. Measured
figures come from run r20, in which ``make signoff`` rebuilt and signed off both levels of release 1.0.2 from a
clean checkout and built the views, unless a figure names its run. Release 1.0.2 changed the top logic only. Its
tile is release 1.0.1's, rebuilt byte for byte, so the tile's figures are those of r12 and r15, and a few figures
that no run since has changed name the run that first gave them.

Views
-----

``make handoff`` writes the views of each level into ``build/handoff/duc_tile/`` and ``build/handoff/sherman_duc/``,
with NAME standing for the level.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``NAME.gds``
     - layout
   * - ``NAME.lef``
     - abstract with the outline, pins and obstructions
   * - ``NAME_ss.lib``, ``NAME_tt.lib``, ``NAME_ff.lib``
     - late timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - ``NAME_ss_early.lib``, ``NAME_tt_early.lib``, ``NAME_ff_early.lib``
     - early timing models of the same corners (see Timing models)
   * - ``NAME.v``
     - netlist
   * - ``NAME.spef``
     - parasitics
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - constraints of the functional mode and of scan shift
   * - ``NAME_pins.csv``
     - pin map

The LEF, the Liberty models and the pin map are also committed under ``views/`` (for example
``views/sherman_duc_pins.csv``). The tile views are needed to read the netlist and parasitics of the macro, which hold
the tiles as instances of ``duc_tile``.

Outline and pins
----------------

The macro is 661.230 by 250.020 um (165,320 um²), and coordinates below count from its south-west corner. The tiles,
64.368 by 110.16 um each, stand in two rows of eight, with channel k above channel k + 8 in column k. The centre
column holds the top logic in the north row and the PLL keep-out in the south row (Floorplan in
:doc:`specification`). The outline was frozen with r09 and r10.

Each signal pin is an M5 rectangle 0.024 um wide that reaches 0.5 um into the die from the north or the south
edge. The pin map gives the coordinates of each. The positions below are those of the r12 database.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - position
   * - ``bb_i``, ``bb_q``, ``bb_valid``, ``scan_in[31:0]``
     - north
     - above their column, each over the tile pin that it feeds
   * - ``dac_data``, ``scan_out[31:0]``
     - south
     - below their column, each under the tile pin that drives it
   * - ``rst_n``, ``sync``, ``slot_phase``, ``scan_en``, ``scan_in[33:32]``, ``scan_out[33:32]``, ``hresetn``,
       ``ahb_*``, ``hclk``
     - north
     - centre, from x = 300.888 to 360.168 um, with ``hclk`` at x = 318.984 um
   * - ``clk``
     - south
     - x = 366.888 um, beside the PLL keep-out
   * - ``VDD``, ``VSS``
     - --
     - M9 straps over the whole die (see Supply)

PLL keep-out and compute clock
------------------------------

The keep-out for the converter-clock PLL spans (298.350, 10.800) to (362.718, 120.960) um, the size of one tile.
The macro places no cells there and no wires on M1 to M5. Its wires on the layers above are listed under Layers.

``clk`` enters on the south edge at x = 366.888 um, 4.17 um east of the keep-out, in the 8.37 um channel between the
keep-out and the tile of channel 12. It rises along that channel to the root buffer of the macro clock tree in the
row channel.

Clocks
------

``clk`` is the compute clock at 1.0 GHz, half the DAC rate, and reaches all registers of the tiles and the compute
registers of the top logic. ``hclk`` is the AHB-Lite clock at 500 MHz and reaches only the top logic. The two
clocks are asynchronous.

Each port budget counts from the mean arrival of its clock at the registers of the top logic, with the tiles left
out. The chip clock tree must therefore bring each edge to the clock pin of the macro earlier than to the registers on
the chip that exchange data with the macro (the adjacent DSP, the bus and the DAC serializers), by the mean arrival
in the table at each corner. The skew inside the macro is covered by its sign-off against these budgets.

Arrivals are in ps from the macro's clock pin.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - run
   * - ``clk``, mean arrival at the top logic's registers
     - 391.2
     - 290.2
     - 232.7
     - r20 sign-off
   * - ``clk``, range at the top logic's registers
     - 385.1 to 400.6
     - --
     - 226.6 to 241.1
     - r20 final stage
   * - ``clk``, largest offset of a port register from the mean
     - 6.1
     - 6.6
     - 6.8
     - r20 sign-off
   * - ``clk``, arrival at the tiles' clock pins
     - 223.8 to 226.6
     - --
     - 153.5 to 155.7
     - r20 final stage
   * - ``clk``, late arrival at all registers (insertion delay is the upper end)
     - 412.1 to 450.4
     - 303.7 to 347.7
     - 241.8 to 289.5
     - r20 clock-tree script
   * - ``clk``, skew over all 57,477 registers
     - 38.3
     - 44.0
     - 47.7
     - r20 clock-tree script
   * - ``hclk``, mean arrival at the top logic's registers
     - 135.1
     - 99.4
     - 79.6
     - r20 sign-off
   * - ``hclk``, largest offset of a port register from the mean
     - 4.9
     - 3.7
     - 3.2
     - r20 sign-off

The sign-off figures lie midway between early and late arrival. The clock-tree script (``make measure-clock-tree``)
times the whole hierarchy with the 5% late derate applied, against limits of 590 ps insertion delay and 100 ps skew.
Its 57,477 registers are 57,056 in the tiles and 421 in the top logic. Inside a tile, the tile sign-off (r12)
gave a mean of 192.1 ps from its ``clk`` pin to its registers at SS, 21.0 ps of skew, and port registers within
9.8 ps of the mean.

Resets
------

``rst_n`` resets the compute domain and ``hresetn`` the fabric domain. Both are active low. Each must stay asserted
for at least four ``hclk`` cycles. Both clocks must run while either reset is asserted, because a reset of either
domain clears the configuration FIFO and each side of the FIFO clears its pointer on its own clock while the other
side is blocked. Either clock may stop and restart while neither reset is asserted; writes wait in the FIFO until
both run, and none is lost. At power-up both resets are asserted together.

``rst_n`` may be asserted and released at any time, asynchronously to both clocks, and passes a synchronizer
inside. ``hresetn`` is asserted asynchronously and must be released synchronously to ``hclk``, within the 900 ps
input budget of the bus signals (see Port budgets).

.. list-table::
   :header-rows: 1

   * - event
     - behaviour
   * - ``rst_n`` low, alone
     - Within 16 ``clk`` cycles all DAC ports show zero, ``slot_phase`` is low, the tile settings and the channel
       registers of the bank return to zero, and the FIFO is cleared. Until the internal landing, accesses to channel
       registers get the ERROR response and the registers keep their reset values. ID and STATUS answer normally,
       and STATUS bit 0 reads 1.
   * - ``rst_n`` released
     - The internal reset is held for at least 64 more cycles and released along the chains, and the top then
       launches one internal landing, 77 ``clk`` cycles after the first ``clk`` edge after the release (78 when the
       synchronizer resolves late). Until that landing no baseband
       input is taken, ``sync`` is ignored and the DAC ports show zero. STATUS bit 0 falls after it.
   * - ``hresetn`` low, alone
     - The register bank, the AHB-Lite slave and all writes still in the FIFO are cleared, while the tiles keep
       running with their last settings. From the first ``hclk`` edge at which ``hresetn`` is low, HREADYOUT is high
       and HRESP is OKAY, no transfer is taken, and a write whose data phase the assertion cuts is abandoned. Readback then
       shows the reset values rather than the tile settings, and a later sync lands the tile settings again.
   * - ``hresetn`` released
     - The first transfer, in the first ``hclk`` cycle after the release, is recorded. Until the internal fabric reset
       has ended, two ``hclk`` cycles after the release, every data phase has wait states. A channel write's data
       phase also waits for the FIFO clearing, which ends at most seven ``hclk`` cycles after the release.

With ``hresetn`` alone, writes that the chain master took from the FIFO before the clear request reached the
``clk`` side, at most three cycles after the assertion, are still completed.

Sync and input slots
--------------------

``sync`` is sampled by a register on ``clk``, and each cycle in which it is high starts a landing. With ``sync``
high in port cycle S, the north tiles land in cycle S + 6 and the south tiles in S + 7, and all ``dac_data`` ports
show the new settings, with the phase restarted, from cycle S + 20 on. Once STATUS bit 1 reads low (no write left
in the FIFO or on a chain), all settings written so far land with the next sync, and a write completed on the bus
40 ``clk`` cycles before ``sync`` always lands with it. A sync does not move the input slots and may therefore be
sent at any spacing without disturbing the sample stream.

``slot_phase`` is high in the cycles that are input slots. After the internal landing in cycle L it is high in
L + 1, L + 3 and so on, and only that landing sets the slot phase. All channels take their baseband inputs in those
cycles, with ``bb_valid`` low giving a zero sample, and ignore them in the others. Latency and the cycle relations
are given in :doc:`interface`.

Port budgets
------------

Budgets count from the mean clock arrival at the top logic's registers (see Clocks). An input budget is the
latest arrival of a valid input after that edge, and inputs may change from the edge on (minimum input delay
0). An output budget is the time before the next edge that the macro leaves to the chip, and no output changes
before the edge (minimum output delay 0). The periods are 1.0 ns for ``clk`` and 2.0 ns for ``hclk`` in ``func``, and
10 ns for both in ``shift``. Budgets are in ps.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``bb_i``, ``bb_q``, ``bb_valid``
     - ``clk``
     - input 400
     - input 400
   * - ``sync``
     - ``clk``
     - input 450
     - input 450
   * - ``dac_data``
     - ``clk``
     - output 500
     - output 500
   * - ``slot_phase``
     - ``clk``
     - output 400
     - output 400
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``,
       ``hresetn``
     - ``hclk``
     - input 900
     - input 900
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - ``hclk``
     - output 900
     - output 900
   * - ``scan_in[32:0]``
     - ``clk``
     - input 400
     - input 4,000
   * - ``scan_in[33]``
     - ``hclk``
     - input 400
     - input 4,000
   * - ``scan_out[32:0]``
     - ``clk``
     - output 500
     - output 4,000
   * - ``scan_out[33]``
     - ``hclk``
     - output 500
     - output 4,000
   * - ``scan_en``
     - --
     - held at 0
     - held at 1
   * - ``rst_n``
     - --
     - asynchronous
     - asynchronous

The budgets assume a BUFx4_ASAP7_75t_R driving each input, 20 fF on each ``dac_data`` bit and 10 fF on the other
outputs. The macro was signed off with 30 ps of setup and 8 ps of hold uncertainty and a 5% early and late derate on
cells and nets. The paths from ``rst_n`` inside the macro are bounded to one ``clk`` period.

Timing models
-------------

Each corner has two timing models of each level: ``NAME_ss.lib`` (and ``_tt``, ``_ff``) for late (setup) analysis
and ``NAME_ss_early.lib`` for early (hold) analysis. The chip must read the early model as the minimum library of
the corner, for example with ``read_liberty -max`` and ``read_liberty -min`` in OpenSTA. The two differ only in
their clock-to-output arcs. Early timing reads the low end of the ASAP7 cells' pin capacitance ranges, so the
macro's early clock-to-output delays are shorter than the late ones (at the tile's ``dac_data[11]``, 256.5 against
297.4 ps at SS before derates), and a single model would be optimistic at every output in hold.

.. list-table::
   :header-rows: 1

   * - effect
     - in the macro's arcs
     - applied by the chip
   * - clock tree of the macro, from the ``clk`` and ``hclk`` pins to its registers
     - yes, propagated, in every arc
     - --
   * - 5% early and late derate on the macro's own cells and nets
     - yes, in the setup and hold arcs (late data against the early capture clock for setup, early data against
       the late capture clock for hold)
     - on the clock-to-output arcs only, as on the chip's own cells (``set_timing_derate -early 0.95`` and
       ``-late 1.05`` on cell delays). No ``-cell_check`` derate may be applied to the macro.
   * - input edge
     - the edge of a BUFx4_ASAP7_75t_R driving the pin at that corner (34.0 ps rise at ``clk`` at SS, for the
       tile); the arcs do not vary with the edge at the pin
     - the delay of the chip's own driver, and its load on the net
   * - output load
     - no; the clock-to-output arcs are tables over the load
     - the load of the chip's net
   * - clock uncertainty
     - no
     - the chip's own (the macro was signed off with 30 ps for setup and 8 ps for hold)
   * - reconvergence credit
     - no; the macro's clock tree and the chip's are not common
     - only on the chip's tree up to the macro's clock pins

Timed this way, the models were compared with each level's own sign-off under the same budgets, port group by port
group, in both modes and at all three corners (``make check-tile-model`` and ``make check-block-model``). The
check counts each budget from the exact early or late clock arrival of its reference register in the sign-off run.

.. list-table::
   :header-rows: 1

   * - level
     - model minus sign-off, worst slack of a port group
     - run
   * - ``duc_tile``
     - -1.3 to +2.4 ps (inputs -1.3 to +2.4, outputs -0.7 to +1.7)
     - r15, r20
   * - ``sherman_duc``
     - -11.6 to +1.4 ps
     - r20

A positive difference means that the model reads more slack than the macro has. Both checks fail on a model that
reads more than 3 ps above or more than 25 ps below sign-off in any group. The inputs' residue comes from the scalar
check arcs, which hold one value for every register that an input reaches. At the block's ``dac_data`` ports the
model reads up to 11.6 ps less hold slack than sign-off, because the block's own sign-off reads one tile model a
corner for both sides and so times the tiles' outputs with their late delay in hold too. There the model's figure
is the correct one. The models of release 1.0 carried no on-chip variation in their check arcs and one clock-to-output
delay for both sides, and the tightened check reads them up to 29.1 ps optimistic in the tile and 42.9 ps in the
block (AHB-Lite setup at SS, against r15's sign-off, whose layout is the one they were written from).

Scan test
---------

All flip-flops of the macro are scan flip-flops, on 34 chains. ``scan_in[31:0]`` and ``scan_out[31:0]`` carry the
tile chains, four a column, which enter above the north tile of the column and leave below its south tile. Bits 32
and 33 are the chains of the top logic, at north centre. The lengths below come from the scan check on the netlists
of the routed databases (r20) and agree with the scan reports of both levels.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flip-flops
     - path
     - ``scan_in`` to ``scan_out``
   * - 4k and 4k + 2 (k = 0 to 7)
     - ``clk``
     - 1,782
     - tile chain 0 or 2 of channel k, then the same chain of channel k + 8
     - not inverted
   * - 4k + 1 and 4k + 3
     - ``clk``
     - 1,784
     - tile chain 1 or 3 of channel k, then the same chain of channel k + 8
     - not inverted
   * - 32
     - ``clk``
     - 421
     - top logic
     - inverted
   * - 33
     - ``hclk``
     - 1,258
     - top logic
     - not inverted

A tile's chains 0 to 3 hold 891, 892, 891 and 892 flip-flops (r12). In ``shift`` both clocks run at 100 MHz and
``scan_en`` is held at 1, and in functional operation it is held at 0. Because the constraints treat ``scan_en`` as a
constant in each mode and time no path from it, it must change only while both clocks are stopped. Clock gates take
``scan_en`` as their test enable, which keeps all registers clocked in shift.

The ASAP7 scan flip-flop (SDFH) has only an inverted output, so a chain inverts its data at each flip-flop. The
flip-flops of a chain therefore hold the shifted bits in alternating polarity, and a chain with an odd number of
flip-flops inverts from ``scan_in`` to ``scan_out``.

Supply
------

The macro has one supply, ``VDD`` with ground ``VSS``, and its supply pins are the M9 straps. These run the full
height of the die, 1.6 um wide, with ``VDD`` and ``VSS`` alternating at a 10.8 um pitch (30 ``VDD`` and 31 ``VSS``
straps). Below them the top has M1 and M2 rails in its rows and, over each tile, M8 straps of 1.6 um (10.72 um
apart for each rail) with via stacks down to the M5 straps of the tile.

The chip must feed each rail from bumps on the macro's M9 straps, no more than 50 um apart for each rail, each bump
landing a pad of about 16 um along its strap. The drop analysis of r12 used 96 bumps a rail at these positions:

====  ===================================================  ====================================
rail  columns, x (um)                                      rows, y (um)
====  ===================================================  ====================================
VDD   16.756 + 43.2·i for i = 0 to 14, and 643.156         20.835 + 41.67·j for j = 0 to 5
VSS   5.956 + 43.2·i for i = 0 to 15                       20.835 + 41.67·j for j = 0 to 5
====  ===================================================  ====================================

In the sustained sixteen-channel workload of the top bench the macro draws 337.9 mW at TT (0.70 V, 25 C), 333.6 mW
of it in the tiles (r20). That is 483 mA into the ``VDD`` bumps and out of the ``VSS`` bumps.

The static drop was analysed at 0.70 V with the workload power of each level (20.85 mW for a tile, r12), from ideal
sources at the bumps for the top and, for the tile, at the via stacks of the top grid on the M5 straps of the tile
(120 ``VDD`` and 132 ``VSS`` points, the same in all tiles). The drops of the two levels add.

=============================================  ===  ================  ================
level                                          run  ``VDD``           ``VSS``
=============================================  ===  ================  ================
top, from the bumps                            r20  2.31% (16.2 mV)   1.62% (11.3 mV)
tile, from the via stacks of the top grid      r12  0.26% (1.8 mV)    0.31% (2.1 mV)
macro                                               2.57%             1.93%
left of 3% for the chip's drop to the bumps         0.43% (3.0 mV)    1.07% (7.5 mV)
=============================================  ===  ================  ================

The specification allows 3% of static drop a rail. A chip that budgets both rails alike has 0.38% (2.7 mV) left,
which is 3% less the worst rail of each level. Fed along the whole length of its straps, which the top grid does not
do, the tile read 0.15% (r09).

Layers
------

The tiles route on M1 to M5, and their abstract obstructs those layers over the whole tile. The top routes signals
on M1 to M7 with its pins on M5, and M8 and M9 carry only its supply mesh (r11 holds no signal above M7 and no supply
above M9). Outside the keep-out the chip must therefore route nothing over the macro on M1 to M9, and its bumps
land on the macro's M9 straps.

Over the keep-out the r11 database holds the following (r12 was not read for this; its views equal r11's):

* nothing on M1 to M5 or on M8
* on M6 and M7, wires of four nets that feed the chain inputs of the tiles of channels 11 and 12, all at
  y = 98.8 um or north of it, which leaves M6 and M7 clear from the south edge of the keep-out to y = 98.8 um
* on M9, the supply straps at their 10.8 um spacing

Note that the keep-out does not reach the die edge. South of it lies the 10.8 um port strip, which holds filler and
tap cells, the M1 and M2 rails and their via stacks up to the M9 straps, and no signal wire. The channels beside the
keep-out and the row channel north of it carry the macro's signal wiring. A block placed in the keep-out can
therefore reach the die edge only across the port strip, between the via stacks under the M9 straps.

Not checked
-----------

Sign-off passed at both levels in r12, r15 and r20, and ``signoff run --release`` passed at both levels on the
databases of each. The following were not run or not judged:

* DRC ran on windows of 10 um that the sign-off command samples. On r12's layouts, five draws covered 79 of the
  tile's 84 windows and at least 1,022 of the top's 1,742, and every draw passed. The windows never drawn, most of
  the keep-out and the die's side margins among them, were not read. Markers in rules that stock ASAP7 blocks break
  too (47,211 in 13 rules in the tile and 330,948 in 17 rules at the top, r12) were not judged. On r20's top, which
  differs from r12's in the top logic's region, only the default draw was read (327,237 such markers in 18 rules).
* ASAP7 has no antenna rules, and no antenna check was made.
* ASAP7 has no LVS deck. Sign-off traced the layout's metal and vias to the cells' pins and extracted no device.
* The clock-domain crossings were checked for their structure and in simulation. No metastability simulation was
  made and no MTBF figure was computed for the synchronizers.
* The IR drop is static only, from ideal sources, with activity from a simulation without cell delays, which leaves
  out glitch power. No dynamic drop was analysed.
* No electromigration check was made.
* No signal-integrity analysis (crosstalk delay and noise) was made.
* One set of RC rules serves the slow and the fast corner.
* The scan chains were checked by shifting all 34 chains in simulation. Capture, test patterns and fault coverage
  were not checked.
* The drop in the chip grid and the package up to the bumps is outside the analysis.
